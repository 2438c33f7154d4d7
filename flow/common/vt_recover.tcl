# Threshold recovery on the routed database: SLVT cells with setup slack go back to LVT
#
# The kit draws the SLVT, LVT and RVT cells of one function and size alike, apart from the implant layers, so
# a swap moves no pin and no wire. The stage therefore runs on the detailed routes, timed on their extracted
# parasitics at both corners. Cells are swapped in rounds, those with the most slack first. After each round
# every path that fell below its margin gets its swapped cells back, the worst path first, until setup at SS
# and hold at FF meet their margins again. Clock tree cells keep their threshold.
#
# Settings: vt_recover_rounds (the slack above which a round swaps a cell, ps, one round each),
# vt_recover_margin (the setup slack every path keeps, ps) and vt_recover_margins (pairs of register-name
# pattern and margin, for paths that a later change will lengthen).

set previous 5_2_route
set timed_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set reports [file join $build reports]
file mkdir $reports
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $build 5_3_recover.spef]
foreach corner $timed_corners {
  read_spef -corner $corner [file join $build 5_3_recover.spef]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells that may change: every SLVT cell that is not on a clock net and has an LVT twin
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

set db [ord::get_db]
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # Spares keep the threshold that the specification gives each type.
  # Spares keep the threshold that the specification gives each type.
  if {![string match *_ASAP7_75t_SL $master] || [clock_cell $inst] || [string match spare_* [$inst getName]]} {
    continue
  }
  set twin [$db findMaster [regsub {_SL$} $master _L]]
  if {$twin eq "NULL"} {
    continue
  }
  lappend candidates $inst
}
puts "recover: [llength $candidates] SLVT cells off the clock tree"

# Names as the timer knows them: the netlist's escapes dropped
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Worst setup slack (ps) through the output pins of a cell
proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[plain_name $inst]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "recover: the timer has no pin [plain_name $inst]/[[$iterm getMTerm] getName]"
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst}]
}

proc swap {inst suffix} {
  set master [[$inst getMaster] getName]
  set target [regsub {_(SL|L|R)$} $master $suffix]
  $inst swapMaster [[ord::get_db] findMaster $target]
}

# Endpoints with a margin of their own: the data pins of the registers that match each pattern. A margin above
# what the routed design has at an endpoint group comes down to that slack, and so does the general one.
proc worst_to {pins} {
  set worst 1e9
  foreach end [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

set margined {}
foreach {pattern margin} $vt_recover_margins {
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain_name $inst]] && [[$inst getMaster] isSequential]} {
      lappend pins [sta::find_pin "[plain_name $inst]/D"]
    }
  }
  if {$pins eq ""} {
    error "recover: no register matches $pattern"
  }
  set start [worst_to $pins]
  set margin [expr {min($margin, $start)}]
  lappend margined $pins $margin
  puts "recover: [llength $pins] registers $pattern, worst setup slack [format %.1f $start] ps, keep $margin ps"
}
set start [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set start [expr {[get_property $start slack]}]
set vt_recover_margin [expr {min($vt_recover_margin, $start)}]
puts "recover: worst setup slack [format %.1f $start] ps, every path keeps $vt_recover_margin ps"

# Paths that miss their margin, up to 50 of each group, worst first
proc missing_paths {} {
  set result {}
  foreach end [find_timing_paths -path_delay max -group_path_count 50 -sort_by_slack] {
    if {[get_property $end slack] < $::vt_recover_margin} {
      lappend result $end
    }
  }
  foreach {pins margin} $::margined {
    foreach end [find_timing_paths -to $pins -path_delay max -group_path_count 50 -sort_by_slack] {
      if {[get_property $end slack] < $margin} {
        lappend result $end
      }
    }
  }
  foreach end [find_timing_paths -path_delay min -group_path_count 50 -sort_by_slack] {
    if {[get_property $end slack] < 0} {
      lappend result $end
    }
  }
  return $result
}

# Instances of a path, as database instances
proc path_instances {end} {
  set result {}
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    set slash [string last / $name]
    if {$slash < 0} {
      continue
    }
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
    }
    if {$inst ne "NULL"} {
      lappend result $inst
    }
  }
  return $result
}

set swapped [dict create]
foreach threshold $vt_recover_rounds {
  set round {}
  foreach inst $candidates {
    if {[dict exists $swapped $inst]} {
      continue
    }
    if {[cell_slack $inst] > $threshold} {
      lappend round $inst
    }
  }
  foreach inst $round {
    swap $inst _L
    dict set swapped $inst 1
  }
  set restored 0
  while {1} {
    set back 0
    foreach end [missing_paths] {
      foreach inst [path_instances $end] {
        if {[dict exists $swapped $inst] && [dict get $swapped $inst]} {
          swap $inst _SL
          dict set swapped $inst 0
          incr back
        }
      }
    }
    if {$back == 0} {
      break
    }
    incr restored $back
  }
  puts "recover: above $threshold ps, [llength $round] cells to LVT, $restored restored"
}

set kept 0
dict for {inst state} $swapped {
  if {$state} {
    incr kept
  }
}
puts "recover: $kept of [llength $candidates] SLVT cells are LVT now"

# No path may end below its margin, nor any hold check below zero, apart from those that did before
foreach end [missing_paths] {
  error "recover: [get_full_name [get_property $end endpoint]] misses its margin at [format %.1f [get_property $end slack]] ps"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_stage recover

save_stage 5_3_recover
