# The bank registers stand next to the SRAM pins that they drive or sample,
# on the channel side of the pin, and stay fixed through global placement,
# while the channels, under soft blockages, keep the rest of the logic in the
# band. The legalizer later takes the blockages as hard and moves most of
# these registers to the band's edge, which the clock tree favours (see the
# floorplan notes).
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign $::env(SRAM_HALO) halo_x halo_y
set gap [ord::microns_to_dbu 1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_bottom [$core yMin]

# ROW OCCUPANCY
# Cells placed here are kept apart in whole sites, so that the legalizer
# only has to clear the taps.
array set ::taken {}

proc free_x {row x width step} {
  upvar #0 taken taken
  if {![info exists taken($row)]} {
    set taken($row) {}
  }
  while 1 {
    set clash 0
    foreach span $taken($row) {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set clash 1
        break
      }
    }
    if {!$clash} {
      lappend taken($row) [list $x [expr {$x + $width}]]
      return $x
    }
    incr x $step
  }
}

proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  return R0
}

# PIN REGISTERS
set placed 0
set moved_from_edge 0
set skipped 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set box [$macro getBBox]

  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [string match -nocase *clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }

    # The register on the other end of the pin's net
    set registers {}
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || ![[$inst getMaster] isSequential]} {
        continue
      }
      if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
        lappend registers $inst
      }
    }
    if {[llength $registers] != 1} {
      continue
    }
    set register [lindex $registers 0]
    if {[$register getPlacementStatus] eq "FIRM"} {
      continue
    }

    # Side of the macro that the pin faces
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distances [list left [expr {$pin_x - [$box xMin]}] right [expr {[$box xMax] - $pin_x}] \
      bottom [expr {$pin_y - [$box yMin]}] top [expr {[$box yMax] - $pin_y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set width [[$register getMaster] getWidth]
    set halo_x_dbu [ord::microns_to_dbu $halo_x]
    set halo_y_dbu [ord::microns_to_dbu $halo_y]

    # A pin on an edge with no rows beyond it sends its register to the
    # nearer side channel.
    if {$side eq "bottom" && [$box yMin] - $halo_y_dbu - $row_height < [$core yMin]} {
      set side [expr {[dict get $distances left] < [dict get $distances right] ? "left" : "right"}]
      set pin_y [$box yMin]
      incr moved_from_edge
    } elseif {$side eq "top" && [$box yMax] + $halo_y_dbu + $row_height > [$core yMax]} {
      set side [expr {[dict get $distances left] < [dict get $distances right] ? "left" : "right"}]
      set pin_y [expr {[$box yMax] - $row_height}]
      incr moved_from_edge
    }

    switch $side {
      left {
        set x [expr {[$box xMin] - $halo_x_dbu - $gap - $width}]
        set step [expr {-$site_width}]
      }
      right {
        set x [expr {[$box xMax] + $halo_x_dbu + $gap}]
        set step $site_width
      }
      bottom {
        set x [expr {$pin_x - $width / 2}]
        set pin_y [expr {[$box yMin] - $halo_y_dbu - $row_height}]
        set step $site_width
      }
      top {
        set x [expr {$pin_x - $width / 2}]
        set pin_y [expr {[$box yMax] + $halo_y_dbu}]
        set step $site_width
      }
    }
    if {$x < [$core xMin] || $x + $width > [$core xMax]} {
      incr skipped
      continue
    }

    set row [expr {($pin_y - $core_bottom) / $row_height}]
    set y [expr {$core_bottom + $row * $row_height}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set x [free_x $row $x $width $step]
    $register setOrient [row_orient $y]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    incr placed
  }
}

puts "bank_registers: $placed registers fixed beside their SRAM pins, $moved_from_edge moved off an edge without rows, $skipped left to the placer"

# CHANNEL BLOCKAGES
# Every channel between two macros of a row, and the channel east of each row,
# is closed to global placement. Repair and clock buffers may still go there.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend macros $inst
  }
}
set halo_dbu_x [ord::microns_to_dbu $halo_x]
set blocked 0
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box getDX] > [$box getDY]} {
    continue
  }
  set left [$box xMax]
  set right [$core xMax]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box xMin] >= $left && [$other_box xMin] < $right && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set right [$other_box xMin]
    }
  }
  if {$right - $left <= 2 * $halo_dbu_x} {
    continue
  }
  set blockage [odb::dbBlockage_create $block [expr {$left + $halo_dbu_x}] [$box yMin] [expr {$right - $halo_dbu_x}] [$box yMax]]
  $blockage setSoft
  incr blocked
}
puts "bank_registers: $blocked channels closed to global placement"
