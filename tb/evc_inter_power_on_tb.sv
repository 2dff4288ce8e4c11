// Top testbench: power-on with rst_n and aresetn applied apart, then a full-rate stream
`timescale 1ns/1ps

module evc_inter_power_on_tb;

  localparam int MAX_DESC = 512;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_TILES = 4096;
  localparam int RESET_CYCLES = 4;
  localparam int ARESET_CYCLES = 2;
  localparam int RESET_GAP = 3;
  localparam int READ_DELAY = 8;
  localparam int POWER_UP_EDGES = 10;
  localparam int STALL_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 1000000;
  localparam int AXI_LIMIT = 2000;
  localparam int IDLE_POLLS = 500;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERR_JOB = 12'h00C;
  localparam logic [11:0] PIC_SIZE = 12'h010;
  localparam logic [11:0] UNIT_COUNT = 12'h014;
  localparam logic [11:0] JOB_COUNT = 12'h018;
  localparam logic [11:0] TILE_COUNT = 12'h01C;
  localparam logic [11:0] ET_COUNT = 12'h020;
  localparam logic [11:0] PART_EN = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h4556_4331;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0007;
  localparam logic [31:0] PIC_RESET = {3'b000, 13'd4320, 3'b000, 13'd7680};
  localparam logic [31:0] PART_EN_RESET = 32'h0000_00FF;
  localparam int OKAY = 0;

  // Run options. The runs start from a random power-up state
  // (+verilator+rand+reset+2 and a seed), because a start of zeros puts the
  // reset chain and the aresetn register in reset at the first edges, which
  // is the same as both resets low together.
  string test_name = "power_on_apart";
  string order = "rst_n_first";
  string case_name = "mixed";
  real period_ns = 1.0;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [511:0] fill_data = '0;
  logic fill_last = 1'b0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [127:0] desc_data = '0;
  logic pred_valid;
  logic pred_ready = 1'b1;
  logic [159:0] pred_data;
  logic pred_last;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  evc_inter dut (
    .clk         (clk),
    .aclk        (aclk),
    .rst_n       (rst_n),
    .aresetn     (aresetn),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .fill_last   (fill_last),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .pred_valid  (pred_valid),
    .pred_ready  (pred_ready),
    .pred_data   (pred_data),
    .pred_last   (pred_last),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Case data
  logic [31:0] meta [0:15];
  logic [127:0] desc_words [0:MAX_DESC-1];
  logic [515:0] beat_words [0:MAX_BEATS-1];
  logic [163:0] pred_words [0:MAX_TILES-1];
  int n_desc = 0;
  int n_units = 0;
  int n_jobs = 0;
  int n_beats = 0;
  int n_tiles = 0;
  int n_et = 0;
  logic [31:0] case_pic = '0;
  logic [31:0] case_ctrl = '0;

  // Reset schedule, in rising edges of clk from the first one (edge 0).
  // aclk rises with clk at the even edges.
  longint edge_index = 0;
  longint rst_first = 0;
  longint areset_first = 0;
  longint rst_release = 0;
  longint areset_release = 0;
  longint last_release = 0;
  int rst_low_edges = 0;
  int areset_low_edges = 0;

  // Stream state
  bit stream_on = 1'b0;
  int desc_next = 0;
  bit desc_offered = 1'b0;
  int fill_next = 0;
  bit fill_offered = 1'b0;
  int windows_seen = 0;
  int pred_next = 0;
  longint last_progress = 0;
  longint stream_start = 0;
  longint desc_ready_seen = -1;
  longint fill_ready_seen = -1;

  // AXI master
  bit axi_edge = 1'b0;
  bit aw_pending = 1'b0;
  bit w_pending = 1'b0;
  bit b_wait = 1'b0;
  bit ar_pending = 1'b0;
  bit r_wait = 1'b0;
  logic [11:0] aw_addr_q = '0;
  logic [31:0] w_data_q = '0;
  logic [11:0] ar_addr_q = '0;
  bit wr_done = 1'b0;
  bit rd_done = 1'b0;
  int wr_resp = 0;
  int rd_resp = 0;
  logic [31:0] rd_value = '0;
  longint wr_start = 0;
  longint rd_start = 0;

  // Verdict
  int misses = 0;
  logic [31:0] part_en_read = '0;

  task automatic fail(input string text);
    $display("ERROR edge %0d: %s", edge_index, text);
    $display("BENCH FAIL");
    $error("%s", text);
    $finish;
  endtask

  // A wrong value is counted and the run goes on, so that the stream shows
  // what the unit does with it
  task automatic miss(input string text);
    $display("ERROR edge %0d: %s", edge_index, text);
    misses++;
  endtask

  // Case files
  task automatic load_case(input string name);
    int units;
    foreach (meta[i]) meta[i] = '0;
    $readmemh($sformatf("tests/cases/top/%s/meta.hex", name), meta);
    $readmemh($sformatf("tests/cases/top/%s/desc.hex", name), desc_words);
    $readmemh($sformatf("tests/cases/top/%s/fill.hex", name), beat_words);
    $readmemh($sformatf("tests/cases/top/%s/pred.hex", name), pred_words);
    n_desc = int'(meta[0]);
    n_units = int'(meta[1]);
    n_jobs = int'(meta[2]);
    n_beats = int'(meta[3]);
    n_tiles = int'(meta[4]);
    case_pic = {3'b000, meta[6][12:0], 3'b000, meta[5][12:0]};
    case_ctrl = meta[7];
    n_et = int'(meta[8]);
    if (n_desc < 1 || n_desc > MAX_DESC || n_beats > MAX_BEATS || n_tiles < 1 || n_tiles > MAX_TILES)
      fail($sformatf("case %s: sizes out of range", name));
    if (meta[11] != 0)
      fail($sformatf("case %s has a second stream, which this bench does not play", name));
    units = 0;
    for (int t = 0; t < n_tiles; t++)
      if (pred_words[t][160])
        units++;
    if (units != n_units || !pred_words[n_tiles - 1][160])
      fail($sformatf("case %s: %0d units end in the tiles, meta says %0d", name, units, n_units));
    units = 0;
    for (int b = 0; b < n_beats; b++)
      if (beat_words[b][512])
        units++;
    if (units != n_jobs)
      fail($sformatf("case %s: %0d flagged windows for %0d jobs", name, units, n_jobs));
    $display("case %s: %0d descriptor beats, %0d units, %0d jobs, %0d beats, %0d tiles, picture %0dx%0d",
             name, n_desc, n_units, n_jobs, n_beats, n_tiles, meta[5], meta[6]);
  endtask

  // Inputs, set at the falling edge of clk ahead of edge_index
  task automatic drive();
    rst_n = !(edge_index >= rst_first && edge_index < rst_first + RESET_CYCLES);

    // Descriptors and fill beats back to back, valid held until taken
    if (stream_on && !desc_offered && desc_next < n_desc)
      desc_offered = 1'b1;
    desc_valid = desc_offered;
    desc_data = desc_offered ? desc_words[desc_next] : {4{$urandom()}};
    if (stream_on && !fill_offered && fill_next < n_beats)
      fill_offered = 1'b1;
    fill_valid = fill_offered;
    fill_data = fill_offered ? beat_words[fill_next][511:0] : {16{$urandom()}};
    fill_last = fill_offered && beat_words[fill_next][512];

    // AXI inputs change only ahead of a rising edge of aclk
    axi_edge = (aclk == 1'b0);
    if (axi_edge) begin
      aresetn = !(edge_index >= areset_first && edge_index < areset_first + 2 * ARESET_CYCLES);
      axi_awvalid = aw_pending;
      axi_awaddr = aw_pending ? aw_addr_q : 12'($urandom());
      axi_wvalid = w_pending;
      axi_wdata = w_pending ? w_data_q : $urandom();
      axi_wstrb = w_pending ? 4'hF : 4'($urandom());
      axi_arvalid = ar_pending;
      axi_araddr = ar_pending ? ar_addr_q : 12'($urandom());
      axi_bready = (edge_index >= areset_release);
      axi_rready = (edge_index >= areset_release);
    end
  endtask

  // Core side, a quarter period before the rising edge of clk. Nothing is
  // judged before rst_n has been released, since the unit powers up with
  // any value in its flip-flops.
  task automatic sample_core();
    if (!rst_n)
      rst_low_edges++;
    if (edge_index < rst_release)
      return;
    if (desc_ready)
      desc_ready_seen = edge_index;
    if (fill_ready)
      fill_ready_seen = edge_index;

    // Prediction port, in decode order
    if (pred_valid && pred_ready) begin
      if (!stream_on || pred_next >= n_tiles)
        fail($sformatf("tile offered with none expected (%0d of %0d delivered)", pred_next, n_tiles));
      if ({pred_last, pred_data} !== pred_words[pred_next][160:0]) begin
        $display("tile %0d: got last %b data %h", pred_next, pred_last, pred_data);
        $display("tile %0d: exp last %b data %h", pred_next, pred_words[pred_next][160], pred_words[pred_next][159:0]);
        fail($sformatf("case %s tile %0d differs from the expected one", case_name, pred_next));
      end
      pred_next++;
      last_progress = edge_index;
    end

    if (desc_valid && desc_ready) begin
      desc_next++;
      desc_offered = 1'b0;
      last_progress = edge_index;
    end

    if (fill_valid && fill_ready) begin
      if (!stream_on)
        fail("fill beat taken before the stream started");
      if (beat_words[fill_next][512])
        windows_seen++;
      fill_next++;
      fill_offered = 1'b0;
      last_progress = edge_index;
    end
  endtask

  // AXI side, a quarter clk period before the rising edge of aclk
  task automatic sample_axi();
    if (!aresetn)
      areset_low_edges++;
    if (edge_index < areset_release)
      return;
    if (axi_bvalid && (!b_wait || aw_pending || w_pending))
      fail("write response with no write accepted");
    if (axi_rvalid && (!r_wait || ar_pending))
      fail("read response with no read accepted");
    if (axi_awvalid && axi_awready)
      aw_pending = 1'b0;
    if (axi_wvalid && axi_wready)
      w_pending = 1'b0;
    if (axi_arvalid && axi_arready)
      ar_pending = 1'b0;
    if (axi_bvalid && axi_bready) begin
      b_wait = 1'b0;
      wr_resp = int'(axi_bresp);
      wr_done = 1'b1;
    end
    if (axi_rvalid && axi_rready) begin
      r_wait = 1'b0;
      rd_resp = int'(axi_rresp);
      rd_value = axi_rdata;
      rd_done = 1'b1;
    end
    if ((b_wait && edge_index - wr_start > AXI_LIMIT) || (r_wait && edge_index - rd_start > AXI_LIMIT))
      fail("AXI transfer not completed");
  endtask

  task automatic run_cycles();
    forever begin
      @(negedge clk);
      edge_index++;
      drive();
      #(period_ns / 4.0);
      sample_core();
      if (axi_edge)
        sample_axi();
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // AXI transfers, all strobes set
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output int resp);
    wait (!b_wait && !aw_pending && !w_pending);
    aw_addr_q = addr;
    w_data_q = data;
    wr_done = 1'b0;
    wr_start = edge_index;
    aw_pending = 1'b1;
    w_pending = 1'b1;
    b_wait = 1'b1;
    wait (wr_done);
    resp = wr_resp;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    wait (!r_wait && !ar_pending);
    ar_addr_q = addr;
    rd_done = 1'b0;
    rd_start = edge_index;
    ar_pending = 1'b1;
    r_wait = 1'b1;
    wait (rd_done);
    data = rd_value;
    resp = rd_resp;
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    axi_read(addr, data, resp);
    if (resp != OKAY)
      miss($sformatf("read %h: response %0d", addr, resp));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    read_register(addr, data);
    if (data !== expected)
      miss($sformatf("read %h: %h, expected %h", addr, data, expected));
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data);
    int resp;
    axi_write(addr, data, resp);
    if (resp != OKAY)
      miss($sformatf("write %h to %h: response %0d, expected OKAY", data, addr, resp));
  endtask

  // The schedule of each run. Each reset keeps its minimum length, and
  // aresetn starts and ends at aclk edges.
  task automatic plan_resets();
    if (test_name == "power_on_apart" && order == "rst_n_first") begin
      rst_first = POWER_UP_EDGES + 1;
      areset_first = rst_first + RESET_CYCLES + RESET_GAP;
    end else if (test_name == "power_on_apart" && order == "aresetn_first") begin
      areset_first = POWER_UP_EDGES;
      rst_first = areset_first + 2 * ARESET_CYCLES + RESET_GAP;
    end else if (test_name == "power_on_together") begin
      rst_first = POWER_UP_EDGES;
      areset_first = POWER_UP_EDGES;
    end else begin
      fail($sformatf("unknown test %s with order %s", test_name, order));
    end
    if (areset_first % 2 != 0)
      fail("aresetn would start between aclk edges");
    rst_release = rst_first + RESET_CYCLES;
    areset_release = areset_first + 2 * ARESET_CYCLES;
    last_release = (rst_release > areset_release) ? rst_release : areset_release;
    $display("rst_n low at edges %0d to %0d, aresetn low at aclk edges %0d and %0d, clk edge 0 being the first",
             rst_first, rst_release - 1, areset_first, areset_first + 2);
  endtask

  // Registers after the power-on. rst_n clears every register but PART_EN,
  // which keeps a power-up value other than 0 unless both resets come together.
  task automatic check_power_on();
    if (rst_low_edges != RESET_CYCLES || areset_low_edges != ARESET_CYCLES)
      fail($sformatf("bench: rst_n low at %0d clk edges and aresetn at %0d aclk edges", rst_low_edges, areset_low_edges));
    read_register(PART_EN, part_en_read);
    $display("PART_EN after power-on: %h", part_en_read);
    if (test_name == "power_on_together") begin
      if (part_en_read !== PART_EN_RESET)
        miss($sformatf("PART_EN reads %h after both resets together, expected %h", part_en_read, PART_EN_RESET));
    end else begin
      if (part_en_read[7:0] == 8'h00)
        miss("PART_EN reads 0 after power-on, so no partition takes jobs");
      if (part_en_read[31:8] != 24'h0)
        miss($sformatf("PART_EN reads %h, reserved bits 31:8 set", part_en_read));
    end
    read_expect(ID, ID_VALUE);
    read_expect(CTRL, CTRL_RESET);
    read_expect(STATUS, 32'h0000_0001);
    read_expect(ERR_JOB, 32'h0);
    read_expect(PIC_SIZE, PIC_RESET);
    read_expect(UNIT_COUNT, 32'h0);
    read_expect(JOB_COUNT, 32'h0);
    read_expect(TILE_COUNT, 32'h0);
    read_expect(ET_COUNT, 32'h0);
  endtask

  task automatic run_stream();
    logic [31:0] status;
    int polls;
    if (case_pic != PIC_RESET)
      write_expect(PIC_SIZE, case_pic);
    if (case_ctrl != CTRL_RESET)
      write_expect(CTRL, case_ctrl);
    stream_start = edge_index;
    last_progress = edge_index;
    stream_on = 1'b1;
    wait (pred_next == n_tiles && desc_next == n_desc && fill_next == n_beats);
    $display("case %s: %0d tiles in decode order, %0d windows, %0d edges from the first descriptor offered",
             case_name, pred_next, windows_seen, edge_index - stream_start);

    // Idle again with no error bit
    wait_cycles(16);
    polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (!status[0] && polls < IDLE_POLLS);
    if (status !== 32'h0000_0001)
      miss($sformatf("STATUS %h after the stream, expected idle and no error bit", status));
    read_expect(UNIT_COUNT, n_units);
    read_expect(JOB_COUNT, n_jobs);
    read_expect(TILE_COUNT, n_tiles);
    read_expect(ET_COUNT, n_et);
    read_expect(PART_EN, part_en_read);
    stream_on = 1'b0;
  endtask

  // Progress. One partition alone is a legal outcome of the power-on, so
  // the limit allows for a stream that a single partition serves.
  initial begin : stall_watch
    logic [31:0] status;
    int resp;
    wait (stream_on);
    forever begin
      @(posedge clk);
      if (stream_on && edge_index - last_progress > STALL_LIMIT) begin
        $display("stall: desc_ready last high at edge %0d, fill_ready at %0d, %0d windows taken",
                 desc_ready_seen, fill_ready_seen, windows_seen);
        axi_read(STATUS, status, resp);
        fail($sformatf("no progress for %0d cycles with PART_EN %h: %0d of %0d descriptor beats, %0d of %0d fill beats, %0d of %0d tiles, STATUS %h",
                       STALL_LIMIT, part_en_read, desc_next, n_desc, fill_next, n_beats, pred_next, n_tiles, status));
      end
    end
  end

  // Watchdog
  initial begin
    real period;
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    #(period * real'(CYCLE_LIMIT));
    fail($sformatf("watchdog: no verdict after %0d cycles", CYCLE_LIMIT));
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("run %s, order %s, case %s, clk %0.3f ns", test_name, order, case_name, period_ns);
    plan_resets();
    load_case(case_name);

    // aclk toggles with each rising edge of clk, so the rising edges line up
    fork
      forever begin
        #(period_ns / 2.0);
        clk = 1'b1;
        aclk = !aclk;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
      run_cycles();
    join_none

    wait (edge_index >= last_release + READ_DELAY);
    check_power_on();
    run_stream();

    if (misses > 0)
      fail($sformatf("%0d checks missed", misses));
    $display("BENCH PASS");
    $finish;
  end

endmodule
