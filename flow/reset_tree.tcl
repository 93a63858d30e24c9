# RESET TREES
# A net that reaches many asynchronous reset or set pins, directly or through
# buffers, is rebuilt as a buffer tree by location. Repair may buffer its
# nets but never take its cells away. Repair left to itself grew a chain of 28 buffers from the decoder
# reset synchronizer, 7.3 ns long.
set block [ord::get_db_block]
set reset_fanouts {16 8}
set reset_cell [[ord::get_db] findMaster $::env(RESET_TREE_CELL)]

proc tree_cell {inst} {
  if {[$inst isDoNotTouch]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {[regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
    return buffer
  }
  if {[regexp {__(inv|clkinv)_[0-9]+$} $master]} {
    return inverter
  }
  return ""
}

# Loads behind the buffers and inverters of a net, each with the parity of
# the inversions on its way, and the cells passed
proc reset_loads {net parity cells_name} {
  upvar $cells_name cells
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [tree_cell $inst]
    set output [expr {$kind eq "" ? "NULL" : [$inst findITerm [expr {$kind eq "buffer" ? "X" : "Y"}]]}]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend cells $inst
      lappend loads {*}[reset_loads [$output getNet] [expr {$kind eq "inverter" ? !$parity : $parity}] cells]
    } else {
      lappend loads [list $iterm $parity]
    }
  }
  return $loads
}

proc reset_groups {sinks groups} {
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set first [expr {$groups / 2}]
  set cut [expr {[llength $sorted] * $first / $groups}]
  concat [reset_groups [lrange $sorted 0 $cut-1] $first] \
    [reset_groups [lrange $sorted $cut end] [expr {$groups - $first}]]
}

# ROOTS
# A root is a net whose driver is no buffer or inverter, whose loads behind
# them all see the same polarity and hold more reset pins than the threshold.
set roots {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [tree_cell [$driver getInst]] ne ""} {
    continue
  }
  set cells {}
  set loads [reset_loads $net 0 cells]
  set parities [lsort -unique [lmap load $loads { lindex $load 1 }]]
  set count [llength [lsearch -all -regexp [lmap load $loads {[[lindex $load 0] getMTerm] getName}] {^(RESET_B|SET_B)$}]]
  if {$count > $::env(RESET_TREE_MIN_PINS) && [llength $parities] == 1} {
    lappend roots [list $net [lmap load $loads { lindex $load 0 }] $cells [lindex $parities 0]]
  }
}

# TREES
set built 0
foreach root $roots {
  lassign $root root_net loads buffers inverted
  foreach buffer [lsort -unique $buffers] {
    foreach iterm [$buffer getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
  }
  set sinks {}
  foreach iterm $loads {
    $iterm disconnect
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $x $y $iterm]
  }
  set level 0
  set tree {}
  while {[llength $sinks] > [lindex $reset_fanouts [expr {min($level, [llength $reset_fanouts] - 1)}]]} {
    set fanout [lindex $reset_fanouts [expr {min($level, [llength $reset_fanouts] - 1)}]]
    set next {}
    set index 0
    foreach group [reset_groups $sinks [expr {([llength $sinks] + $fanout - 1) / $fanout}]] {
      set buffer [odb::dbInst_create $block $reset_cell reset_tree_${built}_${level}_$index]
      set net [odb::dbNet_create $block reset_net_${built}_${level}_$index]
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      foreach sink $group {
        [lindex $sink 2] connect $net
      }
      lappend tree $buffer $net
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    set sinks $next
    incr level
  }
  # An odd number of inversions on the old way is kept as one inverter at
  # the root.
  if {$inverted} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RESET_TREE_INVERTER)] reset_tree_${built}_root]
    set net [odb::dbNet_create $block reset_net_${built}_root]
    lassign [[[$root_net getFirstOutput] getInst] getLocation] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm Y] connect $net
    [$inverter findITerm A] connect $root_net
    lappend tree $inverter $net
    set root_net $net
  }
  foreach sink $sinks {
    [lindex $sink 2] connect $root_net
  }
  foreach object $tree {
    if {[$object getObjectType] eq "dbInst"} {
      $object setDoNotTouch 1
    }
  }
  puts "reset_tree: [[lindex $root 0] getName] reaches [llength $loads] loads through $level levels, [llength [lsort -unique $buffers]] buffers and inverters replaced"
  incr built
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "reset_tree: $built reset nets rebuilt"
