# cfr_top constraints (ps, fF)

# Speed grade
# The standard grade clocks the core at 1.125 GHz, the fast grade at 1.25 GHz. Sign-off names the grade in
# SPEED_GRADE, as the flow's make does in the environment.
set grade standard
if {[info exists ::SPEED_GRADE]} {
  set grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
  set grade $::env(SPEED_GRADE)
}
if {$grade ni {standard fast}} {
  error "cfr_top.sdc: unknown speed grade $grade"
}
set functional_period [dict get {standard 888.8 fast 800.0} $grade]

# Mode
# Sign-off names the mode in SIGNOFF_MODE. Without it the flow runs func with scan_en left free, so that the
# shift paths from scan_en and through the chains are timed and get hold repair as well.
set mode func
set scan_free 1
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
  set scan_free 0
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set scan_free 0
}
if {$mode ni {func shift}} {
  error "cfr_top.sdc: unknown mode $mode"
}

# core_clk
set core_period [dict get [list func $functional_period shift 10000.0] $mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# hclk
set fabric_period [dict get {func 4000.0 shift 10000.0} $mode]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test pins per mode
if {$mode eq "shift"} {
  # Shift mode loads every scan flop from its chain and hands both raw resets past their synchronizers.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Functional timing keeps the reset synchronizers in the path, in the flow as well as at sign-off.
  set_case_analysis 0 [get_ports scan_mode]
  if {!$scan_free} {
    # Functional sign-off holds scan_en low, so only the data inputs of the scan flops are timed.
    set_case_analysis 0 [get_ports scan_en]
  }
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories inside the passes have only a typical view, so they get twice the derate of the cells. They
# are instances only where both levels are timed flat, because at the top alone the passes' views carry
# them.
set typical_only [get_lib_cells -quiet {*/fakeram7_128x64 */fakeregfile_64x64}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [get_ports dac_*]
set_load 10.0 [get_ports -filter "direction == output" ahb_*]
set_load 2.0 [get_ports scan_out*]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set fabric_ref [at_mean_arrival hclk]

# Tile stream
set_input_delay {*}$core_ref -max 350 [get_ports tile_*]
set_input_delay {*}$core_ref -min 0 [get_ports tile_*]

# DAC serializer
set_output_delay {*}$core_ref -max 445 [get_ports dac_*]
set_output_delay {*}$core_ref -min 0 [get_ports dac_*]

# AHB-Lite
# hresetn is released synchronously to hclk and resets the front end directly, so it is timed like the
# other inputs of the bus.
set ahb_inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports hresetn]]
set_input_delay {*}$fabric_ref -max 1800 $ahb_inputs
set_input_delay {*}$fabric_ref -min 0 $ahb_inputs
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric_ref -max 2000 $ahb_outputs
set_output_delay {*}$fabric_ref -min 0 $ahb_outputs

# Scan chains
# Chain 9 holds the hclk flops, so its ports count from hclk.
set core_scan_budget [expr {0.4 * $core_period}]
set fabric_scan_budget [expr {0.4 * $fabric_period}]
set core_scan_inputs [get_ports {scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                 scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core_ref -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_ref -min 0 $core_scan_inputs
set_input_delay {*}$fabric_ref -max $fabric_scan_budget [get_ports {scan_in[9]}]
set_input_delay {*}$fabric_ref -min 0 [get_ports {scan_in[9]}]

# Scan enable
# scan_en switches only between capture and shift, with both clocks at the 10 ns shift period, and reaches
# flops of both clocks. The tester drives it 40% of the shift period (4000 ps) after the mean clock arrival.
# Each pass takes it at 4500 ps, which leaves the tree from this port to the passes' scan_en pins 500 ps.
# Sign-off holds scan_en constant in both modes and takes 40% of the mode's periods.
set shift_period 10000.0
set scan_enable_share 0.4
if {$scan_free} {
  # The flow's one session runs both clocks at their functional periods, so scan_en's latest arrival counts
  # from each clock's falling edge, half a period ahead of the capturing edge: 4000 - 10000 + 444.4 =
  # -5555.6 ps on core_clk at the standard grade and 4000 - 10000 + 2000 = -4000 ps on hclk. That leaves
  # the same 6000 ps as in shift mode, and the earliest arrival keeps the rising edge and the hold check of
  # shift mode. On one edge, the router's timer would swap a -max below the -min.
  set core_enable_budget [expr {$scan_enable_share * $shift_period - $shift_period + $core_period / 2}]
  set fabric_enable_budget [expr {$scan_enable_share * $shift_period - $shift_period + $fabric_period / 2}]
  set_input_delay {*}$core_ref -clock_fall -max $core_enable_budget [get_ports scan_en]
  set_input_delay {*}$fabric_ref -clock_fall -max $fabric_enable_budget -add_delay [get_ports scan_en]
} else {
  set_input_delay {*}$core_ref -max [expr {$scan_enable_share * $core_period}] [get_ports scan_en]
  set_input_delay {*}$fabric_ref -max [expr {$scan_enable_share * $fabric_period}] -add_delay [get_ports scan_en]
}
set_input_delay {*}$core_ref -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_ref -min 0 -add_delay [get_ports scan_en]
if {$scan_free} {
  # The flow times the shift paths at the functional periods, where the two clocks share no edge, so scan_en
  # is timed against each clock at that clock's own flops only.
  set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks core_clk]
  set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks hclk]
}

# Scan outputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core_ref -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_ref -min 0 $core_scan_outputs
set_output_delay {*}$fabric_ref -max $fabric_scan_budget [get_ports {scan_out[9]}]
set_output_delay {*}$fabric_ref -min 0 [get_ports {scan_out[9]}]

# Crossings
# Every path between the two clocks, and from the asynchronous reset, is bounded by one functional core_clk
# period with no hold check. The bound only keeps the bits of a crossing close together, because the bridge
# holds its payload for at least two cycles of the receiving clock before it is taken, and the
# synchronizers resolve whatever arrives.
set crossing_bound $functional_period

# Registers by module path. Synthesis still has the modules and joins the names with a slash, while the
# netlist is flat and joins them with a dot.
proc registers_in {path pattern} {
  set found [get_cells -quiet $path.$pattern]
  if {![llength $found]} {
    set found [get_cells $path/$pattern]
  }
  return $found
}

# hclk to core_clk: the request bit into its synchronizer and the payload held beside it
set fabric_launch [registers_in u_bridge_fabric request*]
set_max_delay $crossing_bound -ignore_clock_latency -from $fabric_launch -to [get_clocks core_clk]
set_false_path -hold -from $fabric_launch -to [get_clocks core_clk]

# core_clk to hclk: the acknowledge bit into its synchronizer and the response held beside it
set core_launch [concat [registers_in u_bridge_core acknowledge*] [registers_in u_bridge_core response_*]]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_launch -to [get_clocks hclk]
set_false_path -hold -from $core_launch -to [get_clocks hclk]

# hresetn into the core_clk synchronizer of the fabric reset (in shift mode past it, into the core half of
# the bridge). The bound counts from the hclk edge, so it adds the bus's 1.8 ns ahead of the pin.
set_max_delay [expr {1800 + $crossing_bound}] -ignore_clock_latency -from [get_ports hresetn] \
  -to [get_clocks core_clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks core_clk]

# core_rst_n is asserted asynchronously and reaches only the reset synchronizers of both clocks, so it has
# no input delay. In shift mode it passes them to every flop, driven by the tester like the scan inputs, so
# it gets what their budget leaves of a shift period.
set reset_bound [dict get [list func $crossing_bound shift [expr {$core_period - $core_scan_budget}]] $mode]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
