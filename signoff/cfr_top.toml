# cfr_top: the top level, with six hardened passes in a row
include = ["signoff/cfr_top.limits.toml", "signoff/cfr_top.grade.toml", "signoff/cfr_top.common.toml", "signoff/cfr_top.pass.toml"]
design = "design.json"

# The pass views are the routed pass's. Runs before it is routed point pass_views at the estimates made
# from the placed pass (-D pass_views=build/cfr_top/pass_estimate), and their figures are estimates.
[vars]
pass_views = "build/cfr_pass/views"
pass_gds = "build/cfr_pass/6_final.gds"
top_def = "build/cfr_top/6_final.def"

[files]
synth = "build/cfr_top/synth/synth.v"
def = "$top_def"
gds = "build/cfr_top/6_final.gds"

# Faults of this design
[[fault]]
patch = "tests/faults/clock_gate_held_off.patch"
fails = "bench"
