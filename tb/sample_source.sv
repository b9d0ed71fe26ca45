// Snapshot buffer model that plays the sample beats of one case.
module sample_source (
  input  logic        clk,
  input  logic        smp_ready,
  output logic        smp_valid,
  output logic [31:0] smp_data
);

  localparam int MAX_BEATS = 16 * 2048;

  logic [31:0] beats [0:MAX_BEATS-1];
  int          length;
  int          position;          // next beat to offer
  int          taken;             // beats taken since the last restart
  int          gaps;              // cycles with smp_ready high and no beat offered
  bit          enabled;
  int          gap_percent;
  logic [31:0] random_state;
  bit          restart_pending;
  bit          ready_seen;

  initial begin
    smp_valid = 1'b0;
    smp_data = 32'h0;
    length = 0;
    position = 0;
    taken = 0;
    gaps = 0;
    enabled = 1'b0;
    gap_percent = 0;
    random_state = 32'h1234_5679;
    restart_pending = 1'b0;
    ready_seen = 1'b0;
  end

  // CONTROL
  task automatic load(input string path, input int count);
    $readmemh(path, beats, 0, count - 1);
    length = count;
    restart_pending = 1'b1;
  endtask

  // The position goes back to beat 0 at the next falling edge, never by itself.
  task automatic restart();
    restart_pending = 1'b1;
  endtask

  task automatic set_gaps(input int percent, input int seed);
    gap_percent = percent;
    random_state = 32'h9e37_79b9 ^ seed;
    if (random_state == 0)
      random_state = 32'h1;
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // STREAM
  // Inputs change on the falling edge, so the rising edge always sees settled values.
  always @(negedge clk) begin
    if (smp_valid && ready_seen) begin
      position = position + 1;
      taken = taken + 1;
    end
    if (!smp_valid && ready_seen)
      gaps = gaps + 1;

    if (restart_pending) begin
      position = 0;
      taken = 0;
      gaps = 0;
      restart_pending = 1'b0;
    end

    if (enabled && position < length && (next_random() % 100) >= gap_percent) begin
      smp_valid = 1'b1;
      smp_data = beats[position];
    end else begin
      smp_valid = 1'b0;
      smp_data = next_random();
    end

    ready_seen = smp_ready;
  end

endmodule
