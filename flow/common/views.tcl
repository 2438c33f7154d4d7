# Timing view and parasitics of a routed level at one corner
# FLOW_SETTINGS and FLOW_BUILD name the level, VIEW_NAME the design, VIEW_CORNER the corner (SS, TT or FF)
# and VIEW_SDC the constraints without driving cells.

source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
set views [file join $build views]
set corner $::env(VIEW_CORNER)
set_thread_count $route_threads

# One corner a session, because with several loaded every view takes the slow clock-to-output.
foreach lib [concat [cell_liberty $corner] [macro_liberty $corner]] {
  read_liberty $lib
}
read_db [file join $build 6_final.odb]

# The constraints leave out the driving cells, which the model would otherwise add to every arc.
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set name $::env(VIEW_NAME)_[string tolower $corner]
write_spef [file join $views $name.spef]
read_spef [file join $views $name.spef]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $name [file join $views $name.lib]
