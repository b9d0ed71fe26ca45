// Noncoherent grid read-modify-write with 16-bit saturation.
module grid_accumulator
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,
  input  logic        first_period,
  input  logic        read_valid,
  input  logic [10:0] read_delay,
  input  logic        power_valid,
  input  logic [10:0] power_delay,
  input  logic [63:0] power,
  input  logic        power_clipped,
  output logic        done,
  output logic        busy,
  output logic        bank0_men,
  output logic        bank0_wen,
  output logic [9:0]  bank0_addr,
  output logic [63:0] bank0_din,
  input  logic [63:0] bank0_rdata,
  output logic        bank1_men,
  output logic        bank1_wen,
  output logic [9:0]  bank1_addr,
  output logic [63:0] bank1_din,
  input  logic [63:0] bank1_rdata,
  output logic        cell_valid,
  output logic [10:0] cell_delay,
  output logic [63:0] cell_power,
  output logic        saturated
);

  // Edges from a correlation read in doppler_bins to the register of its power
  localparam int POWER_LATENCY = 6;

  // The sum is registered on the edge after the grid word arrives, which makes
  // GRID_LATENCY 3. The grid read then trails the correlation read by the
  // difference, so that its word meets the power.
  localparam int LEAD_STAGES = POWER_LATENCY - GRID_LATENCY;

  // READ SCHEDULE
  logic        lead_valid [LEAD_STAGES];
  logic [10:0] lead_delay [LEAD_STAGES];
  logic        grid_read;
  logic [10:0] grid_read_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LEAD_STAGES; i++) begin
        lead_valid[i] <= 1'b0;
      end
    end else begin
      lead_valid[0] <= read_valid & ~abort;
      for (int i = 1; i < LEAD_STAGES; i++) begin
        lead_valid[i] <= lead_valid[i-1] & ~abort;
      end
    end
  end

  always_ff @(posedge clk) begin
    lead_delay[0] <= read_delay;
    for (int i = 1; i < LEAD_STAGES; i++) begin
      lead_delay[i] <= lead_delay[i-1];
    end
  end

  assign grid_read = lead_valid[LEAD_STAGES-1] & ~first_period & ~abort;
  assign grid_read_delay = lead_delay[LEAD_STAGES-1];

  logic grid_write;

  assign grid_write = power_valid & ~abort;

  // SATURATING SUM
  // The first period writes the powers alone, and the banks are not read.
  logic [63:0] stored_word;
  logic [16:0] cell_sum [4];
  logic [63:0] updated_word;

  assign stored_word = first_period ? 64'd0 : (power_delay[0] ? bank1_rdata : bank0_rdata);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      cell_sum[m] = stored_word[16*m +: 16] + power[16*m +: 16];
      updated_word[16*m +: 16] = cell_sum[m][16] ? 16'hffff : cell_sum[m][15:0];
    end
  end

  // CLIP FLAG
  // Set by a clipped bin power or a clipped cell sum in any period, and cleared
  // when the first period of a search starts.
  logic cell_clipped;

  always_comb begin
    cell_clipped = power_clipped;
    for (int m = 0; m < 4; m++) begin
      cell_clipped = cell_clipped | cell_sum[m][16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else if (start & first_period) begin
      saturated <= 1'b0;
    end else if (grid_write & cell_clipped) begin
      saturated <= 1'b1;
    end
  end

  // BANK REQUESTS
  // A bank never has a read and a write in the same cycle, because
  // GRID_LATENCY is odd and consecutive delays alternate banks.
  logic read0;
  logic read1;
  logic write0;
  logic write1;

  assign read0 = grid_read & ~grid_read_delay[0];
  assign read1 = grid_read & grid_read_delay[0];
  assign write0 = grid_write & ~power_delay[0];
  assign write1 = grid_write & power_delay[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_men <= 1'b0;
      bank0_wen <= 1'b0;
      bank0_addr <= 10'd0;
      bank0_din <= 64'd0;
      bank1_men <= 1'b0;
      bank1_wen <= 1'b0;
      bank1_addr <= 10'd0;
      bank1_din <= 64'd0;
    end else begin
      bank0_men <= read0 | write0;
      bank0_wen <= write0;
      bank0_addr <= ({10{read0}} & grid_read_delay[10:1]) | ({10{write0}} & power_delay[10:1]);
      bank0_din <= {64{write0}} & updated_word;
      bank1_men <= read1 | write1;
      bank1_wen <= write1;
      bank1_addr <= ({10{read1}} & grid_read_delay[10:1]) | ({10{write1}} & power_delay[10:1]);
      bank1_din <= {64{write1}} & updated_word;
    end
  end

  // CELL OUTPUT
  // The bank that is not written in a cycle holds a zero word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= grid_write;
    end
  end

  always_ff @(posedge clk) begin
    cell_delay <= power_delay;
  end

  assign cell_power = bank0_din | bank1_din;

  // PASS CONTROL
  logic last_write;
  logic active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write <= 1'b0;
      done <= 1'b0;
      active <= 1'b0;
    end else begin
      last_write <= grid_write & (&power_delay);
      done <= last_write & ~abort;
      if (start) begin
        active <= 1'b1;
      end else if (done | abort) begin
        active <= 1'b0;
      end
    end
  end

  assign busy = active;

endmodule
