// Four-state check that no control output of acq_engine is unknown after reset.
`timescale 1ns/1ps
module acq_engine_xcheck_tb;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        smp_ready;
  logic        cand_valid;
  logic [47:0] cand_data;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic [63:0] bist_dout;
  logic [7:0]  scan_out;
  integer      cycle;
  integer      errors = 0;

  always #4.7165 clk_core = ~clk_core;
  always #10.0 clk_fab = ~clk_fab;

  acq_engine dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .smp_valid(1'b0),
    .smp_ready(smp_ready),
    .smp_data(32'h0),
    .cand_valid(cand_valid),
    .cand_ready(1'b0),
    .cand_data(cand_data),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'h0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .bist_en(1'b0),
    .bist_sel(4'h0),
    .bist_addr(10'h0),
    .bist_din(64'h0),
    .bist_bm(64'h0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_dout(bist_dout),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  // RESET, THEN WATCH
  initial begin
    repeat (8) @(posedge clk_fab);
    rst_fab_n = 1'b1;
    #3.1;
    rst_core_n = 1'b1;
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk_core);
      if (cycle >= 3) begin
        // scan_out is left out. In functional mode it shows the last flip-flop
        // of each chain, and some of those have no reset.
        if ((^{smp_ready, cand_valid, ahb_hreadyout, ahb_hresp, irq}) === 1'bx) begin
          errors = errors + 1;
          if (errors <= 10)
            $display("XCHECK unknown control output at cycle %0d: smp_ready=%b cand_valid=%b hreadyout=%b hresp=%b irq=%b",
                     cycle, smp_ready, cand_valid, ahb_hreadyout, ahb_hresp, irq);
        end
      end
    end
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d unknown samples", errors);
    $finish;
  end

endmodule
