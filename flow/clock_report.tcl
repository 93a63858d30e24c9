# Clock arrival at every sink of the dec_clk and hclk trees, at the slow
# corner: insertion, skew over all sinks and the port registers' spread from
# their mean, each clock against the same tree targets and its own period.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted ($::env(SPEF_FILE))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set clocks {dec_clk hclk}
foreach clock $clocks {
  dict set failures $clock {}
}

proc fault {clock text} {
  dict lappend ::failures $clock $text
}

# SINKS
# Register clock pins of each clock, and for dec_clk the clock pins of every
# SRAM, which must hang on the decoder's tree.
foreach clock $clocks {
  dict set sinks $clock {}
}
foreach pin [get_pins -hierarchical * -filter "is_register_clock"] {
  foreach clock [lmap clock [get_property $pin clocks] {get_name $clock}] {
    if {[dict exists $sinks $clock]} {
      dict lappend sinks $clock $pin
    }
  }
}
# A port that the design never uses may have its clock tied low, but only
# with its select tied high, so that the port stays idle.
proc tie_level {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match *conb* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [expr {[[$driver getMTerm] getName] eq "HI" ? 1 : 0}]
}

foreach clock $clocks {
  dict set sram_pins $clock 0
  dict set idle_ports $clock 0
}
foreach inst [get_cells -hierarchical * -filter "ref_name == $::env(SRAM_MASTER)"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set port_name [get_property [get_property $pin liberty_port] name]
    if {![string match -nocase clk* $port_name]} {
      continue
    }
    if {[get_property $pin net] eq ""} {
      fault dec_clk "[get_full_name $pin] is not connected"
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set clock_tie [tie_level [$db_inst findITerm $port_name]]
    if {$clock_tie ne ""} {
      set select [$db_inst findITerm [string map {clk csb} $port_name]]
      if {$clock_tie == 0 && $select ne "NULL" && [tie_level $select] eq "1"} {
        dict incr idle_ports dec_clk
      } else {
        fault dec_clk "[get_full_name $pin] is tied while its port is not held idle"
      }
      continue
    }
    dict incr sram_pins dec_clk
    if {[lsearch -exact [dict get $sinks dec_clk] $pin] < 0} {
      dict lappend sinks dec_clk $pin
    }
  }
}

# PORT REGISTERS
# dec_clk: registers fed straight from a decoder input (dmd_*, fs_*), or
# feeding a decoder output, through the port buffers only.
proc registers_on {net direction depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set toward [expr {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {!$toward} {
      continue
    }
    if {[$master isSequential]} {
      lappend found [$inst getName]
    } elseif {$depth > 0 && [regexp {__(buf|inv|clkbuf|clkinv|dlygate[0-9a-z]*|dlymetal[0-9a-z]*)_} [$master getName]]} {
      foreach next [$inst getITerms] {
        set next_net [$next getNet]
        set onward [expr {$direction eq "in" ? [$next isOutputSignal] : [$next isInputSignal]}]
        if {$onward && $next_net ne "NULL"} {
          lappend found {*}[registers_on $next_net $direction [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set decoder_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(dmd_|fs_)} $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  lappend decoder_registers {*}[registers_on [$bterm getNet] $direction 8]
}
dict set port_pins dec_clk {}
foreach name [lsort -unique $decoder_registers] {
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin ne ""} {
    dict lappend port_pins dec_clk $clock_pin
  }
}

# hclk: the AHB-Lite budgets count from the mean hclk arrival at the
# registers on the ports' timed paths ('signoff help timing'), so the port
# registers are those that capture a path from hsel, haddr, htrans, hwrite,
# hsize, hburst, hprot, hmastlock, hwdata or hready, or launch one to hrdata,
# hreadyout, hresp or irq, through any logic (the timer's fan-out and fan-in,
# which stop at register pins): the address-phase registers, hreadyout, the
# fields written from hwdata and the output flops. Clock gates, macros and
# antenna diodes are no registers. hresetn is left out, since it reaches the
# reset pin of nearly every hclk register, as are the idle scan ports.
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set bus_pins [concat [get_fanout -from $bus_inputs -endpoints_only] [get_fanin -to $bus_outputs -startpoints_only]]
set bus_registers {}
foreach pin $bus_pins {
  if {[get_property $pin is_port]} {
    continue
  }
  set inst [get_property $pin instance]
  if {[get_property $inst is_macro]} {
    continue
  }
  foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock"] {
    dict set bus_registers [get_full_name $clock_pin] $clock_pin
  }
}
dict set port_pins hclk {}
dict for {name clock_pin} $bus_registers {
  set on [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  if {[llength $on] && "hclk" ni $on} {
    fault hclk "$name is on an AHB port path but clocked by [join $on {, }]"
    continue
  }
  dict lappend port_pins hclk $clock_pin
}

# ARRIVALS
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || $time > 1e10 || $time < -1e10} {
    return ""
  }
  return $time
}

proc measure {clock parasitics} {
  if {$clock in [lmap defined [all_clocks] {get_name $defined}]} {
    set period [get_property [get_clocks $clock] period]
  } else {
    fault $clock "not defined in the SDC"
    set period 0
  }
  set port_limit [expr {0.02 * $period}]

  set arrivals {}
  foreach pin [dict get $::sinks $clock] {
    set time [arrival $pin]
    if {$time eq ""} {
      fault $clock "[get_full_name $pin] has no clock arrival"
      continue
    }
    lappend arrivals [list $time [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  if {[llength $arrivals]} {
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    if {$latest > $::insertion_limit} {
      fault $clock "insertion [format %.3f $latest] ns over $::insertion_limit ns"
    }
    if {$skew > $::skew_limit} {
      fault $clock "skew [format %.3f $skew] ns over $::skew_limit ns"
    }
  } else {
    fault $clock "no sink found"
    lassign {0 - 0 - 0} earliest earliest_pin latest latest_pin skew
  }

  set port_arrivals {}
  foreach pin [dict get $::port_pins $clock] {
    set time [arrival $pin]
    if {$time eq ""} {
      fault $clock "port register [get_full_name $pin] has no clock arrival"
      continue
    }
    lappend port_arrivals [list $time [get_full_name $pin]]
  }
  set port_count [llength $port_arrivals]
  if {$port_count == 0} {
    fault $clock "no port register found"
    lassign {0 0 -} port_mean port_spread port_pin
  } else {
    set port_mean [expr {[tcl::mathop::+ {*}[lmap entry $port_arrivals {lindex $entry 0}]] / $port_count}]
    set offsets [lsort -real -index 0 [lmap entry $port_arrivals {
      list [expr {abs([lindex $entry 0] - $port_mean)}] [lindex $entry 1]
    }]]
    lassign [lindex $offsets end] port_spread port_pin
    if {$port_spread > $port_limit} {
      fault $clock "port registers spread [format %.3f $port_spread] ns from their mean, over [format %.3f $port_limit] ns, at $port_pin"
    }
  }

  puts "clock tree of $clock at the slow corner, $parasitics"
  puts [format "  %-34s %s" "sinks" "[llength $arrivals] ([dict get $::sram_pins $clock] SRAM clock pins, [dict get $::idle_ports $clock] idle SRAM ports tied off)"]
  puts [format "  %-34s %.3f ns at %s" "earliest arrival" $earliest $earliest_pin]
  puts [format "  %-34s %.3f ns at %s (limit %.2f)" "insertion (latest arrival)" $latest $latest_pin $::insertion_limit]
  puts [format "  %-34s %.3f ns (limit %.2f)" "skew over all sinks" $skew $::skew_limit]
  puts [format "  %-34s %d, mean %.3f ns" "port registers" $port_count $port_mean]
  puts [format "  %-34s %.3f ns at %s (limit %.3f)" "largest port offset from the mean" $port_spread $port_pin $port_limit]
  foreach failure [dict get $::failures $clock] {
    puts "  fault: $clock: $failure"
  }
  set verdict [expr {[llength [dict get $::failures $clock]] ? "FAIL" : "PASS"}]
  puts "  $clock $verdict"
  return $verdict
}

# RESULT
set verdicts [lmap clock $clocks {measure $clock $parasitics}]
if {"FAIL" in $verdicts} {
  puts "CLOCK TREE FAIL"
  exit 1
}
puts "CLOCK TREE PASS"
