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
