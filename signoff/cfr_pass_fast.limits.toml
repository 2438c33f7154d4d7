# Southport-CFR pass partition, 1.25 GHz speed grade: limits from the specification
# Same function, cycle latency, outline, grid and pins as the 1.125 GHz grade. The macros' power, which
# the IR-drop analysis uses, scales with the clock: 3.0 and 4.0 mW at 1.125 GHz give 3.34 and 4.45 mW.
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
macro_mw.fakeram7_128x64 = 3.34
macro_mw.fakeregfile_64x64 = 4.45

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8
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

# Outline of the partition at 54% utilization, the same footprint as the 1.125 GHz grade
[[goal]]
figure = "die_area_um2"
max = 9200
