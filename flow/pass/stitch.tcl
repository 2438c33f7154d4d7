# First global placement and scan chain stitching by location

set previous 2_3_scan
source [file join [file dirname [info script]] open.tcl]

global_placement -density $place_density -random_seed $place_seed

# Chains
# The flops are cut into equal strips from west to east, one chain each. A chain climbs the west half of its
# strip and comes back down the east half, so that it begins and ends near the scan pins on the south edge.
# The scan flops have only QN, so every link inverts.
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

# Removes the cells that only fed a net that has lost all its loads, back to the tie cell.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

proc port_net {block name} {
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

set record [open [file join $build reports scan_chains.txt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [lsort -integer -index 2 [lrange $strip 0 $half-1]] \
                    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

  # Scan out was tied low in the netlist: free the port and drop the cells that drove it.
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_term getNet]
  if {$tie_net ne "NULL"} {
    $out_term disconnect
    remove_unloaded $tie_net
  }

  set previous_net [port_net $block "scan_in\[$chain\]"]
  foreach item $order {
    set inst [lindex $item 0]
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName].scan"]
      [$inst findITerm QN] connect $previous_net
    }
    puts $record "$chain [$inst getName]"
  }
  $out_term connect $previous_net
}
close $record
puts "scan: $count flops in $scan_chains chains"

write_db [file join $build 3_1_stitch.odb]
write_def [file join $build 3_1_stitch.def]
