# Detailed placement and the placed design's reports

set previous 3_3_repair
source [file join [file dirname [info script]] open.tcl]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set reports [file join $build reports]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/placed_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/placed_hold.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

source [file join [file dirname [info script]] summary.tcl]
write_summary $reports/placed_summary.txt $summary_clocks

save_stage 3_place
write_verilog -remove_cells $tap_cell [file join $build 3_place.v]
