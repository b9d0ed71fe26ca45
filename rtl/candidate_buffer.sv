// Two-entry output buffer of the candidate stream, placed beside its pins.
module candidate_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        push,
  input  logic [47:0] push_data,
  output logic        space,       // second entry free, registered
  output logic        empty,       // both entries free, registered
  output logic        cand_valid,
  output logic [47:0] cand_data,
  input  logic        cand_ready
);

  logic        held_valid;
  logic [47:0] held_data;
  logic        take;
  logic        port_load;
  logic [47:0] port_next;

  assign take = cand_valid & cand_ready;

  // PORT ENTRY
  // cand_ready loads and empties the port entry directly, so a candidate
  // taken at one edge is never offered again. An abort drops the second
  // entry, which then never reaches the port.
  assign port_load = take | ~cand_valid;
  assign port_next = (held_valid & ~abort) ? held_data : push_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (port_load) begin
      cand_valid <= (held_valid & ~abort) | push;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      cand_data <= port_next;
    end
  end

  // SECOND ENTRY
  // The list pushes only while space is high, so the second entry fills only
  // when the port entry stays full.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (abort | take) begin
      held_valid <= 1'b0;
    end else if (push) begin
      held_valid <= cand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      held_data <= push_data;
    end
  end

  assign space = ~held_valid;
  assign empty = ~held_valid & ~cand_valid;

endmodule
