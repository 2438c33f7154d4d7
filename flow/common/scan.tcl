# Scan flop swap

set previous 2_2_grid
source [file join [file dirname [info script]] open.tcl]

# Each plain flop becomes its scan twin with the enable on scan_en. The scan inputs stay open until the chains
# are stitched after the first global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_swap $name]} {
    continue
  }
  # The twin has two pins more, so it takes the flop's place and name as a new instance.
  set flop_name [$inst getName]
  $inst rename ${flop_name}.plain
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $name]] $flop_name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect
set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] $plain_flops]]
puts "scan: $swapped flops swapped, $left plain flops left"
if {$left} {
  error "scan: $left flops have no scan twin"
}

save_stage 2_3_scan
