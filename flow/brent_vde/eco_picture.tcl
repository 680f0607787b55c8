#------------------------------------------------------------------------------
# eco_picture.tcl  Picture of the ECO's region, its nets highlighted
#------------------------------------------------------------------------------
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set handle [open $::env(ECO_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
foreach name $names {
  select -type Net -name $name -highlight 0
}

save_image -area $::env(IMAGE_AREA) -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  $::env(IMAGE_FILE)
