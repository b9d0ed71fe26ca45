// Results crossing into clk_fab at the done edge, and rst_core_n around the end of a search.
module result_crossing_tb;
  import acq_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_START = 12'h004;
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

  localparam int      BEATS_PER_PERIOD = 2048;
  localparam longint  PERIOD_CYCLES = 130000;      // watchdog allowance for each one-period search
  localparam int      RESET_CYCLES = 6;            // rst_core_n stays low for six clk_core cycles
  localparam int      MAX_FAILURES = 40;
  localparam realtime EDGE_MARGIN = 1.0;           // closest a planned moment comes to a rising edge
  localparam realtime FAB_PERIOD = 20.0;

  // The three searches. CLEAN does not clip and CLIP does, so their GRID_SATURATED differ; CLIP's values come
  // from an undisturbed run of it. POWER is a clipping case whose values the model gives. CLIP is prn07_strong
  // four times up the grid's scale: its peak cells clip, and with THRESHOLD_FACTOR 32 all eight list entries
  // stay above the threshold. At GRID_SHIFT 32 nearly every cell clips and none is above it.
  localparam int K_CLEAN = 0;
  localparam int K_CLIP = 1;
  localparam int K_POWER = 2;
  localparam logic [31:0] CLIP_GRID_SHIFT = 32'd40;
  localparam logic [31:0] CLIP_FACTOR = 32'd32;

  // Where rst_core_n falls. Edge t takes the last candidate, the core's busy falls at t + 3, and edge h is the
  // third clk_fab edge after the busy fall.
  localparam int P_NONE = 0;
  localparam int P_T05 = 1;                        // between t and t + 1: lost
  localparam int P_T15 = 2;                        // between t + 1 and t + 2: lost
  localparam int P_T25 = 3;                        // between t + 2 and t + 3
  localparam int P_FALL = 4;                       // between t + 3 and the next clk_fab edge
  localparam int P_F1 = 5;                         // middle of the first clk_fab cycle after the busy fall
  localparam int P_F2 = 6;                         // middle of the second, which ends at h
  localparam int P_HM = 7;                         // just before h
  localparam int P_HP = 8;                         // just after h
  localparam int P_H10 = 9;                        // 10 ns after h
  localparam int P_H30 = 10;                       // middle of the cycle from h + 1 to h + 2
  localparam int P_POLL = 11;                      // no reset; STATUS read every clk_fab cycle up to the done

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
  // clk_fab rises 13.3 ns in and every 20 ns; clk_core drifts against it by about 8 ps every 100 ns, so the
  // bench places each START where the end of the search keeps its edges apart.
  real core_period_ns;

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
      #(FAB_PERIOD / 2.0);
      clk_fab = ~clk_fab;
    end
  end

  // Rising edges are numbered from 1, as core_cycles and fab_cycles count them.
  longint  core_cycles;
  realtime core_edge;
  realtime core_step;
  realtime core_first;
  longint  fab_cycles;
  realtime fab_first;
  realtime fab_step;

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
  int     failures;
  int     checks;
  longint watchdog_cycles;
  int     searches;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s (clk_core cycle %0d, %0t)", message, core_cycles, $realtime);
    failures++;
    if (failures >= MAX_FAILURES) begin
      $display("%0d checks, %0d failed, %0d clk_core cycles", checks, failures, core_cycles);
      $display("BENCH FAIL %0d of %0d checks, stopped", failures, checks);
      $finish;
    end
  endfunction

  function automatic void check_value(input string what, input logic [63:0] value, input logic [63:0] expected);
    checks++;
    if (value !== expected)
      fail($sformatf("%s: %0h, expected %0h", what, value, expected));
  endfunction

  // SEARCHES
  string       kind_case [0:2];
  logic [31:0] kind_config [0:2][0:5];
  logic [31:0] kind_values [0:2][0:3];      // NOISE_SUM, THRESHOLD, CANDIDATES, GRID_SATURATED
  logic [47:0] kind_list [0:2][0:LIST_LEN-1];
  bit          values_known [0:2];          // NOISE_SUM and THRESHOLD
  bit          list_known [0:2];

  function automatic string case_path(input string name, input string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  task automatic load_kind(input int kind, input string name);
    logic [31:0] config_words [0:5];
    logic [31:0] result_words [0:3];
    logic [47:0] list_words [0:LIST_LEN-1];
    $readmemh(case_path(name, "config.hex"), config_words);
    $readmemh(case_path(name, "results.hex"), result_words);
    $readmemh(case_path(name, "list.hex"), list_words);
    kind_case[kind] = name;
    foreach (config_words[i])
      kind_config[kind][i] = config_words[i];
    foreach (result_words[i])
      kind_values[kind][i] = result_words[i];
    foreach (list_words[i])
      kind_list[kind][i] = list_words[i];
    values_known[kind] = 1'b1;
    list_known[kind] = 1'b1;
    if (config_words[3] != 32'd1)
      fail($sformatf("%s: PERIODS %0d, the bench runs one-period searches", name, config_words[3]));
  endtask

  function automatic string kind_name(input int kind);
    if (kind == K_CLIP)
      return $sformatf("%s at GRID_SHIFT %0d", kind_case[kind], CLIP_GRID_SHIFT);
    return kind_case[kind];
  endfunction

  function automatic int owed(input int kind);
    return int'(kind_values[kind][2]);
  endfunction

  // What the registers must show: the last result, and the values of the last search that ended COMPLETE
  logic [2:0]  shown_result;
  logic [31:0] shown_values [0:3];

  function automatic logic [31:0] status_word(input bit busy);
    return (busy ? BUSY : 32'h0) | (32'(shown_result) << 4) | (shown_values[3][0] ? GRID_SATURATED : 32'h0);
  endfunction

  // EDGE ARITHMETIC
  // Both clocks are strictly periodic, so an edge far ahead is placed exactly.
  initial begin
    core_cycles = 0;
    core_edge = 0.0;
    core_step = 0.0;
    core_first = 0.0;
    fab_cycles = 0;
    fab_first = 0.0;
    fab_step = 0.0;
  end

  always @(posedge clk_fab) begin
    fab_cycles = fab_cycles + 1;
    if (fab_cycles == 1)
      fab_first = $realtime;
    else if (fab_cycles == 2)
      fab_step = $realtime - fab_first;
  end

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

  function automatic bit clear_of_fab(input realtime moment);
    realtime offset;
    offset = moment - fab_time(fab_edge_after(moment) - 1);
    return offset >= EDGE_MARGIN && fab_step - offset >= EDGE_MARGIN;
  endfunction

  // Edge a of a START whose address phase ends at clk_fab edge fab_edge
  function automatic longint start_accepted(input longint fab_edge);
    return core_edge_after(fab_time(fab_edge)) + 2;
  endfunction

  // CANDIDATE MONITOR
  // cand_ready is high all through, so every candidate is taken at the edge after it is offered.
  int     search_kind;
  bit     search_open;
  int     taken;
  longint take_edge;        // edge of the last take
  longint first_offer_edge;

  always @(posedge clk_core) begin
    core_step = $realtime - core_edge;
    core_edge = $realtime;
    core_cycles = core_cycles + 1;
    if (core_cycles == 1)
      core_first = core_edge;
    if (rst_core_n === 1'b1 && cand_valid === 1'b1) begin
      if (first_offer_edge == 0)
        first_offer_edge = core_cycles;
      if (cand_ready !== 1'b1)
        fail("cand_ready low");
      else if (!search_open || taken >= owed(search_kind))
        fail($sformatf("candidate %h taken beyond the %0d the search owes", cand_data, owed(search_kind)));
      else begin
        if (list_known[search_kind])
          check_value($sformatf("%s candidate %0d", kind_name(search_kind), taken), cand_data,
                      kind_list[search_kind][taken]);
        else
          kind_list[search_kind][taken] = cand_data;
        taken++;
        take_edge = core_cycles;
      end
    end
    if (core_cycles > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %0d clk_core cycles in test %s, %0d candidates taken in search %0d",
               core_cycles, test_name, taken, searches);
      $finish;
    end
  end

  always @(negedge clk_fab) begin
    if (rst_fab_n === 1'b1 && $isunknown({ahb_hreadyout, ahb_hresp, irq}))
      fail("unknown level on hreadyout, hresp or irq");
  end

  // AHB-LITE MASTER
  // Inputs change on the falling edge of clk_fab. A transfer's address phase ends at the next rising edge.
  task automatic drive_address(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    ahb_hwdata = wdata;
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'hFFC;
  endtask

  // Called at a falling edge of clk_fab, after the address phase of a transfer to address
  task automatic take_response(input logic [11:0] address, output logic [31:0] rdata);
    rdata = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("response %b/%b at 0x%03h", ahb_hreadyout, ahb_hresp, address));
      if (ahb_hresp === 1'b1)
        @(negedge clk_fab);
    end
  endtask

  // One transfer whose address phase is the clk_fab cycle that follows the present falling edge
  task automatic transfer_now(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    drive_address(write, address, ~wdata);
    @(negedge clk_fab);
    drive_idle();
    ahb_hwdata = wdata;
    take_response(address, rdata);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    @(negedge clk_fab);
    transfer_now(1'b1, address, data, unused);
    checks++;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk_fab);
    transfer_now(1'b0, address, 32'h0, data);
    checks++;
  endtask

  task automatic check_register(input string what, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    check_value(what, value, expected);
  endtask

  task automatic poll_status(input string what, input logic [31:0] mask, input logic [31:0] expected,
                             input int limit);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_register(REG_STATUS, status);
      if ((status & mask) === expected)
        return;
    end
    fail($sformatf("STATUS %h not reaching %h under mask %h: %s", status, expected, mask, what));
  endtask

  // RESETS
  task automatic reset_all();
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    #1.0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    repeat (4) @(negedge clk_fab);
    rst_fab_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    poll_status("core out of reset", CORE_RESET, 32'h0, 20);
    shown_result = RESULT_NONE;
    shown_values = '{32'h0, 32'h0, 32'h0, 32'h0};
  endtask

  // PLACED START
  // edges from edge a to edge t in the last search, 0 before the first
  longint search_length;

  // The first clk_fab edge from fab_cycles + 2 on that keeps the START's address phase end clear of clk_core
  // and, with the length of the last search, the busy fall at t + 3 clear of clk_fab. A reset between t + 3
  // and the next clk_fab edge needs room for a moment clear of both.
  function automatic longint plan_start(input int point);
    realtime fall;
    realtime room;
    for (longint edge_index = fab_cycles + 2; edge_index < fab_cycles + 60; edge_index++) begin
      if (!clear_of_core(fab_time(edge_index)))
        continue;
      if (search_length == 0)
        return edge_index;
      fall = core_time(start_accepted(edge_index) + search_length + 3);
      room = fab_time(fab_edge_after(fall)) - fall;
      if (room > core_step)
        room = core_step;
      if (clear_of_fab(fall) && (point != P_FALL || room >= 3.0 * EDGE_MARGIN))
        return edge_index;
    end
    return 0;
  endfunction

  task automatic write_start(input longint fab_edge);
    logic [31:0] unused;
    wait (fab_cycles >= fab_edge - 1);
    @(negedge clk_fab);
    transfer_now(1'b1, REG_START, 32'h1, unused);
    checks++;
  endtask

  // RESET POINTS
  function automatic string point_name(input int point);
    case (point)
      P_NONE: return "no reset";
      P_T05: return "rst_core_n between t and t + 1";
      P_T15: return "rst_core_n between t + 1 and t + 2";
      P_T25: return "rst_core_n between t + 2 and t + 3";
      P_FALL: return "rst_core_n between the busy fall and the next clk_fab edge";
      P_F1: return "rst_core_n in the first clk_fab cycle after the busy fall";
      P_F2: return "rst_core_n in the clk_fab cycle that ends at h";
      P_HM: return "rst_core_n just before edge h";
      P_HP: return "rst_core_n just after edge h";
      P_H10: return "rst_core_n 10 ns after edge h";
      P_H30: return "rst_core_n between h + 1 and h + 2";
      P_POLL: return "STATUS read every clk_fab cycle";
      default: return "unknown point";
    endcase
  endfunction

  // The moment nearest target, from low to high, that stays clear of every rising edge of both clocks
  function automatic realtime place_moment(input string what, input realtime target, input realtime low,
                                           input realtime high);
    realtime moment;
    for (int i = 0; i <= 40; i++) begin
      moment = target + ((i % 2 == 1) ? 1.0 : -1.0) * ((i + 1) / 2) * 0.25;
      if (moment > low && moment < high && clear_of_core(moment) && clear_of_fab(moment))
        return moment;
    end
    fail($sformatf("no moment clear of both clocks for %s", what));
    return target;
  endfunction

  // Moment of rst_core_n for a search whose last candidate was taken at edge t
  function automatic realtime reset_moment(input int point, input longint t);
    realtime fall;
    realtime first_fab;
    realtime h;
    realtime room_end;
    fall = core_time(t + 3);
    first_fab = fab_time(fab_edge_after(fall));
    h = first_fab + 2.0 * fab_step;
    case (point)
      P_T05, P_T15, P_T25:
        return place_moment(point_name(point), core_time(t + point - P_T05) + 0.5 * core_step,
                            core_time(t + point - P_T05), core_time(t + point - P_T05 + 1));
      P_FALL: begin
        room_end = first_fab < fall + core_step ? first_fab : fall + core_step;
        return place_moment(point_name(point), (fall + room_end) / 2.0, fall, room_end);
      end
      P_F1: return place_moment(point_name(point), first_fab + 0.5 * fab_step, first_fab, first_fab + fab_step);
      P_F2: return place_moment(point_name(point), h - 0.5 * fab_step, h - fab_step, h);
      P_HM: return place_moment(point_name(point), h - 1.5, h - 3.0, h);
      P_HP: return place_moment(point_name(point), h + 1.5, h, h + 3.0);
      P_H10: return place_moment(point_name(point), h + 10.0, h, h + fab_step);
      P_H30: return place_moment(point_name(point), h + 1.5 * fab_step, h + fab_step, h + 2.0 * fab_step);
      default: return 0.0;
    endcase
  endfunction

  realtime reset_at;
  bit      reset_done;

  task automatic pulse_core_reset(input realtime moment);
    reset_done = 1'b0;
    if (moment > $realtime)
      #(moment - $realtime);
    rst_core_n = 1'b0;
    reset_at = $realtime;
    #(RESET_CYCLES * core_step);
    rst_core_n = 1'b1;
    reset_done = 1'b1;
  endtask

  // DONE EDGE
  // Three reads back to back, with address phases ending at h, h + 1 and h + 2: the register of the rotation
  // twice, then IRQ_STATUS. irq is seen between the edges.
  localparam logic [11:0] ROTATION [0:4] = '{REG_STATUS, REG_NOISE_SUM, REG_THRESHOLD, REG_CANDIDATES,
                                              REG_IRQ_STATUS};

  function automatic string register_name(input logic [11:0] address);
    case (address)
      REG_STATUS: return "STATUS";
      REG_IRQ_STATUS: return "IRQ_STATUS";
      REG_NOISE_SUM: return "NOISE_SUM";
      REG_THRESHOLD: return "THRESHOLD";
      REG_CANDIDATES: return "CANDIDATES";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  // The register's word before the done (busy 1) or after it, up to edge h + 1
  function automatic logic [31:0] register_word(input logic [11:0] address, input bit busy);
    case (address)
      REG_STATUS: return status_word(busy);
      REG_IRQ_STATUS: return 32'h0;
      REG_NOISE_SUM: return shown_values[0];
      REG_THRESHOLD: return shown_values[1];
      REG_CANDIDATES: return shown_values[2];
      default: return 'x;
    endcase
  endfunction

  // STATUS.CORE_RESET follows the reset through its own synchronizer, so it is left out around the reset.
  task automatic check_slot(input string what, input logic [11:0] address, input logic [31:0] value,
                            input logic [31:0] expected, input bit mask_core_reset);
    if (address == REG_STATUS && mask_core_reset)
      value = value & ~CORE_RESET;
    check_value($sformatf("%s: %s", what, register_name(address)), value, expected);
  endtask

  // ONE SEARCH
  int polled_busy;

  task automatic run_search(input int kind, input int point);
    string       what;
    longint      start_edge;
    longint      a;
    longint      t;
    longint      h;
    realtime     fall;
    realtime     moment;
    bit          lost;
    bit          reset_on;
    bit          ended;
    logic [11:0] slot_address [0:2];
    logic [31:0] data [0:2];
    logic [31:0] irq_expected;
    logic [31:0] irq_seen;
    logic [31:0] final_words [0:3];
    int          count;

    what = $sformatf("%s, %s", kind_name(kind), point_name(point));
    count = owed(kind);
    lost = (point == P_T05 || point == P_T15);
    reset_on = (point != P_NONE && point != P_POLL);
    irq_expected = lost ? (IRQ_DONE | IRQ_LOST) : IRQ_DONE;
    searches++;

    // CONFIGURATION AND START
    u_source.load(case_path(kind_case[kind], "samples.hex"), BEATS_PER_PERIOD);
    write_register(REG_PRN, kind_config[kind][0]);
    write_register(REG_CARRIER_STEP, kind_config[kind][1]);
    write_register(REG_DOPPLER_BIN, kind_config[kind][2]);
    write_register(REG_PERIODS, kind_config[kind][3]);
    write_register(REG_GRID_SHIFT, kind_config[kind][4]);
    write_register(REG_THRESHOLD_FACTOR, kind_config[kind][5]);
    check_register({what, ": STATUS before START"}, REG_STATUS, status_word(1'b0));
    if (irq !== 1'b0) begin
      // a done reported after the last one was cleared
      read_register(REG_IRQ_STATUS, irq_seen);
      fail($sformatf("%s: irq before START, IRQ_STATUS %h", what, irq_seen));
      write_register(REG_IRQ_STATUS, irq_seen);
      repeat (2) @(negedge clk_fab);
    end
    search_kind = kind;
    taken = 0;
    first_offer_edge = 0;
    search_open = 1'b1;
    start_edge = plan_start(point);
    if (start_edge == 0) begin
      fail({what, ": no clk_fab edge for the START keeps the end clear of clk_fab"});
      start_edge = fab_cycles + 2;
    end
    write_start(start_edge);
    a = start_accepted(start_edge);

    // LAST CANDIDATE
    if (point == P_POLL) begin
      wait (first_offer_edge != 0 || irq === 1'b1);
      if (first_offer_edge != 0)
        poll_to_done(what, kind);
    end
    wait (taken == count || irq === 1'b1);
    ended = (taken == count);
    if (!ended) begin
      fail($sformatf("%s: irq with %0d of the %0d candidates owed taken", what, taken, count));
      reset_on = 1'b0;
    end
    t = take_edge;
    if (ended && search_length != 0 && t - a != search_length)
      $display("%s: edge t at a + %0d, a + %0d in the search before", what, t - a, search_length);
    if (ended)
      search_length = t - a;
    fall = core_time(t + 3);
    if (ended && !clear_of_fab(fall))
      fail($sformatf("%s: busy fall at t + 3 (%0t) within %0.1f ns of a clk_fab edge", what, fall, EDGE_MARGIN));

    // RESET
    if (reset_on) begin
      moment = reset_moment(point, t);
      fork
        pulse_core_reset(moment);
      join_none
      if (moment < fall)
        fall = moment;
    end
    h = fab_edge_after(fall) + 2;

    // DONE EDGE
    // A read of IRQ_STATUS whose address phase starts at h is not checked: the document gives no rule for a read
    // in the cycle that ends at the edge setting DONE. STATUS takes its place.
    if (ended && point != P_POLL) begin
      slot_address[0] = ROTATION[searches % 5];
      slot_address[1] = slot_address[0] == REG_IRQ_STATUS ? REG_STATUS : slot_address[0];
      slot_address[2] = REG_IRQ_STATUS;
      wait (fab_cycles >= h - 1);
      @(negedge clk_fab);
      drive_address(1'b0, slot_address[0], 32'h0);
      @(negedge clk_fab);
      take_response(slot_address[0], data[0]);
      check_value({what, ": irq after edge h"}, irq, 1'b0);
      drive_address(1'b0, slot_address[1], 32'h0);
      @(negedge clk_fab);
      take_response(slot_address[1], data[1]);
      check_value({what, ": irq after edge h + 1"}, irq, 1'b0);
      drive_address(1'b0, slot_address[2], 32'h0);
      @(negedge clk_fab);
      take_response(slot_address[2], data[2]);
      drive_idle();
      check_value({what, ": irq after edge h + 2"}, irq, 1'b1);
      check_slot({what, ", read whose address phase ends at h"}, slot_address[0], data[0],
                 register_word(slot_address[0], 1'b1), reset_on);
      check_slot({what, ", read whose address phase ends at h + 2"}, slot_address[2], data[2], irq_expected, 1'b0);
    end

    // RESULT
    shown_result = lost ? RESULT_LOST_TO_RESET : RESULT_COMPLETE;
    if (!lost) begin
      shown_values = kind_values[kind];
      shown_values[2] = taken;
    end
    // the read whose address phase starts at h; CLIP's NOISE_SUM and THRESHOLD are known only after its first run
    if (ended && point != P_POLL
        && (lost || values_known[kind] || !(slot_address[1] inside {REG_NOISE_SUM, REG_THRESHOLD})))
      check_slot({what, ", read whose address phase starts at h"}, slot_address[1], data[1],
                 register_word(slot_address[1], 1'b0), reset_on);

    if (reset_on) begin
      wait (reset_done);
      poll_status({what, ": core out of reset"}, CORE_RESET, 32'h0, 40);
    end
    check_value({what, ": irq"}, irq, 1'b1);
    if (!lost && !values_known[kind]) begin
      // CLIP's first, undisturbed run gives its values
      read_register(REG_NOISE_SUM, kind_values[kind][0]);
      read_register(REG_THRESHOLD, kind_values[kind][1]);
      values_known[kind] = 1'b1;
      list_known[kind] = 1'b1;
      shown_values[0] = kind_values[kind][0];
      shown_values[1] = kind_values[kind][1];
      if (kind_values[kind][0] == 0 || kind_values[kind][1] == 0)
        fail($sformatf("%s: NOISE_SUM %h, THRESHOLD %h", what, kind_values[kind][0], kind_values[kind][1]));
      if (ended && point != P_POLL && slot_address[1] inside {REG_NOISE_SUM, REG_THRESHOLD})
        check_value($sformatf("%s, read whose address phase starts at h: %s as read later", what,
                              register_name(slot_address[1])), data[1], register_word(slot_address[1], 1'b0));
    end
    read_register(REG_STATUS, final_words[3]);
    read_register(REG_NOISE_SUM, final_words[0]);
    read_register(REG_THRESHOLD, final_words[1]);
    read_register(REG_CANDIDATES, final_words[2]);
    check_value({what, ": STATUS"}, final_words[3], status_word(1'b0));
    check_value({what, ": NOISE_SUM"}, final_words[0], shown_values[0]);
    check_value({what, ": THRESHOLD"}, final_words[1], shown_values[1]);
    check_value({what, ": CANDIDATES"}, final_words[2], shown_values[2]);
    // After a failure the next search is judged from what the registers show.
    shown_result = final_words[3][6:4];
    shown_values = '{final_words[0], final_words[1], final_words[2], 32'(final_words[3][7])};
    read_register(REG_IRQ_STATUS, irq_seen);
    check_value({what, ": IRQ_STATUS"}, irq_seen, irq_expected);
    write_register(REG_IRQ_STATUS, irq_seen);
    repeat (2) @(negedge clk_fab);
    check_value({what, ": irq after clearing IRQ_STATUS"}, irq, 1'b0);
    check_value({what, ": candidates taken"}, taken, owed(kind));
    search_open = 1'b0;
    $display({"%s: t = a + %0d, busy fall at t + %0.3f ns, h at t + %0.3f ns%s; ",
              "STATUS %h, NOISE_SUM %h, THRESHOLD %h, CANDIDATES %0d"},
             what, t - a, fall - core_time(t), fab_time(h) - core_time(t),
             reset_on ? $sformatf(", rst_core_n at t + %0.3f ns", moment - core_time(t)) : "",
             status_word(1'b0), shown_values[0], shown_values[1], shown_values[2]);
  endtask

  // FIRST IDLE WORD
  // STATUS is read back to back, one read every clk_fab cycle, from the first candidate on. Every word with
  // BUSY 1 shows the previous result and flag; the first with BUSY 0 shows the new ones, and its address phase
  // is the clk_fab cycle that starts at edge h. irq rises at the edge that ends that read's data phase.
  task automatic poll_to_done(input string what, input int kind);
    logic [31:0] word;
    logic [31:0] busy_word;
    logic [31:0] idle_word;
    longint      address_end;
    longint      h;
    int          reads;
    int          count;
    busy_word = status_word(1'b1);
    idle_word = (32'(RESULT_COMPLETE) << 4) | (kind_values[kind][3][0] ? GRID_SATURATED : 32'h0);
    @(negedge clk_fab);
    drive_address(1'b0, REG_STATUS, 32'h0);
    reads = 0;
    polled_busy = 0;
    forever begin
      @(negedge clk_fab);
      address_end = fab_cycles;
      take_response(REG_STATUS, word);
      reads++;
      checks++;
      if (word[0] === 1'b1) begin
        polled_busy++;
        check_value($sformatf("%s: STATUS with BUSY 1, read %0d", what, reads), word, busy_word);
        check_value($sformatf("%s: irq while STATUS reads BUSY 1", what), irq, 1'b0);
        if (reads > 400) begin
          fail({what, ": STATUS BUSY 1 after 400 reads"});
          break;
        end
        drive_address(1'b0, REG_STATUS, 32'h0);
      end else begin
        drive_idle();
        check_value({what, ": first STATUS word with BUSY 0"}, word, idle_word);
        check_value({what, ": irq in the data phase of the first BUSY 0 read"}, irq, 1'b0);
        break;
      end
    end
    @(negedge clk_fab);
    check_value({what, ": irq after the data phase of the first BUSY 0 read"}, irq, 1'b1);
    // edge t is known by now
    count = owed(kind);
    wait (taken == count);
    h = fab_edge_after(core_time(take_edge + 3)) + 2;
    check_value({what, ": clk_fab edge ending the address phase of the first BUSY 0 read, from h"},
                address_end - h, 1);
    $display("%s: %0d reads with BUSY 1, first BUSY 0 word %h", what, polled_busy, word);
  endtask

  // TESTS
  int plan_kind [0:7];
  int plan_point [0:7];
  int plan_count;

  function automatic void plan(input int kind, input int point);
    plan_kind[plan_count] = kind;
    plan_point[plan_count] = point;
    plan_count++;
  endfunction

  // MAIN
  initial begin
    smp_valid = 1'b0;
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
    searches = 0;
    search_open = 1'b0;
    search_kind = K_CLEAN;
    taken = 0;
    take_edge = 0;
    first_offer_edge = 0;
    search_length = 0;
    plan_count = 0;
    reset_done = 1'b1;
    watchdog_cycles = PERIOD_CYCLES;
    u_source.enabled = 1'b1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset_lost";
    $display("test %s", test_name);

    load_kind(K_CLEAN, "prn13_bright");
    load_kind(K_CLIP, "prn07_strong");
    kind_config[K_CLIP][4] = CLIP_GRID_SHIFT;
    kind_config[K_CLIP][5] = CLIP_FACTOR;
    // Its values are learned from its first run, which must send all eight candidates and clip.
    kind_values[K_CLIP] = '{32'h0, 32'h0, LIST_LEN, 32'h1};
    values_known[K_CLIP] = 1'b0;
    list_known[K_CLIP] = 1'b0;
    load_kind(K_POWER, "prn26_power3");

    reset_all();
    write_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_LOST);

    case (test_name)
      "reset_lost": begin
        watchdog_cycles = 8 * PERIOD_CYCLES;
        plan(K_CLIP, P_NONE);
        plan(K_CLEAN, P_T15);
        plan(K_CLEAN, P_NONE);
        plan(K_CLIP, P_T15);
        plan(K_CLIP, P_T05);
        plan(K_CLIP, P_T25);
        plan(K_CLEAN, P_NONE);
      end
      "reset_fall": begin
        watchdog_cycles = 8 * PERIOD_CYCLES;
        plan(K_CLIP, P_NONE);
        plan(K_CLEAN, P_FALL);
        plan(K_CLIP, P_FALL);
        plan(K_CLEAN, P_F1);
        plan(K_CLIP, P_F1);
        plan(K_CLEAN, P_F2);
        plan(K_CLIP, P_F2);
      end
      "reset_done": begin
        watchdog_cycles = 8 * PERIOD_CYCLES;
        plan(K_CLIP, P_NONE);
        plan(K_CLEAN, P_HM);
        plan(K_CLIP, P_HM);
        plan(K_CLEAN, P_HP);
        plan(K_CLIP, P_HP);
        plan(K_CLEAN, P_H10);
        plan(K_CLIP, P_H10);
      end
      "reset_late": begin
        watchdog_cycles = 5 * PERIOD_CYCLES;
        plan(K_CLIP, P_NONE);
        plan(K_CLEAN, P_H30);
        plan(K_CLIP, P_H30);
        plan(K_CLEAN, P_NONE);
      end
      "first_idle": begin
        watchdog_cycles = 4 * PERIOD_CYCLES;
        plan(K_CLEAN, P_POLL);
        plan(K_POWER, P_POLL);
        plan(K_CLEAN, P_POLL);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    foreach (plan_kind[i])
      if (i < plan_count)
        run_search(plan_kind[i], plan_point[i]);

    repeat (4) @(negedge clk_fab);
    $display("%0d checks, %0d failed, %0d searches, %0d clk_core cycles", checks, failures, searches, core_cycles);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d checks", failures, checks);
    $finish;
  end

endmodule
