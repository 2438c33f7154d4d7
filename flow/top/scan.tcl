# Scan flop swap

set previous 2_2_grid
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

# The scan inputs stay open until the chains are stitched after the first global placement.
set block [ord::get_db_block]
set swapped [swap_scan_flops $block $scan_swap]
global_connect
set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFFH}]]
puts "scan: $swapped flops swapped, $left plain flops left"
if {$left} {
  error "scan: $left flops have no scan twin"
}

write_db [file join $build 2_3_scan.odb]
write_def [file join $build 2_3_scan.def]
