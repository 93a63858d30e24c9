# SETTINGS
# The last netlist of the flow, with its scan chains and repair buffers.
EQ_NETLIST ?= $(FLOW_RESULTS)/6_final.v
EQ_THREADS ?= 4
EQ_WALL_S ?= 1200
EQ_RSS_GB ?= 10

EQ_DIR = $(BUILD_DIR)/kanab_fec/eqcheck
EQ_INPUTS = $(EQ_DIR)/in
EQ_SYNTH_DIR = $(EQ_INPUTS)/synth
EQ_CELL_LIB = $(SKY130_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQ_SCAN_OUT = scan_out

# REFERENCE
# The scan outputs are tied low in the RTL and driven by the chains once they
# are stitched, so they are left out of the comparison.
$(EQ_INPUTS)/ref.v: $(SKY130_RTL) $(SRAM_LIB) $(KANAB_ROOT)/tools/eqcheck.mk
	mkdir -p $(@D)
	$(GATESYN) ref --top kanab_fec --lib $(EQ_CELL_LIB) --lib $(SRAM_LIB) \
	  --remove-port $(EQ_SCAN_OUT) --findings $(@D)/ref.findings -o $@ \
	  $(SKY130_RTL) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

# HINTS
# A second run of the synthesis script writes its inner stages, which guide the
# search. The script runs unchanged behind a prelude that adds -stages to its
# synthesize call. The hints are never taken on trust, so a mismatch with the
# checked netlist can only slow the proof.
$(EQ_DIR)/stages.tcl: $(KANAB_ROOT)/tools/eqcheck.mk
	mkdir -p $(@D)
	printf '%s\n' \
	  'rename synthesize synthesize_plain' \
	  'proc synthesize {args} {synthesize_plain -stages [file join [pwd] stages] {*}$$args}' \
	  'source [lindex $$argv 0]' > $@

.PHONY: eqcheck-stages
eqcheck-stages: $(EQ_DIR)/stages.tcl
	$(MAKE) --no-print-directory -f $(KANAB_ROOT)/tools/tools.mk BUILD_DIR=$(BUILD_DIR) \
	  SYNTH_DIR=$(EQ_SYNTH_DIR) GATESYN="$(GATESYN) $(EQ_DIR)/stages.tcl" $(EQ_SYNTH_DIR)/kanab_fec.v

# JOB
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with every input one level down.
eqcheck_job = sed -e 's|@NAME@|$(1)|' -e 's|@NETLIST@|$(2)|' \
  -e "s|@CELL_LIB@|$$(realpath $(EQ_CELL_LIB))|" -e "s|@SRAM_LIB@|$$(realpath $(SRAM_LIB))|" \
  -e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@WALL_S@|$(EQ_WALL_S)|' -e 's|@RSS_GB@|$(EQ_RSS_GB)|' \
  $(KANAB_ROOT)/tools/eqcheck.yaml.in > $(EQ_DIR)/$(1).yaml

# NETLIST
# The copy has the scan outputs turned into wires.
.PHONY: eqcheck-netlist
eqcheck-netlist: $(EQ_NETLIST)
	mkdir -p $(EQ_INPUTS)
	sed -z -e 's/\(module kanab_fec\s*(\)\([^;]*\),\s*$(EQ_SCAN_OUT)\([[:space:],)][^;]*;\)/\1\2\3/' \
	  -e 's/\n\(\s*\)output\(\s*\[[0-9:]*\]\)\?\s\+$(EQ_SCAN_OUT);/\n\1wire\2 $(EQ_SCAN_OUT);/' \
	  $(EQ_NETLIST) > $(EQ_INPUTS)/kanab_fec.v
	if sed -n '/^\s*module/,/;/p' $(EQ_INPUTS)/kanab_fec.v | grep -qw $(EQ_SCAN_OUT) || \
	   grep -qE '^\s*output.*\b$(EQ_SCAN_OUT);' $(EQ_INPUTS)/kanab_fec.v; then \
	  echo "$(EQ_SCAN_OUT) is still a port of $(EQ_INPUTS)/kanab_fec.v"; exit 1; fi

# CHECK
# Only exit 0 passes. Exit 2 is no answer within the budgets and fails too.
.PHONY: eqcheck
eqcheck: eqcheck-netlist $(EQ_INPUTS)/ref.v eqcheck-stages
	$(call eqcheck_job,kanab_fec,kanab_fec.v)
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config kanab_fec.yaml > kanab_fec.out 2>&1 || \
	  { tail -12 kanab_fec.out; exit 1; }
	grep -h 'Verdict' $(EQ_DIR)/kanab_fec.out

# BAD INPUT
# The first two-input NAND of the netlist becomes a NOR, and the check must
# report the two designs as different (exit 1).
.PHONY: equivalence-bad
equivalence-bad: eqcheck-netlist $(EQ_INPUTS)/ref.v eqcheck-stages
	sed '0,/^\( *\)sky130_fd_sc_hd__nand2_1 /s//\1sky130_fd_sc_hd__nor2_1 /' \
	  $(EQ_INPUTS)/kanab_fec.v > $(EQ_INPUTS)/kanab_fec_bad.v
	if cmp -s $(EQ_INPUTS)/kanab_fec.v $(EQ_INPUTS)/kanab_fec_bad.v; then \
	  echo "no sky130_fd_sc_hd__nand2_1 to swap in $(EQ_NETLIST)"; exit 1; fi
	$(call eqcheck_job,kanab_fec_bad,kanab_fec_bad.v)
	cd $$(realpath $(EQ_DIR)) && { $(EQCHECK) --config kanab_fec_bad.yaml > kanab_fec_bad.out 2>&1; \
	  status=$$?; grep -h -e 'Verdict' -e 'suspect' kanab_fec_bad.out; test $$status -eq 1; }
	@echo "equivalence-bad: the check failed on its bad input, as it must"

# SECOND BAD INPUT
# The output buffer of fs_valid becomes an inverter of the same size, and the
# check must report the two designs as different (exit 1). The first bad
# input above stays as it is although it ends without an answer.
.PHONY: equivalence-bad-output
equivalence-bad-output: eqcheck-netlist $(EQ_INPUTS)/ref.v eqcheck-stages
	perl -0pe 's/sky130_fd_sc_hd__(clk)?buf_(\d+)(\s+\S+\s*\(\.A\([^()]*\),\s*)\.X\(fs_valid\)/sky130_fd_sc_hd__$${1}inv_$$2$$3.Y(fs_valid)/' \
	  $(EQ_INPUTS)/kanab_fec.v > $(EQ_INPUTS)/kanab_fec_bad_output.v
	if cmp -s $(EQ_INPUTS)/kanab_fec.v $(EQ_INPUTS)/kanab_fec_bad_output.v; then \
	  echo "no buffer drives fs_valid in $(EQ_NETLIST)"; exit 1; fi
	$(call eqcheck_job,kanab_fec_bad_output,kanab_fec_bad_output.v)
	cd $$(realpath $(EQ_DIR)) && { $(EQCHECK) --config kanab_fec_bad_output.yaml > kanab_fec_bad_output.out 2>&1; \
	  status=$$?; grep -h -e 'Verdict' -e 'suspect' kanab_fec_bad_output.out; test $$status -eq 1; }
	@echo "equivalence-bad-output: the check failed on its bad input, as it must"
