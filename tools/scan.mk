# SETTINGS
SCAN_DIR = $(BUILD_DIR)/kanab_fec/scan
SCAN_NETLIST = $(SCAN_DIR)/6_final.v
SCAN_ENABLE_REPORT = $(SCAN_DIR)/scan_enable.rpt
CHAIN_REPORT = $(FLOW_REPORTS)/scan_chains.rpt
CELL_MODELS = $(SKY130_CELLS)/verilog
NETLIST_SIM = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps -nospecify \
  $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
  $(KANAB_ROOT)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
RTL_SIM = $(POPPY) sim --timescale 1ns/1ps $(SKY130_RTL) $(wildcard $(KANAB_ROOT)/tb/models/*.sv)

# PLACED NETLIST AND SCAN ENABLE TREE
$(SCAN_NETLIST): $(FLOW_RESULTS)/6_final.odb $(KANAB_ROOT)/tools/scan_shift.tcl
	mkdir -p $(@D)
	LIB_FILES="$(SKY130_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" \
	DB_FILE=$< SDC_FILE=$(FLOW_RESULTS)/6_final.sdc PLATFORM_DIR=$(SKY130_PLATFORM) \
	NETLIST_FILE=$@.new REPORT_FILE=$(SCAN_ENABLE_REPORT) \
	$(LAYPNR) -exit $(KANAB_ROOT)/tools/scan_shift.tcl > $(SCAN_DIR)/scan_shift_tcl.log 2>&1 || \
	  { tail -20 $(SCAN_DIR)/scan_shift_tcl.log; exit 1; }
	mv $@.new $@
	cat $(SCAN_ENABLE_REPORT)

# The chain lengths come from the stitching step's own report.
chain_lengths = $$(awk 'NR > 1 { printf "+chain_length_%d=%d ", $$1, $$3 }' $(CHAIN_REPORT))

.PHONY: scan-netlist scan-shift scan-shift-bad reset-x reset-x-bad
scan-netlist: finish
	$(MAKE) --no-print-directory -f $(abspath $(firstword $(MAKEFILE_LIST))) BUILD_DIR=$(BUILD_DIR) $(SCAN_NETLIST)

# SCAN SHIFT
scan-shift: scan-netlist
	test -s $(CHAIN_REPORT) || { echo "no chain report $(CHAIN_REPORT)"; exit 1; }
	cd $(SCAN_DIR) && $(NETLIST_SIM) $(SCAN_NETLIST) $(KANAB_ROOT)/tools/scan_shift.sv --top scan_shift_tb \
	  $(chain_lengths) > scan_shift.log 2>&1 || { grep -v warning scan_shift.log | tail -24; exit 1; }
	grep -v warning $(SCAN_DIR)/scan_shift.log | sed -n '/^chain/,/^SCAN SHIFT/p'

# The SCD pin of the thousandth scan register in the netlist is tied low, and
# the simulation must fail on that chain.
scan-shift-bad: scan-netlist
	perl -pe 'if (/\.SCD\(/ && ++$$count == 1000) { s/\.SCD\([^)]*\)/.SCD(1'"'"'b0)/ }' \
	  $(SCAN_NETLIST) > $(SCAN_DIR)/6_final_cut.v
	if cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/6_final_cut.v; then echo "no SCD pin cut"; exit 1; fi
	cd $(SCAN_DIR) && ! $(NETLIST_SIM) $(SCAN_DIR)/6_final_cut.v $(KANAB_ROOT)/tools/scan_shift.sv \
	  --top scan_shift_tb $(chain_lengths) > scan_shift_bad.log 2>&1
	grep -h "FAIL" $(SCAN_DIR)/scan_shift_bad.log
	@echo "scan-shift-bad: the simulation failed on its bad input, as it must"

# RESET X
reset-x: scan-netlist
	mkdir -p $(SCAN_DIR)
	cd $(SCAN_DIR) && $(RTL_SIM) $(KANAB_ROOT)/tools/reset_x.sv --top reset_x_tb > reset_x_rtl.log 2>&1 || \
	  { grep -v warning reset_x_rtl.log | tail -12; exit 1; }
	grep -v warning $(SCAN_DIR)/reset_x_rtl.log | sed -n '/^domain/,/^RESET X/p'
	cd $(SCAN_DIR) && $(NETLIST_SIM) $(SCAN_NETLIST) $(KANAB_ROOT)/tools/reset_x.sv --top reset_x_tb \
	  > reset_x_netlist.log 2>&1 || { grep -v warning reset_x_netlist.log | tail -12; exit 1; }
	grep -v warning $(SCAN_DIR)/reset_x_netlist.log | sed -n '/^domain/,/^RESET X/p'

# The reset pin of the fs_valid register is tied high, and the simulation
# must fail on fs_valid.
reset-x-bad: scan-netlist
	perl -0pe 's/(\\u_packer\.fs_valid\$$\S*\s+\([^;]*?\.RESET_B\()[^)]*\)/$${1}1'"'"'b1)/s' \
	  $(SCAN_NETLIST) > $(SCAN_DIR)/6_final_no_reset.v
	if cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/6_final_no_reset.v; then echo "no reset pin cut"; exit 1; fi
	cd $(SCAN_DIR) && ! $(NETLIST_SIM) $(SCAN_DIR)/6_final_no_reset.v $(KANAB_ROOT)/tools/reset_x.sv \
	  --top reset_x_tb > reset_x_bad.log 2>&1
	grep -h "fs_valid x\|RESET X FAIL" $(SCAN_DIR)/reset_x_bad.log
	@echo "reset-x-bad: the simulation failed on its bad input, as it must"
