# Checks at the flow's stop after placement: constraints, passes and supplies

source [file join [file dirname [info script]] settings.tcl]
set build $::env(TOP_BUILD)
set stage [expr {[info exists ::env(TOP_CHECK_STAGE)] ? $::env(TOP_CHECK_STAGE) : "3_place"}]
set_thread_count $threads
set failures {}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
read_db [file join $build $stage.odb]

# Constraints that match nothing
# The object queries are wrapped while the SDC is read, so that every empty match of the file itself is
# recorded. Queries with -quiet, and those of the port-budget helper, are left alone.
namespace eval ::stop {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::stop::$command
  proc ::$command {args} [string map [list @ $command] {
    set found [::stop::@ {*}$args]
    set caller [uplevel 1 {namespace current}]
    if {![llength $found] && "-quiet" ni $args && ![string match ::clock_arrival* $caller]} {
      lappend ::failures "constraint matches nothing: @ $args"
    }
    return $found
  }]
}
read_sdc $::env(TOP_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::stop::$command ::$command
}

# Unconstrained endpoints, unclocked registers, loops
source $platform_dir/setRC.tcl
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  lappend failures "check_setup found unconstrained or unclocked paths (listed above)"
}

# Ports without delays
# Only the asynchronous inputs, which a maximum delay bounds, may lack an input delay.
set listing [file join $build reports check_setup_ports.txt]
check_setup -verbose -no_input_delay -no_output_delay > $listing
set handle [open $listing]
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if {[llength $name] == 1 && [llength [get_ports -quiet $name]] && $name ni $asynchronous_inputs} {
    lappend failures "port $name has no delay"
  }
}
close $handle

# Passes
# Each pass is fixed in place, on the manufacturing grid, inside the core, unturned, and overlaps no other.
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "pass $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "pass $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "pass $name lies outside the core"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend failures "pass $name has orientation [$inst getOrient], not R0"
  }
}
foreach first $boxes {
  foreach second $boxes {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {$name_a < $name_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend failures "passes $name_a and $name_b overlap"
    }
  }
}
if {[llength $boxes] != 6} {
  lappend failures "expected 6 passes, found [llength $boxes]"
}

# Placement legality of every cell
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Supplies
# Every supply pin of every instance is on its net, and both nets form one connected grid with pins.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# Verdict
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "check_stop: [llength $failures] failures on $stage"
  exit 1
}
puts "check_stop: $stage passes"
