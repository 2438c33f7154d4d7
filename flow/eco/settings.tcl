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
