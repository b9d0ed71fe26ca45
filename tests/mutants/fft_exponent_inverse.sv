// Sequencer, FFT engine, Doppler unit and grid, with the FFT engine as built (index 0) and with its correlation exponent written while its inverse flag is set (index 1).
module fft_exponent_inverse_proof
  import acq_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             scan_mode,
  input logic             request,
  input logic             abort_request,
  input logic             bist_active,
  input logic [5:0]       cfg_prn,
  input logic [31:0]      cfg_carrier_step,
  input logic [7:0]       cfg_doppler_bin,
  input logic [4:0]       cfg_periods,
  input logic [5:0]       cfg_grid_shift,
  input logic [7:0]       cfg_threshold_factor,
  input logic             frontend_done,
  input logic             frontend_busy,
  input logic             gold_done,
  input logic             gold_busy,
  input logic             list_done,
  input logic             list_busy,
  input logic [MAG_W-1:0] load_magnitude,
  input logic [31:0]      bank0_a_rdata,
  input logic [31:0]      bank1_a_rdata,
  input logic [63:0]      code_rdata,
  input logic [63:0]      corr0_rdata,
  input logic [63:0]      corr1_rdata,
  input logic [63:0]      grid0_rdata,
  input logic [63:0]      grid1_rdata
);

  // Codes of the sequencer's state_t
  localparam logic [2:0] CHECK = 3'd0;
  localparam logic [2:0] GOLD = 3'd1;
  localparam logic [2:0] LOAD = 3'd2;
  localparam logic [2:0] FFT = 3'd3;
  localparam logic [2:0] DOPPLER = 3'd4;
  localparam logic [2:0] ABORT = 3'd6;
  localparam logic [2:0] FINISH = 3'd7;

  // RESET AT THE START
  // Every flip-flop starts at zero, which puts the sequencer in CHECK with
  // busy low, a state that no reset leaves. The engine is always reset before
  // use, so rst_n is held low up to the first edge of clk.
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (started || !rst_n);
  end

  // SEQUENCER
  // One sequencer and one set of clock gates serve both engines, since the
  // engines' done and busy are asserted equal.
  logic        busy;
  logic        alive;
  logic [2:0]  result;
  logic [5:0]  prn;
  logic [31:0] carrier_step;
  logic [7:0]  doppler_bin;
  logic [5:0]  grid_shift;
  logic [7:0]  threshold_factor;
  logic        unit_abort;
  logic        frontend_start;
  logic        frontend_restart;
  logic        gold_start;
  logic        fft_start;
  logic [1:0]  fft_op;
  logic [1:0]  fft_lane;
  logic        doppler_start;
  logic        first_period;
  logic        list_start;
  logic        grid_done;
  logic        grid_busy;

  logic done [2];
  logic fft_busy [2];
  logic doppler_busy;

  acq_sequencer u_sequencer (
    .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .request(request), .abort_request(abort_request),
    .bist_active(bist_active), .cfg_prn(cfg_prn), .cfg_carrier_step(cfg_carrier_step),
    .cfg_doppler_bin(cfg_doppler_bin), .cfg_periods(cfg_periods), .cfg_grid_shift(cfg_grid_shift),
    .cfg_threshold_factor(cfg_threshold_factor), .busy(busy), .alive(alive), .result(result), .prn(prn),
    .carrier_step(carrier_step), .doppler_bin(doppler_bin), .grid_shift(grid_shift),
    .threshold_factor(threshold_factor), .unit_abort(unit_abort), .frontend_start(frontend_start),
    .frontend_restart(frontend_restart), .frontend_done(frontend_done), .frontend_busy(frontend_busy),
    .gold_start(gold_start), .gold_done(gold_done), .gold_busy(gold_busy), .fft_start(fft_start),
    .fft_op(fft_op), .fft_lane(fft_lane), .fft_done(done[0]), .fft_busy(fft_busy[0]),
    .doppler_start(doppler_start), .first_period(first_period), .doppler_busy(doppler_busy),
    .grid_done(grid_done), .grid_busy(grid_busy), .list_start(list_start), .list_done(list_done),
    .list_busy(list_busy)
  );

  // CLOCK GATES
  // scan_en is held low, as in function mode and in the mutants check. With
  // scan_en high every gate is open, and the Doppler unit's data registers may
  // load a lane that the current period has not written yet.
  logic fft_clk;
  logic doppler_clk;
  logic grid_clk;

  clock_gate u_cg_fft (.clk(clk), .enable(fft_start | fft_busy[0]), .scan_en(1'b0), .gated_clk(fft_clk));
  clock_gate u_cg_doppler (.clk(clk), .enable(doppler_start | doppler_busy), .scan_en(1'b0), .gated_clk(doppler_clk));
  clock_gate u_cg_grid (.clk(clk), .enable(doppler_start | grid_busy), .scan_en(1'b0), .gated_clk(grid_clk));

  // FFT ENGINES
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
  logic               fft_corr0_men [2];
  logic [9:0]         fft_corr0_addr [2];
  logic [63:0]        corr0_din [2];
  logic [63:0]        corr0_bm [2];
  logic               fft_corr1_men [2];
  logic [9:0]         fft_corr1_addr [2];
  logic [63:0]        corr1_din [2];
  logic [63:0]        corr1_bm [2];
  logic [4*EXP_W-1:0] corr_exponent [2];

  fft_engine u_original (
    .clk(fft_clk), .rst_n(rst_n), .start(fft_start), .abort(unit_abort), .op(fft_op), .lane(fft_lane),
    .load_magnitude(load_magnitude), .done(done[0]), .busy(fft_busy[0]),
    .bank0_a_men(bank0_a_men[0]), .bank0_a_addr(bank0_a_addr[0]), .bank0_a_rdata(bank0_a_rdata),
    .bank0_b_men(bank0_b_men[0]), .bank0_b_addr(bank0_b_addr[0]), .bank0_b_din(bank0_b_din[0]),
    .bank1_a_men(bank1_a_men[0]), .bank1_a_addr(bank1_a_addr[0]), .bank1_a_rdata(bank1_a_rdata),
    .bank1_b_men(bank1_b_men[0]), .bank1_b_addr(bank1_b_addr[0]), .bank1_b_din(bank1_b_din[0]),
    .code_men(code_men[0]), .code_wen(code_wen[0]), .code_addr(code_addr[0]), .code_din(code_din[0]),
    .code_rdata(code_rdata),
    .corr0_men(fft_corr0_men[0]), .corr0_addr(fft_corr0_addr[0]), .corr0_din(corr0_din[0]), .corr0_bm(corr0_bm[0]),
    .corr1_men(fft_corr1_men[0]), .corr1_addr(fft_corr1_addr[0]), .corr1_din(corr1_din[0]), .corr1_bm(corr1_bm[0]),
    .corr_exponent(corr_exponent[0])
  );

  fft_engine_mutant u_mutant (
    .clk(fft_clk), .rst_n(rst_n), .start(fft_start), .abort(unit_abort), .op(fft_op), .lane(fft_lane),
    .load_magnitude(load_magnitude), .done(done[1]), .busy(fft_busy[1]),
    .bank0_a_men(bank0_a_men[1]), .bank0_a_addr(bank0_a_addr[1]), .bank0_a_rdata(bank0_a_rdata),
    .bank0_b_men(bank0_b_men[1]), .bank0_b_addr(bank0_b_addr[1]), .bank0_b_din(bank0_b_din[1]),
    .bank1_a_men(bank1_a_men[1]), .bank1_a_addr(bank1_a_addr[1]), .bank1_a_rdata(bank1_a_rdata),
    .bank1_b_men(bank1_b_men[1]), .bank1_b_addr(bank1_b_addr[1]), .bank1_b_din(bank1_b_din[1]),
    .code_men(code_men[1]), .code_wen(code_wen[1]), .code_addr(code_addr[1]), .code_din(code_din[1]),
    .code_rdata(code_rdata),
    .corr0_men(fft_corr0_men[1]), .corr0_addr(fft_corr0_addr[1]), .corr0_din(corr0_din[1]), .corr0_bm(corr0_bm[1]),
    .corr1_men(fft_corr1_men[1]), .corr1_addr(fft_corr1_addr[1]), .corr1_din(corr1_din[1]), .corr1_bm(corr1_bm[1]),
    .corr_exponent(corr_exponent[1])
  );

  // DOPPLER UNIT AND GRID
  // The Doppler unit is the only load of the exponents. It reads them only at
  // the edges of its gated clock, and none of its outputs follows an input
  // without a register, so a copy fed by each engine would agree in every port
  // as long as the two exponents agree whenever its clock gate is enabled. That
  // is asserted below, with the unit built once on the engine as built,
  // because a second copy would only add a miter of its squarers.
  logic        dop_corr0_men;
  logic [9:0]  dop_corr0_addr;
  logic        dop_corr1_men;
  logic [9:0]  dop_corr1_addr;
  logic        read_valid;
  logic [10:0] read_delay;
  logic        power_valid;
  logic [10:0] power_delay;
  logic [63:0] power;
  logic        power_clipped;

  doppler_bins u_doppler (
    .clk(doppler_clk), .rst_n(rst_n), .start(doppler_start), .abort(unit_abort), .grid_shift(grid_shift),
    .corr_exponent(corr_exponent[0]), .busy(doppler_busy),
    .corr0_men(dop_corr0_men), .corr0_addr(dop_corr0_addr), .corr0_rdata(corr0_rdata),
    .corr1_men(dop_corr1_men), .corr1_addr(dop_corr1_addr), .corr1_rdata(corr1_rdata),
    .read_valid(read_valid), .read_delay(read_delay), .power_valid(power_valid),
    .power_delay(power_delay), .power(power), .power_clipped(power_clipped)
  );

  logic        grid0_men;
  logic        grid0_wen;
  logic [9:0]  grid0_addr;
  logic [63:0] grid0_din;
  logic        grid1_men;
  logic        grid1_wen;
  logic [9:0]  grid1_addr;
  logic [63:0] grid1_din;
  logic        cell_valid;
  logic [10:0] cell_delay;
  logic [63:0] cell_power;
  logic        saturated;

  grid_accumulator u_grid (
    .clk(grid_clk), .rst_n(rst_n), .start(doppler_start), .abort(unit_abort), .first_period(first_period),
    .read_valid(read_valid), .read_delay(read_delay), .power_valid(power_valid),
    .power_delay(power_delay), .power(power), .power_clipped(power_clipped),
    .done(grid_done), .busy(grid_busy),
    .bank0_men(grid0_men), .bank0_wen(grid0_wen), .bank0_addr(grid0_addr), .bank0_din(grid0_din),
    .bank0_rdata(grid0_rdata),
    .bank1_men(grid1_men), .bank1_wen(grid1_wen), .bank1_addr(grid1_addr), .bank1_din(grid1_din),
    .bank1_rdata(grid1_rdata),
    .cell_valid(cell_valid), .cell_delay(cell_delay), .cell_power(cell_power), .saturated(saturated)
  );

  // PORTS AGREE
  // The exponents are compared where the Doppler unit reads them, below.
  always_comb begin
    assert (done[0] == done[1]);
    assert (fft_busy[0] == fft_busy[1]);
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
    assert (fft_corr0_men[0] == fft_corr0_men[1]);
    assert (fft_corr0_addr[0] == fft_corr0_addr[1]);
    assert (corr0_din[0] == corr0_din[1]);
    assert (corr0_bm[0] == corr0_bm[1]);
    assert (fft_corr1_men[0] == fft_corr1_men[1]);
    assert (fft_corr1_addr[0] == fft_corr1_addr[1]);
    assert (corr1_din[0] == corr1_din[1]);
    assert (corr1_bm[0] == corr1_bm[1]);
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

  always_ff @(posedge fft_clk) begin
    differ_real <= {differ_real[0], operands_real[0] != operands_real[1]};
    differ_imag <= {differ_imag[0], operands_imag[0] != operands_imag[1]};
  end

  always_comb begin
    assume (differ_real[1] || (u_original.u_butterfly.u_real.quotient == u_mutant.u_butterfly.u_real.quotient
                               && u_original.u_butterfly.u_real.round_up == u_mutant.u_butterfly.u_real.round_up));
    assume (differ_imag[1] || (u_original.u_butterfly.u_imag.quotient == u_mutant.u_butterfly.u_imag.quotient
                               && u_original.u_butterfly.u_imag.round_up == u_mutant.u_butterfly.u_imag.round_up));
  end

  // STRENGTHENING: FFT ENGINES
  // The two engines differ in their exponent output alone, so every other
  // register agrees.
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

  // STRENGTHENING: EXPONENT LANES
  // An inverse transform that has passed the rescale of its last stage has
  // written its lane in both engines, and the mutant keeps writing the same
  // value, because the exponent and window change only at a setup or a start.
  // Lanes below the frame counter are final in a load or transform step. The
  // Doppler unit runs only with all four final and the engine stopped.
  logic [2:0]       state;
  logic [1:0]       frame;
  logic [1:0]       lane;
  logic [EXP_W-1:0] lane_value;
  logic             rescaled;
  logic [3:0]       same_lane;
  logic             frames_step;

  assign state = u_sequencer.state;
  assign frame = u_sequencer.frame;
  assign lane = u_original.lane_select;
  assign lane_value = u_original.exponent + EXP_W'(u_original.window_shift);
  assign rescaled = u_original.inverse & (u_original.stage == 4'd10) & (u_original.count >= 12'd4);
  assign frames_step = (state == LOAD) | (state == FFT);

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      same_lane[f] = corr_exponent[0][EXP_W*f +: EXP_W] == corr_exponent[1][EXP_W*f +: EXP_W];
    end
  end

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      assert (!rescaled || lane != 2'(f) || (corr_exponent[0][EXP_W*f +: EXP_W] == lane_value
                                            && corr_exponent[1][EXP_W*f +: EXP_W] == lane_value));
      assert (!frames_step || f >= frame || same_lane[f]);
    end
    assert (!frames_step || !u_original.inverse || fft_busy[0] || rescaled || frame == 2'd0);
    assert (!((state == DOPPLER) | doppler_busy | doppler_start) || (same_lane == 4'hf && !fft_busy[0] && !fft_start));
    assert (state != DOPPLER || (frame == 2'd0 && rescaled));
  end

  // STRENGTHENING: FFT CONTROL
  always_comb begin
    assert (!done[0] || fft_busy[0]);
    assert (u_original.stage <= 4'd10);
    assert (!u_original.multiply || u_original.stage == 4'd0);
    assert (!(fft_busy[0] && !u_original.multiply && u_original.stage != 4'd10) || u_original.count <= 12'd1030);
    assert (!u_original.inverse || (!u_original.multiply && !u_original.code_build));
    assert (!(fft_busy[0] && u_original.inverse && u_original.stage == 4'd10) || u_original.count <= 12'd1032);
    assert (!(fft_busy[0] && u_original.inverse && u_original.count == 12'd1032) || done[0]);
    assert (!(done[0] && u_original.inverse) || (u_original.stage == 4'd10 && u_original.count == 12'd1032));
    assert (!fft_start || (state == FFT && !fft_busy[0]));
    assert (!fft_busy[0] || state == FFT || state == ABORT);
    assert (!(fft_busy[0] && state == FFT)
            || (u_original.inverse == (fft_op == OP_INVERSE) && u_original.multiply == (fft_op == OP_MULTIPLY)
                && u_original.code_build == (fft_op == OP_CODE) && lane == frame));
  end

  // STRENGTHENING: SEQUENCER, DOPPLER PIPELINE AND GRID
  // The Doppler pipeline holds one run of valid stages, filling from the read
  // or draining into the power, and its two counters follow the run. The grid
  // ends its pass only once the last power has left the pipeline.
  logic [6:0] stages;                         // read to power
  logic [2:0] valid_count;
  logic [6:0] empty_stages;

  assign stages = {power_valid, u_doppler.sum_valid, u_doppler.bins_valid,
                   u_doppler.align_valid, u_doppler.fetch_valid, read_valid};
  assign empty_stages = ~stages;

  always_comb begin
    valid_count = 3'd0;
    for (int s = 0; s < 7; s++) begin
      valid_count = valid_count + 3'(stages[s]);
    end
  end

  always_comb begin
    assert (busy || state == FINISH);
    assert (!unit_abort || state == ABORT);
    assert ((state != CHECK && state != GOLD) || frame == 2'd0);
    assert (!doppler_start || (state == DOPPLER && !doppler_busy && !grid_busy));
    assert (state == DOPPLER || state == ABORT || (!doppler_busy && !grid_busy));

    assert ((stages & (stages + 7'd1)) == 7'd0 || (empty_stages & (empty_stages + 7'd1)) == 7'd0);
    assert (!(read_valid && !power_valid)
            || (read_delay == 11'(valid_count) - 11'd1 && power_delay == 11'd0));
    assert (!(read_valid && power_valid) || (read_delay == power_delay + 11'd6 && power_delay <= 11'd2041));
    assert (!(!read_valid && power_valid)
            || (read_delay == 11'd2047 && 12'(power_delay) + 12'(valid_count) == 12'd2048));

    assert (!doppler_busy || grid_busy);
    assert (!u_grid.last_write || (!doppler_busy && grid_busy));
    assert (!grid_done || (!doppler_busy && !u_grid.last_write && grid_busy));
  end

endmodule
