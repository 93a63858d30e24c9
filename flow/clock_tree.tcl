source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]

# NON-DEFAULT RULES
# The tree's upper nets run up to 2.6 mm round the macros, and with the
# default half of the levels on wide wires one of them reached 0.53 ns of
# slew at ss. Every level above the leaves gets the wide rule.
set_cts_config -apply_ndr full

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own. Their clock pins
# are taken off now and joined to the leaf of their bank registers once the
# tree stands.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match -nocase clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[$net getName] ne "dec_clk"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "clock_tree: [llength $::sram_clock_pins] SRAM clock pins held back from the tree"


# LANE CLOCK GATES AT THEIR REGISTERS
# The tree builder roots each gated tree at its gate. The placer leaves the
# lanes' gates beside the controller that drives their enables, up to 1.8 mm
# from the centre of their registers, which spread over most of the band.
# Each lane's gate moves to that centre, so its tree starts where its loads
# are. The loader's and packer's gates stay: their registers are compact,
# and at the centre the two gates shared one long leaf net with the builder.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]] || ![string match u_core.g_lane* [$inst getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr moved_gates
}
detailed_placement
puts "clock_tree: $moved_gates lane clock gates placed at the centre of their registers"
