# Global route, then repair on the routes' parasitics

set previous 4_cts
set timed_corners {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set_thread_count $route_threads
set reports [file join $build reports]

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_stage routed_global

save_stage 5_1_global_route
