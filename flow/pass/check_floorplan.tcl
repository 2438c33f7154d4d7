# Holds the placed pass and the flow's settings to the floorplan and scan targets of the specification

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
set build $::env(FLOW_BUILD)
set layout [expr {[info exists ::env(PASS_CHECK_DEF)] ? $::env(PASS_CHECK_DEF) : [file join $build 3_place.def]}]

# Targets
set utilization_range {0.48 0.60}
set aspect_range {1.8 2.2}
set lowest_signal_layer M2
set highest_layer M6
set chain_count 8
set macro_orientation MY

set block [read_layout $layout]
set dbu [$block getDbUnitsPerMicron]

# Outline and utilization
# The plan counts standard cells (taps included) over the core less the macros. Sign-off adds the macros to
# the cells and divides by the whole core.
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set plan_utilization [expr {$cell_area / ($core_area - $macro_area)}]
set signoff_utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "outline: core %.2f x %.2f um, aspect %.2f" $core_width $core_height [expr {$core_height / $core_width}]]
puts [format "utilization: %.1f%% of the core less macros (plan), %.1f%% with macros (sign-off)" \
  [expr {100 * $plan_utilization}] [expr {100 * $signoff_utilization}]]
lassign $utilization_range low high
if {$plan_utilization < $low || $plan_utilization > $high} {
  fail [format "utilization %.3f outside %.2f to %.2f" $plan_utilization $low $high]
}
lassign $aspect_range low high
set aspect [expr {$core_height / $core_width}]
if {$aspect < $low || $aspect > $high} {
  fail [format "aspect %.2f outside %.1f to %.1f" $aspect $low $high]
}

# Macro column
# Five macros (three in the one-peak derivative) in one column west of the centre, pins facing east on one
# line, lane 0 above the delay line and lane 1 below it.
set operator {}
set delay {}
set pin_edges {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ne $macro_orientation} {
    fail "macro [$inst getName] is [$inst getOrient], not $macro_orientation"
  }
  lappend pin_edges [$box xMax]
  set entry [list [$inst getName] [um [$box yMin]]]
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend delay $entry
  } else {
    lappend operator $entry
  }
}
if {[llength $operator] != 2 * $peaks || [llength $delay] != 1} {
  fail "expected [expr {2 * $peaks}] operator macros and 1 delay line, found [llength $operator] and [llength $delay]"
} else {
  if {[llength [lsort -unique $pin_edges]] != 1} {
    fail "macro pin edges do not line up"
  }
  set column_east [um [lindex $pin_edges 0]]
  set centre [expr {[um [$core xMin]] + $core_width / 2}]
  if {$column_east - 16.72 / 2 >= $centre} {
    fail "macro column is not west of the centre"
  }
  set operator [lsort -dictionary -index 0 $operator]
  set delay_y [lindex $delay 0 1]
  foreach entry [lrange $operator 0 1] {
    if {[lindex $entry 1] <= $delay_y} {
      fail "lane 0 macro [lindex $entry 0] is not above the delay line"
    }
  }
  foreach entry [lrange $operator 2 3] {
    if {[lindex $entry 1] >= $delay_y} {
      fail "lane 1 macro [lindex $entry 0] is not below the delay line"
    }
  }
}

# Keep-outs
# No cell within the halo of a macro, a soft blockage over the hold band in front of the pins, and an empty
# strip of the ECO's share of the free area beside it.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMin] < [lindex $keepout 2] && [$other xMax] > [lindex $keepout 0] &&
        [$other yMin] < [lindex $keepout 3] && [$other yMax] > [lindex $keepout 1]} {
      fail "cell [$cell getName] stands within the halo of [$inst getName]"
    }
  }
}
set soft_band 0
set strip {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    if {abs([um [$box xMin]] - $column_east) < 0.01 && abs([um [$box dx]] - $hold_band) < 0.01} {
      set soft_band 1
    }
  } elseif {[$blockage getMaxDensity] == 0 && abs([um [$box xMin]] - $column_east - $hold_band) < 0.01} {
    set strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {!$soft_band} {
  fail "no soft blockage over the $hold_band um hold band in front of the macro pins"
}
if {$eco_share == 0} {
  if {[llength $strip]} {
    fail "an ECO strip stands beside the hold band, although the ECO share is 0"
  }
} elseif {![llength $strip]} {
  fail "no ECO strip beside the hold band"
} else {
  lassign $strip x0 y0 x1 y1
  set strip_area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  set share [expr {$strip_area / ($core_area - $macro_area)}]
  puts [format "ECO strip: %.0f um2, %.1f%% of the free area" $strip_area [expr {100 * $share}]]
  if {$share < 0.95 * $eco_share} {
    fail [format "ECO strip holds %.3f of the free area, under %.2f" $share $eco_share]
  }
  foreach cell $cells {
    set box [$cell getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "cell [$cell getName] stands in the ECO strip"
    }
  }
}

# Pins
set pin_y [check_pins $block $pin_sides $pin_layers_horizontal $pin_layer_vertical $highest_layer]
foreach {west east} $mirrored_pins {
  set west [string map {\\ {}} $west]
  set east [string map {\\ {}} $east]
  if {![dict exists $pin_y $west] || ![dict exists $pin_y $east] || [dict get $pin_y $west] != [dict get $pin_y $east]} {
    fail "pins $west and $east do not face each other"
  }
}

# Routing layers
check_layers $block $signal_layers $clock_layers $highest_layer
regexp {^(M\d+)-} $signal_layers -> lowest
if {$lowest ne $lowest_signal_layer} {
  fail "signal routing $signal_layers does not begin on $lowest_signal_layer"
}

# Scan chains
# Each chain runs from scan_in[k] through buffers and inverters to an SI pin, on from that flop's QN, and ends
# at scan_out[k], within one clock domain. Every scan flop belongs to exactly one chain.
set domain [clock_domains $block]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [trace_chain $block $chain $synchronizer_stages]
  lappend lengths [llength $flops]
  set roots [lsort -unique [lmap inst $flops {
    expr {[dict exists $domain [$inst getName]] ? [dict get $domain [$inst getName]] : "none"}
  }]]
  if {[llength $roots] != 1 || $roots eq "none"} {
    fail "chain $chain spans clock domains: $roots"
  }
}
set scan_flops [check_scan_flops $cells $plain_flops]
puts "scan: $scan_flops flops in [llength $lengths] chains of [join $lengths {, }]"
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths differ by more than one flop"
}

verdict check_floorplan $layout
