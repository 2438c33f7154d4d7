# Checks at the flow's stop after placement: constraints, passes and supplies

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
set build $::env(FLOW_BUILD)
set stage [expr {[info exists ::env(TOP_CHECK_STAGE)] ? $::env(TOP_CHECK_STAGE) : "3_place"}]
set_thread_count $threads

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
read_db [file join $build $stage.odb]
read_sdc_checked $::env(FLOW_SDC)

# Unconstrained endpoints, unclocked registers, loops
source $platform_dir/setRC.tcl
estimate_parasitics -placement
if {![check_setup_spares [file join $build reports check_setup_unclocked.txt]]} {
  fail "check_setup found unconstrained or unclocked paths (listed above)"
}

# Ports without delays
# Only the asynchronous inputs, which a maximum delay bounds, may lack an input delay.
set listing [file join $build reports check_setup_ports.txt]
check_setup -verbose -no_input_delay -no_output_delay > $listing
set handle [open $listing]
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if {[llength $name] == 1 && [llength [get_ports -quiet $name]] && $name ni $asynchronous_inputs} {
    fail "port $name has no delay"
  }
}
close $handle

# Passes
# Six passes, each fixed in place, on the manufacturing grid, inside the core and unturned
set block [ord::get_db_block]
check_blocks $block {pass passes} R0 6

# Placement legality of every cell
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

check_supplies $block

verdict check_stop $stage
