// Butterfly and multiply datapath of the FFT engine, from frame read data to the two result points.
module fft_butterfly (
  input  logic        clk,
  input  logic        forward,
  input  logic        inverse,
  input  logic [3:0]  input_shift,       // 2 - s
  input  logic        a_bank,            // point a is in bank 1
  input  logic [31:0] bank0_rdata,
  input  logic [31:0] bank1_rdata,
  input  logic [15:0] weight_real,
  input  logic [15:0] weight_imag,
  input  logic        negate_real,
  input  logic        negate_imag,
  output logic [31:0] result0,
  output logic [31:0] result1
);

  // INPUT SHIFT
  logic [31:0] point_a;
  logic [31:0] point_b;
  logic [14:0] a_real;
  logic [14:0] a_imag;
  logic [14:0] b_real;
  logic [14:0] b_imag;
  logic [15:0] weight_real_1;
  logic [15:0] weight_imag_1;
  logic        negate_real_1;
  logic        negate_imag_1;

  assign point_a = a_bank ? bank1_rdata : bank0_rdata;
  assign point_b = a_bank ? bank0_rdata : bank1_rdata;

  always_ff @(posedge clk) begin
    a_real <= scale(point_a[15:0], input_shift);
    a_imag <= scale(point_a[31:16], input_shift);
    b_real <= scale(point_b[15:0], input_shift);
    b_imag <= scale(point_b[31:16], input_shift);
    weight_real_1 <= weight_real;
    weight_imag_1 <= weight_imag;
    negate_real_1 <= negate_real;
    negate_imag_1 <= negate_imag;
  end

  // MULTIPLIER OPERAND AND BYPASS
  logic [15:0] x_real;
  logic [15:0] x_imag;
  logic [15:0] bypass_real;
  logic [15:0] bypass_imag;
  logic [15:0] weight_real_2;
  logic [15:0] weight_imag_2;
  logic        negate_real_2;
  logic        negate_imag_2;

  always_ff @(posedge clk) begin
    x_real <= forward ? 16'(signed'(a_real) - signed'(b_real)) : 16'(signed'(b_real));
    x_imag <= forward ? 16'(signed'(a_imag) - signed'(b_imag)) : 16'(signed'(b_imag));
    bypass_real <= forward ? 16'(signed'(a_real) + signed'(b_real)) : 16'(signed'(a_real));
    bypass_imag <= forward ? 16'(signed'(a_imag) + signed'(b_imag)) : 16'(signed'(a_imag));
    weight_real_2 <= weight_real_1;
    weight_imag_2 <= weight_imag_1;
    negate_real_2 <= negate_real_1;
    negate_imag_2 <= negate_imag_1;
  end

  // COMPLEX PRODUCT
  logic [15:0] product_real;
  logic [15:0] product_imag;
  logic        round_real;
  logic        round_imag;

  fft_dot_product u_real (
    .clk(clk),
    .x0(x_real),
    .y0(weight_real_2),
    .negate0(negate_real_2),
    .x1(x_imag),
    .y1(weight_imag_2),
    .negate1(~negate_imag_2),
    .quotient(product_real),
    .round_up(round_real)
  );

  fft_dot_product u_imag (
    .clk(clk),
    .x0(x_real),
    .y0(weight_imag_2),
    .negate0(negate_imag_2),
    .x1(x_imag),
    .y1(weight_real_2),
    .negate1(negate_real_2),
    .quotient(product_imag),
    .round_up(round_imag)
  );

  logic [15:0] bypass_real_3;
  logic [15:0] bypass_imag_3;
  logic [15:0] bypass_real_4;
  logic [15:0] bypass_imag_4;

  always_ff @(posedge clk) begin
    bypass_real_3 <= bypass_real;
    bypass_imag_3 <= bypass_imag;
    bypass_real_4 <= bypass_real_3;
    bypass_imag_4 <= bypass_imag_3;
  end

  // RESULTS
  // The product's rounding increment enters the final additions as a carry, and
  // a - u is formed as a + ~q + ~increment.
  logic [15:0] sum_addend_real;
  logic [15:0] sum_addend_imag;
  logic [15:0] difference_base_real;
  logic [15:0] difference_base_imag;
  logic [15:0] difference_addend_real;
  logic [15:0] difference_addend_imag;
  logic        difference_carry_real;
  logic        difference_carry_imag;

  assign sum_addend_real = inverse ? product_real : 16'd0;
  assign sum_addend_imag = inverse ? product_imag : 16'd0;
  assign difference_base_real = inverse ? bypass_real_4 : 16'd0;
  assign difference_base_imag = inverse ? bypass_imag_4 : 16'd0;
  assign difference_addend_real = inverse ? ~product_real : product_real;
  assign difference_addend_imag = inverse ? ~product_imag : product_imag;
  assign difference_carry_real = inverse ^ round_real;
  assign difference_carry_imag = inverse ^ round_imag;

  always_ff @(posedge clk) begin
    result0[15:0] <= bypass_real_4 + sum_addend_real + 16'(inverse & round_real);
    result0[31:16] <= bypass_imag_4 + sum_addend_imag + 16'(inverse & round_imag);
    result1[15:0] <= difference_base_real + difference_addend_real + 16'(difference_carry_real);
    result1[31:16] <= difference_base_imag + difference_addend_imag + 16'(difference_carry_imag);
  end

  // Returns shift(value, s) for a shift field of 2 - s: rounds half away from zero on the two
  // bits below the point, which are zero for every left shift.
  function automatic logic [14:0] scale(input logic [15:0] value, input logic [3:0] shift);
    logic [16:0] shifted;
    logic        round_up;
    shifted = {value[15], value} << shift;
    round_up = shifted[1] & (shifted[0] | ~value[15]);
    scale = shifted[16:2] + 15'(round_up);
  endfunction

endmodule
