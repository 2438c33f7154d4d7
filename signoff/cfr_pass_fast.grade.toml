# cfr_pass: modes of the fast grade (core clock 1.25 GHz), for both revisions
# The constraints take the grade from SPEED_GRADE.

[[mode]]
name = "func"
sdc = ["flow/cfr_pass.sdc"]
vars = { SPEED_GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["flow/cfr_pass.sdc"]
vars = { SPEED_GRADE = "fast" }

# Setup goal of the fast grade (see the specification, "Speed grade 1.25 GHz").
[[goal]]
figure = "setup_slack_ns"
min = 0.010
