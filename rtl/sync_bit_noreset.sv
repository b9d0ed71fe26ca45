// Two-flop synchronizer without reset, for levels that must survive a reset of the receiving domain.
module sync_bit_noreset (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
