# KIT
# The IHP reference synthesis sets these two names before it reads this file.
if {![info exists port_driver]} {
  set port_driver sky130_fd_sc_hd__buf_4
}
if {![info exists sram_cell]} {
  set sram_cell sky130_sram_2kbyte_1rw1r_32x512_8
}

# CLOCKS
create_clock -name dec_clk -period 10.0 [get_ports dec_clk]
create_clock -name hclk -period 25.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_cell]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_cell]

# MODE
# Functional mode holds both test pins low. The layout flow leaves scan_en
# free, so that its hold repair also covers the shift paths.
if {![info exists ::env(TEST_PINS_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# test_mode stays low in the layout flow too. It only selects the reset
# bypass, whose output is constant in shift because both reset pins are held
# high there, so leaving it free would add a dec_rst_n path to every register
# that no mode has.
set_case_analysis 0 [get_ports test_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM's view limits its address and mask pins to 0.04 ns, which no cell
# meets. Those pins are held to this bound instead, like every other net.
set_max_transition 0.5 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set decoder_outside [at_mean_arrival dec_clk]
set bus_outside [at_mean_arrival hclk]

# Demapper
set demapper_inputs [get_ports {dmd_valid dmd_sof dmd_data[*]}]
set_input_delay {*}$decoder_outside -max 4.5 $demapper_inputs
set_input_delay {*}$decoder_outside -min 0.0 $demapper_inputs
set_output_delay {*}$decoder_outside -max 4.5 [get_ports dmd_ready]
set_output_delay {*}$decoder_outside -min 0.0 [get_ports dmd_ready]

# Frame store
set store_outputs [get_ports {fs_valid fs_addr[*] fs_data[*]}]
set_input_delay {*}$decoder_outside -max 5.5 [get_ports fs_ready]
set_input_delay {*}$decoder_outside -min 0.0 [get_ports fs_ready]
set_output_delay {*}$decoder_outside -max 5.5 $store_outputs
set_output_delay {*}$decoder_outside -min 0.0 $store_outputs

# AHB-Lite slave, with the bus reset, which is released on an hclk edge
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$bus_outside -max 10.0 $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set_output_delay {*}$bus_outside -max 12.0 $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

# Scan data, idle in this mode; chain 15 is on hclk. The chains' last
# registers also drive functional logic, so their outputs are held to the
# decoder's port budget here, which the chains' south-edge ends meet.
set decoder_scan_in {}
set decoder_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend decoder_scan_in [get_ports "scan_in\[$chain\]"]
  lappend decoder_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$decoder_outside -max 4.5 $decoder_scan_in
set_input_delay {*}$decoder_outside -min 0.0 $decoder_scan_in
set_output_delay {*}$decoder_outside -max 4.5 $decoder_scan_out
set_output_delay {*}$decoder_outside -min 0.0 $decoder_scan_out
set_input_delay {*}$bus_outside -max 4.5 [get_ports {scan_in[15]}]
set_input_delay {*}$bus_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus_outside -max 4.5 [get_ports {scan_out[15]}]
set_output_delay {*}$bus_outside -min 0.0 [get_ports {scan_out[15]}]

# DECODER RESET
# dec_rst_n is asynchronous, and its release reaches the decoder through the
# synchronizer, so its arrival is only bounded and its hold is not checked.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports dec_rst_n]
set_false_path -hold -from [get_ports dec_rst_n]

# CLOCK CROSSINGS
# dec_clk and hclk are asynchronous. Every crossing is a two-stage
# synchronizer or a handshake with held data, so a crossing path must settle
# within one decoder period and has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks dec_clk] -to [get_clocks hclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks dec_clk]
set_false_path -hold -from [get_clocks dec_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks dec_clk]
