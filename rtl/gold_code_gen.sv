// C/A code generator writing the sampled code frame.
module gold_code_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,
  input  logic [5:0]  prn,
  output logic        done,
  output logic        busy,
  output logic        bank0_men,
  output logic [9:0]  bank0_addr,
  output logic [31:0] bank0_din,
  output logic        bank1_men,
  output logic [9:0]  bank1_addr,
  output logic [31:0] bank1_din
);

  // G2 PHASE SELECTOR
  logic [4:0] prn_index;
  logic [7:0] tap_pair;

  // PRN 32 sits at index 0 because only prn[4:0] selects the entry.
  assign prn_index = prn[4:0];

  always_comb begin
    case (prn_index)
      5'd1: tap_pair = {4'd2, 4'd6};
      5'd2: tap_pair = {4'd3, 4'd7};
      5'd3: tap_pair = {4'd4, 4'd8};
      5'd4: tap_pair = {4'd5, 4'd9};
      5'd5: tap_pair = {4'd1, 4'd9};
      5'd6: tap_pair = {4'd2, 4'd10};
      5'd7: tap_pair = {4'd1, 4'd8};
      5'd8: tap_pair = {4'd2, 4'd9};
      5'd9: tap_pair = {4'd3, 4'd10};
      5'd10: tap_pair = {4'd2, 4'd3};
      5'd11: tap_pair = {4'd3, 4'd4};
      5'd12: tap_pair = {4'd5, 4'd6};
      5'd13: tap_pair = {4'd6, 4'd7};
      5'd14: tap_pair = {4'd7, 4'd8};
      5'd15: tap_pair = {4'd8, 4'd9};
      5'd16: tap_pair = {4'd9, 4'd10};
      5'd17: tap_pair = {4'd1, 4'd4};
      5'd18: tap_pair = {4'd2, 4'd5};
      5'd19: tap_pair = {4'd3, 4'd6};
      5'd20: tap_pair = {4'd4, 4'd7};
      5'd21: tap_pair = {4'd5, 4'd8};
      5'd22: tap_pair = {4'd6, 4'd9};
      5'd23: tap_pair = {4'd1, 4'd3};
      5'd24: tap_pair = {4'd4, 4'd6};
      5'd25: tap_pair = {4'd5, 4'd7};
      5'd26: tap_pair = {4'd6, 4'd8};
      5'd27: tap_pair = {4'd7, 4'd9};
      5'd28: tap_pair = {4'd8, 4'd10};
      5'd29: tap_pair = {4'd1, 4'd6};
      5'd30: tap_pair = {4'd2, 4'd7};
      5'd31: tap_pair = {4'd3, 4'd8};
      5'd0: tap_pair = {4'd4, 4'd9};
    endcase
  end

  // CODE REGISTERS
  logic [10:1] g1;
  logic [10:1] g2;
  logic [10:1] g2_shifted;
  logic        chip_now;
  logic        chip_next;

  assign g2_shifted = {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
  assign chip_now = g1[10] ^ g2[tap_pair[7:4]] ^ g2[tap_pair[3:0]];
  assign chip_next = g1[9] ^ g2_shifted[tap_pair[7:4]] ^ g2_shifted[tap_pair[3:0]];

  // CHIP NCO
  // Each cycle covers two samples, so the 11-bit phase takes two steps of
  // 1023. Their carries never both occur in one cycle.
  logic [10:0] phase;
  logic [11:0] middle_phase;
  logic [11:0] next_phase;
  logic        advance;

  assign middle_phase = {1'b0, phase} + 12'd1023;
  assign next_phase = {1'b0, middle_phase[10:0]} + 12'd1023;
  assign advance = middle_phase[11] | next_phase[11];

  // POINT PAIRS
  logic       active;
  logic [9:0] pair;
  logic       odd_chip;
  logic       pair_parity;

  assign odd_chip = middle_phase[11] ? chip_next : chip_now;

  // From pair 512 on, both points of a pair carry the same chip, so pair[9]
  // can be left out of the bank choice.
  assign pair_parity = ^pair[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pair <= 10'd0;
    end else if (abort) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      pair <= 10'd0;
    end else begin
      pair <= pair + 10'd1;
      if (&pair) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      g1 <= 10'h3ff;
      g2 <= 10'h3ff;
      phase <= 11'd0;
    end else begin
      phase <= next_phase[10:0];
      if (advance) begin
        g1 <= {g1[9:1], g1[3] ^ g1[10]};
        g2 <= g2_shifted;
      end
    end
  end

  // WRITE REQUESTS
  logic       write_enable;
  logic [9:0] write_address;
  logic       bank0_negative;
  logic       bank1_negative;
  logic       write_now;

  assign write_now = active & ~abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= 10'd0;
      bank0_negative <= 1'b0;
      bank1_negative <= 1'b0;
      done <= 1'b0;
    end else begin
      write_enable <= write_now;
      write_address <= write_now ? pair : 10'd0;
      bank0_negative <= write_now & (pair_parity ? odd_chip : chip_now);
      bank1_negative <= write_now & (pair_parity ? chip_now : odd_chip);
      done <= &write_address;
    end
  end

  // A chip of 0 is the point (+1, 0) and a chip of 1 the point (-1, 0).
  assign bank0_men = write_enable;
  assign bank0_addr = write_address;
  assign bank0_din = {16'd0, {15{bank0_negative}}, write_enable};
  assign bank1_men = write_enable;
  assign bank1_addr = write_address;
  assign bank1_din = {16'd0, {15{bank1_negative}}, write_enable};

  assign busy = active | write_enable | done;

endmodule
