# Port buffers, repair of slew, load and fanout, then of setup

set previous 3_3_spares
source [file join [file dirname [info script]] open.tcl]

# Every switching port gets a buffer of its own next to its pin.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

# A level that sets keep_port_buffers keeps the buffer at each port (buffer_ports' own, or one that placement
# put there first) through every later repair, which could otherwise take it out to gain setup: the top's
# repair once left tile_hop driving logic directly.
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "repair: $kept port buffers kept"
}

repair_design
repair_timing -setup -setup_margin $setup_margin

save_stage 3_4_repair
