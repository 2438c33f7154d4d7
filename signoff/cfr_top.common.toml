# cfr_top: memories, ports and exceptions, shared by both revisions of both speed grades and both products;
# the pass macro comes from each product's own file

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Ports beyond the specification's budgets (see the budgets document)
[[timing.port]]
name = ["tile_*", "ahb_hsel", "ahb_haddr*", "ahb_htrans*", "ahb_hwrite", "ahb_hsize*", "ahb_hready", "ahb_hwdata*"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["hresetn"]
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"

# Shift mode keeps the functional budgets of the stream and bus ports.
[[timing.port]]
name = ["tile_*"]
modes = ["shift"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["dac_*"]
modes = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["core_clk", "hclk", "core_rst_n"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["dac_*", "ahb_hrdata*", "ahb_hreadyout", "ahb_hresp"]
load_ff = 10

[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in*"]
input_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 40]
load_ff = 2

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "the slave treats NONSEQ and SEQ alike, so it reads htrans[1] alone, and write data bits 30:24 belong to no register field"

# Crossings of the register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_fabric.request$*"]
reason = "request of the bridge handshake, from hclk into the core_clk synchronizer u_bridge_core.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.acknowledge$*"]
reason = "acknowledge of the bridge handshake, from core_clk into the hclk synchronizer u_bridge_fabric.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_fabric.request_index*", "u_bridge_fabric.request_write*", "u_bridge_fabric.request_wdata*"]
reason = "access payload, held while request is high and taken by the core half only when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.response_error*", "u_bridge_core.response_rdata*"]
reason = "response, held while acknowledge is high and taken by the AHB front end only when the synchronized acknowledge ends the access"

# Resets
# In shift mode scan_mode hands both raw resets past their synchronizers to the logic, for the tester.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in test, where the tester applies the resets with the clocks stopped"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously at the pin and released through u_core_reset_sync (core_clk) and u_core_reset_fabric_sync (hclk)"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_core_sync.*"]
modes = ["func"]
reason = "fabric reset, released synchronously to hclk for the AHB front end and synchronized into core_clk by u_fabric_reset_core_sync for the core half of the bridge"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan, and chains 8 and 9 are stitched by location after the first global placement"

# Goals of release 1.1 (see the specification, "Power"): hold kept above its limit at every level, so that no
# margin of the passes' power recovery is taken from the top. Each grade sets its own setup goal.
[[goal]]
figure = "hold_slack_ns"
min = 0.0
