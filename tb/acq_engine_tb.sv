// Top-level testbench of acq_engine, checked against the reference model's case files.
module acq_engine_tb;
  import acq_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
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

  localparam logic [31:0] ID_VALUE = 32'h4143_0100 | LIST_LEN;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] BIST_ACTIVE = 32'h2;
  localparam logic [31:0] CORE_RESET = 32'h4;
  localparam logic [31:0] GRID_SATURATED = 32'h80;
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_LOST = 32'h2;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int BEATS_PER_PERIOD = 2048;
  localparam longint PERIOD_CYCLES = 130000;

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

  // The slave is alone on its bus, so its own HREADYOUT is the bus HREADY.
  assign ahb_hready = ahb_hreadyout;

  // CLOCKS
  real core_period_ns;

  initial begin
    core_period_ns = 9.433;
    if ($value$plusargs("period_ns=%f", core_period_ns))
      $display("clk_core period %0.3f ns", core_period_ns);
    clk_core = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // clk_fab starts 3.3 ns after clk_core, so that the two clocks start out of phase.
  initial begin
    clk_fab = 1'b0;
    #3.3;
    forever begin
      #10.0;
      clk_fab = ~clk_fab;
    end
  end

  longint core_cycles;

  initial core_cycles = 0;

  always @(posedge clk_core)
    core_cycles <= core_cycles + 1;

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

  candidate_sink u_sink (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_ready(cand_ready)
  );

  // BENCH STATE
  string  test_name;
  int     seed;
  bit     keep_going;
  int     failures;
  int     checks;
  bit     checks_on;
  bit     search_open;            // a START was written and its done not yet seen
  longint watchdog_cycles;
  bit     saturated_shown;        // GRID_SATURATED of the last COMPLETE search since rst_fab_n
  int     transfers;              // ahb_hburst and ahb_hprot follow this count, which the slave must ignore

  function automatic void fail(input string message);
    $display("BENCH FAIL %s", message);
    failures++;
    if (!keep_going)
      $finish;
  endfunction

  function automatic void check_value(input string what, input logic [63:0] value, input logic [63:0] expected);
    checks++;
    if (value !== expected)
      fail($sformatf("%s: %0h, expected %0h", what, value, expected));
    else
      $display("check %s %0h ok", what, value);
  endfunction

  function automatic logic [31:0] status_word(input logic [2:0] result, input logic [31:0] flags);
    return flags | (32'(result) << 4) | (saturated_shown ? GRID_SATURATED : 32'h0);
  endfunction

  task automatic wait_core(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_fab(input int count);
    repeat (count) @(negedge clk_fab);
  endtask

  // PORT RULES
  bit core_reset_seen;
  bit fab_reset_seen;
  bit shifted;                          // scan_en seen high since the last core reset

  always @(negedge clk_core) begin
    if (checks_on) begin
      if (core_reset_seen && !rst_core_n && (smp_ready !== 1'b0 || cand_valid !== 1'b0))
        fail("smp_ready or cand_valid high while rst_core_n is low");
      if (!search_open && !shifted && (smp_ready !== 1'b0 || cand_valid !== 1'b0))
        fail($sformatf("smp_ready %b, cand_valid %b with no search running", smp_ready, cand_valid));
      if ($isunknown({smp_ready, cand_valid}))
        fail("unknown level on smp_ready or cand_valid");
    end
    core_reset_seen = !rst_core_n;

    // In the scan netlist the ports carry shift data until the core is reset
    if (scan_en === 1'b1)
      shifted = 1'b1;
    else if (!rst_core_n)
      shifted = 1'b0;

    if (core_cycles > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %0d clk_core cycles in test %s", core_cycles, test_name);
      $finish;
    end
  end

  always @(negedge clk_fab) begin
    if (checks_on) begin
      if (fab_reset_seen && !rst_fab_n && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq !== 1'b0))
        fail($sformatf("hreadyout %b, hresp %b, irq %b while rst_fab_n is low", ahb_hreadyout, ahb_hresp, irq));
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq}))
        fail("unknown level on hreadyout, hresp or irq");
    end
    fab_reset_seen = !rst_fab_n;
  end

  // CASE FILES
  string       case_name;
  int          case_periods;
  logic [31:0] case_config [0:5];
  logic [31:0] case_results [0:3];
  logic [47:0] case_list [0:LIST_LEN-1];
  logic [63:0] case_grid [0:2047];
  logic [63:0] case_corr [0:2047];
  logic [63:0] case_code [0:1023];

  function automatic string case_path(input string name, input string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  // A short or missing file would leave stale words behind $readmemh, so every file is counted first.
  function automatic bit file_has_lines(input string path, input int expected);
    int    fd;
    int    lines;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    lines = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 1)
        lines++;
    end
    $fclose(fd);
    if (lines != expected) begin
      fail($sformatf("%s has %0d lines, expected %0d", path, lines, expected));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    case_name = name;
    if (file_has_lines(case_path(name, "config.hex"), 6))
      $readmemh(case_path(name, "config.hex"), case_config);
    if (file_has_lines(case_path(name, "results.hex"), 4))
      $readmemh(case_path(name, "results.hex"), case_results);
    if (file_has_lines(case_path(name, "list.hex"), LIST_LEN))
      $readmemh(case_path(name, "list.hex"), case_list);
    case_periods = int'(case_config[3]);
    if (case_periods < 1 || case_periods > 16)
      fail($sformatf("%s: PERIODS %0d in config.hex", name, case_periods));
    if (file_has_lines(case_path(name, "samples.hex"), case_periods * BEATS_PER_PERIOD))
      u_source.load(case_path(name, "samples.hex"), case_periods * BEATS_PER_PERIOD);
    $display("case %s: PRN %0d, %0d periods, %0d candidates, GRID_SATURATED %0d", name, case_config[0], case_periods,
             case_results[2], case_results[3]);
  endtask

  // THRESHOLD and CANDIDATES for another THRESHOLD_FACTOR follow from NOISE_SUM and the list, which do not
  // depend on it. A factor of 0 sends every nonzero entry, so the whole list reaches the port.
  task automatic set_threshold_factor(input logic [7:0] factor);
    logic [63:0] product;
    int          count;
    case_config[5] = 32'(factor);
    product = 64'(case_results[0]) * 64'(factor);
    case_results[1] = 32'(product >> 17);
    count = 0;
    while (count < LIST_LEN && 32'(case_list[count][20:5]) > case_results[1])
      count++;
    case_results[2] = count;
    $display("case %s with THRESHOLD_FACTOR %0d: THRESHOLD %0d, %0d candidates", case_name, factor, case_results[1], count);
  endtask

  task automatic load_memories();
    if (file_has_lines(case_path(case_name, "grid.hex"), 2048))
      $readmemh(case_path(case_name, "grid.hex"), case_grid);
    if (file_has_lines(case_path(case_name, "corr.hex"), 2048))
      $readmemh(case_path(case_name, "corr.hex"), case_corr);
    if (file_has_lines(case_path(case_name, "code.hex"), 1024))
      $readmemh(case_path(case_name, "code.hex"), case_code);
  endtask

  // AHB-LITE MASTER
  // Inputs are driven on the falling edge of clk_fab. Address-phase signals are scrambled in the data
  // phase and write data in the address phase, so a slave that samples either in the wrong phase fails.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input bit release_fab_reset,
                              output logic [31:0] rdata, output bit error);
    @(negedge clk_fab);
    if (release_fab_reset)
      rst_fab_n = 1'b1;
    transfers++;
    ahb_hburst = 3'(transfers);
    ahb_hprot = 4'(transfers >> 3);
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
    ahb_hwdata = ~wdata;

    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = ~write;
    ahb_haddr = ~address;
    ahb_hsize = 3'd0;
    ahb_hwdata = wdata;
    rdata = ahb_hrdata;
    error = 1'b0;
    if (ahb_hreadyout === 1'b1) begin
      if (ahb_hresp !== 1'b0)
        fail($sformatf("one-cycle ERROR response at 0x%03h", address));
    end else if (ahb_hresp === 1'b1) begin
      error = 1'b1;
      @(negedge clk_fab);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
        fail($sformatf("second ERROR cycle at 0x%03h: hreadyout %b, hresp %b", address, ahb_hreadyout, ahb_hresp));
    end else begin
      fail($sformatf("wait state or unknown response at 0x%03h: hreadyout %b, hresp %b", address, ahb_hreadyout, ahb_hresp));
    end
    @(posedge clk_fab);
  endtask

  function automatic string response_name(input bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input bit expect_error = 1'b0, input logic [2:0] size = 3'd2,
                                input bit release_fab_reset = 1'b0);
    logic [31:0] unused;
    bit          error;
    ahb_transfer(1'b1, address, data, size, release_fab_reset, unused, error);
    checks++;
    if (error != expect_error)
      fail($sformatf("write 0x%03h = %h size %0d: %s, expected %s", address, data, size,
                     response_name(error), response_name(expect_error)));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input bit expect_error = 1'b0, input logic [2:0] size = 3'd2,
                               input bit release_fab_reset = 1'b0);
    bit error;
    ahb_transfer(1'b0, address, 32'h0, size, release_fab_reset, data, error);
    checks++;
    if (error != expect_error)
      fail($sformatf("read 0x%03h size %0d: %s, expected %s", address, size,
                     response_name(error), response_name(expect_error)));
  endtask

  task automatic check_register(input string what, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    check_value(what, value, expected);
  endtask

  // An address phase that the slave must ignore, because hsel is low or htrans is IDLE.
  task automatic ahb_ignored(input logic [11:0] address, input logic [31:0] data, input bit selected);
    @(negedge clk_fab);
    ahb_hsel = selected;
    ahb_htrans = selected ? IDLE : NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = data;
    checks++;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("response to an ignored address phase: hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
    @(posedge clk_fab);
  endtask

  // START and then, in the next address phase, a write that overlaps the START's data phase.
  task automatic start_then_write(input logic [11:0] address, input logic [31:0] data, output bit write_error);
    search_open = 1'b1;
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr = REG_START;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;

    @(negedge clk_fab);
    ahb_haddr = address;
    ahb_hwdata = 32'h1;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("START refused ahead of a back-to-back configuration write");

    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_haddr = ~address;
    ahb_hwdata = data;
    write_error = 1'b0;
    if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
      write_error = 1'b1;
      @(negedge clk_fab);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
        fail("second ERROR cycle missing after back-to-back write");
    end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("bad response to back-to-back write");
    end
    @(posedge clk_fab);
  endtask

  // SOFTWARE SEQUENCES
  localparam logic [11:0] CONFIG_OFFSET [0:5] = '{REG_PRN, REG_CARRIER_STEP, REG_DOPPLER_BIN,
                                                  REG_PERIODS, REG_GRID_SHIFT, REG_THRESHOLD_FACTOR};
  localparam logic [31:0] CONFIG_MASK [0:5] = '{32'h3f, 32'hffff_ffff, 32'hff, 32'h1f, 32'h3f, 32'hff};
  localparam string CONFIG_NAME [0:5] = '{"PRN", "CARRIER_STEP", "DOPPLER_BIN", "PERIODS", "GRID_SHIFT",
                                          "THRESHOLD_FACTOR"};

  task automatic write_config();
    for (int i = 0; i < 6; i++)
      write_register(CONFIG_OFFSET[i], case_config[i]);
  endtask

  task automatic check_config(input string when);
    for (int i = 0; i < 6; i++)
      check_register($sformatf("%s %s", CONFIG_NAME[i], when), CONFIG_OFFSET[i], case_config[i] & CONFIG_MASK[i]);
  endtask

  task automatic start_search(input bit expect_error = 1'b0, input bit release_fab_reset = 1'b0);
    search_open = 1'b1;
    u_sink.clear();
    write_register(REG_START, 32'h1, expect_error, 3'd2, release_fab_reset);
    if (expect_error)
      search_open = 1'b0;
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
                             input longint limit, output logic [31:0] status);
    longint deadline;
    deadline = core_cycles + limit;
    read_register(REG_STATUS, status);
    while ((status & mask) !== expected) begin
      if (core_cycles > deadline) begin
        fail($sformatf("STATUS %h not reaching %h under mask %h within %0d clk_core cycles: %s",
                       status, expected, mask, limit, what));
        return;
      end
      read_register(REG_STATUS, status);
    end
  endtask

  // STATUS and IRQ_STATUS after a search has reported done, then the interrupt is cleared. Only a COMPLETE
  // search moves GRID_SATURATED, to the flag of its case.
  task automatic end_search(input logic [2:0] result, input logic [31:0] flags, input logic [31:0] expected_irq);
    if (result == RESULT_COMPLETE)
      saturated_shown = case_results[3][0];
    check_register("STATUS", REG_STATUS, status_word(result, flags));
    check_register("IRQ_STATUS", REG_IRQ_STATUS, expected_irq);
    write_register(REG_IRQ_STATUS, expected_irq);
    check_register("IRQ_STATUS after clear", REG_IRQ_STATUS, 32'h0);
    wait_fab(1);
    check_value("irq after clear", irq, 1'b0);
    search_open = 1'b0;
  endtask

  task automatic check_candidates(input int count);
    check_value($sformatf("%s candidate words", case_name), u_sink.words.size(), count);
    for (int i = 0; i < count && i < u_sink.words.size(); i++)
      check_value($sformatf("%s candidate %0d", case_name, i), u_sink.words[i], case_list[i]);
  endtask

  task automatic check_results(input logic [31:0] noise_sum, input logic [31:0] threshold, input logic [31:0] candidates);
    check_register("NOISE_SUM", REG_NOISE_SUM, noise_sum);
    check_register("THRESHOLD", REG_THRESHOLD, threshold);
    check_register("CANDIDATES", REG_CANDIDATES, candidates);
  endtask

  task automatic check_complete();
    check_candidates(int'(case_results[2]));
    check_results(case_results[0], case_results[1], case_results[2]);
    check_value($sformatf("%s beats taken", case_name), u_source.taken, case_periods * BEATS_PER_PERIOD);
  endtask

  task automatic run_search(input longint limit);
    write_config();
    start_search();
    wait_irq(case_name, limit);
    end_search(RESULT_COMPLETE, 0, IRQ_DONE);
    check_complete();
  endtask

  // BIST CONTROLLER
  // The bus drives on the falling edge of clk_core. An access driven before edge n is sampled at n.
  logic [63:0] block [0:1023];
  logic [63:0] dout_last;
  bit          dout_known;

  task automatic bist_on();
    @(negedge clk_core);
    bist_en = 1'b1;
    dout_known = 1'b0;
  endtask

  task automatic bist_off();
    @(negedge clk_core);
    bist_en = 1'b0;
  endtask

  task automatic bist_drive_write(input logic [3:0] select, input logic [9:0] address, input logic [63:0] data,
                                  input logic [63:0] mask = '1);
    bist_sel = select;
    bist_addr = address;
    bist_din = data;
    bist_bm = mask;
    bist_men = 1'b1;
    bist_wen = 1'b1;
    bist_ren = 1'b0;
  endtask

  task automatic bist_idle();
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_din = ~bist_din;
    bist_addr = ~bist_addr;
  endtask

  task automatic bist_write(input logic [3:0] select, input logic [9:0] address, input logic [63:0] data,
                            input logic [63:0] mask = '1);
    @(negedge clk_core);
    bist_drive_write(select, address, data, mask);
    @(negedge clk_core);
    bist_idle();
  endtask

  // The word of the previous read must still be on bist_dout one edge before the new one is due.
  task automatic bist_read(input logic [3:0] select, input logic [9:0] address, output logic [63:0] data);
    @(negedge clk_core);
    bist_sel = select;
    bist_addr = address;
    bist_men = 1'b1;
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    @(negedge clk_core);
    bist_men = 1'b0;
    bist_ren = 1'b0;
    bist_sel = ~select;
    bist_addr = ~address;
    repeat (4) @(negedge clk_core);
    if (dout_known && bist_dout !== dout_last)
      fail($sformatf("bist_dout %h changed before edge n+5 of a read of port %0d, previous read %h",
                     bist_dout, select, dout_last));
    @(negedge clk_core);
    data = bist_dout;
    dout_last = data;
    dout_known = 1'b1;
  endtask

  task automatic bist_check(input string what, input logic [3:0] select, input logic [9:0] address,
                            input logic [63:0] expected);
    logic [63:0] value;
    bist_read(select, address, value);
    check_value($sformatf("%s port %0d word %03h", what, select, address), value, expected);
  endtask

  // One read a cycle over a whole macro port, each word taken at edge n+5 of its read.
  task automatic bist_read_block(input logic [3:0] select);
    for (int j = 0; j < 1024 + 6; j++) begin
      @(negedge clk_core);
      if (j >= 6)
        block[j - 6] = bist_dout;
      if (j < 1024) begin
        bist_sel = select;
        bist_addr = j[9:0];
        bist_men = 1'b1;
        bist_ren = 1'b1;
        bist_wen = 1'b0;
      end else begin
        bist_men = 1'b0;
        bist_ren = 1'b0;
      end
    end
    dout_last = block[1023];
    dout_known = 1'b1;
  endtask

  task automatic check_grid();
    int errors;
    errors = 0;
    for (int bank = 0; bank < 2; bank++) begin
      bist_read_block(4'd7 + 4'(bank));
      for (int a = 0; a < 1024; a++) begin
        if (block[a] !== case_grid[2 * a + bank]) begin
          errors++;
          if (errors <= 4)
            $display("grid delay %0d: %h, expected %h", 2 * a + bank, block[a], case_grid[2 * a + bank]);
        end
      end
    end
    check_value($sformatf("%s grid words differing", case_name), errors, 0);
  endtask

  task automatic check_corr();
    int errors;
    errors = 0;
    for (int bank = 0; bank < 2; bank++) begin
      bist_read_block(4'd5 + 4'(bank));
      for (int a = 0; a < 1024; a++) begin
        if (block[a] !== case_corr[1024 * bank + a]) begin
          errors++;
          if (errors <= 4)
            $display("correlation delay %0d: %h, expected %h", 1024 * bank + a, block[a], case_corr[1024 * bank + a]);
        end
      end
    end
    check_value($sformatf("%s correlation words differing", case_name), errors, 0);
  endtask

  task automatic check_code();
    int errors;
    errors = 0;
    bist_read_block(4'd4);
    for (int a = 0; a < 1024; a++) begin
      if (block[a] !== case_code[a]) begin
        errors++;
        if (errors <= 4)
          $display("code word %0d: %h, expected %h", a, block[a], case_code[a]);
      end
    end
    check_value($sformatf("%s code words differing", case_name), errors, 0);
  endtask

  // RESETS
  task automatic reset_all();
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    #1.0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    saturated_shown = 1'b0;
    wait_fab(4);
    checks_on = 1'b1;
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    begin
      logic [31:0] status;
      poll_status("core out of reset", CORE_RESET, 32'h0, 200, status);
    end
  endtask

  // Asserted between edges, as the reset comes from outside with no relation to clk_core.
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
    saturated_shown = 1'b0;
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    string  names [0:3];
    longint first_start;
    longint last_done;
    int     passes;
    names = '{"prn07_strong", "prn19_weak", "prn03_absent", "prn28_mid"};
    passes = 0;
    first_start = 0;
    last_done = 0;
    write_register(REG_IRQ_ENABLE, IRQ_DONE);

    for (int k = 0; k < 4; k++) begin
      load_case(names[k]);
      write_config();
      start_search();
      if (k == 0)
        first_start = core_cycles;
      wait_irq(case_name, PERIOD_CYCLES);
      last_done = core_cycles;
      passes += case_periods;
      end_search(RESULT_COMPLETE, 0, IRQ_DONE);
      check_complete();
    end

    $display("FIGURE cycles_per_pass %0d", (last_done - first_start) / passes);
  endtask

  // TEST: SIXTEEN PERIODS
  task automatic test_sixteen();
    load_case("prn11_sixteen");
    load_memories();
    write_register(REG_IRQ_ENABLE, IRQ_DONE);
    run_search(case_periods * PERIOD_CYCLES);

    bist_on();
    check_grid();
    check_corr();
    check_code();
    bist_off();
  endtask

  // TEST: STALLS
  task automatic test_stalls();
    if (seed % 2 == 1) begin
      load_case("prn13_bright");
    end else begin
      load_case("prn28_mid");
      set_threshold_factor(8'd0);
    end
    u_source.set_gaps(40, seed);
    u_sink.set_random(35, seed);
    write_register(REG_IRQ_ENABLE, IRQ_DONE);
    run_search(3 * PERIOD_CYCLES);
    $display("%0d sample gaps while smp_ready was high, %0d cycles of a candidate held", u_source.gaps, u_sink.waits);
    if (u_source.gaps == 0 || (case_results[2] != 0 && u_sink.waits == 0))
      fail("the random gaps never met smp_ready or cand_valid");
  endtask

  // TEST: SATURATION
  // GRID_SATURATED is read once the first period has passed the grid, and must still show the last COMPLETE search.
  task automatic start_to_second_period();
    logic [31:0] status;
    write_config();
    start_search();
    wait (u_source.taken >= BEATS_PER_PERIOD + 100);
    read_register(REG_STATUS, status);
    check_value($sformatf("%s GRID_SATURATED in the second period", case_name), status & GRID_SATURATED,
                saturated_shown ? GRID_SATURATED : 32'h0);
  endtask

  task automatic abort_in_second_period();
    start_to_second_period();
    write_register(REG_ABORT, 32'h1);
    wait_irq({case_name, " aborted in the second period"}, 5000);
    end_search(RESULT_ABORTED, 0, IRQ_DONE);
    check_value($sformatf("%s beats taken before the ABORT", case_name), u_source.taken < 2 * BEATS_PER_PERIOD, 1'b1);
    u_source.restart();
  endtask

  task automatic test_saturation();
    string single_bin [0:5];
    single_bin = '{"prn24_power0", "prn25_power2", "prn26_power3", "prn31_sum0", "prn32_sum1", "prn04_sum2"};
    write_register(REG_IRQ_ENABLE, IRQ_DONE);

    // One bin power of exactly 65,535
    load_case("prn09_limit");
    run_search(PERIOD_CYCLES);

    // ABORT after a clipping period, flag clear
    load_case("prn05_fading");
    abort_in_second_period();

    // Clip in the first period only
    start_to_second_period();
    wait_irq(case_name, case_periods * PERIOD_CYCLES);
    end_search(RESULT_COMPLETE, 0, IRQ_DONE);
    check_complete();
    if (!saturated_shown)
      fail("prn05_fading leaves GRID_SATURATED clear, so the ABORTs below cannot show it kept");

    // ABORT after a clipping period, flag set
    u_source.restart();
    abort_in_second_period();

    // ABORT after a period with no clip, flag set
    load_case("prn22_summed");
    abort_in_second_period();

    // Clip in the last period only
    run_search(case_periods * PERIOD_CYCLES);

    // Cell sum of exactly 65,535
    load_case("prn30_limit");
    load_memories();
    run_search(case_periods * PERIOD_CYCLES);
    bist_on();
    check_grid();
    bist_off();

    // One clipping bin at a time
    foreach (single_bin[i]) begin
      load_case(single_bin[i]);
      run_search(case_periods * PERIOD_CYCLES);
    end
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] kept [0:3];
    logic [11:0] unused_offsets [0:4];
    unused_offsets = '{12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};

    // Reset values
    check_register("ID", REG_ID, ID_VALUE);
    check_register("STATUS after reset", REG_STATUS, 32'h0);
    check_register("IRQ_STATUS after reset", REG_IRQ_STATUS, 32'h0);
    check_register("IRQ_ENABLE after reset", REG_IRQ_ENABLE, 32'h0);
    check_value("irq after reset", irq, 1'b0);

    // Read-only registers
    write_register(REG_ID, 32'hffff_ffff);
    check_register("ID after write", REG_ID, ID_VALUE);
    write_register(REG_STATUS, 32'hffff_ffff);
    check_register("STATUS after write", REG_STATUS, 32'h0);
    read_register(REG_NOISE_SUM, kept[0]);
    read_register(REG_THRESHOLD, kept[1]);
    read_register(REG_CANDIDATES, kept[2]);
    write_register(REG_NOISE_SUM, ~kept[0]);
    write_register(REG_THRESHOLD, ~kept[1]);
    write_register(REG_CANDIDATES, ~kept[2]);
    check_results(kept[0], kept[1], kept[2]);

    // Address phases for no transfer
    ahb_ignored(REG_IRQ_ENABLE, 32'h3, 1'b0);
    ahb_ignored(REG_IRQ_ENABLE, 32'h3, 1'b1);
    ahb_ignored(REG_START, 32'h1, 1'b0);
    ahb_ignored(REG_START, 32'h1, 1'b1);
    wait_fab(20);
    check_register("IRQ_ENABLE after ignored writes", REG_IRQ_ENABLE, 32'h0);
    check_register("STATUS after ignored STARTs", REG_STATUS, 32'h0);

    // Unused offsets
    foreach (unused_offsets[i]) begin
      write_register(unused_offsets[i], 32'hffff_ffff);
      check_register($sformatf("offset %03h", unused_offsets[i]), unused_offsets[i], 32'h0);
    end

    // Configuration fields
    for (int i = 0; i < 6; i++) begin
      write_register(CONFIG_OFFSET[i], 32'hffff_ffff);
      check_register({CONFIG_NAME[i], " all ones"}, CONFIG_OFFSET[i], CONFIG_MASK[i]);
      write_register(CONFIG_OFFSET[i], 32'h0);
      check_register({CONFIG_NAME[i], " zero"}, CONFIG_OFFSET[i], 32'h0);
      write_register(CONFIG_OFFSET[i], 32'h5a5a_a5a5);
      check_register({CONFIG_NAME[i], " pattern"}, CONFIG_OFFSET[i], 32'h5a5a_a5a5 & CONFIG_MASK[i]);
    end

    // Interrupt registers
    write_register(REG_IRQ_ENABLE, 32'hffff_ffff);
    check_register("IRQ_ENABLE all ones", REG_IRQ_ENABLE, 32'h3);
    write_register(REG_IRQ_ENABLE, 32'h0);
    write_register(REG_IRQ_STATUS, 32'hffff_ffff);
    check_register("IRQ_STATUS after writing ones", REG_IRQ_STATUS, 32'h0);

    // Size and alignment
    load_case("prn03_absent");
    write_config();
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        write_register(REG_PRN, 32'h2a, 1'b1, 3'(size));
        read_register(REG_PRN, value, 1'b1, 3'(size));
        write_register(REG_START, 32'h1, 1'b1, 3'(size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      write_register(REG_PRN + 12'(offset), 32'h2a, 1'b1);
      read_register(REG_PRN + 12'(offset), value, 1'b1);
      write_register(REG_START + 12'(offset), 32'h1, 1'b1);
      read_register(REG_ID + 12'(offset), value, 1'b1);
    end
    read_register(12'h101, value, 1'b1, 3'd2);
    read_register(12'h100, value, 1'b1, 3'd0);
    check_config("after refused transfers");
    check_register("STATUS after refused STARTs", REG_STATUS, 32'h0);

    // START arguments
    write_register(REG_PRN, 32'd0);
    start_search(1'b1);
    write_register(REG_PRN, 32'd33);
    start_search(1'b1);
    write_register(REG_PRN, 32'd63);
    start_search(1'b1);
    write_register(REG_PRN, case_config[0]);
    write_register(REG_PERIODS, 32'd0);
    start_search(1'b1);
    write_register(REG_PERIODS, 32'd17);
    start_search(1'b1);
    write_register(REG_PERIODS, 32'd31);
    start_search(1'b1);
    write_register(REG_PERIODS, case_config[3]);
    wait_fab(20);
    check_register("STATUS after refused arguments", REG_STATUS, 32'h0);
    check_register("IRQ_STATUS after refused arguments", REG_IRQ_STATUS, 32'h0);

    // Limits of PRN and PERIODS
    write_register(REG_PRN, 32'd32);
    write_register(REG_PERIODS, 32'd16);
    start_search();
    check_register("STATUS with PRN 32", REG_STATUS, BUSY);
    write_register(REG_ABORT, 32'h1);
    poll_status("PRN 32 aborted", BUSY, 32'h0, 20000, status);
    end_search(RESULT_ABORTED, 0, IRQ_DONE);
    write_register(REG_PRN, 32'd1);
    write_register(REG_PERIODS, 32'd1);
    start_search();
    check_register("STATUS with PRN 1", REG_STATUS, status_word(RESULT_ABORTED, BUSY));
    write_register(REG_ABORT, 32'h1);
    poll_status("PRN 1 aborted", BUSY, 32'h0, 20000, status);
    end_search(RESULT_ABORTED, 0, IRQ_DONE);

    // Busy engine
    write_config();
    start_search();
    check_register("STATUS in the cycle after START", REG_STATUS, status_word(RESULT_ABORTED, BUSY));
    write_register(REG_START, 32'h1, 1'b1);
    for (int i = 0; i < 6; i++)
      write_register(CONFIG_OFFSET[i], ~case_config[i], 1'b1);
    check_config("after writes while busy");
    write_register(REG_IRQ_ENABLE, 32'h0);
    write_register(REG_ABORT, 32'h1);
    poll_status("abort while busy", BUSY, 32'h0, 20000, status);
    check_value("STATUS after ABORT", status, status_word(RESULT_ABORTED, 0));
    check_register("IRQ_STATUS after ABORT", REG_IRQ_STATUS, IRQ_DONE);
    check_value("irq with IRQ_ENABLE 0", irq, 1'b0);
    search_open = 1'b0;

    // irq against IRQ_ENABLE
    write_register(REG_IRQ_ENABLE, IRQ_LOST);
    wait_fab(2);
    check_value("irq with only LOST enabled", irq, 1'b0);
    write_register(REG_IRQ_ENABLE, IRQ_DONE);
    @(negedge clk_fab);
    check_value("irq in the cycle of the IRQ_ENABLE write", irq, 1'b0);
    @(negedge clk_fab);
    check_value("irq one cycle after IRQ_ENABLE", irq, 1'b1);
    write_register(REG_IRQ_STATUS, IRQ_LOST);
    check_register("IRQ_STATUS after clearing LOST only", REG_IRQ_STATUS, IRQ_DONE);
    check_value("irq with DONE still set", irq, 1'b1);
    write_register(REG_IRQ_STATUS, IRQ_DONE);
    @(negedge clk_fab);
    check_value("irq in the cycle of the clear", irq, 1'b1);
    @(negedge clk_fab);
    check_value("irq one cycle after the clear", irq, 1'b0);
    check_register("IRQ_STATUS after clear", REG_IRQ_STATUS, 32'h0);

    // ABORT while idle
    write_register(REG_ABORT, 32'h1);
    wait_fab(20);
    check_register("STATUS after idle ABORT", REG_STATUS, status_word(RESULT_ABORTED, 0));
    check_register("IRQ_STATUS after idle ABORT", REG_IRQ_STATUS, 32'h0);

    // First cycle after rst_fab_n: write
    assert_fab_reset();
    wait_fab(3);
    write_register(REG_IRQ_ENABLE, 32'h3, 1'b0, 3'd2, 1'b1);
    check_register("IRQ_ENABLE written in the first cycle after rst_fab_n", REG_IRQ_ENABLE, 32'h3);
    check_register("STATUS after rst_fab_n", REG_STATUS, 32'h0);
    check_register("IRQ_STATUS after rst_fab_n", REG_IRQ_STATUS, 32'h0);
    check_config("after rst_fab_n");

    // First cycle after rst_fab_n: read
    assert_fab_reset();
    wait_fab(3);
    read_register(REG_ID, value, 1'b0, 3'd2, 1'b1);
    check_value("ID read in the first cycle after rst_fab_n", value, ID_VALUE);

    // First cycle after rst_fab_n: START
    assert_fab_reset();
    wait_fab(3);
    start_search(1'b0, 1'b1);
    check_register("STATUS after START in the first cycle after rst_fab_n", REG_STATUS, BUSY);
    write_register(REG_ABORT, 32'h1);
    poll_status("abort after rst_fab_n", BUSY, 32'h0, 20000, status);
    end_search(RESULT_ABORTED, 0, IRQ_DONE);
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    logic [31:0] status;

    // Clipping search ahead of the lost ones
    load_case("prn05_fading");
    write_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_LOST);
    run_search(case_periods * PERIOD_CYCLES);
    if (!saturated_shown)
      fail("prn05_fading leaves GRID_SATURATED clear, so the lost searches cannot show it kept");

    // Reset in mid-pass
    load_case("prn07_strong");
    write_config();
    start_search();
    wait (u_source.taken >= 700);
    wait_core(3000);
    assert_core_reset();
    poll_status("search lost to reset", 32'hffff_ffff, status_word(RESULT_LOST_TO_RESET, CORE_RESET), 2000, status);
    check_value("STATUS in core reset", status, status_word(RESULT_LOST_TO_RESET, CORE_RESET));
    check_register("IRQ_STATUS after lost search", REG_IRQ_STATUS, IRQ_DONE | IRQ_LOST);
    check_value("irq after lost search", irq, 1'b1);
    start_search(1'b1);
    check_register("STATUS after START in core reset", REG_STATUS, status_word(RESULT_LOST_TO_RESET, CORE_RESET));
    write_register(REG_IRQ_STATUS, IRQ_DONE | IRQ_LOST);
    check_register("IRQ_STATUS after clear", REG_IRQ_STATUS, 32'h0);

    // Release with a beat on offer
    u_source.restart();
    release_core_reset();
    poll_status("core out of reset", CORE_RESET, 32'h0, 2000, status);
    check_value("STATUS after core reset", status, status_word(RESULT_LOST_TO_RESET, 0));

    // START one fab cycle ahead of rst_core_n
    start_search();
    @(posedge clk_fab);
    #1.0;
    rst_core_n = 1'b0;
    search_open = 1'b0;
    poll_status("START lost to reset", 32'hffff_ffff, status_word(RESULT_LOST_TO_RESET, CORE_RESET), 2000, status);
    check_register("IRQ_STATUS after START lost to reset", REG_IRQ_STATUS, IRQ_DONE | IRQ_LOST);
    write_register(REG_IRQ_STATUS, IRQ_DONE | IRQ_LOST);
    release_core_reset();
    poll_status("core out of reset", CORE_RESET, 32'h0, 2000, status);
    for (int i = 0; i < 20; i++)
      check_register("STATUS after release, no search", REG_STATUS, status_word(RESULT_LOST_TO_RESET, 0));
    check_register("IRQ_STATUS after release", REG_IRQ_STATUS, 32'h0);
    check_value("beats taken with no search", u_source.taken, 0);

    // Idle reset, then START as early as allowed
    assert_core_reset();
    wait_fab(4);
    check_register("STATUS in idle core reset", REG_STATUS, status_word(RESULT_LOST_TO_RESET, CORE_RESET));
    check_register("IRQ_STATUS in idle core reset", REG_IRQ_STATUS, 32'h0);
    release_core_reset();
    poll_status("core out of reset", CORE_RESET, 32'h0, 2000, status);
    check_value("beats taken before START", u_source.taken, 0);
    start_search();
    wait_irq(case_name, PERIOD_CYCLES);
    end_search(RESULT_COMPLETE, 0, IRQ_DONE);
    check_complete();
  endtask

  // TEST: FAB RESET
  task automatic test_fab_reset();
    logic [31:0] status;
    bit          error;

    // Configuration write overlapping START
    load_case("prn22_summed");
    write_register(REG_IRQ_ENABLE, IRQ_DONE);
    write_config();
    start_then_write(REG_PRN, case_config[0] ^ 32'h1, error);
    check_value("PRN write overlapping START refused", error, 1'b1);
    write_register(REG_CARRIER_STEP, ~case_config[1], 1'b1);
    write_register(REG_PRN, case_config[0] ^ 32'h1, 1'b1);
    check_config("after writes behind START");

    // Reset in mid-search
    wait (u_source.taken >= 1000);
    wait_core(2000);
    assert_fab_reset();
    wait_fab(3);
    start_search(1'b1, 1'b1);
    search_open = 1'b1;
    check_register("STATUS after rst_fab_n", REG_STATUS, BUSY);
    check_register("IRQ_STATUS after rst_fab_n", REG_IRQ_STATUS, 32'h0);
    check_register("IRQ_ENABLE after rst_fab_n", REG_IRQ_ENABLE, 32'h0);
    check_config("after rst_fab_n");
    write_register(REG_PRN, case_config[0] ^ 32'h1, 1'b1);
    check_register("PRN after write while busy", REG_PRN, case_config[0]);

    // Done reported after the reset
    wait_fab(10);
    check_value("irq with IRQ_ENABLE cleared", irq, 1'b0);
    write_register(REG_IRQ_ENABLE, IRQ_DONE);
    wait_irq(case_name, case_periods * PERIOD_CYCLES);
    end_search(RESULT_COMPLETE, 0, IRQ_DONE);
    check_complete();
    if (!saturated_shown)
      fail("prn22_summed leaves GRID_SATURATED clear, so no reset can be seen to clear it");

    // Idle reset after a clipping search
    assert_fab_reset();
    wait_fab(3);
    read_register(REG_STATUS, status, 1'b0, 3'd2, 1'b1);
    check_value("STATUS in the first cycle after rst_fab_n", status, 32'h0);
    check_register("STATUS after idle rst_fab_n", REG_STATUS, 32'h0);

    // Reset while the request crosses
    // rst_fab_n asserts half a clk_fab cycle after the START, while the
    // request is still in the core's synchronizer, so the core copies the
    // configuration during the reset. The search must still run as written.
    load_case("prn19_weak");
    write_config();
    start_search();
    assert_fab_reset();
    wait_fab(3);
    write_register(REG_IRQ_ENABLE, IRQ_DONE, 1'b0, 3'd2, 1'b1);
    check_register("STATUS after rst_fab_n behind START", REG_STATUS, BUSY);
    check_config("after rst_fab_n behind START");
    wait_irq(case_name, PERIOD_CYCLES);
    end_search(RESULT_COMPLETE, 0, IRQ_DONE);
    check_complete();
  endtask

  // TEST: ABORT
  task automatic test_abort();
    logic [31:0] kept [0:3];

    // Abort during the code build
    load_case("prn07_strong");
    write_register(REG_IRQ_ENABLE, IRQ_DONE);
    write_config();
    start_search();
    wait_core(3000);
    write_register(REG_ABORT, 32'h1);
    wait_irq("abort in code build", 5000);
    end_search(RESULT_ABORTED, 0, IRQ_DONE);
    check_value("beats taken during code build", u_source.taken, 0);

    // Same PRN after it
    u_source.restart();
    run_search(PERIOD_CYCLES);
    kept = case_results;

    // Abort in mid-pass
    load_case("prn07_again");
    write_config();
    start_search();
    wait (u_source.taken >= 1100);
    wait_core(3000);
    write_register(REG_ABORT, 32'h1);
    wait_irq("abort in mid-pass", 5000);
    end_search(RESULT_ABORTED, 0, IRQ_DONE);
    check_value("beats taken short of the period", u_source.taken < BEATS_PER_PERIOD, 1'b1);
    check_results(kept[0], kept[1], kept[2]);

    // Stored code after it
    u_source.restart();
    run_search(PERIOD_CYCLES);
    kept = case_results;

    // Abort with a candidate waiting on the port
    load_case("prn07_strong");
    if (case_results[2] == 0)
      fail("prn07_strong sends no candidate, so no abort can meet one");
    u_sink.hold();
    write_config();
    start_search();
    wait (cand_valid === 1'b1);
    wait_core(20);
    write_register(REG_ABORT, 32'h1);
    wait_fab(10);
    check_value("cand_valid after ABORT", cand_valid, 1'b1);
    check_value("cand_data after ABORT", cand_data, case_list[0]);
    check_register("STATUS with a candidate waiting", REG_STATUS, status_word(RESULT_COMPLETE, BUSY));
    u_sink.always_ready();
    wait_irq("abort in candidate sending", 5000);
    end_search(RESULT_ABORTED, 0, IRQ_DONE);
    check_candidates(1);
    check_results(kept[0], kept[1], kept[2]);

    // New PRN after it
    load_case("prn28_mid");
    run_search(PERIOD_CYCLES);
  endtask

  // TEST: BIST
  function automatic logic [63:0] bist_pattern(input int macro, input logic [9:0] address);
    return {16'hc0de ^ 16'(macro * 16'h1111), 6'd0, address, 22'h2a_aaaa ^ 22'(macro * 7), address};
  endfunction

  // Ports 0 to 3 are the two ports of the two frame macros, which return 32 bits.
  function automatic int port_macro(input int port);
    return port < 4 ? port / 2 : port - 2;
  endfunction

  function automatic logic [63:0] port_view(input int port, input logic [63:0] word);
    return port < 4 ? {32'h0, word[31:0]} : word;
  endfunction

  task automatic test_bist();
    logic [31:0] status;
    logic [63:0] mask;
    logic [3:0]  write_port [0:6];
    logic [3:0]  other_port [0:6];
    logic [9:0]  addresses [0:3];
    logic [31:0] kept [0:3];
    bit          error;
    write_port = '{4'd0, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8};
    other_port = '{4'd1, 4'd2, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8};
    addresses = '{10'h000, 10'h3ff, 10'h155, 10'h2aa};
    mask = 64'h0f0f_00ff_ff00_f0f0;
    write_register(REG_IRQ_ENABLE, IRQ_DONE);

    // Every macro port
    bist_on();
    foreach (addresses[a])
      for (int m = 0; m < 7; m++)
        bist_write(write_port[m], addresses[a], bist_pattern(m, addresses[a]));
    foreach (addresses[a])
      for (int port = 0; port < 9; port++)
        bist_check("pattern", 4'(port), addresses[a], port_view(port, bist_pattern(port_macro(port), addresses[a])));

    // Bit masks
    for (int m = 0; m < 7; m++)
      bist_write(other_port[m], 10'h155, ~bist_pattern(m, 10'h155), mask);
    for (int port = 0; port < 9; port++)
      bist_check("masked", 4'(port), 10'h155, port_view(port, bist_pattern(port_macro(port), 10'h155) ^ mask));

    // Selects with no port
    for (int select = 9; select < 16; select++)
      bist_write(4'(select), 10'h2aa, 64'h0);
    for (int port = 0; port < 9; port++)
      bist_check("after unused selects", 4'(port), 10'h2aa, port_view(port, bist_pattern(port_macro(port), 10'h2aa)));

    // Accesses at the edges of bist_en
    bist_write(4'd5, 10'h100, 64'h1111_2222_3333_4444);
    bist_write(4'd5, 10'h101, 64'h5555_6666_7777_8888);
    bist_write(4'd5, 10'h102, 64'h9999_aaaa_bbbb_cccc);
    bist_off();
    wait_core(4);
    @(negedge clk_core);
    bist_en = 1'b1;
    bist_drive_write(4'd5, 10'h100, 64'hdead_0000_0000_0100);
    @(negedge clk_core);
    bist_idle();
    wait_core(4);
    @(negedge clk_core);
    bist_drive_write(4'd5, 10'h101, 64'hdead_0000_0000_0101);
    @(negedge clk_core);
    bist_idle();
    bist_en = 1'b0;
    wait_core(4);
    bist_on();
    wait_core(4);
    @(negedge clk_core);
    bist_en = 1'b0;
    bist_drive_write(4'd5, 10'h102, 64'hdead_0000_0000_0102);
    @(negedge clk_core);
    bist_idle();
    wait_core(4);
    bist_on();
    bist_check("write as bist_en rose", 4'd5, 10'h100, 64'h1111_2222_3333_4444);
    bist_check("write in the last bist_en cycle", 4'd5, 10'h101, 64'h5555_6666_7777_8888);
    bist_check("write as bist_en fell", 4'd5, 10'h102, 64'h9999_aaaa_bbbb_cccc);

    // Writes during scan shift
    bist_write(4'd4, 10'h010, 64'h0123_4567_89ab_cdef);
    bist_write(4'd0, 10'h010, 64'h0000_0000_1357_9bdf);
    wait_core(4);
    @(negedge clk_core);
    scan_en = 1'b1;
    wait_core(2);
    bist_write(4'd4, 10'h010, 64'hfedc_ba98_7654_3210);
    bist_write(4'd0, 10'h010, 64'h0000_0000_2468_ace0);
    wait_core(2);
    @(negedge clk_core);
    scan_en = 1'b0;

    // In the scan netlist scan_en also shifts every flip-flop, so both
    // domains are reset before the memories are read back. The macros keep
    // their words, because shifting holds their enables low.
    assert_core_reset();
    assert_fab_reset();
    wait_core(4);
    release_core_reset();
    write_register(REG_IRQ_ENABLE, IRQ_DONE, 1'b0, 3'd2, 1'b1);
    wait_core(4);
    dout_known = 1'b0;
    bist_check("write with scan_en high", 4'd4, 10'h010, 64'h0123_4567_89ab_cdef);
    bist_check("write with scan_en high", 4'd1, 10'h010, 64'h0000_0000_1357_9bdf);
    bist_off();

    // PRN 7 and the memories it leaves
    poll_status("BIST released", BIST_ACTIVE, 32'h0, 2000, status);
    load_case("prn07_strong");
    load_memories();
    run_search(PERIOD_CYCLES);
    bist_on();
    check_code();
    check_corr();
    check_grid();

    // Code memory overwritten between two PRN 7 searches
    for (int a = 0; a < 1024; a++)
      bist_write(4'd4, 10'(a), ~case_code[a]);
    bist_off();
    poll_status("BIST released", BIST_ACTIVE, 32'h0, 2000, status);
    load_case("prn07_again");
    run_search(PERIOD_CYCLES);

    // bist_en in mid-search, after a clipping period
    kept = case_results;
    load_case("prn05_fading");
    write_config();
    start_search();
    wait (u_source.taken >= BEATS_PER_PERIOD + 100);
    wait_core(2000);
    @(negedge clk_core);
    bist_en = 1'b1;
    dout_known = 1'b0;
    wait_irq("bist_en in mid-search", 5000);
    poll_status("BIST seen", BIST_ACTIVE, BIST_ACTIVE, 200, status);
    end_search(RESULT_BIST_ABORTED, BIST_ACTIVE, IRQ_DONE);
    check_results(kept[0], kept[1], kept[2]);
    write_register(REG_CARRIER_STEP, ~case_config[1]);
    check_register("CARRIER_STEP written after BIST abort", REG_CARRIER_STEP, ~case_config[1]);
    write_register(REG_CARRIER_STEP, case_config[1]);
    start_search(1'b1);
    check_register("STATUS after START in BIST", REG_STATUS, status_word(RESULT_BIST_ABORTED, BIST_ACTIVE));
    check_register("IRQ_STATUS after START in BIST", REG_IRQ_STATUS, 32'h0);
    bist_off();
    poll_status("BIST released", 32'hffff_ffff, status_word(RESULT_BIST_ABORTED, 0), 2000, status);

    // START as bist_en rises
    u_source.restart();
    @(negedge clk_core);
    bist_en = 1'b1;
    dout_known = 1'b0;
    search_open = 1'b1;
    begin
      logic [31:0] unused;
      ahb_transfer(1'b1, REG_START, 32'h1, 3'd2, 1'b0, unused, error);
    end
    if (error) begin
      $display("START as bist_en rose: ERROR");
      search_open = 1'b0;
      check_register("IRQ_STATUS after refused START", REG_IRQ_STATUS, 32'h0);
    end else begin
      $display("START as bist_en rose: OKAY");
      wait_irq("START as bist_en rose", 2000);
      end_search(RESULT_BIST_ABORTED, BIST_ACTIVE, IRQ_DONE);
    end
    check_value("beats taken by START in BIST", u_source.taken, 0);
    bist_off();
    poll_status("BIST released", BIST_ACTIVE, 32'h0, 2000, status);

    // BIST access in the first allowed cycle after rst_core_n
    // The write at the third edge must be dropped and the one at the fourth
    // taken, so the reset release is pinned to its documented edge.
    bist_on();
    bist_write(4'd7, 10'h0ab, 64'h0bad_0bad_0bad_0bad);
    bist_write(4'd7, 10'h0ac, 64'h0bad_0bad_0bad_0bad);
    bist_off();
    wait_core(3);
    assert_core_reset();
    wait_core(4);
    @(negedge clk_core);
    bist_en = 1'b1;
    dout_known = 1'b0;
    release_core_reset();
    wait_core(1);
    bist_write(4'd7, 10'h0ac, 64'hdead_dead_dead_dead);
    bist_write(4'd7, 10'h0ab, 64'h600d_600d_600d_600d);
    bist_check("write at the fourth edge after rst_core_n", 4'd7, 10'h0ab, 64'h600d_600d_600d_600d);
    bist_check("write at the third edge after rst_core_n", 4'd7, 10'h0ac, 64'h0bad_0bad_0bad_0bad);
    bist_off();
    poll_status("core and BIST released", CORE_RESET | BIST_ACTIVE, 32'h0, 2000, status);
  endtask

  // MAIN
  initial begin
    smp_valid = 1'b0;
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
    transfers = 0;
    checks_on = 1'b0;
    search_open = 1'b0;
    saturated_shown = 1'b0;
    dout_known = 1'b0;
    dout_last = 64'h0;
    core_reset_seen = 1'b0;
    fab_reset_seen = 1'b0;
    shifted = 1'b0;
    u_source.enabled = 1'b1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    keep_going = $test$plusargs("keep_going");
    $display("test %s, seed %0d", test_name, seed);

    case (test_name)
      "workload": watchdog_cycles = 5 * PERIOD_CYCLES;
      "sixteen": watchdog_cycles = 18 * PERIOD_CYCLES;
      "stalls": watchdog_cycles = 2 * PERIOD_CYCLES;
      "saturation": watchdog_cycles = 18 * PERIOD_CYCLES;
      "registers": watchdog_cycles = PERIOD_CYCLES;
      "core_reset": watchdog_cycles = 4 * PERIOD_CYCLES;
      "fab_reset": watchdog_cycles = 4 * PERIOD_CYCLES;
      "abort": watchdog_cycles = 5 * PERIOD_CYCLES;
      "bist": watchdog_cycles = 5 * PERIOD_CYCLES;
      default: watchdog_cycles = PERIOD_CYCLES;
    endcase

    reset_all();

    case (test_name)
      "workload": test_workload();
      "sixteen": test_sixteen();
      "stalls": test_stalls();
      "saturation": test_saturation();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "abort": test_abort();
      "bist": test_bist();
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
