# Scan flop swap and chain stitching on the database

# Each flop named in the swap map becomes its scan twin with the enable on the scan_en port. The twin has two
# pins more, so it takes the flop's place and name as a new instance. Returns the number swapped.
proc swap_scan_flops {block swap_map} {
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $swap_map $name]} {
      continue
    }
    set flop_name [$inst getName]
    $inst rename ${flop_name}.plain
    set twin [odb::dbInst_create $block [$db findMaster [dict get $swap_map $name]] $flop_name]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
  }
  return $swapped
}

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
