// GPS L1 C/A acquisition engine: sequencer, six units, seven memories and the AHB-Lite slave.
module acq_engine
  import acq_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_fab,
  input  logic        rst_fab_n,

  // SAMPLE STREAM
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [31:0] smp_data,

  // CANDIDATE STREAM
  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [47:0] cand_data,

  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  // BIST BUS
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [63:0] bist_dout,

  // SCAN
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = 8'h00;

  // RESET
  logic rst_n;

  reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_n)
  );

  // CONFIGURATION AND RESULTS ACROSS DOMAINS
  logic [5:0]  cfg_prn;
  logic [31:0] cfg_carrier_step;
  logic [7:0]  cfg_doppler_bin;
  logic [4:0]  cfg_periods;
  logic [5:0]  cfg_grid_shift;
  logic [7:0]  cfg_threshold_factor;
  logic        fab_request;
  logic        fab_abort;
  logic        fab_core_busy;
  logic        fab_core_alive;
  logic        fab_bist_active;
  logic        core_request;
  logic        core_abort;
  logic        core_busy;
  logic        core_alive;
  logic [2:0]  core_result;
  logic [28:0] core_noise_sum;
  logic [19:0] core_threshold;
  logic [5:0]  core_candidates;
  logic        core_grid_saturated;

  fab_regs u_fab_regs (
    .clk(clk_fab),
    .rst_n(rst_fab_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp),
    .irq(irq),
    .request(fab_request),
    .abort_request(fab_abort),
    .core_busy(fab_core_busy),
    .core_alive(fab_core_alive),
    .core_bist_active(fab_bist_active),
    .cfg_prn(cfg_prn),
    .cfg_carrier_step(cfg_carrier_step),
    .cfg_doppler_bin(cfg_doppler_bin),
    .cfg_periods(cfg_periods),
    .cfg_grid_shift(cfg_grid_shift),
    .cfg_threshold_factor(cfg_threshold_factor),
    .core_result(core_result),
    .core_noise_sum(core_noise_sum),
    .core_threshold(core_threshold),
    .core_candidates(core_candidates),
    .core_grid_saturated(core_grid_saturated)
  );

  logic bist_active;

  cdc_bridge u_cdc_bridge (
    .clk_core(clk_core),
    .rst_core_n(rst_n),
    .clk_fab(clk_fab),
    .fab_request(fab_request),
    .fab_abort(fab_abort),
    .core_request(core_request),
    .core_abort(core_abort),
    .core_busy(core_busy),
    .core_alive(core_alive),
    .core_bist_active(bist_active),
    .fab_core_busy(fab_core_busy),
    .fab_core_alive(fab_core_alive),
    .fab_bist_active(fab_bist_active)
  );

  // SEQUENCER
  logic [5:0]  prn;
  logic [31:0] carrier_step;
  logic [7:0]  doppler_bin;
  logic [5:0]  grid_shift;
  logic [7:0]  threshold_factor;
  logic        unit_abort;
  logic        frontend_start;
  logic        frontend_restart;
  logic        frontend_done;
  logic        frontend_busy;
  logic        gold_start;
  logic        gold_done;
  logic        gold_busy;
  logic        fft_start;
  logic [1:0]  fft_op;
  logic [1:0]  fft_lane;
  logic        fft_done;
  logic        fft_busy;
  logic        doppler_start;
  logic        first_period;
  logic        doppler_busy;
  logic        grid_done;
  logic        grid_busy;
  logic        list_start;
  logic        list_done;
  logic        list_busy;
  logic [28:0] noise_sum;
  logic [19:0] threshold;
  logic [5:0]  candidates;
  logic        grid_saturated;

  acq_sequencer u_sequencer (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .request(core_request),
    .abort_request(core_abort),
    .bist_active(bist_active),
    .cfg_prn(cfg_prn),
    .cfg_carrier_step(cfg_carrier_step),
    .cfg_doppler_bin(cfg_doppler_bin),
    .cfg_periods(cfg_periods),
    .cfg_grid_shift(cfg_grid_shift),
    .cfg_threshold_factor(cfg_threshold_factor),
    .busy(core_busy),
    .alive(core_alive),
    .result(core_result),
    .prn(prn),
    .carrier_step(carrier_step),
    .doppler_bin(doppler_bin),
    .grid_shift(grid_shift),
    .threshold_factor(threshold_factor),
    .unit_abort(unit_abort),
    .frontend_start(frontend_start),
    .frontend_restart(frontend_restart),
    .frontend_done(frontend_done),
    .frontend_busy(frontend_busy),
    .gold_start(gold_start),
    .gold_done(gold_done),
    .gold_busy(gold_busy),
    .fft_start(fft_start),
    .fft_op(fft_op),
    .fft_lane(fft_lane),
    .fft_done(fft_done),
    .fft_busy(fft_busy),
    .doppler_start(doppler_start),
    .first_period(first_period),
    .doppler_busy(doppler_busy),
    .grid_done(grid_done),
    .grid_busy(grid_busy),
    .list_start(list_start),
    .list_done(list_done),
    .list_busy(list_busy),
    .list_noise_sum(noise_sum),
    .list_threshold(threshold),
    .list_candidates(candidates),
    .grid_saturated(grid_saturated),
    .result_noise_sum(core_noise_sum),
    .result_threshold(core_threshold),
    .result_candidates(core_candidates),
    .result_saturated(core_grid_saturated)
  );

  // UNIT CLOCK GATES
  logic frontend_clk;
  logic gold_clk;
  logic fft_clk;
  logic doppler_clk;
  logic grid_clk;
  logic list_clk;

  clock_gate u_cg_frontend (
    .clk(clk_core),
    .enable(frontend_start | frontend_busy),
    .scan_en(scan_en),
    .gated_clk(frontend_clk)
  );

  clock_gate u_cg_gold (
    .clk(clk_core),
    .enable(gold_start | gold_busy),
    .scan_en(scan_en),
    .gated_clk(gold_clk)
  );

  clock_gate u_cg_fft (
    .clk(clk_core),
    .enable(fft_start | fft_busy),
    .scan_en(scan_en),
    .gated_clk(fft_clk)
  );

  clock_gate u_cg_doppler (
    .clk(clk_core),
    .enable(doppler_start | doppler_busy),
    .scan_en(scan_en),
    .gated_clk(doppler_clk)
  );

  clock_gate u_cg_grid (
    .clk(clk_core),
    .enable(doppler_start | grid_busy),
    .scan_en(scan_en),
    .gated_clk(grid_clk)
  );

  clock_gate u_cg_list (
    .clk(clk_core),
    .enable(list_start | list_busy),
    .scan_en(scan_en),
    .gated_clk(list_clk)
  );

  // MEMORY REQUESTS
  // Every unit drives zeros on its memory outputs while it has no access,
  // so the requests of the units that share a port are merged by OR.
  logic        fe_frame0_a_men;
  logic [9:0]  fe_frame0_a_addr;
  logic [31:0] fe_frame0_a_din;
  logic        fe_frame0_b_men;
  logic [9:0]  fe_frame0_b_addr;
  logic [31:0] fe_frame0_b_din;
  logic        fe_frame1_a_men;
  logic [9:0]  fe_frame1_a_addr;
  logic [31:0] fe_frame1_a_din;
  logic        fe_frame1_b_men;
  logic [9:0]  fe_frame1_b_addr;
  logic [31:0] fe_frame1_b_din;
  logic        gold_frame0_men;
  logic [9:0]  gold_frame0_addr;
  logic [31:0] gold_frame0_din;
  logic        gold_frame1_men;
  logic [9:0]  gold_frame1_addr;
  logic [31:0] gold_frame1_din;
  logic        fft_frame0_a_men;
  logic [9:0]  fft_frame0_a_addr;
  logic        fft_frame0_b_men;
  logic [9:0]  fft_frame0_b_addr;
  logic [31:0] fft_frame0_b_din;
  logic        fft_frame1_a_men;
  logic [9:0]  fft_frame1_a_addr;
  logic        fft_frame1_b_men;
  logic [9:0]  fft_frame1_b_addr;
  logic [31:0] fft_frame1_b_din;
  logic        fft_code_men;
  logic        fft_code_wen;
  logic [9:0]  fft_code_addr;
  logic [63:0] fft_code_din;
  logic        fft_corr0_men;
  logic [9:0]  fft_corr0_addr;
  logic [63:0] fft_corr0_din;
  logic [63:0] fft_corr0_bm;
  logic        fft_corr1_men;
  logic [9:0]  fft_corr1_addr;
  logic [63:0] fft_corr1_din;
  logic [63:0] fft_corr1_bm;
  logic        dop_corr0_men;
  logic [9:0]  dop_corr0_addr;
  logic        dop_corr1_men;
  logic [9:0]  dop_corr1_addr;
  logic        grid0_men;
  logic        grid0_wen;
  logic [9:0]  grid0_addr;
  logic [63:0] grid0_din;
  logic        grid1_men;
  logic        grid1_wen;
  logic [9:0]  grid1_addr;
  logic [63:0] grid1_din;

  logic [31:0] frame0_a_rdata;
  logic [31:0] frame0_b_rdata;
  logic [31:0] frame1_a_rdata;
  logic [31:0] frame1_b_rdata;
  logic [63:0] code_rdata;
  logic [63:0] corr0_rdata;
  logic [63:0] corr1_rdata;
  logic [63:0] grid0_rdata;
  logic [63:0] grid1_rdata;

  // SAMPLE FRONT END
  logic [MAG_W-1:0] frame_magnitude;

  sample_frontend u_frontend (
    .clk(frontend_clk),
    .rst_n(rst_n),
    .start(frontend_start),
    .restart_phase(frontend_restart),
    .abort(unit_abort),
    .carrier_step(carrier_step),
    .done(frontend_done),
    .busy(frontend_busy),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .frame_magnitude(frame_magnitude),
    .bank0_a_men(fe_frame0_a_men),
    .bank0_a_addr(fe_frame0_a_addr),
    .bank0_a_din(fe_frame0_a_din),
    .bank0_b_men(fe_frame0_b_men),
    .bank0_b_addr(fe_frame0_b_addr),
    .bank0_b_din(fe_frame0_b_din),
    .bank1_a_men(fe_frame1_a_men),
    .bank1_a_addr(fe_frame1_a_addr),
    .bank1_a_din(fe_frame1_a_din),
    .bank1_b_men(fe_frame1_b_men),
    .bank1_b_addr(fe_frame1_b_addr),
    .bank1_b_din(fe_frame1_b_din)
  );

  // GOLD CODE GENERATOR
  gold_code_gen u_gold (
    .clk(gold_clk),
    .rst_n(rst_n),
    .start(gold_start),
    .abort(unit_abort),
    .prn(prn),
    .done(gold_done),
    .busy(gold_busy),
    .bank0_men(gold_frame0_men),
    .bank0_addr(gold_frame0_addr),
    .bank0_din(gold_frame0_din),
    .bank1_men(gold_frame1_men),
    .bank1_addr(gold_frame1_addr),
    .bank1_din(gold_frame1_din)
  );

  // FFT ENGINE
  logic [4*EXP_W-1:0] corr_exponent;

  fft_engine u_fft (
    .clk(fft_clk),
    .rst_n(rst_n),
    .start(fft_start),
    .abort(unit_abort),
    .op(fft_op),
    .lane(fft_lane),
    .load_magnitude(frame_magnitude),
    .done(fft_done),
    .busy(fft_busy),
    .bank0_a_men(fft_frame0_a_men),
    .bank0_a_addr(fft_frame0_a_addr),
    .bank0_a_rdata(frame0_a_rdata),
    .bank0_b_men(fft_frame0_b_men),
    .bank0_b_addr(fft_frame0_b_addr),
    .bank0_b_din(fft_frame0_b_din),
    .bank1_a_men(fft_frame1_a_men),
    .bank1_a_addr(fft_frame1_a_addr),
    .bank1_a_rdata(frame1_a_rdata),
    .bank1_b_men(fft_frame1_b_men),
    .bank1_b_addr(fft_frame1_b_addr),
    .bank1_b_din(fft_frame1_b_din),
    .code_men(fft_code_men),
    .code_wen(fft_code_wen),
    .code_addr(fft_code_addr),
    .code_din(fft_code_din),
    .code_rdata(code_rdata),
    .corr0_men(fft_corr0_men),
    .corr0_addr(fft_corr0_addr),
    .corr0_din(fft_corr0_din),
    .corr0_bm(fft_corr0_bm),
    .corr1_men(fft_corr1_men),
    .corr1_addr(fft_corr1_addr),
    .corr1_din(fft_corr1_din),
    .corr1_bm(fft_corr1_bm),
    .corr_exponent(corr_exponent)
  );

  // DOPPLER BINS AND GRID
  logic        read_valid;
  logic [10:0] read_delay;
  logic        power_valid;
  logic [10:0] power_delay;
  logic [63:0] power;
  logic        power_clipped;
  logic        cell_valid;
  logic [10:0] cell_delay;
  logic [63:0] cell_power;

  doppler_bins u_doppler (
    .clk(doppler_clk),
    .rst_n(rst_n),
    .start(doppler_start),
    .abort(unit_abort),
    .grid_shift(grid_shift),
    .corr_exponent(corr_exponent),
    .busy(doppler_busy),
    .corr0_men(dop_corr0_men),
    .corr0_addr(dop_corr0_addr),
    .corr0_rdata(corr0_rdata),
    .corr1_men(dop_corr1_men),
    .corr1_addr(dop_corr1_addr),
    .corr1_rdata(corr1_rdata),
    .read_valid(read_valid),
    .read_delay(read_delay),
    .power_valid(power_valid),
    .power_delay(power_delay),
    .power(power),
    .power_clipped(power_clipped)
  );

  grid_accumulator u_grid (
    .clk(grid_clk),
    .rst_n(rst_n),
    .start(doppler_start),
    .abort(unit_abort),
    .first_period(first_period),
    .read_valid(read_valid),
    .read_delay(read_delay),
    .power_valid(power_valid),
    .power_delay(power_delay),
    .power(power),
    .power_clipped(power_clipped),
    .done(grid_done),
    .busy(grid_busy),
    .bank0_men(grid0_men),
    .bank0_wen(grid0_wen),
    .bank0_addr(grid0_addr),
    .bank0_din(grid0_din),
    .bank0_rdata(grid0_rdata),
    .bank1_men(grid1_men),
    .bank1_wen(grid1_wen),
    .bank1_addr(grid1_addr),
    .bank1_din(grid1_din),
    .bank1_rdata(grid1_rdata),
    .cell_valid(cell_valid),
    .cell_delay(cell_delay),
    .cell_power(cell_power),
    .saturated(grid_saturated)
  );

  // CANDIDATE LIST
  logic        cand_push;
  logic [47:0] cand_push_data;
  logic        cand_space;
  logic        cand_empty;

  candidate_list u_list (
    .clk(list_clk),
    .rst_n(rst_n),
    .start(list_start),
    .abort(unit_abort),
    .prn(prn),
    .doppler_bin(doppler_bin),
    .threshold_factor(threshold_factor),
    .cell_valid(cell_valid),
    .cell_delay(cell_delay),
    .cell_power(cell_power),
    .grid_done(grid_done),
    .done(list_done),
    .busy(list_busy),
    .push(cand_push),
    .push_data(cand_push_data),
    .buffer_space(cand_space),
    .buffer_empty(cand_empty),
    .noise_sum(noise_sum),
    .threshold(threshold),
    .candidates(candidates)
  );

  // CANDIDATE OUTPUT BUFFER
  candidate_buffer u_cand_buffer (
    .clk(list_clk),
    .rst_n(rst_n),
    .abort(unit_abort),
    .push(cand_push),
    .push_data(cand_push_data),
    .space(cand_space),
    .empty(cand_empty),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_ready(cand_ready)
  );

  // BIST BUS
  logic        func_block;
  logic        north_bist_en;
  logic        north_bist_wen;
  logic        north_bist_ren;
  logic [9:0]  north_bist_addr;
  logic [63:0] north_bist_din;
  logic [63:0] north_bist_bm;
  logic        south_bist_en;
  logic        south_bist_wen;
  logic        south_bist_ren;
  logic [9:0]  south_bist_addr;
  logic [63:0] south_bist_din;
  logic [63:0] south_bist_bm;
  logic [8:0]  port_bist_men;

  bist_bus u_bist_bus (
    .clk(clk_core),
    .rst_n(rst_n),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_dout(bist_dout),
    .north_bist_en(north_bist_en),
    .north_bist_wen(north_bist_wen),
    .north_bist_ren(north_bist_ren),
    .north_bist_addr(north_bist_addr),
    .north_bist_din(north_bist_din),
    .north_bist_bm(north_bist_bm),
    .south_bist_en(south_bist_en),
    .south_bist_wen(south_bist_wen),
    .south_bist_ren(south_bist_ren),
    .south_bist_addr(south_bist_addr),
    .south_bist_din(south_bist_din),
    .south_bist_bm(south_bist_bm),
    .port_bist_men(port_bist_men),
    .frame0_a_rdata(frame0_a_rdata),
    .frame0_b_rdata(frame0_b_rdata),
    .frame1_a_rdata(frame1_a_rdata),
    .frame1_b_rdata(frame1_b_rdata),
    .code_rdata(code_rdata),
    .corr0_rdata(corr0_rdata),
    .corr1_rdata(corr1_rdata),
    .grid0_rdata(grid0_rdata),
    .grid1_rdata(grid1_rdata),
    .func_block(func_block),
    .bist_active(bist_active)
  );

  // MEMORIES
  logic frame0_a_men;
  logic frame0_b_men;
  logic frame1_a_men;
  logic frame1_b_men;

  assign frame0_a_men = (fe_frame0_a_men | fft_frame0_a_men) & ~func_block;
  assign frame0_b_men = (fe_frame0_b_men | gold_frame0_men | fft_frame0_b_men) & ~func_block;
  assign frame1_a_men = (fe_frame1_a_men | fft_frame1_a_men) & ~func_block;
  assign frame1_b_men = (fe_frame1_b_men | gold_frame1_men | fft_frame1_b_men) & ~func_block;

  sram_2p_1024x32 u_frame_ram0 (
    .clk(clk_core),
    .scan_en(scan_en),
    .a_men(frame0_a_men),
    .a_wen(fe_frame0_a_men),
    .a_ren(fft_frame0_a_men),
    .a_addr(fe_frame0_a_addr | fft_frame0_a_addr),
    .a_din(fe_frame0_a_din),
    .a_bm(32'hffff_ffff),
    .a_bist_men(port_bist_men[0]),
    .b_men(frame0_b_men),
    .b_wen(1'b1),
    .b_ren(1'b0),
    .b_addr(fe_frame0_b_addr | gold_frame0_addr | fft_frame0_b_addr),
    .b_din(fe_frame0_b_din | gold_frame0_din | fft_frame0_b_din),
    .b_bm(32'hffff_ffff),
    .b_bist_men(port_bist_men[1]),
    .bist_en(south_bist_en),
    .bist_wen(south_bist_wen),
    .bist_ren(south_bist_ren),
    .bist_addr(south_bist_addr),
    .bist_din(south_bist_din[31:0]),
    .bist_bm(south_bist_bm[31:0]),
    .a_rdata(frame0_a_rdata),
    .b_rdata(frame0_b_rdata)
  );

  sram_2p_1024x32 u_frame_ram1 (
    .clk(clk_core),
    .scan_en(scan_en),
    .a_men(frame1_a_men),
    .a_wen(fe_frame1_a_men),
    .a_ren(fft_frame1_a_men),
    .a_addr(fe_frame1_a_addr | fft_frame1_a_addr),
    .a_din(fe_frame1_a_din),
    .a_bm(32'hffff_ffff),
    .a_bist_men(port_bist_men[2]),
    .b_men(frame1_b_men),
    .b_wen(1'b1),
    .b_ren(1'b0),
    .b_addr(fe_frame1_b_addr | gold_frame1_addr | fft_frame1_b_addr),
    .b_din(fe_frame1_b_din | gold_frame1_din | fft_frame1_b_din),
    .b_bm(32'hffff_ffff),
    .b_bist_men(port_bist_men[3]),
    .bist_en(south_bist_en),
    .bist_wen(south_bist_wen),
    .bist_ren(south_bist_ren),
    .bist_addr(south_bist_addr),
    .bist_din(south_bist_din[31:0]),
    .bist_bm(south_bist_bm[31:0]),
    .a_rdata(frame1_a_rdata),
    .b_rdata(frame1_b_rdata)
  );

  sram_1p_1024x64 u_code_ram (
    .clk(clk_core),
    .scan_en(scan_en),
    .men(fft_code_men & ~func_block),
    .wen(fft_code_wen),
    .ren(~fft_code_wen),
    .addr(fft_code_addr),
    .din(fft_code_din),
    .bm(64'hffff_ffff_ffff_ffff),
    .bist_en(south_bist_en),
    .bist_men(port_bist_men[4]),
    .bist_wen(south_bist_wen),
    .bist_ren(south_bist_ren),
    .bist_addr(south_bist_addr),
    .bist_din(south_bist_din),
    .bist_bm(south_bist_bm),
    .rdata(code_rdata)
  );

  sram_1p_1024x64 u_corr_ram0 (
    .clk(clk_core),
    .scan_en(scan_en),
    .men((fft_corr0_men | dop_corr0_men) & ~func_block),
    .wen(fft_corr0_men),
    .ren(dop_corr0_men),
    .addr(fft_corr0_addr | dop_corr0_addr),
    .din(fft_corr0_din),
    .bm(fft_corr0_bm),
    .bist_en(north_bist_en),
    .bist_men(port_bist_men[5]),
    .bist_wen(north_bist_wen),
    .bist_ren(north_bist_ren),
    .bist_addr(north_bist_addr),
    .bist_din(north_bist_din),
    .bist_bm(north_bist_bm),
    .rdata(corr0_rdata)
  );

  sram_1p_1024x64 u_corr_ram1 (
    .clk(clk_core),
    .scan_en(scan_en),
    .men((fft_corr1_men | dop_corr1_men) & ~func_block),
    .wen(fft_corr1_men),
    .ren(dop_corr1_men),
    .addr(fft_corr1_addr | dop_corr1_addr),
    .din(fft_corr1_din),
    .bm(fft_corr1_bm),
    .bist_en(north_bist_en),
    .bist_men(port_bist_men[6]),
    .bist_wen(north_bist_wen),
    .bist_ren(north_bist_ren),
    .bist_addr(north_bist_addr),
    .bist_din(north_bist_din),
    .bist_bm(north_bist_bm),
    .rdata(corr1_rdata)
  );

  sram_1p_1024x64 u_grid_ram0 (
    .clk(clk_core),
    .scan_en(scan_en),
    .men(grid0_men & ~func_block),
    .wen(grid0_wen),
    .ren(~grid0_wen),
    .addr(grid0_addr),
    .din(grid0_din),
    .bm(64'hffff_ffff_ffff_ffff),
    .bist_en(north_bist_en),
    .bist_men(port_bist_men[7]),
    .bist_wen(north_bist_wen),
    .bist_ren(north_bist_ren),
    .bist_addr(north_bist_addr),
    .bist_din(north_bist_din),
    .bist_bm(north_bist_bm),
    .rdata(grid0_rdata)
  );

  sram_1p_1024x64 u_grid_ram1 (
    .clk(clk_core),
    .scan_en(scan_en),
    .men(grid1_men & ~func_block),
    .wen(grid1_wen),
    .ren(~grid1_wen),
    .addr(grid1_addr),
    .din(grid1_din),
    .bm(64'hffff_ffff_ffff_ffff),
    .bist_en(north_bist_en),
    .bist_men(port_bist_men[8]),
    .bist_wen(north_bist_wen),
    .bist_ren(north_bist_ren),
    .bist_addr(north_bist_addr),
    .bist_din(north_bist_din),
    .bist_bm(north_bist_bm),
    .rdata(grid1_rdata)
  );

endmodule
