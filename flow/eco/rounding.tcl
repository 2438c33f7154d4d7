# ECO of the rounding revision on the routed base pass: round flops and their carry chains, and the two new
# addends of the stage-20 subtract. The specification's section "ECO" derives each step.

set previous eco_base
set timed_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] edit.tcl]
set block [ord::get_db_block]
set reports [file join $build reports]
file mkdir $reports

# In the placement mode, filler cells come out so that the new cells find free sites (the finishing stage
# fills again), and every cell that exists now is locked, so that legalization can only place the new ones.
# In the metal-only mode every cell stays where it is, fill included.
set locked {}
if {$eco_mode ne "spares"} {
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
}

# Spares of a group are taken nearest the group's registers.
proc near_registers {names} {
  set xs {}
  set ys {}
  foreach name $names {
    lassign [[register $name] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Round flops
# Bit 9 of each lane product, in a flop of the name that synthesis of the patched RTL gives it, written
# with escaped brackets as the database writes the names of the netlist. It starts the stage-20 carry
# chain and drives four pins, so it is a strong one. Its clock and scan come below, with its chain.
set eco_registers {}
set lanes {}
for {set peak 0} {$peak < $peaks} {incr peak} {
  foreach element {0 1} {
    lappend lanes "g_peak\[$peak\].g_lane\[$element\].u_lane"
  }
}

foreach lane $lanes {
  set neighbour [register $lane.product_i\[10\]]
  regexp {g_peak\[(\d)\].g_lane\[(\d)\]} $lane -> peak element
  set eco_group flop$peak$element
  set eco_near [near_registers [list $lane.product_i\[10\] $lane.product_q\[10\]]]
  foreach part {i q} {
    set name [string map {[ \\[ ] \\]} "$lane.product_${part}\[9\]"]
    set flop [new_cell $round_flop_master "$name\$_DFF_P_" {D QN CLK SE SI}]
    set round_flop($lane,$part) $flop
    lappend eco_registers [$flop getName] "$name\$_DFF_P_"
  }
}

# Carry chains
set eco_vt_now $eco_vt
# I is bit 9 of product_ii - product_qq, that is of ii + ~qq + 1, and Q bit 9 of product_iq + product_qi.
foreach lane $lanes {
  regexp {g_peak\[(\d)\].g_lane\[(\d)\]} $lane -> peak element
  set eco_group lane$peak$element
  set eco_near [near_registers [list $lane.product_i\[10\] $lane.product_q\[10\]]]
  round_chain $lane i product_ii product_qq 1 $round_flop($lane,i)
  round_chain $lane q product_iq product_qi 0 $round_flop($lane,q)
}

# Subtract
# These cells sit on the stage's carry chain, so they take the faster Vt.
set eco_vt_now $eco_vt_fast
# Component c of the result (even I, even Q, odd I, odd Q) takes element c/2 of each peak.
foreach component {0 1 2 3} {
  set element [expr {$component / 2}]
  set part [lindex {i q} [expr {$component % 2}]]
  set lane0 "g_peak\[0\].g_lane\[$element\].u_lane"
  set lane1 "g_peak\[1\].g_lane\[$element\].u_lane"
  set eco_group comp$component
  set eco_near [near_registers [list u_output_stage.result\[[expr {16 * $component}]\] \
    u_output_stage.result\[[expr {16 * $component + 1}]\]]]
  set x0 [pin_net [register u_delay_line.delayed_data\[[expr {16 * $component}]\]] QN]
  if {$peaks == 1} {
    subtract_patch_one $component $x0 [pin_net [register $lane0.product_${part}\[10\]] QN] \
      [pin_net $round_flop($lane0,$part) QN]
    continue
  }
  set x1 [pin_net [register u_delay_line.delayed_data\[[expr {16 * $component + 1}]\]] QN]
  subtract_patch $component $x0 $x1 \
    [list [pin_net [register $lane0.product_${part}\[10\]] QN] [pin_net [register $lane1.product_${part}\[10\]] QN]] \
    [list [pin_net [register $lane0.product_${part}\[11\]] QN] [pin_net [register $lane1.product_${part}\[11\]] QN]] \
    [list [pin_net $round_flop($lane0,$part) QN] [pin_net $round_flop($lane1,$part) QN]]
}

# Clock and scan
# Each round flop joins the clock leaf and scan-enable net of its lane's bit-10 flop, a register of the
# same lane and stage next to it. The eight round flops (four with one peak) go into the eight chains, one
# each, so that the chains stay within one flop of each other. Each goes in just ahead of the flop of a chain not yet taken
# that lies nearest that bit-10 flop. Chains 0 to 3 hold the west half of the pass, so four of the round
# flops reach their chains over a long scan wire, which shift mode's period allows. The hop out of each
# round flop gets a buffer: without it the fast SLVT flop left only 8 ps of hold there at FF.
set eco_vt_now $eco_vt
set chain_of {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach flop [trace_chain $block $chain $synchronizer_stages] {
    dict set chain_of [$flop getName] $chain
  }
}
if {[llength $failures]} {
  error "scan chains of the base: [join $failures {; }]"
}

# A spare round flop already has its place, so in the metal-only mode it joins the chain flop nearest
# itself, and a chain may take two round flops, so that no hop runs across the pass.
set per_chain [expr {$eco_mode eq "spares" ? 2 : 1}]
set taken {}
foreach lane $lanes {
  set neighbour [register $lane.product_i\[10\]]
  regexp {g_peak\[(\d)\].g_lane\[(\d)\]} $lane -> peak element
  set eco_group flop$peak$element
  foreach part {i q} {
    set flop $round_flop($lane,$part)
    if {$eco_mode eq "spares"} {
      lassign [$flop getLocation] x0 y0
      set eco_near [list $x0 $y0]
    } else {
      lassign [$neighbour getLocation] x0 y0
    }
    set best ""
    dict for {name chain} $chain_of {
      if {[llength [lsearch -all -exact $taken $chain]] >= $per_chain} {
        continue
      }
      lassign [[$block findInst $name] getLocation] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [$block findInst $name]
        set best_distance $distance
      }
    }
    set chain [dict get $chain_of [$best getName]]
    lappend taken $chain
    attach $flop CLK [pin_net $neighbour CLK]
    attach $flop SE [pin_net $neighbour SE]
    set incoming [pin_net $best SI]
    detach $best SI
    attach $flop SI $incoming
    attach $best SI [lindex [gate BUFx2 [list A [pin_net $flop QN]] Y] 0]
    puts "eco: [$flop getName] joins chain $chain ahead of [$best getName], on [[pin_net $flop CLK] getName]"
  }
}

# Dead cells of the base subtract
remove_dead_cells

# Placement
# Each new cell starts at the middle of the pins it connects to, inside the region that the settings give
# the ECO, and legalization finds it the nearest free sites there.
if {$eco_mode ne "spares"} {
  place_new_cells $eco_region
  detailed_placement
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}
check_placement -verbose

write_edit_record [file join $reports eco_cells.txt]

# Spares that the held wiring shut in, with their pins
set record [open [file join $reports eco_passed_over.txt] w]
foreach entry $eco_passed_over {
  puts $record [join $entry " "]
}
close $record

# The register that each round flop stands for, under the name that synthesis of the patched RTL gives it. A
# used spare keeps its own name in the layout; the project's full equivalence proof reads this map.
set map [open [file join $reports eco_registers.txt] w]
foreach {spare register} $eco_registers {
  puts $map "$spare [string map {\\ {}} $register]"
}
close $map
estimate_parasitics -placement
report_stage eco_edit
save_stage eco_1_edit
