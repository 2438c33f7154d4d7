# First global placement and scan chain stitching by location

set previous 2_3_scan
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common chains.tcl]

global_placement -density $place_density -random_seed $place_seed

# Chains
# The flops are cut into equal strips from west to east, one chain each. A chain climbs the west half of its
# strip and comes back down the east half, so that it begins and ends near the scan pins on the south edge.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

set record [open [file join $build reports scan_chains.txt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [lsort -integer -index 2 [lrange $strip 0 $half-1]] \
                    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
  set order [lmap item $order { lindex $item 0 }]
  stitch_chain $block $chain $order
  foreach inst $order {
    puts $record "$chain [$inst getName]"
  }
}
close $record
puts "scan: $count flops in $scan_chains chains"

save_stage 3_1_stitch
