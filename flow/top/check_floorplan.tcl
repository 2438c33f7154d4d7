# Holds the placed top and the flow's settings to the floorplan and scan targets of the specification

source [file join [file dirname [info script]] settings.tcl]
set build $::env(TOP_BUILD)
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
set failures {}
proc fail {text} {
  lappend ::failures $text
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}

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
set die [$block getDieArea]
proc edge_of {box die} {
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box yMin] == [$die yMin]} { return bottom }
  return inside
}
foreach term [$block getBTerms] {
  set name [$term getName]
  set net [$term getNet]
  set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $highest_layer} {
          fail "supply pin $name on $layer, not $highest_layer"
        }
        continue
      }
      set side [edge_of $box $die]
      set expected ""
      foreach {edge patterns} $pin_sides {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set expected $edge
          }
        }
      }
      if {$side ne $expected} {
        fail "pin $name on the $side edge, not $expected"
      }
      set allowed [expr {$side in {left right} ? $pin_layers_horizontal : [list $pin_layer_vertical]}]
      if {$layer ni $allowed} {
        fail "pin $name on $layer, not on [join $allowed { or }]"
      }
    }
  }
}

# Routing layers
regexp {^(M\d+)-(M\d+)$} $signal_layers -> lowest highest
if {$highest ne $highest_layer} {
  fail "signal routing $signal_layers does not end on $highest_layer"
}
regexp {^(M\d+)-(M\d+)$} $clock_layers -> lowest highest
if {$highest ne $highest_layer} {
  fail "clock routing $clock_layers does not end on $highest_layer"
}
set top_level [[[[ord::get_db] getTech] findLayer $highest_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# Clock domains
# Each scan flop's clock pin is traced back through buffers and inverters to its clock port.
proc passes_through {master} {
  regexp {^(BUF|INV|CKINV|HB)} [$master getName]
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set domain {}
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getNet] eq "NULL"} {
    continue
  }
  set queue [list [$term getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[passes_through [$inst getMaster]] && $pin eq "A"} {
        set next [output_of $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } elseif {$pin eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
        dict set domain [$inst getName] [$term getName]
      }
    }
  }
}

# Loads of a net behind buffers and inverters: scan inputs of flops and passes, and scan_out ports
proc follow {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list pass "[$inst getName]/$pin"]
      } elseif {[passes_through [$inst getMaster]] && [$iterm isInputSignal]} {
        set next [output_of $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found [list port [$term getName]]
      }
    }
  }
  return $found
}

# Chains through the passes
# Chain k runs from scan_in[k] through chain k of each pass in order to scan_out[k].
for {set chain 0} {$chain < $pass_chains} {incr chain} {
  set expected [concat [lmap name $names { list pass "$name/scan_in\[$chain\]" }] [list [list port "scan_out\[$chain\]"]]]
  set term [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  foreach step $expected {
    set next [expr {$net eq "NULL" ? {} : [follow $net]}]
    if {$next ne [list $step]} {
      fail "chain $chain reaches [expr {[llength $next] ? $next : {nothing}}], not [lindex $step 1]"
      break
    }
    if {[lindex $step 0] eq "pass"} {
      lassign [split [lindex $step 1] /] pass pin
      set net [[[$block findInst $pass] findITerm "scan_out\[$chain\]"] getNet]
    }
  }
}

# Chains of the top's flops
# Chain k runs from scan_in[k] through SI and QN of each flop to scan_out[k], within one clock, and ends on no
# synchronizer's first stage. Every scan flop of the top lies on one of these chains.
set chained {}
foreach {chain clock} $top_chains {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$term getNet]
  set flops {}
  set end ""
  while {$end eq ""} {
    set next [follow $net]
    set steps [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $next] != 1} {
      set end "a net with [llength $next] scan loads"
      break
    }
    if {[llength $ports]} {
      set end [lindex $ports 0 1]
      break
    }
    set inst [lindex $steps 0 1]
    if {[dict exists $chained [$inst getName]]} {
      set end "a loop at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $chain
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "an open QN at [$inst getName]"
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at $end, not scan_out\[$chain\]"
  }
  set roots [lsort -unique [lmap inst $flops {
    expr {[dict exists $domain [$inst getName]] ? [dict get $domain [$inst getName]] : "none"}
  }]]
  if {$roots ne [list $clock]} {
    fail "chain $chain holds flops of $roots, not of $clock alone"
  }
  if {[llength $flops]} {
    set last [[lindex $flops end] getName]
    foreach pattern $synchronizer_stages {
      if {[string match $pattern $last]} {
        fail "chain $chain ends on the synchronizer stage $last"
      }
    }
  }
  puts "scan: chain $chain holds [llength $flops] $clock flops"
}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $chained [$cell getName]]} {
    fail "scan flop [$cell getName] is in no chain"
  }
  if {[regexp {^DFFH} $master]} {
    fail "flop [$cell getName] has no scan twin"
  }
}

# Verdict
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
  }
  puts "check_floorplan: [llength $failures] failures in $layout"
  exit 1
}
puts "check_floorplan: $layout passes"
