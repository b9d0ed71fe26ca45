// Sample intake, carrier wipe-off and frame memory writes.
module sample_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        restart_phase,
  input  logic        abort,
  input  logic [31:0] carrier_step,
  output logic        done,
  output logic        busy,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  output logic        smp_ready,
  output logic [14:0] frame_magnitude,
  output logic        bank0_a_men,
  output logic [9:0]  bank0_a_addr,
  output logic [31:0] bank0_a_din,
  output logic        bank0_b_men,
  output logic [9:0]  bank0_b_addr,
  output logic [31:0] bank0_b_din,
  output logic        bank1_a_men,
  output logic [9:0]  bank1_a_addr,
  output logic [31:0] bank1_a_din,
  output logic        bank1_b_men,
  output logic [9:0]  bank1_b_addr,
  output logic [31:0] bank1_b_din
);

  // PORT REGISTERS
  logic        input_valid;
  logic        input_ready;                // smp_ready at the sampling edge
  logic [31:0] input_data;
  logic        beat_taken;
  logic [9:0]  beat_count;                 // 512 while no frame is loading
  logic [10:0] beats_claimed;

  assign beat_taken = input_valid & input_ready;

  // The port is registered, so a beat offered now is seen one cycle late.
  // Ready is held low once the beats counted, the beat in the port register
  // and the one offered now could complete the frame.
  assign beats_claimed = {1'b0, beat_count} + {10'd0, beat_taken} + {10'd0, smp_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
      smp_ready <= 1'b0;
      beat_count <= 10'd512;
    end else begin
      input_valid <= smp_valid;
      if (abort) begin
        input_ready <= 1'b0;
        smp_ready <= 1'b0;
        beat_count <= 10'd512;
      end else begin
        input_ready <= smp_ready;
        smp_ready <= start | (beats_claimed < 11'd512);
        if (start) begin
          beat_count <= 10'd0;
        end else if (beat_taken) begin
          beat_count <= beat_count + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    input_data <= smp_data;
  end

  // CARRIER NCO
  // Two accumulators hold the phases of samples 0 and 1 of the next beat,
  // so samples 2 and 3 need only one more adder each.
  logic [31:0] phase_even;
  logic [31:0] phase_odd;
  logic [31:0] step_two;
  logic [31:0] step_four;
  logic [31:0] sample_phase [4];
  logic [5:0]  index [4];

  assign step_two = {carrier_step[30:0], 1'b0};
  assign step_four = {carrier_step[29:0], 2'b00};

  always_ff @(posedge clk) begin
    if (start & restart_phase) begin
      phase_even <= 32'd0;
      phase_odd <= carrier_step;
    end else if (beat_taken) begin
      phase_even <= phase_even + step_four;
      phase_odd <= phase_odd + step_four;
    end
  end

  assign sample_phase[0] = phase_even;
  assign sample_phase[1] = phase_odd;
  assign sample_phase[2] = phase_even + step_two;
  assign sample_phase[3] = phase_odd + step_two;

  for (genvar k = 0; k < 4; k++) begin : g_index
    assign index[k] = sample_phase[k][31:26];
  end

  // PORT ROUTING
  // Ports are numbered bank0 A, bank0 B, bank1 A, bank1 B. Port A writes the
  // beat's first address and port B its second. The bank of parity(beat)
  // takes samples 0 and 3, the other bank samples 1 and 2.
  logic       parity;
  logic [1:0] port_sample [4];
  logic [5:0] port_index [4];
  logic [7:0] port_data [4];

  assign parity = ^beat_count[8:0];
  assign port_sample[0] = {1'b0, parity};
  assign port_sample[1] = {1'b1, ~parity};
  assign port_sample[2] = {1'b0, ~parity};
  assign port_sample[3] = {1'b1, parity};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      port_index[k] = index[port_sample[k]];
      port_data[k] = input_data[8 * port_sample[k] +: 8];
    end
  end

  // SINE AND COSINE STAGE
  logic signed [5:0] sine [4];
  logic signed [5:0] cosine [4];
  logic              table_valid;
  logic [8:0]        table_beat;
  logic signed [3:0] table_i [4];
  logic signed [3:0] table_q [4];
  logic signed [5:0] table_sine [4];
  logic signed [5:0] table_cosine [4];

  for (genvar k = 0; k < 4; k++) begin : g_table
    sine_table u_sine (
      .index(port_index[k]),
      .sine(sine[k])
    );

    sine_table u_cosine (
      .index(port_index[k] + 6'd16),
      .sine(cosine[k])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= beat_taken & ~abort;
    end
  end

  always_ff @(posedge clk) begin
    table_beat <= beat_count[8:0];
    for (int k = 0; k < 4; k++) begin
      table_i[k] <= port_data[k][3:0];
      table_q[k] <= port_data[k][7:4];
      table_sine[k] <= sine[k];
      table_cosine[k] <= cosine[k];
    end
  end

  // WIPE-OFF AND WRITE REQUESTS
  logic              write_enable;
  logic [8:0]        write_beat;
  logic signed [9:0] write_i [4];
  logic signed [9:0] write_q [4];
  logic              write_now;

  assign write_now = table_valid & ~abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_beat <= 9'd0;
      for (int k = 0; k < 4; k++) begin
        write_i[k] <= 10'sd0;
        write_q[k] <= 10'sd0;
      end
    end else begin
      write_enable <= write_now;
      write_beat <= write_now ? table_beat : 9'd0;
      for (int k = 0; k < 4; k++) begin
        write_i[k] <= write_now ? table_i[k] * table_cosine[k] + table_q[k] * table_sine[k] : 10'sd0;
        write_q[k] <= write_now ? table_q[k] * table_cosine[k] - table_i[k] * table_sine[k] : 10'sd0;
      end
    end
  end

  assign bank0_a_men = write_enable;
  assign bank0_b_men = write_enable;
  assign bank1_a_men = write_enable;
  assign bank1_b_men = write_enable;
  assign bank0_a_addr = {write_beat, 1'b0};
  assign bank0_b_addr = {write_beat, write_enable};
  assign bank1_a_addr = {write_beat, 1'b0};
  assign bank1_b_addr = {write_beat, write_enable};
  assign bank0_a_din = {{6{write_q[0][9]}}, write_q[0], {6{write_i[0][9]}}, write_i[0]};
  assign bank0_b_din = {{6{write_q[1][9]}}, write_q[1], {6{write_i[1][9]}}, write_i[1]};
  assign bank1_a_din = {{6{write_q[2][9]}}, write_q[2], {6{write_i[2][9]}}, write_i[2]};
  assign bank1_b_din = {{6{write_q[3][9]}}, write_q[3], {6{write_i[3][9]}}, write_i[3]};

  // FRAME MAGNITUDE
  // Peaks are compared as keys {v ^ sign, sign}, which order like |v| and
  // need no negation. A key k stands for the magnitude (k + 1) >> 1. The
  // write registers are zero between writes, so no valid flag is needed.
  logic [9:0] key_i [4];
  logic [9:0] key_q [4];
  logic [9:0] peak [4];
  logic [9:0] lower_peak;
  logic [9:0] upper_peak;
  logic [9:0] beat_peak;
  logic [9:0] largest_key;

  for (genvar k = 0; k < 4; k++) begin : g_key
    assign key_i[k] = {write_i[k][8:0] ^ {9{write_i[k][9]}}, write_i[k][9]};
    assign key_q[k] = {write_q[k][8:0] ^ {9{write_q[k][9]}}, write_q[k][9]};
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      peak[k] <= (key_i[k] > key_q[k]) ? key_i[k] : key_q[k];
    end
  end

  assign lower_peak = (peak[0] > peak[1]) ? peak[0] : peak[1];
  assign upper_peak = (peak[2] > peak[3]) ? peak[2] : peak[3];
  assign beat_peak = (lower_peak > upper_peak) ? lower_peak : upper_peak;

  always_ff @(posedge clk) begin
    if (start) begin
      largest_key <= 10'd0;
    end else if (beat_peak > largest_key) begin
      largest_key <= beat_peak;
    end
  end

  assign frame_magnitude = {6'd0, largest_key[9:1] + {8'd0, largest_key[0]}};

  // COMPLETION
  logic peak_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_last <= 1'b0;
      done <= 1'b0;
    end else begin
      peak_last <= &write_beat;
      done <= peak_last;
    end
  end

  assign busy = ~beat_count[9] | table_valid | write_enable | peak_last | done;

endmodule
