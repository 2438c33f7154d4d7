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

# Summary
# Cells leave out taps and macros. The Vt of a cell is the last part of its name (R, L, SL).
set cells 0
set vt_counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getName] eq $tap_cell} {
    continue
  }
  incr cells
  dict incr vt_counts [lindex [split [$master getName] _] end]
}
set summary [open $reports/placed_summary.txt w]
puts $summary "cells $cells"
dict for {vt count} $vt_counts {
  puts $summary [format "vt_%s %d %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts $summary [format "wns_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
close $summary

write_db [file join $build 3_place.odb]
write_def [file join $build 3_place.def]
write_verilog -remove_cells $tap_cell [file join $build 3_place.v]
