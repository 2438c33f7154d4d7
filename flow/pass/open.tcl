# Opens the checkpoint of the previous stage with its timing views and constraints

source [file join [file dirname [info script]] settings.tcl]
set build $::env(PASS_BUILD)
set_thread_count $threads

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
read_db [file join $build $previous.odb]
read_sdc $::env(PASS_SDC)

# Wires
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $layout_dont_use]
