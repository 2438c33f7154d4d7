# Clock tree from the south pin, then repair of setup and hold at the slow and fast corners

set previous 3_place
set timed_corners {SS FF}
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common hold_threshold.tcl]
set_thread_count $route_threads
set block [ord::get_db_block]
set reports [file join $build reports]

# Macro clock pins
# The tree builder would give the five macros a tree of their own, clocked well ahead of the registers, which
# costs hold buffers on every macro input. Their clock pins leave the net while the tree is built.
set clock_net [[$block findBTerm core_clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend macro_clock_pins [$iterm getInst] $iterm
    $iterm disconnect
  }
}

estimate_parasitics -placement
spare_flops_dont_touch 0
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew
spare_flops_dont_touch 1

# Each macro then gets a buffer of its own beside its clock pins, driven from the net that feeds the nearest
# leaf buffer, so that it is clocked with the registers. A macro clock pin loads 25 fF, too much to add to a
# leaf that already drives its share of the registers.
# Only leaves of the plain tree serve: a leaf behind a clock gate would stop the macro's clock with its group.
proc behind_gate {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {[$inst findITerm A] eq "NULL"} {
      return 0
    }
  }
}
set leaf_buffers {}
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  if {[$inst findITerm A] eq "NULL" || [behind_gate $inst]} {
    continue
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_buffers $inst
      break
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
dict for {macro iterms} $macro_clock_pins {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set nearest {}
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $buffer $distance]
    }
  }
  set leaf_buffer [lindex $nearest 0]
  set feed [[$leaf_buffer findITerm A] getNet]
  foreach iterm $iterms {
    $iterm connect $feed
  }
  set name [string map {. _ [ _ ] _ \\ {}} [$macro getName]]
  set location [list [expr {double($x) / $dbu + $macro_clock_offset}] [expr {double($y) / $dbu}]]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
    -load_pins [lmap iterm $iterms { get_pins [$iterm getName] }] -location $location \
    -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name
  puts "clock: [$macro getName] behind a buffer on [$feed getName], beside [$leaf_buffer getName]"
}

# Constraints again, now that port budgets can follow the tree
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
apply_eco_headroom
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
hold_by_threshold $hold_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/tree_skew.txt
report_stage tree

save_stage 4_cts
