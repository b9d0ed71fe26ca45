// Stand-in for fft_dot_product in proofs: outputs free but registered on the same two edges.
module fft_dot_product (
  input  logic        clk,
  input  logic [15:0] x0,
  input  logic [15:0] y0,
  input  logic        negate0,
  input  logic [15:0] x1,
  input  logic [15:0] y1,
  input  logic        negate1,
  output logic [15:0] quotient,
  output logic        round_up
);

  logic [16:0] free_value;                       // left undriven, so the solver chooses it
  logic [16:0] partial_sum;

  always_ff @(posedge clk) begin
    partial_sum <= free_value;
    {quotient, round_up} <= partial_sum;
  end

endmodule
