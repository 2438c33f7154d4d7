# First global placement and scan chain stitching by location

set previous 2_3_scan
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common chains.tcl]

global_placement -density $place_density -random_seed $place_seed

# Chains
# The flops are cut into equal strips from west to east, one chain each. A chain climbs the west half of its
# strip and comes back down the east half, so that it begins and ends near the scan pins on the south edge.
set block [ord::get_db_block]
# Within bands of scan_group_band um, flops that share a clock net follow each other, so that few hops cross
# from one clock-gate group to another, where the skew between the two subtrees costs hold buffers.
set band [expr {round($scan_group_band * [$block getDbUnitsPerMicron])}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set clock_net [[$inst findITerm CLK] getNet]
    lappend flops [list $inst $x $y [$clock_net getName]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

set record [open [file join $build reports scan_chains.txt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set up {}
  foreach item [lrange $strip 0 $half-1] {
    lappend up [list {*}$item [expr {[lindex $item 2] / $band}]]
  }
  set down {}
  foreach item [lrange $strip $half end] {
    lappend down [list {*}$item [expr {[lindex $item 2] / $band}]]
  }
  set up [lsort -integer -index 4 [lsort -index 3 [lsort -integer -index 2 $up]]]
  set down [lsort -integer -decreasing -index 4 [lsort -index 3 [lsort -integer -decreasing -index 2 $down]]]
  set order [concat $up $down]
  set order [lmap item $order { lindex $item 0 }]
  stitch_chain $block $chain $order
  foreach inst $order {
    puts $record "$chain [$inst getName]"
  }
}
close $record
puts "scan: $count flops in $scan_chains chains"

save_stage 3_1_stitch
