# Picture of the ECO's region: the routed ECO pass around its new cells, with only those cells, their
# wires and the macros drawn
# (IMAGE_DEF, IMAGE_FILE, IMAGE_RESOLUTION in um a pixel, IMAGE_CELLS: the record of the edit)

source $::env(FLOW_SETTINGS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# The new cells, from the edit's record
set record [open $::env(IMAGE_CELLS)]
set added {}
foreach line [split [read $record] \n] {
  set words [split $line " "]
  if {[lindex $words 0] in {added used}} {
    dict set added [[$block findInst [lindex $words 1]] getName] 1
  }
}
close $record

# Only the macros, the new cells and the wires of the nets that touch them stay in the picture.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    set bounds [$inst getBBox]
    lappend xs [$bounds xMin] [$bounds xMax]
    lappend ys [$bounds yMin] [$bounds yMax]
  } elseif {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 || ![dict exists $added [[[lindex [$net getITerms] 0] getInst] getName]]} {
    set touches 0
    foreach iterm [$net getITerms] {
      if {[dict exists $added [[$iterm getInst] getName]]} {
        set touches 1
      }
    }
    if {!$touches} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The box around the new cells, with a margin of 2 um
set units [$block getDbUnitsPerMicron]
set margin [expr {2 * $units}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($units)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($units)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($units)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($units)}]]

save_image -area $area -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE_FILE)
