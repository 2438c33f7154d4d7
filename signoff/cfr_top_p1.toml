# cfr_top_p1: the top of the one-peak derivative, with six one-peak passes in a row
include = ["signoff/cfr_top_p1.limits.toml", "signoff/cfr_top.grade.toml", "signoff/cfr_top.common.toml", "signoff/cfr_top_p1.pass.toml"]
design = "build/p1/cfr_top_p1.json"

# The pass views are the routed one-peak pass's. Runs before it is routed point pass_views at the estimates
# made from the placed pass (-D pass_views=build/cfr_top_p1/pass_estimate), and their figures are estimates.
[vars]
pass_views = "build/cfr_pass_p1/views"
pass_gds = "build/cfr_pass_p1/6_final.gds"
top_def = "build/cfr_top_p1/6_final.def"

[files]
synth = "build/cfr_top_p1/synth/synth.v"
def = "$top_def"
gds = "build/cfr_top_p1/6_final.gds"

# Faults of this design
[[fault]]
patch = "tests/faults/clock_gate_held_off.patch"
fails = "bench"
