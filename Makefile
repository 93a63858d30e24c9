BUILD_DIR ?= $(CURDIR)/build
NUM_CORES ?= 8
SIGNOFF ?= signoff
PYTHON ?= python3
CONFIG = signoff/kanab_fec.toml
SIGNOFF_OUT = $(BUILD_DIR)/signoff

export BUILD_DIR NUM_CORES

include tools/tools.mk
include tools/unit.mk

.PHONY: all model bench function early layout-checks check-floorplan-bad ci signoff own-checks clean

all: finish

# REFERENCE MODEL
# Runs outside CI: the cases it writes are committed and compared here.
model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/check_formats.py
	$(PYTHON) model/make_cases.py --check

# TESTBENCH ON THE RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
early: place-def
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# CHECKS OF THE ROUTED LAYOUT
# Unconstrained endpoints, constraints that match nothing, illegal macros,
# unconnected supplies, unrouted nets, router violations and negative slack.
layout-checks: finish
	$(SIGNOFF) run $(CONFIG) --only lock,constrained,sdc,exceptions,macros,grid,routing,slack --out $(SIGNOFF_OUT)/layout

# FLOORPLAN CHECK ON BAD INPUTS
# The demapper's valid pin is moved to the east edge, and in a second copy the
# die takes the outline of release 1.0 (2,880 x 2,413.6 um, 1.19 : 1). The
# check must fail on each.
BAD_DEF = $(BUILD_DIR)/ci/bad_pin_edge.def
BAD_OUTLINE_DEF = $(BUILD_DIR)/ci/bad_outline.def
check_floorplan_on = python3 flow/check_floorplan.py --config flow/config.mk \
	$(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) --start $(FLOORPLAN_DEF) --placed $(1) \
	--chains $(FLOW_REPORTS)/scan_chains.rpt > $(1).log 2>&1

check-floorplan-bad: place-def
	mkdir -p $(dir $(BAD_DEF))
	perl -0pe '($$right) = /^DIEAREA \( \S+ \S+ \) \( (\d+)/m; $$right -= 400; s/(- dmd_valid .*?PLACED \( )\d+/$${1}$$right/s' \
	  $(PLACED_DEF) > $(BAD_DEF)
	! $(call check_floorplan_on,$(BAD_DEF))
	grep "FAIL pin_edges: dmd_valid" $(BAD_DEF).log
	perl -pe 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 2880000 2413600 ) ;/' $(PLACED_DEF) > $(BAD_OUTLINE_DEF)
	! $(call check_floorplan_on,$(BAD_OUTLINE_DEF))
	grep "FAIL aspect: 2880.00 x 2413.60 um" $(BAD_OUTLINE_DEF).log
	@echo "check-floorplan-bad: the check failed on both bad inputs, as it must"

# The same check on the routed DEF also holds the wires to their layers. A
# copy with one signal wire moved to met5 must fail the layer rule.
ROUTED_DEF = $(FLOW_RESULTS)/6_final.def
ROUTED_BAD_DEF = $(BUILD_DIR)/ci/met5_wire.def

.PHONY: check-floorplan-routed check-floorplan-routed-bad
check-floorplan-routed: finish place-def
	$(call check_floorplan_on,$(ROUTED_DEF)) || { tail -n 20 $(ROUTED_DEF).log; exit 1; }
	tail -n 20 $(ROUTED_DEF).log

check-floorplan-routed-bad: finish place-def
	mkdir -p $(dir $(ROUTED_BAD_DEF))
	perl -pe 'if (!$$done && s/^(\s+NEW )met2( \( \d+ \d+ \) \()/$${1}met5$$2/) { $$done = 1 }' \
	  $(ROUTED_DEF) > $(ROUTED_BAD_DEF)
	! $(call check_floorplan_on,$(ROUTED_BAD_DEF))
	grep "FAIL signal_layers: pins on \[\], wires on \['met5'\]" $(ROUTED_BAD_DEF).log
	@echo "check-floorplan-routed-bad: the check failed on its bad input, as it must"

# MUTANT SOURCES
# A copy of the sources whose design.json names the copied files, from which
# each hand-written mutant below makes a copy of its own.
MUTANT_SRC = $(BUILD_DIR)/mutants/src

$(MUTANT_SRC)/design.json: design.json $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/*/*.sv)
	rm -rf $(MUTANT_SRC)
	mkdir -p $(MUTANT_SRC)
	cp -r rtl tb design.json $(MUTANT_SRC)/
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[2] + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[2] + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ build/mutants/src/

# THRESHOLD MUTANTS
# Hand-written mutants of the threshold compare, register, read term and copy
# (tests/cases/threshold_mutants.json), each caught by the bench or the
# target fails; a comment-only edit must survive and fail the run.
THRESHOLD_MUTANTS = python3 tests/threshold_mutants.py --root $(CURDIR) --source $(MUTANT_SRC) \
	--config $(CONFIG) --work $(BUILD_DIR)/mutants/work --signoff $(SIGNOFF)

.PHONY: threshold-mutants threshold-mutants-bad
threshold-mutants: $(MUTANT_SRC)/design.json
	$(THRESHOLD_MUTANTS) --cases tests/cases/threshold_mutants.json --out $(SIGNOFF_OUT)/threshold-mutants --jobs 4

threshold-mutants-bad: $(MUTANT_SRC)/design.json
	mkdir -p $(SIGNOFF_OUT)
	! $(THRESHOLD_MUTANTS) --cases tests/cases/threshold_mutants_bad.json --out $(SIGNOFF_OUT)/threshold-mutants-bad \
	  > $(SIGNOFF_OUT)/threshold-mutants-bad.log 2>&1
	grep "^comment_only *survived" $(SIGNOFF_OUT)/threshold-mutants-bad.log
	@echo "threshold-mutants-bad: the run failed on its bad input, as it must"

# LANE MUTANT PROOFS
# Mutants 23 and 103 of release 1.2's second mutant draw (seed 2) sit in the
# outer engine. Each is proved to change no word that
# the lane writes, against the original engine, under the sequencer's
# guarantees (tests/mutants/outer_engine_env.sv), by k-induction from any
# power-up state common to both. Mutant 103 needs 9 steps, for the backward
# pipeline to refill after an outer pass starts.
LANE_MUTANTS = $(BUILD_DIR)/lane_mutants
SBY ?= sby

lane_mutant_proof = mkdir -p $(LANE_MUTANTS)/$(1) && \
	python3 tests/mutants/edit_engine.py rtl/fec_outer_engine.sv $(1) $(LANE_MUTANTS)/$(1)/outer_mutant.sv && \
	sed -e 's|@ROOT@|$(CURDIR)|g' -e 's|@WORK@|$(LANE_MUTANTS)/$(1)|' -e 's|@LEMMAS@|$(2)|g' -e 's|@FRAME@|$(3)|' -e 's|@DEPTH@|$(4)|' \
	  tests/mutants/proof.sby.in > $(LANE_MUTANTS)/$(1)/proof.sby && \
	$(SBY) -f $(LANE_MUTANTS)/$(1)/proof.sby -d $(LANE_MUTANTS)/$(1)/run > $(LANE_MUTANTS)/$(1)/proof.log 2>&1

.PHONY: lane-mutant-proofs lane-mutant-proofs-bad
lane-mutant-proofs:
	status=0; \
	$(call lane_mutant_proof,23,23,1,4) || status=1; tail -n 1 $(LANE_MUTANTS)/23/proof.log; \
	$(call lane_mutant_proof,103,103,0,9) || status=1; tail -n 1 $(LANE_MUTANTS)/103/proof.log; \
	exit $$status

# Each bad input changes a word that the lane writes, and its proof must end
# in a counterexample (exit 2), not pass or stop on an error.
lane-mutant-proofs-bad:
	$(call lane_mutant_proof,bad23,23,1,4); test $$? -eq 2
	grep "DONE (FAIL" $(LANE_MUTANTS)/bad23/proof.log
	$(call lane_mutant_proof,bad103,103,0,9); test $$? -eq 2
	grep "DONE (FAIL" $(LANE_MUTANTS)/bad103/proof.log
	@echo "lane-mutant-proofs-bad: both proofs failed on their bad inputs, as they must"

# CONTINUOUS INTEGRATION
ci:
	bash tests/ci.sh

# WHOLE SIGN-OFF
# The command's sign-off (recorded in runs/signoff.csv) and the project's own
# checks. Every step runs whatever the verdict before it, and every failure
# fails the target.
signoff: finish synth
	$(SIGNOFF) run $(CONFIG) --record --out $(SIGNOFF_OUT)/kanab_fec; status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; exit $$status

own-checks: finish
	status=0; \
	for target in clock-check check-floorplan check-floorplan-routed scan-shift reset-x port-result; do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; status=1; }; \
	done; exit $$status

clean:
	rm -rf $(BUILD_DIR)/*
