# Wires of single nets taken apart into pieces and put together again
#
# A piece is one of
#   segment LAYER X1 Y1 EXT1 X2 Y2 EXT2   a straight wire of the layer's width (EXT empty: half the width)
#   via LAYER NAME X Y                    a via of the kit or of the block, entered from LAYER
#   rect LAYER X Y DX1 DY1 DX2 DY2        a patch, relative to the point X Y
# so that a wire can be taken apart, pieces left out or added, and written again with the same shapes.

# The pieces of a net's wire, in the order of the wire
proc wire_pieces {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pieces {}
  set layer ""
  set point {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set point {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set ext ""
      } else {
        lassign [$decoder getPoint_ext] x y ext
      }
      if {[llength $point]} {
        lappend pieces [list segment $layer {*}$point $x $y $ext]
      }
      set point [list $x $y $ext]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lappend pieces [list via $layer [$via getName] {*}[lrange $point 0 1]]
      set layer [[$decoder getLayer] getName]
      set point [list {*}[lrange $point 0 1] ""]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend pieces [list rect $layer {*}[lrange $point 0 1] {*}[$decoder getRect]]
    } elseif {$op == $odb::dbWireDecoder_ITERM || $op == $odb::dbWireDecoder_BTERM} {
      continue
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      # A rule that only spaces the wire wider draws the same shapes, so the pieces need not carry it.
      set rule [$decoder getRule]
      if {[$rule getWidth] != [[$decoder getLayer] getWidth]} {
        error "wire of [$net getName]: a non-default rule of another width on [[$decoder getLayer] getName]"
      }
    } else {
      # Junctions, shorts and virtual wires do not occur in the router's wires of the changed nets; a wire
      # that holds one is not taken apart.
      error "wire of [$net getName]: decoder step $op is not handled"
    }
  }
  return $pieces
}

# Writes pieces into a net's wire: anew (begin) or after what it holds (append)
proc write_pieces {net pieces how} {
  set tech [[ord::get_db] getTech]
  set block [$net getBlock]
  set wire [$net getWire]
  if {![llength $pieces]} {
    if {$how eq "begin" && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    return
  }
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
    set how begin
  }
  set encoder [odb::dbWireEncoder]
  $encoder $how $wire
  foreach piece $pieces {
    set layer [$tech findLayer [lindex $piece 1]]
    switch [lindex $piece 0] {
      segment {
        lassign $piece - - x1 y1 ext1 x2 y2 ext2
        $encoder newPath $layer ROUTED
        if {$ext1 eq ""} { $encoder addPoint $x1 $y1 } else { $encoder addPoint $x1 $y1 $ext1 }
        if {$ext2 eq ""} { $encoder addPoint $x2 $y2 } else { $encoder addPoint $x2 $y2 $ext2 }
      }
      via {
        lassign $piece - - name x y
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        set via [$tech findVia $name]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $name]
          if {$via eq "NULL"} {
            error "via $name of [$net getName] is neither the kit's nor the block's"
          }
          $encoder addVia $via
        }
      }
      rect {
        lassign $piece - - x y dx1 dy1 dx2 dy2
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}

# The shapes of a piece as {LAYER XMIN YMIN XMAX YMAX} boxes
proc piece_boxes {piece} {
  set tech [[ord::get_db] getTech]
  switch [lindex $piece 0] {
    segment {
      lassign $piece - name x1 y1 ext1 x2 y2 ext2
      set half [expr {[[$tech findLayer $name] getWidth] / 2}]
      if {$ext1 eq ""} { set ext1 $half }
      if {$ext2 eq ""} { set ext2 $half }
      if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
      }
      if {$x1 == $x2} {
        return [list [list $name [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x2 + $half}] [expr {$y2 + $ext2}]]]
      }
      return [list [list $name [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y2 + $half}]]]
    }
    via {
      lassign $piece - - name x y
      set via [$tech findVia $name]
      if {$via eq "NULL"} {
        set via [[ord::get_db_block] findVia $name]
      }
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      return $boxes
    }
    rect {
      lassign $piece - name x y dx1 dy1 dx2 dy2
      return [list [list $name [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
        [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]]
    }
  }
}

# Layers that a piece draws on (a via: its cut and both metals)
proc piece_layers {piece} {
  return [lsort -unique [lmap box [piece_boxes $piece] { lindex $box 0 }]]
}

# Length of a segment, in database units (0 for vias and patches)
proc piece_length {piece} {
  if {[lindex $piece 0] ne "segment"} {
    return 0
  }
  lassign $piece - - x1 y1 - x2 y2 -
  return [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
}

# The shapes of an instance's pin, placed, as {LAYER XMIN YMIN XMAX YMAX} boxes
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x0 y0
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] a b c d
      switch $orient {
        R0 { set r [list $a $b $c $d] }
        MX { set r [list $a [expr {$height - $d}] $c [expr {$height - $b}]] }
        MY { set r [list [expr {$width - $c}] $b [expr {$width - $a}] $d] }
        R180 { set r [list [expr {$width - $c}] [expr {$height - $d}] [expr {$width - $a}] [expr {$height - $b}]] }
        default { error "[$inst getName]: orientation $orient is not handled" }
      }
      lassign $r a b c d
      lappend boxes [list [$layer getName] [expr {$x0 + $a}] [expr {$y0 + $b}] [expr {$x0 + $c}] [expr {$y0 + $d}]]
    }
  }
  return $boxes
}

# Whether two lists of boxes touch or overlap on a common layer
proc boxes_touch {first second} {
  foreach a $first {
    lassign $a layer ax1 ay1 ax2 ay2
    foreach b $second {
      lassign $b other bx1 by1 bx2 by2
      if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        return 1
      }
    }
  }
  return 0
}

# Groups of pieces and pins that touch each other: a list of {pieces pins} pairs, each a list of indexes
# into the given lists (pins: a list of box lists)
proc connected_groups {pieces pins} {
  set boxes {}
  foreach piece $pieces {
    lappend boxes [piece_boxes $piece]
  }
  foreach pin $pins {
    lappend boxes $pin
  }
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[boxes_touch [lindex $boxes $i] [lindex $boxes $j]]} {
        set a [find_root parent $i]
        set b [find_root parent $j]
        if {$a != $b} {
          set parent($a) $b
        }
      }
    }
  }
  set groups {}
  set pieces_count [llength $pieces]
  for {set i 0} {$i < $count} {incr i} {
    set root [find_root parent $i]
    if {![dict exists $groups $root]} {
      dict set groups $root {{} {}}
    }
    set entry [dict get $groups $root]
    if {$i < $pieces_count} {
      lset entry 0 [concat [lindex $entry 0] $i]
    } else {
      lset entry 1 [concat [lindex $entry 1] [expr {$i - $pieces_count}]]
    }
    dict set groups $root $entry
  }
  return [dict values $groups]
}

proc find_root {array_name i} {
  upvar $array_name parent
  while {$parent($i) != $i} {
    set parent($i) $parent($parent($i))
    set i $parent($i)
  }
  return $i
}

# Points of each layer where pieces end or meet: a dict from layer to {x y} pairs
proc piece_points {pieces} {
  set tech [[ord::get_db] getTech]
  set points [dict create]
  foreach piece $pieces {
    switch [lindex $piece 0] {
      segment {
        lassign $piece - layer x1 y1 - x2 y2 -
        dict lappend points $layer [list $x1 $y1] [list $x2 $y2]
      }
      via {
        lassign $piece - - name x y
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          set via [[ord::get_db_block] findVia $name]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          dict lappend points [$layer getName] [list $x $y]
        }
      }
    }
  }
  return $points
}

# Pieces that lead to no pin
# The wire is read as a graph: a node is a point of a layer, a segment joins the points along it where other
# pieces meet it, a via joins its point on its two metals, and a node inside a pin's shape on its layer is a
# pin's. An edge whose end node has no other edge and is no pin's is dead, and the test repeats until nothing
# more dies, so that a branch that ends open dies back to where it joins the rest. A piece is dead when all its
# edges are; a patch, when its point has no live edge. The pieces named in fixed never die, nor do their
# points. Returns {dead pieces, length of dead edges of pieces that live on}, the length in database units.
proc dead_pieces {pieces pins {fixed {}}} {
  set tech [[ord::get_db] getTech]
  set points [piece_points $pieces]
  # Edges: {piece node node length}
  set edges {}
  set index 0
  foreach piece $pieces {
    switch [lindex $piece 0] {
      segment {
        lassign $piece - layer x1 y1 - x2 y2 -
        set along [list [list $x1 $y1] [list $x2 $y2]]
        foreach point [dict get $points $layer] {
          lassign $point x y
          if {($x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2)) ||
              ($y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
            lappend along $point
          }
        }
        set along [lsort -unique [lsort -integer -index [expr {$x1 == $x2 ? 1 : 0}] $along]]
        set along [lsort -integer -index [expr {$x1 == $x2 ? 1 : 0}] $along]
        if {[llength $along] == 1} {
          lappend edges [list $index "$layer [lindex $along 0]" "$layer [lindex $along 0]" 0]
        }
        for {set k 1} {$k < [llength $along]} {incr k} {
          lassign [lindex $along [expr {$k - 1}]] ax ay
          lassign [lindex $along $k] bx by
          lappend edges [list $index "$layer $ax $ay" "$layer $bx $by" [expr {abs($bx - $ax) + abs($by - $ay)}]]
        }
      }
      via {
        lassign $piece - - name x y
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          set via [[ord::get_db_block] findVia $name]
        }
        lappend edges [list $index "[[$via getBottomLayer] getName] $x $y" "[[$via getTopLayer] getName] $x $y" 0]
      }
    }
    incr index
  }
  # Nodes that never die: a pin's, and those of fixed pieces
  set anchored [dict create]
  foreach edge $edges {
    lassign $edge piece a b
    foreach node [list $a $b] {
      if {$piece in $fixed} {
        dict set anchored $node 1
        continue
      }
      lassign $node layer x y
      foreach pin $pins {
        if {[boxes_touch [list [list $layer $x $y $x $y]] $pin]} {
          dict set anchored $node 1
        }
      }
    }
  }
  # Pruning
  set live [dict create]
  for {set e 0} {$e < [llength $edges]} {incr e} {
    dict set live $e 1
  }
  set changed 1
  while {$changed} {
    set changed 0
    set degree [dict create]
    dict for {e -} $live {
      lassign [lindex $edges $e] - a b
      dict incr degree $a
      if {$b ne $a} {
        dict incr degree $b
      }
    }
    dict for {e -} $live {
      lassign [lindex $edges $e] piece a b
      if {$piece in $fixed} {
        continue
      }
      foreach node [list $a $b] {
        if {[dict get $degree $node] <= 1 && ![dict exists $anchored $node]} {
          dict unset live $e
          set changed 1
          break
        }
      }
    }
  }
  # Pieces
  set live_pieces [dict create]
  set live_nodes [dict create]
  dict for {e -} $live {
    lassign [lindex $edges $e] piece a b
    dict set live_pieces $piece 1
    dict set live_nodes $a 1
    dict set live_nodes $b 1
  }
  set dead {}
  set index 0
  foreach piece $pieces {
    if {[lindex $piece 0] eq "rect"} {
      lassign $piece - layer x y
      if {![dict exists $live_nodes "$layer $x $y"] && $index ni $fixed} {
        lappend dead $index
      }
    } elseif {![dict exists $live_pieces $index] && $index ni $fixed} {
      lappend dead $index
    }
    incr index
  }
  set length 0
  for {set e 0} {$e < [llength $edges]} {incr e} {
    lassign [lindex $edges $e] piece - - edge_length
    if {![dict exists $live $e] && [dict exists $live_pieces $piece]} {
      incr length $edge_length
    }
  }
  return [list $dead $length]
}

# Segments on the given layers split at every point of the other pieces that lies inside them, so that
# pieces meet only at their ends, and repeated pieces dropped. The shapes stay the same. An extraction that
# joins a net's paths by their points then finds every joint: a branch that starts on the middle of an old
# segment, or runs along it, would otherwise read as apart from it.
proc split_at_points {pieces layers} {
  set points [piece_points $pieces]
  set result [dict create]
  foreach piece $pieces {
    if {[lindex $piece 0] ne "segment" || [lindex $piece 1] ni $layers} {
      dict set result $piece 1
      continue
    }
    lassign $piece - layer x1 y1 ext1 x2 y2 ext2
    set inside {}
    foreach point [lsort -unique [dict get $points $layer]] {
      lassign $point x y
      if {($x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2)) ||
          ($y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
        lappend inside [list $x $y]
      }
    }
    if {![llength $inside]} {
      dict set result $piece 1
      continue
    }
    set axis [expr {$x1 == $x2 ? 1 : 0}]
    set inside [lsort -integer -index $axis $inside]
    if {[lindex [list $x1 $y1] $axis] > [lindex [list $x2 $y2] $axis]} {
      set inside [lreverse $inside]
    }
    set from [list $x1 $y1 $ext1]
    foreach point $inside {
      dict set result [list segment $layer {*}$from {*}$point ""] 1
      set from [list {*}$point ""]
    }
    dict set result [list segment $layer {*}$from $x2 $y2 $ext2] 1
  }
  return [dict keys $result]
}
