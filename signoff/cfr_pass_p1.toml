# cfr_pass_p1: the pass partition of the one-peak derivative, from the same sources with one peak
include = ["signoff/cfr_pass_p1.limits.toml", "signoff/cfr_pass.grade.toml", "signoff/cfr_pass.common.toml"]
design = "build/p1/cfr_pass_p1.json"

[files]
synth = "build/cfr_pass_p1/synth/synth.v"
def = "build/cfr_pass_p1/6_final.def"
gds = "build/cfr_pass_p1/6_final.gds"

# The derivative's logic power stays below the two-peak pass's 6.28 mW of release 1.4 (specification,
# "One-peak derivative").
[[goal]]
figure = "logic_power_below_two_peak_mw"
value = "power_mw - macro_power_mw"
max = 6.28

# Faults of this design
[[fault]]
patch = "tests/faults/clock_gate_held_off.patch"
fails = "bench"
