# EDGES CLOSED BY MACROS
# Where a macro stands at the core edge (within its halo), the stretch of die
# edge beside it is closed to pins, so that every pin faces a channel or the
# center band.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
set closed {}
set south_row_left [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set halo [$inst getHalo]
  set near [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set top [ord::dbu_to_microns [$box yMax]]
  if {[$box xMin] - [$core xMin] <= $near} {
    lappend closed -exclude left:$bottom-$top
  }
  if {[$core xMax] - [$box xMax] <= $near} {
    lappend closed -exclude right:$bottom-$top
  }
  if {[$box yMin] - [$core yMin] <= $near} {
    lappend closed -exclude bottom:$left-$right
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
    set south_row_left [expr {min($south_row_left, [$box xMin])}]
  }
  if {[$core yMax] - [$box yMax] <= $near} {
    lappend closed -exclude top:$left-$right
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $closed]

# PINS BY INTERFACE
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set band [ord::dbu_to_microns $band_bottom]-[ord::dbu_to_microns $band_top]

# The decoder clock and reset enter at the northwest corner, above the margin
# west of the first north macro, where the clock trunk runs down.
set_io_pin_constraint -region top:0-$core_left -pin_names [port_names {dec_clk dec_rst_n}]

# The demapper and the frame store face the center band from the west and the
# east. The bus pins stand together at the south end of the west strip, under
# the register file, and the scan ports enter the channels from the south.
set strip_right [ord::dbu_to_microns $south_row_left]
set_io_pin_constraint -region left:$band -pin_names [port_names {dmd_*}]
set_io_pin_constraint -region right:$band -pin_names [port_names {fs_*}]
set_io_pin_constraint -region bottom:$core_left-$strip_right -pin_names [port_names {h* irq}]
set_io_pin_constraint -region bottom:$strip_right-$core_right -pin_names [port_names {scan_* test_mode}]
