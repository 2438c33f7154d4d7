# Flat timing of the top with the six passes' netlists and parasitics, at one corner in both modes

source [file join [file dirname [info script]] .. flow common kit.tcl]
set_thread_count $::env(CHECK_THREADS)

# One corner a session, as at sign-off. With several corners loaded, the kit's XOR2 and XNOR2 cells, whose
# arcs differ between the corners' Liberty files, lose some arcs at the later corner.
set corner $::env(CHECK_CORNER)
set name flat_timing_[string tolower $corner]
set modes {func shift}
set report [open $::env(CHECK_REPORT) w]
set failures {}

foreach variable {CHECK_TOP_NETLIST CHECK_TOP_SPEF CHECK_PASS_NETLIST CHECK_PASS_SPEF CHECK_TOP_SDC} {
  if {![file readable $::env($variable)]} {
    puts "$name FAIL $::env($variable) is missing"
    exit 1
  }
}

# Libraries
# The memories have one typical view, which serves every corner. The top's constraints give it the wider
# derate of a typical-only view.
foreach lib [concat [cell_liberty $corner] $memory_libs] {
  read_liberty $lib
}
with_output_to_variable units report_units
if {![regexp {time 1ps} $units]} {
  puts "$name FAIL the libraries' time unit is not 1 ps"
  exit 1
}
read_verilog $::env(CHECK_PASS_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)

# Reads the parasitics of every pass under its instance and the top's own, and returns the drivers whose
# loads have no parasitics. Drivers without loads (unread outputs) need none.
proc read_parasitics {passes} {
  foreach pass $passes {
    read_spef -path [get_full_name $pass] $::env(CHECK_PASS_SPEF)
  }
  read_spef $::env(CHECK_TOP_SPEF)
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $text]} {
    return [list "no annotation report"]
  }
  set missing {}
  foreach line [split $text \n] {
    set driver [string trim $line]
    if {[regexp {^Found (\d+) partially} $driver -> count] && $count > 0} {
      lappend missing "$count partially annotated drivers"
    }
    if {$driver eq "" || [string match Found* $driver]} {
      continue
    }
    set object [get_pins -quiet $driver]
    if {![llength $object]} {
      set object [get_ports -quiet $driver]
    }
    if {![llength $object]} {
      lappend missing "unknown driver $driver"
      continue
    }
    set net [get_nets -quiet -of_objects $object]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $driver
    }
  }
  return $missing
}

# One session holds both modes: linking again drops the constraints and parasitics, which are read anew.
set top_module $::env(CHECK_TOP_MODULE)
set pass_module $::env(CHECK_PASS_MODULE)
set results {}
foreach mode $modes {
  link_design -hier $top_module
  set passes [get_cells -quiet -filter "ref_name == $pass_module" *]
  if {[llength $passes] != 6} {
    puts "$name FAIL the top holds [llength $passes] passes ($pass_module), not 6"
    exit 1
  }
  set missing [read_parasitics $passes]
  if {[llength $missing]} {
    puts "$name FAIL [llength $missing] loaded drivers have no parasitics, [lindex $missing 0] first"
    exit 1
  }

  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(CHECK_TOP_SDC)
  set_propagated_clock [all_clocks]

  set setup [worst_slack -max]
  set hold [worst_slack -min]
  # A slack this large means that nothing was timed.
  foreach {side slack} [list setup $setup hold $hold] {
    if {$slack > 1e6} {
      puts "$name FAIL no $side path timed in $mode"
      exit 1
    }
  }
  puts [format "%-6s %-3s setup %8.1f ps  hold %8.1f ps" $mode $corner $setup $hold]
  puts $report [format "%s %s setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
  lappend results [list setup $setup $mode] [list hold $hold $mode]
  puts $report "\nWorst setup paths, $mode at $corner"
  with_output_to_variable text {report_checks -path_delay max -format end -group_path_count 10}
  puts $report $text
  puts $report "\nWorst hold paths, $mode at $corner"
  with_output_to_variable text {report_checks -path_delay min -format end -group_path_count 10}
  puts $report $text
}
close $report

# Verdict
# Setup must keep the goal of CHECK_SETUP_GOAL_PS (0 if unset), hold must not be negative.
set goal [dict create setup 0.0 hold 0.0]
if {[info exists ::env(CHECK_SETUP_GOAL_PS)]} {
  dict set goal setup $::env(CHECK_SETUP_GOAL_PS)
}
set figures {}
foreach side {setup hold} {
  set worst [lindex [lsort -real -index 1 [lsearch -all -inline -index 0 $results $side]] 0]
  lassign $worst side slack mode
  lappend figures [format "%s %.1f ps in %s (goal %.1f ps)" $side $slack $mode [dict get $goal $side]]
  if {$slack < [dict get $goal $side]} {
    lappend failures $side
  }
}
if {[llength $failures]} {
  puts "$name FAIL [join $figures {, }]"
  exit 1
}
puts "$name PASS [join $figures {, }]"
