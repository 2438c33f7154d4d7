# Southport-CFR pass partition, one-peak derivative (PEAKS = 1): limits from the specification
# Same clocks, modes, cycle latency, throughput, routing layers and IR-drop share as the two-peak pass.
# Two operator macros (one read lane, double-buffered) and the delay line; about 82% of the two-peak
# pass's 24,000 cells, so the ceiling is twice 20,000. The outline follows from 54% utilization, which
# the project's own floorplan check measures.
kind = "block"
kit = "asap7"
cells = 40000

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
