# Reports and checkpoints that every stage writes

# Setup and hold paths into reports/NAME_setup.txt and NAME_hold.txt, and the stage's figures in its log
proc report_stage {name} {
  set reports [file join $::build reports]
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > [file join $reports ${name}_setup.txt]
  report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > [file join $reports ${name}_hold.txt]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_design_area
}

# The stage's checkpoint, as a database and as DEF
proc save_stage {name} {
  write_db [file join $::build $name.odb]
  write_def [file join $::build $name.def]
}

# Room for a planned ECO
# eco_setup_uncertainty pairs a register-name pattern with the setup uncertainty (ps) that its clock pins take
# while the layout is made, in place of the clock's own. Repair and threshold recovery then leave those
# registers' paths the room that the ECO will take. Sign-off and the final reports use the constraints alone.
proc apply_eco_headroom {} {
  if {![info exists ::eco_setup_uncertainty] || [info exists ::plain_constraints]} {
    return
  }
  set block [ord::get_db_block]
  foreach {pattern uncertainty} $::eco_setup_uncertainty {
    set pins {}
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
        set pin [sta::find_pin $name/CLK]
        if {$pin eq "NULL" || $pin eq ""} {
          error "eco headroom: $name has no clock pin CLK"
        }
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      error "eco headroom: no register matches $pattern"
    }
    set_clock_uncertainty -setup $uncertainty $pins
    puts "eco headroom: [llength $pins] registers $pattern take $uncertainty ps of setup uncertainty"
  }
}

# Spare flops are dont_touch but while the clock tree is built, since a dont_touch flop stops the tree builder
# and repair would otherwise size a flop that nothing times.
proc spare_flops_dont_touch {value} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
      $inst setDoNotTouch $value
      incr count
    }
  }
  puts "spares: $count spare flops with dont_touch $value"
}
