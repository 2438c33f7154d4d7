# Picture of the placed pass

source [file join [file dirname [info script]] settings.tcl]
set build $::env(PASS_BUILD)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [file join $build 3_place.def]

# The supply straps are left out, so that the cells, macros and keep-outs show.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Placement true} [file join $build placed.png]
