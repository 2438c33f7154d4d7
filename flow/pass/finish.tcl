# Filler cells, the final database and its timing on extracted parasitics

set previous 5_2_route
set timed_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set_thread_count $route_threads
set reports [file join $build reports]

filler_placement $fill_cells
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the layout is written first.
write_db [file join $build 6_final.odb]
write_def [file join $build 6_final.def]
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] [file join $build 6_final.v]

# Timing
# The kit has one set of extraction rules, so both corners read the same parasitics.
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

# Summary
# Cells leave out taps, filler and macros. The Vt of a cell is the last part of its name (R, L, SL).
set cells 0
set vt_counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell || [$master getName] in $fill_cells} {
    continue
  }
  incr cells
  dict incr vt_counts [lindex [split [$master getName] _] end]
}
set summary [open $reports/final_summary.txt w]
puts $summary "cells $cells"
dict for {vt count} $vt_counts {
  puts $summary [format "vt_%s %d %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
close $summary
