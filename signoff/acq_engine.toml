include = ["signoff/acq_engine.limits.toml", "signoff/supply_sources.toml"]
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/acq_engine/eco"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# DECKS
# The kit's extra rules took over 90 minutes a deck on this die; the release
# leaves them out above 10,000 cells, and the whole run does the same.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/acq_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_engine_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL has the scan ports with scan_out tied low"

# CANDIDATE STREAM BENCH
# The two-entry output buffer under back-pressure, ABORT, rst_core_n and rst_fab_n, against the model's lists.
[[extra_bench]]
top = "candidate_stream_tb"
files = ["tb/sample_source.sv", "tests/bench/candidate_stream_tb.sv"]
plusargs = ["+test=patterns", "+test=random +seed=1", "+test=random +seed=2", "+test=abort", "+test=core_reset", "+test=first_cycle"]

# ABORT TIMING BENCH
# The end of an aborted search in every phase of the interface document's table,
# timed at irq. abort_end runs clk_fab at 2.88 clk_core periods, which shows an
# end one core cycle late. The other runs take clk_fab at 1.17 periods, at which
# one search shows an end one core cycle early or late, and reach CHECK.
# abort_bist stops searches by bist_en instead of an ABORT. abort_bist_meet
# meets an ABORT with bist_en and reads back the writes that bist_en drops.
# abort_early takes clk_fab at 50 MHz, which shows an end one core cycle early,
# and asserts rst_core_n on either side of the edge that records ABORTED.
[[extra_bench]]
top = "survivor_tb"
files = ["tests/bench/survivor_tb.sv"]
plusargs = ["+test=abort_end", "+test=abort_early", "+test=abort_code", "+test=abort_load", "+test=abort_pass", "+test=abort_send", "+test=abort_bist", "+test=abort_bist_meet"]

# RESULT CROSSING BENCH
# The five results taken by clk_fab at the done edge h, read just before and
# after it, and rst_core_n swept from edge t + 0.5 to h + 30 ns at the end of
# a search that clips. first_idle reads STATUS every clk_fab cycle up to the
# first BUSY 0 word, after a clean search and after a clipping one.
[[extra_bench]]
top = "result_crossing_tb"
files = ["tb/sample_source.sv", "tests/bench/result_crossing_tb.sv"]
plusargs = ["+test=reset_lost", "+test=reset_fall", "+test=reset_done", "+test=reset_late", "+test=first_idle"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite signals that a single-transfer slave with no protection checks does not use; htrans[1] alone tells a transfer from IDLE or BUSY, and SEQ is served like NONSEQ"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fab_regs.request", "u_fab_regs.abort_request", "u_sequencer.busy", "u_sequencer.alive", "u_bist_bus.bist_active"]
reason = "command levels into clk_core and the core's busy, reset and BIST levels into clk_fab, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fab_regs.cfg_prn", "u_fab_regs.cfg_carrier_step", "u_fab_regs.cfg_doppler_bin", "u_fab_regs.cfg_periods", "u_fab_regs.cfg_grid_shift", "u_fab_regs.cfg_threshold_factor"]
reason = "configuration locked from START until done and copied once, in the cycle the synchronized request is accepted"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.result", "u_sequencer.result_noise_sum", "u_sequencer.result_threshold", "u_sequencer.result_candidates", "u_sequencer.result_saturated"]
reason = "core results in registers without reset, written before the core's busy level falls and held until the next accepted start, so a core reset cannot change them; latched at the clk_fab edge whose synchronized busy level is low after being high"
