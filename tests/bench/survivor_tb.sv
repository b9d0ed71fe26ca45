// Top-level testbench that times the end of aborted searches at the ports.
module survivor_tb;
  import acq_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_START = 12'h004;
  localparam logic [11:0] REG_ABORT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_PRN = 12'h018;
  localparam logic [11:0] REG_CARRIER_STEP = 12'h01C;
  localparam logic [11:0] REG_DOPPLER_BIN = 12'h020;
  localparam logic [11:0] REG_PERIODS = 12'h024;
  localparam logic [11:0] REG_GRID_SHIFT = 12'h028;
  localparam logic [11:0] REG_THRESHOLD_FACTOR = 12'h02C;

  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] STATUS_ABORTED = 32'(RESULT_ABORTED) << 4;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int     BEATS_PER_PERIOD = 2048;
  localparam int     PERIODS = 3;
  localparam longint WATCHDOG_CYCLES = 400000;

  // Edges from the abort level to the fall of the core's busy level: two in the
  // synchronizer and four more in the core. irq then rises at the fifth clk_fab edge.
  localparam int ABORT_TO_IDLE_EDGES = 6;
  localparam int IDLE_TO_IRQ_EDGES = 5;

  // Half of the Doppler and grid pass, which ends when the next frame load begins
  localparam longint HALF_PASS_CYCLES = 1040;

  // clk_fab runs at 1/2.88 of the clk_core frequency, 41.7 MHz against 120 MHz.
  // At 50 MHz the clk_fab edge that first samples the falling busy level comes
  // 60 ns after the abort edge whether the core ends on time or one cycle late,
  // so a late end would never show.
  localparam real     FAB_TO_CORE_PERIOD = 2.88;
  localparam realtime EDGE_MARGIN = 1.0;

  // PORTS
  logic        clk_core;
  logic        rst_core_n;
  logic        clk_fab;
  logic        rst_fab_n;
  logic        smp_valid;
  logic        smp_ready;
  logic [31:0] smp_data;
  logic        cand_valid;
  logic        cand_ready;
  logic [47:0] cand_data;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        bist_en;
  logic [3:0]  bist_sel;
  logic [9:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [63:0] bist_dout;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  // CLOCKS
  real core_period_ns;
  real fab_period_ns;

  initial begin
    core_period_ns = 8.333;
    if ($value$plusargs("period_ns=%f", core_period_ns))
      $display("clk_core period %0.3f ns", core_period_ns);
    fab_period_ns = FAB_TO_CORE_PERIOD * core_period_ns;
    clk_core = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_fab = 1'b0;
    #3.3;
    forever begin
      #(fab_period_ns / 2.0);
      clk_fab = ~clk_fab;
    end
  end

  longint  core_cycles;
  realtime core_edge;
  realtime core_step;

  initial begin
    core_cycles = 0;
    core_edge = 0.0;
    core_step = 0.0;
  end

  always @(posedge clk_core) begin
    core_step = $realtime - core_edge;
    core_edge = $realtime;
    core_cycles = core_cycles + 1;
  end

  // DESIGN
  acq_engine dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_dout(bist_dout),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  int  failures;
  int  checks;
  bit  end_checked;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s", message);
    failures++;
    $finish;
  endfunction

  function automatic void check_value(input string what, input logic [63:0] value, input logic [63:0] expected);
    checks++;
    if (value !== expected)
      fail($sformatf("%s: %0h, expected %0h", what, value, expected));
    else
      $display("check %s %0h ok", what, value);
  endfunction

  always @(negedge clk_core) begin
    if (core_cycles > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog: %0d clk_core cycles", core_cycles);
      $finish;
    end
  end

  // SAMPLE SOURCE
  // Every beat is on offer as soon as the engine is ready. The content does
  // not move any step of the search in time.
  int          beats_taken;
  bit          beat_offered;
  logic [31:0] random_state;

  always @(negedge clk_core) begin
    if (beat_offered)
      beats_taken = beats_taken + 1;
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    smp_data = random_state;
    beat_offered = smp_valid && smp_ready === 1'b1;
  end

  // AHB-LITE MASTER
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = wdata;
    rdata = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("response at 0x%03h: hreadyout %b, hresp %b", address, ahb_hreadyout, ahb_hresp));
    @(posedge clk_fab);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic check_register(input string what, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ahb_transfer(1'b0, address, 32'h0, value);
    check_value(what, value, expected);
  endtask

  task automatic start_search(input logic [5:0] prn, input logic [4:0] periods);
    write_register(REG_PRN, 32'(prn));
    write_register(REG_CARRIER_STEP, 32'h0060_0000);
    write_register(REG_DOPPLER_BIN, 32'h3);
    write_register(REG_PERIODS, 32'(periods));
    write_register(REG_GRID_SHIFT, 32'd42);
    write_register(REG_THRESHOLD_FACTOR, 32'd160);
    beats_taken = 0;
    write_register(REG_START, 32'h1);
  endtask

  // TIMED ABORT
  // The clk_fab edge that ends the ABORT's address phase sets the abort level,
  // and the core's busy level must fall at the sixth clk_core edge after it.
  // The write is held back until a clk_fab edge falls well inside the clk_core
  // cycle that follows, so that a search ending one cycle late is sampled one
  // clk_fab cycle late and raises irq late. Edges closer than EDGE_MARGIN are
  // avoided, because their order would decide the count.
  function automatic bit phase_fits(input realtime address_end);
    realtime core_after;
    realtime idle_edge;
    realtime fab_after;
    core_after = core_edge;
    while (core_after <= address_end)
      core_after = core_after + core_step;
    idle_edge = core_after + (ABORT_TO_IDLE_EDGES - 1) * core_step;
    fab_after = address_end;
    while (fab_after <= idle_edge)
      fab_after = fab_after + fab_period_ns;
    return core_after - address_end >= EDGE_MARGIN
           && address_end - (core_after - core_step) >= EDGE_MARGIN
           && fab_after - idle_edge >= EDGE_MARGIN
           && idle_edge + core_step - fab_after >= EDGE_MARGIN;
  endfunction

  task automatic check_abort_end(input string what);
    repeat (ABORT_TO_IDLE_EDGES) @(posedge clk_core);
    repeat (IDLE_TO_IRQ_EDGES - 1) @(posedge clk_fab);
    @(negedge clk_fab);
    check_value({what, ": irq one clk_fab cycle before it is due"}, irq, 1'b0);
    @(negedge clk_fab);
    check_value({what, ": irq at the fifth clk_fab edge after the core's end"}, irq, 1'b1);
    end_checked = 1'b1;
  endtask

  task automatic timed_abort(input string what);
    int tries;
    tries = 0;
    @(negedge clk_fab);
    while (!phase_fits($realtime + fab_period_ns / 2.0)) begin
      tries++;
      if (tries > 10) begin
        fail("no clk_fab cycle fits the timed ABORT");
        return;
      end
      @(negedge clk_fab);
    end

    check_value({what, ": irq before the ABORT"}, irq, 1'b0);
    end_checked = 1'b0;
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr = REG_ABORT;
    ahb_hsize = 3'd2;
    @(posedge clk_fab);
    fork
      check_abort_end(what);
    join_none
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = 32'h1;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("%s: ABORT response hreadyout %b, hresp %b", what, ahb_hreadyout, ahb_hresp));
    wait (end_checked);

    check_register({what, ": STATUS"}, REG_STATUS, STATUS_ABORTED);
    check_register({what, ": IRQ_STATUS"}, REG_IRQ_STATUS, IRQ_DONE);
    write_register(REG_IRQ_STATUS, IRQ_DONE);
    repeat (2) @(negedge clk_fab);
    check_value({what, ": irq after clear"}, irq, 1'b0);
  endtask

  // TEST: ABORT IN A TRANSFORM
  // The code spectrum build starts with 1,024 cycles of code generation, so
  // the transform of the code is running 5,000 cycles after START.
  task automatic test_transform_abort();
    longint started;
    start_search(6'd5, 5'd1);
    started = core_cycles;
    wait (core_cycles >= started + 5000);
    timed_abort("abort in the code transform");
    check_value("beats taken before the ABORT in the code transform", beats_taken, 0);
  endtask

  // TEST: ABORT IN THE DOPPLER PASS
  // The gap from the last beat of the first period to the first beat of the
  // second is measured, and the ABORT is written in the middle of the pass that
  // ends the second period, which is not the last.
  task automatic test_doppler_abort();
    longint last_beat;
    longint gap;
    start_search(6'd5, 5'(PERIODS));

    wait (beats_taken >= BEATS_PER_PERIOD);
    last_beat = core_cycles;
    wait (smp_ready === 1'b0);
    wait (smp_ready === 1'b1);
    gap = core_cycles - last_beat;
    $display("%0d clk_core cycles from the last beat of a period to the next frame load", gap);

    wait (beats_taken >= 2 * BEATS_PER_PERIOD);
    last_beat = core_cycles;
    wait (smp_ready === 1'b0);
    wait (core_cycles >= last_beat + gap - HALF_PASS_CYCLES);
    check_value("smp_ready before the ABORT in the Doppler pass", smp_ready, 1'b0);
    timed_abort("abort in the Doppler pass");
    check_value("beats taken before the ABORT in the Doppler pass", beats_taken, 2 * BEATS_PER_PERIOD);
  endtask

  // MAIN
  string test_name;

  initial begin
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = 32'h0;
    cand_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 32'h0;
    bist_en = 1'b0;
    bist_sel = 4'd0;
    bist_addr = 10'd0;
    bist_din = 64'h0;
    bist_bm = 64'h0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    failures = 0;
    checks = 0;
    end_checked = 1'b0;
    beats_taken = 0;
    beat_offered = 1'b0;
    random_state = 32'h1357_9bdf;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "abort_end";
    if (test_name != "abort_end")
      fail($sformatf("unknown test %s", test_name));

    repeat (4) @(negedge clk_fab);
    rst_fab_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_fab);
    smp_valid = 1'b1;
    write_register(REG_IRQ_ENABLE, IRQ_DONE);

    test_transform_abort();
    test_doppler_abort();

    repeat (4) @(negedge clk_fab);
    $display("%0d checks, %0d failed, %0d clk_core cycles", checks, failures, core_cycles);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d checks", failures, checks);
    $finish;
  end

endmodule
