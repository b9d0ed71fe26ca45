// Sorted list of the strongest grid cells, noise floor and candidate output.
module candidate_list
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,
  input  logic [5:0]  prn,
  input  logic [7:0]  doppler_bin,
  input  logic [7:0]  threshold_factor,
  input  logic        cell_valid,
  input  logic [10:0] cell_delay,
  input  logic [63:0] cell_power,
  input  logic        grid_done,
  output logic        done,
  output logic        busy,
  output logic        push,
  output logic [47:0] push_data,
  input  logic        buffer_space,
  input  logic        buffer_empty,
  output logic [28:0] noise_sum,
  output logic [19:0] threshold,
  output logic [5:0]  candidates
);

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    DRAIN,
    MULTIPLY,
    SEND,
    FINISH,
    ABORT_WAIT
  } state_t;

  state_t state;
  logic   pop;

  // INPUT REGISTER
  logic        word_valid;
  logic [10:0] word_delay;
  logic [15:0] word_power [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= cell_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_delay <= cell_delay;
    for (int m = 0; m < 4; m++) begin
      word_power[m] <= cell_power[16*m +: 16];
    end
  end

  // ORDER OF THE FOUR CELLS
  // Cell a goes ahead of cell b (a < b) unless b has more power.
  logic       ahead [4][4];
  logic [1:0] cell_rank [4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      ahead[a][a] = 1'b0;
      for (int b = a + 1; b < 4; b++) begin
        ahead[a][b] = word_power[a] >= word_power[b];
        ahead[b][a] = ~ahead[a][b];
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      cell_rank[a] = '0;
      for (int b = 0; b < 4; b++) begin
        cell_rank[a] += 2'(ahead[b][a]);
      end
    end
  end

  logic [15:0] order_power [4];
  logic [1:0]  order_bin [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      order_power[k] = '0;
      order_bin[k] = '0;
      for (int a = 0; a < 4; a++) begin
        if (cell_rank[a] == 2'(k)) begin
          order_power[k] |= word_power[a];
          order_bin[k] |= 2'(a);
        end
      end
    end
  end

  // ORDERED WORD REGISTER
  // Without a word, or on the word left over from an aborted search, four
  // cells of power 0 are presented instead. Every entry that holds a cell
  // keeps its place against them, so the list registers need no enable.
  logic        word_taken;
  logic        sorted_valid;
  logic [10:0] sorted_delay;
  logic [15:0] sorted_power [4];
  logic [1:0]  sorted_bin [4];
  logic [17:0] word_total;
  logic [17:0] word_sum;

  assign word_taken = word_valid & ~start;
  assign word_total = 18'(word_power[0]) + 18'(word_power[1]) + 18'(word_power[2]) + 18'(word_power[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_valid <= 1'b0;
    end else begin
      sorted_valid <= word_taken;
    end
  end

  always_ff @(posedge clk) begin
    sorted_delay <= word_delay;
    for (int k = 0; k < 4; k++) begin
      sorted_bin[k] <= order_bin[k];
      sorted_power[k] <= word_taken ? order_power[k] : '0;
    end
    word_sum <= word_taken ? word_total : '0;
  end

  // COMPARE ENTRIES WITH NEW CELLS
  // Entries and new cells are both in descending order, so each row and
  // each column of stays_ahead is a thermometer code.
  logic [LIST_LEN-1:0]       entry_valid;
  logic [LIST_LEN-1:0][15:0] entry_power;
  logic [LIST_LEN-1:0][10:0] entry_delay;
  logic [LIST_LEN-1:0][1:0]  entry_bin;
  logic [3:0]                stays_ahead [LIST_LEN];
  logic [4:0]                entry_move [LIST_LEN];  // one-hot, new cells placed ahead of the entry
  logic [LIST_LEN-1:0]       cell_lands [4];         // one-hot, entries left ahead of the new cell

  always_comb begin
    for (int i = 0; i < LIST_LEN; i++) begin
      for (int k = 0; k < 4; k++) begin
        stays_ahead[i][k] = entry_valid[i] & (entry_power[i] >= sorted_power[k]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LIST_LEN; i++) begin
      entry_move[i][0] = stays_ahead[i][0];
      for (int d = 1; d < 4; d++) begin
        entry_move[i][d] = ~stays_ahead[i][d-1] & stays_ahead[i][d];
      end
      entry_move[i][4] = ~stays_ahead[i][3];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cell_lands[k][0] = ~stays_ahead[0][k];
      for (int i = 1; i < LIST_LEN; i++) begin
        cell_lands[k][i] = stays_ahead[i-1][k] & ~stays_ahead[i][k];
      end
    end
  end

  // MERGE INTO EACH SLOT
  logic [LIST_LEN-1:0][15:0] merged_power;
  logic [LIST_LEN-1:0][10:0] merged_delay;
  logic [LIST_LEN-1:0][1:0]  merged_bin;

  for (genvar j = 0; j < LIST_LEN; j++) begin : slot
    localparam int ENTRY_REACH = (j < 4) ? j : 4;
    localparam int CELL_REACH = (j < 3) ? j : 3;

    always_comb begin
      merged_power[j] = '0;
      merged_delay[j] = '0;
      merged_bin[j] = '0;
      for (int d = 0; d <= ENTRY_REACH; d++) begin
        if (entry_move[j-d][d]) begin
          merged_power[j] |= entry_power[j-d];
          merged_delay[j] |= entry_delay[j-d];
          merged_bin[j] |= entry_bin[j-d];
        end
      end
      for (int k = 0; k <= CELL_REACH; k++) begin
        if (cell_lands[k][j-k]) begin
          merged_power[j] |= sorted_power[k];
          merged_delay[j] |= sorted_delay;
          merged_bin[j] |= sorted_bin[k];
        end
      end
    end
  end

  // LIST REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (start) begin
      entry_valid <= '0;
    end else if (sorted_valid) begin
      entry_valid <= {entry_valid[LIST_LEN-5:0], 4'b1111};
    end
  end

  always_ff @(posedge clk) begin
    entry_power <= merged_power;
    entry_delay <= merged_delay;
    entry_bin <= merged_bin;
  end

  // NOISE FLOOR
  always_ff @(posedge clk) begin
    if (start) begin
      noise_sum <= '0;
    end else begin
      noise_sum <= noise_sum + 29'(word_sum);
    end
  end

  // THRESHOLD
  // Shift-add from factor bit 0 with the product kept shifted right by the
  // steps done, so after eight steps it holds the product >> 8. The factor
  // bit selects after the adder to keep it off the carry path.
  logic [2:0]  multiply_step;
  logic [28:0] product;
  logic [29:0] product_sum;

  assign product_sum = 30'(product) + 30'(noise_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_step <= '0;
    end else if (start) begin
      multiply_step <= '0;
    end else if (state == MULTIPLY) begin
      multiply_step <= multiply_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      product <= '0;
    end else if (state == MULTIPLY) begin
      product <= threshold_factor[multiply_step] ? product_sum[29:1] : 29'(product[28:1]);
    end
  end

  assign threshold = product[28:9];

  // HEAD OF THE LIST
  // The head and its threshold test are registered, so no candidate is
  // taken in the cycle after a pop or after the threshold is written.
  // No valid bit is read here. The empty part of the list fills with cells of
  // power 0 during the eight multiply steps (enough for 32 entries), and
  // power 0 is never above the threshold.
  logic [LIST_LEN-1:0] read_select;  // one-hot, next entry to send
  logic [15:0]         read_power;
  logic [10:0]         read_delay;
  logic [1:0]          read_bin;
  logic [15:0]         head_power;
  logic [10:0]         head_delay;
  logic [1:0]          head_bin;
  logic                head_above;
  logic                head_stale;

  always_comb begin
    read_power = '0;
    read_delay = '0;
    read_bin = '0;
    for (int i = 0; i < LIST_LEN; i++) begin
      if (read_select[i]) begin
        read_power |= entry_power[i];
        read_delay |= entry_delay[i];
        read_bin |= entry_bin[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    head_power <= read_power;
    head_delay <= read_delay;
    head_bin <= read_bin;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_above <= 1'b0;
      head_stale <= 1'b1;
    end else begin
      head_above <= (threshold[19:16] == 4'd0) & (read_power > threshold[15:0]);
      head_stale <= pop | (state != SEND);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
    end else if (start) begin
      read_select <= LIST_LEN'(1);
    end else if (pop) begin
      read_select <= read_select << 1;
    end
  end

  // CANDIDATE OUTPUT
  // The list sees the output buffer's registered state only, never
  // cand_ready.
  assign pop = (state == SEND) & ~head_stale & head_above & buffer_space & ~abort;
  assign push = pop;
  assign push_data = {prn, doppler_bin, head_bin, head_delay, head_power, candidates[4:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidates <= '0;
    end else if (start) begin
      candidates <= '0;
    end else if (pop) begin
      candidates <= candidates + 6'd1;
    end
  end

  // CONTROL
  // An abort leaves the candidate on the port until it is taken, since the
  // stream must not drop cand_valid without cand_ready. The search ends only
  // once the buffer is empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (start) begin
      state <= COLLECT;
    end else if (abort) begin
      if (~buffer_empty) begin
        state <= ABORT_WAIT;
      end else begin
        state <= IDLE;
      end
    end else begin
      case (state)
        COLLECT: begin
          if (grid_done) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (~word_valid & ~sorted_valid) begin
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (multiply_step == 3'd7) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (~head_stale & ~head_above & buffer_empty) begin
            state <= FINISH;
          end
        end
        ABORT_WAIT: begin
          if (buffer_empty) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign done = state == FINISH;

endmodule
