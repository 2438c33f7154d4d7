# cfr_pass_eco: the pass of the ECO revision, which rounds the lane products, made by a scripted change of
# the routed base pass
include = ["signoff/cfr_pass.limits.toml", "signoff/cfr_pass.common.toml"]
design = "build/eco/cfr_pass.json"

[files]
synth = "build/cfr_pass_eco/synth/synth.v"
def = "build/cfr_pass_eco/6_final.def"
gds = "build/cfr_pass_eco/6_final.gds"

# The ECO starts from the routed base pass as make rebuilds it. Macros, placement and the clock tree stay,
# but for the cells that the ECO's own goals count.
[frozen]
start = "build/cfr_pass/6_final.def"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["g_peak*.g_lane*.u_lane.product_i[9]$_DFF_P_", "g_peak*.g_lane*.u_lane.product_q[9]$_DFF_P_"]
reason = "the eight round flops of the ECO are new sinks of existing clock leaves, the leaves of their lanes' bit-10 flops"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300

# Faults of this design
# The ECO's sources are a patched copy in the build folder, so a fault in a patch remakes that copy.
[[fault]]
patch = "tests/faults/eco_rounding_ties_down.patch"
build = "make eco-sources"
fails = "bench:run/test=rounding"

# The ECO stages run again on the base pass's routed database, which make takes as it stands (-o), so the
# base pass is neither rebuilt nor needed beyond the ECO's start.
[[fault]]
patch = "tests/faults/eco_round_flop_unchained.patch"
build = "make -o build/cfr_pass/6_final.odb build/cfr_pass_eco/6_final.odb"
needs = ["build/cfr_pass_eco/eco_base.odb", "build/cfr_pass_eco/synth/synth.v", "build/cfr_pass_eco/6_final.v"]
command = "make check-scan-shift-pass CHECKS=build/checks-eco CHECK_PASS_NETLIST=build/cfr_pass_eco/6_final.v"
says = "scan flops in no chain"
release = true
