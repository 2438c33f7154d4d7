# Utilization of the final pass, by the specification's definition and by sign-off's

set name utilization_pass
set layout $::env(CHECK_LAYOUT)
set design $::env(CHECK_DESIGN)
set expected_macros $::env(CHECK_MACROS)

# Target
# The final layout is held to the same band round the specification's 54% as the placed one.
set target 54.0
set tolerance 6.0

if {![file readable $layout]} {
  puts "$name FAIL $layout is missing"
  exit 1
}
read_db $layout
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  puts "$name FAIL $layout holds [$block getName], not $design"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
proc area {box} {
  expr {double([$box dx]) / $::dbu * double([$box dy]) / $::dbu}
}

# Cells, taps, clock tree and repair buffers count, filler and decap don't, and macros are taken off the
# core.
set core_area [area [$block getCoreArea]]
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set footprint [expr {double([$master getWidth]) / $dbu * double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $footprint}]
    incr macros
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $footprint}]
  }
}
if {$macros != $expected_macros || $cell_area == 0.0} {
  puts "$name FAIL $layout holds $macros macros, not $expected_macros, and [format %.0f $cell_area] um2 of cells"
  exit 1
}

set plan [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set signoff [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figures [format "%.1f%% of the core less macros (target %.0f%%), %.1f%% with macros as sign-off counts; cells %.0f um2, macros %.0f um2, core %.0f um2" \
  $plan $target $signoff $cell_area $macro_area $core_area]
if {abs($plan - $target) > $tolerance} {
  puts "$name FAIL $figures"
  exit 1
}
puts "$name PASS $figures"
