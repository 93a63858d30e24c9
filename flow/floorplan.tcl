# MACRO GEOMETRY
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

set master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set long_side [ord::dbu_to_microns [$master getWidth]]
set short_side [ord::dbu_to_microns [$master getHeight]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# The global router's cells are 15 met2 tracks square. A macro whose top edge
# sits just above a cell boundary leaves its top pins reachable.
set ::gcell [expr {15 * [ord::dbu_to_microns [[[ord::get_db_tech] findLayer met2] getPitch]]}]
set ::top_offset $::env(SRAM_TOP_OFFSET)

proc gcell_floor {top} {
  expr {floor(($top - $::top_offset) / $::gcell + 1e-6) * $::gcell + $::top_offset}
}

# Banks in index order, found by master and instance name
proc banks {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER) && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  lmap name [lsort -dictionary $names] { [ord::get_db_block] findInst $name }
}

set channel_banks [banks $::env(CHANNEL_BANKS)]
set extrinsic_banks [banks $::env(EXTRINSIC_BANKS)]
set macro_count [llength [lsearch -all -exact [lmap inst [$block getInsts] {[$inst getMaster] getName}] $::env(SRAM_MASTER)]]
if {[llength $channel_banks] != 6 || [llength $extrinsic_banks] != 8 || $macro_count != 14} {
  error "floorplan: expected 6 channel and 8 extrinsic banks of 14 macros, found [llength $channel_banks], [llength $extrinsic_banks] and $macro_count"
}

# Both rows stand at the core edge, less the part of a gcell that the rule
# above takes. That gap lies inside the halo, so it leaves no short rows.
set north_bottom [expr {[gcell_floor $core_top] - $long_side}]
set south_top [gcell_floor [expr {$core_bottom + $long_side}]]
if {$south_top < $core_bottom + $long_side - 1e-6} {
  set south_top [expr {$south_top + $::gcell}]
}
set south_bottom [expr {$south_top - $long_side}]
foreach gap [list [expr {$core_top - $north_bottom - $long_side}] [expr {$south_bottom - $core_bottom}]] {
  if {$gap > $halo_y} {
    error "floorplan: a macro row stands $gap um from the core edge, beyond its $halo_y um halo"
  }
}

# ROWS OF TURNED MACROS
# West to east: three channel banks, then three extrinsic banks. Turned north
# (R90) and south (MYR90), each macro has its port 0 control edge toward the
# center band and its port 1 control edge, with few pins, toward the die edge.
# The rows start east of an open strip of rows along the west edge, which
# takes the clock trunk from the northwest corner, the loader and descriptor
# beside the demapper pins, and the register file above the bus pins.
set row_left [expr {$core_left + round($::env(SRAM_WEST_STRIP) / $site_width) * $site_width}]
set pitch [expr {ceil(($short_side + $::env(SRAM_CHANNEL)) / $site_width) * $site_width}]
set north_row [concat [lrange $channel_banks 0 2] [lrange $extrinsic_banks 0 2]]
set south_row [concat [lrange $channel_banks 3 5] [lrange $extrinsic_banks 3 5]]
set placed {}

foreach north $north_row south $south_row column {0 1 2 3 4 5} {
  set x [expr {$row_left + $column * $pitch}]
  place_macro -macro_name [$north getName] -location [list $x $north_bottom] -orientation R90 -exact
  place_macro -macro_name [$south getName] -location [list $x $south_bottom] -orientation MYR90 -exact
  lappend placed $north $south
}

set row_right [expr {$row_left + 5 * $pitch + $short_side}]
if {$core_right - $row_right < $::env(SRAM_EAST_CHANNEL) - 0.5} {
  error "floorplan: the east channel is [expr {$core_right - $row_right}] um, under $::env(SRAM_EAST_CHANNEL) um"
}

# SIDE MACROS
# Upright and centered in the band, control edge toward the center. The west
# one stands in line with the rows, so that the strip stays open from the
# south edge to the north edge, and the east one is flush with the east core
# edge. The top edge moves down to the gcell rule.
set band_bottom [expr {$south_bottom + $long_side}]
set band_top $north_bottom
set top [expr {($band_bottom + $band_top + $short_side) / 2}]
set top [gcell_floor $top]
set side_bottom [expr {$top - $short_side}]

set west_bank [lindex $extrinsic_banks 6]
set east_bank [lindex $extrinsic_banks 7]
place_macro -macro_name [$west_bank getName] -location [list $row_left $side_bottom] -orientation MY -exact
place_macro -macro_name [$east_bank getName] -location [list [expr {$core_right - $long_side}] $side_bottom] -orientation R0 -exact
lappend placed $west_bank $east_bank

# KEEP-OUTS
# Every macro keeps a halo free of cells, which the tap step also cuts from the
# rows. Soft blockages close the mouth of each channel into the center band
# to global placement, so that the wires leaving the channel find room.
set halo_dbu [list [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y]]
foreach inst $placed {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst {*}$halo_dbu {*}$halo_dbu
}

proc soft_blockage {left bottom right top} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
  $blockage setSoft
}

set mouth $::env(SRAM_CHANNEL)
for {set column 0} {$column < 6} {incr column} {
  set left [expr {$row_left + $column * $pitch + $short_side}]
  set right [expr {$column < 5 ? $left + $pitch - $short_side : $core_right}]
  soft_blockage $left [expr {$band_bottom - $mouth}] $right $band_bottom
  soft_blockage $left $band_top $right [expr {$band_top + $mouth}]
}

puts "floorplan: rows from $row_left um, macro pitch $pitch um, band $band_bottom to $band_top um, side macros $side_bottom to $top um"
