# cfr_pass_p1_eco: the one-peak pass of the ECO revision, which rounds the lane products, made by the same
# scripted change of the routed one-peak base pass
include = ["signoff/cfr_pass_p1.limits.toml", "signoff/cfr_pass.grade.toml", "signoff/cfr_pass.common.toml"]
design = "build/eco/p1/cfr_pass_p1.json"

[files]
synth = "build/cfr_pass_p1_eco/synth/synth.v"
def = "build/cfr_pass_p1_eco/6_final.def"
gds = "build/cfr_pass_p1_eco/6_final.gds"

# The ECO starts from the routed base pass as make rebuilds it and changes connections only (see the
# specification, "Metal-only change on the 1.2 base" and "Masks of the metal-only change"). The base layers,
# fill included, the clock tree, ports, pins, pin order and outline stay, but for the clock pins of the spare
# flops that become the round flops. The change draws on M1, V1, M2, V2 and M3 alone: every wire on V3 and M4
# and above is held as it was, the cut nets' stubs included, so those masks are the base's and five change.
[frozen]
start = "build/cfr_pass_p1/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = ["spare_flop*_SDFHx4"]
reason = "the round flops are spare flops of the base whose clock pins join existing clock leaves, the leaves of their lanes' bit-10 flops"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Faults of this design
# The ECO's sources are a patched copy in the build folder, so a fault in a patch remakes that copy.
[[fault]]
patch = "tests/faults/eco_rounding_ties_down.patch"
build = "make PEAKS=1 eco-sources"
fails = "bench:run/test=rounding"

# The ECO stages run again on the base pass's routed database, which make takes as it stands (-o), so the
# base pass is neither rebuilt nor needed beyond the ECO's start.
[[fault]]
patch = "tests/faults/eco_round_flop_unchained.patch"
build = "make PEAKS=1 -o build/cfr_pass_p1/6_final.odb build/cfr_pass_p1_eco/6_final.odb"
needs = ["build/cfr_pass_p1_eco/eco_base.odb", "build/cfr_pass_p1_eco/synth/synth.v", "build/cfr_pass_p1_eco/6_final.v"]
command = "make PEAKS=1 check-scan-shift-pass CHECKS=build/checks-p1-eco CHECK_PASS_NETLIST=build/cfr_pass_p1_eco/6_final.v"
says = "scan flops in no chain"
release = true

# The metal-only change must keep every base cell where it stands.
[[fault]]
patch = "tests/faults/eco_spare_moved.patch"
build = "make PEAKS=1 -o build/cfr_pass_p1/6_final.odb build/cfr_pass_p1_eco/6_final.odb"
needs = ["build/cfr_pass_p1_eco/eco_base.odb", "build/cfr_pass_p1_eco/synth/synth.v"]
fails = "frozen"

# A used spare with an input left on its tie changes the function.
[[fault]]
patch = "tests/faults/eco_spare_left_tied.patch"
build = "make PEAKS=1 -o build/cfr_pass_p1/6_final.odb build/cfr_pass_p1_eco/6_final.odb"
needs = ["build/cfr_pass_p1_eco/eco_base.odb", "build/cfr_pass_p1_eco/synth/synth.v"]
fails = "equiv"

# The change draws on M1 to M3 alone, so routing that may use M4 must show in the held layers.
[[fault]]
patch = "tests/faults/eco_route_on_m4.patch"
build = "make PEAKS=1 -o build/cfr_pass_p1/6_final.odb build/cfr_pass_p1_eco/6_final.odb"
needs = ["build/cfr_pass_p1_eco/eco_base.odb", "build/cfr_pass_p1_eco/synth/synth.v"]
fails = "frozen"
