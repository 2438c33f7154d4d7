# ECO routing: the changed nets drawn again, with every other wire held as it is

set previous eco_1_edit
set timed_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] .. common open.tcl]
set_thread_count $route_threads
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports [file join $build reports]

# Nets of the edit, from its record
set record [open [file join $reports eco_cells.txt]]
set lines [split [read $record] \n]
close $record
set cut {}
set changed_nets {}
set lost {}
foreach line $lines {
  switch [lindex $line 0] {
    cut { dict set cut [lindex $line 1] 1 }
    net { lappend changed_nets [lindex $line 1] }
    lost { dict lappend lost [lindex $line 1] [lrange $line 2 3] }
  }
}

# Eleven masks (release 1.3): a net that only gained pins keeps its wire, so that the router adds the new
# branches, and a net that lost a pin (cut) loses its wire, which still reaches that pin. The router may use
# every routing layer of the pass. Five masks (held): see held.tcl.
if {$eco_routing eq "open"} {
  global_route -start_incremental
  set cleared 0
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {$eco_mode eq "spares" && ![dict exists $cut $name]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: [llength $changed_nets] nets to route again, $cleared of them from scratch"
  global_route -end_incremental -congestion_report_file [file join $reports eco_congestion.rpt]
  detailed_route -output_drc [file join $reports eco_route_drc.rpt] -verbose 1
  check_wiring
} elseif {$eco_routing eq "held"} {
  source [file join [file dirname [info script]] held.tcl]
} else {
  error "eco_routing $eco_routing is neither held nor open"
}

# The finishing stage of the flow reads the routed database under the name of the flow's routing stage.
save_stage 5_2_route

