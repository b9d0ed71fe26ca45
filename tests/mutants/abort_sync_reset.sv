// Abort synchronizer and the sequencer it feeds, as built (index 0) and with the synchronizer's output stage unreset (index 1).
module abort_sync_reset_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        fab_abort,
  input  logic        request,
  input  logic        bist_active,
  input  logic [5:0]  cfg_prn,
  input  logic [31:0] cfg_carrier_step,
  input  logic [7:0]  cfg_doppler_bin,
  input  logic [4:0]  cfg_periods,
  input  logic [5:0]  cfg_grid_shift,
  input  logic [7:0]  cfg_threshold_factor,
  input  logic        frontend_done,
  input  logic        frontend_busy,
  input  logic        gold_done,
  input  logic        gold_busy,
  input  logic        fft_done,
  input  logic        fft_busy,
  input  logic        doppler_busy,
  input  logic        grid_done,
  input  logic        grid_busy,
  input  logic        list_done,
  input  logic        list_busy
);

  logic        core_abort [2];
  logic        busy [2];
  logic        alive [2];
  logic [2:0]  result [2];
  logic [5:0]  prn [2];
  logic [31:0] carrier_step [2];
  logic [7:0]  doppler_bin [2];
  logic [5:0]  grid_shift [2];
  logic [7:0]  threshold_factor [2];
  logic        unit_abort [2];
  logic        frontend_start [2];
  logic        frontend_restart [2];
  logic        gold_start [2];
  logic        fft_start [2];
  logic [1:0]  fft_op [2];
  logic [1:0]  fft_lane [2];
  logic        doppler_start [2];
  logic        first_period [2];
  logic        list_start [2];

  sync_bit u_sync_original (.clk(clk), .rst_n(rst_n), .d(fab_abort), .q(core_abort[0]));
  sync_bit_mutant u_sync_mutant (.clk(clk), .rst_n(rst_n), .d(fab_abort), .q(core_abort[1]));

  for (genvar k = 0; k < 2; k++) begin : g_sequencer
    acq_sequencer u_sequencer (
      .clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .request(request), .abort_request(core_abort[k]),
      .bist_active(bist_active), .cfg_prn(cfg_prn), .cfg_carrier_step(cfg_carrier_step),
      .cfg_doppler_bin(cfg_doppler_bin), .cfg_periods(cfg_periods), .cfg_grid_shift(cfg_grid_shift),
      .cfg_threshold_factor(cfg_threshold_factor), .busy(busy[k]), .alive(alive[k]), .result(result[k]),
      .prn(prn[k]), .carrier_step(carrier_step[k]), .doppler_bin(doppler_bin[k]), .grid_shift(grid_shift[k]),
      .threshold_factor(threshold_factor[k]), .unit_abort(unit_abort[k]), .frontend_start(frontend_start[k]),
      .frontend_restart(frontend_restart[k]), .frontend_done(frontend_done), .frontend_busy(frontend_busy),
      .gold_start(gold_start[k]), .gold_done(gold_done), .gold_busy(gold_busy), .fft_start(fft_start[k]),
      .fft_op(fft_op[k]), .fft_lane(fft_lane[k]), .fft_done(fft_done), .fft_busy(fft_busy),
      .doppler_start(doppler_start[k]), .first_period(first_period[k]), .doppler_busy(doppler_busy),
      .grid_done(grid_done), .grid_busy(grid_busy), .list_start(list_start[k]), .list_done(list_done),
      .list_busy(list_busy)
    );
  end

  // PORTS AGREE
  always_comb begin
    assert (busy[0] == busy[1]);
    assert (alive[0] == alive[1]);
    assert (result[0] == result[1]);
    assert (prn[0] == prn[1]);
    assert (carrier_step[0] == carrier_step[1]);
    assert (doppler_bin[0] == doppler_bin[1]);
    assert (grid_shift[0] == grid_shift[1]);
    assert (threshold_factor[0] == threshold_factor[1]);
    assert (unit_abort[0] == unit_abort[1]);
    assert (frontend_start[0] == frontend_start[1]);
    assert (frontend_restart[0] == frontend_restart[1]);
    assert (gold_start[0] == gold_start[1]);
    assert (fft_start[0] == fft_start[1]);
    assert (fft_op[0] == fft_op[1]);
    assert (fft_lane[0] == fft_lane[1]);
    assert (doppler_start[0] == doppler_start[1]);
    assert (first_period[0] == first_period[1]);
    assert (list_start[0] == list_start[1]);
  end

  // STRENGTHENING
  // The two synchronizers disagree only from a reset to the next edge, while
  // the sequencer rests in FINISH and has not seen the request low.
  localparam logic [2:0] FINISH = 3'd7;         // last code of the sequencer's state_t

  always_comb begin
    assert (g_sequencer[0].u_sequencer.state == g_sequencer[1].u_sequencer.state);
    assert (g_sequencer[0].u_sequencer.request_low_seen == g_sequencer[1].u_sequencer.request_low_seen);
    assert (g_sequencer[0].u_sequencer.stored_prn == g_sequencer[1].u_sequencer.stored_prn);
    assert (g_sequencer[0].u_sequencer.code_valid == g_sequencer[1].u_sequencer.code_valid);
    assert (g_sequencer[0].u_sequencer.stopped_by_bist == g_sequencer[1].u_sequencer.stopped_by_bist);
    assert (g_sequencer[0].u_sequencer.periods_left == g_sequencer[1].u_sequencer.periods_left);
    assert (u_sync_original.first_stage == u_sync_mutant.first_stage);
    assert (core_abort[0] == core_abort[1]
            || (g_sequencer[0].u_sequencer.state == FINISH && !g_sequencer[0].u_sequencer.request_low_seen));
  end

endmodule
