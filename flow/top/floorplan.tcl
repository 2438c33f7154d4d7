# Floorplan: outline, pass row, channels, rows, tracks and pins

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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}

# Rounds a length in microns up to a whole number of steps.
proc round_up {length step} {
  expr {$step * ceil($length / $step - 1e-9)}
}

# Passes
set passes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $pass_name} {
    lappend passes [$inst getName]
  }
}
set passes [lsort -dictionary $passes]
if {[llength $passes] != 6} {
  error "floorplan: expected 6 passes, found [llength $passes]"
}
set pass_master [$db findMaster $pass_name]
set pass_width [um [$pass_master getWidth]]
set pass_height [um [$pass_master getHeight]]

# Outline
# Each pass origin stands on the M5 pitch in x, so that the north and south pins are on the top's tracks, and
# on the common step of the rows and the M4 and M6 tracks in y, so that the east and west pins are on tracks
# and a row boundary meets the row's south edge.
set pass_step [round_up [expr {$pass_width + $channel_width}] $pass_pitch_x]
set channel [expr {$pass_step - $pass_width}]
set row_x [round_up [expr {$core_margin + $west_stage_width}] $pass_pitch_x]
set row_y [round_up [expr {$core_margin + $south_strip_height}] $pass_step_y]
set row_east [expr {$row_x + 5 * $pass_step + $pass_width}]
set core_width [round_up [expr {$row_east + $east_stage_width - $core_margin}] $site_width]
set core_height [round_up [expr {$row_y - $core_margin + $pass_height + $north_band_height}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Pass row
# u_pass0 stands west, so each pass's out_ pins face the in_ pins of the next across a channel.
set index 0
foreach name $passes {
  set x [expr {$row_x + $index * $pass_step}]
  place_macro -macro_name $name -location [list $x $row_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# Channels
# The channels are kept free of the top's logic during global placement, so that the stream nets run
# straight across them and repair and hold buffers still find room there.
for {set index 0} {$index < 5} {incr index} {
  set west [expr {$row_x + $index * $pass_step + $pass_width}]
  create_blockage -soft -region [list $west $row_y [expr {$west + $channel}] [expr {$row_y + $pass_height}]]
}

# Channel mouths
# The north end of each channel stays empty for good, up to the band's first row. Repair put the load
# broadcast's repeaters there, level with the passes' north pins, and their wires ran to the pins along the
# gcells that the passes' edge cuts, where only the pins' own tracks lead up.
set tap_width [um [[$db findMaster $tap_cell] getWidth]]
set pass_top [expr {$row_y + $pass_height}]
for {set index 0} {$index < 5} {incr index} {
  set west [expr {$row_x + $index * $pass_step + $pass_width + $pass_halo}]
  set east [expr {$west + $channel - 2 * $pass_halo}]
  set west [expr {$core_margin + $tap_width + $site_width * ceil(($west - $core_margin) / $site_width - 1e-6)}]
  set east [expr {$core_margin - $tap_width + $site_width * floor(($east - $core_margin) / $site_width + 1e-6)}]
  create_blockage -region [list $west [expr {$pass_top - $channel_mouth}] $east [expr {$pass_top + $pass_halo}]]
}

# Stream pins
# Each tile_ pin stands level with the in_ pin of pass 0 that it feeds, and each dac_ pin level with the
# out_ pin of pass 5 that it comes from. The DAC word keeps bits 15:2 of each of the four components.
proc pass_pin_place {master name} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    error "floorplan: the pass has no pin $name"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  list [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set stream_pins {tile_valid in_valid tile_first in_first tile_hop in_hop dac_valid out_valid dac_first out_first}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend stream_pins "tile_data\[$bit\]" "in_data\[$bit\]"
}
for {set bit 0} {$bit < 56} {incr bit} {
  set component [expr {$bit / 14}]
  lappend stream_pins "dac_data\[$bit\]" "out_data\[[expr {16 * $component + $bit % 14 + 2}]\]"
}
foreach {port pass_pin} $stream_pins {
  lassign [pass_pin_place $pass_master $pass_pin] layer y
  set x [expr {[string match dac_* $port] ? $die_width : 0.0}]
  place_pin -pin_name $port -layer $layer -location [list $x [expr {$row_y + $y}]] -force_to_die_boundary
}

# Other pins
set middle [expr {($row_x + $row_east) / 2}]
set_io_pin_constraint -pin_names [lmap port [concat [get_ports ahb_*] [get_ports {hclk hresetn}]] { get_full_name $port }] \
  -region top:[expr {$middle - $ahb_pin_span / 2}]-[expr {$middle + $ahb_pin_span / 2}]
set chains_in {}
set chains_out {}
for {set chain 0} {$chain < $pass_chains} {incr chain} {
  lappend chains_in "scan_in\[$chain\]"
  lappend chains_out "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $chains_in -region bottom:$row_x-[expr {$row_x + $pass_width}]
set_io_pin_constraint -pin_names $chains_out -region bottom:[expr {$row_east - $pass_width}]-$row_east
set south_pins {core_clk core_rst_n scan_en scan_mode}
foreach {chain clock} $top_chains {
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $south_pins \
  -region bottom:[expr {$middle - $south_pin_span / 2}]-[expr {$middle + $south_pin_span / 2}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0

# Record
# Utilization counts the top's standard cells over the core less the passes, with the flops taken at the
# size of their scan twins.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[dict exists $scan_swap [$master getName]]} {
    set master [$db findMaster [dict get $scan_swap [$master getName]]]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free_area [expr {$core_width * $core_height - 6 * $pass_width * $pass_height}]
set record [open [file join $build reports floorplan.txt] w]
puts $record [format "die_um %.3f %.3f" $die_width $die_height]
puts $record [format "core_um %.3f %.3f" $core_width $core_height]
puts $record [format "row_um %.3f %.3f %.3f %.3f" $row_x $row_y $row_east [expr {$row_y + $pass_height}]]
puts $record [format "channel_um %.3f" $channel]
puts $record [format "netlist_cell_area_um2 %.1f" $cell_area]
puts $record [format "free_area_um2 %.1f" $free_area]
puts $record [format "planned_utilization %.3f" [expr {$cell_area / $free_area}]]
close $record

save_stage 2_1_floorplan
