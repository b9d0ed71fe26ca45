// Exponent alignment, 4-point DFT across frames and scaled bin powers.
module doppler_bins
  import acq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               abort,
  input  logic [5:0]         grid_shift,
  input  logic [4*EXP_W-1:0] corr_exponent,
  output logic               busy,
  output logic               corr0_men,
  output logic [9:0]         corr0_addr,
  input  logic [63:0]        corr0_rdata,
  output logic               corr1_men,
  output logic [9:0]         corr1_addr,
  input  logic [63:0]        corr1_rdata,
  output logic               read_valid,
  output logic [10:0]        read_delay,
  output logic               power_valid,
  output logic [10:0]        power_delay,
  output logic [63:0]        power,
  output logic               power_clipped
);

  // ROUNDING AND SQUARING
  // The value is shifted one place less than asked, and the lowest bit, the
  // first one below the result, rounds the result up. A negative value exactly
  // halfway has no other bit set below that one, and it is rounded down
  // instead, away from zero.
  function automatic logic signed [7:0] align(input logic [7:0] value, input logic [3:0] shift);
    logic signed [8:0] scaled;
    logic [7:0]        below;
    logic              round_up;

    scaled = $signed({value, 1'b0}) >>> shift;
    for (int i = 0; i < 8; i++) begin
      below[i] = value[i] & (shift > 4'(i + 1));
    end
    round_up = scaled[0] & (~value[7] | (|below));
    return scaled[8:1] + 8'(round_up);
  endfunction

  // A negative x is squared as (u + 1)^2 = u^2 + 2u + 1 with u = ~x, which
  // avoids a negation. Row i of u^2 holds u[i] * 2^2i and the cross terms
  // u[i] * u[j] * 2^(i+j+1) for j > i.
  function automatic logic [18:0] square(input logic [9:0] x);
    logic [8:0]  u;
    logic [18:0] sum;

    u = x[8:0] ^ {9{x[9]}};
    sum = 19'({u, 1'b1} & {10{x[9]}});
    for (int i = 0; i < 9; i++) begin
      sum = sum + ((19'({u >> (i + 1), 2'b01}) << (2 * i)) & {19{u[i]}});
    end
    return sum;
  endfunction

  // EXPONENT SETUP
  // corr_exponent and grid_shift hold still during the pass, so these
  // registers need no control. Their values are final after the second edge
  // of the pass, and the first correlation word is aligned on the fourth.
  logic signed [EXP_W-1:0] exponent [4];
  logic signed [EXP_W-1:0] larger_early;
  logic signed [EXP_W-1:0] larger_late;
  logic signed [EXP_W-1:0] largest_exponent;
  logic signed [EXP_W:0]   exponent_gap [4];
  logic signed [EXP_W+1:0] scale_raw;            // 16 - k, with k = 2E - grid_shift
  logic [3:0]              align_shift [4];
  logic [5:0]              scale_shift;          // scale_raw clamped to 0..37

  // Largest exponent
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      exponent[f] = corr_exponent[EXP_W*f +: EXP_W];
    end
  end

  assign larger_early = (exponent[1] > exponent[0]) ? exponent[1] : exponent[0];
  assign larger_late = (exponent[3] > exponent[2]) ? exponent[3] : exponent[2];

  always_ff @(posedge clk) begin
    largest_exponent <= (larger_late > larger_early) ? larger_late : larger_early;
  end

  // Shifts of the pass
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      exponent_gap[f] = largest_exponent - exponent[f];
    end
  end

  // A right shift past 37 places leaves zero and a left shift of 16 or more
  // saturates any nonzero power, so the clamped shift gives the same result.
  assign scale_raw = (EXP_W+2)'(16) + (EXP_W+2)'(grid_shift) - (EXP_W+2)'(largest_exponent * 2);

  always_ff @(posedge clk) begin
    for (int f = 0; f < 4; f++) begin
      align_shift[f] <= (exponent_gap[f] > 9) ? 4'd9 : 4'(exponent_gap[f]);
    end

    if (scale_raw < 0) begin
      scale_shift <= 6'd0;
    end else if (scale_raw > 37) begin
      scale_shift <= 6'd37;
    end else begin
      scale_shift <= 6'(scale_raw);
    end
  end

  // READ ISSUE
  logic        next_read;
  logic [10:0] next_delay;

  assign next_read = (start | (read_valid & ~&read_delay)) & ~abort;
  assign next_delay = start ? 11'd0 : read_delay + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_delay <= 11'd0;
      corr0_men <= 1'b0;
      corr0_addr <= 10'd0;
      corr1_men <= 1'b0;
      corr1_addr <= 10'd0;
    end else begin
      read_valid <= next_read;
      read_delay <= next_read ? next_delay : read_delay;
      corr0_men <= next_read & ~next_delay[10];
      corr0_addr <= {10{next_read & ~next_delay[10]}} & next_delay[9:0];
      corr1_men <= next_read & next_delay[10];
      corr1_addr <= {10{next_read & next_delay[10]}} & next_delay[9:0];
    end
  end

  // PIPELINE CONTROL
  logic [1:0] fetch_valid;
  logic       align_valid;
  logic       bins_valid;
  logic       sum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 2'b00;
      align_valid <= 1'b0;
      bins_valid <= 1'b0;
      sum_valid <= 1'b0;
      power_valid <= 1'b0;
      power_delay <= 11'd0;
    end else begin
      fetch_valid <= {fetch_valid[0], read_valid} & {2{~abort}};
      align_valid <= fetch_valid[1] & ~abort;
      bins_valid <= align_valid & ~abort;
      sum_valid <= bins_valid & ~abort;
      power_valid <= sum_valid & ~abort;
      if (start) begin
        power_delay <= 11'd0;
      end else if (power_valid) begin
        power_delay <= power_delay + 11'd1;
      end
    end
  end

  assign busy = read_valid | (|fetch_valid) | align_valid | bins_valid | sum_valid | power_valid;

  // WORD SELECT AND ALIGNMENT
  logic [1:0]        fetch_bank;                 // corr1 holds the word
  logic [63:0]       word;
  logic signed [7:0] frame_real [4];
  logic signed [7:0] frame_imag [4];

  assign word = fetch_bank[1] ? corr1_rdata : corr0_rdata;

  always_ff @(posedge clk) begin
    fetch_bank <= {fetch_bank[0], corr1_men};
    for (int f = 0; f < 4; f++) begin
      frame_real[f] <= align(word[16*f +: 8], align_shift[f]);
      frame_imag[f] <= align(word[16*f+8 +: 8], align_shift[f]);
    end
  end

  // DFT ACROSS FRAMES
  logic signed [8:0] even_sum_real;
  logic signed [8:0] even_sum_imag;
  logic signed [8:0] even_diff_real;
  logic signed [8:0] even_diff_imag;
  logic signed [8:0] odd_sum_real;
  logic signed [8:0] odd_sum_imag;
  logic signed [8:0] odd_diff_real;
  logic signed [8:0] odd_diff_imag;
  logic signed [9:0] bin_real [4];
  logic signed [9:0] bin_imag [4];

  // Frame sums and differences
  assign even_sum_real = frame_real[0] + frame_real[2];
  assign even_sum_imag = frame_imag[0] + frame_imag[2];
  assign even_diff_real = frame_real[0] - frame_real[2];
  assign even_diff_imag = frame_imag[0] - frame_imag[2];
  assign odd_sum_real = frame_real[1] + frame_real[3];
  assign odd_sum_imag = frame_imag[1] + frame_imag[3];
  assign odd_diff_real = frame_real[1] - frame_real[3];
  assign odd_diff_imag = frame_imag[1] - frame_imag[3];

  // Bins 1 and 3 rotate the odd difference by -j and +j
  always_ff @(posedge clk) begin
    bin_real[0] <= even_sum_real + odd_sum_real;
    bin_imag[0] <= even_sum_imag + odd_sum_imag;
    bin_real[1] <= even_diff_real + odd_diff_imag;
    bin_imag[1] <= even_diff_imag - odd_diff_real;
    bin_real[2] <= even_sum_real - odd_sum_real;
    bin_imag[2] <= even_sum_imag - odd_sum_imag;
    bin_real[3] <= even_diff_real - odd_diff_imag;
    bin_imag[3] <= even_diff_imag + odd_diff_real;
  end

  // BIN POWERS
  logic [19:0] bin_power [4];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      bin_power[m] <= 20'(square(bin_real[m])) + 20'(square(bin_imag[m]));
    end
  end

  // GRID SCALE AND SATURATION
  // The window of power * 2^17 keeps one bit below the result, which is added
  // back to round half up.
  logic [19:0] overflow_mask;
  logic [36:0] shifted [4];
  logic [3:0]  overflow;
  logic [16:0] rounded [4];

  always_comb begin
    for (int i = 0; i < 20; i++) begin
      overflow_mask[i] = (6'(i) >= scale_shift);
    end
    for (int m = 0; m < 4; m++) begin
      shifted[m] = {bin_power[m], 17'd0} >> scale_shift;
      overflow[m] = |(bin_power[m] & overflow_mask);
      rounded[m] = shifted[m][16:1] + 17'(shifted[m][0]);
    end
  end

  logic [3:0] clipped;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      clipped[m] = overflow[m] | rounded[m][16];
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      power[16*m +: 16] <= clipped[m] ? 16'hffff : rounded[m][15:0];
    end
    power_clipped <= |clipped;
  end

endmodule
