# Pins that the held wiring shuts in, for the choice of spares (eco_routing held)
#
# The change routes on the lowest layers among wires that all stay where they are, so a spare serves only
# where each pin that the change joins keeps a free landing for a via up from its layer: a via-1 landing on
# an M2 track over an M1 pin, or a via-2 landing on an M3 track over an M2 pin. A landing is free when its
# pad, grown by the layer's spacing, meets no shape of another net, no other pin or obstruction of a cell,
# and no wire that the pin's own tie net keeps once the change has cut it there (held.tcl's cuts).

set access_bucket 2000
array unset access_shapes
array unset access_cells
set access_ready 0

proc access_add {array_name layer owner x1 y1 x2 y2} {
  upvar #0 $array_name shapes
  set step $::access_bucket
  for {set bx [expr {$x1 / $step}]} {$bx <= $x2 / $step} {incr bx} {
    for {set by [expr {$y1 / $step}]} {$by <= $y2 / $step} {incr by} {
      lappend shapes($layer,$bx,$by) [list $owner $x1 $y1 $x2 $y2]
    }
  }
}

# Every wire and supply shape on M2 and M3, and every cell's box, in buckets
proc access_index {} {
  if {$::access_ready} {
    return
  }
  set layers {M2 M3}
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set box [$via getBBox]
          set x [expr {[$shape xMin] - [$box xMin]}]
          set y [expr {[$shape yMin] - [$box yMin]}]
          foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer in $layers} {
              access_add access_shapes $layer $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            }
          }
        } else {
          set layer [[$shape getTechLayer] getName]
          if {$layer in $layers} {
            access_add access_shapes $layer $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $layers} {
          access_add access_shapes [[$box getTechLayer] getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    access_add access_cells cell [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set ::access_ready 1
}

# Shapes of a layer in a window, as {owner x1 y1 x2 y2}, each once
proc access_near {array_name layer x1 y1 x2 y2} {
  upvar #0 $array_name shapes
  set step $::access_bucket
  set found {}
  for {set bx [expr {$x1 / $step}]} {$bx <= $x2 / $step} {incr bx} {
    for {set by [expr {$y1 / $step}]} {$by <= $y2 / $step} {incr by} {
      if {[info exists shapes($layer,$bx,$by)]} {
        foreach entry $shapes($layer,$bx,$by) {
          lassign $entry - a b c d
          if {$a < $x2 && $x1 < $c && $b < $y2 && $y1 < $d} {
            dict set found $entry 1
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# The obstructions of a placed cell on one layer, as boxes
proc obstruction_boxes {inst layer} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x0 y0
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
      continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] a b c d
    switch [$inst getOrient] {
      R0 { set r [list $a $b $c $d] }
      MX { set r [list $a [expr {$height - $d}] $c [expr {$height - $b}]] }
      MY { set r [list [expr {$width - $c}] $b [expr {$width - $a}] $d] }
      R180 { set r [list [expr {$width - $c}] [expr {$height - $d}] [expr {$width - $a}] [expr {$height - $b}]] }
    }
    lassign $r a b c d
    lappend boxes [list $layer [expr {$x0 + $a}] [expr {$y0 + $b}] [expr {$x0 + $c}] [expr {$y0 + $d}]]
  }
  return $boxes
}

# The default via from a metal to the one above it, and its pad on the upper metal relative to its origin
proc access_via {lower} {
  foreach via [$::tech getVias] {
    if {[$via isDefault] && [[$via getBottomLayer] getName] eq $lower} {
      set upper [[$via getTopLayer] getName]
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq $upper} {
          return [list $upper [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  error "no default via from $lower"
}

# Places across a pin where a via up can land: the crossings of the upper metal's tracks with the pin's
# shapes on the lower metal, with the via's cut inside the shape
proc access_spots {boxes lower upper} {
  set lower_layer [$::tech findLayer $lower]
  set upper_layer [$::tech findLayer $upper]
  set half [expr {[$lower_layer getWidth] / 2}]
  set spots {}
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    if {$layer ne $lower} {
      continue
    }
    if {[$upper_layer getDirection] eq "HORIZONTAL"} {
      set across [[$::block findTrackGrid $upper_layer] getGridY]
      set along [concat [[$::block findTrackGrid $lower_layer] getGridX] [list [expr {($x1 + $x2) / 2}]]]
      foreach y $across {
        if {$y - $half < $y1 || $y + $half > $y2} {
          continue
        }
        foreach x $along {
          if {$x - $half >= $x1 && $x + $half <= $x2} {
            lappend spots [list $x $y]
          }
        }
      }
    } else {
      set across [[$::block findTrackGrid $upper_layer] getGridX]
      set along [concat [[$::block findTrackGrid $lower_layer] getGridY] [list [expr {($y1 + $y2) / 2}]]]
      foreach x $across {
        if {$x - $half < $x1 || $x + $half > $x2} {
          continue
        }
        foreach y $along {
          if {$y - $half >= $y1 && $y + $half <= $y2} {
            lappend spots [list $x $y]
          }
        }
      }
    }
  }
  return [lsort -unique $spots]
}

# The pins that a net has lost so far in the edit, as {instance pin} entries
proc lost_so_far {name} {
  set entries {}
  foreach entry $::eco_lost {
    lassign $entry net inst pin
    if {$net eq $name} {
      lappend entries [list $inst $pin]
    }
  }
  return $entries
}

# The boxes on a layer of what a net keeps of its wire once cut at the given pins
set access_kept [dict create]
proc kept_boxes {name entries layer} {
  set key [list $name [lsort -unique $entries] $layer]
  if {![dict exists $::access_kept $key]} {
    set boxes {}
    foreach piece [lindex [cut_pieces $name [lsort -unique $entries]] 0] {
      foreach box [piece_boxes $piece] {
        if {[lindex $box 0] eq $layer} {
          lappend boxes $box
        }
      }
    }
    dict set ::access_kept $key $boxes
  }
  return [dict get $::access_kept $key]
}

# The pins among the given ones of a spare that no free landing reaches, or an empty list
# The wire of a net that the edit has cut so far, and of the spare's own tie net, counts as the cuts leave
# it; every other wire as it stands.
proc shut_in_pins {inst pins} {
  access_index
  set shut {}
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set boxes [pin_boxes $iterm]
    set layers [lsort -unique [lmap box $boxes { lindex $box 0 }]]
    set lower [expr {"M2" in $layers ? "M2" : "M1"}]
    lassign [access_via $lower] upper px1 py1 px2 py2
    set spacing [[$::tech findLayer $upper] getSpacing]

    # The spare's pins on its own tie net leave it
    set net [$iterm getNet]
    set own ""
    set own_entries {}
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      set own [$net getName]
      foreach other $pins {
        set other_net [[$inst findITerm $other] getNet]
        if {$other_net ne "NULL" && [$other_net getName] eq $own} {
          lappend own_entries [list [$inst getName] $other]
        }
      }
    }

    set free 0
    foreach spot [access_spots $boxes $lower $upper] {
      lassign $spot x y
      set wx1 [expr {$x + $px1 - $spacing}]
      set wy1 [expr {$y + $py1 - $spacing}]
      set wx2 [expr {$x + $px2 + $spacing}]
      set wy2 [expr {$y + $py2 + $spacing}]
      set window [list [list $upper [expr {$wx1 + 1}] [expr {$wy1 + 1}] [expr {$wx2 - 1}] [expr {$wy2 - 1}]]]
      set blocked 0
      set owners [lsort -unique [lmap entry [access_near access_shapes $upper $wx1 $wy1 $wx2 $wy2] { lindex $entry 0 }]]
      foreach owner $owners {
        set entries [lost_so_far $owner]
        if {$owner eq $own} {
          lappend entries {*}$own_entries
        }
        if {![llength $entries] || [boxes_touch $window [kept_boxes $owner $entries $upper]]} {
          set blocked 1
          break
        }
      }
      if {!$blocked && $own ne "" && $own ni $owners &&
          [boxes_touch $window [kept_boxes $own [concat [lost_so_far $own] $own_entries] $upper]]} {
        set blocked 1
      }
      if {!$blocked} {
        # Pins and obstructions of the cells around, this pin's own shapes aside
        foreach entry [access_near access_cells cell $wx1 $wy1 $wx2 $wy2] {
          set other [$::block findInst [lindex $entry 0]]
          set boxes_there [obstruction_boxes $other $upper]
          foreach other_iterm [$other getITerms] {
            if {$other_iterm ne $iterm} {
              lappend boxes_there {*}[pin_boxes $other_iterm]
            }
          }
          if {[boxes_touch $window $boxes_there]} {
            set blocked 1
            break
          }
        }
      }
      if {!$blocked} {
        set free 1
        break
      }
    }
    if {!$free} {
      lappend shut $pin
    }
  }
  return $shut
}
