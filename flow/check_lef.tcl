# Read the hand-off abstract into a fresh database and hold it to the routed
# layout's outline and ports.
read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)

set results {}
proc result {passed text} {
  lappend ::results [list $passed $text]
}

set master [[ord::get_db] findMaster kanab_fec]
if {$master eq "NULL"} {
  puts "FAIL lef: no macro kanab_fec in $::env(BLOCK_LEF)"
  exit 1
}

# OUTLINE
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set die [split $::env(DIE_AREA)]
result [expr {$width == [lindex $die 2] && $height == [lindex $die 3]}] \
  "size $width x $height um, outline [lindex $die 2] x [lindex $die 3] um"
result [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"

# PINS
set source [open $::env(PORTS_FILE)]
set ports [lsort [split [string trim [read $source]] \n]]
close $source
set pins [lsort [lmap term [$master getMTerms] { $term getName }]]
result [expr {$pins eq $ports}] "[llength $pins] pins against [llength $ports] ports of the layout"

set misplaced {}
foreach term [$master getMTerms] {
  set layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  switch [$term getSigType] {
    POWER - GROUND {
      set allowed {met5}
    }
    default {
      set allowed {met2 met3}
    }
  }
  if {![llength $layers] || [llength [lmap layer $layers { if {$layer in $allowed} continue; set layer }]]} {
    lappend misplaced "[$term getName] ($layers)"
  }
}
result [expr {![llength $misplaced]}] "signal pins outside met2 and met3, or supplies outside met5: [llength $misplaced] [lrange $misplaced 0 4]"

set supplies [lmap term [$master getMTerms] { if {[$term getSigType] ni {POWER GROUND}} continue; list [$term getName] [$term getSigType] }]
result [expr {[llength $supplies] == 2}] "supply pins $supplies"

# OBSTRUCTIONS
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend blocked [$layer getName]
  }
}
set open {}
foreach layer {met1 met2 met3 met4} {
  if {$layer ni $blocked} {
    lappend open $layer
  }
}
result [expr {![llength $open] && "met5" ni $blocked}] "whole-outline obstructions on [lsort -unique $blocked]"

set failed 0
foreach entry $results {
  lassign $entry passed text
  puts "[expr {$passed ? "PASS" : "FAIL"}] lef: $text"
  incr failed [expr {!$passed}]
}
exit [expr {$failed ? 1 : 0}]
