foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# IMAGE_AREA ("x0 y0 x1 y1" in um) fixes the frame, so that marks can be drawn
# on the picture afterwards at known places; IMAGE_OPTIONS, a Tcl list, names
# display controls to turn off.
set options [list -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  lappend options -area $::env(IMAGE_AREA)
}
if {[info exists ::env(IMAGE_OPTIONS)]} {
  foreach option $::env(IMAGE_OPTIONS) {
    lappend options -display_option [list $option false]
  }
}

# Cells, macros and pins, without the supply grid
save_image {*}$options $::env(IMAGE_FILE)
