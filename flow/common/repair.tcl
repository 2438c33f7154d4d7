# Port buffers, repair of slew, load and fanout, then of setup

set previous 3_2_global_place
source [file join [file dirname [info script]] open.tcl]

# Every switching port gets a buffer of its own next to its pin.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

repair_design
repair_timing -setup -setup_margin $setup_margin

save_stage 3_3_repair
