// Tracking channel model that takes candidate words and checks the stream's hold rule.
module candidate_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cand_valid,
  input  logic [47:0] cand_data,
  output logic        cand_ready
);

  localparam int ALWAYS_READY = 0;
  localparam int RANDOM_READY = 1;
  localparam int HOLD = 2;

  logic [47:0] words [$];
  int          waits;             // cycles with a word held by cand_ready low
  int          mode;
  int          ready_percent;
  logic [31:0] random_state;
  bit          valid_seen;
  logic [47:0] data_seen;
  bit          in_reset;

  initial begin
    cand_ready = 1'b0;
    mode = ALWAYS_READY;
    waits = 0;
    ready_percent = 100;
    random_state = 32'h2545_f491;
    valid_seen = 1'b0;
    data_seen = 48'h0;
    in_reset = 1'b1;
  end

  // CONTROL
  task automatic clear();
    words.delete();
    waits = 0;
  endtask

  task automatic hold();
    mode = HOLD;
  endtask

  task automatic always_ready();
    mode = ALWAYS_READY;
  endtask

  task automatic set_random(input int percent, input int seed);
    mode = RANDOM_READY;
    ready_percent = percent;
    random_state = 32'h85eb_ca6b ^ seed;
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
  always @(negedge clk) begin
    if (valid_seen && cand_ready)
      words.push_back(data_seen);
    if (valid_seen && !cand_ready)
      waits++;

    // HOLD RULE
    if (!in_reset && rst_n && valid_seen && !cand_ready) begin
      if (cand_valid !== 1'b1 || cand_data !== data_seen) begin
        $display("BENCH FAIL candidate word %h withdrawn or changed to %b/%h while cand_ready was low",
                 data_seen, cand_valid, cand_data);
        $finish;
      end
    end

    case (mode)
      ALWAYS_READY: cand_ready = 1'b1;
      RANDOM_READY: cand_ready = (next_random() % 100) < ready_percent;
      default: cand_ready = 1'b0;
    endcase

    in_reset = !rst_n;
    valid_seen = cand_valid;
    data_seen = cand_data;
  end

endmodule
