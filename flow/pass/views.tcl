# Timing view and parasitics of the routed pass at one corner (PASS_CORNER: SS, TT or FF)

source [file join [file dirname [info script]] settings.tcl]
set build $::env(PASS_BUILD)
set views [file join $build views]
set corner $::env(PASS_CORNER)
set_thread_count $route_threads

# One corner a session, because with several loaded every view takes the slow clock-to-output.
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db [file join $build 6_final.odb]

# The constraints leave out the driving cells, which the model would otherwise add to every arc.
set clock_tree_built 1
read_sdc $::env(PASS_VIEW_SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set name cfr_pass_[string tolower $corner]
write_spef [file join $views $name.spef]
read_spef [file join $views $name.spef]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $name [file join $views $name.lib]
