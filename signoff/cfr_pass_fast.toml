# cfr_pass_fast: the hardened pass partition at the fast grade, from the same sources and floorplan
include = ["signoff/cfr_pass_fast.limits.toml", "signoff/cfr_pass_fast.grade.toml", "signoff/cfr_pass.common.toml"]
design = "build/fast/cfr_pass.json"

[files]
synth = "build/cfr_pass_fast/synth/synth.v"
def = "build/cfr_pass_fast/6_final.def"
gds = "build/cfr_pass_fast/6_final.gds"

# Faults of this design
[[fault]]
patch = "tests/faults/clock_gate_held_off.patch"
fails = "bench"
