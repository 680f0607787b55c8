#------------------------------------------------------------------------------
# picture.tcl  Placed-layout picture of one level
#------------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Supply wires would hide the cells, so only instances and pins are drawn.
# Cells of a few pixels are not drawn at all, so the picture is made large
# and scaled down afterwards.
save_image -width 960 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  $::env(IMAGE_FILE)
