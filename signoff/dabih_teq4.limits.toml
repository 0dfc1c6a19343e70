# Dabih-TEQ4: the four-lane derivative of Dabih-TEQ, the same function with a
# pass of 4 cycles a symbol, for the top of the next stepping. Clocks, modes,
# layers and IR drop are the block's; the sample-in and LLR budgets are those of
# the next stepping (50% and 55% of the period), the others the block's. The
# cell ceiling is twice the estimate of 31,000 cells at the planned four lanes.
# The die area holds the outline that release 1.5 derived from its first
# placement (3,981,202 um2) within 2%. Utilization, clock insertion and skew are
# measured by the project's own checks.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["ext_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["bst_*", "cfg_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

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
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_lanes"
min = 4
max = 4

[[goal]]
figure = "bench_pass_cycles_per_symbol"
max = 4.004

[[goal]]
figure = "pass_cycles_times_lanes"
value = "bench_pass_cycles_per_symbol * bench_lanes"
max = 16.016

[[goal]]
figure = "bench_turnaround_cycles"
max = 32

[[goal]]
figure = "die_area_um2"
min = 3900000
max = 4060000
