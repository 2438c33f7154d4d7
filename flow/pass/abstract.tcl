# Abstract, netlist and constraints of the routed pass for the top level

source [file join [file dirname [info script]] settings.tcl]
set build $::env(PASS_BUILD)
set views [file join $build views]

foreach lib [concat [dict get $corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db [file join $build 6_final.odb]
set clock_tree_built 1
read_sdc $::env(PASS_VIEW_SDC)
set_propagated_clock [all_clocks]

# Every layer that the pass uses is blocked over its whole area, so the top routes across it on M7 only.
write_abstract_lef -bloat_occupied_layers [file join $views cfr_pass.lef]
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] [file join $views cfr_pass.v]
write_sdc [file join $views cfr_pass.sdc]
