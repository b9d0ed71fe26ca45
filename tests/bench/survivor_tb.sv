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
  localparam logic [11:0] REG_CANDIDATES = 12'h038;

  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_LOST = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] STATUS_ABORTED = 32'(RESULT_ABORTED) << 4;
  localparam logic [31:0] STATUS_FIELDS = 32'h7F;        // all but GRID_SATURATED
  localparam logic [31:0] CARRIER_STEP = 32'h0060_0000;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int     BEATS_PER_FRAME = 512;
  localparam int     BEATS_PER_PERIOD = 2048;
  localparam int     PERIODS = 3;
  localparam longint WATCHDOG_CYCLES = 400000;       // for each search
  localparam int     HOLD_BEAT = 400;                // beat of a frame at which the source can wait
  localparam int     CODE_LAST_WRITE = 1026;         // edges from edge a to the last code write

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

  // The tests other than abort_end run clk_fab at 1.17 clk_core periods, 103 MHz.
  // A clk_fab edge then fits in the clk_core cycle before the expected fall of
  // busy and the next one in the cycle after it, so one search shows an end
  // one cycle early or late, whatever the offset of the end from edge n. At
  // 2.88 periods most offsets show one of the two at best. An ABORT can also
  // reach the core in CHECK only with clk_fab faster than half clk_core.
  localparam real FAST_FAB_TO_CORE_PERIOD = 1.17;

  // The test abort_early runs clk_fab at the design's 50 MHz, 2.4 clk_core
  // periods. At 2.88 periods the clk_fab edge before the expected fall of busy
  // lies in the clk_core cycle before it only if the ABORT's edge comes less
  // than 2 ns after a clk_core edge, and EDGE_MARGIN leaves no such phase, so an
  // early end cannot show there. At 2.4 periods it shows for most phases.
  localparam real NOMINAL_FAB_TO_CORE_PERIOD = 2.4;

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
    string clock_test;
    core_period_ns = 8.333;
    if ($value$plusargs("period_ns=%f", core_period_ns))
      $display("clk_core period %0.3f ns", core_period_ns);
    void'($value$plusargs("test=%s", clock_test));
    case (clock_test)
      "", "abort_end": fab_period_ns = FAB_TO_CORE_PERIOD * core_period_ns;
      "abort_early": fab_period_ns = NOMINAL_FAB_TO_CORE_PERIOD * core_period_ns;
      default: fab_period_ns = FAST_FAB_TO_CORE_PERIOD * core_period_ns;
    endcase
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
  realtime core_first;
  longint  fab_cycles;
  realtime fab_first;
  realtime fab_step;

  initial begin
    core_cycles = 0;
    core_edge = 0.0;
    core_step = 0.0;
    core_first = 0.0;
    fab_cycles = 0;
    fab_first = 0.0;
    fab_step = 0.0;
  end

  always @(posedge clk_core) begin
    core_step = $realtime - core_edge;
    core_edge = $realtime;
    core_cycles = core_cycles + 1;
    if (core_cycles == 1)
      core_first = core_edge;
  end

  always @(posedge clk_fab) begin
    fab_cycles = fab_cycles + 1;
    if (fab_cycles == 1)
      fab_first = $realtime;
    else if (fab_cycles == 2)
      fab_step = $realtime - fab_first;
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
  int     failures;
  int     checks;
  bit     end_checked;
  longint search_start;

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
    if (core_cycles - search_start > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog: %0d clk_core cycles in one search", core_cycles - search_start);
      $finish;
    end
  end

  // SAMPLE SOURCE
  // Every beat is on offer as soon as the engine is ready. The content does
  // not move any step of the search in time. A test may hold the source with
  // hold_beat beats taken until edge resume_edge, which places the last beat
  // of a frame on an edge of its choice.
  int          beats_taken;
  bit          beat_offered;
  bit          source_on;
  int          hold_beat;
  longint      resume_edge;
  logic [31:0] random_state;
  logic [31:0] first_frame [BEATS_PER_FRAME];   // beats of frame 0 of the search

  always @(negedge clk_core) begin
    if (beat_offered)
      beats_taken = beats_taken + 1;
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    smp_data = random_state;
    smp_valid = source_on && !(beats_taken == hold_beat && core_cycles < resume_edge);
    beat_offered = smp_valid && smp_ready === 1'b1;
    if (beat_offered && beats_taken < BEATS_PER_FRAME)
      first_frame[beats_taken] = smp_data;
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

  task automatic configure(input logic [5:0] prn, input logic [4:0] periods, input logic [7:0] threshold_factor);
    write_register(REG_PRN, 32'(prn));
    write_register(REG_CARRIER_STEP, CARRIER_STEP);
    write_register(REG_DOPPLER_BIN, 32'h3);
    write_register(REG_PERIODS, 32'(periods));
    write_register(REG_GRID_SHIFT, 32'd42);
    write_register(REG_THRESHOLD_FACTOR, 32'(threshold_factor));
    beats_taken = 0;
    search_start = core_cycles;
  endtask

  task automatic start_search(input logic [5:0] prn, input logic [4:0] periods);
    configure(prn, periods, 8'd160);
    write_register(REG_START, 32'h1);
  endtask

  // TIMED ABORT
  // The clk_fab edge that ends the ABORT's address phase sets the abort level,
  // and the core's busy level must fall at the sixth clk_core edge after it.
  // The write is held back until a clk_fab edge falls well inside the clk_core
  // cycle that follows, so that a search ending one cycle late is sampled one
  // clk_fab cycle late and raises irq late. With early set, the clk_fab edge
  // before that one must fall well inside the cycle that precedes the fall
  // instead, so that a search ending one cycle early raises irq one clk_fab
  // cycle early. Edges closer than EDGE_MARGIN are avoided, because their order
  // would decide the count.
  function automatic bit phase_fits(input realtime address_end, input bit early);
    realtime core_after;
    realtime idle_edge;
    realtime fab_after;
    realtime fab_before;
    core_after = core_edge;
    while (core_after <= address_end)
      core_after = core_after + core_step;
    idle_edge = core_after + (ABORT_TO_IDLE_EDGES - 1) * core_step;
    fab_after = address_end;
    while (fab_after <= idle_edge)
      fab_after = fab_after + fab_period_ns;
    fab_before = fab_after - fab_period_ns;
    if (core_after - address_end < EDGE_MARGIN || address_end - (core_after - core_step) < EDGE_MARGIN)
      return 1'b0;
    if (early)
      return idle_edge - fab_before >= EDGE_MARGIN && fab_before - (idle_edge - core_step) >= EDGE_MARGIN;
    return fab_after - idle_edge >= EDGE_MARGIN && idle_edge + core_step - fab_after >= EDGE_MARGIN;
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

  task automatic timed_abort(input string what, input bit early);
    int tries;
    tries = 0;
    @(negedge clk_fab);
    while (!phase_fits($realtime + fab_period_ns / 2.0, early)) begin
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
  task automatic test_transform_abort(input string what, input bit early);
    longint started;
    start_search(6'd5, 5'd1);
    started = core_cycles;
    wait (core_cycles >= started + 5000);
    timed_abort(what, early);
    check_value({"beats taken before the ", what}, beats_taken, 0);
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
    timed_abort("abort in the Doppler pass", 1'b0);
    check_value("beats taken before the ABORT in the Doppler pass", beats_taken, 2 * BEATS_PER_PERIOD);
  endtask

  // EDGE ARITHMETIC
  // Rising edges are numbered from 1, as core_cycles and fab_cycles count
  // them. Both clocks are strictly periodic, so an edge far ahead is placed
  // exactly.
  function automatic realtime core_time(input longint edge_index);
    return core_first + (edge_index - 1) * core_step;
  endfunction

  function automatic longint core_edge_after(input realtime moment);
    return longint'($floor((moment - core_first) / core_step)) + 2;
  endfunction

  function automatic realtime fab_time(input longint edge_index);
    return fab_first + (edge_index - 1) * fab_step;
  endfunction

  function automatic longint fab_edge_after(input realtime moment);
    return longint'($floor((moment - fab_first) / fab_step)) + 2;
  endfunction

  function automatic bit clear_of_core(input realtime moment);
    realtime offset;
    offset = moment - core_time(core_edge_after(moment) - 1);
    return offset >= EDGE_MARGIN && core_step - offset >= EDGE_MARGIN;
  endfunction

  // Edge n of an ABORT whose address phase ends at clk_fab edge fab_edge
  function automatic longint abort_taken(input longint fab_edge);
    return core_edge_after(fab_time(fab_edge)) + 1;
  endfunction

  // Edge a of a START whose address phase ends at clk_fab edge fab_edge
  function automatic longint start_accepted(input longint fab_edge);
    return core_edge_after(fab_time(fab_edge)) + 2;
  endfunction

  // END WINDOWS
  // irq shows an end one cycle late only if the first clk_fab edge after the
  // expected fall of busy comes within one clk_core cycle of it, and one cycle
  // early only if the clk_fab edge before it does.
  function automatic bit end_shows(input longint fall_edge);
    realtime fall;
    realtime next_fab;
    realtime last_fab;
    fall = core_time(fall_edge);
    next_fab = fab_time(fab_edge_after(fall));
    last_fab = next_fab - fab_step;
    return next_fab - fall >= EDGE_MARGIN && fall + core_step - next_fab >= EDGE_MARGIN
           && fall - last_fab >= EDGE_MARGIN && last_fab - (fall - core_step) >= EDGE_MARGIN;
  endfunction

  // First clk_fab edge for an ABORT taken at edge min_taken or later whose
  // end, fall_offset edges after edge n, shows either error
  function automatic bit plan_abort(input longint min_taken, input int fall_offset,
                                    output longint abort_edge, output longint taken_edge);
    longint first;
    first = fab_edge_after(core_time(min_taken - 2));
    if (first < fab_cycles + 2)
      first = fab_cycles + 2;
    for (longint candidate = first; candidate < first + 200; candidate++) begin
      if (clear_of_core(fab_time(candidate)) && abort_taken(candidate) >= min_taken
          && end_shows(abort_taken(candidate) + fall_offset)) begin
        abort_edge = candidate;
        taken_edge = abort_taken(candidate);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Edge r. busy cannot fall before the fourth clk_core edge after the third
  // clk_fab edge after edge a, at which the request falls.
  function automatic longint request_floor(input longint accept_edge);
    return core_edge_after(fab_time(fab_edge_after(core_time(accept_edge)) + 2)) + 3;
  endfunction

  // clk_fab edges that first see busy and drop the request
  function automatic bit request_clear(input longint accept_edge);
    longint busy_seen;
    busy_seen = fab_edge_after(core_time(accept_edge));
    return clear_of_core(fab_time(busy_seen)) && clear_of_core(fab_time(busy_seen + 2));
  endfunction

  // First pair of clk_fab edges for a START and an ABORT taken at edge
  // a + taken_offset whose end, at edge a + fall_offset or at edge r if that
  // is later, shows either error
  function automatic bit plan_start_abort(input longint taken_offset, input longint fall_offset,
                                          output longint start_edge, output longint abort_edge,
                                          output longint accept_edge, output longint fall_edge);
    longint candidate_abort;
    longint accept;
    longint fall;
    for (longint candidate = fab_cycles + 2; candidate < fab_cycles + 400; candidate++) begin
      accept = start_accepted(candidate);
      candidate_abort = fab_edge_after(core_time(accept + taken_offset - 2));
      fall = accept + fall_offset;
      if (request_floor(accept) > fall)
        fall = request_floor(accept);
      if (clear_of_core(fab_time(candidate)) && clear_of_core(fab_time(candidate_abort))
          && (request_clear(accept) || request_floor(accept) + 2 < accept + fall_offset)
          && candidate_abort > candidate && abort_taken(candidate_abort) == accept + taken_offset
          && end_shows(fall)) begin
        start_edge = candidate;
        abort_edge = candidate_abort;
        accept_edge = accept;
        fall_edge = fall;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // PLANNED WRITES
  // The address phase ends at clk_fab edge fab_edge.
  task automatic write_at(input logic [11:0] address, input longint fab_edge);
    @(negedge clk_fab);
    while (fab_cycles < fab_edge - 1)
      @(negedge clk_fab);
    if (fab_cycles != fab_edge - 1) begin
      fail($sformatf("write to 0x%03h planned for a clk_fab edge already past", address));
      return;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = 32'h1;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("response at 0x%03h: hreadyout %b, hresp %b", address, ahb_hreadyout, ahb_hresp));
    @(posedge clk_fab);
  endtask

  // The ABORT's address phase is in the START's data phase.
  task automatic start_then_abort(input longint start_edge);
    @(negedge clk_fab);
    while (fab_cycles < start_edge - 1)
      @(negedge clk_fab);
    if (fab_cycles != start_edge - 1) begin
      fail("START planned for a clk_fab edge already past");
      return;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr = REG_START;
    ahb_hsize = 3'd2;
    @(negedge clk_fab);
    ahb_haddr = REG_ABORT;
    ahb_hwdata = 32'h1;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("START response: hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("ABORT response: hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
    @(posedge clk_fab);
  endtask

  // PORT CHECKS
  // busy must fall at edge fall_edge, so irq rises at the fifth clk_fab edge after it.
  task automatic check_end(input string what, input longint fall_edge, input logic [2:0] result);
    logic [31:0] status;
    if (core_cycles >= fall_edge) begin
      fail($sformatf("%s: end at edge %0d planned too late", what, fall_edge));
      return;
    end
    check_value({what, ": irq before the end"}, irq, 1'b0);
    wait (core_cycles == fall_edge);
    repeat (IDLE_TO_IRQ_EDGES - 1) @(posedge clk_fab);
    @(negedge clk_fab);
    check_value({what, ": irq one clk_fab cycle before it is due"}, irq, 1'b0);
    @(negedge clk_fab);
    check_value({what, ": irq at the fifth clk_fab edge after the end"}, irq, 1'b1);

    ahb_transfer(1'b0, REG_STATUS, 32'h0, status);
    check_value({what, ": STATUS"}, status & STATUS_FIELDS, 32'(result) << 4);
    check_register({what, ": IRQ_STATUS"}, REG_IRQ_STATUS, IRQ_DONE);
    write_register(REG_IRQ_STATUS, IRQ_DONE);
    repeat (2) @(negedge clk_fab);
    check_value({what, ": irq after clear"}, irq, 1'b0);
  endtask

  // No frame load and no candidate after edge from_edge, up to edge to_edge
  task automatic check_ports_quiet(input string what, input longint from_edge, input longint to_edge);
    @(negedge clk_core);
    while (core_cycles <= to_edge) begin
      if (core_cycles >= from_edge && smp_ready !== 1'b0)
        fail($sformatf("%s: smp_ready %b after edge %0d", what, smp_ready, core_cycles));
      if (core_cycles >= from_edge && cand_valid !== 1'b0)
        fail($sformatf("%s: cand_valid %b after edge %0d", what, cand_valid, core_cycles));
      @(negedge clk_core);
    end
  endtask

  // The candidate of index rank is taken at edge take_edge.
  task automatic take_at(input string what, input longint take_edge, input int rank);
    @(negedge clk_core);
    while (core_cycles < take_edge - 1)
      @(negedge clk_core);
    if (core_cycles != take_edge - 1) begin
      fail($sformatf("%s: take at edge %0d planned too late", what, take_edge));
      return;
    end
    check_value({what, ": cand_valid before the take"}, cand_valid, 1'b1);
    check_value({what, ": candidate on the port"}, cand_data[4:0], 5'(rank));
    cand_ready = 1'b1;
    @(negedge clk_core);
    cand_ready = 1'b0;
  endtask

  // Every candidate but the last is taken, and the last is left on the port.
  task automatic take_all_but_last(input string what);
    int rank;
    rank = 0;
    forever begin
      @(negedge clk_core);
      cand_ready = 1'b0;
      if (cand_valid === 1'b1) begin
        if (cand_data[4:0] !== 5'(rank))
          fail($sformatf("%s: candidate %0d on the port, expected %0d", what, cand_data[4:0], rank));
        if (rank == LIST_LEN - 1)
          break;
        cand_ready = 1'b1;
        rank++;
      end
    end
  endtask

  // TEST: ABORT FROM CHECK TO THE CODE TRANSFORM
  // Edges are counted from edge a, at which the core accepts the START. PRN 7
  // differs from the PRN of the first search, and no search but the last
  // completes its code spectrum, so every search builds it.
  task automatic code_abort(input string what, input longint taken_offset, input longint fall_offset,
                            input bit quiet);
    longint start_edge;
    longint abort_edge;
    longint accept_edge;
    longint fall_edge;
    configure(6'd7, 5'd1, 8'd160);
    if (!plan_start_abort(taken_offset, fall_offset, start_edge, abort_edge, accept_edge, fall_edge)) begin
      fail({what, ": no clk_fab edges fit"});
      return;
    end
    fork
      if (abort_edge == start_edge + 1)
        start_then_abort(start_edge);
      else begin
        write_at(REG_START, start_edge);
        write_at(REG_ABORT, abort_edge);
      end
      check_end(what, fall_edge, RESULT_ABORTED);
      if (quiet)
        check_ports_quiet(what, 0, fall_edge + 20);
    join
  endtask

  // The first search measures the code build from edge a to the rise of
  // smp_ready, two edges after the last cycle of the code transform, and is
  // aborted early in its frame load.
  task automatic test_code_abort();
    longint start_edge;
    longint accept_edge;
    longint abort_edge;
    longint taken_edge;
    longint build;

    configure(6'd5, 5'd1, 8'd160);
    start_edge = fab_cycles + 2;
    while (!clear_of_core(fab_time(start_edge)))
      start_edge++;
    accept_edge = start_accepted(start_edge);
    write_at(REG_START, start_edge);
    wait (smp_ready === 1'b1);
    build = core_cycles - accept_edge;
    $display("%0d clk_core edges from the accepting edge to the first frame load", build);
    if (!plan_abort(core_cycles + 3, 4, abort_edge, taken_edge)) begin
      fail("no clk_fab edge fits the ABORT in a frame load");
      return;
    end
    fork
      write_at(REG_ABORT, abort_edge);
      check_end("abort early in a frame load", taken_edge + 4, RESULT_ABORTED);
    join

    code_abort("abort in CHECK", 0, 3, 1'b0);
    code_abort("abort in the code generation", CODE_LAST_WRITE - 2, CODE_LAST_WRITE + 2, 1'b0);
    code_abort("abort one edge before the last code write", CODE_LAST_WRITE - 1, CODE_LAST_WRITE + 4, 1'b0);
    code_abort("abort at the last code write", CODE_LAST_WRITE, CODE_LAST_WRITE + 4, 1'b0);
    code_abort("abort in the last cycle of the code generation", CODE_LAST_WRITE + 1, CODE_LAST_WRITE + 4, 1'b0);
    code_abort("abort as the code transform starts", CODE_LAST_WRITE + 2, CODE_LAST_WRITE + 6, 1'b0);
    code_abort("abort in the code transform", 5000, 5004, 1'b0);
    code_abort("abort in the last cycle of the code transform", build - 2, build + 1, 1'b1);
  endtask

  // TEST: ABORT AT THE END OF A FRAME LOAD
  // The source holds the last beats of frame 0 back so that they end at edge
  // m = n - after_beat, and busy must fall at edge m + fall.
  task automatic load_abort(input string what, input int after_beat, input int fall);
    longint abort_edge;
    longint taken_edge;
    longint last_beat;
    hold_beat = HOLD_BEAT;
    resume_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    start_search(6'd5, 5'd1);
    wait (beats_taken == HOLD_BEAT);
    if (!plan_abort(core_cycles + BEATS_PER_FRAME - HOLD_BEAT + after_beat + 8, fall - after_beat,
                    abort_edge, taken_edge)) begin
      fail({what, ": no clk_fab edge fits"});
      return;
    end
    last_beat = taken_edge - after_beat;
    resume_edge = last_beat - (BEATS_PER_FRAME - HOLD_BEAT);
    fork
      write_at(REG_ABORT, abort_edge);
      check_end(what, last_beat + fall, RESULT_ABORTED);
      begin
        wait (beats_taken == BEATS_PER_FRAME);
        check_value({what, ": edge of the last beat"}, core_cycles, last_beat);
      end
    join
    check_value({what, ": beats taken"}, beats_taken, BEATS_PER_FRAME);
    hold_beat = -1;
  endtask

  task automatic test_load_abort();
    load_abort("abort at the last beat of a frame", 0, 4);
    load_abort("abort one edge after the last beat", 1, 7);
    load_abort("abort two edges after the last beat", 2, 7);
    load_abort("abort three edges after the last beat", 3, 7);
    load_abort("abort in the last cycle of a frame load", 4, 7);
    load_abort("abort as the forward transform starts", 5, 9);
  endtask

  // TEST: ABORT AT THE END OF A PASS
  // The source holds the last beats of frame 3 of the given period back so
  // that they end at edge m = n - after_beat. With periods 0 the running
  // search goes on.
  task automatic pass_abort(input string what, input int periods, input int period, input longint after_beat,
                            input int fall);
    longint abort_edge;
    longint taken_edge;
    longint last_beat;
    hold_beat = (period - 1) * BEATS_PER_PERIOD + 3 * BEATS_PER_FRAME + HOLD_BEAT;
    resume_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    if (periods > 0)
      start_search(6'd5, 5'(periods));
    wait (beats_taken == hold_beat);
    if (!plan_abort(core_cycles + BEATS_PER_FRAME - HOLD_BEAT + after_beat + 8, fall, abort_edge, taken_edge)) begin
      fail({what, ": no clk_fab edge fits"});
      return;
    end
    last_beat = taken_edge - after_beat;
    resume_edge = last_beat - (BEATS_PER_FRAME - HOLD_BEAT);
    fork
      write_at(REG_ABORT, abort_edge);
      check_end(what, taken_edge + fall, RESULT_ABORTED);
      check_ports_quiet(what, last_beat, taken_edge + fall + 20);
    join
    hold_beat = -1;
  endtask

  // The first search measures the gap from the last beat of a period to the
  // next frame load, which starts two edges after the last cycle of the pass,
  // and ends in the last cycle of its second and last pass.
  task automatic test_pass_abort();
    longint last_beat;
    longint gap;
    hold_beat = -1;
    start_search(6'd5, 5'd2);
    wait (beats_taken >= BEATS_PER_PERIOD);
    last_beat = core_cycles;
    wait (smp_ready === 1'b0);
    wait (smp_ready === 1'b1);
    gap = core_cycles - last_beat;
    $display("%0d clk_core cycles from the last beat of a period to the next frame load", gap);

    pass_abort("abort in the last cycle of the last pass", 0, 2, gap - 2, 4);
    pass_abort("abort in the last cycle of a pass", 2, 1, gap - 2, 3);
    pass_abort("abort in a pass", 2, 1, gap - HALF_PASS_CYCLES, 4);
  endtask

  // TEST: ABORT IN CANDIDATE SENDING
  // THRESHOLD_FACTOR 0 puts every entry of the list above the threshold. With
  // cand_ready low the first candidate waits on the port and the second in the
  // buffer behind it.
  task automatic send_abort_full(input string what, input int take_after);
    longint abort_edge;
    longint taken_edge;
    cand_ready = 1'b0;
    configure(6'd5, 5'd1, 8'd0);
    write_register(REG_START, 32'h1);
    wait (cand_valid === 1'b1);
    repeat (10) @(negedge clk_core);
    if (!plan_abort(core_cycles + 3, take_after + 3, abort_edge, taken_edge)) begin
      fail({what, ": no clk_fab edge fits"});
      return;
    end
    fork
      write_at(REG_ABORT, abort_edge);
      take_at(what, taken_edge + take_after, 0);
      check_end(what, taken_edge + take_after + 3, RESULT_ABORTED);
      check_ports_quiet(what, taken_edge + take_after, taken_edge + take_after + 23);
    join
  endtask

  // The last candidate is taken at edge n + take_after.
  task automatic send_abort_last(input string what, input int take_after, input int fall, input logic [2:0] result);
    longint abort_edge;
    longint taken_edge;
    cand_ready = 1'b0;
    configure(6'd5, 5'd1, 8'd0);
    write_register(REG_START, 32'h1);
    take_all_but_last(what);
    repeat (4) @(negedge clk_core);
    if (!plan_abort(core_cycles + 6, fall, abort_edge, taken_edge)) begin
      fail({what, ": no clk_fab edge fits"});
      return;
    end
    fork
      write_at(REG_ABORT, abort_edge);
      take_at(what, taken_edge + take_after, LIST_LEN - 1);
      check_end(what, taken_edge + fall, result);
      check_ports_quiet(what, taken_edge + take_after, taken_edge + fall + 20);
    join
    if (result == RESULT_COMPLETE)
      check_register({what, ": CANDIDATES"}, REG_CANDIDATES, LIST_LEN);
  endtask

  task automatic test_send_abort();
    send_abort_full("abort with both entries full, first taken at n + 2", 2);
    send_abort_full("abort with both entries full, first taken at n + 6", 6);
    send_abort_last("abort with the last candidate taken at n + 1", 1, 4, RESULT_ABORTED);
    send_abort_last("abort with the last candidate taken at n", 0, 4, RESULT_ABORTED);
    send_abort_last("abort in the last cycle of the list", -1, 3, RESULT_ABORTED);
    send_abort_last("abort after the result", -2, 1, RESULT_COMPLETE);
  endtask

  // TEST: SEARCH STOPPED BY BIST_EN
  // bist_en needs no synchronizer, so the clk_core edge that samples it high
  // is edge n. Pulses are kept short, so that STATUS.BIST_ACTIVE has fallen
  // again when STATUS is read.

  // bist_en is sampled high at the edges rise_edge to rise_edge + length - 1.
  task automatic pulse_bist(input string what, input longint rise_edge, input int length);
    @(negedge clk_core);
    while (core_cycles < rise_edge - 1)
      @(negedge clk_core);
    if (core_cycles != rise_edge - 1) begin
      fail($sformatf("%s: bist_en planned for edge %0d already past", what, rise_edge));
      return;
    end
    bist_en = 1'b1;
    repeat (length) @(negedge clk_core);
    bist_en = 1'b0;
  endtask

  // First edge n at min_edge or later whose end, fall_offset edges after it, shows either error
  function automatic bit plan_bist(input longint min_edge, input longint fall_offset, output longint rise_edge);
    for (longint candidate = min_edge; candidate < min_edge + 200; candidate++) begin
      if (end_shows(candidate + fall_offset)) begin
        rise_edge = candidate;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // First clk_fab edge for a START whose end, at edge a + fall_offset or at
  // edge r if that is later, shows either error. The START is planned a few
  // clk_fab cycles ahead, because bist_en may have to rise before edge a.
  function automatic bit plan_start(input longint fall_offset, output longint start_edge,
                                    output longint accept_edge, output longint fall_edge);
    longint accept;
    longint fall;
    for (longint candidate = fab_cycles + 6; candidate < fab_cycles + 400; candidate++) begin
      accept = start_accepted(candidate);
      fall = accept + fall_offset;
      if (request_floor(accept) > fall)
        fall = request_floor(accept);
      if (clear_of_core(fab_time(candidate))
          && (request_clear(accept) || request_floor(accept) + 2 < accept + fall_offset)
          && end_shows(fall)) begin
        start_edge = candidate;
        accept_edge = accept;
        fall_edge = fall;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // bist_en rises at edge a + rise_offset and stops the search. Every search
  // here builds the code spectrum, because bist_en clears it.
  task automatic start_bist(input string what, input longint rise_offset, input int length,
                            input longint fall_offset);
    longint start_edge;
    longint accept_edge;
    longint fall_edge;
    configure(6'd5, 5'd1, 8'd160);
    if (!plan_start(fall_offset, start_edge, accept_edge, fall_edge)) begin
      fail({what, ": no clk_fab edge fits"});
      return;
    end
    fork
      write_at(REG_START, start_edge);
      pulse_bist(what, accept_edge + rise_offset, length);
      check_end(what, fall_edge, RESULT_BIST_ABORTED);
      check_ports_quiet(what, 0, fall_edge + 20);
    join
  endtask

  // The search runs on. It measures the code build, as test_code_abort does,
  // and is stopped early in its first frame load.
  task automatic start_after_bist(input string what, output longint build);
    longint start_edge;
    longint accept_edge;
    longint fall_edge;
    longint rise_edge;
    configure(6'd5, 5'd1, 8'd160);
    if (!plan_start(3, start_edge, accept_edge, fall_edge)) begin
      fail({what, ": no clk_fab edge fits"});
      return;
    end
    fork
      write_at(REG_START, start_edge);
      pulse_bist(what, accept_edge - 4, 1);
    join
    wait (core_cycles == fall_edge + 20);
    check_value({what, ": irq while the search runs"}, irq, 1'b0);
    wait (smp_ready === 1'b1);
    build = core_cycles - accept_edge;
    $display("%0d clk_core edges from the accepting edge to the first frame load", build);

    if (!plan_bist(core_cycles + 3, 4, rise_edge)) begin
      fail("no edge fits bist_en early in a frame load");
      return;
    end
    fork
      pulse_bist("bist_en early in a frame load", rise_edge, 2);
      check_end("bist_en early in a frame load", rise_edge + 4, RESULT_BIST_ABORTED);
    join
  endtask

  // The last beat of frame 0 is taken at edge m = n - after_beat.
  task automatic load_bist(input string what, input int after_beat, input int fall);
    longint rise_edge;
    longint last_beat;
    hold_beat = HOLD_BEAT;
    resume_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    start_search(6'd5, 5'd1);
    wait (beats_taken == HOLD_BEAT);
    if (!plan_bist(core_cycles + BEATS_PER_FRAME - HOLD_BEAT + after_beat + 8, fall - after_beat, rise_edge)) begin
      fail({what, ": no edge fits"});
      return;
    end
    last_beat = rise_edge - after_beat;
    resume_edge = last_beat - (BEATS_PER_FRAME - HOLD_BEAT);
    fork
      pulse_bist(what, rise_edge, 2);
      check_end(what, last_beat + fall, RESULT_BIST_ABORTED);
      check_ports_quiet(what, last_beat, last_beat + fall + 20);
      begin
        wait (beats_taken == BEATS_PER_FRAME);
        check_value({what, ": edge of the last beat"}, core_cycles, last_beat);
      end
    join
    check_value({what, ": beats taken"}, beats_taken, BEATS_PER_FRAME);
    hold_beat = -1;
  endtask

  // With cand_ready low, one candidate waits on the port and one in the
  // buffer. The first is taken at edge n + take_after, and the second must
  // never be offered.
  task automatic send_bist_full(input string what, input int take_after);
    longint rise_edge;
    cand_ready = 1'b0;
    configure(6'd5, 5'd1, 8'd0);
    write_register(REG_START, 32'h1);
    wait (cand_valid === 1'b1);
    repeat (10) @(negedge clk_core);
    if (!plan_bist(core_cycles + 3, take_after + 3, rise_edge)) begin
      fail({what, ": no edge fits"});
      return;
    end
    fork
      pulse_bist(what, rise_edge, 2);
      take_at(what, rise_edge + take_after, 0);
      check_end(what, rise_edge + take_after + 3, RESULT_BIST_ABORTED);
      check_ports_quiet(what, rise_edge + take_after, rise_edge + take_after + 23);
    join
  endtask

  // The last candidate is taken at edge t = n + take_after.
  task automatic send_bist_last(input string what, input int take_after, input int fall, input logic [2:0] result);
    longint rise_edge;
    cand_ready = 1'b0;
    configure(6'd5, 5'd1, 8'd0);
    write_register(REG_START, 32'h1);
    take_all_but_last(what);
    repeat (4) @(negedge clk_core);
    if (!plan_bist(core_cycles + 6, fall, rise_edge)) begin
      fail({what, ": no edge fits"});
      return;
    end
    fork
      pulse_bist(what, rise_edge, 2);
      take_at(what, rise_edge + take_after, LIST_LEN - 1);
      check_end(what, rise_edge + fall, result);
      check_ports_quiet(what, rise_edge + take_after, rise_edge + fall + 20);
    join
    if (result == RESULT_COMPLETE)
      check_register({what, ": CANDIDATES"}, REG_CANDIDATES, LIST_LEN);
  endtask

  task automatic test_bist_stop();
    longint build;

    start_bist("START with bist_en rising at edge a", 0, 2, 3);
    start_bist("START as bist_en falls", -1, 1, 3);
    start_bist("START two edges after bist_en falls", -3, 1, 3);
    start_after_bist("START three edges after bist_en falls", build);

    start_bist("bist_en in the code transform", 5000, 2, 5004);
    start_bist("bist_en in the last cycle of the code transform", build - 2, 2, build + 1);

    load_bist("bist_en at the last beat of a frame", 0, 4);
    load_bist("bist_en one edge after the last beat", 1, 7);
    load_bist("bist_en in the last cycle of a frame load", 4, 7);

    send_bist_full("bist_en with both entries full, first taken at n + 2", 2);
    send_bist_last("bist_en in the last cycle of the list", -1, 3, RESULT_BIST_ABORTED);
    send_bist_last("bist_en after the result", -2, 1, RESULT_COMPLETE);
  endtask

  // TEST: ABORT AND BIST_EN TOGETHER
  // The ABORT is taken at edge a + 1026 of a code build, where every stop from
  // a + 1025 to a + 1027 ends at a + 1030, so only the result tells which stop
  // counted.
  task automatic abort_with_bist(input string what, input int bist_after, input logic [2:0] result);
    longint start_edge;
    longint abort_edge;
    longint accept_edge;
    longint fall_edge;
    configure(6'd5, 5'd1, 8'd160);
    if (!plan_start_abort(CODE_LAST_WRITE, CODE_LAST_WRITE + 4, start_edge, abort_edge, accept_edge, fall_edge)) begin
      fail({what, ": no clk_fab edges fit"});
      return;
    end
    fork
      begin
        write_at(REG_START, start_edge);
        write_at(REG_ABORT, abort_edge);
      end
      pulse_bist(what, accept_edge + CODE_LAST_WRITE + bist_after, 2);
      check_end(what, fall_edge, result);
      check_ports_quiet(what, 0, fall_edge + 20);
    join
  endtask

  // BIST ACCESS
  // The bus is driven on the falling edge of clk_core. bist_en is raised one
  // cycle before the first access and lowered once the last read is back.
  task automatic bist_level(input bit level);
    @(negedge clk_core);
    bist_en = level;
    @(negedge clk_core);
  endtask

  task automatic bist_write_word(input logic [3:0] select, input logic [9:0] address, input logic [31:0] data);
    @(negedge clk_core);
    bist_sel = select;
    bist_addr = address;
    bist_din = {32'h0, data};
    bist_bm = '1;
    bist_men = 1'b1;
    bist_wen = 1'b1;
    @(negedge clk_core);
    bist_men = 1'b0;
    bist_wen = 1'b0;
  endtask

  task automatic bist_read_word(input logic [3:0] select, input logic [9:0] address, output logic [63:0] data);
    @(negedge clk_core);
    bist_sel = select;
    bist_addr = address;
    bist_men = 1'b1;
    bist_ren = 1'b1;
    @(negedge clk_core);
    bist_men = 1'b0;
    bist_ren = 1'b0;
    repeat (BIST_LATENCY) @(negedge clk_core);
    data = bist_dout;
  endtask

  // FRAME MEMORY WORDS
  // Point n of a frame is held in bank parity(n) at address n[10:1] and is
  // read through port A of its bank.
  function automatic logic [3:0] frame_port(input logic [10:0] point);
    return {2'b00, ^point, 1'b0};
  endfunction

  function automatic logic [9:0] frame_address(input logic [10:0] point);
    return point[10:1];
  endfunction

  // The upper half tells a pattern word from a code point.
  function automatic logic [31:0] pattern_word(input logic [10:0] point);
    return {16'h5a5a, 5'd0, point};
  endfunction

  // C/A code of PRN 5, G2 taps 1 and 9. A chip of 1 is the point (-1, 0).
  function automatic logic [31:0] code_word(input int point);
    logic [10:1] g1;
    logic [10:1] g2;
    bit          chip;
    g1 = '1;
    g2 = '1;
    for (int k = 0; k <= point * 1023 / 2048; k++) begin
      chip = g1[10] ^ g2[1] ^ g2[9];
      g1 = {g1[9:1], g1[3] ^ g1[10]};
      g2 = {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
    end
    return chip ? 32'h0000_ffff : 32'h0000_0001;
  endfunction

  function automatic int carrier_sine(input logic [5:0] index);
    real value;
    value = 31.0 * $sin(2.0 * 3.14159265358979 * real'(index) / 64.0);
    return value < 0.0 ? -$rtoi(0.5 - value) : $rtoi(value + 0.5);
  endfunction

  // Point n of frame 0 after the wipe-off, from the beat that carried it
  function automatic logic [31:0] sample_word(input int point, input logic [31:0] beat);
    logic [31:0] phase;
    int          sample_i;
    int          sample_q;
    int          sine;
    int          cosine;
    int          wiped_i;
    int          wiped_q;
    phase = 32'(point) * CARRIER_STEP;
    sine = carrier_sine(phase[31:26]);
    cosine = carrier_sine(phase[31:26] + 6'd16);
    sample_i = int'($signed(beat[8 * (point % 4) +: 4]));
    sample_q = int'($signed(beat[8 * (point % 4) + 4 +: 4]));
    wiped_i = sample_i * cosine + sample_q * sine;
    wiped_q = sample_q * cosine - sample_i * sine;
    return {16'(wiped_q), 16'(wiped_i)};
  endfunction

  // TEST: DROPPED LAST WRITE OF A CODE BUILD
  // A pattern is written by BIST over the last three point pairs, which the
  // code build issues at edges a + 1024 to a + 1026. The pattern's bist_en
  // clears the code spectrum, so the search always builds it. Pairs up to
  // last_pair must hold code points after the stop, the later ones the pattern.
  task automatic code_bist_write(input string what, input int rise_offset, input int last_pair);
    longint      start_edge;
    longint      accept_edge;
    longint      fall_edge;
    logic [63:0] word;

    bist_level(1'b1);
    for (int point = 2042; point < 2048; point++)
      bist_write_word(frame_port(11'(point)), frame_address(11'(point)), pattern_word(11'(point)));
    bist_level(1'b0);

    configure(6'd5, 5'd1, 8'd160);
    if (!plan_start(CODE_LAST_WRITE + 4, start_edge, accept_edge, fall_edge)) begin
      fail({what, ": no clk_fab edge fits"});
      return;
    end
    fork
      write_at(REG_START, start_edge);
      pulse_bist(what, accept_edge + rise_offset, 2);
      check_end(what, fall_edge, RESULT_BIST_ABORTED);
    join

    bist_level(1'b1);
    for (int point = 2042; point < 2048; point++) begin
      bist_read_word(frame_port(11'(point)), frame_address(11'(point)), word);
      check_value($sformatf("%s: point %0d", what, point), word,
                  point / 2 <= last_pair ? code_word(point) : pattern_word(11'(point)));
    end
    bist_level(1'b0);
  endtask

  // TEST: DROPPED LAST WRITE OF A FRAME LOAD
  // A pattern written by BIST before the search would not last, because
  // bist_en clears the code spectrum and the code build rewrites every frame
  // word. The words are set instead by a search stopped by an ABORT after its
  // first frame load, which keeps the spectrum, so the next search loads its
  // frame at once. Beats up to last_beat must hold that search's samples after
  // the stop, and the later ones those of the search before.
  task automatic load_bist_write(input string what, input int after_beat, input int last_beat);
    logic [31:0] previous [BEATS_PER_FRAME];
    logic [31:0] loaded;
    logic [31:0] earlier;
    logic [63:0] word;
    int          beat;

    load_abort({what, ", search before"}, 2, 7);
    previous = first_frame;
    load_bist(what, after_beat, 7);

    bist_level(1'b1);
    for (int point = 2036; point < 2048; point++) begin
      beat = point / 4;
      loaded = sample_word(point, first_frame[beat]);
      earlier = sample_word(point, previous[beat]);
      if (loaded == earlier)
        fail($sformatf("%s: point %0d has the same word in both searches", what, point));
      bist_read_word(frame_port(11'(point)), frame_address(11'(point)), word);
      check_value($sformatf("%s: point %0d", what, point), word, beat <= last_beat ? loaded : earlier);
    end
    bist_level(1'b0);
  endtask

  task automatic test_bist_meet();
    abort_with_bist("ABORT and bist_en at one edge", 0, RESULT_BIST_ABORTED);
    abort_with_bist("bist_en one edge after the ABORT", 1, RESULT_ABORTED);
    abort_with_bist("bist_en one edge before the ABORT", -1, RESULT_BIST_ABORTED);

    // bist_en drops the writes issued at edges n and n + 1
    code_bist_write("bist_en one edge before the last code write", CODE_LAST_WRITE - 1, 1021);
    code_bist_write("bist_en at the last code write", CODE_LAST_WRITE, 1022);
    code_bist_write("bist_en one edge after the last code write", CODE_LAST_WRITE + 1, 1023);

    load_bist_write("bist_en one edge after the last beat", 1, 509);
    load_bist_write("bist_en two edges after the last beat", 2, 510);
    load_bist_write("bist_en three edges after the last beat", 3, 511);
  endtask

  // TEST: CORE RESET AFTER AN ABORT
  // In the code transform the core writes ABORTED at edge n + 3, one edge
  // before busy falls. A write at another edge does not move irq, so
  // rst_core_n is asserted half a cycle after edge n + after instead, and the
  // search must be reported LOST_TO_RESET for after 2 and ABORTED for after 3.
  task automatic reset_after_abort(input string what, input int after, input logic [2:0] result);
    longint      started;
    longint      abort_edge;
    longint      taken_edge;
    logic [31:0] status;

    start_search(6'd5, 5'd1);
    started = core_cycles;
    wait (core_cycles >= started + 5000);
    abort_edge = fab_cycles + 2;
    while (!clear_of_core(fab_time(abort_edge)))
      abort_edge++;
    taken_edge = abort_taken(abort_edge);
    check_value({what, ": irq before the ABORT"}, irq, 1'b0);
    fork
      write_at(REG_ABORT, abort_edge);
      begin
        wait (core_cycles == taken_edge + after);
        @(negedge clk_core);
        rst_core_n = 1'b0;
      end
    join

    repeat (IDLE_TO_IRQ_EDGES + 1) @(posedge clk_fab);
    @(negedge clk_fab);
    check_value({what, ": irq after the reset"}, irq, 1'b1);
    ahb_transfer(1'b0, REG_STATUS, 32'h0, status);
    check_value({what, ": STATUS in reset"}, status & STATUS_FIELDS, STATUS_CORE_RESET | 32'(result) << 4);
    check_register({what, ": IRQ_STATUS"}, REG_IRQ_STATUS,
                   result == RESULT_LOST_TO_RESET ? IRQ_DONE | IRQ_LOST : IRQ_DONE);
    write_register(REG_IRQ_STATUS, IRQ_DONE | IRQ_LOST);

    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_fab);
    check_register({what, ": STATUS after the release"}, REG_STATUS, 32'(result) << 4);
    check_value({what, ": irq after clear"}, irq, 1'b0);
  endtask

  task automatic test_early_abort();
    test_transform_abort("abort in the code transform with clk_fab at 50 MHz", 1'b1);
    reset_after_abort("rst_core_n after edge n + 2 of an ABORT", 2, RESULT_LOST_TO_RESET);
    reset_after_abort("rst_core_n after edge n + 3 of an ABORT", 3, RESULT_ABORTED);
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
    search_start = 0;
    beats_taken = 0;
    beat_offered = 1'b0;
    source_on = 1'b0;
    hold_beat = -1;
    resume_edge = 0;
    random_state = 32'h1357_9bdf;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "abort_end";
    if (!(test_name inside {"abort_end", "abort_early", "abort_code", "abort_load", "abort_pass", "abort_send",
                          "abort_bist", "abort_bist_meet"}))
      fail($sformatf("unknown test %s", test_name));

    repeat (4) @(negedge clk_fab);
    rst_fab_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_fab);
    source_on = 1'b1;
    write_register(REG_IRQ_ENABLE, IRQ_DONE);

    case (test_name)
      "abort_early": test_early_abort();
      "abort_code": test_code_abort();
      "abort_load": test_load_abort();
      "abort_pass": test_pass_abort();
      "abort_send": test_send_abort();
      "abort_bist": test_bist_stop();
      "abort_bist_meet": test_bist_meet();
      default: begin
        test_transform_abort("abort in the code transform", 1'b0);
        test_doppler_abort();
      end
    endcase

    repeat (4) @(negedge clk_fab);
    $display("%0d checks, %0d failed, %0d clk_core cycles", checks, failures, core_cycles);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d checks", failures, checks);
    $finish;
  end

endmodule
