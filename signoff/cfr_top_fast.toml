# cfr_top_fast: the top level at the fast grade, with six passes of that grade in the same row
include = ["signoff/cfr_top_fast.limits.toml", "signoff/cfr_top_fast.grade.toml", "signoff/cfr_top.common.toml", "signoff/cfr_top.pass.toml"]
design = "build/fast/design.json"

# The pass views are the routed pass's. Runs before it is routed point pass_views at the estimates made
# from the placed pass (-D pass_views=build/cfr_top_fast/pass_estimate), and their figures are estimates.
[vars]
pass_views = "build/cfr_pass_fast/views"
pass_gds = "build/cfr_pass_fast/6_final.gds"
top_def = "build/cfr_top_fast/6_final.def"

[files]
synth = "build/cfr_top_fast/synth/synth.v"
def = "$top_def"
gds = "build/cfr_top_fast/6_final.gds"

# Faults of this design
[[fault]]
patch = "tests/faults/clock_gate_held_off.patch"
fails = "bench"
