# Picture of the top from a DEF of the flow

source [file join [file dirname [info script]] settings.tcl]
set build $::env(TOP_BUILD)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply straps are left out, so that the cells, passes and keep-outs show.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Placement true} $::env(IMAGE_FILE)
