// Pipelined sum of two signed 16x16 products, each one optionally negated, rounded by 2^15.
module fft_dot_product (
  input  logic        clk,
  input  logic [15:0] x0,
  input  logic [15:0] y0,
  input  logic        negate0,
  input  logic [15:0] x1,
  input  logic [15:0] y1,
  input  logic        negate1,
  output logic [15:0] quotient,       // sum >>> 15
  output logic        round_up        // carry-in that completes the rounding
);

  // Replaces the sign extension of all 16 Booth rows: minus 2^16 at the top of each row
  localparam logic [31:0] SIGN_CONSTANT = 32'h5556_0000;

  // BOOTH ROWS
  logic [16:0] multiplier0;
  logic [16:0] multiplier1;
  logic [31:0] rows [17];
  logic [7:0]  negative0;
  logic [7:0]  negative1;

  assign multiplier0 = {y0, 1'b0};
  assign multiplier1 = {y1, 1'b0};

  for (genvar d = 0; d < 8; d++) begin : g_digit
    logic [2:0]  window0;
    logic [2:0]  window1;
    logic [16:0] partial0;
    logic [16:0] partial1;

    assign window0 = multiplier0[2*d+2:2*d];
    assign window1 = multiplier1[2*d+2:2*d];
    assign negative0[d] = window0[2] ^ negate0;
    assign negative1[d] = window1[2] ^ negate1;
    assign partial0 = booth_partial(x0, window0) ^ {17{negative0[d]}};
    assign partial1 = booth_partial(x1, window1) ^ {17{negative1[d]}};
    assign rows[d] = 32'({~partial0[16], partial0[15:0]}) << (2 * d);
    assign rows[d+8] = 32'({~partial1[16], partial1[15:0]}) << (2 * d);
  end

  // The two's complement ones of the negative rows share one vector with the constant
  assign rows[16] = SIGN_CONSTANT | 32'(spread(negative0 ^ negative1)) | (32'(spread(negative0 & negative1)) << 1);

  // CARRY-SAVE LEVELS
  logic [31:0] level1 [12];
  logic [31:0] level2 [8];
  logic [31:0] level3 [6];
  logic [31:0] level4 [4];
  logic [31:0] level5 [3];
  logic [31:0] level6 [2];

  for (genvar g = 0; g < 5; g++) begin : g_level1
    assign level1[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
    assign level1[2*g+1] = majority(rows[3*g], rows[3*g+1], rows[3*g+2]) << 1;
  end
  assign level1[10] = rows[15];
  assign level1[11] = rows[16];

  for (genvar g = 0; g < 4; g++) begin : g_level2
    assign level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
    assign level2[2*g+1] = majority(level1[3*g], level1[3*g+1], level1[3*g+2]) << 1;
  end

  for (genvar g = 0; g < 2; g++) begin : g_level3
    assign level3[2*g] = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
    assign level3[2*g+1] = majority(level2[3*g], level2[3*g+1], level2[3*g+2]) << 1;
  end
  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar g = 0; g < 2; g++) begin : g_level4
    assign level4[2*g] = level3[3*g] ^ level3[3*g+1] ^ level3[3*g+2];
    assign level4[2*g+1] = majority(level3[3*g], level3[3*g+1], level3[3*g+2]) << 1;
  end

  assign level5[0] = level4[0] ^ level4[1] ^ level4[2];
  assign level5[1] = majority(level4[0], level4[1], level4[2]) << 1;
  assign level5[2] = level4[3];
  assign level6[0] = level5[0] ^ level5[1] ^ level5[2];
  assign level6[1] = majority(level5[0], level5[1], level5[2]) << 1;

  // CARRY-SAVE REGISTER
  logic [31:0] partial_sum [2];

  always_ff @(posedge clk) begin
    partial_sum[0] <= level6[0];
    partial_sum[1] <= level6[1];
  end

  // FINAL ADDITION AND ROUNDING
  logic [31:0] total;

  assign total = partial_sum[0] + partial_sum[1];

  always_ff @(posedge clk) begin
    quotient <= total[30:15];
    round_up <= total[14] & ((|total[13:0]) | ~total[31]);
  end

  // HELPERS
  function automatic logic [16:0] booth_partial(input logic [15:0] multiplicand, input logic [2:0] window);
    logic single;
    logic double;
    single = window[1] ^ window[0];
    double = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    booth_partial = ({17{single}} & {multiplicand[15], multiplicand}) | ({17{double}} & {multiplicand, 1'b0});
  endfunction

  function automatic logic [31:0] majority(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    majority = (a & b) | (a & c) | (b & c);
  endfunction

  function automatic logic [15:0] spread(input logic [7:0] bits);
    for (int d = 0; d < 8; d++) begin
      spread[2*d] = bits[d];
      spread[2*d+1] = 1'b0;
    end
  endfunction

endmodule
