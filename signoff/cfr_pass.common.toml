# cfr_pass: macros, ports and exceptions, shared by both revisions of both speed grades

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Port budgets between passes and to the top's spine; both sides are registered. Each minimum is what the
# driving side holds its data for after its mean clock arrival (see the budgets document).
[[timing.port]]
name = ["in_*"]
input_ns = [0.015, 0.6]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["load_*", "cfg_*", "core_rst_n"]
input_ns = [0.040, 0.6]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["core_clk"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["out_*", "stat_*"]
output_ns = [-0.015, 0.6]
load_ff = 2

# Scan leaves each pass 40% of the period: the maximum is the other side's 40% and the top's 20% of wire.
# The minimum is fixed, from one pass's scan_out to the next pass's scan_in.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.040, 0.53328]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.040, 6.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_en"]
input_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.040, 0.53328]
load_ff = 14

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.040, 6.0]
load_ff = 14

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# Goals of release 1.1 (see the specification, "Power"): the logic's power at SS on the workload run, apart
# from the macros, and hold kept above its limit so that no margin is traded for power. Each grade sets its
# own setup goal.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 8.5

[[goal]]
figure = "hold_slack_ns"
min = 0.0
