// Register FIFO for the dispatch order and the pending fills
// The pointers carry one bit beyond the index, so empty and full come from comparing them and a pop only enables the
// read pointer. The fill queue's pop follows fill_valid late in the cycle, and no count sits behind it. DEPTH must be
// a power of two.
module evc_inter_queue #(
  parameter int WIDTH = 4,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]    entry_q [DEPTH];
  logic [INDEX_BITS:0] write_pointer_q;
  logic [INDEX_BITS:0] read_pointer_q;
  (* keep *) logic [INDEX_BITS:0] read_pointer_next;

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_pointer_q[INDEX_BITS-1:0]] <= push_data;
    end
  end

  // pointers
  // The incremented read pointer carries keep, so that synthesis does not fold the pop into the adder.
  assign read_pointer_next = read_pointer_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_next;
      end
    end
  end

  assign head  = entry_q[read_pointer_q[INDEX_BITS-1:0]];
  assign empty = (write_pointer_q == read_pointer_q);
  assign full  = (write_pointer_q == {!read_pointer_q[INDEX_BITS], read_pointer_q[INDEX_BITS-1:0]});

  always_ff @(posedge clk) begin
    if (port_rst_n) begin
      assert (!(push && full && !pop));
      assert (!(pop && empty));
    end
  end

endmodule
