# Filler cells, the final database and its timing on extracted parasitics

# A level whose routed database passes through one more stage names it in previous before it sources this.
if {![info exists previous]} {
  set previous 5_2_route
}
set timed_corners {SS FF}
set clock_tree_built 1
set plain_constraints 1
source [file join [file dirname [info script]] open.tcl]
set_thread_count $route_threads
set reports [file join $build reports]

filler_placement $fill_cells
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the layout is written first.
save_stage 6_final
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] [file join $build 6_final.v]

# Timing
# The kit has one set of extraction rules, so both corners read the same parasitics. The macros are timed by
# their views.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $build 6_final.spef]
foreach corner $timed_corners {
  read_spef -corner $corner [file join $build 6_final.spef]
}
report_clock_skew -digits 1 > $reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
report_stage final

source [file join [file dirname [info script]] summary.tcl]
write_summary $reports/final_summary.txt $summary_clocks
