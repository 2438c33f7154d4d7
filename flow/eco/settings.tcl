# Settings of the ECO stages on the routed pass: the pass's own, and the ECO's below

source [file join [file dirname [info script]] .. pass settings.tcl]

# The room that the base layout kept for the ECO is the ECO's to take, so its stages time the constraints alone.
unset -nocomplain eco_setup_uncertainty

# New logic cells take the first Vt, those on the stage-20 carry chain the second. New cells start in the
# region named last (strip: the ECO strip east of the macro column; near: next to the cells they connect to).
set eco_vt L
set eco_vt_fast SL
set eco_region near
# Release 1.2 makes the ECO from the base's spare cells by a change of connections only (spares); the
# placement ECO of 1.0 and 1.1 adds and places new cells (placement).
set eco_mode spares
set round_flop_master SDFHx4_ASAP7_75t_SL
# The routing of the metal-only change (see the specification, "Masks of the metal-only change"): held, the
# wires of every net on the held layers stay as they are and the changed connections route on the layers up
# to eco_top_layer alone, in five masks; open, the changed nets route again on the pass's routing layers, in
# the eleven masks of release 1.3.
set eco_routing held
set eco_bottom_layer M2
set eco_top_layer M3
# On M2 and M3 a bit-9 adder's sum output reached a round flop 48 um away at 0.36 ns of slew in the fast
# grade, above the 0.32 ns limit (record eco-masks).
set eco_repeater_distance 30
