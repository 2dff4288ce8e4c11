// One register stage of the job bus, with the job_valid bits of the partitions at or beyond it
module evc_inter_job_stage #(
  parameter int TARGETS = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [305:0]       data_in,
  input  logic [TARGETS-1:0] valid_in,
  output logic [305:0]       data_out,
  output logic [TARGETS-1:0] valid_out
);

  logic         data_clk;
  logic [305:0] data_q;

  evc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((valid_in != '0) || !rst_n),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= data_in;
  end

  // one-cycle valid per job, no back-pressure
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= '0;
    end else begin
      valid_out <= valid_in;
    end
  end

  assign data_out = data_q;

endmodule
