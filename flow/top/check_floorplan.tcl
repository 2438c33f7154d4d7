# Holds the placed top and the flow's settings to the floorplan and scan targets of the specification

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
set build $::env(FLOW_BUILD)
set layout [expr {[info exists ::env(TOP_CHECK_DEF)] ? $::env(TOP_CHECK_DEF) : [file join $build 3_place.def]}]

# Targets
set channel_limit 12.0
set highest_layer M7
set pass_orientation R0
set pin_sides {
  left   {tile_*}
  right  {dac_*}
  top    {ahb_* hclk hresetn}
  bottom {core_clk core_rst_n scan_*}
}
set stage_regions {
  u_input_stage.* west
  u_dac_stage.*   east
  u_ahb_slave.*   north
  u_bridge_*      north
  u_registers.*   north
}

set block [read_layout $layout]
set dbu [$block getDbUnitsPerMicron]

# Pass row
# Six passes, u_pass0 to u_pass5 from west to east, unturned, level with each other, with plain channels
# between them.
set passes {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend passes $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set passes [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $passes]
set names [lmap inst $passes { $inst getName }]
if {$names ne {u_pass0 u_pass1 u_pass2 u_pass3 u_pass4 u_pass5}} {
  fail "passes from west to east are $names"
}
set channels {}
for {set index 0} {$index < [llength $passes]} {incr index} {
  set inst [lindex $passes $index]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $pass_orientation} {
    fail "[$inst getName] is [$inst getOrient], not $pass_orientation"
  }
  if {[$box yMin] != [[[lindex $passes 0] getBBox] yMin]} {
    fail "[$inst getName] is not level with [[lindex $passes 0] getName]"
  }
  if {$index > 0} {
    set channel [um [expr {[$box xMin] - [[[lindex $passes $index-1] getBBox] xMax]}]]
    lappend channels [format %.3f $channel]
    if {$channel > $channel_limit || abs($channel - $channel_width) > $pass_pitch_x} {
      fail [format "channel west of %s is %.3f um, not %.1f um within the limit of %.1f um" \
        [$inst getName] $channel $channel_width $channel_limit]
    }
  }
}
puts "channels: [join $channels {, }] um"

# Stream pins face each other
# Each out_ pin of a pass stands level with the in_ pin of the same name on the next pass.
proc pin_y {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    return ""
  }
  [$iterm getBBox] yMin
}
set stream_names {valid first hop}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend stream_names "data\[$bit\]"
}
for {set index 1} {$index < [llength $passes]} {incr index} {
  set west [lindex $passes $index-1]
  set east [lindex $passes $index]
  foreach name $stream_names {
    set out_y [pin_y $west out_$name]
    set in_y [pin_y $east in_$name]
    if {$out_y eq "" || $out_y != $in_y} {
      fail "out_$name of [$west getName] does not face in_$name of [$east getName]"
    }
  }
}

# Stages round the row
# The input stage stands west of the row, the output stage east of it, and the AHB front end, bridge and
# registers in the band north of it.
if {[llength $passes] == 6} {
  set row_west [[lindex $passes 0] getBBox]
  set row_east [[lindex $passes end] getBBox]
  foreach inst $cells {
    set name [$inst getName]
    foreach {pattern side} $stage_regions {
      if {![string match $pattern $name]} {
        continue
      }
      set box [$inst getBBox]
      set outside [dict get [list \
        west  [expr {[$box xMax] > [$row_west xMin] && [$box yMax] > [$row_west yMin] && [$box yMin] < [$row_west yMax]}] \
        east  [expr {[$box xMin] < [$row_east xMax] && [$box yMax] > [$row_east yMin] && [$box yMin] < [$row_east yMax]}] \
        north [expr {[$box yMin] < [$row_west yMax]}]] $side]
      if {$outside} {
        fail "$name stands outside the $side stage"
      }
    }
  }
}

# Utilization
# The top's standard cells, taps included, over the core less the passes
set core [$block getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst $passes {
  set box [$inst getBBox]
  set free_area [expr {$free_area - [um [$box dx]] * [um [$box dy]]}]
}
puts [format "utilization: %.1f%% of the core less the passes (%.0f um2 of cells)" \
  [expr {100 * $cell_area / $free_area}] $cell_area]

# Channel keep-outs
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft != [llength $passes] - 1} {
  fail "expected a soft blockage over each of the [expr {[llength $passes] - 1}] channels, found $soft"
}

# Pins
check_pins $block $pin_sides $pin_layers_horizontal $pin_layer_vertical $highest_layer

# Routing layers
check_layers $block $signal_layers $clock_layers $highest_layer

# Chains through the passes
# Chain k runs from scan_in[k] through chain k of each pass in order to scan_out[k].
for {set chain 0} {$chain < $pass_chains} {incr chain} {
  set expected [concat [lmap name $names { list block "$name/scan_in\[$chain\]" }] [list [list port "scan_out\[$chain\]"]]]
  set term [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  foreach step $expected {
    set next [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    if {$next ne [list $step]} {
      fail "chain $chain reaches [expr {[llength $next] ? $next : {nothing}}], not [lindex $step 1]"
      break
    }
    if {[lindex $step 0] eq "block"} {
      lassign [split [lindex $step 1] /] pass pin
      set net [[[$block findInst $pass] findITerm "scan_out\[$chain\]"] getNet]
    }
  }
}

# Chains of the top's flops
# Chain k runs from scan_in[k] through SI and QN of each flop to scan_out[k], within one clock, and ends on no
# synchronizer's first stage. Every scan flop of the top lies on one of these chains.
set domain [clock_domains $block]
foreach {chain clock} $top_chains {
  set flops [trace_chain $block $chain $synchronizer_stages]
  set roots [lsort -unique [lmap inst $flops {
    expr {[dict exists $domain [$inst getName]] ? [dict get $domain [$inst getName]] : "none"}
  }]]
  if {$roots ne [list $clock]} {
    fail "chain $chain holds flops of $roots, not of $clock alone"
  }
  puts "scan: chain $chain holds [llength $flops] $clock flops"
}
check_scan_flops $cells $plain_flops

verdict check_floorplan $layout
