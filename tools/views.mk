# HAND-OFF VIEWS
# Every view is built from the routed layout of the flow's last stage. The
# SPEF views are sign-off's own extraction, and sign-off's slack is the figure
# that the hand-off constraints must reproduce in a plain timer.
STA ?= sta
VIEWS_DIR = $(BUILD_DIR)/kanab_fec/views
VIEWS_CHECK = $(VIEWS_DIR)/check
VIEWS_SIGNOFF = $(BUILD_DIR)/signoff/views
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift
VIEW_DB = $(FLOW_RESULTS)/6_final.odb
VIEW_CONFIG ?= signoff/kanab_fec.toml
view_libs = $(SKY130_CELLS)/lib/sky130_fd_sc_hd__$(1).lib $(SRAM_LIB)

VIEW_FILES = $(VIEWS_DIR)/kanab_fec.gds $(VIEWS_DIR)/kanab_fec.lef $(VIEWS_DIR)/kanab_fec.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/kanab_fec_$(corner).lib $(VIEWS_DIR)/kanab_fec_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/kanab_fec_$(mode)_$(corner).sdc)) \
	$(VIEWS_DIR)/ihp_reference.rpt

# SIGN-OFF TIMING
# A failing verdict still leaves the parasitics and figures that the views
# need, so only their absence stops the build.
$(VIEWS_SIGNOFF)/report.json: $(FLOW_RESULTS)/6_final.def $(SYNTH_NETLIST)
	mkdir -p $(dir $(VIEWS_SIGNOFF))
	cd $(KANAB_ROOT) && $(SIGNOFF) run $(VIEW_CONFIG) --only slack --out $(VIEWS_SIGNOFF) \
	  > $(VIEWS_SIGNOFF).log 2>&1; grep -h "^PASS\|^FAIL\|SIGNOFF" $(VIEWS_SIGNOFF).log
	test -s $@ $(foreach corner,$(VIEW_CORNERS),&& test -s $(VIEWS_SIGNOFF)/parasitics/$(corner).spef)

$(VIEWS_DIR)/kanab_fec_%.spef: $(VIEWS_SIGNOFF)/report.json
	mkdir -p $(@D)
	cp $(VIEWS_SIGNOFF)/parasitics/$*.spef $@

# LAYOUT, ABSTRACT AND NETLIST
$(VIEWS_DIR)/kanab_fec.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/kanab_fec.lef $(VIEWS_DIR)/kanab_fec.v &: $(VIEW_DB) $(KANAB_ROOT)/flow/views.tcl
	mkdir -p $(@D)
	DB_FILE=$(VIEW_DB) LEF_OUT=$(VIEWS_DIR)/kanab_fec.lef NETLIST_OUT=$(VIEWS_DIR)/kanab_fec.v \
	  $(LAYPNR) -exit $(KANAB_ROOT)/flow/views.tcl > $(VIEWS_DIR)/abstract.log 2>&1 || \
	  { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }

# CONSTRAINTS
# One session a mode and corner writes the hand-off constraints with plain
# figures, and the slack that the project's own constraints give. A second
# session reads the hand-off constraints alone.
define view_sdc_rule
$(VIEWS_DIR)/kanab_fec_$(1)_$(2).sdc: $(VIEWS_DIR)/kanab_fec.v $(VIEWS_DIR)/kanab_fec_$(2).spef \
  $(KANAB_ROOT)/constraints/$(1).sdc $(KANAB_ROOT)/flow/handoff_sdc.tcl $(KANAB_ROOT)/flow/slack_figures.tcl
	mkdir -p $(VIEWS_CHECK)
	env MODE=$(1) CORNER=$(2) CORNER_LIBS="$(call view_libs,$(2))" NETLIST=$(VIEWS_DIR)/kanab_fec.v \
	  SPEF_FILE=$(VIEWS_DIR)/kanab_fec_$(2).spef PROJECT_ROOT=$(KANAB_ROOT) MODE_SDC=$(KANAB_ROOT)/constraints/$(1).sdc \
	  SLACK_SCRIPT=$(KANAB_ROOT)/flow/slack_figures.tcl SLACK_OUT=$(VIEWS_CHECK)/$(1)_$(2).reference SDC_OUT=$$@.new \
	  $(STA) -no_init -exit $(KANAB_ROOT)/flow/handoff_sdc.tcl > $(VIEWS_CHECK)/$(1)_$(2).sdc.log 2>&1 || \
	  { grep -v "^Warning" $(VIEWS_CHECK)/$(1)_$(2).sdc.log | tail -20; exit 1; }
	mv $$@.new $$@

$(VIEWS_CHECK)/$(1)_$(2).handoff: $(VIEWS_DIR)/kanab_fec_$(1)_$(2).sdc $(KANAB_ROOT)/flow/handoff_slack.tcl
	env CORNER_LIBS="$(call view_libs,$(2))" NETLIST=$(VIEWS_DIR)/kanab_fec.v SPEF_FILE=$(VIEWS_DIR)/kanab_fec_$(2).spef \
	  HANDOFF_SDC=$$< SLACK_SCRIPT=$(KANAB_ROOT)/flow/slack_figures.tcl SLACK_OUT=$$@.new \
	  $(STA) -no_init -exit $(KANAB_ROOT)/flow/handoff_slack.tcl > $$@.log 2>&1 || \
	  { grep -v "^Warning" $$@.log | tail -20; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc_rule,$(mode),$(corner)))))

# TIMING VIEWS
# Each corner's view is written with its functional constraints, less the
# port driving cells, which would count into every arc.
$(VIEWS_DIR)/kanab_fec_%.lib: $(VIEWS_DIR)/kanab_fec_func_%.sdc $(VIEWS_DIR)/kanab_fec_%.spef $(VIEW_DB) $(KANAB_ROOT)/flow/views.tcl
	grep -v '^set_driving_cell' $< > $(VIEWS_CHECK)/func_$*_view.sdc
	env CORNER=$* CORNER_LIBS="$(call view_libs,$*)" DB_FILE=$(VIEW_DB) SPEF_FILE=$(VIEWS_DIR)/kanab_fec_$*.spef \
	  VIEW_SDC=$(VIEWS_CHECK)/func_$*_view.sdc LIB_OUT=$@.new \
	  $(LAYPNR) -exit $(KANAB_ROOT)/flow/views.tcl > $(VIEWS_CHECK)/$*_lib.log 2>&1 || \
	  { tail -20 $(VIEWS_CHECK)/$*_lib.log; exit 1; }
	mv $@.new $@

# IHP REFERENCE SYNTHESIS
$(VIEWS_DIR)/ihp_reference.rpt: $(IHP_NETLIST)
	mkdir -p $(@D)
	{ echo "IHP SG13G2 reference synthesis of kanab_fec at the slow corner, 1.08 V, 125 C"; \
	  awk '/^(cells|registers|area|worst slack|total negative slack|slacks are by) / && !seen[$$1 $$2]++' $(IHP_SYNTH_DIR)/synth.log; \
	  grep -h "\[FLOW-040\]" $(IHP_SYNTH_DIR)/synth.log; } > $@
	test $$(grep -c "^cells \|^registers \|^area \|^worst slack " $@) -eq 4 || { echo "incomplete report $@"; exit 1; }

# READ-BACK CHECKS
$(VIEWS_CHECK)/ports.txt: $(FLOW_RESULTS)/6_final.def
	mkdir -p $(@D)
	awk '/^PINS/ { inside = 1; next } /^END PINS/ { exit } inside && /^ *- / { print $$2 }' $< > $@
	test -s $@

.PHONY: views views-check views-sdc-bad
views: finish
	$(MAKE) --no-print-directory -f $(KANAB_ROOT)/tools/tools.mk BUILD_DIR=$(BUILD_DIR) SIGNOFF=$(SIGNOFF) $(VIEW_FILES)
	$(MAKE) --no-print-directory -f $(KANAB_ROOT)/tools/tools.mk BUILD_DIR=$(BUILD_DIR) SIGNOFF=$(SIGNOFF) views-check
	ls -l $(VIEW_FILES)

views-check: $(VIEW_FILES) $(VIEWS_CHECK)/ports.txt \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK)/$(mode)_$(corner).handoff))
	status=0; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  python3 $(KANAB_ROOT)/flow/compare_slack.py --report $(VIEWS_SIGNOFF)/report.json --mode $$mode --corner $$corner \
	    --reference $(VIEWS_CHECK)/$${mode}_$$corner.reference --handoff $(VIEWS_CHECK)/$${mode}_$$corner.handoff || status=1; \
	done; done; \
	TECH_LEF=$(SKY130_PLATFORM)/lef/sky130_fd_sc_hd.tlef BLOCK_LEF=$(VIEWS_DIR)/kanab_fec.lef PORTS_FILE=$(VIEWS_CHECK)/ports.txt \
	  DIE_AREA="$$(awk '/^DIEAREA/ { print $$3 / 1000, $$4 / 1000, $$7 / 1000, $$8 / 1000; exit }' $(FLOW_RESULTS)/6_final.def)" \
	  $(OPENROAD) -no_init -exit $(KANAB_ROOT)/flow/check_lef.tcl > $(VIEWS_CHECK)/lef.log 2>&1 || status=1; \
	grep "^PASS\|^FAIL" $(VIEWS_CHECK)/lef.log; \
	for corner in $(VIEW_CORNERS); do \
	  LIB_FILE=$(VIEWS_DIR)/kanab_fec_$$corner.lib PORTS_FILE=$(VIEWS_CHECK)/ports.txt WORK_DIR=$(VIEWS_CHECK) \
	    $(STA) -no_init -exit $(KANAB_ROOT)/flow/check_liberty.tcl > $(VIEWS_CHECK)/liberty_$$corner.log 2>&1; \
	  corner_status=$$?; grep "^PASS\|^FAIL" $(VIEWS_CHECK)/liberty_$$corner.log; \
	  test $$corner_status -eq 0 || status=1; \
	done; \
	python3 $(KANAB_ROOT)/flow/check_gds.py --gds $(VIEWS_DIR)/kanab_fec.gds --def $(FLOW_RESULTS)/6_final.def \
	  --macro $(SRAM_MASTER) --macros 14 || status=1; \
	exit $$status

# BAD INPUT
# The functional constraints at the slow corner with a setup uncertainty of
# 0.2 ns in place of 0.3 must fail the comparison with sign-off.
views-sdc-bad: $(VIEWS_DIR)/kanab_fec_func_ss_100C_1v60.sdc
	mkdir -p $(BUILD_DIR)/ci
	sed 's/^set_clock_uncertainty -setup 0.300000 dec_clk$$/set_clock_uncertainty -setup 0.200000 dec_clk/' $< \
	  > $(BUILD_DIR)/ci/func_ss_100C_1v60_bad.sdc
	! cmp -s $< $(BUILD_DIR)/ci/func_ss_100C_1v60_bad.sdc
	env CORNER_LIBS="$(call view_libs,ss_100C_1v60)" NETLIST=$(VIEWS_DIR)/kanab_fec.v SPEF_FILE=$(VIEWS_DIR)/kanab_fec_ss_100C_1v60.spef \
	  HANDOFF_SDC=$(BUILD_DIR)/ci/func_ss_100C_1v60_bad.sdc SLACK_SCRIPT=$(KANAB_ROOT)/flow/slack_figures.tcl \
	  SLACK_OUT=$(BUILD_DIR)/ci/func_ss_100C_1v60_bad.handoff \
	  $(STA) -no_init -exit $(KANAB_ROOT)/flow/handoff_slack.tcl > $(BUILD_DIR)/ci/func_ss_100C_1v60_bad.log 2>&1
	if python3 $(KANAB_ROOT)/flow/compare_slack.py --report $(VIEWS_SIGNOFF)/report.json --mode func --corner ss_100C_1v60 \
	  --reference $(VIEWS_CHECK)/func_ss_100C_1v60.reference --handoff $(BUILD_DIR)/ci/func_ss_100C_1v60_bad.handoff \
	  > $(BUILD_DIR)/ci/func_ss_100C_1v60_bad.compare; then \
	  echo "views-sdc-bad: the comparison passed a changed uncertainty"; exit 1; fi
	grep "^FAIL" $(BUILD_DIR)/ci/func_ss_100C_1v60_bad.compare
	grep -q "^FAIL func ss_100C_1v60 setup against sign-off" $(BUILD_DIR)/ci/func_ss_100C_1v60_bad.compare
	@echo "views-sdc-bad: the comparison failed on its bad input, as it must"
