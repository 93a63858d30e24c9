# RELEASE 1.2 ECO
# The patched copy under $(THRESHOLD_SRC) is synthesized for sky130 and IHP with
# the release's own rules, from the copied files in the released order.
THRESHOLD_SRC ?= $(BUILD_DIR)/eco/src
THRESHOLD_WORK = $(BUILD_DIR)/eco
THRESHOLD_SKY130_RTL = $(patsubst $(KANAB_ROOT)/%,$(THRESHOLD_SRC)/%,$(SKY130_RTL))
THRESHOLD_IHP_RTL = $(patsubst $(KANAB_ROOT)/%,$(THRESHOLD_SRC)/%,$(IHP_RTL))
THRESHOLD_SYNTH_NETLIST = $(THRESHOLD_WORK)/synth/kanab_fec.v
THRESHOLD_IHP_NETLIST = $(THRESHOLD_WORK)/synth-ihp/kanab_fec.v
THRESHOLD_SUBMAKE = $(MAKE) --no-print-directory -f $(KANAB_ROOT)/tools/tools.mk BUILD_DIR=$(BUILD_DIR)

.PHONY: eco-synth eco-synth-ihp
eco-synth: $(THRESHOLD_SRC)/design.json
	$(THRESHOLD_SUBMAKE) SKY130_RTL="$(THRESHOLD_SKY130_RTL)" SYNTH_DIR=$(THRESHOLD_WORK)/synth $(THRESHOLD_SYNTH_NETLIST)

eco-synth-ihp: $(THRESHOLD_SRC)/design.json
	$(THRESHOLD_SUBMAKE) IHP_RTL="$(THRESHOLD_IHP_RTL)" IHP_SYNTH_DIR=$(THRESHOLD_WORK)/synth-ihp $(THRESHOLD_IHP_NETLIST)

# ECO LAYOUT
# The threshold ECO runs on release 1.1's routed database and saves its own,
# the slew stage follows, and the flow's finish and GDS steps then run as the
# flow variant eco. The stage runs again only when the content of its start
# database or of a script changes.
include $(KANAB_ROOT)/flow/threshold_eco.mk
THRESHOLD_VARIANT = eco
THRESHOLD_RESULTS = $(FLOW_WORK)/results/sky130hd/kanab_fec/$(THRESHOLD_VARIANT)
THRESHOLD_REPORTS = $(FLOW_WORK)/reports/sky130hd/kanab_fec/$(THRESHOLD_VARIANT)
THRESHOLD_LOGS = $(FLOW_WORK)/logs/sky130hd/kanab_fec/$(THRESHOLD_VARIANT)
THRESHOLD_STAMP = $(THRESHOLD_RESULTS)/eco_layout.sha256
THRESHOLD_SCRIPTS = $(KANAB_ROOT)/flow/threshold_eco.tcl $(KANAB_ROOT)/flow/threshold_eco.mk $(KANAB_ROOT)/flow/eco.tcl $(KANAB_ROOT)/flow/eco.mk $(KANAB_ROOT)/tools/eco.mk
THRESHOLD_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(KANAB_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) BUILD_DIR=$(BUILD_DIR) \
	FLOW_VARIANT=$(THRESHOLD_VARIANT) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES)
THRESHOLD_LAYOUT_ENV = ECO_LIBS="$(SKY130_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" \
	ECO_FAST_LIBS="$(SKY130_CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)" \
	ECO_SDC=$(FLOW_RESULTS)/6_final.sdc RC_FILE=$(SKY130_PLATFORM)/setRC.tcl \
	RCX_RULES=$(SKY130_PLATFORM)/rcx_patterns.rules FILL_CELLS="$(ECO_FILL_CELLS)" \
	ECO_REPORT_DIR=$(THRESHOLD_REPORTS) ECO_ROUTED_SLEW=$(THRESHOLD_ROUTED_SLEW) ECO_CLOCK_ROUTED_SLEW=$(THRESHOLD_CLOCK_ROUTED_SLEW) NUM_CORES=$(NUM_CORES)

.PHONY: eco-layout
eco-layout: finish
	@if sha256sum --check --status $(THRESHOLD_STAMP) 2> /dev/null; then \
	  echo "eco-layout: start database and scripts unchanged, $(THRESHOLD_RESULTS)/6_final.odb stands"; \
	else \
	  rm -rf $(THRESHOLD_RESULTS) $(THRESHOLD_REPORTS) $(THRESHOLD_LOGS); \
	  mkdir -p $(THRESHOLD_RESULTS) $(THRESHOLD_REPORTS) $(THRESHOLD_LOGS); \
	  $(THRESHOLD_LAYOUT_ENV) ECO_START_DB=$(FLOW_RESULTS)/6_final.odb ECO_OUTPUT_DB=$(THRESHOLD_RESULTS)/5_5_threshold.odb \
	    ECO_CHAIN_REPORT_START=$(FLOW_REPORTS)/scan_chains.rpt ECO_CHAIN_REPORT=$(THRESHOLD_REPORTS)/scan_chains.rpt \
	    $(LAYPNR) -exit $(KANAB_ROOT)/flow/threshold_eco.tcl > $(THRESHOLD_LOGS)/5_5_threshold.log 2>&1 || \
	    { grep "^ECO\|ERROR\|Error" $(THRESHOLD_LOGS)/5_5_threshold.log | tail -20; exit 1; }; \
	  $(THRESHOLD_LAYOUT_ENV) ECO_INPUT_DB=$(THRESHOLD_RESULTS)/5_5_threshold.odb ECO_OUTPUT_DB=$(THRESHOLD_RESULTS)/5_6_slew.odb \
	    ECO_SLEW_LIMIT=$(THRESHOLD_SLEW_LIMIT) ECO_ROUNDS=$(ECO_ROUNDS) ECO_BUFFER=$(ECO_BUFFER) \
	    ECO_CLOCK_INVERTER=$(ECO_CLOCK_INVERTER) ECO_CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW_LIMIT) \
	    $(LAYPNR) -exit $(KANAB_ROOT)/flow/eco.tcl > $(THRESHOLD_LOGS)/5_6_slew.log 2>&1 || \
	    { grep "^ECO\|ERROR\|Error" $(THRESHOLD_LOGS)/5_6_slew.log | tail -20; exit 1; }; \
	  cp $(THRESHOLD_RESULTS)/5_6_slew.odb $(THRESHOLD_RESULTS)/5_route.odb; \
	  cp $(FLOW_RESULTS)/6_final.sdc $(THRESHOLD_RESULTS)/5_route.sdc; \
	  $(THRESHOLD_FLOW_MAKE) do-finish > $(THRESHOLD_LOGS)/finish.log 2>&1 || { tail -20 $(THRESHOLD_LOGS)/finish.log; exit 1; }; \
	  $(THRESHOLD_FLOW_MAKE) do-gds > $(THRESHOLD_LOGS)/gds.log 2>&1 || { tail -20 $(THRESHOLD_LOGS)/gds.log; exit 1; }; \
	  sha256sum $(FLOW_RESULTS)/6_final.odb $(THRESHOLD_SCRIPTS) > $(THRESHOLD_STAMP); \
	fi
	@grep "^ECO" $(THRESHOLD_LOGS)/5_5_threshold.log $(THRESHOLD_LOGS)/5_6_slew.log

# ECO FROZEN TABLE
# The removed cells and the fillers that the new cells replaced, from the two
# final DEFs, stand in signoff/kanab_fec_eco_frozen.toml.
.PHONY: eco-frozen
eco-frozen: eco-layout
	python3 $(KANAB_ROOT)/flow/frozen_except.py --start $(FLOW_RESULTS)/6_final.def --final $(THRESHOLD_RESULTS)/6_final.def \
	  --cells $(THRESHOLD_REPORTS)/threshold_eco_cells.rpt \
	  --start-config build/kanab_fec/flow/results/sky130hd/kanab_fec/base/6_final.def \
	  -o $(KANAB_ROOT)/signoff/kanab_fec_eco_frozen.toml

# ECO OWN CHECKS
# The clock, floorplan, scan shift, four-state reset and port result checks of
# release 1.1, on the ECO's layout, netlist and patched sources.
THRESHOLD_SCAN_DIR = $(THRESHOLD_WORK)/scan
THRESHOLD_CHAIN_REPORT = $(THRESHOLD_REPORTS)/scan_chains.rpt
threshold_chain_lengths = $$(awk 'NR > 1 { printf "+chain_length_%d=%d ", $$1, $$3 }' $(THRESHOLD_CHAIN_REPORT))
THRESHOLD_RTL_SIM = $(POPPY) sim --timescale 1ns/1ps $(THRESHOLD_SKY130_RTL) $(wildcard $(KANAB_ROOT)/tb/models/*.sv)
THRESHOLD_PORT_DIR = $(THRESHOLD_WORK)/port

.PHONY: eco-own-checks eco-clock-check eco-check-floorplan eco-scan-shift eco-reset-x eco-port-result
eco-own-checks: eco-layout
	status=0; \
	for target in eco-clock-check eco-check-floorplan eco-scan-shift eco-reset-x eco-port-result; do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; status=1; }; \
	done; exit $$status

eco-clock-check: eco-layout
	$(CLOCK_CHECK_ENV) SDC_FILE=$(THRESHOLD_RESULTS)/6_final.sdc DB_FILE=$(THRESHOLD_RESULTS)/6_final.odb SPEF_FILE=$(THRESHOLD_RESULTS)/6_final.spef \
	$(LAYPNR) -exit $(KANAB_ROOT)/flow/clock_report.tcl > $(THRESHOLD_REPORTS)/clock_check.log 2>&1; \
	status=$$?; grep -v '^\[INFO' $(THRESHOLD_REPORTS)/clock_check.log | sed -n '/^clock tree/,$$p'; exit $$status

eco-check-floorplan: eco-layout place-def
	python3 $(KANAB_ROOT)/flow/check_floorplan.py --config $(KANAB_ROOT)/flow/config.mk \
	  $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) --start $(FLOORPLAN_DEF) --placed $(THRESHOLD_RESULTS)/6_final.def \
	  --chains $(THRESHOLD_CHAIN_REPORT)

$(THRESHOLD_SCAN_DIR)/6_final.v: $(THRESHOLD_RESULTS)/6_final.odb $(KANAB_ROOT)/tools/scan_shift.tcl
	$(THRESHOLD_SUBMAKE) FLOW_RESULTS=$(THRESHOLD_RESULTS) SCAN_DIR=$(THRESHOLD_SCAN_DIR) $@

eco-scan-shift: eco-layout $(THRESHOLD_SCAN_DIR)/6_final.v
	test -s $(THRESHOLD_CHAIN_REPORT) || { echo "no chain report $(THRESHOLD_CHAIN_REPORT)"; exit 1; }
	cd $(THRESHOLD_SCAN_DIR) && $(NETLIST_SIM) 6_final.v $(KANAB_ROOT)/tools/scan_shift.sv --top scan_shift_tb \
	  $(threshold_chain_lengths) > scan_shift.log 2>&1 || { grep -v warning scan_shift.log | tail -24; exit 1; }
	grep -v warning $(THRESHOLD_SCAN_DIR)/scan_shift.log | sed -n '/^chain/,/^SCAN SHIFT/p'

eco-reset-x: eco-layout $(THRESHOLD_SCAN_DIR)/6_final.v eco-source
	cd $(THRESHOLD_SCAN_DIR) && $(THRESHOLD_RTL_SIM) $(KANAB_ROOT)/tools/reset_x.sv --top reset_x_tb > reset_x_rtl.log 2>&1 || \
	  { grep -v warning reset_x_rtl.log | tail -12; exit 1; }
	grep -v warning $(THRESHOLD_SCAN_DIR)/reset_x_rtl.log | sed -n '/^domain/,/^RESET X/p'
	cd $(THRESHOLD_SCAN_DIR) && $(NETLIST_SIM) 6_final.v $(KANAB_ROOT)/tools/reset_x.sv --top reset_x_tb \
	  > reset_x_netlist.log 2>&1 || { grep -v warning reset_x_netlist.log | tail -12; exit 1; }
	grep -v warning $(THRESHOLD_SCAN_DIR)/reset_x_netlist.log | sed -n '/^domain/,/^RESET X/p'

# The IHP reference comes from the patched RTL, and the sky130 side is the
# ECO's final netlist, scan chains included, with the patched bench.
THRESHOLD_PORT_RESULT = python3 $(KANAB_ROOT)/tools/port_result.py --root $(KANAB_ROOT) --design $(THRESHOLD_SRC)/design.json \
	--out $(THRESHOLD_PORT_DIR) --poppy $(POPPY) --jobs $(PORT_JOBS) --threads $(PORT_THREADS) \
	--sky130 $(THRESHOLD_RESULTS)/6_final.v --sky130-cells $(SKY130_CELLS)/verilog \
	--sky130-sram $(KANAB_ROOT)/tb/models/$(SRAM_MASTER).sv \
	--ihp $(THRESHOLD_IHP_NETLIST) --ihp-liberty $(IHP_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	--ihp-sram-dir $(IHP_SRAM)/verilog --ihp-sram $(IHP_SRAM_MASTER)

eco-port-result: eco-layout eco-source eco-synth-ihp
	mkdir -p $(THRESHOLD_PORT_DIR)
	$(THRESHOLD_PORT_RESULT) --simulate
	$(THRESHOLD_PORT_RESULT) --compare > $(THRESHOLD_PORT_DIR)/port_result.log 2>&1; status=$$?; \
	cat $(THRESHOLD_PORT_DIR)/port_result.log; test $$status -eq 0

# ECO EQUIVALENCE
# The ECO's final netlist against the patched RTL, with the release's own
# proof settings and a folder of its own.
THRESHOLD_EQ = $(THRESHOLD_SUBMAKE) SKY130_RTL="$(THRESHOLD_SKY130_RTL)" EQ_DIR=$(THRESHOLD_WORK)/eqcheck EQ_NETLIST=$(THRESHOLD_RESULTS)/6_final.v

.PHONY: eco-equivalence eco-equivalence-bad-output
eco-equivalence: eco-layout eco-source
	$(THRESHOLD_EQ) eqcheck

eco-equivalence-bad-output: eco-layout eco-source
	$(THRESHOLD_EQ) equivalence-bad-output

# ECO VIEWS
# The hand-off views and their read-back checks, built from the ECO's layout
# by the release's own rules into a folder of their own.
THRESHOLD_VIEWS = $(THRESHOLD_SUBMAKE) SIGNOFF=$(SIGNOFF) FLOW_RESULTS=$(THRESHOLD_RESULTS) \
	VIEWS_DIR=$(THRESHOLD_WORK)/views VIEWS_SIGNOFF=$(BUILD_DIR)/signoff/eco-views VIEW_CONFIG=$(THRESHOLD_CONFIG) \
	SYNTH_NETLIST=$(THRESHOLD_SYNTH_NETLIST) IHP_NETLIST=$(THRESHOLD_IHP_NETLIST) IHP_SYNTH_DIR=$(THRESHOLD_WORK)/synth-ihp

.PHONY: eco-views
eco-views: eco-layout eco-synth eco-synth-ihp eco-source
	$(THRESHOLD_VIEWS) $(subst $(VIEWS_DIR),$(THRESHOLD_WORK)/views,$(VIEW_FILES))
	$(THRESHOLD_VIEWS) views-check

# ECO PICTURE
# The ECO's routed layout without signal wires, framed on its die, with every
# added cell other than fill marked white and the removed cells black; the
# list of added cells comes from the two final DEFs.
PYTHON_EXE ?= python3
THRESHOLD_ADDED = $(THRESHOLD_REPORTS)/added_cells.txt
THRESHOLD_REMOVED = $$(awk '$$1 == "removed" { printf "%s ", $$2 }' $(THRESHOLD_REPORTS)/threshold_eco_cells.rpt)
die_area_um = $$(awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^DIEAREA/ { print $$3 / units, $$4 / units, $$7 / units, $$8 / units; exit }' $(1))

.PHONY: eco-picture
eco-picture: eco-layout
	python3 $(KANAB_ROOT)/flow/frozen_except.py --start $(FLOW_RESULTS)/6_final.def --final $(THRESHOLD_RESULTS)/6_final.def \
	  --cells $(THRESHOLD_REPORTS)/threshold_eco_cells.rpt \
	  --start-config build/kanab_fec/flow/results/sky130hd/kanab_fec/base/6_final.def \
	  -o $(THRESHOLD_REPORTS)/frozen_check.toml --added $(THRESHOLD_ADDED)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$(THRESHOLD_RESULTS)/6_final.def \
	IMAGE_FILE=$(THRESHOLD_REPORTS)/6_final_unmarked.png IMAGE_AREA="$(call die_area_um,$(THRESHOLD_RESULTS)/6_final.def)" \
	IMAGE_WIDTH=1200 IMAGE_OPTIONS="Nets/Signal Nets/Clock {Instances/Physical/Fill cell}" $(OPENROAD) -no_init -exit $(KANAB_ROOT)/flow/picture.tcl \
	  > $(THRESHOLD_REPORTS)/6_final_eco_picture.log 2>&1 || { tail -5 $(THRESHOLD_REPORTS)/6_final_eco_picture.log; exit 1; }
	$(PYTHON_EXE) $(KANAB_ROOT)/flow/eco_picture.py --picture $(THRESHOLD_REPORTS)/6_final_unmarked.png \
	  --final $(THRESHOLD_RESULTS)/6_final.def --added $(THRESHOLD_ADDED) \
	  --start $(FLOW_RESULTS)/6_final.def --removed $(THRESHOLD_REMOVED) -o $(THRESHOLD_REPORTS)/6_final_eco.png
