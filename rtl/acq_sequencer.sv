// Search sequencer of the acquisition engine.
module acq_sequencer
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        request,
  input  logic        abort_request,
  input  logic        bist_active,
  input  logic [5:0]  cfg_prn,
  input  logic [31:0] cfg_carrier_step,
  input  logic [7:0]  cfg_doppler_bin,
  input  logic [4:0]  cfg_periods,
  input  logic [5:0]  cfg_grid_shift,
  input  logic [7:0]  cfg_threshold_factor,
  output logic        busy,
  output logic        alive,
  output logic [2:0]  result,
  output logic [5:0]  prn,
  output logic [31:0] carrier_step,
  output logic [7:0]  doppler_bin,
  output logic [5:0]  grid_shift,
  output logic [7:0]  threshold_factor,
  output logic        unit_abort,
  output logic        frontend_start,
  output logic        frontend_restart,
  input  logic        frontend_done,
  input  logic        frontend_busy,
  output logic        gold_start,
  input  logic        gold_done,
  input  logic        gold_busy,
  output logic        fft_start,
  output logic [1:0]  fft_op,
  output logic [1:0]  fft_lane,
  input  logic        fft_done,
  input  logic        fft_busy,
  output logic        doppler_start,
  output logic        first_period,
  input  logic        doppler_busy,
  input  logic        grid_done,
  input  logic        grid_busy,
  output logic        list_start,
  input  logic        list_done,
  input  logic        list_busy,
  input  logic [28:0] list_noise_sum,
  input  logic [19:0] list_threshold,
  input  logic [5:0]  list_candidates,
  input  logic        grid_saturated,
  output logic [28:0] result_noise_sum,
  output logic [19:0] result_threshold,
  output logic [5:0]  result_candidates,
  output logic        result_saturated
);

  typedef enum logic [2:0] {
    CHECK,
    GOLD,
    LOAD,
    FFT,
    DOPPLER,
    LIST,
    ABORT,
    FINISH
  } state_t;

  // COMMAND HANDSHAKE
  logic request_low_seen;
  logic accept;

  assign accept = ~busy & request & request_low_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
      request_low_seen <= 1'b0;
    end else begin
      alive <= alive | ~request;
      request_low_seen <= ~request | (request_low_seen & ~accept);
    end
  end

  // HELD CONFIGURATION
  always_ff @(posedge clk) begin
    if (accept) begin
      prn <= cfg_prn;
      carrier_step <= cfg_carrier_step;
      doppler_bin <= cfg_doppler_bin;
      grid_shift <= cfg_grid_shift;
      threshold_factor <= cfg_threshold_factor;
    end
  end

  // CODE SPECTRUM STATE
  logic [5:0] stored_prn;
  logic       code_valid;
  logic       build_start;
  logic       build_done;

  always_ff @(posedge clk) begin
    if (build_start) begin
      stored_prn <= prn;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else if (bist_active | scan_mode | build_start) begin
      code_valid <= 1'b0;
    end else if (build_done) begin
      code_valid <= 1'b1;
    end
  end

  // SEARCH STATE MACHINE
  // The state rests in FINISH while idle, so every other state implies busy.
  state_t     state;
  logic       stop;
  logic       stopped_by_bist;
  logic       last_period;
  logic       all_idle;
  logic [4:0] periods_left;
  logic [1:0] frame;

  assign stop = bist_active | abort_request;
  assign last_period = periods_left == 5'd1;
  assign all_idle = ~(frontend_busy | gold_busy | fft_busy | doppler_busy | grid_busy | list_busy);
  assign build_start = (state == CHECK) & ((prn != stored_prn) | ~code_valid);
  assign build_done = fft_done & (fft_op == OP_CODE);
  assign fft_lane = frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      state <= FINISH;
      stopped_by_bist <= 1'b0;
      periods_left <= 5'd0;
      frame <= 2'd0;
      first_period <= 1'b0;
      fft_op <= OP_CODE;
      unit_abort <= 1'b0;
      frontend_start <= 1'b0;
      frontend_restart <= 1'b0;
      gold_start <= 1'b0;
      fft_start <= 1'b0;
      doppler_start <= 1'b0;
      list_start <= 1'b0;
    end else begin
      unit_abort <= 1'b0;
      frontend_start <= 1'b0;
      frontend_restart <= 1'b0;
      gold_start <= 1'b0;
      fft_start <= 1'b0;
      doppler_start <= 1'b0;
      list_start <= 1'b0;

      if (accept) begin
        busy <= 1'b1;
        state <= CHECK;
        periods_left <= cfg_periods;
        frame <= 2'd0;
        first_period <= 1'b1;
      end else if ((state != ABORT) & (state != FINISH) & stop) begin
        unit_abort <= 1'b1;
        stopped_by_bist <= bist_active;
        state <= ABORT;
      end else begin
        case (state)
          CHECK: begin
            if (build_start) begin
              gold_start <= 1'b1;
              state <= GOLD;
            end else begin
              frontend_start <= 1'b1;
              frontend_restart <= 1'b1;
              state <= LOAD;
            end
          end

          GOLD: begin
            if (gold_done) begin
              fft_start <= 1'b1;
              fft_op <= OP_CODE;
              state <= FFT;
            end
          end

          LOAD: begin
            if (frontend_done) begin
              fft_start <= 1'b1;
              fft_op <= OP_FORWARD;
              state <= FFT;
            end
          end

          FFT: begin
            if (fft_done) begin
              case (fft_op)
                OP_CODE: begin
                  frontend_start <= 1'b1;
                  frontend_restart <= 1'b1;
                  state <= LOAD;
                end

                OP_FORWARD: begin
                  fft_start <= 1'b1;
                  fft_op <= OP_MULTIPLY;
                end

                OP_MULTIPLY: begin
                  fft_start <= 1'b1;
                  fft_op <= OP_INVERSE;
                end

                OP_INVERSE: begin
                  frame <= frame + 2'd1;
                  if (frame == 2'd3) begin
                    doppler_start <= 1'b1;
                    list_start <= last_period;
                    state <= DOPPLER;
                  end else begin
                    frontend_start <= 1'b1;
                    state <= LOAD;
                  end
                end
              endcase
            end
          end

          DOPPLER: begin
            if (grid_done & last_period) begin
              state <= LIST;
            end else if (grid_done) begin
              periods_left <= periods_left - 5'd1;
              first_period <= 1'b0;
              frontend_start <= 1'b1;
              state <= LOAD;
            end
          end

          LIST: begin
            if (list_done) begin
              state <= FINISH;
            end
          end

          ABORT: begin
            if (all_idle) begin
              state <= FINISH;
            end
          end

          FINISH: begin
            if (request_low_seen) begin
              busy <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // RESULT
  // The result registers take no reset, so that a reset of clk_core after the end cannot
  // change them while clk_fab latches them. A search stopped by the reset keeps the
  // LOST_TO_RESET written when it was accepted.
  logic record_complete;
  logic record_abort;

  assign record_complete = (state == LIST) & list_done & ~stop;
  assign record_abort = (state == ABORT) & all_idle;

  always_ff @(posedge clk) begin
    if (accept) begin
      result <= RESULT_LOST_TO_RESET;
    end else if (record_complete) begin
      result <= RESULT_COMPLETE;
    end else if (record_abort) begin
      result <= stopped_by_bist ? RESULT_BIST_ABORTED : RESULT_ABORTED;
    end
  end

  always_ff @(posedge clk) begin
    if (record_complete) begin
      result_noise_sum <= list_noise_sum;
      result_threshold <= list_threshold;
      result_candidates <= list_candidates;
      result_saturated <= grid_saturated;
    end
  end

endmodule
