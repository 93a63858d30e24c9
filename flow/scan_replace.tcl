# SCAN TWINS
# Every edge-triggered register of the kit gets the cell of the same name
# with an "s" in front (dfxtp to sdfxtp, edfxtp to sedfxtp), which has the
# same pins plus SCD and SCE. Macros and clock gates are left as they are.
set block [ord::get_db_block]
set db [ord::get_db]

set twins [dict create]
set flops {}
foreach register [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm SCE] ne "NULL"} {
    continue
  }
  if {[get_property [lindex [get_lib_cells */[$master getName]] 0] is_clock_gate]} {
    continue
  }
  lappend flops $inst
  dict set twins [$master getName] {}
}

dict for {name unused} $twins {
  if {![regexp {^(sky130_fd_sc_hd__)(\w+)$} $name -> prefix base]} {
    error "scan: $name is not a sky130_fd_sc_hd register"
  }
  set twin [$db findMaster ${prefix}s$base]
  if {$twin eq "NULL"} {
    error "scan: register $name has no scan twin in the library"
  }
  set wanted {SCD SCE}
  foreach mterm [[$db findMaster $name] getMTerms] {
    lappend wanted [$mterm getName]
  }
  set have [lmap mterm [$twin getMTerms] { $mterm getName }]
  if {[lsort $wanted] ne [lsort $have]} {
    error "scan: [$twin getName] has pins {$have}, wanted {$wanted}"
  }
  dict set twins $name $twin
}

# SHARED NETS
# SCD stays on one tie-low net until the chains are stitched after global
# placement, which then removes the tie cell.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set scan_tie [odb::dbNet_create $block scan_data_tie]
set tie_cell [odb::dbInst_create $block $tie_master scan_data_tie_cell]
[$tie_cell findITerm $tie_pin] connect $scan_tie

# SWAP
# The twin has more pins than the cell, so each register is made anew under
# its own name, with its place and its connections.
set swapped [dict create]
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [dict get $twins $master_name] $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation $x $y
  $scan_flop setPlacementStatus $status
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect $scan_tie
  dict incr swapped $master_name
}

dict for {name count} $swapped {
  puts "scan: $count $name -> [[dict get $twins $name] getName]"
}
puts "scan: [llength $flops] registers replaced by their scan twins"
