# Southport-CFR pass partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 4.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_cycles_per_vector"
max = 8.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 26

# Outline of the partition at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 9200
