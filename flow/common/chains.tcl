# Scan chain stitching on the database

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

# Stitches one chain from scan_in[chain] through the flops in the given order to scan_out[chain]. The scan
# flops have only QN, so every link inverts. A scan_out that the netlist tied low is freed first.
proc stitch_chain {block chain flops} {
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_term getNet]
  if {$tie_net ne "NULL"} {
    $out_term disconnect
    remove_unloaded $tie_net
  }
  set previous_net [port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName].scan"]
      [$inst findITerm QN] connect $previous_net
    }
  }
  $out_term connect $previous_net
}
