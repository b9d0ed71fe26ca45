// Two-port 1024x32 macro with both ports' read data captured next to the pins.
module sram_2p_1024x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [9:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  input  logic        a_bist_men,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [9:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  input  logic        b_bist_men,
  input  logic        bist_en,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,
  output logic [31:0] a_rdata,
  output logic [31:0] b_rdata
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        bist_mode;

  // Shifting must never access the array or toggle its BIST mode
  assign bist_mode = bist_en & ~scan_en;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men & ~scan_en),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM(a_bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_mode),
    .A_BIST_MEN(a_bist_men & ~scan_en),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm),
    .B_CLK(clk),
    .B_MEN(b_men & ~scan_en),
    .B_WEN(b_wen),
    .B_REN(b_ren),
    .B_ADDR(b_addr),
    .B_DIN(b_din),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM(b_bm),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_mode),
    .B_BIST_MEN(b_bist_men & ~scan_en),
    .B_BIST_WEN(bist_wen),
    .B_BIST_REN(bist_ren),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN(bist_din),
    .B_BIST_BM(bist_bm)
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    a_rdata <= a_dout;
    b_rdata <= b_dout;
  end

endmodule
