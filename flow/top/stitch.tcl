# First global placement and scan chain stitching by location

set previous 2_3_scan
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common chains.tcl]

global_placement -density $place_density -random_seed $place_seed

# Clock of each scan flop
# The clock pin's net is traced back through buffers and inverters to its port.
set block [ord::get_db_block]
proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

# Chains 8 and 9
# The top's flops lie in a ring of strips round the pass row, so each chain follows the ring clockwise from
# the scan pins under the middle of the row: west along the south strip, up the west strip, east along the
# north band, down the east strip and back. Positions are scaled to the die, so that the ring is walked
# evenly. A chain must not end on the first stage of a synchronizer, which then moves one place up.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set pi [expr {acos(-1)}]
set record [open [file join $build reports scan_chains.txt] w]
foreach {chain clock} $top_chains {
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[clock_port [[$inst findITerm CLK] getNet]] ne $clock} {
      continue
    }
    lassign [$inst getLocation] x y
    set angle [expr {atan2(($y - $centre_y) / [$die dy], ($x - $centre_x) / [$die dx])}]
    # The key is the clockwise angle from south, from 0 to 2 pi.
    set key [expr {fmod(4 * $pi - $pi / 2 - $angle, 2 * $pi)}]
    lappend flops [list $inst $key]
  }
  set order [lmap item [lsort -real -index 1 $flops] { lindex $item 0 }]
  foreach pattern $synchronizer_stages {
    if {[llength $order] > 1 && [string match $pattern [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
  }
  stitch_chain $block $chain $order
  foreach inst $order {
    puts $record "$chain $clock [$inst getName]"
  }
  puts "scan: chain $chain holds [llength $order] $clock flops"
}
close $record

save_stage 3_1_stitch
