BUILD_DIR ?= $(CURDIR)/build
NUM_CORES ?= 8
SIGNOFF ?= signoff
PYTHON ?= python3
CONFIG = signoff/kanab_fec.toml
SIGNOFF_OUT = $(BUILD_DIR)/signoff

export BUILD_DIR NUM_CORES

include tools/tools.mk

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

# FLOORPLAN CHECK ON A BAD INPUT
# The demapper's valid pin is moved to the east edge; the check must fail on it.
BAD_DEF = $(BUILD_DIR)/ci/bad_pin_edge.def

check-floorplan-bad: place-def
	mkdir -p $(dir $(BAD_DEF))
	perl -0pe 's/(- dmd_valid .*?PLACED \( )\d+/$${1}2879600/s' $(PLACED_DEF) > $(BAD_DEF)
	! python3 flow/check_floorplan.py --config flow/config.mk \
	  $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) --start $(FLOORPLAN_DEF) --placed $(BAD_DEF) \
	  --chains $(FLOW_REPORTS)/scan_chains.rpt \
	  > $(BAD_DEF).log 2>&1
	grep -q "FAIL pin_edges: dmd_valid" $(BAD_DEF).log

# CONTINUOUS INTEGRATION
ci:
	bash tests/ci.sh

# WHOLE SIGN-OFF
# The command's run is recorded in runs/signoff.csv. The project's own checks
# run after it whatever its verdict, and every failure fails the target.
signoff: finish synth
	$(SIGNOFF) run $(CONFIG) --record --out $(SIGNOFF_OUT)/kanab_fec; status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; exit $$status

own-checks: finish
	status=0; \
	for target in clock-check check-floorplan scan-shift reset-x port-result; do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; status=1; }; \
	done; exit $$status

clean:
	rm -rf $(BUILD_DIR)/*
