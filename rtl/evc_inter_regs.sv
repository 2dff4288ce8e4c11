// Register file in the core clock domain
// The AXI4-Lite slave holds request, address and data steady until acknowledge rises, and drops request only after
// it has taken the result, so every access is performed exactly once on the core clock. Writes to read-only and
// unmapped addresses are refused with an error, and so are configuration writes that would change CTRL.refine_en,
// CTRL.et_en or PIC_SIZE while the unit is not idle.
module evc_inter_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_data,
  input  logic [3:0]  request_strobe,
  output logic        acknowledge,
  output logic        acknowledge_error,
  output logic [31:0] acknowledge_data,
  output logic        core_up,
  input  logic        idle,
  input  logic        unit_accepted,
  input  logic        job_accepted,
  input  logic        tile_delivered,
  input  logic [7:0]  stat_et,
  input  logic        fill_error,
  input  logic [31:0] fill_error_job,
  input  logic        descriptor_error,
  output logic        ctrl_enable,
  output logic        ctrl_refine,
  output logic        ctrl_et,
  output logic [12:0] picture_width,
  output logic [12:0] picture_height
);

  localparam logic [9:0] ID_INDEX         = 10'h000;
  localparam logic [9:0] CTRL_INDEX       = 10'h001;
  localparam logic [9:0] STATUS_INDEX     = 10'h002;
  localparam logic [9:0] ERR_JOB_INDEX    = 10'h003;
  localparam logic [9:0] PIC_SIZE_INDEX   = 10'h004;
  localparam logic [9:0] UNIT_COUNT_INDEX = 10'h005;
  localparam logic [9:0] JOB_COUNT_INDEX  = 10'h006;
  localparam logic [9:0] TILE_COUNT_INDEX = 10'h007;
  localparam logic [9:0] ET_COUNT_INDEX   = 10'h008;

  logic [2:0]  ctrl_q;
  logic [12:0] width_q;
  logic [12:0] height_q;
  logic        fill_err_q;
  logic        desc_err_q;
  logic [31:0] err_job_q;
  logic [31:0] unit_count_q;
  logic [31:0] job_count_q;
  logic [31:0] tile_count_q;
  logic [31:0] et_count_q;
  logic [7:0]  stat_et_q;
  logic        core_up_q;
  logic        acknowledge_q;
  logic        acknowledge_error_q;
  logic [31:0] acknowledge_data_q;

  // access decode
  logic        perform;
  logic        write;
  logic        read;
  logic [2:0]  ctrl_written;
  logic [12:0] width_written;
  logic [12:0] height_written;
  logic        ctrl_refused;
  logic        size_refused;
  logic        writable;
  logic        clear_fill_err;
  logic        clear_desc_err;
  logic [31:0] read_data;

  assign perform = request && !acknowledge_q;
  assign write   = perform && request_write;
  assign read    = perform && !request_write;

  assign ctrl_written   = request_strobe[0] ? request_data[2:0] : ctrl_q;
  assign width_written  = {request_strobe[1] ? request_data[12:8] : width_q[12:8],
                           request_strobe[0] ? request_data[7:0] : width_q[7:0]};
  assign height_written = {request_strobe[3] ? request_data[28:24] : height_q[12:8],
                           request_strobe[2] ? request_data[23:16] : height_q[7:0]};
  assign ctrl_refused   = !idle && (ctrl_written[2:1] != ctrl_q[2:1]);
  assign size_refused   = !idle;
  assign writable       = (request_address == CTRL_INDEX) || (request_address == STATUS_INDEX)
                          || (request_address == PIC_SIZE_INDEX);

  assign clear_fill_err = write && (request_address == STATUS_INDEX) && request_strobe[0] && request_data[1];
  assign clear_desc_err = write && (request_address == STATUS_INDEX) && request_strobe[0] && request_data[2];

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q   <= 3'b111;
      width_q  <= 13'd7680;
      height_q <= 13'd4320;
    end else if (write) begin
      if ((request_address == CTRL_INDEX) && !ctrl_refused) begin
        ctrl_q <= ctrl_written;
      end
      if ((request_address == PIC_SIZE_INDEX) && !size_refused) begin
        width_q  <= width_written;
        height_q <= height_written;
      end
    end
  end

  // events are registered here first, away from the ports and the partitions
  // Tiles are delivered at the north end, so tile_event_q sits beside the
  // prediction port and tile_step_q carries the event to the counter.
  logic        unit_event_q;
  logic        job_event_q;
  logic        tile_event_q;
  logic        tile_step_q;
  logic        fill_event_q;
  logic [31:0] fill_event_job_q;
  logic        desc_event_q;
  logic [3:0]  et_pulses_q;
  logic [3:0]  et_pulses;

  always_comb begin
    et_pulses = '0;
    for (int p = 0; p < 8; p++) begin
      et_pulses = et_pulses + {3'b000, stat_et_q[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_event_q <= 1'b0;
      job_event_q  <= 1'b0;
      tile_event_q <= 1'b0;
      tile_step_q  <= 1'b0;
      fill_event_q <= 1'b0;
      desc_event_q <= 1'b0;
      stat_et_q    <= '0;
      et_pulses_q  <= '0;
    end else begin
      unit_event_q <= unit_accepted;
      job_event_q  <= job_accepted;
      tile_event_q <= tile_delivered;
      tile_step_q  <= tile_event_q;
      fill_event_q <= fill_error;
      desc_event_q <= descriptor_error;
      stat_et_q    <= stat_et;
      et_pulses_q  <= et_pulses;
    end
  end

  // The job number is taken in every cycle and used only with fill_event_q, which keeps fill_valid out of the
  // enable of these 32 flops.
  always_ff @(posedge clk) begin
    fill_event_job_q <= fill_error_job;
  end

  // sticky errors
  // A new error in the cycle of its clear wins, and ERR_JOB takes its number.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_err_q <= 1'b0;
      desc_err_q <= 1'b0;
      err_job_q  <= '0;
    end else begin
      fill_err_q <= (fill_err_q && !clear_fill_err) || fill_event_q;
      desc_err_q <= (desc_err_q && !clear_desc_err) || desc_event_q;
      if (fill_event_q && (!fill_err_q || clear_fill_err)) begin
        err_job_q <= fill_event_job_q;
      end
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_count_q <= '0;
      job_count_q  <= '0;
      tile_count_q <= '0;
      et_count_q   <= '0;
    end else begin
      unit_count_q <= unit_count_q + {31'd0, unit_event_q};
      job_count_q  <= job_count_q + {31'd0, job_event_q};
      tile_count_q <= tile_count_q + {31'd0, tile_step_q};
      et_count_q   <= et_count_q + {28'd0, et_pulses_q};
    end
  end

  // read data
  always_comb begin
    case (request_address)
      ID_INDEX:         read_data = 32'h4556_4331;
      CTRL_INDEX:       read_data = {29'd0, ctrl_q};
      STATUS_INDEX:     read_data = {29'd0, desc_err_q, fill_err_q, idle};
      ERR_JOB_INDEX:    read_data = err_job_q;
      PIC_SIZE_INDEX:   read_data = {3'b000, height_q, 3'b000, width_q};
      UNIT_COUNT_INDEX: read_data = unit_count_q;
      JOB_COUNT_INDEX:  read_data = job_count_q;
      TILE_COUNT_INDEX: read_data = tile_count_q;
      ET_COUNT_INDEX:   read_data = et_count_q;
      default:          read_data = 32'd0;
    endcase
  end

  // acknowledge, held until request drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q       <= 1'b0;
      acknowledge_error_q <= 1'b0;
      acknowledge_data_q  <= '0;
    end else if (!request) begin
      acknowledge_q <= 1'b0;
    end else if (perform) begin
      acknowledge_q       <= 1'b1;
      acknowledge_error_q <= write && (!writable
                             || ((request_address == CTRL_INDEX) && ctrl_refused)
                             || ((request_address == PIC_SIZE_INDEX) && size_refused));
      acknowledge_data_q  <= read ? read_data : 32'd0;
    end
  end

  // core-in-reset flag for the AXI side, from rst_n at the pin and the end of the reset chain
  always_ff @(posedge clk) begin
    core_up_q <= port_rst_n;
  end

  assign acknowledge       = acknowledge_q;
  assign acknowledge_error = acknowledge_error_q;
  assign acknowledge_data  = acknowledge_data_q;
  assign core_up           = core_up_q;
  assign ctrl_enable       = ctrl_q[0];
  assign ctrl_refine       = ctrl_q[1];
  assign ctrl_et           = ctrl_q[2];
  assign picture_width     = width_q;
  assign picture_height    = height_q;

endmodule
