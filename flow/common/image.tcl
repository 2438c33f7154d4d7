# Picture of a layout from a DEF (IMAGE_DEF, IMAGE_FILE, IMAGE_RESOLUTION in um a pixel)

source $::env(FLOW_SETTINGS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply straps are left out, so that the cells, macros, wires and keep-outs show.
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Blockages/Placement true} $::env(IMAGE_FILE)
