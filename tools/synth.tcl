# Synthesis of either level with gatesyn: gatesyn tools/synth.tcl (settings from the environment, see tools.mk)

set top $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)
set sdc_file $::env(SYNTH_SDC)
set out $::env(SYNTH_OUT)
file mkdir $out $out/reports
source $::env(FLOW_SETTINGS)

# Libraries
# The first library sets the units (ps, fF), so the macros' views come last.
foreach lib $cell_libs {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set_dont_use $dont_use
set_thread_count $::env(SYNTH_THREADS)

# Sources
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
  }
}
# Defines (NAME=VALUE words) choose the product, as the design descriptions give them.
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach assignment $::env(SYNTH_DEFINES) {
    lappend defines -define $assignment
  }
}
read_rtl -top $top -unit_per_file {*}$parameters {*}$defines {*}$sources

# Registers
# Every register of the RTL keeps its name and polarity, so that sign-off's register checks and the
# equivalence checker pair them, and none is merged away as constant or equal.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Hierarchy
# The netlist is flat, but each cell name begins with the path of its module, which the floorplan and the
# path reports read.
set_keep_hierarchy -all -across

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates of the wrapper stay even where their enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# The reset synchronizers' scan bypass is built from kit cells in the RTL and stays as written.
set_dont_touch [get_cells -hierarchical -quiet {*u_bypass *u_mode_inverter}]

synthesize -effort $synth_effort -stages $out/stages

# Results
report_results > $out/reports/synth_results.txt
report_estimate -path_count 4 > $out/reports/synth_estimate.txt
report_cell_usage -flat > $out/reports/synth_cells.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
write_register_record -flat $out/reports/synth_registers.tsv
write_netlist -flat -paths $out/synth.v

# Constraints for layout, with the names of the netlist
set handle [open $sdc_file]
set text [read $handle]
close $handle
set handle [open $out/synth.sdc w]
puts -nonewline $handle [netlist_names $text]
close $handle
