# Clock trees of core_clk and hclk, then repair of setup and hold at the slow and fast corners

set previous 3_place
set timed_corners {SS FF}
source [file join [file dirname [info script]] .. common open.tcl]
set reports [file join $build reports]

# The pass clock pins are sinks whose insertion delay comes from the pass views, so the tree reaches the
# top's own flops that much later than the pass pins.
estimate_parasitics -placement
spare_flops_dont_touch 0
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew
spare_flops_dont_touch 1

# Constraints again, now that port budgets can follow the tree
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/tree_skew.txt
report_clock_latency -digits 1 > $reports/tree_latency.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage tree

save_stage 4_cts
