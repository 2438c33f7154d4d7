# Procedures of the checks at the flow's stop

# Reads the kit's LEFs, the level's macros and a layout in DEF, and returns the block
proc read_layout {layout} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  read_def $layout
  return [ord::get_db_block]
}

set failures {}
set chained {}
proc fail {text} {
  lappend ::failures $text
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# Prints the first 50 failures and ends the run with an error if there are any.
proc verdict {check subject} {
  if {[llength $::failures]} {
    foreach failure [lrange $::failures 0 49] {
      puts "FAIL: $failure"
    }
    puts "$check: [llength $::failures] failures in $subject"
    exit 1
  }
  puts "$check: $subject passes"
}

# Constraints that match nothing
# The object queries are wrapped while the SDC is read, so that every empty match of the file itself is
# recorded. Queries with -quiet, and those of the port-budget procedure, are left alone.
proc read_sdc_checked {file} {
  namespace eval ::stop {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::stop::$command
    proc ::$command {args} [string map [list @ $command] {
      set found [::stop::@ {*}$args]
      set caller [uplevel 1 {namespace current}]
      if {![llength $found] && "-quiet" ni $args && ![string match ::clock_arrival* $caller]} {
        fail "constraint matches nothing: @ $args"
      }
      return $found
    }]
  }
  uplevel #0 [list read_sdc $file]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::stop::$command ::$command
  }
}

# Each block (macro or pass) is fixed in place, on the manufacturing grid, inside the core, in the given
# orientation, and overlaps no other. Nouns are the singular and plural for the messages.
proc check_blocks {block nouns orientation count} {
  lassign $nouns noun nouns
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$noun $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "$noun $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$noun $name lies outside the core"
    }
    if {[$inst getOrient] ne $orientation} {
      fail "$noun $name has orientation [$inst getOrient], not $orientation"
    }
  }
  foreach first $boxes {
    foreach second $boxes {
      lassign $first name_a ax0 ay0 ax1 ay1
      lassign $second name_b bx0 by0 bx1 by1
      if {$name_a < $name_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        fail "$nouns $name_a and $name_b overlap"
      }
    }
  }
  if {[llength $boxes] != $count} {
    fail "expected $count $nouns, found [llength $boxes]"
  }
}

# Every supply pin of every instance is on its net, and both nets form one connected grid with pins.
proc check_supplies {block} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "check_power_grid $net: $message"
    }
  }
}

# Each signal pin stands on the edge that its pattern names, on a layer of that edge, and each supply pin on
# the top layer. Returns the lower edge of each signal pin by name.
proc check_pins {block pin_sides horizontal_layers vertical_layer supply_layer} {
  set die [$block getDieArea]
  set pin_y {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    set net [$term getNet]
    set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$supply} {
          if {$layer ne $supply_layer} {
            fail "supply pin $name on $layer, not $supply_layer"
          }
          continue
        }
        set side inside
        if {[$box xMin] == [$die xMin]} {
          set side left
        } elseif {[$box xMax] == [$die xMax]} {
          set side right
        } elseif {[$box yMax] == [$die yMax]} {
          set side top
        } elseif {[$box yMin] == [$die yMin]} {
          set side bottom
        }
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
        set allowed [expr {$side in {left right} ? $horizontal_layers : [list $vertical_layer]}]
        if {$layer ni $allowed} {
          fail "pin $name on $layer, not on [join $allowed { or }]"
        }
        dict set pin_y $name [$box yMin]
      }
    }
  }
  return $pin_y
}

# Signal and clock routing end on the highest layer, and no supply wire runs above it.
proc check_layers {block signal_layers clock_layers highest_layer} {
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
}

# Buffers and inverters, which the clock and scan traces pass through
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

# Clock domains
# Each scan flop's clock pin is traced back through buffers, inverters and clock gates to its clock port.
# Returns the port of each flop by name.
proc clock_domains {block} {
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
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {([passes_through $master] && $pin eq "A") || ([string match ICG* [$master getName]] && $pin eq "CLK")} {
          set next [output_of $inst]
          if {$next ne "NULL"} {
            lappend queue $next
          }
        } elseif {$pin eq "CLK" && [string match SDFH* [$master getName]]} {
          dict set domain [$inst getName] [$term getName]
        }
      }
    }
  }
  return $domain
}

# Loads of a net behind buffers and inverters: scan inputs of flops and of blocks, and scan_out ports
proc scan_loads {net} {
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
        lappend found [list block "[$inst getName]/$pin"]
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

# Follows chain k from scan_in[k] through SI and QN of each flop, and returns its flops in order. The chain
# must end at scan_out[k], and not on a synchronizer stage. Every flop is recorded in ::chained.
proc trace_chain {block chain synchronizer_stages} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    return {}
  }
  set net [$term getNet]
  set flops {}
  set end ""
  while {$end eq ""} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      set end "a net with [llength $next] scan loads"
      break
    }
    lassign [lindex $next 0] kind load
    if {$kind ne "flop"} {
      set end $load
      break
    }
    if {[dict exists $::chained [$load getName]]} {
      set end "a loop at [$load getName]"
      break
    }
    dict set ::chained [$load getName] $chain
    lappend flops $load
    set net [[$load findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "an open QN at [$load getName]"
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at $end, not scan_out\[$chain\]"
  }
  if {[llength $flops]} {
    set last [[lindex $flops end] getName]
    foreach pattern $synchronizer_stages {
      if {[string match $pattern $last]} {
        fail "chain $chain ends on the synchronizer stage $last"
      }
    }
  }
  return $flops
}

# A spare flop is off the clock tree and the chains until it is used: its clock pin is still on a spare tie net.
proc unused_spare {cell} {
  if {![string match spare_* [$cell getName]]} {
    return 0
  }
  set iterm [$cell findITerm CLK]
  return [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [string match spare_tie_* [[$iterm getNet] getName]]}]
}

# check_setup, with unused spare flops allowed as the only unclocked registers. The listing of unclocked pins
# goes to the file given.
proc check_setup_spares {listing args} {
  set passed [check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks {*}$args]
  check_setup -verbose -no_clock > $listing
  set file [open $listing]
  set lines [split [read $file] \n]
  close $file
  set spares 0
  foreach line $lines {
    set pin [string trim $line]
    if {$pin eq "" || [string match Warning* $pin]} {
      continue
    }
    set cell NULL
    if {[regexp {^(\S+)/CLK$} $pin -> name]} {
      set cell [[ord::get_db_block] findInst $name]
    }
    if {$cell ne "NULL" && [unused_spare $cell]} {
      incr spares
    } else {
      puts "unclocked: $pin"
      set passed 0
    }
  }
  puts "check_setup: $spares unused spare flops unclocked"
  return $passed
}

# Every scan flop lies on a chain, and no plain flop is left. Returns the number of scan flops.
proc check_scan_flops {cells plain_flops} {
  set count 0
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
      incr count
      if {![dict exists $::chained [$cell getName]] && ![unused_spare $cell]} {
        fail "scan flop [$cell getName] is in no chain"
      }
    }
    if {[regexp $plain_flops $master]} {
      fail "flop [$cell getName] has no scan twin"
    }
  }
  return $count
}
