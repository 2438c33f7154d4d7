# cfr_top_eco: the top of the ECO revision, the base top's layout with the ECO pass in each of its six places
include = ["signoff/cfr_top.limits.toml", "signoff/cfr_top.common.toml"]
design = "build/eco/design.json"

[vars]
pass_views = "build/cfr_pass_eco/views"
pass_gds = "build/cfr_pass_eco/6_final.gds"
top_def = "build/cfr_top/6_final.def"

[files]
synth = "build/cfr_top_eco/synth/synth.v"
def = "$top_def"
gds = "build/cfr_top_eco/6_final.gds"
