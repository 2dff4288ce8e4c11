// Output collector control and prediction port
// Jobs are collected one at a time in dispatch order: the head of the order queue gets a start pulse, and the job
// ends when its last tile leaves the row-4 stage. Tiles land in a three-entry queue whose first entry drives the
// port. The row stages move only while go is high, and go is granted a cycle ahead from registered state alone, so
// a taken tile always finds room however long pred_ready stays low.
module evc_inter_collect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         order_empty,
  input  logic [2:0]   order_partition,
  input  logic         order_unit_last,
  output logic         order_pop,
  output logic [7:0]   start,
  output logic         go,
  output logic         go_next,
  input  logic         stage_valid,
  input  logic         stage_last,
  input  logic [159:0] stage_data,
  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [159:0] pred_data,
  output logic         pred_last,
  output logic         delivered,
  output logic         empty
);

  logic         active_q;
  logic [7:0]   start_q;
  logic         go_q;
  logic         launch;
  logic         arrive;
  logic         finish;
  logic         pop;
  logic [1:0]   count_q;
  logic [1:0]   count_next;
  logic [1:0]   write_index;
  logic         valid_q;
  logic         arrive_last;
  logic [2:0]   entry_write;
  logic [1:0]   entry_take;
  logic [2:0]   entry_load;
  logic [2:0]   entry_clk;
  logic [2:0]   entry_last_q;
  logic [159:0] entry0_data_q;
  logic [159:0] entry1_data_q;
  logic [159:0] entry2_data_q;

  // job sequencing
  assign arrive    = go_q & stage_valid;
  assign finish    = arrive & stage_last;
  assign launch    = !active_q && !order_empty;
  assign order_pop = finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      start_q  <= '0;
    end else begin
      active_q <= (active_q && !finish) || launch;
      start_q  <= launch ? (8'd1 << order_partition) : 8'd0;
    end
  end

  // flow control for the row stages
  assign go_next = ({1'b0, count_q} + {2'b00, arrive}) <= 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_q <= 1'b0;
    end else begin
      go_q <= go_next;
    end
  end

  // output queue, entry 0 drives the port
  assign pop         = valid_q & pred_ready;
  assign count_next  = count_q + {1'b0, arrive} - {1'b0, pop};
  assign write_index = count_q - {1'b0, pop};
  assign arrive_last = stage_last & order_unit_last;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      entry_write[i] = arrive && (write_index == i[1:0]);
    end
  end

  // Which source an entry takes when it loads. An entry beyond the count after the edge holds no tile, so the
  // choice only matters where the entry stays valid, and there it does not depend on pop: entry 0 takes the
  // arriving tile when at most one tile is queued, entry 1 when one or two are. pred_ready thus reaches only the
  // clock-gate enables and a few control flip-flops, not the select of 320 data flip-flops, which missed setup
  // by 9.1 ps at SS (Top Level: Third Layout).
  assign entry_take[0] = arrive && (count_q <= 2'd1);
  assign entry_take[1] = arrive && ((count_q == 2'd1) || (count_q == 2'd2));

  assign entry_load[0] = entry_write[0] || pop;
  assign entry_load[1] = entry_write[1] || pop;
  assign entry_load[2] = entry_write[2];

  evc_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry_load[0] || !rst_n),
    .test_enable (scan_en),
    .gclk        (entry_clk[0])
  );

  evc_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry_load[1] || !rst_n),
    .test_enable (scan_en),
    .gclk        (entry_clk[1])
  );

  evc_clock_gate u_entry2_gate (
    .clk         (clk),
    .enable      (entry_load[2] || !rst_n),
    .test_enable (scan_en),
    .gclk        (entry_clk[2])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry0_data_q <= entry_take[0] ? stage_data : entry1_data_q;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry1_data_q <= entry_take[1] ? stage_data : entry2_data_q;
  end

  always_ff @(posedge entry_clk[2]) begin
    entry2_data_q <= stage_data;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      entry_last_q <= '0;
    end else begin
      if (entry_load[0]) begin
        entry_last_q[0] <= entry_write[0] ? arrive_last : entry_last_q[1];
      end
      if (entry_load[1]) begin
        entry_last_q[1] <= entry_write[1] ? arrive_last : entry_last_q[2];
      end
      if (entry_load[2]) begin
        entry_last_q[2] <= arrive_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      count_q <= '0;
      valid_q <= 1'b0;
    end else begin
      count_q <= count_next;
      valid_q <= (count_next != 2'd0);
    end
  end

  assign start      = start_q;
  assign go         = go_q;
  assign pred_valid = valid_q;
  assign pred_data  = entry0_data_q;
  assign pred_last  = entry_last_q[0];
  assign delivered  = pop;
  assign empty      = !active_q && (start_q == 8'd0) && (count_q == 2'd0);

  always_ff @(posedge clk) begin
    if (port_rst_n) begin
      assert (!(arrive && (count_q == 2'd3) && !pop));
      assert (!(finish && !active_q));
    end
  end

endmodule
