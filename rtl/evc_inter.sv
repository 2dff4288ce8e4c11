// Inter-prediction unit top level
// Descriptors enter at the south end, are expanded into jobs and dispatched to eight prediction partitions. Jobs and
// their window fills travel north through register stages on the spine. Finished tiles come back through one
// collector stage per row and leave at the north end in dispatch order. Control and status registers sit behind an
// AXI4-Lite slave on aclk.
module evc_inter (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [511:0] fill_data,
  input  logic         fill_last,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [159:0] pred_data,
  output logic         pred_last,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // core reset chain
  // rst_n passes two registers on its way to every flip-flop of the unit: reset_south_q beside the pin, then
  // reset_top_q for the top's own logic at the south and middle of the spine, reset_north_q for its stages north
  // of row 3 (J1, J2, S2, the collector and its row 3 and row 4 stages), and one register beside the partition
  // pins of each row. The whole unit
  // therefore enters and leaves reset on the same edge. The port handshakes drop from the first edge that samples
  // rst_n low (reset_south_q), so no port takes a transfer once the reset has been sampled, and they rise only after
  // the chain has released the logic. They take rst_n from the register and not from the pin: straight from the pin,
  // rst_n ran across the die into the ready outputs and core_up and missed setup by 58 ps at SS.
  // Each chain register carries keep so that synthesis does not merge the six copies, which are placed apart.
  logic reset_south_q;
  logic reset_top_q;
  logic reset_north_q;
  logic reset_row1_q;
  logic reset_row2_q;
  logic reset_row3_q;
  logic reset_row4_q;
  logic port_rst_n;

  always_ff @(posedge clk) begin
    reset_south_q <= rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    reset_top_q <= reset_south_q;
  end

  // From one register, the reset ran the length of the spine into the clock-gate enables of J1, J2 and S2 and
  // missed setup by 17.3 ps at SS (Top Level: Third Layout); the north stages take their own copy, placed beside
  // row 4's reset pins.
  (* keep *) always_ff @(posedge clk) begin
    reset_north_q <= reset_south_q;
  end

  (* keep *) always_ff @(posedge clk) begin
    reset_row1_q <= reset_south_q;
  end

  (* keep *) always_ff @(posedge clk) begin
    reset_row2_q <= reset_south_q;
  end

  (* keep *) always_ff @(posedge clk) begin
    reset_row3_q <= reset_south_q;
  end

  (* keep *) always_ff @(posedge clk) begin
    reset_row4_q <= reset_south_q;
  end

  assign port_rst_n = reset_south_q && reset_top_q;

  // registers
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        acknowledge;
  logic        acknowledge_error;
  logic [31:0] acknowledge_data;
  logic        core_up;
  logic        idle_q;
  logic        ctrl_enable;
  logic        ctrl_refine;
  logic        ctrl_et;
  logic [12:0] picture_width;
  logic [12:0] picture_height;
  logic        unit_accepted;
  logic        job_accepted;
  logic        tile_delivered;
  logic        fill_error;
  logic [31:0] fill_error_job;
  logic        descriptor_error;
  logic [7:0]  stat_et;
  logic [7:0]  stat_busy;

  evc_inter_axi u_axi (
    .aclk              (aclk),
    .aresetn           (aresetn),
    .core_reset_n      (rst_n),
    .core_up           (core_up),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_data  (acknowledge_data)
  );

  evc_inter_regs u_regs (
    .clk               (clk),
    .rst_n             (reset_top_q),
    .port_rst_n        (port_rst_n),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_data  (acknowledge_data),
    .core_up           (core_up),
    .idle              (idle_q),
    .unit_accepted     (unit_accepted),
    .job_accepted      (job_accepted),
    .tile_delivered    (tile_delivered),
    .stat_et           (stat_et),
    .fill_error        (fill_error),
    .fill_error_job    (fill_error_job),
    .descriptor_error  (descriptor_error),
    .ctrl_enable       (ctrl_enable),
    .ctrl_refine       (ctrl_refine),
    .ctrl_et           (ctrl_et),
    .picture_width     (picture_width),
    .picture_height    (picture_height)
  );

  // descriptor intake
  logic         unit_valid;
  logic         unit_affine;
  logic         unit_affine6;
  logic [1:0]   unit_pred;
  logic         unit_refine;
  logic [2:0]   unit_width_code;
  logic [2:0]   unit_height_code;
  logic [12:0]  unit_x;
  logic [12:0]  unit_y;
  logic [63:0]  unit_point0;
  logic [127:0] unit_points12;
  logic [12:0]  unit_picture_width;
  logic [12:0]  unit_picture_height;
  logic         unit_refine_enable;
  logic         unit_release;
  logic         intake_empty;

  evc_inter_intake u_intake (
    .clk                 (clk),
    .rst_n               (reset_top_q),
    .port_rst_n          (port_rst_n),
    .scan_en             (scan_en),
    .enable              (ctrl_enable),
    .refine_enable       (ctrl_refine),
    .picture_width       (picture_width),
    .picture_height      (picture_height),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .unit_valid          (unit_valid),
    .unit_affine         (unit_affine),
    .unit_affine6        (unit_affine6),
    .unit_pred           (unit_pred),
    .unit_refine         (unit_refine),
    .unit_width_code     (unit_width_code),
    .unit_height_code    (unit_height_code),
    .unit_x              (unit_x),
    .unit_y              (unit_y),
    .unit_point0         (unit_point0),
    .unit_points12       (unit_points12),
    .unit_picture_width  (unit_picture_width),
    .unit_picture_height (unit_picture_height),
    .unit_refine_enable  (unit_refine_enable),
    .unit_release        (unit_release),
    .unit_accepted       (unit_accepted),
    .descriptor_error    (descriptor_error),
    .empty               (intake_empty)
  );

  // expansion and job word, whose register is J0
  logic         job_full;
  logic [305:0] job_j0_data;
  logic         job_unit_last;
  logic         job_taken;
  logic         expand_idle;

  evc_inter_expand u_expand (
    .clk                 (clk),
    .rst_n               (reset_top_q),
    .port_rst_n          (port_rst_n),
    .scan_en             (scan_en),
    .unit_valid          (unit_valid),
    .unit_affine         (unit_affine),
    .unit_affine6        (unit_affine6),
    .unit_pred           (unit_pred),
    .unit_refine         (unit_refine),
    .unit_width_code     (unit_width_code),
    .unit_height_code    (unit_height_code),
    .unit_x              (unit_x),
    .unit_y              (unit_y),
    .unit_point0         (unit_point0),
    .unit_points12       (unit_points12),
    .unit_picture_width  (unit_picture_width),
    .unit_picture_height (unit_picture_height),
    .unit_refine_enable  (unit_refine_enable),
    .unit_release        (unit_release),
    .job_full            (job_full),
    .job_data            (job_j0_data),
    .job_unit_last       (job_unit_last),
    .job_taken           (job_taken),
    .idle                (expand_idle)
  );

  // dispatcher
  logic [7:0] job_j0_valid;
  logic [7:0] buf_free;
  logic       order_full;
  logic       order_empty;
  logic       order_push;
  logic       order_pop;
  logic [3:0] order_data;
  logic [3:0] order_head;
  logic [7:0] fill_target;
  logic       fill_count_last;
  logic       dispatch_idle;

  evc_inter_dispatch u_dispatch (
    .clk                 (clk),
    .rst_n               (reset_top_q),
    .port_rst_n          (port_rst_n),
    .job_full            (job_full),
    .job_beats_minus_one (job_j0_data[13:7]),
    .job_unit_last       (job_unit_last),
    .job_taken           (job_taken),
    .job_valid           (job_j0_valid),
    .buf_free            (buf_free),
    .order_full          (order_full),
    .order_push          (order_push),
    .order_data          (order_data),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_last           (fill_last),
    .fill_target         (fill_target),
    .fill_count_last     (fill_count_last),
    .fill_error          (fill_error),
    .fill_error_job      (fill_error_job),
    .idle                (dispatch_idle)
  );

  assign job_accepted = job_taken;

  // dispatch order for the collector
  // A full queue holds dispatch back, which only long back-pressure on the prediction port can cause.
  evc_inter_queue #(
    .WIDTH (4),
    .DEPTH (32)
  ) u_order_queue (
    .clk        (clk),
    .rst_n      (reset_top_q),
    .port_rst_n (port_rst_n),
    .push       (order_push),
    .push_data  (order_data),
    .pop        (order_pop),
    .head       (order_head),
    .empty      (order_empty),
    .full       (order_full)
  );

  // job bus: row 1 from J0, rows 2 and 3 from J1, row 4 from J2
  logic [305:0] job_j1_data;
  logic [5:0]   job_j1_valid;
  logic [305:0] job_j2_data;
  logic [1:0]   job_j2_valid;

  evc_inter_job_stage #(
    .TARGETS (6)
  ) u_job_j1 (
    .clk       (clk),
    .rst_n     (reset_north_q),
    .scan_en   (scan_en),
    .data_in   (job_j0_data),
    .valid_in  (job_j0_valid[7:2]),
    .data_out  (job_j1_data),
    .valid_out (job_j1_valid)
  );

  evc_inter_job_stage #(
    .TARGETS (2)
  ) u_job_j2 (
    .clk       (clk),
    .rst_n     (reset_north_q),
    .scan_en   (scan_en),
    .data_in   (job_j1_data),
    .valid_in  (job_j1_valid[5:4]),
    .data_out  (job_j2_data),
    .valid_out (job_j2_valid)
  );

  // fill spine: row 1 from S0, rows 2 and 3 from S1, row 4 from S2
  logic [511:0] spine_s0_data;
  logic [7:0]   spine_s0_valid;
  logic         spine_s0_last;
  logic         spine_s0_et;
  logic [511:0] spine_s1_data;
  logic [5:0]   spine_s1_valid;
  logic         spine_s1_last;
  logic         spine_s1_et;
  logic [511:0] spine_s2_data;
  logic [1:0]   spine_s2_valid;
  logic         spine_s2_last;
  logic         spine_s2_et;

  evc_inter_spine_stage #(
    .TARGETS (8)
  ) u_spine_s0 (
    .clk           (clk),
    .rst_n         (reset_top_q),
    .scan_en       (scan_en),
    .load          (fill_ready),
    .data_in       (fill_data),
    .valid_in      (fill_target),
    .last_in       (fill_count_last),
    .et_enable_in  (ctrl_et),
    .data_out      (spine_s0_data),
    .valid_out     (spine_s0_valid),
    .last_out      (spine_s0_last),
    .et_enable_out (spine_s0_et)
  );

  evc_inter_spine_stage #(
    .TARGETS (6)
  ) u_spine_s1 (
    .clk           (clk),
    .rst_n         (reset_top_q),
    .scan_en       (scan_en),
    .load          (spine_s0_valid[7:2] != 6'd0),
    .data_in       (spine_s0_data),
    .valid_in      (spine_s0_valid[7:2]),
    .last_in       (spine_s0_last),
    .et_enable_in  (spine_s0_et),
    .data_out      (spine_s1_data),
    .valid_out     (spine_s1_valid),
    .last_out      (spine_s1_last),
    .et_enable_out (spine_s1_et)
  );

  evc_inter_spine_stage #(
    .TARGETS (2)
  ) u_spine_s2 (
    .clk           (clk),
    .rst_n         (reset_north_q),
    .scan_en       (scan_en),
    .load          (spine_s1_valid[5:4] != 2'd0),
    .data_in       (spine_s1_data),
    .valid_in      (spine_s1_valid[5:4]),
    .last_in       (spine_s1_last),
    .et_enable_in  (spine_s1_et),
    .data_out      (spine_s2_data),
    .valid_out     (spine_s2_valid),
    .last_out      (spine_s2_last),
    .et_enable_out (spine_s2_et)
  );

  // output collector, one stage per row from south to north
  logic [7:0]   tile_valid;
  logic [7:0]   tile_ready;
  logic [7:0]   tile_last;
  logic [159:0] tile_data [8];
  logic [7:0]   collect_start;
  logic         collect_go;
  logic         collect_go_next;
  logic         collect_empty;
  logic [4:1]   row_valid;
  logic [4:1]   row_last;
  logic [159:0] row_data [1:4];

  evc_inter_collect_row u_collect_row1 (
    .clk            (clk),
    .rst_n          (reset_top_q),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .go             (collect_go),
    .go_next        (collect_go_next),
    .start          (collect_start[1:0]),
    .tile_valid     (tile_valid[1:0]),
    .tile_last      (tile_last[1:0]),
    .tile_data_west (tile_data[0]),
    .tile_data_east (tile_data[1]),
    .tile_ready     (tile_ready[1:0]),
    .south_valid    (1'b0),
    .south_last     (1'b0),
    .south_data     ('0),
    .valid          (row_valid[1]),
    .last           (row_last[1]),
    .data           (row_data[1])
  );

  evc_inter_collect_row u_collect_row2 (
    .clk            (clk),
    .rst_n          (reset_top_q),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .go             (collect_go),
    .go_next        (collect_go_next),
    .start          (collect_start[3:2]),
    .tile_valid     (tile_valid[3:2]),
    .tile_last      (tile_last[3:2]),
    .tile_data_west (tile_data[2]),
    .tile_data_east (tile_data[3]),
    .tile_ready     (tile_ready[3:2]),
    .south_valid    (row_valid[1]),
    .south_last     (row_last[1]),
    .south_data     (row_data[1]),
    .valid          (row_valid[2]),
    .last           (row_last[2]),
    .data           (row_data[2])
  );

  evc_inter_collect_row u_collect_row3 (
    .clk            (clk),
    .rst_n          (reset_north_q),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .go             (collect_go),
    .go_next        (collect_go_next),
    .start          (collect_start[5:4]),
    .tile_valid     (tile_valid[5:4]),
    .tile_last      (tile_last[5:4]),
    .tile_data_west (tile_data[4]),
    .tile_data_east (tile_data[5]),
    .tile_ready     (tile_ready[5:4]),
    .south_valid    (row_valid[2]),
    .south_last     (row_last[2]),
    .south_data     (row_data[2]),
    .valid          (row_valid[3]),
    .last           (row_last[3]),
    .data           (row_data[3])
  );

  evc_inter_collect_row u_collect_row4 (
    .clk            (clk),
    .rst_n          (reset_north_q),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .go             (collect_go),
    .go_next        (collect_go_next),
    .start          (collect_start[7:6]),
    .tile_valid     (tile_valid[7:6]),
    .tile_last      (tile_last[7:6]),
    .tile_data_west (tile_data[6]),
    .tile_data_east (tile_data[7]),
    .tile_ready     (tile_ready[7:6]),
    .south_valid    (row_valid[3]),
    .south_last     (row_last[3]),
    .south_data     (row_data[3]),
    .valid          (row_valid[4]),
    .last           (row_last[4]),
    .data           (row_data[4])
  );

  evc_inter_collect u_collect (
    .clk             (clk),
    .rst_n           (reset_north_q),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .order_empty     (order_empty),
    .order_partition (order_head[2:0]),
    .order_unit_last (order_head[3]),
    .order_pop       (order_pop),
    .start           (collect_start),
    .go              (collect_go),
    .go_next         (collect_go_next),
    .stage_valid     (row_valid[4]),
    .stage_last      (row_last[4]),
    .stage_data      (row_data[4]),
    .pred_valid      (pred_valid),
    .pred_ready      (pred_ready),
    .pred_data       (pred_data),
    .pred_last       (pred_last),
    .delivered       (tile_delivered),
    .empty           (collect_empty)
  );

  // idle: nothing held anywhere, every partition quiet
  logic [7:0] stat_busy_q;

  always_ff @(posedge clk) begin
    if (!reset_top_q) begin
      stat_busy_q <= '0;
      idle_q      <= 1'b1;
    end else begin
      stat_busy_q <= stat_busy;
      idle_q      <= intake_empty && expand_idle && dispatch_idle && order_empty && collect_empty
                     && (stat_busy_q == 8'd0);
    end
  end

  // scan chains of the top's own flip-flops
  evc_scan_gate #(
    .CHAINS (4)
  ) u_scan_gate (
    .scan_mode  (scan_mode),
    .chain_tail (scan_in[35:32]),
    .scan_out   (scan_out[35:32])
  );

  // partitions, row 1 (south) to row 4 (north), even west and odd east
  evc_part u_part_0 (
    .clk        (clk),
    .rst_n      (reset_row1_q),
    .fill_valid (spine_s0_valid[0]),
    .fill_data  (spine_s0_data),
    .fill_last  (spine_s0_last),
    .job_valid  (job_j0_valid[0]),
    .job_ready  (),
    .job_data   (job_j0_data),
    .buf_free   (buf_free[0]),
    .tile_valid (tile_valid[0]),
    .tile_ready (tile_ready[0]),
    .tile_data  (tile_data[0]),
    .tile_last  (tile_last[0]),
    .cfg_et_en  (spine_s0_et),
    .stat_busy  (stat_busy[0]),
    .stat_et    (stat_et[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  evc_part u_part_1 (
    .clk        (clk),
    .rst_n      (reset_row1_q),
    .fill_valid (spine_s0_valid[1]),
    .fill_data  (spine_s0_data),
    .fill_last  (spine_s0_last),
    .job_valid  (job_j0_valid[1]),
    .job_ready  (),
    .job_data   (job_j0_data),
    .buf_free   (buf_free[1]),
    .tile_valid (tile_valid[1]),
    .tile_ready (tile_ready[1]),
    .tile_data  (tile_data[1]),
    .tile_last  (tile_last[1]),
    .cfg_et_en  (spine_s0_et),
    .stat_busy  (stat_busy[1]),
    .stat_et    (stat_et[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  evc_part u_part_2 (
    .clk        (clk),
    .rst_n      (reset_row2_q),
    .fill_valid (spine_s1_valid[0]),
    .fill_data  (spine_s1_data),
    .fill_last  (spine_s1_last),
    .job_valid  (job_j1_valid[0]),
    .job_ready  (),
    .job_data   (job_j1_data),
    .buf_free   (buf_free[2]),
    .tile_valid (tile_valid[2]),
    .tile_ready (tile_ready[2]),
    .tile_data  (tile_data[2]),
    .tile_last  (tile_last[2]),
    .cfg_et_en  (spine_s1_et),
    .stat_busy  (stat_busy[2]),
    .stat_et    (stat_et[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  evc_part u_part_3 (
    .clk        (clk),
    .rst_n      (reset_row2_q),
    .fill_valid (spine_s1_valid[1]),
    .fill_data  (spine_s1_data),
    .fill_last  (spine_s1_last),
    .job_valid  (job_j1_valid[1]),
    .job_ready  (),
    .job_data   (job_j1_data),
    .buf_free   (buf_free[3]),
    .tile_valid (tile_valid[3]),
    .tile_ready (tile_ready[3]),
    .tile_data  (tile_data[3]),
    .tile_last  (tile_last[3]),
    .cfg_et_en  (spine_s1_et),
    .stat_busy  (stat_busy[3]),
    .stat_et    (stat_et[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  evc_part u_part_4 (
    .clk        (clk),
    .rst_n      (reset_row3_q),
    .fill_valid (spine_s1_valid[2]),
    .fill_data  (spine_s1_data),
    .fill_last  (spine_s1_last),
    .job_valid  (job_j1_valid[2]),
    .job_ready  (),
    .job_data   (job_j1_data),
    .buf_free   (buf_free[4]),
    .tile_valid (tile_valid[4]),
    .tile_ready (tile_ready[4]),
    .tile_data  (tile_data[4]),
    .tile_last  (tile_last[4]),
    .cfg_et_en  (spine_s1_et),
    .stat_busy  (stat_busy[4]),
    .stat_et    (stat_et[4]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  evc_part u_part_5 (
    .clk        (clk),
    .rst_n      (reset_row3_q),
    .fill_valid (spine_s1_valid[3]),
    .fill_data  (spine_s1_data),
    .fill_last  (spine_s1_last),
    .job_valid  (job_j1_valid[3]),
    .job_ready  (),
    .job_data   (job_j1_data),
    .buf_free   (buf_free[5]),
    .tile_valid (tile_valid[5]),
    .tile_ready (tile_ready[5]),
    .tile_data  (tile_data[5]),
    .tile_last  (tile_last[5]),
    .cfg_et_en  (spine_s1_et),
    .stat_busy  (stat_busy[5]),
    .stat_et    (stat_et[5]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  evc_part u_part_6 (
    .clk        (clk),
    .rst_n      (reset_row4_q),
    .fill_valid (spine_s2_valid[0]),
    .fill_data  (spine_s2_data),
    .fill_last  (spine_s2_last),
    .job_valid  (job_j2_valid[0]),
    .job_ready  (),
    .job_data   (job_j2_data),
    .buf_free   (buf_free[6]),
    .tile_valid (tile_valid[6]),
    .tile_ready (tile_ready[6]),
    .tile_data  (tile_data[6]),
    .tile_last  (tile_last[6]),
    .cfg_et_en  (spine_s2_et),
    .stat_busy  (stat_busy[6]),
    .stat_et    (stat_et[6]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  evc_part u_part_7 (
    .clk        (clk),
    .rst_n      (reset_row4_q),
    .fill_valid (spine_s2_valid[1]),
    .fill_data  (spine_s2_data),
    .fill_last  (spine_s2_last),
    .job_valid  (job_j2_valid[1]),
    .job_ready  (),
    .job_data   (job_j2_data),
    .buf_free   (buf_free[7]),
    .tile_valid (tile_valid[7]),
    .tile_ready (tile_ready[7]),
    .tile_data  (tile_data[7]),
    .tile_last  (tile_last[7]),
    .cfg_et_en  (spine_s2_et),
    .stat_busy  (stat_busy[7]),
    .stat_et    (stat_et[7]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

endmodule
