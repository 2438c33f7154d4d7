# Estimated pass views from the placed pass, one corner a session

source [file join [file dirname [info script]] .. common kit.tcl]
set corner [string toupper $::env(ESTIMATE_CORNER)]
set view [string tolower $corner]
set out $::env(ESTIMATE_DIR)
file mkdir $out
set_thread_count 4

foreach lib [concat [cell_liberty $corner] $memory_libs] {
  read_liberty $lib
}
read_db $::env(ESTIMATE_SOURCE)

# The pass constraints without their driving cells, because the model would otherwise count the
# clock port's driver into every arc.
set handle [open $::env(ESTIMATE_SDC)]
set text [read $handle]
close $handle
set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
set name $::env(ESTIMATE_NAME)
set sdc_file [file join $out ${name}_views.sdc]
set handle [open $sdc_file w]
puts $handle [join $lines \n]
close $handle
read_sdc $sdc_file

source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${name}_$view -cell_name $name [file join $out ${name}_$view.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $out $name.lef]
}
