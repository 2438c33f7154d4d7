# cfr_pass flow settings, by stage

source [file join [file dirname [info script]] .. common kit.tcl]
set threads 4

# Product
# The one-peak derivative (CFR_PEAKS = 1) is named apart and has its own outline and spare groups.
set peaks 2
if {[info exists ::env(CFR_PEAKS)]} {
  set peaks $::env(CFR_PEAKS)
}
set design_name [dict get {1 cfr_pass_p1 2 cfr_pass} $peaks]

# Macros
# The memories' one typical view serves every corner.
set macro_names $memory_names
set macro_lefs $memory_lefs
set macro_libs $memory_libs
proc macro_liberty {corner} {
  return $::macro_libs
}

# Liberty at the slow corner (SS, 0.63 V, 100 C), which synthesis and placement use alone
set cell_libs [cell_liberty SS]

# Synthesis
# Cells with tiny pins crowd the router, as in the kit's own flow. Flops without a scan twin, latches, falling-edge
# and asynchronous flops are barred so that every register can become an SDFH flop later. Clock gates come only
# from the RTL's wrapper.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*
}
set synth_effort high

# Layout keeps the same bars and adds no clock gates (repair makes none), but lets the scan flops and the RTL's
# clock gates be sized. A gate that drives a whole register group is slow at x1, and the tree then delays every
# other branch to match it: with the gates held at x1 the pass's tree reached 220 ps and needed 982 hold
# buffers, sized it reached 168 ps (record power-recovery).
set layout_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*
}

# Floorplan
# Utilization counts standard cells over the core less the macros. The area grows from the netlist with scan
# flops by the clock tree and repair, which the growth factor foretells.
set target_utilization 0.54
set area_growth 1.10
set aspect_ratio 2.0
set core_margin 1.08
# Release 1.1 keeps release 1.0's outline (67.932 x 134.190 um), which the first synthesis sized, so the top's
# row of passes, pins and grid stay as they are: 489 rows of 1,218 sites. The one-peak derivative takes its
# outline from its own netlist.
if {$peaks == 2} {
  set core_rows_sites {489 1218}
}

# Macro column
# The west edge of the column stands at this share of the core width, which puts its centre a little west of
# the middle. The band in front of the east-facing pins is kept for hold buffers. Release 1.0 kept 5% of the
# free area empty beside it for the ECO, which placed its cells beside their pins instead; the room has gone
# back to placement (see the specification, "ECO room").
set column_west_share 0.30
# In the one-peak pass the column stands a little further east, so that the edge of its halo meets the edge of
# a spare window (34.70 um) and the hold band lies whole in the next window. At 0.30 the band's first 0.7 um
# made a window of 72 hold buffers with no room for a set of spares (record p1-derivative).
if {$peaks == 1} {
  set column_west_share 0.314
}
set macro_gap 0.54
set column_clearance 4.32
set macro_halo 1.08
set hold_band 5.0
set eco_share 0

# Pins
# Each in_ pin faces the out_ pin of the same bit across the channel to the next pass.
set pin_layers_horizontal {M4 M6}
set pin_layer_vertical M5
set mirrored_pins {in_valid out_valid in_first out_first in_hop out_hop}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend mirrored_pins "in_data\[$bit\]" "out_data\[$bit\]"
}
set pin_sides {
  left   {in_*}
  right  {out_*}
  top    {load_* cfg_* stat_*}
  bottom {core_clk core_rst_n scan_*}
}

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set clock_wire_layer M5

# Taps
set tap_distance 25

# Power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# The macros take their supply on thin M4 rails, so M5 straps stand closer over them than over the cells. At the
# core pitch the 8.4 um wide delay line, which draws 4 mW, met one strap of each net.
set strap_m5_macro {width 0.12 spacing 0.072 pitch 2.16 offset 0.300}

# Scan
# Every plain flop (DFF) must have become a scan flop.
set scan_chains 8
# Within bands of this height (um) a chain takes the flops of one clock net one after another, so that few scan
# hops cross between the subtrees of two clock gates, whose skew costs hold buffers (349 scan-hop buffers
# without the bands, 112 with them, record power-recovery).
set scan_group_band 13.5
set plain_flops {^DFF}
set synchronizer_stages {*first_stage* *async_stage*}

# Placement
set place_density 0.70
set port_buffer BUFx2_ASAP7_75t_R
set place_seed 1
# Setup repair aims 18 ps past zero on the flow's own extraction, which reads a few ps worse than sign-off's,
# so that the flat timing, which reads the flow's parasitics, keeps the 15 ps goal of release 1.1.
set setup_margin 18

# Clock tree
# SLVT buffers keep the insertion delay short, and with it what the 5% derates take from each path. The sink slew
# stays under the 60 ps that sign-off allows at TT. Hold repair keeps a margin for the extracted wires, above the
# 50 ps of hold that the macros' inputs ask at every corner. Release 1.0 kept 15 ps and ended at +12.9 ps at FF
# in sign-off, with hold read 4 to 6 ps worse inside a pass when both levels are timed flat. A trial at 10 ps
# ended at +8.3 ps alone and flat, with 400 hold buffers where 15 ps left 573 (record port-budgets), so release
# 1.1 keeps 10 ps.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 20
set clock_sink_slew 50
set macro_clock_offset 1.0
set hold_margin 10
set route_threads 8

# Room for the ECO
# The ECO's rounding lengthens the paths into the lanes' stage-19 sums by about 14 ps and into the subtract
# stage's result by about 24 ps (record eco-final). While the layout is made, those registers take the clock's
# 25 ps of setup uncertainty plus that and a little more, so that the ECO still leaves them the 15 ps goal.
set eco_setup_uncertainty {
  {*u_lane.product_i\[*} 42
  {*u_lane.product_q\[*} 42
  u_output_stage.result* 52
}

# Threshold recovery on the routed pass
# Rounds swap SLVT cells whose paths have more than 80, 50, 35 and 25 ps of setup slack to LVT. Every path keeps
# 20 ps, 5 ps above the goal of 15, and the ECO's registers keep their room from above.
set vt_recover_rounds {80 50 35 25}
set vt_recover_margin 20
set vt_recover_margins {}

# Spare cells (see the specification, "Spare cells")
# Generic sets stand in the windows of the core, equal tiles about spare_window um on a side. In the one-peak
# pass two windows over the macro column held 15 and 11 cells after global placement and 95 and 67 at the
# end, once the hold band's buffers had come, so there a set stands wherever 10 stand (record p1-derivative).
set spare_window 20.0
if {$peaks == 1} {
  set spare_seed_logic 10
}
# Rounding groups: the registers whose mean place a group takes (a regular expression over instance names, in
# which {p}, {e}, {c0} and {c1} stand for the group's index), and the cells as pairs of master and count. The
# carry chains of a lane read its stage-18 registers' low bits, which stand 20 to 40 um from its stage-19
# registers, so a lane has a group beside each: "lane" for the chains, "flop" for the round flops and the
# buffers of their scan hops.
set spare_groups {
  lane {
    indices {00 01 10 11}
    registers {^g_peak\[{p}\]\.g_lane\[{e}\]\.u_lane\.product_(ii|qq|iq|qi)\[[0-9]\]\$_DFF_P_$}
    cells {
      OR2x2_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 AND2x2_ASAP7_75t_L 1 MAJx2_ASAP7_75t_L 20
      FAx1_ASAP7_75t_L 4 INVx1_ASAP7_75t_L 2
    }
  }
  flop {
    indices {00 01 10 11}
    registers {^g_peak\[{p}\]\.g_lane\[{e}\]\.u_lane\.product_(i|q)\[10\]\$_DFF_P_$}
    cells {SDFHx4_ASAP7_75t_SL 3 BUFx2_ASAP7_75t_L 3}
  }
  comp {
    indices {0 1 2 3}
    registers {^u_output_stage\.result\[({c0}|{c1})\]\$_DFF_P_$}
    cells {
      XOR2x1_ASAP7_75t_SL 3 XNOR2x1_ASAP7_75t_SL 3 NAND2x1_ASAP7_75t_SL 2 NOR2x1_ASAP7_75t_SL 2
      AOI21x1_ASAP7_75t_SL 2 INVx1_ASAP7_75t_SL 2 MAJx2_ASAP7_75t_SL 2 FAx1_ASAP7_75t_SL 3
    }
  }
}
# The one-peak derivative has lanes 0.0 and 0.1 alone. Its first ECO took four full adders and an AND2 in each
# lane, where the two-peak pass takes three and none (its synthesis gives other operand polarities), so a lane
# group holds five full adders and two AND2, the margin of a quarter or more (record p1-derivative).
if {$peaks == 1} {
  dict set spare_groups lane indices {00 01}
  dict set spare_groups flop indices {00 01}
  dict set spare_groups lane cells {
    OR2x2_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 AND2x2_ASAP7_75t_L 2 MAJx2_ASAP7_75t_L 20
    FAx1_ASAP7_75t_L 5 INVx1_ASAP7_75t_L 2
  }
}

# Reports
set summary_clocks {core_clk}
