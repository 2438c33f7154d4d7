# cfr_top: modes of the standard grade (core clock 1.125 GHz), for both revisions
# The constraints take the grade from SPEED_GRADE.

[[mode]]
name = "func"
sdc = ["flow/cfr_top.sdc"]
vars = { SPEED_GRADE = "standard" }

[[mode]]
name = "shift"
sdc = ["flow/cfr_top.sdc"]
vars = { SPEED_GRADE = "standard" }

# Setup goal of release 1.1 (see the specification, "Power"), so that no margin is traded for power.
[[goal]]
figure = "setup_slack_ns"
min = 0.015
