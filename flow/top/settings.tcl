# cfr_top flow settings, by stage

source [file join [file dirname [info script]] .. common kit.tcl]
set threads 4

# Product
# The one-peak derivative (CFR_PEAKS = 1) names its top and pass apart.
set peaks 2
if {[info exists ::env(CFR_PEAKS)]} {
  set peaks $::env(CFR_PEAKS)
}
set design_name [dict get {1 cfr_top_p1 2 cfr_top} $peaks]
set pass_name [dict get {1 cfr_pass_p1 2 cfr_pass} $peaks]

# Pass views
# The routed pass's views, or the estimates from the placed pass that top.mk names before it is routed
set pass_views build/$pass_name/views
if {[info exists ::env(TOP_PASS_VIEWS)]} {
  set pass_views $::env(TOP_PASS_VIEWS)
}
set macro_names [list $pass_name]
set macro_lefs [list [file join $pass_views $pass_name.lef]]
proc macro_liberty {corner} {
  list [file join $::pass_views ${::pass_name}_[string tolower $corner].lib]
}

# Liberty at the slow corner (SS, 0.63 V, 100 C)
set cell_libs [cell_liberty SS]
set macro_libs [macro_liberty SS]

# Synthesis
# The pass's bars hold here too, but the reset synchronizers need their asynchronous flops (DFFASRHQNx1),
# which have no scan twin and stay out of the chains.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DHLx* DLLx* SDF*
}
set synth_effort high
set layout_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DHLx* DLLx* ICG*
}

# Floorplan
# The six passes stand in a row from west to east on the level of their south edges. The input stage has a
# strip west of the row and the output stage one east of it. The AHB front end, the registers and the
# loader share a band along the north edge, and a strip along the south edge takes the clock, reset and
# scan wiring. Every width is rounded so that the passes stand on the tracks of their pin layers and on the
# rows of the top.
set core_margin 1.08
set channel_width 8.0
set west_stage_width 12.0
# The one-peak row is a fifth shorter, so the input stage's strip widens to keep the two-peak top's area
# (12 x 152.0 / 121.2 um); at 12 um its cells stood 26% denser and the strip's south end overflowed in
# global routing.
if {$peaks == 1} {
  set west_stage_width 15.0
}
set east_stage_width 6.0
set south_strip_height 7.56
set north_band_height 10.26
set pass_halo 1.08
set channel_mouth 2.16
set pass_pitch_x 0.048
# 8.64 um is the least common multiple of the row height (0.27) and the M4 and M6 pitches (0.048, 0.064).
set pass_step_y 8.64

# Pins
# The stream pins of the top stand at the heights of the pass pins they feed or come from. The AHB pins
# are kept to the middle of the north edge above the register band, the scan chains through the passes
# enter under pass 0 and leave under pass 5, and the rest of the south pins stand under the middle channel.
set pin_layers_horizontal {M4 M6}
set pin_layer_vertical M5
set ahb_pin_span 120.0
set south_pin_span 24.0

# Constraints
# core_rst_n is asserted asynchronously and bounded by a maximum delay alone, without an input delay.
set asynchronous_inputs {core_rst_n}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5

# Taps
set tap_distance 25

# Power grid
# Rails on M1 and M2 and straps on M5 and M6 feed the top's own cells as in the pass. Straps on M7 run over
# the whole row and join each pass's M6 straps, so the M7 straps are the top's supply pins. Their pitch is
# the pass pitch over straps_per_pass, and a VSS and a VDD strap straddle the middle of each pass's supply
# pins, so that every pass meets the same grid.
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.128}
set straps_per_pass 7
set m6_m7_cut_pitch 0.078

# Scan
# Chain 8 takes the core_clk flops and chain 9 the hclk flops. The asynchronous flops of the reset
# synchronizers (DFFASRHQN) have no scan twin and stay out.
set pass_chains 8
set top_chains {8 core_clk 9 hclk}
set plain_flops {^DFFH}
set synchronizer_stages {*_sync.first_stage* *_sync.async_stage*}

# Placement
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_R
set keep_port_buffers 1
# The stages round the row, as the floorplan places them and its check reads them
set stage_sides {
  u_input_stage.* west
  u_dac_stage.*   east
  u_ahb_slave.*   north
  u_bridge_*      north
  u_registers.*   north
}
set place_seed 1
# Setup repair aims 20 ps past zero on the flow's own extraction, which the flat timing reads too, so that the
# 15 ps goal of release 1.1 holds there. The input stage's gain sum, the top's slowest path, needs it most.
set setup_margin 20

# Clock tree
# Each tree is balanced against the insertion delay that the pass views give for their clock pins.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 20
set clock_sink_slew 50
set hold_margin 15
set route_threads 4

# Spare cells (see the specification, "Spare cells")
# The top's logic lies in strips 6 to 12 um wide, so its windows are twice the pass's on a side.
set spare_window 40.0
set spare_groups {}

# Reports
set summary_clocks {core_clk hclk}
