# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad
NUM_CORES ?= 8

KANAB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(KANAB_ROOT)/build
include $(KANAB_ROOT)/flow/kit.mk

# SOURCES
RTL_PACKAGES ?= $(wildcard $(KANAB_ROOT)/rtl/*_pkg.sv)
RTL_COMMON ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard $(KANAB_ROOT)/rtl/*.sv)))
SKY130_RTL ?= $(RTL_COMMON) $(sort $(wildcard $(KANAB_ROOT)/rtl/sky130/*.sv))
IHP_RTL ?= $(RTL_COMMON) $(sort $(wildcard $(KANAB_ROOT)/rtl/ihp/*.sv))
FUNC_SDC = $(KANAB_ROOT)/constraints/func.sdc

# SYNTHESIS, SKY130
SKY130_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SKY130_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
SYNTH_DIR = $(BUILD_DIR)/kanab_fec/synth
SYNTH_NETLIST = $(SYNTH_DIR)/kanab_fec.v

# Timing is built for the slow corner, which sign-off closes.
$(SYNTH_NETLIST): $(SKY130_RTL) $(FUNC_SDC) $(KANAB_ROOT)/tools/synth.tcl $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(@D)
	cd $(@D) && \
	SYNTH_TOP=kanab_fec \
	SYNTH_FILES="$(SKY130_RTL)" \
	SYNTH_LIBS="$(SKY130_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" \
	SYNTH_LEFS="$(SKY130_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(SKY130_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)" \
	SYNTH_DONT_USE="sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_THREADS=$(NUM_CORES) SYNTH_NETLIST=$@.new \
	$(GATESYN) $(KANAB_ROOT)/tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	mv $@.new $@
	grep -h "FLOW-040" $(@D)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# SYNTHESIS, IHP REFERENCE
IHP_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
IHP_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IHP_SRAM_MASTER = RM_IHPSG13_2P_512x32_c2_bm_bist
IHP_SYNTH_DIR = $(BUILD_DIR)/kanab_fec/synth-ihp
IHP_NETLIST = $(IHP_SYNTH_DIR)/kanab_fec.v

$(IHP_NETLIST): $(IHP_RTL) $(FUNC_SDC) $(KANAB_ROOT)/tools/synth.tcl
	mkdir -p $(@D)
	cd $(@D) && \
	SYNTH_TOP=kanab_fec \
	SYNTH_FILES="$(IHP_RTL)" \
	SYNTH_LIBS="$(IHP_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(IHP_SRAM)/lib/$(IHP_SRAM_MASTER)_slow_1p08V_125C.lib" \
	SYNTH_LEFS="$(IHP_CELLS)/lef/sg13g2_tech.lef $(IHP_CELLS)/lef/sg13g2_stdcell.lef $(IHP_SRAM)/lef/$(IHP_SRAM_MASTER).lef" \
	SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2" \
	SYNTH_PORT_DRIVER=sg13g2_buf_4 SYNTH_SRAM_CELL=$(IHP_SRAM_MASTER) \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_THREADS=$(NUM_CORES) SYNTH_NETLIST=$@.new \
	$(GATESYN) $(KANAB_ROOT)/tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	mv $@.new $@
	grep -h "FLOW-040" $(@D)/synth.log

.PHONY: synth-ihp
synth-ihp: $(IHP_NETLIST)

# PLACEMENT AND ROUTING
# The stock flow runs on laypnr and takes the netlist above. Naming the flow's
# own synthesis results with -o keeps make from running synthesis again; a new
# netlist starts the flow afresh.
FLOW_WORK = $(BUILD_DIR)/kanab_fec/flow
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/kanab_fec/base
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/kanab_fec/base
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(KANAB_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) BUILD_DIR=$(BUILD_DIR) \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(FUNC_SDC)
	rm -rf $(FLOW_WORK)
	mkdir -p $(@D)
	cp $(SYNTH_NETLIST) $@
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts grt route finish
floorplan place cts grt route: $(FLOW_RESULTS)/1_2_yosys.v kit
	$(FLOW_MAKE) $@

finish: eco
	$(FLOW_MAKE) $@

# ECO ON THE ROUTED DATABASE
# The stage reads the routed database with its fillers, resizes the drivers
# of pins over the slew limit, routes their nets again and saves its own
# database, which then stands as the route result that the last stage reads.
# It runs again only when the content of its input or script changes.
include $(KANAB_ROOT)/flow/eco.mk
ECO_INPUT = $(FLOW_RESULTS)/5_3_fillcell.odb
ECO_DB = $(FLOW_RESULTS)/5_4_eco.odb
ECO_STAMP = $(FLOW_RESULTS)/5_4_eco.sha256
FLOW_LOGS = $(FLOW_WORK)/logs/sky130hd/kanab_fec/base

.PHONY: eco
eco: route
	@if sha256sum --check --status $(ECO_STAMP) 2> /dev/null; then \
	  echo "eco: input and script unchanged, $(ECO_DB) stands"; \
	else \
	  ECO_LIBS="$(SKY130_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" \
	  ECO_INPUT_DB=$(ECO_INPUT) ECO_OUTPUT_DB=$(ECO_DB) ECO_SDC=$(FLOW_RESULTS)/5_route.sdc \
	  RC_FILE=$(SKY130_PLATFORM)/setRC.tcl RCX_RULES=$(SKY130_PLATFORM)/rcx_patterns.rules \
	  ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_ROUNDS=$(ECO_ROUNDS) ECO_BUFFER=$(ECO_BUFFER) ECO_CLOCK_INVERTER=$(ECO_CLOCK_INVERTER) ECO_CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW_LIMIT) FILL_CELLS="$(ECO_FILL_CELLS)" ECO_REPORT_DIR=$(FLOW_REPORTS) \
	  NUM_CORES=$(NUM_CORES) $(LAYPNR) -exit $(KANAB_ROOT)/flow/eco.tcl > $(FLOW_LOGS)/5_4_eco.log 2>&1 || \
	  { grep "^ECO\|ERROR" $(FLOW_LOGS)/5_4_eco.log | tail -20; exit 1; }; \
	  cp $(ECO_DB) $(FLOW_RESULTS)/5_route.odb; \
	  sha256sum $(ECO_INPUT) $(KANAB_ROOT)/flow/eco.tcl $(KANAB_ROOT)/flow/eco.mk > $(ECO_STAMP); \
	fi
	@grep "^ECO" $(FLOW_LOGS)/5_4_eco.log

# The layout tool's database is its own, so later steps, checks and sign-off
# take DEF.
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	DB_FILE=$< DEF_FILE=$@ $(LAYPNR) -exit $(KANAB_ROOT)/tools/write_def.tcl > $(FLOW_RESULTS)/$*.def.log 2>&1

PLACED_DEF = $(FLOW_RESULTS)/3_place.def
FLOORPLAN_DEF = $(FLOW_RESULTS)/2_floorplan.def
LAYOUT_LEFS = $(SKY130_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(SKY130_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)

.PHONY: place-def place-picture final-picture check-floorplan
place-def: place
	$(MAKE) --no-print-directory -f $(KANAB_ROOT)/tools/tools.mk BUILD_DIR=$(BUILD_DIR) $(PLACED_DEF) $(FLOORPLAN_DEF)

place-picture: place-def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$(FLOW_REPORTS)/3_place.png \
	$(OPENROAD) -no_init -exit $(KANAB_ROOT)/flow/picture.tcl > $(FLOW_REPORTS)/3_place_picture.log 2>&1
	@echo $(FLOW_REPORTS)/3_place.png

final-picture: finish
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LAYOUT_LEFS)" DEF_FILE=$(FLOW_RESULTS)/6_final.def IMAGE_FILE=$(FLOW_REPORTS)/6_final.png \
	$(OPENROAD) -no_init -exit $(KANAB_ROOT)/flow/picture.tcl > $(FLOW_REPORTS)/6_final_picture.log 2>&1
	@echo $(FLOW_REPORTS)/6_final.png

# The chain report comes from the stitching hook after the first global
# placement.
check-floorplan: place-def
	python3 $(KANAB_ROOT)/flow/check_floorplan.py --config $(KANAB_ROOT)/flow/config.mk \
	  $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) --start $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
	  --chains $(FLOW_REPORTS)/scan_chains.rpt $(CHECK_ARGS)

# CLOCK TREE CHECK
# Insertion, skew and the port registers' spread of dec_clk and of hclk on
# the routed database with its extracted parasitics, at the slow corner.
CLOCK_CHECK_ENV = SLOW_LIBS="$(SKY130_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" \
	RC_FILE=$(SKY130_PLATFORM)/setRC.tcl SRAM_MASTER=$(SRAM_MASTER) \
	CLOCK_INSERTION_LIMIT=4.5 CLOCK_SKEW_LIMIT=0.6 SDC_FILE=$(FLOW_RESULTS)/6_final.sdc

# SIGN-OFF POWER SOURCES
# The feed points are written from the routed DEF into the committed
# signoff/power_sources.toml.
.PHONY: power-sources
power-sources: finish
	python3 $(KANAB_ROOT)/flow/power_sources.py $(FLOW_RESULTS)/6_final.def -o $(KANAB_ROOT)/signoff/power_sources.toml

.PHONY: clock-check clock-check-bad
clock-check:
	$(CLOCK_CHECK_ENV) DB_FILE=$(FLOW_RESULTS)/6_final.odb SPEF_FILE=$(FLOW_RESULTS)/6_final.spef \
	$(LAYPNR) -exit $(KANAB_ROOT)/flow/clock_report.tcl > $(FLOW_REPORTS)/clock_check.log 2>&1; \
	status=$$?; grep -v '^\[INFO' $(FLOW_REPORTS)/clock_check.log | sed -n '/^clock tree/,$$p'; exit $$status

# One SRAM clock pin taken off the tree must fail the check on dec_clk. The
# hresp register's clock pin moved onto the hclk port's net, ahead of the
# tree, must fail it on the hclk port registers' spread while dec_clk passes.
clock-check-bad:
	mkdir -p $(BUILD_DIR)/ci
	DB_FILE=$(FLOW_RESULTS)/6_final.odb BAD_DB_FILE=$(BUILD_DIR)/ci/unclocked_sram.odb SRAM_MASTER=$(SRAM_MASTER) \
	$(LAYPNR) -exit $(KANAB_ROOT)/tests/cases/unclocked_sram.tcl > $(BUILD_DIR)/ci/unclocked_sram.log 2>&1
	if $(CLOCK_CHECK_ENV) DB_FILE=$(BUILD_DIR)/ci/unclocked_sram.odb SPEF_FILE=$(FLOW_RESULTS)/6_final.spef \
	  $(LAYPNR) -exit $(KANAB_ROOT)/flow/clock_report.tcl > $(BUILD_DIR)/ci/clock_check_bad.log 2>&1; then \
	  echo "clock-check-bad: the check passed a database with an unclocked SRAM"; exit 1; fi
	grep -h "fault:\|^  dec_clk \|^  hclk \|CLOCK TREE" $(BUILD_DIR)/ci/clock_check_bad.log
	grep -q "^  fault: dec_clk: .*/clk0 " $(BUILD_DIR)/ci/clock_check_bad.log || \
	  { echo "clock-check-bad: no dec_clk fault for the unclocked SRAM"; exit 1; }
	DB_FILE=$(FLOW_RESULTS)/6_final.odb BAD_DB_FILE=$(BUILD_DIR)/ci/early_hclk_port_register.odb \
	$(LAYPNR) -exit $(KANAB_ROOT)/tests/cases/early_hclk_port_register.tcl > $(BUILD_DIR)/ci/early_hclk_port_register.log 2>&1
	if $(CLOCK_CHECK_ENV) DB_FILE=$(BUILD_DIR)/ci/early_hclk_port_register.odb SPEF_FILE=$(FLOW_RESULTS)/6_final.spef \
	  $(LAYPNR) -exit $(KANAB_ROOT)/flow/clock_report.tcl > $(BUILD_DIR)/ci/clock_check_hclk_bad.log 2>&1; then \
	  echo "clock-check-bad: the check passed a database with an hclk port register ahead of its tree"; exit 1; fi
	grep -h "fault:\|^  dec_clk \|^  hclk \|CLOCK TREE" $(BUILD_DIR)/ci/clock_check_hclk_bad.log
	grep -q "^  fault: hclk: port registers spread" $(BUILD_DIR)/ci/clock_check_hclk_bad.log || \
	  { echo "clock-check-bad: no hclk port register fault for the early hclk port register"; exit 1; }
	grep -q "^  dec_clk PASS" $(BUILD_DIR)/ci/clock_check_hclk_bad.log || \
	  { echo "clock-check-bad: the dec_clk part failed on the hclk bad input"; exit 1; }
	@echo "clock-check-bad: the check failed on both bad inputs, on the clock each one breaks, as it must"

# The hand-off views have their own include.
include $(KANAB_ROOT)/tools/views.mk

# The equivalence check has its own include.
include $(KANAB_ROOT)/tools/eqcheck.mk

# The port result of the IHP reference and sky130 netlists has its own include.
include $(KANAB_ROOT)/tools/port.mk

# Scan shift and four-state reset simulations have their own include.
include $(KANAB_ROOT)/tools/scan.mk

.PHONY: equivalence
equivalence: eqcheck
