# cfr_pass constraints (ps, fF)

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
  error "cfr_pass.sdc: unknown speed grade $grade"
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
  error "cfr_pass.sdc: unknown mode $mode"
}

# core_clk
set period [dict get [list func $functional_period shift 10000.0] $mode]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable per mode
if {$mode eq "shift"} {
  # Shift mode holds scan_en high, so every scan flop loads from its chain predecessor.
  set_case_analysis 1 [get_ports scan_en]
} elseif {!$scan_free} {
  # Functional sign-off holds scan_en low, so only the data inputs of the scan flops are timed.
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The operator and delay-line macros have only a typical view, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
# Every input is driven by a port buffer of the neighbouring pass or a flop of the top. An out_ or stat_ pin
# sees a short wire and one buffer input, but scan_out runs along the south edge to the next pass.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [get_ports {out_* stat_*}]
set_load 14.0 [get_ports scan_out*]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]

# Stream, load spine, settings and reset
# Each minimum delay is the time for which the driving side keeps its data after its own mean clock
# arrival. in_ takes it from the neighbouring pass's out_, the rest from the top's register band and reset
# synchronizer.
set pass_inputs [get_ports {in_* load_* cfg_* core_rst_n}]
set_input_delay {*}$core_ref -max 600 $pass_inputs
set_input_delay {*}$core_ref -min 15 [get_ports in_*]
set_input_delay {*}$core_ref -min 40 [get_ports {load_* cfg_* core_rst_n}]

# Stream and status
# A negative minimum delay makes the pass hold out_ and stat_ for 15 ps after its mean clock arrival, which
# the next pass takes as its in_ minimum.
set pass_outputs [get_ports {out_* stat_*}]
set_output_delay {*}$core_ref -max 600 $pass_outputs
set_output_delay {*}$core_ref -min -15 $pass_outputs

# Scan chains
# Each side of a chain hop keeps 40% of the period and the top's wire 20%, so the external delay on either
# side is the other 60%. The functional figure is 60% of the standard grade's period at both grades. The
# 40 ps held at scan_out is the minimum at scan_in.
set scan_budget [dict get {func 533.28 shift 6000.0} $mode]
set_input_delay {*}$core_ref -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_ref -min 40 [get_ports scan_in*]
set_output_delay {*}$core_ref -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_ref -min -40 [get_ports scan_out*]

# Scan enable
# scan_en switches only between capture and shift, with the 10 ns shift clock. It reaches this pin 45% of
# the shift period (4500 ps) after the mean clock arrival: the top's 40% at its own port and up to 500 ps
# of the top's tree. That leaves the pass's own tree 5500 ps, less the setup uncertainty. Sign-off holds
# scan_en constant in both modes and takes 45% of the mode's period. Its minimum is the top port's 0.
set shift_period 10000.0
set scan_enable_share 0.45
if {$scan_free} {
  # The flow's one session runs core_clk at the functional period, so scan_en's latest arrival counts from
  # the falling edge, half a period ahead of the capturing edge, at 4500 - 10000 + 444.4 = -5055.6 ps at the
  # standard grade. That leaves the tree the same 5500 ps as in shift mode, and the earliest arrival keeps
  # the rising edge and the hold check of shift mode. On one edge, the router's timer would swap a -max
  # below the -min and time hold at -4611.2 ps.
  set scan_enable_budget [expr {$scan_enable_share * $shift_period - $shift_period + $period / 2}]
  set_input_delay {*}$core_ref -clock_fall -max $scan_enable_budget [get_ports scan_en]
} else {
  set scan_enable_budget [expr {$scan_enable_share * $period}]
  set_input_delay {*}$core_ref -max $scan_enable_budget [get_ports scan_en]
}
set_input_delay {*}$core_ref -min 0 -add_delay [get_ports scan_en]
