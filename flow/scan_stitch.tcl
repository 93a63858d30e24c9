# CHAIN PLAN
# Chains are numbered in this order, so the constraints can time chains 0 to
# 14 on dec_clk and chain 15 on hclk.
set chain_plan {dec_clk 15 hclk 1}

set ::block [ord::get_db_block]

# NET QUERIES
proc cell_property {master property} {
  get_property [lindex [get_lib_cells */[$master getName]] 0] $property
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

proc input_nets {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else { continue }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A clock net leads back through buffers, inverters and clock gates to its
# port. An inverter on the way gives a domain of its own, since a chain must
# not mix edges.
proc clock_domain {net} {
  if {[dict exists $::clock_of_net $net]} {
    return [dict get $::clock_of_net $net]
  }
  set domain ""
  foreach bterm [$net getBTerms] {
    set domain [$bterm getName]
  }
  if {$domain eq ""} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[cell_property $master is_clock_gate]} {
      set domain [clock_domain [[$inst findITerm CLK] getNet]]
    } elseif {[cell_property $master is_buffer] || [cell_property $master is_inverter]} {
      set domain [clock_domain [lindex [input_nets $inst] 0]]
      if {[cell_property $master is_inverter]} {
        set domain [expr {[string match *:inverted $domain] ? [string range $domain 0 end-9] : "$domain:inverted"}]
      }
    } else {
      error "scan: clock net [$net getName] comes from [$inst getName], which is no buffer or clock gate"
    }
  }
  dict set ::clock_of_net $net $domain
  return $domain
}

# The source of a data net through buffers: a register, a tie cell or a port.
proc data_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![cell_property $master is_buffer]} {
      return $inst
    }
    set net [lindex [input_nets $inst] 0]
  }
  return none
}

# SCAN FLOPS AND DOMAINS
set ::clock_of_net [dict create]
set flops {}
set domain_of [dict create]
foreach register [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} {
    continue
  }
  lappend flops $inst
  dict set domain_of $inst [clock_domain [[$inst findITerm CLK] getNet]]
}
puts "scan: [llength $flops] scan registers"

# SYNCHRONIZER STAGES
# A first stage takes a tie or another domain's register at D and feeds only
# the D pin of one register of its own domain. It is stitched right ahead of
# that next stage, so in shift its output still feeds that stage alone and a
# chain never ends on it.
set ::next_stage [dict create]
foreach inst $flops {
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL" || [llength [$q getBTerms]] > 0} {
    continue
  }
  set loads [lmap iterm [$q getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set stage [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain_of $stage]
      || [dict get $domain_of $stage] ne [dict get $domain_of $inst]} {
    continue
  }
  set source [data_source [[$inst findITerm D] getNet]]
  if {$source eq "none" || $source eq "port"} {
    continue
  }
  if {[dict exists $domain_of $source]} {
    if {[dict get $domain_of $source] eq [dict get $domain_of $inst]} {
      continue
    }
  } elseif {[llength [input_nets $source]] > 0} {
    continue
  }
  dict set ::next_stage $inst $stage
  puts "scan: synchronizer stage [$inst getName] -> [$stage getName]"
}

# ITEMS
# An item is a register, or a synchronizer's stages in order, and is placed
# at its last register.
set ::later_stage [dict create]
dict for {first stage} $::next_stage {
  dict set ::later_stage $stage 1
}
set items [dict create]
foreach inst $flops {
  if {[dict exists $::later_stage $inst]} {
    continue
  }
  set members [list $inst]
  while {[dict exists $::next_stage [lindex $members end]]} {
    lappend members [dict get $::next_stage [lindex $members end]]
  }
  lassign [center [lindex $members end]] x y
  dict lappend items [dict get $domain_of $inst] [list $x $y $members]
}

# CHAINS
# Each domain is cut into vertical strips of equal register count, one per
# chain, west to east. A strip is walked up and down in an even number of
# columns, so its chain starts and ends at the south edge, where the scan
# pins are. The column width balances the zigzag across a column against
# the jump between rows, for the strip's own density.
set found [lsort [dict keys $items]]
set planned [lsort [dict keys $chain_plan]]
if {$found ne $planned} {
  error "scan: registers are clocked from {$found}, the chain plan has {$planned}"
}

set chains {}
dict for {domain count} $chain_plan {
  set sorted [lsort -real -index 0 [dict get $items $domain]]
  set total 0
  foreach item $sorted {
    incr total [llength [lindex $item 2]]
  }

  set strip {}
  set done 0
  set strip_index 0
  foreach item $sorted {
    lappend strip $item
    incr done [llength [lindex $item 2]]
    if {$done >= $total * ($strip_index + 1) / $count} {
      lappend chains [list $domain $strip]
      set strip {}
      incr strip_index
    }
  }
}

proc walk_strip {strip} {
  set registers 0
  set xs {}
  set ys {}
  foreach item $strip {
    incr registers [llength [lindex $item 2]]
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set column_width [expr {sqrt(3.0 * $width * $height / $registers)}]
  set columns [expr {max(2, 2 * round($width / $column_width / 2.0))}]

  set order {}
  set column {}
  set done 0
  set column_index 0
  foreach item $strip {
    lappend column $item
    incr done [llength [lindex $item 2]]
    if {$done >= $registers * ($column_index + 1) / $columns || $item eq [lindex $strip end]} {
      set direction [expr {$column_index % 2 ? "-decreasing" : "-increasing"}]
      foreach step [lsort -real $direction -index 1 $column] {
        lappend order {*}[lindex $step 2]
      }
      set column {}
      incr column_index
    }
  }
  return $order
}

# CHAIN ENDS
# Each chain ends on a register with an asynchronous reset that drives no
# port, so scan_out is known from reset on in functional mode. The nearest
# such register to the walk's end is moved there. A strip without one takes
# the nearest from another chain of its domain.
proc reset_ends {order} {
  lmap inst $order {
    set master [$inst getMaster]
    set q [[$inst findITerm Q] getNet]
    if {([$master findMTerm RESET_B] eq "NULL" && [$master findMTerm SET_B] eq "NULL")
        || [dict exists $::next_stage $inst] || [dict exists $::later_stage $inst]
        || ($q ne "NULL" && [llength [$q getBTerms]] > 0)} {
      continue
    }
    set inst
  }
}

proc nearest {candidates inst} {
  lassign [center $inst] end_x end_y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign [center $candidate] x y
    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set orders {}
foreach entry $chains {
  lappend orders [walk_strip [lindex $entry 1]]
}
for {set chain 0} {$chain < [llength $orders]} {incr chain} {
  set order [lindex $orders $chain]
  set end [nearest [reset_ends $order] [lindex $order end]]
  if {$end eq ""} {
    set domain [lindex $chains $chain 0]
    set spare {}
    for {set other 0} {$other < [llength $orders]} {incr other} {
      set ends [reset_ends [lindex $orders $other]]
      if {$other < $chain} {
        set ends [lrange $ends 0 end-1]
      }
      if {$other != $chain && [lindex $chains $other 0] eq $domain && [llength $ends] > 1} {
        lappend spare {*}$ends
      }
    }
    set end [nearest $spare [lindex $order end]]
    if {$end eq ""} {
      error "scan: no register with a reset is left to end chain $chain"
    }
    for {set other 0} {$other < [llength $orders]} {incr other} {
      set position [lsearch -exact [lindex $orders $other] $end]
      if {$position >= 0} {
        lset orders $other [lreplace [lindex $orders $other] $position $position]
      }
    }
    puts "scan: chain $chain takes [$end getName] from another chain as its last register"
  } else {
    set position [lsearch -exact $order $end]
    lset orders $chain [lreplace $order $position $position]
  }
  lset orders $chain [concat [lindex $orders $chain] [list $end]]
}

# STITCHING
proc remove_unused {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [net_has_loads $net]} {
      return
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  set outputs [lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else { continue }
  }]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    if {![net_has_loads $net]} {
      set driver [net_driver $net]
      if {$driver ne "NULL"} {
        remove_unused [$driver getInst]
      }
    }
  }
}

proc output_net {inst name} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $::block $name]
  }
  $q getNet
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-5s  %-8s  %6s  %-9s  %s  %s" chain domain length wire_um first last]
set summary [dict create]
set chain 0
foreach entry $chains order $orders {
  set domain [lindex $entry 0]

  set scan_in [$::block findBTerm "scan_in\[$chain\]"]
  set scan_out [$::block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: chain $chain has no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set from [$scan_in getNet]
  if {$from eq "NULL"} {
    set from [odb::dbNet_create $::block "scan_in\[$chain\]"]
    $scan_in connect $from
  }

  set wire 0
  set previous ""
  set position 0
  foreach inst $order {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $from
    if {$previous ne ""} {
      lassign [center $previous] x0 y0
      lassign [center $inst] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set from [output_net $inst scan_chain_${chain}_$position]
    set previous $inst
    incr position
  }

  # The RTL ties scan_out low. That driver goes, and the port takes the last
  # register's output net.
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    set driver [net_driver $old]
    if {$driver ne "NULL"} {
      remove_unused [$driver getInst]
    } elseif {![net_has_loads $old]} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $from

  set wire_um [expr {$wire / double([$::block getDbUnitsPerMicron])}]
  puts $report [format "%-5d  %-8s  %6d  %9.0f  %s  %s" $chain $domain [llength $order] $wire_um \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  dict lappend summary $domain [llength $order]
  incr chain
}
close $report

# TIE
# Every SCD now has its chain, so the tie net must be empty.
set tie [$::block findNet scan_data_tie]
if {$tie ne "NULL"} {
  set left [lmap iterm [$tie getITerms] {
    if {[$iterm isInputSignal]} { [$iterm getInst] getName } else { continue }
  }]
  if {[llength $left] > 0} {
    error "scan: [llength $left] registers are on no chain, first [lindex $left 0]"
  }
  remove_unused [[net_driver $tie] getInst]
}

# SCAN ENABLE TREE
# scan_en reaches every SCE pin through a tree built by location: the pins
# are cut along the longer side into groups of at most the level's fanout,
# and each group gets a buffer at its center. The tree cells are kept from
# repair, which otherwise tore the tree down and grew chains of buffers 45
# cells deep. The last fanout and cell of each list serve every higher level.
set tree_fanouts {24 8}
set tree_cells {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16}

proc split_group {sinks groups} {
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set first_groups [expr {$groups / 2}]
  set cut [expr {[llength $sorted] * $first_groups / $groups}]
  concat [split_group [lrange $sorted 0 $cut-1] $first_groups] \
    [split_group [lrange $sorted $cut end] [expr {$groups - $first_groups}]]
}

set enable_net [[$::block findBTerm scan_en] getNet]
set sinks [lmap iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  concat [center [$iterm getInst]] [list $iterm]
}]
set level 0
set tree {}
while {[llength $sinks] > [lindex $tree_fanouts [expr {min($level, [llength $tree_fanouts] - 1)}]]} {
  set fanout [lindex $tree_fanouts [expr {min($level, [llength $tree_fanouts] - 1)}]]
  set master [[ord::get_db] findMaster [lindex $tree_cells [expr {min($level, [llength $tree_cells] - 1)}]]]
  set next {}
  set index 0
  foreach group [split_group $sinks [expr {([llength $sinks] + $fanout - 1) / $fanout}]] {
    set buffer [odb::dbInst_create $::block $master scan_en_buffer_${level}_$index]
    set net [odb::dbNet_create $::block scan_en_${level}_$index]
    set x 0
    set y 0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 0]}]
      set y [expr {$y + [lindex $sink 1]}]
    }
    set x [expr {round($x / double([llength $group]))}]
    set y [expr {round($y / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    set input [$buffer findITerm A]
    $input connect $enable_net
    lappend tree $buffer
    lappend next [list $x $y $input]
    incr index
  }
  set sinks $next
  incr level
}
foreach buffer $tree {
  $buffer setDoNotTouch 1
}
puts "scan: scan_en tree of [llength $tree] buffers in $level levels"

set parts {}
dict for {domain lengths} $summary {
  lappend parts "$domain [llength $lengths] x [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
puts "scan: $chain chains stitched, [join $parts {, }], [llength $flops] registers; $::env(REPORTS_DIR)/scan_chains.rpt"
