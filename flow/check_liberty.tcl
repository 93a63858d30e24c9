# Read a hand-off timing view back and time the block as one cell of a small
# top, as the chip's timer will.
read_liberty $::env(LIB_FILE)

set results {}
proc result {passed text} {
  lappend ::results [list $passed $text]
}

set cells [get_lib_cells -quiet */kanab_fec]
if {[llength $cells] != 1} {
  puts "FAIL liberty: [llength $cells] cells named kanab_fec in $::env(LIB_FILE)"
  exit 1
}

# PORTS
set source [open $::env(PORTS_FILE)]
set ports [split [string trim [read $source]] \n]
close $source
set signals [lsort [lmap port $ports { if {$port in {VDD VSS}} continue; set port }]]
set names [lmap pin [get_lib_pins -of_objects $cells] { get_name $pin }]
set buses [lsort -unique [lmap name $names { if {![regexp {^(.+)\[\d+\]$} $name -> bus]} continue; set bus }]]
set pins [lsort [lmap name $names { if {$name in $buses} continue; set name }]]
result [expr {$pins eq $signals}] "[llength $pins] pins against [llength $signals] signal ports of the layout"

# SMALL TOP
# Every port of the block becomes a port of the top, bus by bus.
set widths [dict create]
foreach port $signals {
  if {[regexp {^(.+)\[(\d+)\]$} $port -> bus bit]} {
    dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
  } else {
    dict set widths $port 0
  }
}
set top $::env(WORK_DIR)/block_top.v
set verilog [open $top w]
puts $verilog "module block_top ([join [dict keys $widths] {, }]);"
foreach {name width} $widths {
  set pin [lindex [get_lib_pins -of_objects $cells] [lsearch -exact $names $name]]
  set direction [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
  puts $verilog "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $verilog "  kanab_fec u_block ([join [lmap name [dict keys $widths] { string cat ".$name" "($name)" }] {, }]);"
puts $verilog "endmodule"
close $verilog
read_verilog $top
result [link_design block_top] "the top links with the block as a cell"

# TIMING
create_clock -name dec_clk -period 10.0 [get_ports dec_clk]
create_clock -name hclk -period 25.0 [get_ports hclk]
set_propagated_clock [all_clocks]
set data_inputs [lmap port [all_inputs] { if {[get_name $port] in {dec_clk hclk}} continue; set port }]
foreach port $data_inputs {
  set_input_delay 0.0 -clock [expr {[string match h* [get_name $port]] ? "hclk" : "dec_clk"}] $port
}
foreach port [all_outputs] {
  set_output_delay 0.0 -clock [expr {[regexp {^(h|irq)} [get_name $port]] ? "hclk" : "dec_clk"}] $port
}

set checked 0
foreach port $data_inputs {
  if {[llength [find_timing_paths -from $port -path_delay max]]} {
    incr checked
  }
}
result [expr {$checked > 0}] "$checked of [llength $data_inputs] inputs reach a check inside the block"
set driven 0
foreach port [all_outputs] {
  if {[llength [find_timing_paths -to $port -path_delay max]]} {
    incr driven
  }
}
result [expr {$driven > 0}] "$driven of [llength [all_outputs]] outputs are driven from a block clock"
report_checks -path_delay max -group_path_count 1 -digits 3

set failed 0
foreach entry $results {
  lassign $entry passed text
  puts "[expr {$passed ? "PASS" : "FAIL"}] liberty [file tail $::env(LIB_FILE)]: $text"
  incr failed [expr {!$passed}]
}
exit [expr {$failed ? 1 : 0}]
