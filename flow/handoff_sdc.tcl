# Port budgets in the project's constraints count from the mean clock arrival
# at the port registers, through the sign-off helper's reference pins. The
# hand-off copy gives each such delay as a plain figure for one corner, so
# that any timer reads it without the helper.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design kanab_fec
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::env(SIGNOFF_CORNER) $::env(CORNER)
cd $::env(PROJECT_ROOT)
source $::env(MODE_SDC)

# SLACK WITH THE PROJECT'S CONSTRAINTS
source $::env(SLACK_SCRIPT)
write_slack_figures $::env(SLACK_OUT)

# RESOLVED CONSTRAINTS
set written $::env(SDC_OUT).written
write_sdc -no_timestamp -digits 6 $written
set source [open $written]
set lines [split [read $source] \n]
close $source
file delete $written

set resolved {}
set count 0
foreach line $lines {
  if {![regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $line -> command delay before pin after]} {
    lappend resolved $line
    continue
  }
  set words "$before $after"
  set max [regexp {(^| )-max( |$)} $words]
  set min [regexp {(^| )-min( |$)} $words]
  if {$max && !$min} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
  } elseif {$min && !$max} {
    set arrival [get_property [get_pins $pin] arrival_min_rise]
  } else {
    error "handoff_sdc: a delay with a reference pin names neither or both of -min and -max: $line"
  }
  if {$arrival eq "" || [string is double -strict $arrival] == 0} {
    error "handoff_sdc: no clock arrival at $pin"
  }

  # An input's launch and an output's capture both move with the arrival.
  if {$command eq "set_input_delay"} {
    set delay [format %.6f [expr {$delay + $arrival}]]
  } else {
    set delay [format %.6f [expr {$delay - $arrival}]]
  }
  lappend resolved "$command $delay $before $after"
  incr count
}
if {$count == 0} {
  error "handoff_sdc: no port delay with a reference pin in $::env(MODE_SDC)"
}

set sdc [open $::env(SDC_OUT) w]
puts $sdc "# Written by flow/handoff_sdc.tcl from constraints/[file tail $::env(MODE_SDC)] for corner $::env(CORNER)."
puts $sdc "# $count port delays count from the clock port. Each carries the clock arrival"
puts $sdc "# at the port register nearest the mean arrival of this layout, early for -min"
puts $sdc "# and late for -max, which the project's constraints take from that register."
puts $sdc [join $resolved \n]
close $sdc
puts "handoff_sdc: $::env(SDC_OUT), $count port delays resolved"
