#------------------------------------------------------------------------------
# layout_picture.tcl
# Picture of a layout from its DEF
#------------------------------------------------------------------------------
source flow/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros without the dense power straps and rails
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_OUT)
