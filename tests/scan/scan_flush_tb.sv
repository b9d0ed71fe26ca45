// Scan shift of the stitched netlist with a marked pattern through all eight chains at 40 ns.
module scan_flush_tb;

  import scan_flush_pkg::*;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam int HALF_PERIOD_NS = 20;
  localparam int FAB_PHASE_NS = 13;       // clk_fab has no fixed phase to clk_core
  localparam logic [7:0] MARKER = 8'b1110_1000;
  localparam int MARKER_BITS = 8;
  localparam int PATTERN_BITS = 72;       // marker, then 0011 repeated

  // DESIGN PORTS
  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fab_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [31:0] smp_data = '0;
  logic        cand_valid;
  logic        cand_ready = 1'b0;
  logic [47:0] cand_data;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        bist_en = 1'b0;
  logic [3:0]  bist_sel = '0;
  logic [9:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [63:0] bist_dout;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  acq_engine dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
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

  // CLOCKS
  initial begin
    forever #(HALF_PERIOD_NS * 1ns) clk_core = ~clk_core;
  end

  initial begin
    #(FAB_PHASE_NS * 1ns);
    forever #(HALF_PERIOD_NS * 1ns) clk_fab = ~clk_fab;
  end

  // PATTERN
  function automatic logic pattern_bit(int index);
    if (index < MARKER_BITS) begin
      return MARKER[MARKER_BITS - 1 - index];
    end
    return ((index - MARKER_BITS) % 4) >= 2;
  endfunction

  int length [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int core_edges = 0;
  int fab_edges = 0;
  int last_edge = 0;

  // After rising edge n the last flop of a chain of length L holds bit n - L.
  // The output is read and the next input bit set at the falling edge.
  function automatic void shift_step(int k, int edge_count);
    int index;
    index = edge_count - length[k];
    if (index >= 0 && index < PATTERN_BITS) begin
      compared[k]++;
      if (scan_out[k] !== pattern_bit(index)) begin
        mismatches[k]++;
        if (mismatches[k] <= 4) begin
          $display("SCAN FLUSH chain %0d: bit %0d reads %b after %0d shifts, expected %b", k, index, scan_out[k], edge_count, pattern_bit(index));
        end
      end
    end
    scan_in[k] = pattern_bit(edge_count);
  endfunction

  always @(negedge clk_core) begin
    core_edges++;
    for (int k = 0; k < CORE_CHAINS; k++) begin
      shift_step(k, core_edges);
    end
  end

  always @(negedge clk_fab) begin
    fab_edges++;
    shift_step(CORE_CHAINS, fab_edges);
  end

  // RUN AND VERDICT
  initial begin
    int expected_ports;
    bit ok;

    scan_flush_pkg::scan_en = scan_en;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $display("SCAN FLUSH FAIL no +length%0d given", k);
        $fatal(1);
      end
      last_edge = length[k] > last_edge ? length[k] : last_edge;
    end
    if (!$value$plusargs("macro_ports=%d", expected_ports)) begin
      $display("SCAN FLUSH FAIL no +macro_ports given");
      $fatal(1);
    end
    last_edge += PATTERN_BITS + 1;
    scan_in = {CHAINS{pattern_bit(0)}};

    wait (core_edges >= last_edge && fab_edges >= last_edge);

    ok = 1'b1;
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN FLUSH chain %0d length %0d: %0d bits compared, %0d wrong", k, length[k], compared[k], mismatches[k]);
      if (compared[k] != PATTERN_BITS || mismatches[k] != 0) begin
        ok = 1'b0;
      end
    end
    $display("SCAN FLUSH macro enables: %0d ports watched (%0d expected), %0d clock edges checked, %0d faults",
             enable_ports, expected_ports, enable_checks, enable_faults);
    if (enable_ports != expected_ports || enable_checks == 0 || enable_faults != 0) begin
      ok = 1'b0;
    end

    if (ok) begin
      $display("SCAN FLUSH PASS %0d chains shifted a %0d-bit marked pattern, no macro enable during shift", CHAINS, PATTERN_BITS);
      $finish;
    end else begin
      $display("SCAN FLUSH FAIL");
      $fatal(1);
    end
  end

endmodule
