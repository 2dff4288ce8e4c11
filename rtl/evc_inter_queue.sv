// Register FIFO for the dispatch order and the pending fills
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

  logic [WIDTH-1:0]      entry_q [DEPTH];
  logic [INDEX_BITS-1:0] write_index_q;
  logic [INDEX_BITS-1:0] read_index_q;
  logic [INDEX_BITS:0]   count_q;

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_index_q] <= push_data;
    end
  end

  // pointers
  // The count after a pop and without one are formed ahead, so a late pop only selects between them.
  logic [INDEX_BITS:0] count_kept;
  logic [INDEX_BITS:0] count_popped;

  assign count_kept   = push ? (count_q + 1'b1) : count_q;
  assign count_popped = push ? count_q : (count_q - 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      count_q       <= '0;
    end else begin
      if (push) begin
        write_index_q <= write_index_q + 1'b1;
      end
      if (pop) begin
        read_index_q <= read_index_q + 1'b1;
      end
      count_q <= pop ? count_popped : count_kept;
    end
  end

  assign head  = entry_q[read_index_q];
  assign empty = (count_q == '0);
  assign full  = (count_q == DEPTH[INDEX_BITS:0]);

  always_ff @(posedge clk) begin
    if (port_rst_n) begin
      assert (!(push && full && !pop));
      assert (!(pop && empty));
    end
  end

endmodule
