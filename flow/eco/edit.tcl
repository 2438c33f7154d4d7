# Netlist edits of the ECO stage, on the open database

source [file join [file dirname [info script]] .. common checks.tcl]
if {$eco_routing eq "held"} {
  source [file join [file dirname [info script]] cuts.tcl]
  source [file join [file dirname [info script]] access.tcl]
}

set eco_added {}
set eco_vt_now L
set eco_removed {}
set eco_count 0

# Lookups
proc register {name} {
  set inst [$::block findInst "$name\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Input pins that a net drives, as {instance pin} pairs
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

proc driver_of {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getInst]
}

# The output of an inverter that the net already drives, or an empty string
proc inverted {net} {
  foreach load [loads_of $net] {
    lassign $load inst pin
    if {[string match INVx* [master_of $inst]] && $pin eq "A"} {
      return [pin_net $inst Y]
    }
  }
  return ""
}

# Spare cells
# In the metal-only mode (eco_mode spares) a cell of the edit is a free spare of its master, from the group
# named by eco_group first and nearest the point eco_near, whose inputs come off their tie net. The spare
# keeps its name and place.
set eco_group ""
set eco_near {0 0}
set eco_taken {}
set eco_passed_over {}
set eco_shut_in [dict create]
proc spare_tie_net {net} {
  return [expr {$net ne "NULL" && [string match spare_tie_* [$net getName]]}]
}

proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal] || ![spare_tie_net $net]} {
      return 0
    }
  }
  return 1
}

# A spare is taken from the group first and nearest; where the change routes among held wires, one whose
# pins that the change joins are shut in (access.tcl) is passed over for the next.
proc take_spare {master pins} {
  set candidates {}
  lassign $::eco_near x0 y0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match spare_tie_* $name] ||
        [[$inst getMaster] getName] ne $master || [lsearch -exact $::eco_taken $inst] >= 0 || ![free_spare $inst]} {
      continue
    }
    set in_group [expr {$::eco_group ne "" && [string match "spare_$::eco_group\_*" $name]}]
    if {$::eco_group ne "" && !$in_group} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend candidates [list [expr {1 - $in_group}] [expr {abs($x - $x0) + abs($y - $y0)}] $inst]
  }
  set best ""
  foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {
    set inst [lindex $candidate 2]
    if {$::eco_routing eq "held"} {
      set key [list [$inst getName] [lsort $pins]]
      if {![dict exists $::eco_shut_in $key]} {
        set shut [shut_in_pins $inst $pins]
        dict set ::eco_shut_in $key $shut
        if {[llength $shut]} {
          puts "eco: [$inst getName] passed over, held wiring shuts in [join $shut {, }]"
          lappend ::eco_passed_over [list [$inst getName] $shut]
        }
      }
      if {[llength [dict get $::eco_shut_in $key]]} {
        continue
      }
    }
    set best $inst
    break
  }
  if {$best eq ""} {
    error "no free spare of $master for group $::eco_group"
  }
  # A spare and its tie net are dont_touch in the base, so that repair leaves them; a used spare is a cell of
  # the logic like any other. Each of its pins leaves the tie net only when it is connected (attach), so the
  # pins that the function does not need stay tied.
  $best setDoNotTouch 0
  lappend ::eco_taken $best
  return $best
}

# The spare tie net whose tie cell stands nearest a cell
proc nearest_tie_net {inst} {
  lassign [$inst getLocation] x0 y0
  set best ""
  foreach tie [$::block getInsts] {
    if {![string match spare_tie_* [$tie getName]]} {
      continue
    }
    lassign [$tie getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tie
      set best_distance $distance
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "tie cell [$best getName] drives no net"
}

# New objects
# pins: those that the edit will join, which a spare must be able to reach
proc new_cell {master name pins} {
  if {[string first _ASAP7_ $master] < 0} {
    set master "${master}_ASAP7_75t_$::eco_vt_now"
  }
  if {$::eco_mode eq "spares"} {
    set inst [take_spare $master $pins]
    lappend ::eco_added $inst
    return $inst
  }
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cell $name of $master was not made"
  }
  lappend ::eco_added $inst
  return $inst
}

proc new_net {} {
  incr ::eco_count
  return [odb::dbNet_create $::block "eco_net_$::eco_count"]
}

# Every net whose pins change is noted, so that the routing stage draws it again; a net that loses a pin is
# noted as cut too, since its old wire still reaches that pin, and the pin that it lost is noted with it.
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  if {[spare_tie_net $tie]} {
    lappend ::eco_nets [$tie getName]
    lappend ::eco_cut [$tie getName]
    lappend ::eco_lost [list [$tie getName] [$inst getName] $pin]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
  }
  $iterm connect $net
  lappend ::eco_nets [$net getName]
}

proc detach {inst pin} {
  set iterm [$inst findITerm $pin]
  lappend ::eco_nets [[$iterm getNet] getName]
  lappend ::eco_cut [[$iterm getNet] getName]
  lappend ::eco_lost [list [[$iterm getNet] getName] [$inst getName] $pin]
  $iterm disconnect
}
set eco_nets {}
set eco_cut {}
set eco_lost {}

# The same cell in another master of its kind
proc resize {inst master} {
  if {$::eco_mode eq "spares"} {
    lappend ::eco_kept [list [$inst getName] [master_of $inst] $master]
    return
  }
  if {[master_of $inst] ne $master} {
    lappend ::eco_resized [list [$inst getName] [master_of $inst] $master]
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}
set eco_resized {}
set eco_kept {}

# A new cell of the given master whose inputs are the given nets and whose outputs get new nets
proc gate {master inputs outputs} {
  incr ::eco_count
  # A spare is taken nearest the cells that drive its inputs.
  set xs {}
  set ys {}
  foreach {pin net} $inputs {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      lassign [$driver getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    set ::eco_near [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set inst [new_cell $master "eco_cell_$::eco_count" [concat [dict keys $inputs] $outputs]]
  foreach {pin net} $inputs {
    attach $inst $pin $net
  }
  set made {}
  foreach pin $outputs {
    set net [new_net]
    attach $inst $pin $net
    lappend made $net
  }
  return $made
}

# Round bit of one lane product
# Bit k of the sum x + y + carry_in has the operands of the stage-19 adder. The stage flops give only
# inverted outputs, so each bit takes its operands in the polarity for which inverters exist, and the carry
# between two bits is made in the polarity that the next bit needs: MAJ keeps it, the carry of a full adder
# (CON) inverts it. Bit 9 is the sum output of a full adder, which is the true sum when an odd number of its
# inputs are inverted, so the carry into bit 9 is always made inverted.
#
# Where the change routes on M1 to M3 alone (eco_routing held), its branches are slower than on the upper
# layers, so the chains spare the lanes' own paths: the operands are outputs of the stage-18 registers,
# whose paths into stage 19 are the lanes' critical ones, so an operand is taken from a buffer of the
# register's output where one stands (a hold buffer of a scan hop), and the operands take the gates'
# lightest input pins and the carry, which has time to spare, the heaviest (B). A round flop that lies more
# than eco_repeater_distance from its bit-9 adder gets a repeater beside the adder, a free MAJx2 of the
# lane's group with all three inputs on the sum, since the adder's sum output is too weak for that wire.
proc operand_source {net} {
  if {$::eco_routing ne "held"} {
    return $net
  }
  foreach load [loads_of $net] {
    lassign $load inst pin
    if {[string match BUFx* [master_of $inst]] && $pin eq "A"} {
      return [pin_net $inst Y]
    }
  }
  return $net
}

proc adder_pins {} {
  return [expr {$::eco_routing eq "held" ? {CI A B} : {A B CI}}]
}

proc majority_pins {} {
  return [expr {$::eco_routing eq "held" ? {A C B} : {A B C}}]
}

proc round_chain {lane part a b carry_in flop} {
  for {set bit 0} {$bit < 10} {incr bit} {
    set inverted_a [pin_net [register "$lane.$a\[$bit\]"] QN]
    set inverted_b [pin_net [register "$lane.$b\[$bit\]"] QN]
    if {$carry_in == 0} {
      set operands($bit) [list inverted [operand_source $inverted_a] [operand_source $inverted_b]]
    } elseif {[set true_a [inverted $inverted_a]] ne ""} {
      set operands($bit) [list true $true_a [operand_source $inverted_b]]
    } elseif {[set true_b [inverted $inverted_b]] ne ""} {
      set operands($bit) [list inverted [operand_source $inverted_a] $true_b]
    } else {
      set true_a [lindex [gate INVx1 [list A $inverted_a] Y] 0]
      set operands($bit) [list true $true_a [operand_source $inverted_b]]
    }
  }

  # Bit 0 with the carry-in folded: x | y for a carry-in of 1, x & y for 0
  lassign $operands(0) polarity x y
  set wanted [lindex $operands(1) 0]
  set key "$carry_in $polarity $wanted"
  set first_gate [dict get {
    "1 true true" OR2x2 "1 true inverted" NOR2x1 "1 inverted true" NAND2x1 "1 inverted inverted" AND2x2
    "0 true true" AND2x2 "0 true inverted" NAND2x1 "0 inverted true" NOR2x1 "0 inverted inverted" OR2x2
  } $key]
  set carry [lindex [gate $first_gate [list A $x B $y] Y] 0]

  # Bits 1 to 8
  for {set bit 1} {$bit < 9} {incr bit} {
    lassign $operands($bit) polarity x y
    set wanted [expr {$bit < 8 ? [lindex $operands([expr {$bit + 1}]) 0] : "inverted"}]
    if {$wanted eq $polarity} {
      set carry [lindex [gate MAJx2 [concat {*}[lmap pin [majority_pins] net [list $x $y $carry] { list $pin $net }]] Y] 0]
    } else {
      set carry [lindex [gate FAx1 [concat {*}[lmap pin [adder_pins] net [list $x $y $carry] { list $pin $net }]] CON] 0]
    }
  }

  # Bit 9
  lassign $operands(9) polarity x y
  set round [new_net]
  incr ::eco_count
  set sum [new_cell FAx1 "eco_cell_$::eco_count" [concat [adder_pins] SN]]
  foreach pin [adder_pins] net [list $x $y $carry] {
    attach $sum $pin $net
  }
  attach $sum SN $round
  lassign [$sum getLocation] x0 y0
  lassign [$flop getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$::block getDbUnitsPerMicron])}]
  if {$::eco_routing eq "held" && $distance > $::eco_repeater_distance} {
    set round [lindex [gate MAJx2 [list A $round B $round C $round] Y] 0]
    puts [format "eco: %s lies %.1f um from its bit-9 adder, behind a repeater" [$flop getName] $distance]
  }
  attach $flop D $round
  attach $flop QN [new_net]
}

# Cell functions, for the few kinds that the base subtract's bit-1 column holds
set cell_functions {
  INV {!$A} BUF {$A} AND2 {$A && $B} OR2 {$A || $B} NAND2 {!($A && $B)} NOR2 {!($A || $B)}
  XOR2 {$A != $B} XNOR2 {$A == $B} AOI21 {!(($A1 && $A2) || $B)} OAI21 {!(($A1 || $A2) && $B)}
  AO21 {($A1 && $A2) || $B} OA21 {($A1 || $A2) && $B}
}

proc cell_kind {inst} {
  regsub {x[0-9p]+_ASAP7_75t_.*$} [master_of $inst] {} kind
  return $kind
}

# An operand as the subtract adds it: its raw net, or an inverter of it where the raw net has the other polarity
proc operand_net {raw inverted} {
  if {!$inverted} {
    return $raw
  }
  return [lindex [gate INVx1 [list A $raw] Y] 0]
}

# Value of a net of the group when its operand nets take the values of the dict (net -> 0 or 1)
proc group_value {net values} {
  if {[dict exists $values $net]} {
    return [dict get $values $net]
  }
  set inst [driver_of $net]
  set kind [cell_kind $inst]
  if {![dict exists $::cell_functions $kind]} {
    error "no function known for [$inst getName] ($kind)"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set [[$iterm getMTerm] getName] [group_value [$iterm getNet] $values]
    }
  }
  return [expr [dict get $::cell_functions $kind]]
}

# Stage-20 patch of one component
# The new addends 1 - r0 and 1 - r1 join x[0] in the bit-0 column. Their sum bit takes x[0]'s place at the
# existing bit-0 full adder, and their carry c takes the place of the constant 1 in the bit-1 column, where
# each net that leaves the cells of ~t0[1] and ~t1[1] is matched by its function and given c. The round
# flops start early, so the late input of each new gate is x[0] or c.
proc subtract_patch {component x0_inverted x1_inverted truncated_bit0 truncated_bit1 round_inverted} {
  # The bit-0 full adder reads the truncated bit-0 nets (the flops' inverted outputs) and x[0] through an
  # inverter, or all three in the other polarity: the truncated bits through an inverter each and x[0]'s
  # inverted output directly. A full adder with every input inverted gives inverted outputs, so the patch
  # then feeds it the inverted new sum.
  lassign $truncated_bit0 t0 t1
  set adder ""
  set polarity ""
  foreach load [loads_of $t0] {
    lassign $load inst pin
    if {[string match FAx* [master_of $inst]] && [lsearch -exact [lmap l [loads_of $t1] {lindex $l 0}] $inst] >= 0} {
      set adder $inst
      set polarity inverted
      set reads [list $t0 $t1]
    }
  }
  if {$adder eq ""} {
    set through {}
    foreach net [list $t0 $t1] {
      set found ""
      foreach load [loads_of $net] {
        if {[string match INVx* [master_of [lindex $load 0]]]} {
          set found [output_of [lindex $load 0]]
        }
      }
      lappend through $found
    }
    lassign $through n0 n1
    if {$n0 ne "" && $n1 ne ""} {
      foreach load [loads_of $n0] {
        set inst [lindex $load 0]
        if {[string match FAx* [master_of $inst]] && [lsearch -exact [lmap l [loads_of $n1] {lindex $l 0}] $inst] >= 0} {
          set adder $inst
          set polarity true
          set reads [list $n0 $n1]
        }
      }
    }
  }
  if {$adder eq ""} {
    error "component $component: no full adder reads both truncated bit-0 nets, directly or through inverters"
  }
  set x_pin ""
  foreach pin {A B CI} {
    set net [pin_net $adder $pin]
    if {[lsearch -exact $reads $net] < 0} {
      set x_pin $pin
      set x_net $net
    }
  }
  if {$polarity eq "inverted"} {
    set x_inverter [driver_of $x_net]
    if {![string match INVx* [master_of $x_inverter]] || [pin_net $x_inverter A] ne $x0_inverted} {
      error "component $component: [$adder getName]/$x_pin is not x\[0\] through an inverter"
    }
  } elseif {$x_net ne $x0_inverted} {
    error "component $component: [$adder getName]/$x_pin is not x\[0\] inverted"
  }
  puts "eco: component $component, bit-0 adder [$adder getName] reads the truncated bits $polarity"

  # Bit 0: sum x[0] ^ r0 ^ r1 (inverted where the adder reads inverted inputs), carry
  # (~r0 | ~r1) & (x[0] | (~r0 & ~r1))
  lassign $round_inverted round0 round1
  set round_sum [lindex [gate XOR2x1 [list A $round0 B $round1] Y] 0]
  if {$polarity eq "inverted"} {
    # The inverter in front of the adder drives x[0] over the wire to it, and the new gates read that net
    # (the carry through a spare inverter beside them), so the delay line's flop, a weak output far from
    # the output stage, keeps its short wire. The adder's pin leaves the net first, so that the spares are
    # looked for with that wire cut.
    detach $adder $x_pin
    set sum0 [lindex [gate XOR2x1 [list A $x_net B $round_sum] Y] 0]
    set x0_inverted [lindex [gate INVx1 [list A $x_net] Y] 0]
  } else {
    set sum0 [lindex [gate XOR2x1 [list A $x0_inverted B $round_sum] Y] 0]
  }
  set neither [lindex [gate NAND2x1 [list A $round0 B $round1] Y] 0]
  set both [lindex [gate NOR2x1 [list A $round0 B $round1] Y] 0]
  set carry0 [lindex [gate AOI21x1 [list A1 $x0_inverted A2 $neither B $both] Y] 0]
  if {$polarity ne "inverted"} {
    detach $adder $x_pin
  }
  attach $adder $x_pin $sum0
  resize $adder FAx1_ASAP7_75t_$::eco_vt_fast

  # Bit 1: the column holds x[1], ~t0[1], ~t1[1], the bit-0 carry and the constant 1, which synthesis puts
  # into a half adder of two of the three operands (the truncated bits' inverted flop outputs, and x[1]'s).
  lassign $truncated_bit1 u_net v_net
  constant_column $component bit-1 [dict create $u_net 0 $v_net 0 $x1_inverted 1] $carry0
}

# A column of two operands and the constant 1, whose constant becomes the carry c
# The cells that read only the operands' nets (each with 1 where its raw net holds the operand inverted) and
# each other are found, and each net that leaves them is matched by its function of the two operands that it
# depends on. With the constant 1 the sum is ~(p ^ q) and the carry p | q, for the operands p and q as the
# subtract adds them. With c in its place, either polarity of the sum becomes its XNOR with c, and the carry
# the majority of p, q and c. The cells found are candidates for removal once nothing reads them.
proc constant_column {component column operands carry} {
  set group {}
  set frontier {}
  foreach net [dict keys $operands] {
    set frontier [concat $frontier [loads_of $net]]
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach load $frontier {
      set inst [lindex $load 0]
      if {[lsearch -exact $group $inst] >= 0 || [string match SDFH* [master_of $inst]]} {
        continue
      }
      set inside 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
          if {![dict exists $operands $net] && [lsearch -exact $group [driver_of $net]] < 0} {
            set inside 0
          }
        }
      }
      if {$inside} {
        lappend group $inst
        set next [concat $next [loads_of [output_of $inst]]]
      }
    }
    set frontier $next
  }

  set patched 0
  foreach inst $group {
    set net [output_of $inst]
    set outside {}
    foreach load [loads_of $net] {
      if {[lsearch -exact $group [lindex $load 0]] < 0} {
        lappend outside $load
      }
    }
    if {[llength $outside] == 0} {
      continue
    }
    # Which operands the net depends on
    set nets [dict keys $operands]
    set support {}
    foreach net_k $nets {
      set others [lsearch -all -inline -not -exact $nets $net_k]
      for {set index 0} {$index < 1 << [llength $others]} {incr index} {
        set low [dict create $net_k 0]
        foreach other $others position [lreverse [lsearch -all $others *]] {
          dict set low $other [expr {($index >> $position) & 1}]
        }
        set high [dict replace $low $net_k 1]
        if {[group_value $net $low] != [group_value $net $high]} {
          lappend support $net_k
          break
        }
      }
    }
    if {[llength $support] < 2} {
      continue
    }
    if {[llength $support] > 2} {
      error "component $component: [$net getName] depends on three operands of the $column column"
    }
    lassign $support p_net q_net
    # Table over p and q as the subtract adds them: a raw net in the other polarity is inverted first
    set table {}
    foreach {p q} {0 0 0 1 1 0 1 1} {
      set values [dict create]
      foreach other $nets {
        dict set values $other 0
      }
      dict set values $p_net [expr {$p ^ [dict get $operands $p_net]}]
      dict set values $q_net [expr {$q ^ [dict get $operands $q_net]}]
      lappend table [group_value $net $values]
    }
    switch -- $table {
      {0 1 1 0} - {1 0 0 1} {
        set source [lindex [gate XNOR2x1 [list A $carry B $net] Y] 0]
      }
      {0 1 1 1} - {1 0 0 0} {
        lassign [lmap raw [list $p_net $q_net] { operand_net $raw [dict get $operands $raw] }] p_operand q_operand
        if {$table eq {0 1 1 1}} {
          set source [lindex [gate MAJx2 [list A $p_operand B $q_operand C $carry] Y] 0]
        } else {
          set source [lindex [gate FAx1 [list A $p_operand B $q_operand CI $carry] CON] 0]
        }
      }
      default { error "component $component: [$net getName] is no function of the $column half adder ($table)" }
    }
    foreach load $outside {
      lassign $load inst pin
      detach $inst $pin
      attach $inst $pin $source
    }
    incr patched
  }
  if {$patched == 0} {
    error "component $component: no half adder with the constant 1 found in the $column column"
  }
  lappend ::eco_dead_candidates {*}$group
}

# Stage-20 patch of one component with one peak
# The sum is x + ~t0 + 1, whose constant 1 synthesis folds into the bit-0 column of x[0] and ~t0[0]. With
# rounding it is x - (t0 + r0) = x + ~t0 + (1 - r0), so the round flop's inverted output takes the place of
# the constant there, and every column above stays.
proc subtract_patch_one {component x0_inverted truncated_bit0 round_inverted} {
  constant_column $component bit-0 [dict create $truncated_bit0 0 $x0_inverted 1] $round_inverted
}

# Cells of the base whose outputs no longer reach anything
proc remove_dead_cells {} {
  set names [lsort -unique [lmap inst $::eco_dead_candidates {$inst getName}]]
  set removed 1
  while {$removed} {
    set removed 0
    foreach name $names {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set used 0
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs [$iterm getNet]
          if {[llength [loads_of [$iterm getNet]]] > 0 || [llength [[$iterm getNet] getBTerms]] > 0} {
            set used 1
          }
        }
      }
      if {!$used && $::eco_mode eq "spares"} {
        # The cell stays in place: its inputs go onto the nearest spare tie net and its outputs are left open.
        # Where the routing stage holds the wires of the upper layers (eco_routing held), each output keeps
        # its net, whose wire then ends open where its loads were cut away; otherwise the output nets go.
        lappend ::eco_retired [list $name [master_of $inst]]
        set tie [nearest_tie_net $inst]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
          }
          if {[$iterm isInputSignal]} {
            if {$net eq $tie} {
              continue
            }
            lappend ::eco_nets [$net getName]
            lappend ::eco_cut [$net getName]
            lappend ::eco_lost [list [$net getName] $name [[$iterm getMTerm] getName]]
            $iterm disconnect
            $tie setDoNotTouch 0
            $iterm connect $tie
            $tie setDoNotTouch 1
            lappend ::eco_nets [$tie getName]
          } elseif {$::eco_routing ne "held"} {
            $iterm disconnect
          }
        }
        if {$::eco_routing ne "held"} {
          foreach net $outputs {
            odb::dbNet_destroy $net
          }
        }
        set names [lsearch -all -inline -not -exact $names $name]
        set removed 1
      } elseif {!$used} {
        lappend ::eco_removed [list $name [master_of $inst]]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend ::eco_nets [[$iterm getNet] getName]
          }
        }
        odb::dbInst_destroy $inst
        foreach net $outputs {
          odb::dbNet_destroy $net
        }
        set removed 1
      }
    }
  }
}
set eco_dead_candidates {}
set eco_retired {}

# Placement of the new cells
# A new cell starts at the middle of the placed cells that it connects to, over signal nets; cells that
# connect only to other new cells follow once those have places. In the strip, the start is moved
# sideways into it, and the strip's blockage is taken away so that legalization can use it.
proc place_new_cells {region} {
  set strip ""
  foreach blockage [$::block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      set strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set strip_blockage $blockage
    }
  }
  if {$region eq "strip"} {
    if {$strip eq ""} {
      error "no ECO strip in the database"
    }
    odb::dbBlockage_destroy $strip_blockage
  }
  set waiting $::eco_added
  while {[llength $waiting] > 0} {
    set still {}
    foreach inst $waiting {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE" && [$peer getPlacementStatus] ne "UNPLACED"} {
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] == 0} {
        lappend still $inst
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      if {$region eq "strip"} {
        lassign $strip x_min y_min x_max y_max
        set x [expr {max($x_min, min($x, $x_max - [[$inst getMaster] getWidth]))}]
        set y [expr {max($y_min, min($y, $y_max - [[$inst getMaster] getHeight]))}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    if {[llength $still] == [llength $waiting]} {
      error "[llength $still] new cells connect to no placed cell"
    }
    set waiting $still
  }
}

# Record of the edit: every added and removed cell, with its master and place
proc write_edit_record {file} {
  set record [open $file w]
  # Each cell with its place and the mean distance (um, x plus y) to the cells on its signal nets
  foreach inst $::eco_added {
    lassign [$inst getLocation] x y
    set word [expr {$::eco_mode eq "spares" ? "used" : "added"}]
    set distances {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [[$other getInst] getLocation] px py
          lappend distances [expr {abs($px - $x) + abs($py - $y)}]
        }
      }
    }
    set mean [expr {[llength $distances] ? [tcl::mathop::+ {*}$distances] / double([llength $distances]) / 1000.0 : 0.0}]
    puts $record [format "%s %s %s %.3f %.3f %.2f" $word [$inst getName] [master_of $inst] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $mean]
  }
  foreach entry $::eco_retired {
    puts $record "retired [join $entry]"
  }
  foreach entry $::eco_kept {
    puts $record "kept [join $entry]"
  }
  foreach entry $::eco_removed {
    puts $record "removed [join $entry]"
  }
  foreach entry $::eco_resized {
    puts $record "resized [join $entry]"
  }
  foreach name [lsort -unique $::eco_nets] {
    if {[$::block findNet $name] ne "NULL"} {
      puts $record "net $name"
    }
  }
  foreach name [lsort -unique $::eco_cut] {
    if {[$::block findNet $name] ne "NULL"} {
      puts $record "cut $name"
    }
  }
  foreach entry [lsort -unique $::eco_lost] {
    if {[$::block findNet [lindex $entry 0]] ne "NULL"} {
      puts $record "lost [join $entry]"
    }
  }
  close $record
  if {$::eco_mode eq "spares"} {
    puts "eco: [llength $::eco_added] spares used, [llength $::eco_retired] cells retired"
  } else {
    puts "eco: [llength $::eco_added] cells added, [llength $::eco_removed] removed"
  }
}
