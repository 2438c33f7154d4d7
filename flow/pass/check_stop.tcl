# Checks at the flow's stop after placement: constraints, macros and supplies

source [file join [file dirname [info script]] settings.tcl]
set build $::env(PASS_BUILD)
set stage [expr {[info exists ::env(PASS_CHECK_STAGE)] ? $::env(PASS_CHECK_STAGE) : "3_place"}]
set_thread_count $threads
set failures {}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
read_db [file join $build $stage.odb]

# Constraints that match nothing
# The object queries are wrapped while the SDC is read, so that every empty match of the file itself is
# recorded. Queries from procedures of the port-budget helper are left alone.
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
read_sdc $::env(PASS_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::stop::$command ::$command
}

# Unconstrained endpoints, ports without delays, unclocked registers, loops
source $platform_dir/setRC.tcl
estimate_parasitics -placement
if {![check_setup -verbose]} {
  lappend failures "check_setup found unconstrained or unclocked paths (listed above)"
}

# Macros
# Each macro is fixed in place, on the manufacturing grid, inside the core, overlaps no other macro and
# faces east.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ne "MY"} {
    lappend failures "macro $name has orientation [$inst getOrient], not MY"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {$name_a < $name_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend failures "macros $name_a and $name_b overlap"
    }
  }
}
if {[llength $macros] != 5} {
  lappend failures "expected 5 macros, found [llength $macros]"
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
