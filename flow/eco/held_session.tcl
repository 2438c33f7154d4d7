# Routing session of the held ECO routing, started by held.tcl; only its routes file and log are kept

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] wires.tcl]
set build $::env(FLOW_BUILD)
set reports [file join $build reports]
set_thread_count $route_threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(ECO_HELD_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Terminals of the nets to route (net instance pin), and the nets to route first (first net)
set terminals [dict create]
set first {}
set file [open $::env(ECO_TERMINALS)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 3} {
    lassign $line name inst pin
    dict lappend terminals $name [list $inst $pin]
  } elseif {[llength $line] == 2 && [lindex $line 0] eq "first"} {
    lappend first [lindex $line 1]
  } elseif {[llength $line] != 0} {
    error "terminals: line '$line' is not read"
  }
}
close $file

# Old wire as special wiring of its net, shape by shape, but for the shapes that touch the boxes of a hole
proc hold_wire {net {hole {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    set bounds [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set boxes [list [list [[$via getBottomLayer] getName] {*}$bounds] [list [[$via getTopLayer] getName] {*}$bounds]]
    } else {
      set boxes [list [list [[$shape getTechLayer] getName] {*}$bounds]]
    }
    if {[llength $hole] && [boxes_touch $boxes $hole]} {
      continue
    }
    if {[$shape isVia]} {
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# The nets to route and the pins that they keep, found by name; the names are kept as the routing stage wrote
# them, since a DEF's escapes may read differently here.
set route_nets [dict create]
dict for {name keep} $terminals {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "terminals: no net $name"
  }
  set iterms {}
  foreach entry $keep {
    lassign $entry inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [$iterm getNet] ne $net} {
      error "terminals: $inst_name/$pin is not a pin of $name"
    }
    lappend iterms $iterm
  }
  dict set route_nets $net [list $name $iterms]
}

set held_nets 0
set held_shapes 0
set taken_off 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $route_nets $net]} {
    # The router finds its own way into each kept pin: the net's old wire on the pin is left out here, since
    # the router would keep off it as off any fixed wiring.
    set keep [lindex [dict get $route_nets $net] 1]
    set hole {}
    foreach iterm $keep {
      lappend hole {*}[pin_boxes $iterm]
    }
    incr held_shapes [hold_wire $net $hole]
    foreach iterm [$net getITerms] {
      if {$iterm ni $keep} {
        $iterm disconnect
        incr taken_off
      }
    }
  } else {
    incr held_shapes [hold_wire $net]
    $net setSpecial
    incr held_nets
  }
}
puts "eco held routing: $held_nets nets held as special wiring, $held_shapes shapes in all; [dict size $route_nets]\
  nets to route, $taken_off of their pins held off"

# Blockages where an earlier round left a violation
set file [open $::env(ECO_BLOCKS)]
set blockages 0
foreach line [split [read $file] \n] {
  if {[llength $line] == 5} {
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    incr blockages
  } elseif {[llength $line] != 0} {
    error "blockages: line '$line' is not read"
  }
}
close $file
puts "eco held routing: $blockages blockages"

# Routing on the low layers alone
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -allow_congestion -congestion_report_file [file join $reports eco_held_congestion_$::env(ECO_ROUND).rpt]
set first_nets [lmap name $first { [$block findNet $name] getName }]
puts "eco held routing: [llength $first_nets] nets routed first"
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer -first_nets $first_nets \
  -output_drc [file join $reports eco_held_drc_$::env(ECO_ROUND).rpt] -verbose 1

# The new wire, piece by piece
set out [open $::env(ECO_ROUTES) w]
set count 0
dict for {net entry} $route_nets {
  foreach piece [wire_pieces $net] {
    puts $out [list [lindex $entry 0] {*}$piece]
    incr count
  }
}
close $out
puts "eco held routing: $count pieces written"
