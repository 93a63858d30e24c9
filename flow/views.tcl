# Hand-off views of the routed block. The timing view takes one corner a
# session: with several corners loaded, the fast view would take the slow
# clock-to-output times.
read_db $::env(DB_FILE)

# ABSTRACT
# The abstract blocks every layer over the whole outline. The supplies are
# given as their met5 straps instead, and met5 is left open between them, so
# that the chip joins the grid anywhere along a strap.
if {[info exists ::env(LEF_OUT)]} {
  set abstract $::env(LEF_OUT).full
  write_abstract_lef -bloat_occupied_layers $abstract

  set straps [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
          continue
        }
        dict lappend straps [$net getName] [format "        RECT  %.3f %.3f %.3f %.3f ;" \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  if {[dict size $straps] != 2} {
    error "views: met5 straps found for [dict keys $straps], not for one power and one ground net"
  }

  set source [open $abstract]
  set lines [split [read $source] \n]
  close $source
  file delete $abstract
  set lef [open $::env(LEF_OUT) w]
  set supply ""
  set skip 0
  set obstruction ""
  foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> name] && [dict exists $straps $name]} {
      set supply $name
    }
    if {$supply ne "" && $line eq "    PORT"} {
      puts $lef $line
      puts $lef "      LAYER met5 ;"
      puts $lef [join [dict get $straps $supply] \n]
      set skip 1
      continue
    }
    if {$skip && $line eq "    END"} {
      set skip 0
      set supply ""
    }
    if {$skip} {
      continue
    }
    if {[regexp {^    LAYER (\S+) ;$} $line -> obstruction] && $obstruction eq "met5"} {
      continue
    }
    if {$obstruction eq "met5" && [regexp {^ +RECT } $line]} {
      continue
    }
    puts $lef $line
  }
  close $lef
  puts "views: $::env(LEF_OUT)"
}

# NETLIST
# Fill, tap and decap cells have no logic. The antenna diodes stay, so that
# the extracted parasitics find every pin they name.
if {[info exists ::env(NETLIST_OUT)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST_OUT)
  puts "views: $::env(NETLIST_OUT)"
}

# TIMING VIEW
if {[info exists ::env(LIB_OUT)]} {
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  read_sdc $::env(VIEW_SDC)
  read_spef $::env(SPEF_FILE)
  set written $::env(LIB_OUT).written
  write_timing_model -library_name kanab_fec_$::env(CORNER) $written

  # The SRAM has a typical view only, so the library says which figures rest on it.
  set source [open $written]
  set text [read $source]
  close $source
  file delete $written
  set note "Kanab-FEC at $::env(CORNER). The SRAM timing view is typical only, so every figure that rests on a path through an SRAM is an estimate."
  if {[regsub {comment : "[^"]*";} $text "comment : \"$note\";" text] != 1} {
    error "views: no library comment in the timing model"
  }
  set lib [open $::env(LIB_OUT) w]
  puts -nonewline $lib $text
  close $lib
  puts "views: $::env(LIB_OUT)"
}
