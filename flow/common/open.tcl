# Opens the checkpoint of the previous stage with its timing views and constraints

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] stage.tcl]
set build $::env(FLOW_BUILD)
set_thread_count $threads

# Corners
# Placement times the slow corner alone. Stages behind the tree load the fast corner too, for hold. Each
# corner takes the macros' view of that corner.
if {![info exists timed_corners]} {
  set timed_corners {SS}
}
define_corners {*}$timed_corners
foreach corner $timed_corners {
  foreach lib [concat [cell_liberty $corner] [macro_liberty $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_db [file join $build $previous.odb]

# Behind the tree the SDC's port budgets count from the tree's mean arrival.
if {![info exists clock_tree_built]} {
  set clock_tree_built 0
}
read_sdc $::env(FLOW_SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
apply_eco_headroom

# Wires
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $layout_dont_use]
