// Single-port 1024x64 macro with its read data captured next to the pins.
module sram_1p_1024x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] rdata
);

  logic [63:0] dout;

  // Shifting must never access the array or toggle its BIST mode
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men & ~scan_en),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en & ~scan_en),
    .A_BIST_MEN(bist_men & ~scan_en),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
