# DESIGN
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# NETLIST FOR THE SHIFT SIMULATION
write_verilog $::env(NETLIST_FILE)

# SCAN ENABLE TREE
# Walk from the port through buffers and inverters, level by level, to every
# SCE pin, and compare with the SCE pins that the layout holds.
set block [ord::get_db_block]
set level 0
set nets [list [[$block findBTerm scan_en] getNet]]
set reached [dict create]
set tree_cells [dict create]
set depth 0
set worst_slew 0.0
set worst_pin ""
set other_loads 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [lindex [get_lib_cells */[$master getName]] 0]
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        dict set reached [$inst getName] $level
        set depth [expr {max($depth, $level)}]
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==SCE"]
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin [get_full_name $pin]
        }
      } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        dict incr tree_cells [$master getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        incr other_loads
      }
    }
  }
  set nets $next
  incr level
}

set missing {}
set scan_pins 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL"} {
    continue
  }
  incr scan_pins
  if {![dict exists $reached [$inst getName]]} {
    lappend missing [$inst getName]
  }
}

set report [open $::env(REPORT_FILE) w]
set cells [join [lmap {name count} $tree_cells { list $count $name }] ", "]
foreach line [list \
    "SCE pins reached: [dict size $reached] of $scan_pins" \
    "tree cells: $cells" \
    "depth: $depth cells from the port to the deepest SCE pin" \
    "worst slew at an SCE pin: [format %.3f $worst_slew] ns at $worst_pin" \
    "other loads: $other_loads"] {
  puts $report $line
  puts "scan_en $line"
}
close $report
if {[llength $missing] > 0} {
  error "scan_en does not reach [llength $missing] SCE pins, first [lindex $missing 0]"
}
