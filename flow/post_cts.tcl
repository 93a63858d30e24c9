# SRAM CLOCK PINS ON THE LEAVES
# Each SRAM clock pin joins the leaf net of the nearest register that drives
# or samples one of the macro's own pins, so the macro and its bank registers
# share a leaf.
set block [ord::get_db_block]
set joined 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach other_iterm [$macro getITerms] {
    set net [$other_iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach register_iterm [$net getITerms] {
      set register [$register_iterm getInst]
      if {$register eq $macro || ![[$register getMaster] isSequential]} {
        continue
      }
      set clock [$register findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }
      lassign [$register getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [$clock getNet]
      }
    }
  }
  if {$best eq ""} {
    error "post_cts: no bank register found for $inst_name/$pin_name"
  }
  $iterm connect $best
  incr joined
}
puts "post_cts: $joined SRAM clock pins joined to the leaves of their bank registers"

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
