// Gold code generator as built (index 0) and with bit 4 of its chip phase inverted at every step (index 1).
module gold_phase_bit4_proof (
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic       abort,
  input logic [5:0] prn
);

  logic        done [2];
  logic        busy [2];
  logic        bank0_men [2];
  logic [9:0]  bank0_addr [2];
  logic [31:0] bank0_din [2];
  logic        bank1_men [2];
  logic [9:0]  bank1_addr [2];
  logic [31:0] bank1_din [2];

  gold_code_gen u_original (
    .clk(clk), .rst_n(rst_n), .start(start), .abort(abort), .prn(prn), .done(done[0]), .busy(busy[0]),
    .bank0_men(bank0_men[0]), .bank0_addr(bank0_addr[0]), .bank0_din(bank0_din[0]),
    .bank1_men(bank1_men[0]), .bank1_addr(bank1_addr[0]), .bank1_din(bank1_din[0])
  );

  gold_code_gen_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .start(start), .abort(abort), .prn(prn), .done(done[1]), .busy(busy[1]),
    .bank0_men(bank0_men[1]), .bank0_addr(bank0_addr[1]), .bank0_din(bank0_din[1]),
    .bank1_men(bank1_men[1]), .bank1_addr(bank1_addr[1]), .bank1_din(bank1_din[1])
  );

  // PORTS AGREE
  always_comb begin
    assert (done[0] == done[1]);
    assert (busy[0] == busy[1]);
    assert (bank0_men[0] == bank0_men[1]);
    assert (bank0_addr[0] == bank0_addr[1]);
    assert (bank0_din[0] == bank0_din[1]);
    assert (bank1_men[0] == bank1_men[1]);
    assert (bank1_addr[0] == bank1_addr[1]);
    assert (bank1_din[0] == bank1_din[1]);
  end

  // STRENGTHENING
  // The phase steps by -2046 from 0, so its bit 1 is the parity of the steps
  // since the last start. The mutant's phase differs in bit 4 after an odd
  // count, and its carries are the same.
  always_comb begin
    assert (u_original.phase[0] == 1'b0);
    assert (u_mutant.phase == (u_original.phase ^ {6'd0, u_original.phase[1], 4'd0}));
    assert (u_original.g1 == u_mutant.g1);
    assert (u_original.g2 == u_mutant.g2);
    assert (u_original.active == u_mutant.active);
    assert (u_original.pair == u_mutant.pair);
  end

endmodule
