# Hold by threshold ahead of hold buffers

# Worst setup slack (ps) through the output pins of a cell
proc output_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A path that misses the hold margin is often launched by an SLVT or LVT register, or passes an SLVT or LVT
# port buffer, that setup repair picked although the cell has setup slack to spare. Such a cell goes to a
# higher threshold, RVT first and LVT else, wherever every path through it keeps setup_keep ps of setup
# slack, before hold repair pads the path with buffers. Clock cells, clock gates, spares and macros keep their
# threshold, and so does the capturing register.
proc hold_by_threshold {hold_margin setup_keep} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set ends 0
  foreach end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
                 -endpoint_path_count 1] {
    incr ends
    set endpoint [get_property $end endpoint]
    set capture [get_full_name [get_property $endpoint instance]]
    foreach point [get_property $end points] {
      if {[get_property $endpoint slack_min] >= $hold_margin} {
        break
      }
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [get_property $pin instance]]
      if {$name eq $capture || [string match spare_* $name]} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        error "hold: no instance $name in the database"
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t)_(SL|L)$} $master -> stem vt] || [string match ICG* $master] || [$inst isDoNotTouch]} {
        continue
      }
      if {[[[$inst getFirstOutput] getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set targets [expr {$vt eq "SL" ? {R L} : {R}}]
      foreach target $targets {
        set twin [$db findMaster ${stem}_$target]
        if {$twin eq "NULL"} {
          continue
        }
        $inst swapMaster $twin
        if {[output_setup_slack $inst] >= $setup_keep} {
          incr swapped
          break
        }
        $inst swapMaster [$db findMaster $master]
      }
    }
  }
  puts "hold: $swapped cells to a higher threshold on $ends paths under the hold margin"
}
