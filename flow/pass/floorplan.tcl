# Floorplan: outline, rows, tracks, macro column, keep-outs and pins

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common stage.tcl]
set build $::env(FLOW_BUILD)
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
read_verilog [file join $build synth synth.v]
link_design $design_name
read_sdc $::env(FLOW_SDC)

# Areas from the netlist
# Flops are counted as the scan flops that replace them after the floorplan.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_swap [$master getName]]} {
    set master [$db findMaster [dict get $scan_swap [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Macro column
# The operator macros sort by lane and then by bank. Lane 0 stands above the delay line and lane 1, where the
# product has one, below it, each with bank 0 next to the delay line.
proc instances_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
set operator_rams [instances_of $block fakeram7_128x64]
set delay_rams [instances_of $block fakeregfile_64x64]
if {[llength $operator_rams] != 2 * $peaks || [llength $delay_rams] != 1} {
  error "floorplan: expected [expr {2 * $peaks}] operator macros and 1 delay line, found [llength $operator_rams] and [llength $delay_rams]"
}
lassign $operator_rams lane0_bank0 lane0_bank1 lane1_bank0 lane1_bank1
set column [list $lane0_bank1 $lane0_bank0 [lindex $delay_rams 0]]
if {$peaks == 2} {
  lappend column $lane1_bank0 $lane1_bank1
}

# Outline
# The core is at least as tall as the macro column with some rows above and below it.
set column_height [expr {([llength $column] - 1) * $macro_gap}]
foreach name $column {
  set column_height [expr {$column_height + double([[[$block findInst $name] getMaster] getHeight]) / $dbu}]
}
set core_area [expr {$macro_area + $cell_area * $area_growth / $target_utilization}]
set core_height [expr {max(sqrt($core_area * $aspect_ratio), $column_height + 2 * $column_clearance)}]
set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
# A revision that keeps an earlier outline names its rows and sites.
if {[info exists core_rows_sites]} {
  lassign $core_rows_sites rows sites
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MY turns the pins, which the kit puts on the west edge, to the east.
set column_width 0.0
foreach name $column {
  set master [[$block findInst $name] getMaster]
  set column_width [expr {max($column_width, double([$master getWidth]) / $dbu)}]
}

# The pin edges line up on the east side of the column. Macro origins stand on the M4 pitch, so that their
# pins lie on tracks.
set macro_grid 0.048
set column_west [expr {$site_width * round(($core_margin + $column_west_share * $core_width) / $site_width)}]
set column_east [expr {$column_west + $column_width}]
set top [expr {$core_margin + ($core_height + $column_height) / 2}]
foreach name $column {
  set master [[$block findInst $name] getMaster]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {$column_east - double([$master getWidth]) / $dbu}]
  set y [expr {$macro_grid * floor(($top - $height) / $macro_grid)}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
  [$block findInst $name] setPlacementStatus FIRM
  set top [expr {$y - $macro_gap}]
}
set column_bottom [expr {$top + $macro_gap}]
set column_top [expr {$core_margin + ($core_height + $column_height) / 2}]

# Hold band and ECO room
# The band in front of the macro pins is kept free of logic during global placement only, so that repair and
# hold buffers can still use it. With an ECO share above zero, a strip beyond it stays empty until the ECO.
# A partial blockage would serve the ECO too, but the detailed placer clears such a region completely.
set band_east [expr {$column_east + $hold_band}]
create_blockage -soft -region [list $column_east [expr {$column_bottom - $macro_halo}] \
  $band_east [expr {$column_top + $macro_halo}]]
set free_area [expr {$core_width * $core_height - $macro_area}]
set strip_height [expr {$column_top - $column_bottom}]
set strip_width [expr {$site_width * ceil($eco_share * $free_area / $strip_height / $site_width)}]
if {$strip_width > 0} {
  create_blockage -region [list $band_east $column_bottom [expr {$band_east + $strip_width}] $column_top]
}

# Pins
set_io_pin_constraint -mirrored_pins $mirrored_pins
foreach {side patterns} $pin_sides {
  set names [lmap port [get_ports $patterns] { get_full_name $port }]
  set_io_pin_constraint -pin_names $names -region $side:*
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0

# Record
set record [open [file join $build reports floorplan.txt] w]
puts $record [format "die_um %.3f %.3f" $die_width $die_height]
puts $record [format "core_um %.3f %.3f" $core_width $core_height]
puts $record [format "netlist_cell_area_um2 %.1f" $cell_area]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "planned_utilization %.3f" [expr {$cell_area * $area_growth / ($core_width * $core_height - $macro_area)}]]
puts $record [format "column_um %.3f %.3f %.3f %.3f" $column_west $column_bottom $column_east $column_top]
puts $record [format "eco_strip_um %.3f %.3f %.3f %.3f" $band_east $column_bottom \
  [expr {$band_east + $strip_width}] $column_top]
close $record

save_stage 2_1_floorplan
