kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# CLOCKS BY MODE
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333                  # 120 MHz, release 2.0 (releases 1.x: 9.433 ns, 106 MHz)
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["clk_fab"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# PORT BUDGETS BY INTERFACE
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["bist_*"]
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_pass"
max = 125000

# OUTLINE
# Fixed at RTL freeze: 3659.52 x 1220.94 um, 53% utilization at first synthesis
[[goal]]
figure = "die_area_um2"
max = 4468100
