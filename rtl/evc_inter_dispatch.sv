// Dispatcher: partition choice, job bus and fill steering
// A finished job goes to a partition holding a buffer credit, preferably one with both buffers free. It is sent for
// one cycle from the job register J0 and counted as taken there, because a credit guarantees the partition a queue
// entry, and it enters the fill queue with its beat count. The fill head owns fill_ready, counts its job's beats and
// marks the last one itself. A port fill_last that disagrees with the count sets the fill error with the job number,
// and the count wins.
module evc_inter_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        job_full,
  input  logic [6:0]  job_beats_minus_one,
  input  logic        job_unit_last,
  output logic        job_taken,
  output logic [7:0]  job_valid,
  input  logic [7:0]  buf_free,
  input  logic        order_full,
  output logic        order_push,
  output logic [3:0]  order_data,
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic        fill_last,
  output logic [7:0]  fill_target,
  output logic        fill_count_last,
  output logic        fill_error,
  output logic [31:0] fill_error_job,
  output logic        idle
);

  logic [1:0]  credit_q [8];
  logic [7:0]  buf_free_q;
  logic [2:0]  previous_q;
  logic        offering_q;
  logic [2:0]  offer_partition_q;
  logic [7:0]  job_valid_q;
  logic        free_found;
  logic        any_found;
  logic [2:0]  free_partition;
  logic [2:0]  any_partition;
  logic [2:0]  choice;
  logic        assign_job;
  logic        send_job;
  logic        queue_full;

  // partition choice, starting after the previous choice
  always_comb begin
    free_found     = 1'b0;
    any_found      = 1'b0;
    free_partition = 3'd0;
    any_partition  = 3'd0;
    for (int offset = 1; offset <= 8; offset++) begin
      logic [2:0] candidate;
      candidate = previous_q + offset[2:0];
      if (!free_found && (credit_q[candidate] == 2'd2)) begin
        free_found     = 1'b1;
        free_partition = candidate;
      end
      if (!any_found && (credit_q[candidate] != 2'd0)) begin
        any_found     = 1'b1;
        any_partition = candidate;
      end
    end
  end

  assign choice     = free_found ? free_partition : any_partition;
  assign assign_job = job_full && !offering_q && any_found && !order_full && !queue_full;
  assign send_job   = offering_q;

  // job bus register J0, one cycle per job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_q        <= 3'd7;
      offering_q        <= 1'b0;
      offer_partition_q <= 3'd0;
      job_valid_q       <= '0;
    end else if (assign_job) begin
      previous_q        <= choice;
      offering_q        <= 1'b1;
      offer_partition_q <= choice;
      job_valid_q       <= 8'd1 << choice;
    end else begin
      offering_q  <= 1'b0;
      job_valid_q <= '0;
    end
  end

  // buffer credits, two per partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_free_q <= '0;
    end else begin
      buf_free_q <= buf_free;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[p] <= 2'd2;
      end else begin
        credit_q[p] <= credit_q[p] + {1'b0, buf_free_q[p]} - {1'b0, assign_job && (choice == 3'(p))};
      end
    end

    always_ff @(posedge clk) begin
      if (port_rst_n) begin
        assert (!(buf_free_q[p] && (credit_q[p] == 2'd2)));
      end
    end
  end

  assign job_taken  = send_job;
  assign job_valid  = job_valid_q;
  assign order_push = send_job;
  assign order_data = {job_unit_last, offer_partition_q};

  // fill queue: partition and beat count of every taken job
  // Eight windows waiting for the fill port are over 130 beats of work, so dispatch waits rather than queue more.
  logic        queue_empty;
  logic        queue_pop;
  logic [9:0]  queue_head;

  evc_inter_queue #(
    .WIDTH (10),
    .DEPTH (8)
  ) u_fill_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .push       (send_job),
    .push_data  ({job_beats_minus_one, offer_partition_q}),
    .pop        (queue_pop),
    .head       (queue_head),
    .empty      (queue_empty),
    .full       (queue_full)
  );

  // fill head
  // The next head is formed from registers alone for fill_valid low and for fill_valid high, and the port's
  // fill_valid only selects between the two, because its input delay leaves little of the cycle. Both sets carry
  // keep, so that logic mapping, which sees no input delay, cannot fold fill_valid back into their cones.
  logic        head_valid_q;
  logic [2:0]  head_partition_q;
  logic [6:0]  head_remaining_q;
  logic        head_last_q;
  logic [31:0] fill_job_q;
  logic        head_done_q;
  logic        fill_ready_q;
  logic        accept_beat;
  logic        head_done;
  logic        head_valid_next;
  logic        pop_beat;
  logic [2:0]  partition_beat;
  logic [6:0]  remaining_beat;
  logic        last_beat;
  (* keep *) logic       pop_idle;
  (* keep *) logic       valid_idle;
  (* keep *) logic [2:0] partition_idle;
  (* keep *) logic [6:0] remaining_idle;
  (* keep *) logic       last_idle;
  (* keep *) logic       pop_offered;
  (* keep *) logic       valid_offered;
  (* keep *) logic [2:0] partition_offered;
  (* keep *) logic [6:0] remaining_offered;
  (* keep *) logic       last_offered;

  // no beat: a missing head is loaded from the queue
  assign pop_idle   = !head_valid_q && !queue_empty;
  assign valid_idle = head_valid_q || !queue_empty;

  always_comb begin
    partition_idle = head_partition_q;
    remaining_idle = head_remaining_q;
    last_idle      = head_last_q;
    if (pop_idle) begin
      partition_idle = queue_head[2:0];
      remaining_idle = queue_head[9:3];
      last_idle      = (queue_head[9:3] == 7'd0);
    end
  end

  // a beat: count down, or load the next job after the last beat
  assign pop_beat = head_last_q && !queue_empty;

  always_comb begin
    partition_beat = head_partition_q;
    remaining_beat = head_remaining_q - 7'd1;
    last_beat      = (head_remaining_q == 7'd1);
    if (pop_beat) begin
      partition_beat = queue_head[2:0];
      remaining_beat = queue_head[9:3];
      last_beat      = (queue_head[9:3] == 7'd0);
    end
  end

  // fill_valid high: a beat if fill_ready is high
  assign pop_offered       = fill_ready_q ? pop_beat : pop_idle;
  assign valid_offered     = fill_ready_q ? (!head_last_q || !queue_empty) : valid_idle;
  assign partition_offered = fill_ready_q ? partition_beat : partition_idle;
  assign remaining_offered = fill_ready_q ? remaining_beat : remaining_idle;
  assign last_offered      = fill_ready_q ? last_beat : last_idle;

  assign accept_beat     = fill_valid && fill_ready_q;
  assign head_done       = accept_beat && head_last_q;
  assign queue_pop       = fill_valid ? pop_offered : pop_idle;
  assign head_valid_next = fill_valid ? valid_offered : valid_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q     <= 1'b0;
      head_partition_q <= 3'd0;
      head_remaining_q <= 7'd0;
      head_last_q      <= 1'b0;
    end else begin
      head_valid_q     <= head_valid_next;
      head_partition_q <= fill_valid ? partition_offered : partition_idle;
      head_remaining_q <= fill_valid ? remaining_offered : remaining_idle;
      head_last_q      <= fill_valid ? last_offered : last_idle;
    end
  end

  // fill job number, counted a cycle after each last beat to keep the port out of the increment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_done_q <= 1'b0;
      fill_job_q  <= '0;
    end else begin
      head_done_q <= head_done;
      if (head_done_q) begin
        fill_job_q <= fill_job_q + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      fill_ready_q <= 1'b0;
    end else begin
      fill_ready_q <= head_valid_next;
    end
  end

  assign fill_ready      = fill_ready_q;
  assign fill_target     = accept_beat ? (8'd1 << head_partition_q) : 8'd0;
  assign fill_count_last = head_last_q;
  assign fill_error      = accept_beat && (fill_last != head_last_q);
  assign fill_error_job  = head_done_q ? (fill_job_q + 32'd1) : fill_job_q;
  assign idle            = !offering_q && queue_empty && !head_valid_q && !job_full;

  always_ff @(posedge clk) begin
    if (port_rst_n) begin
      assert (!(send_job && queue_full));
      assert (!(accept_beat && !head_valid_q));
    end
  end

endmodule
