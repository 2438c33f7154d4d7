# Timing-driven global placement

set previous 3_1_stitch
source [file join [file dirname [info script]] open.tcl]

global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_2_global_place
