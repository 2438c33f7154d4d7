# Spare cells after global placement (see the specification, "Spare cells")
# Each level gets a generic set in every window of its core that holds its logic, and the pass the rounding
# groups beside the registers of the ECO. Every input of a spare is tied low, its outputs stay open, and the
# detailed placement of the next stages legalizes the spares with every other cell.

set previous 3_2_global_place
source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $dbu)}]

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "spares: no master $name"
  }
  return $found
}

# The level's own logic: every placed standard cell but taps, fill and spares
proc logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match spare_* [$inst getName]] &&
                ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]] &&
                ![string match DECAP* [$master getName]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells that global placement left over a macro or a pass do not seed a set.
set block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc over_block {x y} {
  foreach box $::block_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Core: the rows' bounding box
set core_x0 1e18
set core_y0 1e18
set core_x1 -1e18
set core_y1 -1e18
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_x0 [expr {min($core_x0, [$box xMin])}]
  set core_y0 [expr {min($core_y0, [$box yMin])}]
  set core_x1 [expr {max($core_x1, [$box xMax])}]
  set core_y1 [expr {max($core_y1, [$box yMax])}]
}

# Cells of one spare group, laid out in rows of about 3 um from a start point. Each cell's inputs go onto a tie
# net; a group takes one tie cell, or one for each tie_share cells.
set spare_cells 0
set spare_ties 0
proc spare_group {prefix x y masters tie_share} {
  set width_limit [expr {round(3.0 * $::dbu)}]
  set x_at $x
  set y_at $y
  set made {}
  set index 0
  foreach name $masters {
    set m [master $name]
    regsub {_ASAP7_75t_.*$} $name {} kind
    set inst [odb::dbInst_create $::block $m "${prefix}_${index}_$kind"]
    incr index
    if {$x_at - $x + [$m getWidth] > $width_limit} {
      set x_at $x
      set y_at [expr {$y_at + $::row_height}]
    }
    $inst setLocation $x_at $y_at
    $inst setPlacementStatus PLACED
    set x_at [expr {$x_at + [$m getWidth]}]
    lappend made $inst
  }
  # Ties
  set count [llength $made]
  set ties [expr {$tie_share > 0 ? ($count + $tie_share - 1) / $tie_share : 1}]
  set per_tie [expr {($count + $ties - 1) / $ties}]
  for {set t 0} {$t < $ties} {incr t} {
    regsub {^spare_} $prefix {} group
    set tie [odb::dbInst_create $::block [master $::spare_tie] "spare_tie_${group}_$t"]
    set net [odb::dbNet_create $::block "spare_tie_net_${group}_$t"]
    $net setSigType SIGNAL
    foreach iterm [$tie getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        $iterm connect $net
      }
    }
    set members [lrange $made [expr {$t * $per_tie}] [expr {($t + 1) * $per_tie - 1}]]
    lassign [$::block getBBox] _ _ _ _
    set first [lindex $members 0]
    if {$first eq ""} {
      set first [lindex $made 0]
    }
    lassign [$first getLocation] tx ty
    $tie setLocation $tx [expr {$ty - $::row_height}]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          $iterm connect $net
        }
      }
    }
    $net setDoNotTouch 1
    incr ::spare_ties
  }
  # Spare flops give up dont_touch while the clock tree is built (see the clock tree stages).
  foreach inst $made {
    $inst setDoNotTouch 1
  }
  incr ::spare_cells $count
  return $made
}

# Generic sets
# A set takes the rows that spare_group lays it in, so a seed near a window's upper or right edge would put
# the centres of its last cells, by which the windows are counted, into the next window. The reach is the
# farthest centre from the seed.
proc set_reach {masters} {
  set width_limit [expr {round(3.0 * $::dbu)}]
  set x_at 0
  set y_at 0
  set reach_x 0
  foreach name $masters {
    set width [[master $name] getWidth]
    if {$x_at + $width > $width_limit} {
      set x_at 0
      set y_at [expr {$y_at + $::row_height}]
    }
    set reach_x [expr {max($reach_x, $x_at + $width / 2)}]
    set x_at [expr {$x_at + $width}]
  }
  return [list $reach_x [expr {$y_at + $::row_height / 2}]]
}
lassign [set_reach $spare_generic] set_w set_h
set nx [expr {int(ceil(($core_x1 - $core_x0) / ($spare_window * $dbu)))}]
set ny [expr {int(ceil(($core_y1 - $core_y0) / ($spare_window * $dbu)))}]
set tile_w [expr {double($core_x1 - $core_x0) / $nx}]
set tile_h [expr {double($core_y1 - $core_y0) / $ny}]
array set tile_cells {}
foreach inst [$block getInsts] {
  if {![logic_cell $inst]} {
    continue
  }
  lassign [centre $inst] cx cy
  set i [expr {min($nx - 1, max(0, int(($cx - $core_x0) / $tile_w)))}]
  set j [expr {min($ny - 1, max(0, int(($cy - $core_y0) / $tile_h)))}]
  lappend tile_cells($i,$j) $inst
}
set sets 0
for {set j 0} {$j < $ny} {incr j} {
  for {set i 0} {$i < $nx} {incr i} {
    if {![info exists tile_cells($i,$j)] || [llength $tile_cells($i,$j)] < $spare_seed_logic} {
      continue
    }
    # The set stands at the logic cell nearest the mean place of the window's logic that keeps the set's
    # centres inside the window, or at the nearest one if none does.
    set wx0 [expr {$core_x0 + $i * $tile_w}]
    set wy0 [expr {$core_y0 + $j * $tile_h}]
    set wx1 [expr {$wx0 + $tile_w}]
    set wy1 [expr {$wy0 + $tile_h}]
    set sx 0.0
    set sy 0.0
    foreach inst $tile_cells($i,$j) {
      lassign [centre $inst] cx cy
      set sx [expr {$sx + $cx}]
      set sy [expr {$sy + $cy}]
    }
    set n [llength $tile_cells($i,$j)]
    set mx [expr {$sx / $n}]
    set my [expr {$sy / $n}]
    set best ""
    set inside ""
    foreach inst $tile_cells($i,$j) {
      lassign [centre $inst] cx cy
      if {[over_block $cx $cy]} {
        continue
      }
      set d [expr {abs($cx - $mx) + abs($cy - $my)}]
      if {$best eq "" || $d < $best_d} {
        set best $inst
        set best_d $d
      }
      lassign [$inst getLocation] lx ly
      if {$lx >= $wx0 && $ly >= $wy0 && $lx + $set_w < $wx1 && $ly + $set_h < $wy1 && ($inside eq "" || $d < $inside_d)} {
        set inside $inst
        set inside_d $d
      }
    }
    if {$inside ne ""} {
      set best $inside
    }
    lassign [$best getLocation] bx by
    spare_group "spare_g${i}_$j" $bx $by $spare_generic 0
    incr sets
  }
}
puts [format "spares: %d generic sets in %d x %d windows of %.2f x %.2f um" $sets $nx $ny \
  [expr {$tile_w / $dbu}] [expr {$tile_h / $dbu}]]

# Rounding groups
foreach {group spec} $spare_groups {
  set cells {}
  foreach {name count} [dict get $spec cells] {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells $name
    }
  }
  foreach index [dict get $spec indices] {
    set map [list {{p}} [string index $index 0] {{e}} [string index $index end] \
      {{c0}} [expr {16 * $index}] {{c1}} [expr {16 * $index + 1}]]
    set xs {}
    set ys {}
    set pattern [string map $map [dict get $spec registers]]
    foreach inst [$block getInsts] {
      if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      error "spares: no register matches $pattern for group $group$index"
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    spare_group "spare_$group$index" $x $y $cells $spare_tie_share
    puts "spares: group $group$index of [llength $cells] cells by [llength $xs] registers at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
}

global_connect
puts "spares: $spare_cells spare cells and $spare_ties tie cells"
save_stage 3_3_spares
