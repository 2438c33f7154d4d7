# Routing of the ECO: the nets whose pins changed are drawn again, and every other wire stays. The placement
# ECO takes the whole wire of each such net away first. The metal-only change keeps the wire of a net that
# only gained pins, so that the router adds the new branches to it, and takes away the wire of a net that lost
# a pin (cut), which still reaches that pin.

set previous eco_1_edit
set timed_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] .. common open.tcl]
set_thread_count $route_threads
set block [ord::get_db_block]

# Nets of the edit, from its record
set record [open [file join $build reports eco_cells.txt]]
set lines [split [read $record] \n]
close $record
set cut {}
foreach line $lines {
  if {[lindex $line 0] eq "cut"} {
    dict set cut [lindex $line 1] 1
  }
}
global_route -start_incremental
set changed 0
set cleared 0
foreach line $lines {
  if {[lindex $line 0] ne "net"} {
    continue
  }
  set name [lindex $line 1]
  set net [$block findNet $name]
  incr changed
  if {$eco_mode eq "spares" && ![dict exists $cut $name]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: $changed nets to route again, $cleared of them from scratch"
global_route -end_incremental -congestion_report_file [file join $build reports eco_congestion.rpt]
detailed_route -output_drc [file join $build reports eco_route_drc.rpt] -verbose 1
check_wiring

# The finishing stage of the flow reads the routed database under the name of the flow's routing stage.
save_stage 5_2_route
