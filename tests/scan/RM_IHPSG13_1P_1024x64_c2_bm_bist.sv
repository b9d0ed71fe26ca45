// Stand-in for the single-port macro that reads zero and watches its enables during scan shift.
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  assign A_DOUT = '0;

  macro_enable_monitor u_port_a (
    .clk(A_CLK),
    .men(A_MEN),
    .bist_en(A_BIST_EN),
    .bist_men(A_BIST_MEN)
  );

endmodule
