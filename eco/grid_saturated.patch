diff --git a/design.json b/design.json
index 5d1dc01..a244ca6 100644
--- a/design.json
+++ b/design.json
@@ -1,28 +1,28 @@
 {
   "top": "acq_engine",
   "files": [
-    "rtl/acq_pkg.sv",
-    "rtl/clock_gate.sv",
-    "rtl/sync_bit.sv",
-    "rtl/sync_bit_noreset.sv",
-    "rtl/reset_sync.sv",
-    "rtl/sram_1p_1024x64.sv",
-    "rtl/sram_2p_1024x32.sv",
-    "rtl/fab_regs.sv",
-    "rtl/cdc_bridge.sv",
-    "rtl/bist_bus.sv",
-    "rtl/acq_sequencer.sv",
-    "rtl/sine_table.sv",
-    "rtl/sample_frontend.sv",
-    "rtl/gold_code_gen.sv",
-    "rtl/twiddle_rom.sv",
-    "rtl/fft_dot_product.sv",
-    "rtl/fft_butterfly.sv",
-    "rtl/fft_engine.sv",
-    "rtl/doppler_bins.sv",
-    "rtl/grid_accumulator.sv",
-    "rtl/candidate_list.sv",
-    "rtl/acq_engine.sv"
+    "build/eco/source/rtl/acq_pkg.sv",
+    "build/eco/source/rtl/clock_gate.sv",
+    "build/eco/source/rtl/sync_bit.sv",
+    "build/eco/source/rtl/sync_bit_noreset.sv",
+    "build/eco/source/rtl/reset_sync.sv",
+    "build/eco/source/rtl/sram_1p_1024x64.sv",
+    "build/eco/source/rtl/sram_2p_1024x32.sv",
+    "build/eco/source/rtl/fab_regs.sv",
+    "build/eco/source/rtl/cdc_bridge.sv",
+    "build/eco/source/rtl/bist_bus.sv",
+    "build/eco/source/rtl/acq_sequencer.sv",
+    "build/eco/source/rtl/sine_table.sv",
+    "build/eco/source/rtl/sample_frontend.sv",
+    "build/eco/source/rtl/gold_code_gen.sv",
+    "build/eco/source/rtl/twiddle_rom.sv",
+    "build/eco/source/rtl/fft_dot_product.sv",
+    "build/eco/source/rtl/fft_butterfly.sv",
+    "build/eco/source/rtl/fft_engine.sv",
+    "build/eco/source/rtl/doppler_bins.sv",
+    "build/eco/source/rtl/grid_accumulator.sv",
+    "build/eco/source/rtl/candidate_list.sv",
+    "build/eco/source/rtl/acq_engine.sv"
   ],
   "inc": [],
   "clocks": [
@@ -52,13 +52,13 @@
   "bench": {
     "top": "acq_engine_tb",
     "files": [
-      "tb/sample_source.sv",
-      "tb/candidate_sink.sv",
-      "tb/acq_engine_tb.sv"
+      "build/eco/source/tb/sample_source.sv",
+      "build/eco/source/tb/candidate_sink.sv",
+      "build/eco/source/tb/acq_engine_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/source/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -66,6 +66,7 @@
       "+test=sixteen",
       "+test=stalls +seed=1",
       "+test=stalls +seed=2",
+      "+test=saturation",
       "+test=registers",
       "+test=core_reset",
       "+test=fab_reset",
@@ -74,7 +75,7 @@
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/acq_model.py",
+  "model": "build/eco/source/model/acq_model.py",
   "macros": [
     "RM_IHPSG13_2P_1024x32_c2_bm_bist",
     "RM_IHPSG13_1P_1024x64_c2_bm_bist"
diff --git a/model/acq_model.py b/model/acq_model.py
index 5f95848..c8a2f8a 100644
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -414,17 +414,18 @@ def bin_powers(bins_re, bins_im):
 
 
 def grid_scale(power, top, grid_shift):
+    """Bring the powers to the grid's scale, before the clip at CELL_MAX."""
     k = 2 * top - grid_shift
     if k >= 0:
-        return np.minimum(power << min(k, 17), CELL_MAX)
+        return power << min(k, 17)
     n = -k
     if n > 40:
         return np.zeros_like(power)
-    return np.minimum((power + (1 << (n - 1))) >> n, CELL_MAX)
+    return (power + (1 << (n - 1))) >> n
 
 
 def doppler_pass(lanes, grid_shift):
-    """Return the scaled powers of the period as an array [delay, bin]."""
+    """Return the scaled powers of the period as an array [delay, bin], before the clip."""
     yr, yi, top = align_frames(lanes)
     power = bin_powers(*doppler_dft(yr, yi))
     return grid_scale(power, top, grid_shift).T.copy()
@@ -432,10 +433,25 @@ def doppler_pass(lanes, grid_shift):
 
 # NONCOHERENT GRID
 
+@dataclass
+class PeriodClips:
+    powers: list        # scaled bin powers above CELL_MAX, for each bin
+    sums: list          # cell sums above CELL_MAX, for each bin
+    largest_power: int  # largest scaled bin power, before the clip
+    largest_sum: int    # largest cell sum, before the clip
+
+    @property
+    def clipped(self):
+        return sum(self.powers) + sum(self.sums) > 0
+
+
 def accumulate_grid(grid, scaled, first):
-    if first:
-        return scaled.copy()
-    return np.minimum(grid + scaled, CELL_MAX)
+    """Return the new cells and the clips of the period. Both clip points count."""
+    powers = np.minimum(scaled, CELL_MAX)
+    sums = powers if first else grid + powers
+    clips = PeriodClips((scaled > CELL_MAX).sum(axis=0).tolist(), (sums > CELL_MAX).sum(axis=0).tolist(),
+                        int(scaled.max()), int(sums.max()))
+    return np.minimum(sums, CELL_MAX), clips
 
 
 def grid_words(grid):
@@ -512,6 +528,12 @@ class SearchResult:
     list_words: list
     corr_clipped: int = 0       # delays clipped over the whole search
     period_grids: list = field(default_factory=list)
+    period_clips: list = field(default_factory=list)
+
+    @property
+    def grid_saturated(self):
+        """STATUS.GRID_SATURATED after the search: a clip in any period."""
+        return int(any(clips.clipped for clips in self.period_clips))
 
     @property
     def corr_words(self):
@@ -536,6 +558,7 @@ def run_search(config, beats, list_len=LIST_LEN, code=None):
     lanes = []
     period_exponents = []
     period_grids = []
+    period_clips = []
     clipped = 0
     for p in range(config.periods):
         lanes = []
@@ -547,8 +570,9 @@ def run_search(config, beats, list_len=LIST_LEN, code=None):
             clipped += int(lane.clipped.sum())
             lanes.append(lane)
         period_exponents.append([lane.exponent for lane in lanes])
-        grid = accumulate_grid(grid, doppler_pass(lanes, grid_shift), p == 0)
+        grid, clips = accumulate_grid(grid, doppler_pass(lanes, grid_shift), p == 0)
         period_grids.append(grid)
+        period_clips.append(clips)
 
     entries = rank_cells(grid, list_len)
     total = noise_sum(grid)
@@ -556,4 +580,4 @@ def run_search(config, beats, list_len=LIST_LEN, code=None):
     words = [candidate_word(config.prn, config.doppler_bin, e.fine_bin, e.delay, e.power, r)
              for r, e in enumerate(entries)]
     return SearchResult(code, lanes, period_exponents, grid, entries, total, limit,
-                        count_candidates(entries, limit), words, clipped, period_grids)
+                        count_candidates(entries, limit), words, clipped, period_grids, period_clips)
diff --git a/model/test_model.py b/model/test_model.py
index 9325e74..9ea7071 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -214,6 +214,27 @@ def check_strong_peak():
     assert error <= PEAK_POWER_FRACTION, f"peak {top.power}, expected {expected:.0f}"
 
 
+def check_grid_saturation():
+    # k = -1 rounds 131,070 down to 65,535 and 131,071 up to 65,536
+    power = np.array([[131069, 131070, 131071, 0]]).T
+    scaled = model.grid_scale(power, 20, 41)
+    assert scaled[:, 0].tolist() == [65535, 65535, 65536, 0], "power scale at k = -1"
+    assert model.grid_scale(np.array([1, 0]), 20, 24).tolist() == [65536, 0], "power scale at k = 16"
+    assert model.grid_scale(np.array([1, 0]), 20, 10).tolist() == [131072, 0], "power scale at k = 30"
+
+    grid, clips = model.accumulate_grid(None, scaled.T, True)
+    assert grid.tolist() == [[65535, 65535, 65535, 0]], "first period cells"
+    assert (clips.powers, clips.sums, clips.clipped) == ([0, 0, 1, 0], [0] * 4, True), "clip of a bin power"
+
+    grid, clips = model.accumulate_grid(np.array([[65535, 0, 100, 0]]), np.array([[0, 65535, 65435, 0]]), False)
+    assert grid.tolist() == [[65535, 65535, 65535, 0]] and not clips.clipped, "sum of exactly 65,535"
+    assert clips.largest_sum == model.CELL_MAX, "largest sum"
+
+    grid, clips = model.accumulate_grid(np.array([[65535, 0, 0, 0]]), np.array([[1, 0, 0, 0]]), False)
+    assert grid.tolist() == [[65535, 0, 0, 0]], "clipped sum not held at 65,535"
+    assert (clips.powers, clips.sums, clips.clipped) == ([0] * 4, [1, 0, 0, 0], True), "clip of a cell sum"
+
+
 def check_candidate_list():
     rng = np.random.default_rng(7)
     grids = [rng.integers(0, 4, (2048, 4)), np.zeros((2048, 4), dtype=np.int64)]
@@ -248,7 +269,7 @@ def check_case_files():
         result = model.run_search(config, beats)
         exponents = [result.code.exponent] + result.period_exponents[-1]
         expected = {
-            "results.hex": (8, [result.noise_sum, result.threshold, result.candidates]),
+            "results.hex": (8, [result.noise_sum, result.threshold, result.candidates, result.grid_saturated]),
             "list.hex": (12, result.list_words),
             "grid.hex": (16, [int(w) for w in result.grid_words]),
             "corr.hex": (16, [int(w) for w in result.corr_words]),
@@ -271,6 +292,7 @@ def check_case_outcomes():
         result = model.run_search(config, beats)
         top = result.entries[0]
         assert result.corr_clipped == 0, f"{name}: {result.corr_clipped} clipped delays"
+        generate.check_clips(case, result)
         if case.cn0 is None:
             assert result.candidates <= 2, f"{name}: {result.candidates} noise candidates"
             continue
@@ -278,7 +300,7 @@ def check_case_outcomes():
         assert abs((top.delay - case.delay + 1024) % 2048 - 1024) <= 1, f"{name}: peak at {top.delay}"
         assert top.fine_bin == expected_bin, f"{name}: peak in bin {top.fine_bin}"
         assert result.candidates >= 1, f"{name}: no candidate"
-        if case.periods > 1:
+        if case.periods > 1 and case.clip != "first":
             assert top.power == model.CELL_MAX, f"{name}: peak {top.power} not saturated"
             assert result.period_grids[0].max() < model.CELL_MAX, f"{name}: one period saturates"
 
@@ -293,6 +315,7 @@ CHECKS = [
     check_round_trip,
     check_code_spectrum,
     check_exponent_range,
+    check_grid_saturation,
     check_strong_peak,
     check_candidate_list,
     check_case_files,
diff --git a/rtl/acq_engine.sv b/rtl/acq_engine.sv
index 01110af..4367f7d 100644
--- a/rtl/acq_engine.sv
+++ b/rtl/acq_engine.sv
@@ -84,6 +84,7 @@ module acq_engine
   logic [28:0] noise_sum;
   logic [19:0] threshold;
   logic [5:0]  candidates;
+  logic        grid_saturated;
 
   fab_regs u_fab_regs (
     .clk(clk_fab),
@@ -113,7 +114,8 @@ module acq_engine
     .core_result(core_result),
     .core_noise_sum(noise_sum),
     .core_threshold(threshold),
-    .core_candidates(candidates)
+    .core_candidates(candidates),
+    .core_grid_saturated(grid_saturated)
   );
 
   logic bist_active;
@@ -416,6 +418,7 @@ module acq_engine
   logic        power_valid;
   logic [10:0] power_delay;
   logic [63:0] power;
+  logic        power_clipped;
   logic        cell_valid;
   logic [10:0] cell_delay;
   logic [63:0] cell_power;
@@ -438,7 +441,8 @@ module acq_engine
     .read_delay(read_delay),
     .power_valid(power_valid),
     .power_delay(power_delay),
-    .power(power)
+    .power(power),
+    .power_clipped(power_clipped)
   );
 
   grid_accumulator u_grid (
@@ -452,6 +456,7 @@ module acq_engine
     .power_valid(power_valid),
     .power_delay(power_delay),
     .power(power),
+    .power_clipped(power_clipped),
     .done(grid_done),
     .busy(grid_busy),
     .bank0_men(grid0_men),
@@ -466,7 +471,8 @@ module acq_engine
     .bank1_rdata(grid1_rdata),
     .cell_valid(cell_valid),
     .cell_delay(cell_delay),
-    .cell_power(cell_power)
+    .cell_power(cell_power),
+    .saturated(grid_saturated)
   );
 
   // CANDIDATE LIST
diff --git a/rtl/doppler_bins.sv b/rtl/doppler_bins.sv
index 9a4d629..1b41949 100644
--- a/rtl/doppler_bins.sv
+++ b/rtl/doppler_bins.sv
@@ -19,7 +19,8 @@ module doppler_bins
   output logic [10:0]        read_delay,
   output logic               power_valid,
   output logic [10:0]        power_delay,
-  output logic [63:0]        power
+  output logic [63:0]        power,
+  output logic               power_clipped
 );
 
   // ROUNDING AND SQUARING
@@ -240,10 +241,19 @@ module doppler_bins
     end
   end
 
+  logic [3:0] clipped;
+
+  always_comb begin
+    for (int m = 0; m < 4; m++) begin
+      clipped[m] = overflow[m] | rounded[m][16];
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int m = 0; m < 4; m++) begin
-      power[16*m +: 16] <= (overflow[m] | rounded[m][16]) ? 16'hffff : rounded[m][15:0];
+      power[16*m +: 16] <= clipped[m] ? 16'hffff : rounded[m][15:0];
     end
+    power_clipped <= |clipped;
   end
 
 endmodule
diff --git a/rtl/fab_regs.sv b/rtl/fab_regs.sv
index 2c1336d..86da54a 100644
--- a/rtl/fab_regs.sv
+++ b/rtl/fab_regs.sv
@@ -29,7 +29,8 @@ module fab_regs
   input  logic [2:0]  core_result,
   input  logic [28:0] core_noise_sum,
   input  logic [19:0] core_threshold,
-  input  logic [5:0]  core_candidates
+  input  logic [5:0]  core_candidates,
+  input  logic        core_grid_saturated
 );
 
   // WORD OFFSETS
@@ -61,6 +62,7 @@ module fab_regs
   logic [28:0] noise_sum;
   logic [19:0] threshold;
   logic [5:0]  candidates;
+  logic        grid_saturated;
 
   // DATA PHASE WRITES
   logic        write_irq_status;
@@ -215,10 +217,12 @@ module fab_regs
       noise_sum <= 29'd0;
       threshold <= 20'd0;
       candidates <= 6'd0;
+      grid_saturated <= 1'b0;
     end else if (result_complete) begin
       noise_sum <= core_noise_sum;
       threshold <= core_threshold;
       candidates <= core_candidates;
+      grid_saturated <= core_grid_saturated;
     end
   end
 
@@ -256,7 +260,7 @@ module fab_regs
   always_comb begin
     case (index)
       WORD_ID: read_data = ID_VALUE;
-      WORD_STATUS: read_data = {25'd0, last_result, 1'b0, ~core_alive, core_bist_active, busy};
+      WORD_STATUS: read_data = {24'd0, grid_saturated, last_result, 1'b0, ~core_alive, core_bist_active, busy};
       WORD_IRQ_STATUS: read_data = {30'd0, irq_status_next};
       WORD_IRQ_ENABLE: read_data = {30'd0, irq_enable_next};
       WORD_PRN: read_data = {26'd0, prn_next};
diff --git a/rtl/grid_accumulator.sv b/rtl/grid_accumulator.sv
index 58c8444..a48013e 100644
--- a/rtl/grid_accumulator.sv
+++ b/rtl/grid_accumulator.sv
@@ -12,6 +12,7 @@ module grid_accumulator
   input  logic        power_valid,
   input  logic [10:0] power_delay,
   input  logic [63:0] power,
+  input  logic        power_clipped,
   output logic        done,
   output logic        busy,
   output logic        bank0_men,
@@ -26,7 +27,8 @@ module grid_accumulator
   input  logic [63:0] bank1_rdata,
   output logic        cell_valid,
   output logic [10:0] cell_delay,
-  output logic [63:0] cell_power
+  output logic [63:0] cell_power,
+  output logic        saturated
 );
 
   // Edges from a correlation read in doppler_bins to the register of its power
@@ -66,6 +68,10 @@ module grid_accumulator
   assign grid_read = lead_valid[LEAD_STAGES-1] & ~first_period & ~abort;
   assign grid_read_delay = lead_delay[LEAD_STAGES-1];
 
+  logic grid_write;
+
+  assign grid_write = power_valid & ~abort;
+
   // SATURATING SUM
   // The first period writes the powers alone, and the banks are not read.
   logic [63:0] stored_word;
@@ -81,16 +87,36 @@ module grid_accumulator
     end
   end
 
+  // CLIP FLAG
+  // Set by a clipped bin power or a clipped cell sum in any period, and cleared
+  // when the first period of a search starts.
+  logic cell_clipped;
+
+  always_comb begin
+    cell_clipped = power_clipped;
+    for (int m = 0; m < 4; m++) begin
+      cell_clipped = cell_clipped | cell_sum[m][16];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else if (start & first_period) begin
+      saturated <= 1'b0;
+    end else if (grid_write & cell_clipped) begin
+      saturated <= 1'b1;
+    end
+  end
+
   // BANK REQUESTS
   // A bank never has a read and a write in the same cycle, because
   // GRID_LATENCY is odd and consecutive delays alternate banks.
-  logic grid_write;
   logic read0;
   logic read1;
   logic write0;
   logic write1;
 
-  assign grid_write = power_valid & ~abort;
   assign read0 = grid_read & ~grid_read_delay[0];
   assign read1 = grid_read & grid_read_delay[0];
   assign write0 = grid_write & ~power_delay[0];
diff --git a/tb/acq_engine_tb.sv b/tb/acq_engine_tb.sv
index 5656477..cc661aa 100644
--- a/tb/acq_engine_tb.sv
+++ b/tb/acq_engine_tb.sv
@@ -23,6 +23,7 @@ module acq_engine_tb;
   localparam logic [31:0] BUSY = 32'h1;
   localparam logic [31:0] BIST_ACTIVE = 32'h2;
   localparam logic [31:0] CORE_RESET = 32'h4;
+  localparam logic [31:0] GRID_SATURATED = 32'h80;
   localparam logic [31:0] IRQ_DONE = 32'h1;
   localparam logic [31:0] IRQ_LOST = 32'h2;
 
@@ -168,6 +169,7 @@ module acq_engine_tb;
   bit     checks_on;
   bit     search_open;            // a START was written and its done not yet seen
   longint watchdog_cycles;
+  bit     saturated_shown;        // GRID_SATURATED of the last COMPLETE search since rst_fab_n
   int     transfers;              // ahb_hburst and ahb_hprot follow this count, which the slave must ignore
 
   function automatic void fail(input string message);
@@ -186,7 +188,7 @@ module acq_engine_tb;
   endfunction
 
   function automatic logic [31:0] status_word(input logic [2:0] result, input logic [31:0] flags);
-    return flags | (32'(result) << 4);
+    return flags | (32'(result) << 4) | (saturated_shown ? GRID_SATURATED : 32'h0);
   endfunction
 
   task automatic wait_core(input int count);
@@ -239,14 +241,14 @@ module acq_engine_tb;
   string       case_name;
   int          case_periods;
   logic [31:0] case_config [0:5];
-  logic [31:0] case_results [0:2];
+  logic [31:0] case_results [0:3];
   logic [47:0] case_list [0:LIST_LEN-1];
   logic [63:0] case_grid [0:2047];
   logic [63:0] case_corr [0:2047];
   logic [63:0] case_code [0:1023];
 
   function automatic string case_path(input string name, input string file);
-    return {"tests/cases/", name, "/", file};
+    return {"build/eco/source/tests/cases/", name, "/", file};
   endfunction
 
   // A short or missing file would leave stale words behind $readmemh, so every file is counted first.
@@ -276,7 +278,7 @@ module acq_engine_tb;
     case_name = name;
     if (file_has_lines(case_path(name, "config.hex"), 6))
       $readmemh(case_path(name, "config.hex"), case_config);
-    if (file_has_lines(case_path(name, "results.hex"), 3))
+    if (file_has_lines(case_path(name, "results.hex"), 4))
       $readmemh(case_path(name, "results.hex"), case_results);
     if (file_has_lines(case_path(name, "list.hex"), LIST_LEN))
       $readmemh(case_path(name, "list.hex"), case_list);
@@ -285,7 +287,8 @@ module acq_engine_tb;
       fail($sformatf("%s: PERIODS %0d in config.hex", name, case_periods));
     if (file_has_lines(case_path(name, "samples.hex"), case_periods * BEATS_PER_PERIOD))
       u_source.load(case_path(name, "samples.hex"), case_periods * BEATS_PER_PERIOD);
-    $display("case %s: PRN %0d, %0d periods, %0d candidates", name, case_config[0], case_periods, case_results[2]);
+    $display("case %s: PRN %0d, %0d periods, %0d candidates, GRID_SATURATED %0d", name, case_config[0], case_periods,
+             case_results[2], case_results[3]);
   endtask
 
   // THRESHOLD and CANDIDATES for another THRESHOLD_FACTOR follow from NOISE_SUM and the list, which do not
@@ -491,9 +494,12 @@ module acq_engine_tb;
     end
   endtask
 
-  // STATUS and IRQ_STATUS after a search has reported done, then the interrupt is cleared.
-  task automatic end_search(input logic [31:0] expected_status, input logic [31:0] expected_irq);
-    check_register("STATUS", REG_STATUS, expected_status);
+  // STATUS and IRQ_STATUS after a search has reported done, then the interrupt is cleared. Only a COMPLETE
+  // search moves GRID_SATURATED, to the flag of its case.
+  task automatic end_search(input logic [2:0] result, input logic [31:0] flags, input logic [31:0] expected_irq);
+    if (result == RESULT_COMPLETE)
+      saturated_shown = case_results[3][0];
+    check_register("STATUS", REG_STATUS, status_word(result, flags));
     check_register("IRQ_STATUS", REG_IRQ_STATUS, expected_irq);
     write_register(REG_IRQ_STATUS, expected_irq);
     check_register("IRQ_STATUS after clear", REG_IRQ_STATUS, 32'h0);
@@ -524,7 +530,7 @@ module acq_engine_tb;
     write_config();
     start_search();
     wait_irq(case_name, limit);
-    end_search(status_word(RESULT_COMPLETE, 0), IRQ_DONE);
+    end_search(RESULT_COMPLETE, 0, IRQ_DONE);
     check_complete();
   endtask
 
@@ -676,6 +682,7 @@ module acq_engine_tb;
     #1.0;
     rst_core_n = 1'b0;
     rst_fab_n = 1'b0;
+    saturated_shown = 1'b0;
     wait_fab(4);
     checks_on = 1'b1;
     @(negedge clk_fab);
@@ -705,6 +712,7 @@ module acq_engine_tb;
     @(negedge clk_fab);
     #3.7;
     rst_fab_n = 1'b0;
+    saturated_shown = 1'b0;
   endtask
 
   // TEST: WORKLOAD
@@ -728,7 +736,7 @@ module acq_engine_tb;
       wait_irq(case_name, PERIOD_CYCLES);
       last_done = core_cycles;
       passes += case_periods;
-      end_search(status_word(RESULT_COMPLETE, 0), IRQ_DONE);
+      end_search(RESULT_COMPLETE, 0, IRQ_DONE);
       check_complete();
     end
 
@@ -766,11 +774,79 @@ module acq_engine_tb;
       fail("the random gaps never met smp_ready or cand_valid");
   endtask
 
+  // TEST: SATURATION
+  // GRID_SATURATED is read once the first period has passed the grid, and must still show the last COMPLETE search.
+  task automatic start_to_second_period();
+    logic [31:0] status;
+    write_config();
+    start_search();
+    wait (u_source.taken >= BEATS_PER_PERIOD + 100);
+    read_register(REG_STATUS, status);
+    check_value($sformatf("%s GRID_SATURATED in the second period", case_name), status & GRID_SATURATED,
+                saturated_shown ? GRID_SATURATED : 32'h0);
+  endtask
+
+  task automatic abort_in_second_period();
+    start_to_second_period();
+    write_register(REG_ABORT, 32'h1);
+    wait_irq({case_name, " aborted in the second period"}, 5000);
+    end_search(RESULT_ABORTED, 0, IRQ_DONE);
+    check_value($sformatf("%s beats taken before the ABORT", case_name), u_source.taken < 2 * BEATS_PER_PERIOD, 1'b1);
+    u_source.restart();
+  endtask
+
+  task automatic test_saturation();
+    string single_bin [0:5];
+    single_bin = '{"prn24_power0", "prn25_power2", "prn26_power3", "prn31_sum0", "prn32_sum1", "prn04_sum2"};
+    write_register(REG_IRQ_ENABLE, IRQ_DONE);
+
+    // One bin power of exactly 65,535
+    load_case("prn09_limit");
+    run_search(PERIOD_CYCLES);
+
+    // ABORT after a clipping period, flag clear
+    load_case("prn05_fading");
+    abort_in_second_period();
+
+    // Clip in the first period only
+    start_to_second_period();
+    wait_irq(case_name, case_periods * PERIOD_CYCLES);
+    end_search(RESULT_COMPLETE, 0, IRQ_DONE);
+    check_complete();
+    if (!saturated_shown)
+      fail("prn05_fading leaves GRID_SATURATED clear, so the ABORTs below cannot show it kept");
+
+    // ABORT after a clipping period, flag set
+    u_source.restart();
+    abort_in_second_period();
+
+    // ABORT after a period with no clip, flag set
+    load_case("prn22_summed");
+    abort_in_second_period();
+
+    // Clip in the last period only
+    run_search(case_periods * PERIOD_CYCLES);
+
+    // Cell sum of exactly 65,535
+    load_case("prn30_limit");
+    load_memories();
+    run_search(case_periods * PERIOD_CYCLES);
+    bist_on();
+    check_grid();
+    bist_off();
+
+    // One clipping bin at a time
+    foreach (single_bin[i]) begin
+      load_case(single_bin[i]);
+      run_search(case_periods * PERIOD_CYCLES);
+    end
+  endtask
+
   // TEST: REGISTERS
   task automatic test_registers();
     logic [31:0] value;
     logic [31:0] status;
-    logic [31:0] kept [0:2];
+    logic [31:0] kept [0:3];
     logic [11:0] unused_offsets [0:4];
     unused_offsets = '{12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
 
@@ -873,14 +949,14 @@ module acq_engine_tb;
     check_register("STATUS with PRN 32", REG_STATUS, BUSY);
     write_register(REG_ABORT, 32'h1);
     poll_status("PRN 32 aborted", BUSY, 32'h0, 20000, status);
-    end_search(status_word(RESULT_ABORTED, 0), IRQ_DONE);
+    end_search(RESULT_ABORTED, 0, IRQ_DONE);
     write_register(REG_PRN, 32'd1);
     write_register(REG_PERIODS, 32'd1);
     start_search();
     check_register("STATUS with PRN 1", REG_STATUS, status_word(RESULT_ABORTED, BUSY));
     write_register(REG_ABORT, 32'h1);
     poll_status("PRN 1 aborted", BUSY, 32'h0, 20000, status);
-    end_search(status_word(RESULT_ABORTED, 0), IRQ_DONE);
+    end_search(RESULT_ABORTED, 0, IRQ_DONE);
 
     // Busy engine
     write_config();
@@ -945,16 +1021,22 @@ module acq_engine_tb;
     check_register("STATUS after START in the first cycle after rst_fab_n", REG_STATUS, BUSY);
     write_register(REG_ABORT, 32'h1);
     poll_status("abort after rst_fab_n", BUSY, 32'h0, 20000, status);
-    end_search(status_word(RESULT_ABORTED, 0), IRQ_DONE);
+    end_search(RESULT_ABORTED, 0, IRQ_DONE);
   endtask
 
   // TEST: CORE RESET
   task automatic test_core_reset();
     logic [31:0] status;
 
+    // Clipping search ahead of the lost ones
+    load_case("prn05_fading");
+    write_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_LOST);
+    run_search(case_periods * PERIOD_CYCLES);
+    if (!saturated_shown)
+      fail("prn05_fading leaves GRID_SATURATED clear, so the lost searches cannot show it kept");
+
     // Reset in mid-pass
     load_case("prn07_strong");
-    write_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_LOST);
     write_config();
     start_search();
     wait (u_source.taken >= 700);
@@ -1001,16 +1083,17 @@ module acq_engine_tb;
     check_value("beats taken before START", u_source.taken, 0);
     start_search();
     wait_irq(case_name, PERIOD_CYCLES);
-    end_search(status_word(RESULT_COMPLETE, 0), IRQ_DONE);
+    end_search(RESULT_COMPLETE, 0, IRQ_DONE);
     check_complete();
   endtask
 
   // TEST: FAB RESET
   task automatic test_fab_reset();
-    bit error;
+    logic [31:0] status;
+    bit          error;
 
     // Configuration write overlapping START
-    load_case("prn28_mid");
+    load_case("prn22_summed");
     write_register(REG_IRQ_ENABLE, IRQ_DONE);
     write_config();
     start_then_write(REG_PRN, case_config[0] ^ 32'h1, error);
@@ -1037,9 +1120,18 @@ module acq_engine_tb;
     wait_fab(10);
     check_value("irq with IRQ_ENABLE cleared", irq, 1'b0);
     write_register(REG_IRQ_ENABLE, IRQ_DONE);
-    wait_irq(case_name, PERIOD_CYCLES);
-    end_search(status_word(RESULT_COMPLETE, 0), IRQ_DONE);
+    wait_irq(case_name, case_periods * PERIOD_CYCLES);
+    end_search(RESULT_COMPLETE, 0, IRQ_DONE);
     check_complete();
+    if (!saturated_shown)
+      fail("prn22_summed leaves GRID_SATURATED clear, so no reset can be seen to clear it");
+
+    // Idle reset after a clipping search
+    assert_fab_reset();
+    wait_fab(3);
+    read_register(REG_STATUS, status, 1'b0, 3'd2, 1'b1);
+    check_value("STATUS in the first cycle after rst_fab_n", status, 32'h0);
+    check_register("STATUS after idle rst_fab_n", REG_STATUS, 32'h0);
 
     // Reset while the request crosses
     // rst_fab_n asserts half a clk_fab cycle after the START, while the
@@ -1054,13 +1146,13 @@ module acq_engine_tb;
     check_register("STATUS after rst_fab_n behind START", REG_STATUS, BUSY);
     check_config("after rst_fab_n behind START");
     wait_irq(case_name, PERIOD_CYCLES);
-    end_search(status_word(RESULT_COMPLETE, 0), IRQ_DONE);
+    end_search(RESULT_COMPLETE, 0, IRQ_DONE);
     check_complete();
   endtask
 
   // TEST: ABORT
   task automatic test_abort();
-    logic [31:0] kept [0:2];
+    logic [31:0] kept [0:3];
 
     // Abort during the code build
     load_case("prn07_strong");
@@ -1070,7 +1162,7 @@ module acq_engine_tb;
     wait_core(3000);
     write_register(REG_ABORT, 32'h1);
     wait_irq("abort in code build", 5000);
-    end_search(status_word(RESULT_ABORTED, 0), IRQ_DONE);
+    end_search(RESULT_ABORTED, 0, IRQ_DONE);
     check_value("beats taken during code build", u_source.taken, 0);
 
     // Same PRN after it
@@ -1086,7 +1178,7 @@ module acq_engine_tb;
     wait_core(3000);
     write_register(REG_ABORT, 32'h1);
     wait_irq("abort in mid-pass", 5000);
-    end_search(status_word(RESULT_ABORTED, 0), IRQ_DONE);
+    end_search(RESULT_ABORTED, 0, IRQ_DONE);
     check_value("beats taken short of the period", u_source.taken < BEATS_PER_PERIOD, 1'b1);
     check_results(kept[0], kept[1], kept[2]);
 
@@ -1111,7 +1203,7 @@ module acq_engine_tb;
     check_register("STATUS with a candidate waiting", REG_STATUS, status_word(RESULT_COMPLETE, BUSY));
     u_sink.always_ready();
     wait_irq("abort in candidate sending", 5000);
-    end_search(status_word(RESULT_ABORTED, 0), IRQ_DONE);
+    end_search(RESULT_ABORTED, 0, IRQ_DONE);
     check_candidates(1);
     check_results(kept[0], kept[1], kept[2]);
 
@@ -1140,7 +1232,7 @@ module acq_engine_tb;
     logic [3:0]  write_port [0:6];
     logic [3:0]  other_port [0:6];
     logic [9:0]  addresses [0:3];
-    logic [31:0] kept [0:2];
+    logic [31:0] kept [0:3];
     bit          error;
     write_port = '{4'd0, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8};
     other_port = '{4'd1, 4'd2, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8};
@@ -1245,19 +1337,19 @@ module acq_engine_tb;
     load_case("prn07_again");
     run_search(PERIOD_CYCLES);
 
-    // bist_en in mid-search
+    // bist_en in mid-search, after a clipping period
     kept = case_results;
-    load_case("prn19_weak");
+    load_case("prn05_fading");
     write_config();
     start_search();
-    wait (u_source.taken >= 600);
+    wait (u_source.taken >= BEATS_PER_PERIOD + 100);
     wait_core(2000);
     @(negedge clk_core);
     bist_en = 1'b1;
     dout_known = 1'b0;
     wait_irq("bist_en in mid-search", 5000);
     poll_status("BIST seen", BIST_ACTIVE, BIST_ACTIVE, 200, status);
-    end_search(status_word(RESULT_BIST_ABORTED, BIST_ACTIVE), IRQ_DONE);
+    end_search(RESULT_BIST_ABORTED, BIST_ACTIVE, IRQ_DONE);
     check_results(kept[0], kept[1], kept[2]);
     write_register(REG_CARRIER_STEP, ~case_config[1]);
     check_register("CARRIER_STEP written after BIST abort", REG_CARRIER_STEP, ~case_config[1]);
@@ -1285,7 +1377,7 @@ module acq_engine_tb;
     end else begin
       $display("START as bist_en rose: OKAY");
       wait_irq("START as bist_en rose", 2000);
-      end_search(status_word(RESULT_BIST_ABORTED, BIST_ACTIVE), IRQ_DONE);
+      end_search(RESULT_BIST_ABORTED, BIST_ACTIVE, IRQ_DONE);
     end
     check_value("beats taken by START in BIST", u_source.taken, 0);
     bist_off();
@@ -1341,6 +1433,7 @@ module acq_engine_tb;
     transfers = 0;
     checks_on = 1'b0;
     search_open = 1'b0;
+    saturated_shown = 1'b0;
     dout_known = 1'b0;
     dout_last = 64'h0;
     core_reset_seen = 1'b0;
@@ -1359,11 +1452,12 @@ module acq_engine_tb;
       "workload": watchdog_cycles = 5 * PERIOD_CYCLES;
       "sixteen": watchdog_cycles = 18 * PERIOD_CYCLES;
       "stalls": watchdog_cycles = 2 * PERIOD_CYCLES;
+      "saturation": watchdog_cycles = 18 * PERIOD_CYCLES;
       "registers": watchdog_cycles = PERIOD_CYCLES;
-      "core_reset": watchdog_cycles = 2 * PERIOD_CYCLES;
-      "fab_reset": watchdog_cycles = 2 * PERIOD_CYCLES;
+      "core_reset": watchdog_cycles = 4 * PERIOD_CYCLES;
+      "fab_reset": watchdog_cycles = 4 * PERIOD_CYCLES;
       "abort": watchdog_cycles = 5 * PERIOD_CYCLES;
-      "bist": watchdog_cycles = 4 * PERIOD_CYCLES;
+      "bist": watchdog_cycles = 5 * PERIOD_CYCLES;
       default: watchdog_cycles = PERIOD_CYCLES;
     endcase
 
@@ -1373,6 +1467,7 @@ module acq_engine_tb;
       "workload": test_workload();
       "sixteen": test_sixteen();
       "stalls": test_stalls();
+      "saturation": test_saturation();
       "registers": test_registers();
       "core_reset": test_core_reset();
       "fab_reset": test_fab_reset();
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 7e19e92..3572fa7 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -6,7 +6,8 @@ Every file in this folder except this one is generated by
 (``model/acq_model.py``). The seeds are fixed, so running
 ``python3 tests/cases/generate.py`` rewrites identical files. The files are
 regenerated after any change to the model or to the case table, and committed
-with the generator.
+with the generator. The sources of release 1.1 are built by ``make
+eco-source``, which also generates their case files.
 
 ``cases.txt`` lists the case names, one per line. Each case folder holds the
 following files in ``$readmemh`` format, one hex word per line.
@@ -18,7 +19,7 @@ config.hex       6 x 8                      PRN, CARRIER_STEP, DOPPLER_BIN, PERI
                                             GRID_SHIFT, THRESHOLD_FACTOR as written by software
 samples.hex      PERIODS x 2048 x 8         ``smp_data`` beats in order, period ``p`` from
                                             beat 2048p
-results.hex      3 x 8                      NOISE_SUM, THRESHOLD, CANDIDATES
+results.hex      4 x 8                      NOISE_SUM, THRESHOLD, CANDIDATES, GRID_SATURATED
 list.hex         LIST_LEN x 12              final candidate list in rank order, the first
                                             CANDIDATES words being the expected stream
 grid.hex         2048 x 16                  final grid word of each delay
@@ -32,17 +33,27 @@ The samples are a PRN code at a given delay on a carrier of the coarse bin
 plus a residual Doppler, with Gaussian noise of 3 LSB rms, quantized to 4-bit
 I and Q.
 
-============== ======= ===== ======= ========= ========= ========== ======
-case           periods delay coarse  residual  C/N0      GRID_SHIFT factor
-============== ======= ===== ======= ========= ========= ========== ======
-prn07_strong   1       1000  +3 kHz  +230 Hz   50 dB-Hz  42         160
-prn07_again    1       512   +3 kHz  -90 Hz    50 dB-Hz  42         160
-prn19_weak     1       37    -2 kHz  -180 Hz   40 dB-Hz  39         160
-prn03_absent   1                               no signal 39         160
-prn28_mid      1       2047  0 kHz   +480 Hz   44 dB-Hz  40         160
-prn11_sixteen  16      1500  -1 kHz  -240 Hz   48 dB-Hz  42         64
-prn13_bright   1       300   +2 kHz  0 Hz      59 dB-Hz  45         160
-============== ======= ===== ======= ========= ========= ========== ======
+============== ======= ===== ======= ========= ============= ========== ====== ==============
+case           periods delay coarse  residual  C/N0          GRID_SHIFT factor GRID_SATURATED
+============== ======= ===== ======= ========= ============= ========== ====== ==============
+prn07_strong   1       1000  +3 kHz  +230 Hz   50 dB-Hz      42         160    0
+prn07_again    1       512   +3 kHz  -90 Hz    50 dB-Hz      42         160    0
+prn19_weak     1       37    -2 kHz  -180 Hz   40 dB-Hz      39         160    0
+prn03_absent   1                               no signal     39         160    0
+prn28_mid      1       2047  0 kHz   +480 Hz   44 dB-Hz      40         160    0
+prn11_sixteen  16      1500  -1 kHz  -240 Hz   48 dB-Hz      42         64     1
+prn13_bright   1       300   +2 kHz  0 Hz      59 dB-Hz      45         160    0
+prn05_fading   2       1234  -3 kHz  +250 Hz   59 dB-Hz      44         160    1
+prn22_summed   2       700   +1 kHz  -250 Hz   56 dB-Hz      44         160    1
+prn09_limit    1       64    +2 kHz  -40 Hz    60.4943 dB-Hz 45         160    0
+prn30_limit    2       1800  -1 kHz  +90 Hz    59.0402 dB-Hz 45         160    0
+prn24_power0   1       900   0 kHz   0 Hz      59 dB-Hz      44         160    1
+prn25_power2   1       1600  -2 kHz  +500 Hz   59 dB-Hz      43         160    1
+prn26_power3   1       333   +3 kHz  -250 Hz   59 dB-Hz      44         160    1
+prn31_sum0     2       100   -1 kHz  0 Hz      56 dB-Hz      44         160    1
+prn32_sum1     2       1111  +2 kHz  +250 Hz   56 dB-Hz      44         160    1
+prn04_sum2     2       1950  +1 kHz  +500 Hz   56 dB-Hz      43         160    1
+============== ======= ===== ======= ========= ============= ========== ====== ==============
 
 DOPPLER_BIN holds the coarse bin in kHz as an 8-bit two's complement number
 (0xFE for -2 kHz). The noise-only case runs at the +1 kHz bin. ``prn03_absent`` and
@@ -52,3 +63,32 @@ The residual Doppler of ``prn28_mid`` is counted from its NCO frequency.
 ``prn07_again``
 is listed right after ``prn07_strong``, so a testbench that runs the cases in
 the listed order reuses the stored PRN 7 code spectrum there.
+
+Clip cases
+----------
+
+GRID_SATURATED is 1 when a bin power brought to the grid's scale or a cell sum
+exceeds 65,535 in any period of the search. ``prn11_sixteen`` sets it through
+the sums of its peak cell in bin 3 from the third period on. The cases from
+``prn05_fading`` on place the clips on purpose, and ``generate.py`` checks each
+of them against the model's clip counts for every period and bin, so a case
+that no longer does its job stops the generation.
+
+- ``prn05_fading`` clips the power of bin 1 at one delay in the first period
+  (85,762 before the clip). Its second period is scaled by 0.05 before
+  quantization, so every power of that period rounds to 0 and nothing clips
+  after the first period.
+- ``prn22_summed`` clips no bin power. Its peak cell in bin 3 holds 40,025
+  after the first period and 82,986 before the clip in the last.
+- ``prn09_limit`` has one period whose largest power is 131,069, which
+  ``k`` = -1 brings to exactly 65,535.
+- ``prn30_limit`` has two periods whose peak cell adds up to exactly 65,535
+  (32,818 and 32,717).
+- A ``power`` case clips the power of the named bin alone, in its only
+  period, and a ``sum`` case clips the cell sum of the named bin alone, in its
+  last period.
+
+With ``prn05_fading`` and ``prn22_summed``, each of the four bin powers and
+the four cell sums thus has a case in which it alone sets the flag. A cell of
+exactly 65,535 is rare, so the C/N0 of the two limit cases is tuned to
+0.0001 dB.
diff --git a/tests/cases/cases.txt b/tests/cases/cases.txt
index 88906f6..9d6c924 100644
--- a/tests/cases/cases.txt
+++ b/tests/cases/cases.txt
@@ -5,3 +5,13 @@ prn03_absent
 prn28_mid
 prn11_sixteen
 prn13_bright
+prn05_fading
+prn22_summed
+prn09_limit
+prn30_limit
+prn24_power0
+prn25_power2
+prn26_power3
+prn31_sum0
+prn32_sum1
+prn04_sum2
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index 9efc869..70a184f 100644
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -27,6 +27,9 @@ class Case:
     threshold_factor: int
     seed: int
     centre_offset_hz: float = 0.0     # NCO tuned off the 1 kHz grid
+    fade: float = 1.0                 # signal and noise scale after the first period
+    clip: str = None                  # what the case must do at the grid's clip points
+    clip_bin: int = None              # the only bin that clips
 
 
 # CASE TABLE
@@ -57,6 +60,27 @@ CASES = [
     # re(Y0) at the peak is above 256, so its power is above 2^16 and reaches
     # the grid unsaturated only because GRID_SHIFT 45 (k = -1) halves it.
     Case("prn13_bright", 13, 1, 300, 2, 0.0, 59.0, 45, 160, 13002),
+    # The peak bin power clips in the first period. The second period is faded
+    # by 26 dB, so every power of it rounds to zero and the clipped cell stays
+    # at 65,535 with no new clip.
+    Case("prn05_fading", 5, 2, 1234, -3, 250.0, 59.0, 44, 160, 5007, fade=0.05, clip="first", clip_bin=1),
+    # Each period puts about 40,000 in the peak cell, so only the sum of the
+    # last period clips.
+    Case("prn22_summed", 22, 2, 700, 1, -250.0, 56.0, 44, 160, 22003, clip="last", clip_bin=3),
+    # C/N0 is tuned to a ten-thousandth of a dB so that the peak power of one
+    # period is 131,069, which k = -1 rounds to exactly 65,535.
+    Case("prn09_limit", 9, 1, 64, 2, -40.0, 60.4943, 45, 160, 9210, clip="limit"),
+    # Tuned the same way, so that two periods add up to exactly 65,535 in the
+    # peak cell.
+    Case("prn30_limit", 30, 2, 1800, -1, 90.0, 59.0402, 45, 160, 31085, clip="limit"),
+    # With the two above, every bin has a case in which its power alone clips,
+    # and one in which its cell sum alone clips.
+    Case("prn24_power0", 24, 1, 900, 0, 0.0, 59.0, 44, 160, 24007, clip="first", clip_bin=0),
+    Case("prn25_power2", 25, 1, 1600, -2, 500.0, 59.0, 43, 160, 25007, clip="first", clip_bin=2),
+    Case("prn26_power3", 26, 1, 333, 3, -250.0, 59.0, 44, 160, 26007, clip="first", clip_bin=3),
+    Case("prn31_sum0", 31, 2, 100, -1, 0.0, 56.0, 44, 160, 31007, clip="last", clip_bin=0),
+    Case("prn32_sum1", 32, 2, 1111, 2, 250.0, 56.0, 44, 160, 32007, clip="last", clip_bin=1),
+    Case("prn04_sum2", 4, 2, 1950, 1, 500.0, 56.0, 43, 160, 4007, clip="last", clip_bin=2),
 ]
 
 
@@ -82,11 +106,39 @@ def make_beats(case):
         carrier = np.exp(1j * (2 * np.pi * frequency * sample / SAMPLE_RATE + phase))
         signal = amplitude * chips[(sample - case.delay) % model.FRAME_POINTS] * carrier
 
-    i = np.clip(np.round(signal.real + noise[0]), -8, 7).astype(np.int64)
-    q = np.clip(np.round(signal.imag + noise[1]), -8, 7).astype(np.int64)
+    gain = np.where(sample < 4 * model.BEATS_PER_PERIOD, 1.0, case.fade)
+    i = np.clip(np.round(gain * (signal.real + noise[0])), -8, 7).astype(np.int64)
+    q = np.clip(np.round(gain * (signal.imag + noise[1])), -8, 7).astype(np.int64)
     return model.pack_beats(i, q)
 
 
+# CLIP CHECKS
+# A case that no longer clips where its name says fails here, at generation.
+def check_clips(case, result):
+    clips = result.period_clips
+    if case.clip == "first":
+        assert sum(clips[0].powers) > 0, f"{case.name}: no bin power clips in the first period"
+        later = [p for p, c in enumerate(clips) if p > 0 and c.clipped]
+        assert not later, f"{case.name}: periods {later} clip as well"
+    elif case.clip == "last":
+        powers = [p for p, c in enumerate(clips) if sum(c.powers)]
+        assert not powers, f"{case.name}: bin powers clip in periods {powers}"
+        early = [p for p, c in enumerate(clips[:-1]) if sum(c.sums)]
+        assert not early, f"{case.name}: cell sums clip in periods {early}"
+        assert sum(clips[-1].sums) > 0, f"{case.name}: no cell sum clips in the last period"
+    elif case.clip == "limit":
+        largest = max(max(c.largest_power, c.largest_sum) for c in clips)
+        assert largest == model.CELL_MAX, f"{case.name}: largest value {largest} at a clip point"
+        assert result.grid.max() == model.CELL_MAX, f"{case.name}: largest cell {result.grid.max()}"
+    else:
+        assert case.clip is None, f"{case.name}: unknown clip '{case.clip}'"
+
+    if case.clip_bin is not None:
+        others = [m for m in range(model.BINS) if m != case.clip_bin
+                  and any(c.powers[m] or c.sums[m] for c in clips)]
+        assert not others, f"{case.name}: bins {others} clip as well"
+
+
 # CASE FILES
 
 def write_hex(path, values, digits):
@@ -103,12 +155,14 @@ def write_case(case):
                           case.periods, case.grid_shift, case.threshold_factor)
     beats = make_beats(case)
     result = model.run_search(config, beats)
+    check_clips(case, result)
 
     folder = CASES_DIR / case.name
     folder.mkdir(exist_ok=True)
     write_hex(folder / "config.hex", config.words(), 8)
     write_hex(folder / "samples.hex", beats, 8)
-    write_hex(folder / "results.hex", [result.noise_sum, result.threshold, result.candidates], 8)
+    write_hex(folder / "results.hex",
+              [result.noise_sum, result.threshold, result.candidates, result.grid_saturated], 8)
     write_hex(folder / "list.hex", result.list_words, 12)
     write_hex(folder / "grid.hex", result.grid_words, 16)
     write_hex(folder / "corr.hex", result.corr_words, 16)
@@ -121,10 +175,14 @@ def write_case(case):
 def describe(case, result):
     top = result.entries[0]
     saturated = sum(1 for e in result.entries if e.power == model.CELL_MAX)
+    clips = [f"{p}:{c.powers}/{c.sums}" for p, c in enumerate(result.period_clips) if c.clipped]
+    largest = max(max(c.largest_power, c.largest_sum) for c in result.period_clips)
     return (f"{case.name}: candidates {result.candidates}, top delay {top.delay} bin {top.fine_bin} "
             f"power {top.power}, NOISE_SUM {result.noise_sum}, THRESHOLD {result.threshold}, "
             f"e_code {result.code.exponent}, e_corr {result.period_exponents[-1]}, "
-            f"saturated list entries {saturated}, clipped delays {result.corr_clipped}")
+            f"saturated list entries {saturated}, clipped delays {result.corr_clipped}, "
+            f"GRID_SATURATED {result.grid_saturated}, clips per bin as period:powers/sums {clips or 'none'}, "
+            f"largest value at a clip point {largest}")
 
 
 def main():
