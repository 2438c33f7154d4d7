# Abstract, netlist and constraints of a routed level for the level above it
# FLOW_SETTINGS and FLOW_BUILD name the level, VIEW_NAME the design and VIEW_SDC the constraints without
# driving cells.

source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
set views [file join $build views]
set name $::env(VIEW_NAME)

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
read_db [file join $build 6_final.odb]
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Every layer that the level uses is blocked over its whole area, so the level above routes across it only
# on the layers above.
write_abstract_lef -bloat_occupied_layers [file join $views $name.lef]
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] [file join $views $name.v]
write_sdc [file join $views $name.sdc]
