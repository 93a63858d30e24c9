# ECO on the routed database: drivers of pins over the slew bound.
# Reads ECO_INPUT_DB (routed, with fillers) and writes ECO_OUTPUT_DB.

# DESIGN
set_thread_count $::env(NUM_CORES)
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT_DB)
read_sdc $::env(ECO_SDC)
source $::env(RC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
set block [ord::get_db_block]

# The sign-off extraction gave long nets up to 15% more slew than the flow's,
# so the stage aims below the constraints' bound by ECO_SLEW_LIMIT.
set slew_bound 0.5
set slew_limit $::env(ECO_SLEW_LIMIT)

proc slew_violators { limit } {
  set_max_transition $limit [current_design]
  set file $::env(ECO_REPORT_DIR)/eco_slew_$limit.rpt
  report_check_types -max_slew -violators -digits 3 > $file
  set stream [open $file]
  set report [read $stream]
  close $stream
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
      lappend pins [list $name $slew]
    } elseif {[string match "*VIOLATED*" $line]} {
      error "ECO: slew report line not understood: $line"
    }
  }
  set_max_transition $::slew_bound [current_design]
  return $pins
}

proc find_sta_pin { name } {
  return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}

# The next drive strength of the same function, or nothing.
proc larger_cell { master } {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach cell [get_lib_cells -quiet ${family}_*] {
    set name [get_name $cell]
    if {![regexp "^${family}_(\[0-9\]+)\$" $name -> candidate]} {
      continue
    }
    if {[get_property $cell dont_use]} {
      continue
    }
    if {$candidate > $size && ($best eq "" || $candidate < $best_size)} {
      set best $name
      set best_size $candidate
    }
  }
  return $best
}

# A driver at its largest size gets a buffer halfway to its farthest load,
# which halves the wire that each of them drives.
proc split_net { net_name round } {
  set buffer_cell $::env(ECO_BUFFER)
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    return ""
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    return ""
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far_x $driver_x
  set far_y $driver_y
  set far 0
  set far_load [lindex $loads 0]
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far} {
      set far $distance
      set far_x $x
      set far_y $y
      set far_load $load
    }
  }
  set microns [$block getDbUnitsPerMicron]
  set name eco_split_${round}_[$net getId]
  set sta_net [get_nets [string map {[ \\[ ] \\]} $net_name]]
  if {[$net getSigType] ne "CLOCK"} {
    set x [expr {($driver_x + $far_x) / 2.0 / $microns}]
    set y [expr {($driver_y + $far_y) / 2.0 / $microns}]
    insert_buffer -buffer_cell $buffer_cell -net $sta_net -location [list $x $y] -buffer_name $name
  } else {
    # The loads beyond half the farthest distance get a pair of clock
    # inverters, at a third and two thirds of the way from the driver to
    # their centre. The pair keeps the polarity, and each of the three
    # wires carries a third of the capacitance.
    set far_loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) >= $far / 2.0} {
        lappend far_loads $load
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set centre_x [expr {$sum_x / [llength $far_loads]}]
    set centre_y [expr {$sum_y / [llength $far_loads]}]
    set master [[ord::get_db] findMaster $::env(ECO_CLOCK_INVERTER)]
    set input_net $net
    set pair {}
    foreach step {1 2} {
      set inverter [odb::dbInst_create $block $master ${name}_$step]
      set x [expr {int($driver_x + ($centre_x - $driver_x) * $step / 3.0)}]
      set y [expr {int($driver_y + ($centre_y - $driver_y) * $step / 3.0)}]
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
      set output_net [odb::dbNet_create $block ${name}_${step}_net]
      $output_net setSigType CLOCK
      [$inverter findITerm A] connect $input_net
      [$inverter findITerm Y] connect $output_net
      lappend pair $inverter
      set input_net $output_net
    }
    foreach load $far_loads {
      $load disconnect
      $load connect $input_net
    }
    return $pair
  }
  foreach iterm [[$far_load getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO: the buffer on net $net_name is not found"
}

proc extract { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# DRIVERS OF THE VIOLATORS
# A clock driver is resized within its own family of clock cells, or its far
# loads get a pair of clock inverters, so the tree keeps its polarity. Clock
# nets are taken only above their own, higher limit, since every cell added
# to the tree moves its sinks' arrival.
set ::clock_violators {}
proc violating_drivers { violators } {
  set drivers {}
  foreach entry $violators {
    lassign $entry name slew
    set pin [find_sta_pin $name]
    if {$pin eq ""} {
      error "ECO: pin $name of the slew report is not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "ECO: pin $name has no net"
    }
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      if {$slew <= $::env(ECO_CLOCK_SLEW_LIMIT)} {
        continue
      }
      dict set ::clock_violators [get_name $net] $slew
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set instance [get_name [get_cells -of_objects $driver]]
      if {![dict exists $drivers $instance]} {
        dict set drivers $instance [list [get_name $net] $slew]
      }
    }
  }
  return $drivers
}

# ROUNDS
# A larger driver loads the net before it, so the stage looks again after
# each round. The nets of every resized or moved instance lose their wires,
# and the incremental global route and the detailed router route them again.
extract $::env(ECO_REPORT_DIR)/eco_before.spef
remove_fillers
set unfixed {}
set drc_report $::env(ECO_REPORT_DIR)/eco_route_drc.rpt
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set violators [slew_violators $slew_limit]
  puts "ECO: round $round, [llength $violators] pins over $slew_limit ns"
  set drivers [violating_drivers $violators]

  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  set touched {}
  dict for {instance info} $drivers {
    lassign $info net slew
    set db_inst [$block findInst $instance]
    set master [[$db_inst getMaster] getName]
    set larger [larger_cell $master]

    # The scan enable tree is kept from the flow's repair, not from this stage.
    set kept [$db_inst isDoNotTouch]
    $db_inst setDoNotTouch 0
    if {$larger eq ""} {
      set added [split_net $net $round]
      if {$added eq ""} {
        dict set unfixed $instance "$master on $net at $slew ns"
      } else {
        puts "ECO: $instance $master is the largest, [join [lmap inst $added {$inst getName}] {, }] split net $net ($slew ns)"
        lappend touched $db_inst {*}$added
        foreach inst $added {
          $inst setDoNotTouch $kept
        }
      }
      $db_inst setDoNotTouch $kept
      continue
    }
    replace_cell [get_cells $instance] $larger
    $db_inst setDoNotTouch $kept
    puts "ECO: $instance $master -> $larger (net $net, $slew ns)"
    lappend touched $db_inst
  }
  if {[llength $touched] == 0} {
    global_route -end_incremental
    break
  }
  detailed_placement

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
      lappend touched $inst
    }
  }
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: round $round, [llength $touched] instances resized or moved, [dict size $nets] nets routed again"
  global_route -end_incremental

  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }
  extract $::env(ECO_REPORT_DIR)/eco_round_$round.spef
}
check_antennas -report_file $::env(ECO_REPORT_DIR)/eco_antennas.log
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  error "ECO: the router left violations, see $drc_report"
}

filler_placement $::env(FILL_CELLS)
check_placement

# RESULT
set remaining [slew_violators $slew_limit]
set over_bound [slew_violators $slew_bound]
puts "ECO: [llength $remaining] pins over $slew_limit ns and [llength $over_bound] over $slew_bound ns after the ECO"
foreach entry $remaining {
  puts "ECO: remaining [lindex $entry 0] [lindex $entry 1] ns"
}
dict for {instance line} $unfixed {
  puts "ECO: no larger cell for $instance ($line)"
}
dict for {net slew} $::clock_violators {
  puts "ECO: clock net $net was over the limit at $slew ns"
}
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_OUTPUT_DB)
if {[llength $over_bound] > 0} {
  error "ECO: [llength $over_bound] pins remain over the $slew_bound ns bound"
}
