// Radix-2 FFT engine with block floating point, spectrum multiply and correlation output.
module fft_engine
  import acq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               abort,
  input  logic [1:0]         op,
  input  logic [1:0]         lane,
  input  logic [MAG_W-1:0]   load_magnitude,
  output logic               done,
  output logic               busy,
  output logic               bank0_a_men,
  output logic [9:0]         bank0_a_addr,
  input  logic [31:0]        bank0_a_rdata,
  output logic               bank0_b_men,
  output logic [9:0]         bank0_b_addr,
  output logic [31:0]        bank0_b_din,
  output logic               bank1_a_men,
  output logic [9:0]         bank1_a_addr,
  input  logic [31:0]        bank1_a_rdata,
  output logic               bank1_b_men,
  output logic [9:0]         bank1_b_addr,
  output logic [31:0]        bank1_b_din,
  output logic               code_men,
  output logic               code_wen,
  output logic [9:0]         code_addr,
  output logic [63:0]        code_din,
  input  logic [63:0]        code_rdata,
  output logic               corr0_men,
  output logic [9:0]         corr0_addr,
  output logic [63:0]        corr0_din,
  output logic [63:0]        corr0_bm,
  output logic               corr1_men,
  output logic [9:0]         corr1_addr,
  output logic [63:0]        corr1_din,
  output logic [63:0]        corr1_bm,
  output logic [4*EXP_W-1:0] corr_exponent
);

  // Cycles from a read request to its result: macro, capture, shift, operand, product, sum, result
  localparam int RESULT_DELAY = 7;

  // OPERATION CONTROL
  logic        code_build;
  logic        forward;
  logic        inverse;
  logic        multiply;
  logic [1:0]  lane_select;
  logic [11:0] count;                    // cycle within the stage
  logic [3:0]  stage;
  logic        last_stage;
  logic        stage_advance;
  logic        finish;
  logic        accept;
  logic        setup;
  logic        rescale;
  logic        issue;

  assign last_stage = multiply | (stage == 4'd10);
  assign accept = start & ~busy;
  assign setup = busy & (count == 12'd2);
  assign rescale = busy & (count == 12'd3);

  // A stage reads at counts 0 to 1023 (2047 in the multiply pass) and applies the stage rule at
  // count 2, just before its first data reach the shifter. Seven drain cycles are enough for the
  // last result of the previous stage to reach the magnitude by then. The last stage runs one
  // count longer, so that busy falls with the last write request.
  assign stage_advance = ~last_stage & (count == 12'd1030);
  assign finish = last_stage & (count == (multiply ? 12'd2055 : 12'd1031));
  assign issue = busy & (multiply ? ~count[11] : (count[11:10] == 2'b00));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      code_build <= 1'b0;
      forward <= 1'b0;
      inverse <= 1'b0;
      multiply <= 1'b0;
      lane_select <= 2'd0;
      count <= 12'd0;
      stage <= 4'd0;
    end else if (abort) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
      code_build <= op == OP_CODE;
      forward <= ~op[1];
      inverse <= op == OP_INVERSE;
      multiply <= op == OP_MULTIPLY;
      lane_select <= lane;
      count <= 12'd0;
      stage <= 4'd0;
    end else if (done) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (busy) begin
      count <= stage_advance ? 12'd0 : count + 12'd1;
      stage <= stage + 4'(stage_advance);
      done <= finish;
    end
  end

  // READ ISSUE
  // Inserting the zero bit keeps the parity of the butterfly number, so the banks are chosen
  // from the counter alone.
  logic [3:0]  issue_position;
  logic [10:0] issue_first;
  logic [10:0] issue_second;
  logic        issue_second_bank;
  logic        bank0_read;
  logic        bank1_read;
  logic        code_read;

  assign issue_position = span_position(stage, forward);
  assign issue_first = multiply ? count[10:0] : lower_point(count[9:0], issue_position);
  assign issue_second = multiply ? count[10:0] : issue_first | (11'd1 << issue_position);
  assign issue_second_bank = (^count[10:0]) ^ ~multiply;
  assign bank0_read = issue & ~(multiply & issue_second_bank);
  assign bank1_read = issue & ~(multiply & ~issue_second_bank);
  assign code_read = issue & multiply & ~count[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_a_men <= 1'b0;
      bank0_a_addr <= 10'd0;
      bank1_a_men <= 1'b0;
      bank1_a_addr <= 10'd0;
    end else begin
      bank0_a_men <= bank0_read & ~abort;
      bank0_a_addr <= bank0_read & ~abort ? (issue_second_bank ? issue_first[10:1] : issue_second[10:1]) : 10'd0;
      bank1_a_men <= bank1_read & ~abort;
      bank1_a_addr <= bank1_read & ~abort ? (issue_second_bank ? issue_second[10:1] : issue_first[10:1]) : 10'd0;
    end
  end

  // PIPELINE CONTROL
  logic [RESULT_DELAY+1:0] in_flight;     // bit n: the read issued n cycles ago
  logic [2:0]              a_bank_delay;
  logic [2:0]              even_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (abort) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[RESULT_DELAY:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    a_bank_delay <= {a_bank_delay[1:0], ~issue_second_bank};
    even_delay <= {even_delay[1:0], ~count[0]};
  end

  // TWIDDLE
  // The ROM holds one octant per output: index k is folded to m = 0..256, and the two
  // outputs trade places between cosine and sine in the octants where m counts down.
  logic [9:0]  twiddle_index;
  logic        twiddle_upper;
  logic        twiddle_fold;
  logic [8:0]  rom_address;
  logic [14:0] near_value;
  logic [14:0] far_value;
  logic [1:0]  exchange_delay;
  logic [1:0]  cosine_negative_delay;

  assign twiddle_upper = twiddle_index[9] & (twiddle_index[8:0] != 9'd0);
  assign twiddle_fold = (twiddle_index[8:0] > 9'd256) | (twiddle_index[9] & (twiddle_index[8:0] == 9'd0));

  always_ff @(posedge clk) begin
    twiddle_index <= 10'(count[9:0] << (4'd10 - issue_position));
    rom_address <= twiddle_fold ? 9'd0 - twiddle_index[8:0] : twiddle_index[8:0];
    exchange_delay <= {exchange_delay[0], twiddle_upper ^ twiddle_fold};
    cosine_negative_delay <= {cosine_negative_delay[0], twiddle_upper};
  end

  twiddle_rom u_twiddle_rom (
    .clk(clk),
    .address(rom_address),
    .near_value(near_value),
    .far_value(far_value)
  );

  // WEIGHTS
  // Both points of a code word are used, the odd one a cycle after the word is read, so the
  // upper half is held for it.
  logic [31:0] code_upper;
  logic [31:0] code_point;
  logic        code_weights;             // copy of multiply for the weight select
  logic [15:0] weight_real;
  logic [15:0] weight_imag;

  always_ff @(posedge clk) begin
    code_upper <= code_rdata[63:32];
    code_weights <= multiply;
  end

  assign code_point = even_delay[2] ? code_rdata[31:0] : code_upper;
  assign weight_real = code_weights ? code_point[15:0] : {1'b0, exchange_delay[1] ? far_value : near_value};
  assign weight_imag = code_weights ? code_point[31:16] : {1'b0, exchange_delay[1] ? near_value : far_value};

  // BUTTERFLY
  logic [3:0]  input_shift;
  logic [31:0] result0;
  logic [31:0] result1;

  fft_butterfly u_butterfly (
    .clk(clk),
    .forward(forward),
    .inverse(inverse),
    .input_shift(input_shift),
    .a_bank(a_bank_delay[2]),
    .bank0_rdata(bank0_a_rdata),
    .bank1_rdata(bank1_a_rdata),
    .weight_real(weight_real),
    .weight_imag(weight_imag),
    .negate_real(~code_weights & cosine_negative_delay[1]),
    .negate_imag(forward),
    .result0(result0),
    .result1(result1)
  );

  // WRITE ADDRESSES
  // Addresses are prepared a cycle ahead of the results, from a butterfly counter that follows
  // the reads at a fixed distance.
  logic [10:0] write_index;
  logic [3:0]  write_stage;
  logic [3:0]  write_position;
  logic [10:0] write_first;
  logic [10:0] write_second;
  logic        write_second_bank;
  logic [9:0]  write_bank0_address;
  logic [9:0]  write_bank1_address;
  logic [9:0]  write_word;
  logic        write_swap;
  logic        write_last;

  assign write_position = span_position(write_stage, forward);
  assign write_first = multiply ? write_index : lower_point(write_index[9:0], write_position);
  assign write_second = multiply ? write_index : write_first | (11'd1 << write_position);
  assign write_second_bank = (^write_index[9:0]) ^ (multiply ? write_index[10] : 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 11'd0;
      write_stage <= 4'd0;
    end else if (accept) begin
      write_index <= 11'd0;
      write_stage <= 4'd0;
    end else if (in_flight[RESULT_DELAY-1]) begin
      write_index <= write_index + 11'd1;
      write_stage <= write_stage + 4'(write_index[9:0] == 10'd1023);
    end
  end

  always_ff @(posedge clk) begin
    write_bank0_address <= write_second_bank ? write_first[10:1] : write_second[10:1];
    write_bank1_address <= write_second_bank ? write_second[10:1] : write_first[10:1];
    write_word <= write_index[9:0];
    write_swap <= write_second_bank;
    write_last <= write_stage == 4'd10;
  end

  // FRAME WRITES
  logic write_valid;
  logic code_write;
  logic corr_write;
  logic frame_write;
  logic bank0_write;
  logic bank1_write;

  assign write_valid = in_flight[RESULT_DELAY];
  assign code_write = write_valid & code_build & write_last;
  assign corr_write = write_valid & inverse & write_last;
  assign frame_write = write_valid & ~code_write & ~corr_write;
  assign bank0_write = frame_write & ~(multiply & write_swap);
  assign bank1_write = frame_write & ~(multiply & ~write_swap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_b_men <= 1'b0;
      bank0_b_addr <= 10'd0;
      bank0_b_din <= 32'd0;
      bank1_b_men <= 1'b0;
      bank1_b_addr <= 10'd0;
      bank1_b_din <= 32'd0;
    end else begin
      bank0_b_men <= bank0_write & ~abort;
      bank0_b_addr <= bank0_write & ~abort ? write_bank0_address : 10'd0;
      bank0_b_din <= bank0_write & ~abort ? (write_swap ? result0 : result1) : 32'd0;
      bank1_b_men <= bank1_write & ~abort;
      bank1_b_addr <= bank1_write & ~abort ? write_bank1_address : 10'd0;
      bank1_b_din <= bank1_write & ~abort ? (write_swap ? result1 : result0) : 32'd0;
    end
  end

  // CODE MEMORY
  // The code memory is read by the multiply pass and written by the last stage of a code build.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_men <= 1'b0;
      code_wen <= 1'b0;
      code_addr <= 10'd0;
      code_din <= 64'd0;
    end else begin
      code_men <= (code_read | code_write) & ~abort;
      code_wen <= code_write & ~abort;
      code_addr <= (code_read & ~abort) ? count[10:1] : (code_write & ~abort) ? write_word : 10'd0;
      code_din <= code_write & ~abort ? {conjugate(result1), conjugate(result0)} : 64'd0;
    end
  end

  // CORRELATION MEMORY
  logic        window_wide;
  logic        corr_men;
  logic [9:0]  corr_addr;
  logic [3:0]  corr_lanes;
  logic [15:0] corr_low_word;
  logic [15:0] corr_high_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_men <= 1'b0;
      corr_addr <= 10'd0;
      corr_lanes <= 4'd0;
      corr_low_word <= 16'd0;
      corr_high_word <= 16'd0;
    end else begin
      corr_men <= corr_write & ~abort;
      corr_addr <= corr_write & ~abort ? write_word : 10'd0;
      corr_lanes <= corr_write & ~abort ? 4'b0001 << lane_select : 4'd0;
      corr_low_word <= corr_write & ~abort ? {window(result0[31:16], window_wide), window(result0[15:0], window_wide)} : 16'd0;
      corr_high_word <= corr_write & ~abort ? {window(result1[31:16], window_wide), window(result1[15:0], window_wide)} : 16'd0;
    end
  end

  // Both banks are written in the same cycle at the same address, so they share the
  // request registers.
  assign corr0_men = corr_men;
  assign corr1_men = corr_men;
  assign corr0_addr = corr_addr;
  assign corr1_addr = corr_addr;
  assign corr0_din = {4{corr_low_word}};
  assign corr1_din = {4{corr_high_word}};
  assign corr0_bm = {{16{corr_lanes[3]}}, {16{corr_lanes[2]}}, {16{corr_lanes[1]}}, {16{corr_lanes[0]}}};
  assign corr1_bm = corr0_bm;

  // BLOCK MAGNITUDE
  // The multiply pass writes one point a cycle, from result1.
  logic [14:0] peak0;
  logic [14:0] peak1;
  logic [14:0] magnitude;

  always_ff @(posedge clk) begin
    peak0 <= multiply ? 15'd0 : max_of(magnitude_of(result0[15:0]), magnitude_of(result0[31:16]));
    peak1 <= max_of(magnitude_of(result1[15:0]), magnitude_of(result1[31:16]));
  end

  // STAGE RULE
  // The shift field holds 2 - s, the left shift of a point extended by two fraction bits,
  // which is the count of leading zeros of the magnitude in 15 bits. The rule keeps
  // M' = shift(M, s) between 4096 and 8192, so the correlation window w is 7, or 8 when M'
  // is at least 6554 (a normalized magnitude of 26214), and 0 for a zero block.
  logic [3:0]       leading;
  logic [14:0]      normalized;
  logic [EXP_W-1:0] exponent;
  logic [EXP_W-1:0] code_exponent;
  logic [3:0]       window_shift;      // w: 0, 7 or 8

  assign leading = leading_zeros(magnitude);
  assign normalized = magnitude << leading;

  always_ff @(posedge clk) begin
    if (accept & ~op[1]) begin
      magnitude <= op[0] ? load_magnitude : 15'd1;
      exponent <= '0;
    end else if (setup) begin
      magnitude <= 15'd0;
      input_shift <= leading;
      exponent <= exponent + EXP_W'(2) - EXP_W'(leading);
      window_shift <= (magnitude == 15'd0) ? 4'd0 : (normalized >= 15'd26214) ? 4'd8 : 4'd7;
    end else if (rescale & multiply) begin
      exponent <= exponent + code_exponent + EXP_W'(15);
    end else if (in_flight[RESULT_DELAY+1]) begin
      magnitude <= max_of(magnitude, max_of(peak0, peak1));
    end
  end

  assign window_wide = window_shift[3];

  // EXPONENT RESULTS
  always_ff @(posedge clk) begin
    if (rescale & last_stage & code_build) begin
      code_exponent <= exponent;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_exponent <= '0;
    end else if (rescale & last_stage & inverse) begin
      for (int frame = 0; frame < 4; frame++) begin
        if (lane_select == 2'(frame)) begin
          corr_exponent[EXP_W*frame +: EXP_W] <= exponent + EXP_W'(window_shift);
        end
      end
    end
  end

  // HELPERS
  function automatic logic [3:0] span_position(input logic [3:0] stage_number, input logic decimation_in_frequency);
    span_position = decimation_in_frequency ? 4'd10 - stage_number : stage_number;
  endfunction

  // Point i of butterfly j: j with a zero inserted at the span's bit position
  function automatic logic [10:0] lower_point(input logic [9:0] butterfly, input logic [3:0] position);
    logic [10:0] below;
    below = (11'd1 << position) - 11'd1;
    lower_point = ({1'b0, butterfly} & below) | ({butterfly, 1'b0} & ~below & ~(11'd1 << position));
  endfunction

  function automatic logic [3:0] leading_zeros(input logic [14:0] value);
    leading_zeros = 4'd2;
    for (int b = 0; b < 15; b++) begin
      if (value[b]) begin
        leading_zeros = 4'(14 - b);
      end
    end
  endfunction

  function automatic logic [14:0] magnitude_of(input logic [15:0] value);
    magnitude_of = value[15] ? 15'(-value) : value[14:0];
  endfunction

  function automatic logic [14:0] max_of(input logic [14:0] a, input logic [14:0] b);
    max_of = (a > b) ? a : b;
  endfunction

  function automatic logic [31:0] conjugate(input logic [31:0] point);
    conjugate = {16'(-point[31:16]), point[15:0]};
  endfunction

  // sat(rshift_round(value, w), -128, 127) for w = 8 (wide) or 7
  function automatic logic [7:0] window(input logic [15:0] value, input logic wide);
    logic [9:0] truncated;
    logic       round_bit;
    logic       sticky;
    logic       increment;
    logic [9:0] rounded;
    truncated = wide ? {{2{value[15]}}, value[15:8]} : {value[15], value[15:7]};
    round_bit = wide ? value[7] : value[6];
    sticky = wide ? |value[6:0] : |value[5:0];
    increment = round_bit & (sticky | ~value[15]);
    rounded = truncated + 10'(increment);
    if (rounded[9] & (rounded[8:7] != 2'b11)) begin
      window = 8'h80;
    end else if (~rounded[9] & (rounded[8:7] != 2'b00)) begin
      window = 8'h7f;
    end else begin
      window = rounded[7:0];
    end
  endfunction

endmodule
