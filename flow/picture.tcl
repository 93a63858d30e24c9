foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros and pins, without the supply grid
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
