# Taps and power grid

set previous 2_1_floorplan
source [file join [file dirname [info script]] .. common open.tcl]

# Taps
# Row pieces in the channels that are too short for a tap are dropped, so no cell lands out of a tap's reach.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $pass_halo -halo_width_y $pass_halo

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The passes block M1 to M6, so the rails and the M5 and M6 straps stop at their edges. The M7 straps run
# over the whole row and become the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# M7 straps in step with the passes
# The pair's VSS strap comes first and ends half a spacing west of the middle of pass 0's VSS pins. The
# offset counts to the middle of the first strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first_pass [$block findInst u_pass0]
set pass_pitch [expr {([lindex [[$block findInst u_pass1] getLocation] 0] - [lindex [$first_pass getLocation] 0]) / double($dbu)}]
set pins [[$first_pass findITerm VSS] getBBox]
set pin_middle [expr {([$pins xMin] + [$pins xMax]) / 2.0 / $dbu}]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_width [dict get $strap_m7 width]
set m7_spacing [dict get $strap_m7 spacing]
set m7_pitch [expr {$pass_pitch / $straps_per_pass}]
set m7_offset [expr {fmod($pin_middle - $m7_spacing / 2 - $m7_width / 2 - $core_west, $m7_pitch)}]
puts "grid: M7 straps at a pitch of [format %.4f $m7_pitch] um from [format %.4f $m7_offset] um"
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
  -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The router's default cut spacing between M6 and M7 straps is closer than the kit's rule deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Pass grid
# Each pass brings its supply pins as M6 straps, which the M7 straps reach by vias.
define_pdn_grid -name passes -voltage_domains CORE -macro -cells $macro_names -halo [list $pass_halo]
add_pdn_connect -grid passes -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_2_grid
