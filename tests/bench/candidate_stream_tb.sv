// Candidate stream under back-pressure, aborts and resets, against the model's lists.
module candidate_stream_tb;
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
  localparam logic [11:0] REG_NOISE_SUM = 12'h030;
  localparam logic [11:0] REG_THRESHOLD = 12'h034;
  localparam logic [11:0] REG_CANDIDATES = 12'h038;

  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] CORE_RESET = 32'h4;
  localparam logic [31:0] GRID_SATURATED = 32'h80;
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_LOST = 32'h2;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int BEATS_PER_PERIOD = 2048;
  localparam longint PERIOD_CYCLES = 130000;

  // A word offered for this many cycles has had time to get a second word behind it in the buffer, so when it
  // is taken the next word must be on the port from the same edge on.
  localparam int FULL_CYCLES = 8;

  // cand_ready patterns, applied on the falling edge of clk_core
  localparam int R_LOW = 0;                     // low, except for requested one-cycle pulses
  localparam int R_HIGH = 1;
  localparam int R_ALT = 2;                     // high and low in turn
  localparam int R_RANDOM = 3;                  // high with random_percent
  localparam int R_STRETCH = 4;                 // low for stretch_lo to stretch_hi cycles, then high for 1 to 3
  localparam int R_AFTER = 5;                   // high once the word on the port has waited after_n cycles
  localparam int R_FORCE = 6;                   // driven by the test itself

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
  real     core_period_ns;
  realtime last_core_rise;

  initial begin
    core_period_ns = 8.333;
    if ($value$plusargs("period_ns=%f", core_period_ns))
      $display("clk_core period %0.3f ns", core_period_ns);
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
      #10.0;
      clk_fab = ~clk_fab;
    end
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

  sample_source u_source (
    .clk(clk_core),
    .smp_ready(smp_ready),
    .smp_valid(smp_valid),
    .smp_data(smp_data)
  );

  // BENCH STATE
  string  test_name;
  int     seed;
  int     failures;
  int     checks;
  bit     checks_on;
  longint core_cycles;
  longint watchdog_cycles;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s (clk_core cycle %0d, %0t)", message, core_cycles, $realtime);
    failures++;
    $finish;
  endfunction

  function automatic void check_value(input string what, input logic [63:0] value, input logic [63:0] expected);
    checks++;
    if (value !== expected)
      fail($sformatf("%s: %0h, expected %0h", what, value, expected));
  endfunction

  task automatic wait_core(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_fab(input int count);
    repeat (count) @(negedge clk_fab);
  endtask

  // EXPECTED STREAM
  string       case_name;
  int          case_periods;
  logic [31:0] case_config [0:5];
  logic [31:0] case_results [0:3];
  logic [47:0] case_list [0:LIST_LEN-1];

  int          exp_count;         // words the running search owes
  int          exp_taken;         // words taken in the running search
  bit          search_open;       // a START was written and its end not yet checked
  bit          abort_armed;       // the ABORT has reached the core: the next take is the search's last
  bit          offers_closed;     // no word may be offered any more in this search
  bit          spacing_check;     // cand_ready is high all through: no takes at consecutive edges
  int          irq_after;         // words that must be taken before irq may rise, -1 for no check
  int          full_takes;        // takes after which the waiting word had to follow at once
  int          min_spacing;       // fewest edges between two takes in the search
  longint      last_take_cycle;
  longint      last_beat_cycle;   // cycle at which the search's last sample beat was taken
  longint      first_offer_cycle; // cycle at which the search's first word was offered

  // Monitor state, sampled at the rising edge of clk_core
  bit          hold_pending;      // a word was offered and not taken at the last edge
  logic [47:0] held_data;
  bit          follow_pending;    // a word that waited behind the one just taken must be on the port
  int          age;               // edges at which the word on the port was offered and not taken

  // READY DRIVER
  int          rmode;
  int          after_n;
  int          stop_at;           // from this many takes on, low except for pulses (-1: off)
  int          pulses;
  int          random_percent;
  int          stretch_lo;
  int          stretch_hi;
  int          stretch_count;
  bit          stretch_high;
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic set_ready(input int mode, input int stop = -1);
    rmode = mode;
    stop_at = stop;
    pulses = 0;
    stretch_count = 0;
    stretch_high = 1'b1;
  endtask

  always @(negedge clk_core) begin
    if (rmode != R_FORCE) begin
      if (rmode == R_LOW || (stop_at >= 0 && exp_taken >= stop_at)) begin
        if (pulses > 0) begin
          cand_ready = 1'b1;
          pulses--;
        end else begin
          cand_ready = 1'b0;
        end
      end else begin
        case (rmode)
          R_HIGH: cand_ready = 1'b1;
          R_ALT: cand_ready = (cand_ready !== 1'b1);
          R_RANDOM: cand_ready = (next_random() % 100) < random_percent;
          R_STRETCH: begin
            if (stretch_count > 0)
              stretch_count--;
            if (stretch_count == 0) begin
              stretch_high = !stretch_high;
              stretch_count = stretch_high ? 1 + int'(next_random() % 3)
                                           : stretch_lo + int'(next_random() % (stretch_hi - stretch_lo + 1));
            end
            cand_ready = stretch_high;
          end
          R_AFTER: cand_ready = (cand_valid === 1'b1) && age >= after_n;
          default: cand_ready = 1'b0;
        endcase
      end
    end

    if (checks_on && !rst_core_n && cand_valid !== 1'b0)
      fail($sformatf("cand_valid %b while rst_core_n is low", cand_valid));
    if (search_open && last_beat_cycle == 0 && u_source.taken >= case_periods * BEATS_PER_PERIOD)
      last_beat_cycle = core_cycles;
  end

  // PORT MONITOR
  task automatic take_word(input logic [47:0] word);
    if (exp_taken >= exp_count) begin
      fail($sformatf("%s: word %h taken beyond the %0d the search owes", case_name, word, exp_count));
    end else begin
      check_value($sformatf("%s word %0d taken", case_name, exp_taken), word, case_list[exp_taken]);
    end
    if (exp_taken > 0) begin
      if (core_cycles - last_take_cycle < min_spacing)
        min_spacing = int'(core_cycles - last_take_cycle);
      if (spacing_check && core_cycles - last_take_cycle < 2)
        // The list sends at most one candidate every second cycle.
        fail($sformatf("%s: words %0d and %0d taken at consecutive edges with cand_ready always high",
                       case_name, exp_taken - 1, exp_taken));
    end
    follow_pending = !abort_armed && age >= FULL_CYCLES && exp_taken + 1 < exp_count;
    if (follow_pending)
      full_takes++;
    if (abort_armed)
      offers_closed = 1'b1;
    exp_taken++;
    last_take_cycle = core_cycles;
    age = 0;
  endtask

  always @(posedge clk_core) begin
    logic        v;
    logic        r;
    logic [47:0] d;
    core_cycles++;
    last_core_rise = $realtime;
    v = cand_valid;
    r = cand_ready;
    d = cand_data;
    if (!rst_core_n) begin
      if (checks_on && v !== 1'b0)
        fail($sformatf("cand_valid %b at a clk_core edge in reset", v));
      hold_pending = 1'b0;
      follow_pending = 1'b0;
      age = 0;
    end else if (checks_on) begin
      if ($isunknown(v) || $isunknown(r) || (v === 1'b1 && $isunknown(d)))
        fail($sformatf("unknown level: cand_valid %b, cand_ready %b, cand_data %h", v, r, d));
      // HOLD RULE
      if (hold_pending) begin
        checks++;
        if (v !== 1'b1 || d !== held_data)
          fail($sformatf("%s: word %h offered and not taken was withdrawn or changed to %b/%h", case_name,
                         held_data, v, d));
      end
      // SECOND ENTRY
      if (follow_pending) begin
        checks++;
        if (v !== 1'b1 || d !== case_list[exp_taken])
          fail($sformatf("%s: waiting word %0d not on the port from the edge that took word %0d: %b/%h",
                         case_name, exp_taken, exp_taken - 1, v, d));
      end
      follow_pending = 1'b0;
      if (v === 1'b1 && first_offer_cycle == 0)
        first_offer_cycle = core_cycles;
      if (v === 1'b1 && !search_open)
        fail($sformatf("cand_valid high with cand_data %h and no search running", d));
      if (v === 1'b1 && offers_closed)
        fail($sformatf("%s: word %h offered after the last take of an aborted search (list word %0d is %h)",
                       case_name, d, exp_taken, case_list[exp_taken < LIST_LEN ? exp_taken : 0]));
      if (v === 1'b1 && r === 1'b1) begin
        take_word(d);
        hold_pending = 1'b0;
      end else begin
        hold_pending = (v === 1'b1);
        held_data = d;
        age = (v === 1'b1) ? age + 1 : 0;
      end
    end

    if (core_cycles > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %0d clk_core cycles in test %s", core_cycles, test_name);
      $finish;
    end
  end

  // cand_valid falls with the assertion of rst_core_n, not at the next edge.
  always @(negedge rst_core_n) begin
    hold_pending = 1'b0;
    follow_pending = 1'b0;
    age = 0;
    #0.1;
    if (checks_on) begin
      checks++;
      if (cand_valid !== 1'b0)
        fail($sformatf("cand_valid %b 0.1 ns after rst_core_n fell", cand_valid));
    end
  end

  // The done may come only once the search has delivered every word it owes.
  always @(posedge irq) begin
    if (checks_on && irq_after >= 0) begin
      checks++;
      if (exp_taken < irq_after)
        fail($sformatf("%s: irq rose with %0d of %0d words taken", case_name, exp_taken, irq_after));
    end
  end

  always @(negedge clk_fab) begin
    if (checks_on && $isunknown({ahb_hreadyout, ahb_hresp, irq}))
      fail("unknown level on hreadyout, hresp or irq");
  end

  // CASE FILES
  function automatic string case_path(input string name, input string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  task automatic load_case(input string name);
    case_name = name;
    case_config = '{default: 'x};
    case_results = '{default: 'x};
    case_list = '{default: 'x};
    $readmemh(case_path(name, "config.hex"), case_config);
    $readmemh(case_path(name, "results.hex"), case_results);
    $readmemh(case_path(name, "list.hex"), case_list);
    foreach (case_config[i])
      if ($isunknown(case_config[i]))
        fail($sformatf("%s: config.hex short", name));
    foreach (case_results[i])
      if ($isunknown(case_results[i]))
        fail($sformatf("%s: results.hex short", name));
    case_periods = int'(case_config[3]);
    if (case_periods < 1 || case_periods > 16)
      fail($sformatf("%s: PERIODS %0d in config.hex", name, case_periods));
    for (int i = 0; i < int'(case_results[2]); i++)
      if ($isunknown(case_list[i]))
        fail($sformatf("%s: list.hex short", name));
    u_source.load(case_path(name, "samples.hex"), case_periods * BEATS_PER_PERIOD);
    $display("case %s: PRN %0d, %0d periods, %0d candidates", name, case_config[0], case_periods, case_results[2]);
  endtask

  // AHB-LITE MASTER
  bit take_at_fab_release;          // raise cand_ready as rst_fab_n rises
  int mode_after_release;

  // The first clk_core edge after rst_fab_n rises must take the word on the port.
  task automatic first_cycle_take();
    int taken_then;
    taken_then = exp_taken;
    @(posedge clk_core);
    @(negedge clk_core);
    check_value($sformatf("%s words taken at the first clk_core edge after rst_fab_n rose", case_name),
                exp_taken, taken_then + 1);
    cand_ready = 1'b0;
    set_ready(mode_after_release);
  endtask

  // Inputs change on the falling edge of clk_fab. With release_fab_reset, rst_fab_n rises with the address
  // phase, at a falling edge of clk_fab at least 0.5 ns away from any rising edge of clk_core.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input bit release_fab_reset, output logic [31:0] rdata, output bit error);
    @(negedge clk_fab);
    if (release_fab_reset) begin
      while ($realtime - last_core_rise < 0.5 || last_core_rise + core_period_ns - $realtime < 0.5)
        @(negedge clk_fab);
      rst_fab_n = 1'b1;
      if (take_at_fab_release) begin
        take_at_fab_release = 1'b0;
        cand_ready = 1'b1;
        fork
          first_cycle_take();
        join_none
      end
    end
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    ahb_hwdata = ~wdata;

    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = ~write;
    ahb_haddr = ~address;
    ahb_hwdata = wdata;
    rdata = ahb_hrdata;
    error = 1'b0;
    if (ahb_hreadyout === 1'b1) begin
      if (ahb_hresp !== 1'b0)
        fail($sformatf("one-cycle ERROR response at 0x%03h", address));
    end else if (ahb_hresp === 1'b1) begin
      error = 1'b1;
      @(negedge clk_fab);
    end else begin
      fail($sformatf("wait state or unknown response at 0x%03h", address));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input bit release_fab_reset = 1'b0);
    logic [31:0] unused;
    bit          error;
    ahb_transfer(1'b1, address, data, release_fab_reset, unused, error);
    checks++;
    if (error)
      fail($sformatf("write 0x%03h = %h got ERROR", address, data));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 32'h0, 1'b0, data, error);
    checks++;
    if (error)
      fail($sformatf("read 0x%03h got ERROR", address));
  endtask

  task automatic check_register(input string what, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    check_value(what, value, expected);
  endtask

  // SOFTWARE SEQUENCES
  localparam logic [11:0] CONFIG_OFFSET [0:5] = '{REG_PRN, REG_CARRIER_STEP, REG_DOPPLER_BIN,
                                                  REG_PERIODS, REG_GRID_SHIFT, REG_THRESHOLD_FACTOR};

  logic [2:0]  last_result;         // LAST_RESULT as STATUS must show it
  bit          saturated_shown;
  logic [31:0] candidates_before;   // CANDIDATES before the running search

  function automatic logic [31:0] status_word(input bit busy, input logic [31:0] flags = 32'h0);
    return (busy ? BUSY : 32'h0) | flags | (32'(last_result) << 4) | (saturated_shown ? GRID_SATURATED : 32'h0);
  endfunction

  task automatic write_config();
    for (int i = 0; i < 6; i++)
      write_register(CONFIG_OFFSET[i], case_config[i]);
  endtask

  // START with the expected stream armed: irq may rise only after every word of the case is taken.
  task automatic start_search();
    write_config();
    read_register(REG_CANDIDATES, candidates_before);
    exp_count = int'(case_results[2]);
    exp_taken = 0;
    abort_armed = 1'b0;
    offers_closed = 1'b0;
    irq_after = exp_count;
    full_takes = 0;
    min_spacing = 1 << 30;
    last_take_cycle = 0;
    last_beat_cycle = 0;
    first_offer_cycle = 0;
    search_open = 1'b1;
    write_register(REG_START, 32'h1);
  endtask

  task automatic wait_irq(input string what, input longint limit);
    longint deadline;
    deadline = core_cycles + limit;
    while (irq !== 1'b1) begin
      @(negedge clk_fab);
      if (core_cycles > deadline) begin
        fail($sformatf("no irq within %0d clk_core cycles: %s", limit, what));
        return;
      end
    end
  endtask

  task automatic poll_status(input string what, input logic [31:0] mask, input logic [31:0] expected,
                             input longint limit);
    logic [31:0] status;
    longint      deadline;
    deadline = core_cycles + limit;
    read_register(REG_STATUS, status);
    while ((status & mask) !== expected) begin
      if (core_cycles > deadline) begin
        fail($sformatf("STATUS %h not reaching %h under mask %h: %s", status, expected, mask, what));
        return;
      end
      read_register(REG_STATUS, status);
    end
    checks++;
  endtask

  // STATUS and the results must still be those of the last search while the buffer holds words.
  task automatic check_still_busy(input string what, input int reads);
    for (int i = 0; i < reads; i++)
      check_register($sformatf("%s: STATUS", what), REG_STATUS, status_word(1'b1));
    check_register($sformatf("%s: CANDIDATES", what), REG_CANDIDATES, candidates_before);
    check_value($sformatf("%s: irq", what), irq, 1'b0);
  endtask

  task automatic clear_irq(input logic [31:0] expected_irq);
    check_register("IRQ_STATUS", REG_IRQ_STATUS, expected_irq);
    write_register(REG_IRQ_STATUS, expected_irq);
    wait_fab(2);
    check_value("irq after clear", irq, 1'b0);
  endtask

  task automatic finish_complete();
    wait_irq(case_name, case_periods * PERIOD_CYCLES);
    check_value($sformatf("%s words taken at irq", case_name), exp_taken, exp_count);
    last_result = RESULT_COMPLETE;
    saturated_shown = case_results[3][0];
    check_register($sformatf("%s STATUS at done", case_name), REG_STATUS, status_word(1'b0));
    check_register($sformatf("%s CANDIDATES", case_name), REG_CANDIDATES, case_results[2]);
    check_register($sformatf("%s NOISE_SUM", case_name), REG_NOISE_SUM, case_results[0]);
    check_register($sformatf("%s THRESHOLD", case_name), REG_THRESHOLD, case_results[1]);
    clear_irq(IRQ_DONE);
    // cand_ready high for a while: nothing more may be offered
    set_ready(R_HIGH);
    wait_core(40);
    check_value($sformatf("%s words taken", case_name), exp_taken, exp_count);
    check_value($sformatf("%s beats taken", case_name), u_source.taken, case_periods * BEATS_PER_PERIOD);
    search_open = 1'b0;
    $display("%s: %0d words in rank order, %0d followed at once by a waiting word, closest takes %0d edges apart",
             case_name, exp_taken, full_takes, min_spacing);
  endtask

  task automatic run_case(input string name, input int mode, input bit spacing = 1'b0);
    load_case(name);
    set_ready(mode);
    spacing_check = spacing;
    start_search();
    finish_complete();
    spacing_check = 1'b0;
  endtask

  // RESETS
  task automatic reset_all();
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    #1.0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    wait_fab(4);
    checks_on = 1'b1;
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    poll_status("core out of reset", CORE_RESET, 32'h0, 200);
    last_result = RESULT_NONE;
    saturated_shown = 1'b0;
  endtask

  // Asserted between edges, as the reset comes with no relation to clk_core.
  task automatic assert_core_reset();
    @(negedge clk_core);
    #2.1;
    rst_core_n = 1'b0;
    search_open = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic assert_fab_reset();
    @(negedge clk_fab);
    #3.7;
    rst_fab_n = 1'b0;
    last_result = RESULT_NONE;
    saturated_shown = 1'b0;
  endtask

  // Waits until the word of rank `rank` is on the port and has waited long enough for a second word to be
  // in the buffer behind it, if the list has one.
  task automatic wait_both_full(input int rank, input int cycles = 4 * FULL_CYCLES);
    wait (exp_taken == rank && cand_valid === 1'b1);
    wait_core(cycles);
    check_value($sformatf("%s words taken before the hold", case_name), exp_taken, rank);
    check_value($sformatf("%s cand_valid in the hold", case_name), cand_valid, 1'b1);
    check_value($sformatf("%s cand_data in the hold", case_name), cand_data, case_list[rank]);
  endtask

  // A search lost to rst_core_n with words in the buffer. cand_ready goes to `ready_mode` once the reset is
  // asserted, so any word offered later would be taken and reported.
  task automatic lose_search(input int ready_mode);
    int taken_before;
    irq_after = -1;
    assert_core_reset();
    taken_before = exp_taken;
    set_ready(ready_mode);
    last_result = RESULT_LOST_TO_RESET;
    poll_status("search lost to rst_core_n", 32'hffff_ffff, status_word(1'b0, CORE_RESET), 2000);
    check_register("CANDIDATES after lost search", REG_CANDIDATES, candidates_before);
    clear_irq(IRQ_DONE | IRQ_LOST);
    wait_core(50);
    release_core_reset();
    poll_status("core out of reset", CORE_RESET, 32'h0, 2000);
    wait_core(500);
    check_value($sformatf("%s words taken after rst_core_n", case_name), exp_taken, taken_before);
    check_value("cand_valid after rst_core_n", cand_valid, 1'b0);
  endtask

  // An ABORT with word `rank` on the port and the next one waiting behind it.
  task automatic abort_with_both_full(input string name, input int rank);
    load_case(name);
    if (int'(case_results[2]) < rank + 2)
      fail($sformatf("%s has %0d candidates, too few to fill both entries at word %0d", name, case_results[2], rank));
    if (rank == 0)
      set_ready(R_LOW);
    else begin
      set_ready(R_AFTER, rank);
      after_n = FULL_CYCLES;
    end
    start_search();
    wait_both_full(rank);
    check_still_busy("both entries full before ABORT", 2);
    write_register(REG_ABORT, 32'h1);
    // The abort crosses into clk_core within a few cycles; the search must still wait for the word on the port.
    check_still_busy("ABORT with a word on the port", 8);
    wait_core(300);
    check_still_busy("ABORT with a word on the port, later", 2);
    check_value($sformatf("%s cand_valid after ABORT", case_name), cand_valid, 1'b1);
    check_value($sformatf("%s cand_data after ABORT", case_name), cand_data, case_list[rank]);
    abort_armed = 1'b1;
    irq_after = rank + 1;
    pulses = 1;
    wait (exp_taken == rank + 1);
    // From here on cand_ready stays high: the dropped word would be taken, and it must never be offered.
    set_ready(R_HIGH);
    wait_irq("ABORT after the take", 5000);
    last_result = RESULT_ABORTED;
    check_register($sformatf("%s STATUS after ABORT", case_name), REG_STATUS, status_word(1'b0));
    check_register($sformatf("%s CANDIDATES after ABORT", case_name), REG_CANDIDATES, candidates_before);
    clear_irq(IRQ_DONE);
    wait_core(500);
    check_value($sformatf("%s words taken in the aborted search", case_name), exp_taken, rank + 1);
    search_open = 1'b0;
    abort_armed = 1'b0;
    offers_closed = 1'b0;
    $display("%s: ABORT with words %0d and %0d in the buffer, word %0d taken, word %0d dropped", case_name,
             rank, rank + 1, rank, rank + 1);
  endtask

  // TEST: PATTERNS
  task automatic test_patterns();
    write_register(REG_IRQ_ENABLE, IRQ_DONE);

    // cand_ready always high
    run_case("prn07_again", R_HIGH, 1'b1);

    // Long low stretches with short high ones
    load_case("prn13_bright");
    set_ready(R_STRETCH);
    stretch_lo = 40;
    stretch_hi = 400;
    start_search();
    finish_complete();
    if (full_takes == 0)
      fail("long low stretches never filled the second entry");

    // Alternating
    run_case("prn09_limit", R_ALT);

    // High only once the word has waited: the second entry fills behind every word
    load_case("prn24_power0");
    set_ready(R_AFTER);
    after_n = FULL_CYCLES;
    start_search();
    finish_complete();
    check_value("prn24_power0 takes followed at once by a waiting word", full_takes, exp_count - 1);

    // Both entries full before the first take, then cand_ready always high drains them back to back
    load_case("prn26_power3");
    set_ready(R_LOW);
    start_search();
    wait_both_full(0, 300);
    check_still_busy("both entries full, nothing taken", 2);
    set_ready(R_HIGH);
    finish_complete();
    if (min_spacing != 1)
      fail($sformatf("prn26_power3: the full entries did not drain at consecutive edges (closest %0d)", min_spacing));

    // The last two words held in the buffer: the search must not end until both are taken
    load_case("prn25_power2");
    set_ready(R_AFTER, exp_count_of("prn25_power2") - 2);
    after_n = FULL_CYCLES;
    start_search();
    wait_both_full(exp_count - 2, 100);
    check_still_busy("last two words in the buffer", 6);
    pulses = 1;
    wait (exp_taken == exp_count - 1);
    wait_core(2);
    check_value("last word on the port after the other was taken", cand_valid, 1'b1);
    check_value("last word", cand_data, case_list[exp_count - 1]);
    check_still_busy("last word on the port", 6);
    wait_core(300);
    check_still_busy("last word on the port, later", 2);
    pulses = 1;
    finish_complete();
  endtask

  function automatic int exp_count_of(input string name);
    logic [31:0] results [0:3];
    $readmemh(case_path(name, "results.hex"), results);
    return int'(results[2]);
  endfunction

  // TEST: RANDOM
  task automatic test_random();
    string names [0:5];
    int    pick;
    names = '{"prn26_power3", "prn07_strong", "prn13_bright", "prn25_power2", "prn24_power0", "prn19_weak"};
    pick = 2 * (seed % 3);
    random_state = 32'h85eb_ca6b ^ seed;
    if (random_state == 0)
      random_state = 32'h1;
    write_register(REG_IRQ_ENABLE, IRQ_DONE);

    load_case(names[pick]);
    u_source.set_gaps(10, seed);
    set_ready(R_RANDOM);
    random_percent = 10 + (seed * 23) % 50;
    $display("random cand_ready high %0d%% of cycles", random_percent);
    start_search();
    finish_complete();

    load_case(names[pick + 1]);
    set_ready(R_STRETCH);
    stretch_lo = FULL_CYCLES + 3 * seed;
    stretch_hi = 60 + 50 * seed;
    $display("random low stretches of %0d to %0d cycles", stretch_lo, stretch_hi);
    start_search();
    finish_complete();
    if (exp_count > 1 && full_takes == 0)
      fail("long low stretches never filled the second entry");
  endtask

  // An ABORT `lead` cycles before the first word would be offered, while the list ranks the last period or
  // computes the threshold: the buffer is empty, so the search ends at once and no word is ever offered.
  task automatic abort_before_sending(input string name, input longint lead, input longint offset);
    load_case(name);
    set_ready(R_HIGH);
    start_search();
    wait (last_beat_cycle != 0);
    wait_core(int'(offset - lead));
    write_register(REG_ABORT, 32'h1);
    offers_closed = 1'b1;
    irq_after = 0;
    wait_irq("ABORT before the first word", 5000);
    last_result = RESULT_ABORTED;
    check_register($sformatf("%s STATUS after ABORT", case_name), REG_STATUS, status_word(1'b0));
    check_register($sformatf("%s CANDIDATES after ABORT", case_name), REG_CANDIDATES, candidates_before);
    clear_irq(IRQ_DONE);
    wait_core(500);
    check_value($sformatf("%s words taken in the search aborted before sending", case_name), exp_taken, 0);
    search_open = 1'b0;
    offers_closed = 1'b0;
    $display("%s: ABORT %0d cycles before the first word was due, no word offered", case_name, lead);
  endtask

  // TEST: ABORT
  task automatic test_abort();
    longint offset;
    write_register(REG_IRQ_ENABLE, IRQ_DONE);
    run_case("prn07_strong", R_HIGH, 1'b1);
    offset = first_offer_cycle - last_beat_cycle;
    $display("first word offered %0d cycles after the last sample beat", offset);
    if (last_beat_cycle == 0 || offset < 1000)
      fail($sformatf("first word %0d cycles after the last beat, too soon for the ABORT below", offset));
    abort_with_both_full("prn07_again", 0);
    abort_with_both_full("prn13_bright", 3);
    abort_before_sending("prn24_power0", 600, offset);
    // The next search after the aborts
    load_case("prn09_limit");
    set_ready(R_RANDOM);
    random_percent = 30;
    start_search();
    finish_complete();
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    write_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_LOST);

    // Both entries full. cand_ready stays low through the reset and its release.
    load_case("prn13_bright");
    set_ready(R_LOW);
    start_search();
    wait_both_full(0);
    check_still_busy("both entries full before rst_core_n", 2);
    lose_search(R_LOW);

    // A new search after the reset
    load_case("prn24_power0");
    set_ready(R_AFTER);
    after_n = 3;
    start_search();
    finish_complete();

    // Reset in mid-list, two cycles after a word reached the port. cand_ready goes high with the reset.
    load_case("prn25_power2");
    set_ready(R_AFTER, 2);
    after_n = FULL_CYCLES;
    start_search();
    wait (exp_taken == 2 && cand_valid === 1'b1);
    wait_core(1);
    lose_search(R_HIGH);

    load_case("prn07_again");
    set_ready(R_STRETCH);
    stretch_lo = FULL_CYCLES;
    stretch_hi = 100;
    start_search();
    finish_complete();
  endtask

  // TEST: FIRST CYCLE
  task automatic test_first_cycle();
    write_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_LOST);

    // rst_core_n with both entries full; cand_ready high from the assertion on, so it is high in the first
    // cycle after the reset ends and in every cycle while cand_valid is low.
    load_case("prn26_power3");
    set_ready(R_LOW);
    start_search();
    wait_both_full(0);
    lose_search(R_HIGH);
    run_case("prn09_limit", R_HIGH, 1'b1);

    // rst_fab_n in mid-list with words 2 and 3 in the buffer. Word 2 is taken in the first clk_core cycle after
    // rst_fab_n rises, while the first AHB transfer after it writes IRQ_ENABLE.
    load_case("prn13_bright");
    set_ready(R_AFTER, 2);
    after_n = FULL_CYCLES;
    start_search();
    wait_both_full(2);
    set_ready(R_FORCE);
    cand_ready = 1'b0;
    assert_fab_reset();
    wait_fab(3);
    take_at_fab_release = 1'b1;
    mode_after_release = R_ALT;
    write_register(REG_IRQ_ENABLE, IRQ_DONE, 1'b1);
    check_register("IRQ_ENABLE written in the first cycle after rst_fab_n", REG_IRQ_ENABLE, IRQ_DONE);
    check_value("words taken by the first clk_core edge after rst_fab_n", exp_taken >= 3, 1'b1);
    check_register("STATUS after rst_fab_n in candidate sending", REG_STATUS, status_word(1'b1));
    finish_complete();
  endtask

  // MAIN
  initial begin
    smp_valid = 1'b0;
    cand_ready = 1'b0;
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
    checks_on = 1'b0;
    core_cycles = 0;
    search_open = 1'b0;
    abort_armed = 1'b0;
    offers_closed = 1'b0;
    spacing_check = 1'b0;
    irq_after = -1;
    exp_count = 0;
    exp_taken = 0;
    hold_pending = 1'b0;
    follow_pending = 1'b0;
    age = 0;
    take_at_fab_release = 1'b0;
    last_core_rise = 0;
    random_state = 32'h2545_f491;
    set_ready(R_LOW);
    u_source.enabled = 1'b1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "patterns";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("test %s, seed %0d", test_name, seed);

    case (test_name)
      "patterns": watchdog_cycles = 7 * PERIOD_CYCLES;
      "random": watchdog_cycles = 3 * PERIOD_CYCLES;
      "abort": watchdog_cycles = 6 * PERIOD_CYCLES;
      "core_reset": watchdog_cycles = 5 * PERIOD_CYCLES;
      "first_cycle": watchdog_cycles = 4 * PERIOD_CYCLES;
      default: watchdog_cycles = PERIOD_CYCLES;
    endcase

    reset_all();

    case (test_name)
      "patterns": test_patterns();
      "random": test_random();
      "abort": test_abort();
      "core_reset": test_core_reset();
      "first_cycle": test_first_cycle();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_fab(4);
    $display("%0d checks, %0d failed, %0d clk_core cycles", checks, failures, core_cycles);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d checks", failures, checks);
    $finish;
  end

endmodule
