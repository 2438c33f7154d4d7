# Plain channels between neighbouring passes of the final top

set name channels_top
set layout $::env(CHECK_LAYOUT)
set design $::env(CHECK_DESIGN)
set pass_module $::env(CHECK_PASS_MODULE)
set limit 12.0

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

set passes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $pass_module} {
    lappend passes [list [$inst getName] [$inst getBBox]]
  }
}
if {[llength $passes] != 6} {
  puts "$name FAIL $layout holds [llength $passes] passes ($pass_module), not 6"
  exit 1
}

# The passes stand in one row, so each channel lies between the east edge of one pass and the west edge of
# the next, over the height that both share.
set passes [lsort -command {apply {{a b} { expr {[[lindex $a 1] xMin] - [[lindex $b 1] xMin]} }}} $passes]
set widths {}
set failures {}
for {set index 1} {$index < [llength $passes]} {incr index} {
  lassign [lindex $passes $index-1] west_name west
  lassign [lindex $passes $index] east_name east
  set width [expr {double([$east xMin] - [$west xMax]) / $dbu}]
  set overlap [expr {double(min([$west yMax], [$east yMax]) - max([$west yMin], [$east yMin])) / $dbu}]
  lappend widths [format %.2f $width]
  if {$overlap <= 0} {
    lappend failures "$west_name and $east_name do not face each other"
  } elseif {$width <= 0} {
    lappend failures "$west_name and $east_name overlap"
  } elseif {$width > $limit} {
    lappend failures [format "%.2f um between %s and %s" $width $west_name $east_name]
  }
}

set figures "channels [join $widths {, }] um against [format %.0f $limit] um"
if {[llength $failures]} {
  puts "$name FAIL $figures ([join $failures {, }])"
  exit 1
}
puts "$name PASS $figures"
