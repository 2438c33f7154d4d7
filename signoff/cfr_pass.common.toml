# cfr_pass: modes, macros, ports and exceptions, shared by the base and the ECO revision

[[mode]]
name = "func"
sdc = ["flow/cfr_pass.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cfr_pass.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Port budgets between passes and to the top's spine; both sides are registered (see the budgets document).
[[timing.port]]
name = ["in_*", "load_*", "cfg_*", "core_rst_n"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["core_clk"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["out_*", "stat_*"]
output_ns = [0.0, 0.6]
load_ff = 2

[[timing.port]]
name = ["scan_en", "scan_in*"]
input_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 40]
load_ff = 14

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"
