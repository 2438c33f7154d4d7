# Taps and power grid

set previous 2_1_floorplan
source [file join [file dirname [info script]] .. common open.tcl]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 follow the rows. Straps on M5 and M6 end the grid, and the M6 straps become its pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
# The macros' supply pins run on M4 under M5 straps of their own, which reach them and the M6 straps by vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names -halo 0
add_pdn_stripe -grid macros -layer M5 -width [dict get $strap_m5_macro width] \
  -spacing [dict get $strap_m5_macro spacing] -pitch [dict get $strap_m5_macro pitch] \
  -offset [dict get $strap_m5_macro offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_2_grid
