# Cuts of the held routing (eco_routing held), for the routing stage and for the edit's choice of spares

source [file join [file dirname [info script]] wires.tcl]
set tech [[ord::get_db] getTech]

# Layers that the change may draw on: the metals from the lowest routing layer (the pins' M1) to
# eco_top_layer and the vias between them
set changeable {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" || ([$layer getType] eq "CUT" && [llength $changeable])} {
    lappend changeable [$layer getName]
    if {[$layer getName] eq $eco_top_layer} {
      break
    }
  }
}

proc pins_of {net} {
  if {[llength [$net getBTerms]]} {
    error "net [$net getName] reaches a port, which this stage does not join"
  }
  return [$net getITerms]
}

# Cuts
# Where a net lost a pin, the pieces of its wire that touch the pin's shapes go: the via onto the pin and any
# wire on the pin's own layer. They lie on the lowest layers; a piece on a held layer stops the stage.
# cut_pieces makes the cuts of one net on its wire as the edit left it, and returns the pieces that stay and
# its figures: pieces taken off, parts that reached only the lost pins, pieces of branches that led to them,
# patches. cut_net writes the pieces that stay into the net's wire.
proc cut_pieces {name entries} {
  set net [$::block findNet $name]
  if {![dict exists $::original_wire $name]} {
    dict set ::original_wire $name [wire_pieces $net]
  }
  set pieces [dict get $::original_wire $name]
  set removed 0
  set islands 0
  set pruned 0
  set keep {}
  set gone_vias {}
  foreach piece $pieces {
    set touches 0
    foreach entry $entries {
      lassign $entry inst_name pin
      set iterm [[$::block findInst $inst_name] findITerm $pin]
      if {[boxes_touch [piece_boxes $piece] [pin_boxes $iterm]]} {
        set touches 1
      }
    }
    if {$touches} {
      foreach layer [piece_layers $piece] {
        if {$layer ni $::changeable} {
          error "net $name: a piece on $layer reaches a pin that the net lost"
        }
      }
      incr removed
      if {[lindex $piece 0] eq "via"} {
        lappend gone_vias $piece
      }
    } else {
      lappend keep $piece
    }
  }
  # Wire that the cut leaves touching none of the net's pins, on the changeable layers alone, goes too. The
  # pins that it loses are no longer the net's, also where the edit has not yet taken them off.
  set iterms {}
  foreach iterm [pins_of $net] {
    if {[lsearch -exact $entries [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]] < 0} {
      lappend iterms $iterm
    }
  }
  set pins [lmap iterm $iterms { pin_boxes $iterm }]
  set drop {}
  foreach group [connected_groups $keep $pins] {
    lassign $group group_pieces group_pins
    if {[llength $group_pins]} {
      continue
    }
    set layers [lsort -unique [concat {*}[lmap i $group_pieces { piece_layers [lindex $keep $i] }]]]
    if {![llength [lmap layer $layers { expr {$layer in $::changeable ? [continue] : $layer} }]]} {
      lappend drop {*}$group_pieces
      incr islands
    }
  }
  foreach i [lsort -integer -decreasing $drop] {
    set keep [lreplace $keep $i $i]
    incr removed
  }
  # The branch that led to a lost pin goes back to where it joins the rest, on the changeable layers: it would
  # otherwise lie over the pin and shut the way into it. Wire on a held layer stays, and so does the shape
  # that its lowest vias land on: the wire and patches that join it on that metal, piece by piece, so that
  # the shape keeps its area and ends. A via below that shape may go.
  set fixed {}
  set held_boxes {}
  for {set i 0} {$i < [llength $keep]} {incr i} {
    set layers [piece_layers [lindex $keep $i]]
    if {[llength [lmap layer $layers { expr {$layer in $::changeable ? [continue] : $layer} }]]} {
      lappend fixed $i
      lappend held_boxes {*}[piece_boxes [lindex $keep $i]]
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    for {set i 0} {$i < [llength $keep]} {incr i} {
      if {$i ni $fixed && [lindex $keep $i 0] ne "via" && [boxes_touch [piece_boxes [lindex $keep $i]] $held_boxes]} {
        lappend fixed $i
        lappend held_boxes {*}[piece_boxes [lindex $keep $i]]
        set grown 1
      }
    }
  }
  set dead [lindex [dead_pieces $keep $pins $fixed] 0]
  # A spare tie net runs along the spares' input pins, so its wire that stays can lie over a pin that the
  # change now joins and leave the router no way in. A tie net that lost pins and has no wire on a held layer
  # is therefore drawn again, whole; one with held wire keeps the rest of its wire as any other net does, so
  # that no metal is left that reaches no pin. A tie net carries no timing.
  if {[string match spare_tie_* $name] && ![llength $fixed]} {
    set dead {}
    for {set i 0} {$i < [llength $keep]} {incr i} {
      lappend dead $i
    }
  }
  # A via that goes (here or where it reached the lost pin) and touches the held wire with its upper metal
  # leaves that metal as a patch, so that the shape there stays as it was.
  foreach i $dead {
    if {[lindex $keep $i 0] eq "via"} {
      lappend gone_vias [lindex $keep $i]
    }
  }
  set patches {}
  foreach piece $gone_vias {
    lassign $piece - - via_name x y
    set via [$::tech findVia $via_name]
    if {$via eq "NULL"} {
      set via [$::block findVia $via_name]
    }
    set upper [[$via getTopLayer] getName]
    set upper_boxes [lsearch -all -inline -index 0 -exact [piece_boxes $piece] $upper]
    set touches 0
    foreach j $fixed {
      if {[boxes_touch $upper_boxes [piece_boxes [lindex $keep $j]]]} {
        set touches 1
      }
    }
    if {$touches} {
      foreach box $upper_boxes {
        lassign $box layer x1 y1 x2 y2
        lappend patches [list rect $layer $x $y [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]]
      }
    }
  }
  foreach i [lsort -integer -decreasing $dead] {
    set keep [lreplace $keep $i $i]
    incr removed
    incr pruned
  }
  lappend keep {*}$patches
  return [list $keep $removed $islands $pruned [llength $patches]]
}

proc cut_net {name entries} {
  lassign [cut_pieces $name $entries] keep removed islands pruned patches
  write_pieces [$::block findNet $name] $keep begin
  return [list $removed $islands $pruned $patches]
}

set original_wire [dict create]
