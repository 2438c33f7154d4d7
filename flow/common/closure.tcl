# Closure record of a routed level, or of both levels timed flat, at one corner a session

set corner $::env(CLOSURE_CORNER)
set out $::env(CLOSURE_OUT)
file mkdir $out

# Setup is recorded at the slow corner and hold at the fast one.
set delay [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $delay]

# The flow's SDC leaves scan_en free when no mode is named, so the record names func as sign-off does.
set ::SIGNOFF_MODE func
# The record times the constraints alone, without the room that the layout keeps for the ECO.
set plain_constraints 1
set clock_tree_built 1

# Design and parasitics
# One corner a session: with the Liberty of both corners loaded, the kit's XOR2 and XNOR2 cells lose their
# arcs at the second corner, and hold at FF comes out about a picosecond short.
if {[info exists ::env(CLOSURE_TOP_NETLIST)]} {
  source $::env(FLOW_SETTINGS)
  set_thread_count $threads
  foreach lib [concat [cell_liberty $corner] $memory_libs] {
    read_liberty $lib
  }
  read_verilog $::env(CLOSURE_PASS_NETLIST)
  read_verilog $::env(CLOSURE_TOP_NETLIST)
  link_design -hier $design_name
  set passes [get_cells -filter "ref_name == $pass_name" *]
  if {[llength $passes] != 6} {
    error "closure: the top holds [llength $passes] passes ($pass_name), not 6"
  }
  foreach pass $passes {
    read_spef -path [get_full_name $pass] $::env(CLOSURE_PASS_SPEF)
  }
  read_spef $::env(CLOSURE_TOP_SPEF)
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set design flat
} else {
  set previous 6_final
  set timed_corners [list $corner]
  source [file join [file dirname [info script]] open.tcl]
  set design [[ord::get_db_block] getName]
  if {$design ne $design_name} {
    error "closure: $build holds $design, not $design_name"
  }
  read_spef -corner $corner [file join $build 6_final.spef]

  # The SDC is read again behind the parasitics, so that the port budgets count from the extracted clock
  # arrivals, as in the flat timing check.
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# Every driver with loads must have parasitics. Unread outputs, such as bits 63:48 of the operator macros,
# need none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unread 0
foreach driver [lmap line [split $annotation \n] {string trim $line}] {
  if {[regexp {^Found (\d+) partially} $driver -> count] && $count > 0} {
    error "closure: $count drivers are partially annotated"
  } elseif {$driver ne "" && ![string match Found* $driver]} {
    set object [concat [get_pins -quiet $driver] [get_ports -quiet $driver]]
    set net [get_nets -quiet -of_objects $object]
    if {![llength $object] || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
      error "closure: no parasitics at $driver, which drives loads or is not in the design"
    }
    incr unread
  }
}

# Names and units
# Reports drop synthesis's register suffix ($_DFF_P_ and the like) and the database's escapes.
proc display {name} {
  regsub -all {\$_[A-Z0-9_]*_(?=/|$)} [string map {\\ {}} $name] {} name
  return $name
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Work of a path, named by the register or pin that it ends at
set work_names {
  {*/SI *u_pass?/scan_in*}                           {scan hop}
  {*u_op_ram.u_macro/addr_in*}                       {operator address}
  {*u_op_ram.u_macro/wd_in*}                         {operator write data}
  {*u_op_ram.u_macro/*}                              {operator control}
  {*u_delay_ram.u_macro/*}                           {delay-line write}
  {*u_lane.product_i\[* *u_lane.product_q\[*}        {lane complex sum}
  {*u_lane.product_*}                                {lane multiply}
  {*u_output_stage.result*}                          {truncate, subtract, saturate}
  {spare_flop*}                                      {round bit}
  {*u_output_stage.*}                                {out_ register}
  {*u_scalar_*.partial_*}                            {multiply (T x) r}
  {*u_scalar_*.product_*}                            {multiply T x}
  {*u_scalar_*.full_*}                               {add product halves}
  {*u_scalar_*.quotient_*}                           {rounding shift, clamp}
  {*u_scalar_*.root*}                                {interpolate root}
  {*u_scalar_*.base* *u_scalar_*.step*}              {root table}
  {*u_scalar_*.table_index* *u_scalar_*.fraction* *u_scalar_*.scale*} {normalize key}
  {*u_peak_finder.square_*}                          {square}
  {*u_peak_finder.key_*}                             {magnitude, threshold compare}
  {*u_peak_finder.*}                                 {top-two compare}
  {*u_scalar_select.*}                               {scalar select}
  {*u_bank_control.coefficient*}                     {bank mux of the read word}
  {*u_bank_control.read_address*}                    {operator address count}
  {*u_bank_control.*}                                {bank control}
  {*u_framing.*}                                     {framing}
  {*u_delay_line.*}                                  {delay line}
  {*u_input_stage.product*}                          {gain multiply}
  {*u_input_stage.scaled*}                           {gain sum}
  {*u_input_stage.stream_data*}                      {round, saturate}
  {*u_input_stage.*}                                 {tile_ register}
  {*u_dac_stage.round_*}                             {round to 14 bits, clamp}
  {*u_dac_stage.*}                                   {dac_ register}
  {*u_ahb_slave.*}                                   {AHB front end}
  {*u_bridge_*}                                      {register bridge}
  {*u_registers.*}                                   {registers}
  {u_pass?/*}                                        {pass input}
}

proc work_of {endpoint} {
  if {[get_property $endpoint is_port]} {
    return "output port"
  }
  set name [display [get_full_name $endpoint]]
  foreach {patterns work} $::work_names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $work
      }
    }
  }
  return "logic into [lindex [split [file tail [get_full_name [get_property $endpoint instance]]] .] 0]"
}

# Kind of a cell on a data path. Hold repair names its buffers holdN.
proc cell_kind {instance} {
  if {[regexp {^hold\d+$} [get_property $instance name]]} {
    return hold
  }
  switch -glob [get_property $instance ref_name] {
    BUF* - INV* - HB* {
      return buffer
    }
    FA* - HA* - MAJ* - XOR* - XNOR* {
      return adder
    }
  }
  return gate
}

# Where the time of each path goes
# Arrival is the launch clock, clock-to-output and the path's cells and wires. The required time is the
# capture edge and clock, less setup (plus hold), with pessimism removal, and the uncertainty is what is
# left. Every register of both levels is clocked on the rising edge.
proc write_paths {file title ends} {
  set identity {}
  set breakdown {}
  set index 0
  foreach end $ends {
    incr index
    set start [get_property $end startpoint]
    set endpoint [get_property $end endpoint]
    set points [get_property $end points]
    set first_arrival [get_property [lindex $points 0] arrival]

    # Launch
    set trail [lreverse [lmap pin [[$end path] pins] { get_full_name $pin }]]
    set at [lsearch -exact $trail [get_full_name $start]]
    if {$at > 0} {
      set clock_pin [get_pins [lindex $trail [expr {$at - 1}]]]
      set launch [get_property $clock_pin [expr {$::delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
      set launch_kind [expr {[get_property [get_property $clock_pin instance] is_macro] ? "macro" : "flop"}]
    } else {
      set launch $first_arrival
      set launch_kind port
    }
    set clock_to_output [expr {$first_arrival - $launch}]
    if {$clock_to_output < 0} {
      error "closure: path $index of $title launches [display [get_full_name $start]] before its clock"
    }

    # Cells and wires
    set kinds {adder 0.0 gate 0.0 buffer 0.0 hold 0.0}
    set wire 0.0
    set cells 0
    set previous $first_arrival
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        dict set kinds [cell_kind [get_property $pin instance]] \
          [expr {[dict get $kinds [cell_kind [get_property $pin instance]]] + $arrival - $previous}]
        incr cells
      } else {
        set wire [expr {$wire + $arrival - $previous}]
      }
      set previous $arrival
    }

    # Capture
    set slack [get_property $end slack]
    set required [get_property $end required]
    set edge [ps [$end target_clk_time]]
    set capture [ps [$end target_clk_delay]]
    set pessimism [ps [$end crpr]]
    set margin [ps [$end margin]]
    if {$::delay eq "max"} {
      set uncertainty [expr {$edge + $capture + $pessimism - $margin - $required}]
    } else {
      set uncertainty [expr {$required - $edge - $capture - $pessimism - $margin}]
    }
    set sum [expr {$launch + $clock_to_output + [tcl::mathop::+ {*}[dict values $kinds]] + $wire}]
    if {abs($sum - [get_property $end arrival]) > 0.01} {
      error "closure: path $index of $title adds up to $sum ps, not [get_property $end arrival] ps"
    }

    lappend identity [format "%2d %7.1f  %-10s %-30s %s -> %s" $index $slack [$end path_group_name] \
      [work_of $endpoint] [display [get_full_name $start]] [display [get_full_name $endpoint]]]
    lappend breakdown [format "%2d %7.1f %-5s %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %4d %7.1f %6.1f %6.1f %6.1f %7.1f" \
      $index $launch $launch_kind $clock_to_output {*}[dict values $kinds] $wire $cells \
      $capture $uncertainty $pessimism $margin $slack]
  }

  set report [open $file w]
  puts $report "$title, $::design at $::corner, mode func (ps)"
  puts $report ""
  puts $report " # slack   group      work                           start -> end"
  puts $report [join $identity \n]
  puts $report ""
  puts $report [format " #  launch  from  clk-Q  adder   gate buffer   hold   wire cells capture  unc.   CRPR %6s   slack" $::check]
  puts $report [join $breakdown \n]
  puts $report ""
  puts $report "Adders are FA, HA, MAJ, XOR and XNOR cells, buffers are BUF and INV cells, and hold counts the"
  puts $report "buffers of hold repair. Launch and capture are clock arrivals, the port's input delay where a path"
  puts $report "starts at a port."
  puts $report ""
  puts $report "Every driver with loads has parasitics, and $::unread unread outputs have none."
  close $report
}

# Worst paths
proc worst_five {args} {
  set ranked [lmap end [find_timing_paths -path_delay $::delay -group_path_count 5 -endpoint_path_count 1 {*}$args] {
    list [get_property $end slack] $end
  }]
  if {[llength $ranked] < 5} {
    error "closure: only [llength $ranked] $::check paths timed"
  }
  lmap pair [lrange [lsort -real -index 0 $ranked] 0 4] { lindex $pair 1 }
}

set ends [worst_five]
write_paths [file join $out paths_${check}_[string tolower $corner].txt] "Five worst $check paths" $ends
puts [format "closure: %s %s worst %s slack %.1f ps" $design $corner $check [get_property [lindex $ends 0] slack]]

# Slack by work
# The worst path into every endpoint, grouped by the work that it ends, with the endpoints below 0, -25 and
# -50 ps. A faster clock takes the same picoseconds from every path, so the table shows where it bites.
set by_work {}
set endpoint_count 0
foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set work [work_of [get_property $path endpoint]]
  if {![dict exists $by_work $work]} {
    dict set by_work $work [list $slack 0 0 0 0]
  }
  lassign [dict get $by_work $work] worst count below_0 below_25 below_50
  dict set by_work $work [list [expr {min($worst, $slack)}] [incr count] \
    [expr {$below_0 + ($slack < 0)}] [expr {$below_25 + ($slack < -25)}] [expr {$below_50 + ($slack < -50)}]]
  incr endpoint_count
}
set report [open [file join $out work_${check}_[string tolower $corner].txt] w]
puts $report "Worst $check slack by work, $design at $corner, mode func (ps)"
puts $report ""
puts $report [format "%-36s %9s %9s %7s %7s %7s" work worst endpoints "< 0" "< -25" "< -50"]
set totals {0 0 0}
foreach entry [lsort -real -index 1 [lmap {work values} $by_work { list $work {*}$values }]] {
  lassign $entry work worst count below_0 below_25 below_50
  puts $report [format "%-36s %9.1f %9d %7d %7d %7d" $work $worst $count $below_0 $below_25 $below_50]
  set totals [lmap total $totals add [list $below_0 $below_25 $below_50] { expr {$total + $add} }]
}
puts $report [format "%-36s %9s %9d %7d %7d %7d" all "" $endpoint_count {*}$totals]
close $report
puts [format "closure: %s %s %s endpoints below 0, -25 and -50 ps: %d %d %d of %d" $design $corner $check \
  {*}$totals $endpoint_count]

# Flat, the passes' own paths fill the table six times over, so the paths that cross a pass's pins get a
# table of their own.
if {$design eq "flat"} {
  set ends [worst_five -through [get_pins u_pass*/*]]
  write_paths [file join $out boundary_${check}_[string tolower $corner].txt] \
    "Five worst $check paths across a pass boundary" $ends
  puts [format "closure: %s %s worst %s slack across a pass boundary %.1f ps" $design $corner $check \
    [get_property [lindex $ends 0] slack]]
}

# The ECO point and its room are the pass's alone. The top's settings name its pass.
if {$design eq "flat" || [info exists pass_name]} {
  exit
}

# ECO point
# The lanes' products of stage 18 and 19, the stage-20 result of each component and the out_ registers.
# Lane (P, E) feeds components 2E and 2E+1 of the result.
set register_names [lmap instance [get_cells -filter "is_sequential == 1" *] { get_full_name $instance }]

proc registers {stem {low 0} {high 1000}} {
  regsub -all {[][\\.*+?(){}^$|]} $stem {\\&} quoted
  set found {}
  foreach name $::register_names {
    if {[regexp "^$quoted\\\[(\\d+)\\\]" $name -> bit] && $bit >= $low && $bit <= $high} {
      lappend found [list $bit $name]
    }
  }
  if {![llength $found]} {
    error "closure: no register matches $stem\[$low:$high\]"
  }
  lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}

# Worst slack at a pin of each register, with the register that has it
proc worst_into {names pin_name} {
  set worst ""
  foreach name $names {
    set pin [get_pins $name/$pin_name]
    if {[llength $pin] != 1} {
      error "closure: $name/$pin_name names [llength $pin] pins"
    }
    set slack [get_property $pin slack_$::delay]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $name]
    }
  }
  return $worst
}

# Peaks of the product, each with lanes of elements 0 and 1
set peak_indices {}
for {set peak 0} {$peak < $peaks} {incr peak} {
  lappend peak_indices $peak
}

set groups {}
foreach peak $peak_indices {
  foreach element {0 1} {
    set lane [format {g_peak[%d].g_lane[%d].u_lane} $peak $element]
    foreach part {ii qq iq qi} {
      lappend groups "lane $peak.$element" "stage 18 product_$part" [registers $lane.product_$part]
    }
    foreach part {i q} {
      lappend groups "lane $peak.$element" "stage 19 product_$part" [registers $lane.product_$part]
    }
    # The ECO's round flops are spare flops of the lane's flop group, in use once their clock leaves the tie.
    set round {}
    foreach name $::register_names {
      if {[string match "spare_flop$peak$element\_*" $name] &&
          ![string match spare_tie_* [get_full_name [get_nets -of_objects [get_pins $name/CLK]]]]} {
        lappend round $name
      }
    }
    if {[llength $round]} {
      lappend groups "lane $peak.$element" "stage 19 round flops" $round
    }
  }
}
foreach component {0 1 2 3} part {"even I" "even Q" "odd I" "odd Q"} {
  set low [expr {16 * $component}]
  lappend groups "component $component" "stage 20 result\[[expr {$low + 15}]:$low\], $part" \
    [registers u_output_stage.result $low [expr {$low + 15}]]
}
foreach component {0 1 2 3} {
  set low [expr {16 * $component}]
  lappend groups "component $component" "stage 21 out_data\[[expr {$low + 15}]:$low\]" \
    [registers u_output_stage.out_data $low [expr {$low + 15}]]
}

set report [open [file join $out eco_${check}_[string tolower $corner].txt] w]
puts $report "Worst $check slack into the ECO point's registers, $design at $corner, mode func (ps)"
puts $report ""
puts $report [format "%-12s %-32s %5s %8s %8s  %s" where registers flops D SI "worst D pin"]
foreach {where what names} $groups {
  lassign [worst_into $names D] data_slack data_name
  lassign [worst_into $names SI] scan_slack
  puts $report [format "%-12s %-32s %5d %8.1f %8.1f  %s" $where $what [llength $names] $data_slack $scan_slack \
    [display $data_name]]
}
close $report

if {$check ne "setup"} {
  exit
}

# Room for the ECO
# What follows reads the layout alone, so it is written once, in the session of the slow corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}

# A later revision's database may come without the floorplan report, whose boxes it keeps, so the report can
# be named apart from the build folder.
set floorplan_report [file join $build reports floorplan.txt]
if {[info exists ::env(CLOSURE_FLOORPLAN)]} {
  set floorplan_report $::env(CLOSURE_FLOORPLAN)
}

proc box_of {key} {
  set floorplan [open $::floorplan_report]
  set text [read $floorplan]
  close $floorplan
  if {![regexp -line "^$key (\\S+) (\\S+) (\\S+) (\\S+)$" $text -> x1 y1 x2 y2]} {
    error "closure: no $key in the floorplan report"
  }
  lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $::dbu)} }
}

# Overlap of a database box with {x1 y1 x2 y2}, in database units
proc overlap {box area} {
  lassign $area x1 y1 x2 y2
  set width [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
  set height [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
  if {$width <= 0 || $height <= 0} {
    return {0 0}
  }
  list $width $height
}

proc is_buffer {instance} {
  regexp {^(BUF|INV|HB)} [[$instance getMaster] getName]
}

proc is_scan_flop {instance} {
  string match SDFH* [[$instance getMaster] getName]
}

# Driver of a net as {instance pin} or {port name}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list instance $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return {}
}

proc center {instance} {
  set box [$instance getBBox]
  format "%.2f %.2f" [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ECO strip
set strip [box_of eco_strip_um]
set column [box_of column_um]
set site_count 0
set row_count 0
foreach row [$block getRows] {
  lassign [overlap [$row getBBox] $strip] width height
  if {$height > 0} {
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    incr site_count [expr {$width / $site_width}]
    incr row_count
  }
}
set used {cells 0.0 fill 0.0 taps 0.0}
set used_count {cells 0 fill 0 taps 0}
foreach instance [$block getInsts] {
  lassign [overlap [$instance getBBox] $strip] width height
  if {$width == 0} {
    continue
  }
  set master [$instance getMaster]
  set kind cells
  if {[$master getType] eq "CORE_SPACER" || [$master getName] in $fill_cells} {
    set kind fill
  } elseif {[$master getName] eq $tap_cell || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind taps
  }
  dict set used $kind [expr {[dict get $used $kind] + double($width) * $height}]
  dict incr used_count $kind
}
set site_area [expr {double($site_width) * $row_height}]
set taken [expr {round(([dict get $used cells] + [dict get $used taps]) / $site_area)}]
set free_sites [expr {$site_count - $taken}]

set report [open [file join $out eco_room.txt] w]
puts $report "Room for the ECO in $design"
puts $report ""
puts $report "ECO strip"
puts $report [format "box %.3f %.3f %.3f %.3f um, %d rows, %d sites, %.1f um2" {*}[lmap value $strip { um $value }] \
  $row_count $site_count [expr {$site_count * [um $site_width] * [um $row_height]}]]
foreach kind {cells taps fill} {
  puts $report [format "%-5s %5d placed, %.2f um2 inside" $kind [dict get $used_count $kind] \
    [expr {[dict get $used $kind] / $dbu / $dbu}]]
}
puts $report [format "free %d sites, %.1f um2" $free_sites [expr {$free_sites * $site_area / $dbu / $dbu}]]
foreach blockage [$block getBlockages] {
  lassign [overlap [$blockage getBBox] $strip] width
  if {$width > 0} {
    set box [$blockage getBBox]
    puts $report [format "blockage %s %.3f %.3f %.3f %.3f um" [expr {[$blockage isSoft] ? "soft" : "hard"}] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# Clock leaves of the lanes' product_i[10] and product_q[10] and of the result flops
set lane_flops {}
foreach peak $peak_indices {
  foreach element {0 1} {
    foreach part {i q} {
      lappend lane_flops {*}[registers [format {g_peak[%d].g_lane[%d].u_lane.product_%s} $peak $element $part] 10 10]
    }
  }
}
set result_flops [registers u_output_stage.result]
set leaf_loads {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match clknet_leaf_* [$net getName]]} {
    lappend leaf_loads [expr {[llength [$net getITerms]] - 1}]
  }
}
set leaf_loads [lsort -integer $leaf_loads]

# Leaf net, its buffer, the buffer's cell and place, and its loads
proc leaf_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  set buffer [[lindex [driver_of $net] 1] getInst]
  list [$net getName] [$buffer getName] [string map {_ASAP7_75t {}} [[$buffer getMaster] getName]] \
    [center $buffer] [expr {[llength [$net getITerms]] - 1}]
}

set leaf_format "%-24s %-24s %-11s %-13s %5s"
puts $report ""
puts $report "Clock leaves"
puts $report [format "%d leaf nets of %d to %d loads, median %d" [llength $leaf_loads] [lindex $leaf_loads 0] \
  [lindex $leaf_loads end] [lindex $leaf_loads [expr {[llength $leaf_loads] / 2}]]]
puts $report ""
puts $report [format "%-42s %-13s $leaf_format" flop "at (um)" "leaf net" buffer cell "at (um)" loads]
foreach name $lane_flops {
  set flop [$block findInst $name]
  puts $report [format "%-42s %-13s $leaf_format" [display $name] [center $flop] {*}[leaf_of $flop]]
}
set leaves {}
foreach name $result_flops {
  regexp {\[(\d+)\]} [display $name] -> bit
  dict lappend leaves [leaf_of [$block findInst $name]] $bit
}
puts $report ""
puts $report [format "$leaf_format  %s" "leaf net" buffer cell "at (um)" loads "result bits"]
dict for {leaf bits} $leaves {
  puts $report [format "$leaf_format  %s" {*}$leaf [join $bits " "]]
}

# Scan neighbours of the same flops
# A hop runs from QN to SI, through hold buffers at times.
proc scan_source {flop} {
  set via {}
  set net [[$flop findITerm SI] getNet]
  while {1} {
    lassign [driver_of $net] kind driver
    if {$kind ne "instance"} {
      return [list "port $driver" $via]
    }
    set instance [$driver getInst]
    if {![is_buffer $instance]} {
      return [list [display [$instance getName]] $via]
    }
    lappend via [$instance getName]
    set net [[$instance findITerm A] getNet]
  }
}

proc scan_sinks {net via} {
  set found {}
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_scan_flop $instance] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list [display [$instance getName]] $via]
    } elseif {[is_buffer $instance] && [llength $via] < 8} {
      lappend found {*}[scan_sinks [[$instance getFirstOutput] getNet] [concat $via [$instance getName]]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list "port [$bterm getName]" $via]
    }
  }
  return $found
}

puts $report ""
puts $report "Scan neighbours"
puts $report [format "%-42s %-42s %-12s %-42s %s" flop "SI from" "via" "QN to SI of" "via"]
foreach name [concat $lane_flops $result_flops] {
  set flop [$block findInst $name]
  lassign [scan_source $flop] source source_via
  set sinks [scan_sinks [[$flop findITerm QN] getNet] {}]
  if {[llength $sinks] != 1} {
    error "closure: [display $name] feeds [llength $sinks] scan inputs"
  }
  lassign [lindex $sinks 0] sink sink_via
  puts $report [format "%-42s %-42s %-12s %-42s %s" [display $name] $source [join $source_via ,] $sink \
    [join $sink_via ,]]
}
close $report

# Hold buffers
# Each is classed by what its chain of buffers ends at: a scan input, a macro pin, a port (or a chain that
# starts at one), or the data pin of a flop.
proc chain_ends {net depth} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    if {[is_buffer $instance] && $depth < 16} {
      lappend ends {*}[chain_ends [[$instance getFirstOutput] getNet] [expr {$depth + 1}]]
    } elseif {[[$instance getMaster] isBlock]} {
      lappend ends macro
    } elseif {[is_scan_flop $instance] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend ends scan
    } elseif {[[$instance getMaster] isSequential]} {
      lappend ends flop
    } else {
      lappend ends logic
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends port
    }
  }
  return $ends
}

proc chain_start {net} {
  while {1} {
    lassign [driver_of $net] kind driver
    if {$kind ne "instance"} {
      return port
    }
    set instance [$driver getInst]
    if {![is_buffer $instance]} {
      return [expr {[[$instance getMaster] isBlock] ? "macro" : "cell"}]
    }
    set net [[$instance findITerm A] getNet]
  }
}

set classes {scan {0 0.0} macro {0 0.0} port {0 0.0} flop {0 0.0}}
set mixed 0
set in_band 0
set in_band_rows 0
set in_strip 0
set band [list [lindex $column 2] [lindex $column 1] [lindex $strip 0] [lindex $column 3]]
set core [$block getCoreArea]
set band_rows [list [lindex $column 2] [$core yMin] [lindex $strip 0] [$core yMax]]
foreach instance [$block getInsts] {
  if {![regexp {^hold\d+$} [$instance getName]]} {
    continue
  }
  set ends [lsort -unique [string map {logic flop} [chain_ends [[$instance getFirstOutput] getNet] 0]]]
  if {[llength $ends] > 1} {
    incr mixed
  }
  if {[chain_start [[$instance findITerm A] getNet]] eq "port"} {
    lappend ends port
  }
  set class flop
  foreach candidate {scan macro port} {
    if {$candidate in $ends} {
      set class $candidate
      break
    }
  }
  set master [$instance getMaster]
  lassign [dict get $classes $class] count area
  dict set classes $class [list [incr count] [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]]
  if {[lindex [overlap [$instance getBBox] $band] 0] > 0} {
    incr in_band
  }
  if {[lindex [overlap [$instance getBBox] $band_rows] 0] > 0} {
    incr in_band_rows
  }
  if {[lindex [overlap [$instance getBBox] $strip] 0] > 0} {
    incr in_strip
  }
}

set report [open [file join $out hold_buffers.txt] w]
puts $report "Hold buffers of $design, by what they drive"
puts $report ""
puts $report [format "%-34s %6s %9s" class buffers "area um2"]
set total 0
set total_area 0.0
foreach {class label} {scan "scan hops (SI pins)" macro "macro data and address inputs" port "port paths"
                       flop "other flop data paths"} {
  lassign [dict get $classes $class] count area
  puts $report [format "%-34s %6d %9.2f" $label $count $area]
  incr total $count
  set total_area [expr {$total_area + $area}]
}
puts $report [format "%-34s %6d %9.2f" total $total $total_area]
puts $report ""
puts $report "A buffer is followed through the buffers behind it. One that reaches more than one kind of pin is"
puts $report "counted once, in the first class of the table that it reaches ($mixed buffers). A port path starts"
puts $report "at an input port or ends at an output port. Only the cells that hold repair made (holdN) count:"
puts $report "no spare cell is a hold buffer, used or not."
puts $report [format "%d stand in the hold band in front of the macro pins (x %.3f to %.3f um), %d in the band's columns" \
  $in_band [um [lindex $band 0]] [um [lindex $band 2]] $in_band_rows]
puts $report "over the whole core height, and $in_strip in the ECO strip."
close $report
