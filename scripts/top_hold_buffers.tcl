# Hold buffers of the top, classed by the worst hold path through each, or before a stage's hold repair

# The top is named as its stages name it (FLOW_SETTINGS, FLOW_BUILD, FLOW_SDC, TOP_PASS_VIEWS). HOLD_STAGE is
# a checkpoint read with its SPEF (6_final), or before_tree or before_route, which replay the clock tree stage
# or the global route stage up to its hold repair and then run that repair.

set stage 6_final
if {[info exists ::env(HOLD_STAGE)]} {
  set stage $::env(HOLD_STAGE)
}
set out $::env(HOLD_OUT)
set common [file join [file dirname [info script]] .. flow common]

# Design
# The layout's own sessions load both corners, and so do the replays, so that the repair's view is kept. A
# finished layout is read at FF alone, as the closure record reads it.
switch -- $stage {
  before_tree {
    set previous 3_place
    set timed_corners {SS FF}
  }
  before_route {
    set previous 4_cts
    set timed_corners {SS FF}
    set clock_tree_built 1
  }
  default {
    set previous $stage
    set timed_corners {FF}
    set clock_tree_built 1
  }
}
source [file join $common open.tcl]
# Settings of release 1.0 have no setup margin, and its stages repaired setup to zero. Settings before the
# one-peak derivative name no pass, which was then cfr_pass.
if {![info exists setup_margin]} {
  set setup_margin 0
}
if {![info exists pass_name]} {
  set pass_name cfr_pass
}

# Replays
# The commands of the stage up to its hold repair, with the settings of the level
if {$stage eq "before_tree"} {
  estimate_parasitics -placement
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew
  set clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $setup_margin
} elseif {$stage eq "before_route"} {
  set_thread_count $route_threads
  global_route
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
} else {
  read_spef [file join $build $stage.spef]
}

# Kinds of pins
# A pass pin is named by its family (in_, load_, cfg_, scan_in and the like), a port by its family too, and
# a flop pin of the top by its own name.
proc family {name} {
  regsub {\[.*$} $name {} name
  if {[regexp {^(in|out|load|cfg|stat|tile|dac|ahb)_} $name -> prefix]} {
    return ${prefix}_
  }
  return $name
}

proc is_pass {instance} {
  expr {$instance ne "NULL" && $instance ne "" && [get_property $instance ref_name] eq $::pass_name}
}

proc end_kind {pin} {
  if {[get_property $pin is_port]} {
    return "port [family [get_full_name $pin]]"
  }
  set instance [get_property $pin instance]
  set name [get_property $pin lib_pin_name]
  if {[is_pass $instance]} {
    return "pass [family $name]"
  }
  return "top $name"
}

# Start of a path: a port, a pass output (the pass's clock pin starts it, so the next pin names the output),
# or a flop of the top
proc start_kind {end} {
  set start [get_property $end startpoint]
  if {[get_property $start is_port]} {
    return "port [family [get_full_name $start]]"
  }
  set instance [get_property $start instance]
  if {[is_pass $instance]} {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin instance] eq $instance
          && [get_property $pin direction] eq "output"} {
        return "pass [family [get_property $pin lib_pin_name]]"
      }
    }
    return "pass"
  }
  return "top flop"
}

proc class_of {end} {
  format "%s from %s" [end_kind [get_property $end endpoint]] [start_kind $end]
}

# Worst hold path through a pin, over every path group
proc worst_through {pin} {
  set worst ""
  foreach end [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

set report [open $out w]
puts $report "Top hold, $build at $stage, corners $timed_corners, pass views $pass_views"
puts $report ""

# Worst hold path through the output of each hold buffer, as {buffer cell path}
proc hold_buffers {} {
  set found {}
  foreach instance [get_cells -quiet hold*] {
    set name [get_full_name $instance]
    if {![regexp {^hold\d+$} $name]} {
      continue
    }
    set end [worst_through [get_pins $name/Y]]
    if {$end eq ""} {
      error "top hold buffers: no hold path through $name"
    }
    lappend found [list $name [get_property $instance ref_name] $end]
  }
  return $found
}

if {[string match before_* $stage]} {
  # Slack and class of every endpoint before the repair
  set before {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $before $endpoint] || $slack < [lindex [dict get $before $endpoint] 0]} {
      dict set before $endpoint [list $slack [class_of $end] [get_full_name [get_property $end startpoint]]]
    }
  }

  # The stage's hold repair, run again
  set old_buffers [lmap instance [get_cells -quiet hold*] { get_full_name $instance }]
  repair_timing -hold -hold_margin $hold_margin
  set classes {}
  set served {}
  set lines {}
  foreach item [hold_buffers] {
    lassign $item name cell end
    if {$name in $old_buffers} {
      continue
    }
    set endpoint [get_full_name [get_property $end endpoint]]
    lassign [dict get $before $endpoint] slack class start
    lassign [expr {[dict exists $classes $class] ? [dict get $classes $class] : {0 1e9 -1e9}}] count low high
    dict set classes $class [list [incr count] [expr {min($low, $slack)}] [expr {max($high, $slack)}]]
    dict lappend served $class $endpoint
    lappend lines [format "%-9s %-18s %7.1f %7.1f  %-34s %s -> %s" $name $cell $slack [get_property $end slack] \
      $class $start $endpoint]
  }

  # Every endpoint class, with what the repair did to it
  set all {}
  dict for {endpoint item} $before {
    lassign $item slack class
    lassign [expr {[dict exists $all $class] ? [dict get $all $class] : {0 1e9 0 0}}] count worst short near
    dict set all $class [list [incr count] [expr {min($worst, $slack)}] [expr {$short + ($slack < $hold_margin)}] \
      [expr {$near + ($slack >= $hold_margin && $slack < 50)}]]
  }
  puts $report "Endpoints before the stage's hold repair (margin $hold_margin ps) and the buffers that it inserts,"
  puts $report "each counted at the endpoint of the worst path through it after the repair"
  puts $report ""
  puts $report [format "%-34s %9s %7s %7s %7s %7s %7s %14s" class endpoints worst "< $hold_margin" "$hold_margin-50" padded \
    buffers "padded from"]
  set total 0
  foreach class [lsort [dict keys $all]] {
    lassign [dict get $all $class] count worst short near
    set padded 0
    set buffers 0
    set range ""
    if {[dict exists $classes $class]} {
      lassign [dict get $classes $class] buffers low high
      set padded [llength [lsort -unique [dict get $served $class]]]
      set range [format "%5.1f to %5.1f" $low $high]
    }
    puts $report [format "%-34s %9d %7.1f %7d %7d %7d %7d %14s" $class $count $worst $short $near $padded $buffers $range]
    incr total $buffers
  }
  puts $report [format "%-34s %57d" total $total]
  puts $report ""
  puts $report [format "%-9s %-18s %7s %7s  %-34s %s" buffer cell before after class path]
  puts $report [join $lines \n]
} else {
  # Every hold buffer by the worst path through its output
  set classes {}
  set lines {}
  foreach item [hold_buffers] {
    lassign $item name cell end
    set class [class_of $end]
    dict incr classes $class
    lappend lines [format "%-9s %-18s %7.1f  %-34s %s -> %s" $name $cell [get_property $end slack] $class \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts $report [format "%-34s %7s" class buffers]
  set total 0
  foreach class [lsort [dict keys $classes]] {
    puts $report [format "%-34s %7d" $class [dict get $classes $class]]
    incr total [dict get $classes $class]
  }
  puts $report [format "%-34s %7d" total $total]
  puts $report ""
  puts $report [join $lines \n]
}
close $report
