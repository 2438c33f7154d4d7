# Detailed placement and the placed design's reports

set previous 3_4_repair
source [file join [file dirname [info script]] open.tcl]

# Stages round the row of macros
# A level that sets stage_sides (pairs of instance pattern and side: west, east or north of the macro row)
# brings back into its side every cell of a stage that global placement let drift off it, next to the row's
# edge at the same height or width, before legalization. At the top, a wire from one stage to the register
# band had pulled the input stage's hop register in over the passes once.
if {[info exists stage_sides]} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set row_west [lindex [lsort -integer [lmap box $macros { $box xMin }]] 0]
  set row_east [lindex [lsort -integer [lmap box $macros { $box xMax }]] end]
  set row_south [lindex [lsort -integer [lmap box $macros { $box yMin }]] 0]
  set row_north [lindex [lsort -integer [lmap box $macros { $box yMax }]] end]
  set step [expr {round($site_width * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach {pattern side} $stage_sides {
      if {![string match $pattern $name] || [$inst isFixed]} {
        continue
      }
      set box [$inst getBBox]
      set in_band [expr {[$box yMax] > $row_south && [$box yMin] < $row_north}]
      lassign [$inst getLocation] x y
      switch -- $side {
        west  { if {$in_band && [$box xMax] > $row_west} { set x [expr {$row_west - [$box getDX] - 4 * $step}]; incr moved } }
        east  { if {$in_band && [$box xMin] < $row_east} { set x [expr {$row_east + 4 * $step}]; incr moved } }
        north { if {[$box yMin] < $row_north} { set y $row_north; incr moved } }
        default { error "stage_sides: unknown side $side" }
      }
      $inst setLocation $x $y
      break
    }
  }
  puts "place: $moved stage cells brought back to their sides"
}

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
