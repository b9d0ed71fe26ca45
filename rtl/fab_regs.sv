// AHB-Lite slave with the register file and the interrupt.
module fab_regs
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,
  output logic        request,
  output logic        abort_request,
  input  logic        core_busy,
  input  logic        core_alive,
  input  logic        core_bist_active,
  output logic [5:0]  cfg_prn,
  output logic [31:0] cfg_carrier_step,
  output logic [7:0]  cfg_doppler_bin,
  output logic [4:0]  cfg_periods,
  output logic [5:0]  cfg_grid_shift,
  output logic [7:0]  cfg_threshold_factor,
  input  logic [2:0]  core_result,
  input  logic [28:0] core_noise_sum,
  input  logic [19:0] core_threshold,
  input  logic [5:0]  core_candidates,
  input  logic        core_grid_saturated
);

  // WORD OFFSETS
  localparam logic [3:0] WORD_ID = 4'd0;
  localparam logic [3:0] WORD_START = 4'd1;
  localparam logic [3:0] WORD_ABORT = 4'd2;
  localparam logic [3:0] WORD_STATUS = 4'd3;
  localparam logic [3:0] WORD_IRQ_STATUS = 4'd4;
  localparam logic [3:0] WORD_IRQ_ENABLE = 4'd5;
  localparam logic [3:0] WORD_PRN = 4'd6;
  localparam logic [3:0] WORD_CARRIER_STEP = 4'd7;
  localparam logic [3:0] WORD_DOPPLER_BIN = 4'd8;
  localparam logic [3:0] WORD_PERIODS = 4'd9;
  localparam logic [3:0] WORD_GRID_SHIFT = 4'd10;
  localparam logic [3:0] WORD_THRESHOLD_FACTOR = 4'd11;
  localparam logic [3:0] WORD_NOISE_SUM = 4'd12;
  localparam logic [3:0] WORD_THRESHOLD = 4'd13;
  localparam logic [3:0] WORD_CANDIDATES = 4'd14;

  localparam logic [31:0] ID_VALUE = {24'h4143_01, 8'(LIST_LEN)};

  logic        data_write;                // write in its data phase
  logic [3:0]  data_index;
  logic        busy_previous;
  logic        result_ready;              // cycle after done or loss, results latched
  logic [2:0]  last_result;
  logic [1:0]  irq_status;                // LOST, DONE
  logic [1:0]  irq_enable;
  logic [28:0] noise_sum;
  logic [19:0] threshold;
  logic [5:0]  candidates;
  logic        grid_saturated;

  // DATA PHASE WRITES
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_prn;
  logic        write_carrier_step;
  logic        write_doppler_bin;
  logic        write_periods;
  logic        write_grid_shift;
  logic        write_threshold_factor;
  logic [5:0]  prn_next;
  logic [31:0] carrier_step_next;
  logic [7:0]  doppler_bin_next;
  logic [4:0]  periods_next;
  logic [5:0]  grid_shift_next;
  logic [7:0]  threshold_factor_next;

  assign write_irq_status = data_write & (data_index == WORD_IRQ_STATUS);
  assign write_irq_enable = data_write & (data_index == WORD_IRQ_ENABLE);
  assign write_prn = data_write & (data_index == WORD_PRN);
  assign write_carrier_step = data_write & (data_index == WORD_CARRIER_STEP);
  assign write_doppler_bin = data_write & (data_index == WORD_DOPPLER_BIN);
  assign write_periods = data_write & (data_index == WORD_PERIODS);
  assign write_grid_shift = data_write & (data_index == WORD_GRID_SHIFT);
  assign write_threshold_factor = data_write & (data_index == WORD_THRESHOLD_FACTOR);

  assign prn_next = write_prn ? hwdata[5:0] : cfg_prn;
  assign carrier_step_next = write_carrier_step ? hwdata : cfg_carrier_step;
  assign doppler_bin_next = write_doppler_bin ? hwdata[7:0] : cfg_doppler_bin;
  assign periods_next = write_periods ? hwdata[4:0] : cfg_periods;
  assign grid_shift_next = write_grid_shift ? hwdata[5:0] : cfg_grid_shift;
  assign threshold_factor_next = write_threshold_factor ? hwdata[7:0] : cfg_threshold_factor;

  // Configuration has no reset, so that a reset of clk_fab alone keeps what the core may copy
  always_ff @(posedge clk) begin
    cfg_prn <= prn_next;
    cfg_carrier_step <= carrier_step_next;
    cfg_doppler_bin <= doppler_bin_next;
    cfg_periods <= periods_next;
    cfg_grid_shift <= grid_shift_next;
    cfg_threshold_factor <= threshold_factor_next;
  end

  // ENGINE STATE
  logic done;
  logic lost;
  logic busy;
  logic search_running;
  logic complete;

  assign done = busy_previous & ~core_busy;
  assign lost = request & ~core_busy & ~core_alive;
  assign search_running = request | core_busy;
  assign complete = done & (core_result == RESULT_COMPLETE);

  // Busy is held through the done cycle, so it falls at the edge that takes the results
  assign busy = search_running | busy_previous;

  // ADDRESS PHASE
  logic       transfer;
  logic       legal_format;
  logic       mapped;
  logic [3:0] index;
  logic       start_write;
  logic       abort_write;
  logic       config_write;
  logic       prn_valid;
  logic       periods_valid;
  logic       start_allowed;
  logic       refused;
  logic       accept;
  logic       start_accept;
  logic       abort_accept;

  assign transfer = hsel & htrans[1] & hready;
  assign legal_format = (hsize == 3'd2) & (haddr[1:0] == 2'd0);
  assign mapped = haddr[11:6] == 6'd0;
  assign index = haddr[5:2];
  assign start_write = hwrite & mapped & (index == WORD_START);
  assign abort_write = hwrite & mapped & (index == WORD_ABORT);
  assign config_write = hwrite & mapped & (index >= WORD_PRN) & (index <= WORD_THRESHOLD_FACTOR);

  // START checks the next PRN and PERIODS, because a write to either may still be in its data phase
  assign prn_valid = (prn_next != 6'd0) & (prn_next <= 6'd32);
  assign periods_valid = (periods_next != 5'd0) & (periods_next <= 5'd16);
  assign start_allowed = ~busy & core_alive & ~core_bist_active & prn_valid & periods_valid;

  assign refused = ~legal_format | (config_write & busy) | (start_write & ~start_allowed);
  assign accept = transfer & ~refused;
  assign start_accept = accept & start_write;
  assign abort_accept = accept & abort_write & search_running;

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (!hreadyout) begin
      hreadyout <= 1'b1;
      hresp <= 1'b1;
    end else if (transfer & refused) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
    end else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_write <= 1'b0;
      data_index <= 4'd0;
    end else begin
      data_write <= accept & hwrite & mapped;
      data_index <= index;
    end
  end

  // COMMANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      abort_request <= 1'b0;
    end else begin
      request <= start_accept | (request & ~core_busy & core_alive);
      abort_request <= (abort_request | abort_accept) & ~done & ~lost;
    end
  end

  // RESULTS
  // The core holds its results, without reset, from before its busy level falls until the next
  // accepted start, so all five are taken at the done edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_previous <= 1'b0;
      result_ready <= 1'b0;
      last_result <= RESULT_NONE;
    end else begin
      busy_previous <= core_busy;
      result_ready <= done | lost;
      if (done) begin
        last_result <= core_result;
      end else if (lost) begin
        last_result <= RESULT_LOST_TO_RESET;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_sum <= 29'd0;
      threshold <= 20'd0;
      candidates <= 6'd0;
      grid_saturated <= 1'b0;
    end else if (complete) begin
      noise_sum <= core_noise_sum;
      threshold <= core_threshold;
      candidates <= core_candidates;
      grid_saturated <= core_grid_saturated;
    end
  end

  // INTERRUPT
  logic [1:0] irq_set;
  logic [1:0] irq_clear;
  logic [1:0] irq_status_next;
  logic [1:0] irq_enable_next;

  assign irq_set[0] = result_ready;
  assign irq_set[1] = result_ready & (last_result == RESULT_LOST_TO_RESET);
  assign irq_clear = write_irq_status ? hwdata[1:0] : 2'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = write_irq_enable ? hwdata[1:0] : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 2'd0;
      irq_enable <= 2'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status & irq_enable);
    end
  end

  // READ DATA
  // Written registers are read through their next value, so a read right behind a write returns it.
  logic        read;
  logic [31:0] read_data;

  assign read = accept & ~hwrite & mapped;

  always_comb begin
    case (index)
      WORD_ID: read_data = ID_VALUE;
      WORD_STATUS: read_data = {24'd0, grid_saturated, last_result, 1'b0, ~core_alive, core_bist_active, busy};
      WORD_IRQ_STATUS: read_data = {30'd0, irq_status_next};
      WORD_IRQ_ENABLE: read_data = {30'd0, irq_enable_next};
      WORD_PRN: read_data = {26'd0, prn_next};
      WORD_CARRIER_STEP: read_data = carrier_step_next;
      WORD_DOPPLER_BIN: read_data = {24'd0, doppler_bin_next};
      WORD_PERIODS: read_data = {27'd0, periods_next};
      WORD_GRID_SHIFT: read_data = {26'd0, grid_shift_next};
      WORD_THRESHOLD_FACTOR: read_data = {24'd0, threshold_factor_next};
      WORD_NOISE_SUM: read_data = {3'd0, noise_sum};
      WORD_THRESHOLD: read_data = {12'd0, threshold};
      WORD_CANDIDATES: read_data = {26'd0, candidates};
      default: read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= 32'd0;
    end else begin
      hrdata <= read ? read_data : 32'd0;
    end
  end

endmodule
