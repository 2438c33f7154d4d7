# Routing of the ECO: the nets whose pins changed lose their wires, global routing makes new guides, and
# detailed routing draws those nets again around the wires that stay.

set previous eco_1_edit
set timed_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] .. common open.tcl]
set_thread_count $route_threads
set block [ord::get_db_block]

# Nets of the edit, from its record
set record [open [file join $build reports eco_cells.txt]]
set changed 0
foreach line [split [read $record] \n] {
  if {[lindex $line 0] eq "net"} {
    set net [$block findNet [lindex $line 1]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
close $record
puts "eco: $changed nets to route again"

global_route -congestion_report_file [file join $build reports eco_congestion.rpt]
detailed_route -output_drc [file join $build reports eco_route_drc.rpt] -verbose 1
check_wiring

# The finishing stage of the flow reads the routed database under the name of the flow's routing stage.
save_stage 5_2_route
