# cfr_top_p1_eco: the one-peak top of the ECO revision, the one-peak base top's layout with the one-peak ECO pass
# in each of its six places
include = ["signoff/cfr_top_p1.limits.toml", "signoff/cfr_top.grade.toml", "signoff/cfr_top.common.toml", "signoff/cfr_top_p1.pass.toml"]
design = "build/eco/p1/cfr_top_p1.json"

[vars]
pass_views = "build/cfr_pass_p1_eco/views"
pass_gds = "build/cfr_pass_p1_eco/6_final.gds"
top_def = "build/cfr_top_p1_eco/6_final.def"

[files]
synth = "build/cfr_top_p1_eco/synth/synth.v"
def = "$top_def"
gds = "build/cfr_top_p1_eco/6_final.gds"

# The top's layout is the base top's, untouched: only the pass inside each of its six places changes, and
# with it the pass's views and GDS. Ports, pins, outline, every cell, the clock tree and every wire stay.
# The start is the base top's routed database before its filler cells, since sign-off refuses a start that
# equals the final layout, and the fill is left out of the comparison for that reason.
[frozen]
start = "build/cfr_top_p1/5_2_route.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "the ECO changes the inside of the pass alone, and its abstract is the base pass's byte for byte"

# Faults of this design
[[fault]]
patch = "tests/faults/eco_rounding_ties_down.patch"
build = "make PEAKS=1 eco-sources"
fails = "bench"
