# cfr_pass: the hardened pass partition
include = ["signoff/cfr_pass.limits.toml", "signoff/cfr_pass.grade.toml", "signoff/cfr_pass.common.toml"]
design = "designs/cfr_pass.json"

[files]
synth = "build/cfr_pass/synth/synth.v"
def = "build/cfr_pass/6_final.def"
gds = "build/cfr_pass/6_final.gds"

# Faults of this design
[[fault]]
patch = "tests/faults/clock_gate_held_off.patch"
fails = "bench"
