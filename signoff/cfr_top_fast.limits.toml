# Southport-CFR top level, 1.25 GHz speed grade: limits from the specification
# Same function, cycle latency, outline and port budgets as the 1.125 GHz grade; the fabric and scan
# shift clocks are unchanged.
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
period_ns = 0.8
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

# Outline of the row of six partitions with their channels, the same footprint as the 1.125 GHz grade
[[goal]]
figure = "die_area_um2"
max = 72800
