# Metal-only change on M1 to M3 with every other wire held (eco_routing held), sourced by route.tcl

source [file join [file dirname [info script]] wires.tcl]

if {![llength $changed_nets] || ![dict size $lost]} {
  error "the edit's record names no changed nets or no lost pins"
}

# Files of an earlier run's rounds
foreach file [concat [glob -nocomplain [file join $build eco_held_*]] [glob -nocomplain [file join $reports eco_drc_*.rpt]] \
    [glob -nocomplain [file join $reports eco_held_*]] [glob -nocomplain [file join $build logs eco_route_held_*.log]]] {
  file delete $file
}

source [file join [file dirname [info script]] cuts.tcl]
puts "eco: the change may draw on [join $changeable {, }]"

set totals {0 0 0 0}
dict for {name entries} $lost {
  set totals [lmap a $totals b [cut_net $name $entries] { expr {$a + $b} }]
}
lassign $totals removed_pieces removed_islands pruned_pieces landing_patches

# An output of a retired cell whose net kept no load and, after the cuts, no wire is left open, as the
# eleven-mask way leaves it.
set emptied {}
foreach name $changed_nets {
  set net [$block findNet $name]
  if {![string match spare_tie_* $name] && [$net getWire] eq "NULL" && ![llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] &&
      ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    lappend emptied $name
  }
}
set changed_nets [lmap name $changed_nets { expr {$name in $emptied ? [continue] : $name} }]
if {[llength $emptied]} {
  puts "eco: [llength $emptied] outputs of retired cells left open: [join $emptied {, }]"
}
puts "eco: [dict size $lost] nets cut at [llength [concat {*}[dict values $lost]]] pins, $removed_pieces pieces taken\
  off, with $removed_islands parts that reached only the lost pins and $pruned_pieces pieces of branches that led\
  to them; $landing_patches patches keep the landing metal of held vias"

# Stubs: wire of a changed net that leads to no pin
set stub_count 0
set stub_length 0
set stub_report [open [file join $reports eco_stubs.txt] w]
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  set pieces [wire_pieces $net]
  lassign [dead_pieces $pieces [lmap iterm [pins_of $net] { pin_boxes $iterm }]] dead partial
  if {[llength $dead] || $partial} {
    set length [tcl::mathop::+ $partial {*}[lmap i $dead { piece_length [lindex $pieces $i] }]]
    incr stub_count
    incr stub_length $length
    set layers [lsort -unique [concat {*}[lmap i $dead { piece_layers [lindex $pieces $i] }]]]
    puts $stub_report [format "%s %d %.3f %s" $name [llength $dead] [expr {$length / 1000.0}] [join $layers ,]]
  }
}
close $stub_report
puts [format "eco: %d nets keep stubs of %.3f um in all" $stub_count [expr {$stub_length / 1000.0}]]

# Terminals
# Each wired part of a net (pieces and the pins they touch) joins the new pins at one of its pins, the one
# nearest the new pins that no earlier round joined at (a round that left a violation there tries the next
# one). A net whose wire reaches all its pins is not routed. Writes the terminals of the given nets to a
# file and returns the nets to route.
proc centre {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box - x1 y1 x2 y2
    lappend xs [expr {($x1 + $x2) / 2}]
    lappend ys [expr {($y1 + $y2) / 2}]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc write_terminals {names file_name} {
  set file [open $file_name w]
  set routed {}
  foreach name $names {
    set net [$::block findNet $name]
    set iterms [pins_of $net]
    set pins [lmap iterm $iterms { pin_boxes $iterm }]
    set pieces [wire_pieces $net]
    set loose {}
    set wired {}
    foreach group [connected_groups $pieces $pins] {
      lassign $group group_pieces group_pins
      if {![llength $group_pieces]} {
        lappend loose {*}$group_pins
      } elseif {[llength $group_pins]} {
        lappend wired $group_pins
      } elseif {![llength [lsearch -all -inline -not -regexp [concat {*}[lmap i $group_pieces {
                  piece_layers [lindex $pieces $i] }]] "^([join $::changeable |])\$"]]} {
        error "net $name: [llength $group_pieces] pieces of wire on the changeable layers touch none of its pins"
      }
    }
    if {![llength $loose] && [llength $wired] <= 1} {
      continue
    }
    set chosen $loose
    if {[llength $loose]} {
      set aim [centre [concat {*}[lmap i $loose { lindex $pins $i }]]]
    } else {
      set aim [centre [concat {*}$pins]]
    }
    foreach group $wired {
      set best ""
      foreach i $group {
        lassign [centre [lindex $pins $i]] x y
        set distance [expr {abs($x - [lindex $aim 0]) + abs($y - [lindex $aim 1])}]
        set iterm [lindex $iterms $i]
        set tried [expr {[dict exists $::anchors_tried $name] &&
          [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] in [dict get $::anchors_tried $name]}]
        if {$best eq "" || $tried < $best_tried || ($tried == $best_tried && $distance < $best_distance)} {
          set best $i
          set best_distance $distance
          set best_tried $tried
        }
      }
      lappend chosen $best
      set iterm [lindex $iterms $best]
      dict lappend ::anchors_tried $name [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach i $chosen {
      set iterm [lindex $iterms $i]
      puts $file [list $name [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    # A net of the base that gains a branch carries the base's paths, whose slack the branch's load takes:
    # it is routed first, and keeps away from its neighbours.
    if {[llength $wired] && [llength $loose]} {
      puts $file [list first $name]
    }
    lappend routed $name
  }
  close $file
  return $routed
}

# The routing session, on a DEF of the database as it stands, with routing blockages (layer and box in
# database units) where an earlier round left a violation
proc route_session {round blocks} {
  set prefix [file join $::build eco_held_$round]
  write_def $prefix.def
  set file [open $prefix.blocks w]
  foreach block $blocks {
    puts $file $block
  }
  close $file
  set log [file join $::build logs eco_route_held_$round.log]
  set status [catch {
    exec env ECO_HELD_DEF=$prefix.def ECO_TERMINALS=$prefix.terminals ECO_BLOCKS=$prefix.blocks \
      ECO_ROUTES=$prefix.routes ECO_ROUND=$round [info nameofexecutable] -exit \
      [file join $::eco_scripts held_session.tcl] > $log 2>@1
  } message]
  if {$status} {
    error "the held routing session failed ($message); see $log"
  }
  set file [open $prefix.routes]
  set added [dict create]
  foreach line [split [read $file] \n] {
    if {[llength $line]} {
      dict lappend added [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $file
  return $added
}
set eco_scripts [file dirname [info script]]

# The new wire joins the nets' own
# Where the router's new way into a pin lands on the old wire's via into the same pin, the old via serves: a
# new via at the same place is left out, and one that overlaps it gives way to a patch of its upper metal,
# which joins the new wire to the old via's landing.
proc splice {added} {
  set new_pieces 0
  set same_vias 0
  set merged_vias 0
  dict for {name pieces} $added {
    set net [$::block findNet $name]
    set old_vias {}
    foreach piece [wire_pieces $net] {
      if {[lindex $piece 0] eq "via"} {
        lappend old_vias $piece
      }
    }
    set kept {}
    foreach piece $pieces {
      foreach layer [piece_layers $piece] {
        if {$layer ni $::changeable} {
          error "net $name: the held routing drew on $layer"
        }
      }
      if {[lindex $piece 0] eq "via" && [llength $old_vias]} {
        if {[lsearch -exact [lmap v $old_vias { lrange $v 2 end }] [lrange $piece 2 end]] >= 0} {
          incr same_vias
          continue
        }
        set via [$::tech findVia [lindex $piece 2]]
        set cut [[$via getBottomLayer] getUpperLayer]
        set upper [[$via getTopLayer] getName]
        set cut_boxes [lsearch -all -inline -index 0 -exact [piece_boxes $piece] [$cut getName]]
        set overlapped 0
        foreach old $old_vias {
          if {[boxes_touch $cut_boxes [piece_boxes $old]]} {
            set overlapped 1
          }
        }
        if {$overlapped} {
          lassign $piece - - - x y
          foreach box [lsearch -all -inline -index 0 -exact [piece_boxes $piece] $upper] {
            lassign $box layer x1 y1 x2 y2
            lappend kept [list rect $layer $x $y [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]]
          }
          incr merged_vias
          continue
        }
      }
      lappend kept $piece
    }
    set old [wire_pieces $net]
    write_pieces $net [split_at_points [concat $old $kept] $::changeable] begin
    incr new_pieces [llength $kept]
  }
  puts "eco: [dict size $added] nets gained $new_pieces pieces of wire; $same_vias new vias fell on old ones and\
    $merged_vias overlapped old ones and became patches"
}

# Violations of the design rules in the whole pass, as {type layer x1 y1 x2 y2 nets} in database units
proc rule_violations {file_name} {
  drt::check_drc -output_file $file_name
  set units [$::block getDbUnitsPerMicron]
  set violations {}
  set file [open $file_name]
  set type ""
  foreach line [split [read $file] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          lappend nets [string map {\\ {}} [string range $source 4 end]]
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
                 x1 y1 x2 y2 layer]} {
      lappend violations [list $type $layer {*}[lmap v [list $x1 $y1 $x2 $y2] { expr {round($v * $units)} }] $nets]
    } elseif {[string trim $line] ne "" && ![string match {*srcs:*} $line]} {
      error "rule check: line '$line' of $file_name is not read"
    }
  }
  close $file
  return $violations
}

# Rounds
# The first round routes every net that needs it. Where the result breaks a rule next to new wire (the
# router keeps the end-of-line rules only loosely against fixed wiring, and does not see the old way into
# another net's kept pin), that new wire comes out again and the next round routes its nets with a blockage
# over the place. Where a cut left a shape too small, the first two widths of the pruned branch's wire next
# to it come back: it is on a changeable layer, and stays a stub.
set to_route [lsort -unique $changed_nets]
set anchors_tried [dict create]
set blocks {}
set restored_pieces 0
set units [$block getDbUnitsPerMicron]
set margin [expr {round(0.054 * $units)}]
set rounds 4
for {set round 1} {1} {incr round} {
  set routed [write_terminals $to_route [file join $build eco_held_$round.terminals]]
  puts "eco: round $round routes [llength $routed] nets with [llength $blocks] blockages"
  set before [dict create]
  foreach name $routed {
    dict set before $name [wire_pieces [$block findNet $name]]
  }
  if {[llength $routed]} {
    splice [route_session $round $blocks]
  }
  set faults {}
  set again {}
  set restored 0
  foreach violation [rule_violations [file join $reports eco_drc_$round.rpt]] {
    lassign $violation type layer x1 y1 x2 y2 nets
    lappend faults $violation
    set area [list [list $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]]
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      set pieces [wire_pieces $net]
      # Wire that a cut took away from a shape now too small: the metal of the pruned branch next to it, not
      # what touched the lost pin
      if {$type eq "Min Area" && [dict exists $original_wire $name]} {
        set back {}
        set lost_pins {}
        foreach entry [dict get $lost $name] {
          lassign $entry inst_name pin
          lappend lost_pins {*}[pin_boxes [[$block findInst $inst_name] findITerm $pin]]
        }
        set current_boxes {}
        foreach piece $pieces {
          lappend current_boxes {*}[piece_boxes $piece]
        }
        foreach piece [dict get $original_wire $name] {
          if {$piece in $pieces || [lindex $piece 0] eq "via" || $layer ni [piece_layers $piece] ||
              ![boxes_touch [piece_boxes $piece] $area]} {
            continue
          }
          if {[lindex $piece 0] eq "segment"} {
            # Only the first two widths of the segment from its end at the small shape come back, so that it
            # stays clear of the pins that the net lost.
            lassign $piece - - x1 y1 - x2 y2 -
            set step [expr {2 * [[$tech findLayer $layer] getWidth]}]
            set ends [list [list $x1 $y1 $x2 $y2] [list $x2 $y2 $x1 $y1]]
            foreach end $ends {
              lassign $end ax ay bx by
              if {[boxes_touch [piece_boxes [list segment $layer $ax $ay "" $ax $ay ""]] $current_boxes]} {
                set length [expr {min($step, abs($bx - $ax) + abs($by - $ay))}]
                set cx [expr {$ax + ($bx > $ax ? $length : ($bx < $ax ? -$length : 0))}]
                set cy [expr {$ay + ($by > $ay ? $length : ($by < $ay ? -$length : 0))}]
                set piece [list segment $layer $ax $ay "" $cx $cy ""]
                break
              }
            }
          }
          if {![boxes_touch [piece_boxes $piece] $lost_pins]} {
            lappend back $piece
          }
        }
        if {[llength $back]} {
          write_pieces $net $back append
          incr restored [llength $back]
          continue
        }
      }
      if {![dict exists $before $name]} {
        continue
      }
      # The net's new wire near the place
      set old [dict get $before $name]
      foreach piece $pieces {
        if {$piece ni $old && [boxes_touch [piece_boxes $piece] $area]} {
          lappend again $name
          lappend blocks [list $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] \
            [expr {$y2 + $margin}]]
          break
        }
      }
    }
  }
  incr restored_pieces $restored
  puts "eco: round $round leaves [llength $faults] rule violations; $restored pieces that cuts took away come back"
  if {![llength $faults]} {
    break
  }
  set again [lsort -unique $again]
  if {(![llength $again] && !$restored) || $round == $rounds} {
    foreach violation $faults {
      puts "eco: violation $violation"
    }
    error "[llength $faults] rule violations remain after round $round"
  }
  foreach name $again {
    write_pieces [$block findNet $name] [dict get $before $name] begin
  }
  set to_route $again
}

# Every changed net now reaches all its pins by metal, and none of its metal is apart from them
set opens 0
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  set pins [lmap iterm [pins_of $net] { pin_boxes $iterm }]
  set apart 0
  foreach group [connected_groups [wire_pieces $net] $pins] {
    if {[llength [lindex $group 1]] || [llength [lindex $group 0]]} {
      incr apart
    }
  }
  if {$apart > 1} {
    puts "eco: net $name is in $apart parts"
    incr opens
  }
}
if {$opens} {
  error "$opens changed nets are open"
}
# The stubs are dead ends by design; the count of each kind goes into the record.
check_wiring -verbose
