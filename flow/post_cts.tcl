# SRAM CLOCK PINS ON THE LEAVES
# Each SRAM clock pin joins the leaf net of the nearest bank register, the
# registers that drive or sample an SRAM pin. A clock pin may stand on an
# edge away from its own port's registers, so any bank's register may serve.
# The channel banks' idle port 1 has its clock tied low and is not joined.
set block [ord::get_db_block]
set bank_registers {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  foreach macro_iterm [$macro getITerms] {
    set net [$macro_iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach register_iterm [$net getITerms] {
      set register [$register_iterm getInst]
      if {[[$register getMaster] isSequential] && [$register findITerm CLK] ne "NULL"} {
        lappend bank_registers $register
      }
    }
  }
}
set bank_registers [lsort -unique $bank_registers]

# Only registers on the free clock qualify: a leaf behind a clock gate would
# give the macro a gated clock.
proc free_clock {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "dec_clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {__(clkinv|clkbuf|inv|buf)_[0-9]+$} [$master getName]]} {
      return 0
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else { continue }
    }] 0]
    set net [$input getNet]
  }
  return 0
}
set bank_registers [lmap register $bank_registers {
  if {[free_clock [[$register findITerm CLK] getNet]]} { set register } else { continue }
}]

# A pin far from every leaf driver gets a driver of its own beside it, of the
# leaf driver's cell and fed from the leaf driver's input. The long wire is then
# driven hard without a stage more than its registers have: with a clock
# buffer after the leaf, XB2's port 0 clock was 0.13 ns later than any other
# sink, and set the insertion and the skew.
set far [ord::microns_to_dbu $::env(SRAM_CLOCK_REACH)]
set joined 0
set driven 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach register $bank_registers {
    set clock_net [[$register findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      continue
    }
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $clock_net
    }
  }
  if {$best eq ""} {
    error "post_cts: no bank register found for $inst_name/$pin_name"
  }
  incr joined
  if {$best_distance <= $far} {
    $iterm connect $best
    continue
  }

  set leaf_driver [[$best getFirstOutput] getInst]
  set leaf_input [lindex [lmap input [$leaf_driver getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set input } else { continue }
  }] 0]
  set master [$leaf_driver getMaster]
  set name "sram_clock_[incr driven]"
  set own_driver [odb::dbInst_create $block $master ${name}_driver]
  set own_net [odb::dbNet_create $block $name]
  $own_net setSigType CLOCK
  [$own_driver findITerm [[$leaf_input getMTerm] getName]] connect [$leaf_input getNet]
  [$own_driver findITerm [[[$best getFirstOutput] getMTerm] getName]] connect $own_net
  $iterm connect $own_net
  $own_driver setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight]}]
  $own_driver setPlacementStatus PLACED
}
global_connect
puts "post_cts: $joined SRAM clock pins joined to the leaves of the nearest bank registers, $driven of them through a leaf driver of their own"

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(POST_CTS_SETUP_MARGIN)
repair_timing_helper
detailed_placement
