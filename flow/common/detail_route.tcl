# Detailed route

set previous 5_1_global_route
set timed_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set_thread_count $route_threads
set reports [file join $build reports]

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_wiring

save_stage 5_2_route
