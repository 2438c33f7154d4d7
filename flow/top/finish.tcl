# Filler cells, the final database and its timing on extracted parasitics

set previous 5_2_route
set timed_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set reports [file join $build reports]

filler_placement $fill_cells
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the layout is written first.
write_db [file join $build 6_final.odb]
write_def [file join $build 6_final.def]
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] [file join $build 6_final.v]

# Timing
# The kit has one set of extraction rules, so both corners read the same parasitics. The passes are timed by
# their views.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $build 6_final.spef]
foreach corner $timed_corners {
  read_spef -corner $corner [file join $build 6_final.spef]
}
report_clock_skew -digits 1 > $reports/final_skew.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

source [file join [file dirname [info script]] summary.tcl]
write_summary $reports/final_summary.txt
