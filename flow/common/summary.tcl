# Writes a stage's summary: cells, Vt mix, and setup and hold slack of each clock

# Worst and total negative slack of the paths that a clock captures, one path an endpoint
proc clock_slack {clock delay} {
  set worst ""
  set total 0.0
  foreach end [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  list $worst $total
}

# Cells leave out taps, fillers and macros. The Vt of a cell is the last part of its name (R, L, SL).
proc write_summary {file clocks} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set vt_counts {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::tap_cell || [$master getName] in $::fill_cells} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    dict incr vt_counts [lindex [split [$master getName] _] end]
  }
  set summary [open $file w]
  puts $summary "cells $cells"
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  dict for {vt count} $vt_counts {
    puts $summary [format "vt_%s %d %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
  }
  foreach clock $clocks {
    lassign [clock_slack $clock max] worst total
    puts $summary [format "wns_%s_ps %.1f" $clock $worst]
    puts $summary [format "tns_%s_ps %.1f" $clock $total]
    lassign [clock_slack $clock min] worst total
    puts $summary [format "hold_wns_%s_ps %.1f" $clock $worst]
  }
  puts $summary [format "wns_ps %.1f" [worst_slack -max]]
  puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
  puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
  close $summary
}
