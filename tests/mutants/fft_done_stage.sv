// FFT engine as built (index 0) and with its stage register blind to done (index 1).
module fft_done_stage_proof
  import acq_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic               start,
  input logic               abort,
  input logic [1:0]         op,
  input logic [1:0]         lane,
  input logic [MAG_W-1:0]   load_magnitude,
  input logic [31:0]        bank0_a_rdata,
  input logic [31:0]        bank1_a_rdata,
  input logic [63:0]        code_rdata
);

  logic               done [2];
  logic               busy [2];
  logic               bank0_a_men [2];
  logic [9:0]         bank0_a_addr [2];
  logic               bank0_b_men [2];
  logic [9:0]         bank0_b_addr [2];
  logic [31:0]        bank0_b_din [2];
  logic               bank1_a_men [2];
  logic [9:0]         bank1_a_addr [2];
  logic               bank1_b_men [2];
  logic [9:0]         bank1_b_addr [2];
  logic [31:0]        bank1_b_din [2];
  logic               code_men [2];
  logic               code_wen [2];
  logic [9:0]         code_addr [2];
  logic [63:0]        code_din [2];
  logic               corr0_men [2];
  logic [9:0]         corr0_addr [2];
  logic [63:0]        corr0_din [2];
  logic [63:0]        corr0_bm [2];
  logic               corr1_men [2];
  logic [9:0]         corr1_addr [2];
  logic [63:0]        corr1_din [2];
  logic [63:0]        corr1_bm [2];
  logic [4*EXP_W-1:0] corr_exponent [2];

  fft_engine u_original (
    .clk(clk), .rst_n(rst_n), .start(start), .abort(abort), .op(op), .lane(lane), .load_magnitude(load_magnitude),
    .done(done[0]), .busy(busy[0]),
    .bank0_a_men(bank0_a_men[0]), .bank0_a_addr(bank0_a_addr[0]), .bank0_a_rdata(bank0_a_rdata),
    .bank0_b_men(bank0_b_men[0]), .bank0_b_addr(bank0_b_addr[0]), .bank0_b_din(bank0_b_din[0]),
    .bank1_a_men(bank1_a_men[0]), .bank1_a_addr(bank1_a_addr[0]), .bank1_a_rdata(bank1_a_rdata),
    .bank1_b_men(bank1_b_men[0]), .bank1_b_addr(bank1_b_addr[0]), .bank1_b_din(bank1_b_din[0]),
    .code_men(code_men[0]), .code_wen(code_wen[0]), .code_addr(code_addr[0]), .code_din(code_din[0]),
    .code_rdata(code_rdata),
    .corr0_men(corr0_men[0]), .corr0_addr(corr0_addr[0]), .corr0_din(corr0_din[0]), .corr0_bm(corr0_bm[0]),
    .corr1_men(corr1_men[0]), .corr1_addr(corr1_addr[0]), .corr1_din(corr1_din[0]), .corr1_bm(corr1_bm[0]),
    .corr_exponent(corr_exponent[0])
  );

  fft_engine_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .start(start), .abort(abort), .op(op), .lane(lane), .load_magnitude(load_magnitude),
    .done(done[1]), .busy(busy[1]),
    .bank0_a_men(bank0_a_men[1]), .bank0_a_addr(bank0_a_addr[1]), .bank0_a_rdata(bank0_a_rdata),
    .bank0_b_men(bank0_b_men[1]), .bank0_b_addr(bank0_b_addr[1]), .bank0_b_din(bank0_b_din[1]),
    .bank1_a_men(bank1_a_men[1]), .bank1_a_addr(bank1_a_addr[1]), .bank1_a_rdata(bank1_a_rdata),
    .bank1_b_men(bank1_b_men[1]), .bank1_b_addr(bank1_b_addr[1]), .bank1_b_din(bank1_b_din[1]),
    .code_men(code_men[1]), .code_wen(code_wen[1]), .code_addr(code_addr[1]), .code_din(code_din[1]),
    .code_rdata(code_rdata),
    .corr0_men(corr0_men[1]), .corr0_addr(corr0_addr[1]), .corr0_din(corr0_din[1]), .corr0_bm(corr0_bm[1]),
    .corr1_men(corr1_men[1]), .corr1_addr(corr1_addr[1]), .corr1_din(corr1_din[1]), .corr1_bm(corr1_bm[1]),
    .corr_exponent(corr_exponent[1])
  );

  // PORTS AGREE
  always_comb begin
    assert (done[0] == done[1]);
    assert (busy[0] == busy[1]);
    assert (bank0_a_men[0] == bank0_a_men[1]);
    assert (bank0_a_addr[0] == bank0_a_addr[1]);
    assert (bank0_b_men[0] == bank0_b_men[1]);
    assert (bank0_b_addr[0] == bank0_b_addr[1]);
    assert (bank0_b_din[0] == bank0_b_din[1]);
    assert (bank1_a_men[0] == bank1_a_men[1]);
    assert (bank1_a_addr[0] == bank1_a_addr[1]);
    assert (bank1_b_men[0] == bank1_b_men[1]);
    assert (bank1_b_addr[0] == bank1_b_addr[1]);
    assert (bank1_b_din[0] == bank1_b_din[1]);
    assert (code_men[0] == code_men[1]);
    assert (code_wen[0] == code_wen[1]);
    assert (code_addr[0] == code_addr[1]);
    assert (code_din[0] == code_din[1]);
    assert (corr0_men[0] == corr0_men[1]);
    assert (corr0_addr[0] == corr0_addr[1]);
    assert (corr0_din[0] == corr0_din[1]);
    assert (corr0_bm[0] == corr0_bm[1]);
    assert (corr1_men[0] == corr1_men[1]);
    assert (corr1_addr[0] == corr1_addr[1]);
    assert (corr1_din[0] == corr1_din[1]);
    assert (corr1_bm[0] == corr1_bm[1]);
    assert (corr_exponent[0] == corr_exponent[1]);
  end

  // DOT PRODUCTS
  // The products stand in as free values. A product of equal operands is
  // equal two edges later, which is all the proof takes from them. The flags
  // record a difference, so that they start clear.
  logic [65:0] operands_real [2];
  logic [65:0] operands_imag [2];
  logic [1:0]  differ_real;
  logic [1:0]  differ_imag;

  assign operands_real[0] = {u_original.u_butterfly.u_real.x0, u_original.u_butterfly.u_real.y0,
                             u_original.u_butterfly.u_real.negate0, u_original.u_butterfly.u_real.x1,
                             u_original.u_butterfly.u_real.y1, u_original.u_butterfly.u_real.negate1};
  assign operands_real[1] = {u_mutant.u_butterfly.u_real.x0, u_mutant.u_butterfly.u_real.y0,
                             u_mutant.u_butterfly.u_real.negate0, u_mutant.u_butterfly.u_real.x1,
                             u_mutant.u_butterfly.u_real.y1, u_mutant.u_butterfly.u_real.negate1};
  assign operands_imag[0] = {u_original.u_butterfly.u_imag.x0, u_original.u_butterfly.u_imag.y0,
                             u_original.u_butterfly.u_imag.negate0, u_original.u_butterfly.u_imag.x1,
                             u_original.u_butterfly.u_imag.y1, u_original.u_butterfly.u_imag.negate1};
  assign operands_imag[1] = {u_mutant.u_butterfly.u_imag.x0, u_mutant.u_butterfly.u_imag.y0,
                             u_mutant.u_butterfly.u_imag.negate0, u_mutant.u_butterfly.u_imag.x1,
                             u_mutant.u_butterfly.u_imag.y1, u_mutant.u_butterfly.u_imag.negate1};

  always_ff @(posedge clk) begin
    differ_real <= {differ_real[0], operands_real[0] != operands_real[1]};
    differ_imag <= {differ_imag[0], operands_imag[0] != operands_imag[1]};
  end

  always_comb begin
    assume (differ_real[1] || (u_original.u_butterfly.u_real.quotient == u_mutant.u_butterfly.u_real.quotient
                               && u_original.u_butterfly.u_real.round_up == u_mutant.u_butterfly.u_real.round_up));
    assume (differ_imag[1] || (u_original.u_butterfly.u_imag.quotient == u_mutant.u_butterfly.u_imag.quotient
                               && u_original.u_butterfly.u_imag.round_up == u_mutant.u_butterfly.u_imag.round_up));
  end

  // STRENGTHENING
  // The engines differ only in how stage is written, and stage agrees, so
  // every register agrees.
  always_comb begin
    assert (differ_real == 2'b00);
    assert (differ_imag == 2'b00);

    // Control
    assert (u_original.forward == u_mutant.forward);
    assert (u_original.code_build == u_mutant.code_build);
    assert (u_original.inverse == u_mutant.inverse);
    assert (u_original.multiply == u_mutant.multiply);
    assert (u_original.lane_select == u_mutant.lane_select);
    assert (u_original.count == u_mutant.count);
    assert (u_original.stage == u_mutant.stage);
    assert (u_original.in_flight == u_mutant.in_flight);
    assert (u_original.a_bank_delay == u_mutant.a_bank_delay);
    assert (u_original.even_delay == u_mutant.even_delay);
    assert (u_original.write_index == u_mutant.write_index);
    assert (u_original.write_stage == u_mutant.write_stage);
    assert (u_original.write_word == u_mutant.write_word);
    assert (u_original.write_swap == u_mutant.write_swap);
    assert (u_original.write_last == u_mutant.write_last);
    assert (u_original.write_bank0_address == u_mutant.write_bank0_address);
    assert (u_original.write_bank1_address == u_mutant.write_bank1_address);
    assert (u_original.magnitude == u_mutant.magnitude);
    assert (u_original.exponent == u_mutant.exponent);
    assert (u_original.code_exponent == u_mutant.code_exponent);
    assert (u_original.input_shift == u_mutant.input_shift);
    assert (u_original.window_shift == u_mutant.window_shift);
    assert (u_original.code_upper == u_mutant.code_upper);
    assert (u_original.code_weights == u_mutant.code_weights);
    assert (u_original.peak0 == u_mutant.peak0);
    assert (u_original.peak1 == u_mutant.peak1);

    // Twiddles
    assert (u_original.twiddle_index == u_mutant.twiddle_index);
    assert (u_original.rom_address == u_mutant.rom_address);
    assert (u_original.exchange_delay == u_mutant.exchange_delay);
    assert (u_original.cosine_negative_delay == u_mutant.cosine_negative_delay);
    assert (u_original.u_twiddle_rom.near_low == u_mutant.u_twiddle_rom.near_low);
    assert (u_original.u_twiddle_rom.far_value == u_mutant.u_twiddle_rom.far_value);

    // Butterfly
    assert (u_original.u_butterfly.a_real == u_mutant.u_butterfly.a_real);
    assert (u_original.u_butterfly.a_imag == u_mutant.u_butterfly.a_imag);
    assert (u_original.u_butterfly.b_real == u_mutant.u_butterfly.b_real);
    assert (u_original.u_butterfly.b_imag == u_mutant.u_butterfly.b_imag);
    assert (u_original.u_butterfly.weight_real_1 == u_mutant.u_butterfly.weight_real_1);
    assert (u_original.u_butterfly.weight_imag_1 == u_mutant.u_butterfly.weight_imag_1);
    assert (u_original.u_butterfly.negate_real_1 == u_mutant.u_butterfly.negate_real_1);
    assert (u_original.u_butterfly.negate_imag_1 == u_mutant.u_butterfly.negate_imag_1);
    assert (u_original.u_butterfly.weight_real_2 == u_mutant.u_butterfly.weight_real_2);
    assert (u_original.u_butterfly.weight_imag_2 == u_mutant.u_butterfly.weight_imag_2);
    assert (u_original.u_butterfly.negate_real_2 == u_mutant.u_butterfly.negate_real_2);
    assert (u_original.u_butterfly.negate_imag_2 == u_mutant.u_butterfly.negate_imag_2);
    assert (u_original.u_butterfly.x_real == u_mutant.u_butterfly.x_real);
    assert (u_original.u_butterfly.x_imag == u_mutant.u_butterfly.x_imag);
    assert (u_original.u_butterfly.bypass_real == u_mutant.u_butterfly.bypass_real);
    assert (u_original.u_butterfly.bypass_imag == u_mutant.u_butterfly.bypass_imag);
    assert (u_original.u_butterfly.bypass_real_3 == u_mutant.u_butterfly.bypass_real_3);
    assert (u_original.u_butterfly.bypass_imag_3 == u_mutant.u_butterfly.bypass_imag_3);
    assert (u_original.u_butterfly.bypass_real_4 == u_mutant.u_butterfly.bypass_real_4);
    assert (u_original.u_butterfly.bypass_imag_4 == u_mutant.u_butterfly.bypass_imag_4);
    assert (u_original.u_butterfly.result0 == u_mutant.u_butterfly.result0);
    assert (u_original.u_butterfly.result1 == u_mutant.u_butterfly.result1);
  end

  // STRENGTHENING: DONE
  // Done is high for one cycle after the finish count of the last stage, with
  // busy still high, so neither engine advances its stage in that cycle.
  // Induction would otherwise start from a done on an earlier stage at count
  // 1030, where the mutant steps its stage and the original holds it.
  always_comb begin
    assert (!done[0] || (busy[0] && u_original.last_stage));
  end

endmodule
