# Checks at the flow's stop after placement: constraints, macros and supplies

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
set build $::env(FLOW_BUILD)
set stage [expr {[info exists ::env(PASS_CHECK_STAGE)] ? $::env(PASS_CHECK_STAGE) : "3_place"}]
set_thread_count $threads

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
read_db [file join $build $stage.odb]
read_sdc_checked $::env(FLOW_SDC)

# Unconstrained endpoints, ports without delays, unclocked registers, loops
source $platform_dir/setRC.tcl
estimate_parasitics -placement
if {![check_setup_spares [file join $build reports check_setup_unclocked.txt] -no_input_delay -no_output_delay]} {
  fail "check_setup found unconstrained or unclocked paths (listed above)"
}

# Macros
# Five macros (three with one peak), each fixed in place, on the manufacturing grid, inside the core and facing
# east
set block [ord::get_db_block]
check_blocks $block {macro macros} MY [expr {2 * $peaks + 1}]

# Placement legality of every cell
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

check_supplies $block

verdict check_stop $stage
