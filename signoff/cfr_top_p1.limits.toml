# Southport-CFR top level, one-peak derivative: six one-peak passes in a row. Limits from the
# specification: the same clocks, modes, port budgets, cycle latency and throughput as the two-peak top.
# The outline follows from the passes' outline and channels of at most 12 um, which the project's own
# checks measure.
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"

[power]
corner = "SS"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_cycles_per_vector"
max = 8.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 164
