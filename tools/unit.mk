# UNIT BENCHES
# Each bench runs in poppy on the sky130 RTL list and passes only when it
# exits 0, prints its pass line and prints no error.
UNIT_DIR = $(BUILD_DIR)/unit
UNIT_SEED ?= 1
UNIT_MODELS = $(wildcard $(KANAB_ROOT)/tb/models/*.sv)
UNIT_CHECK = POPPY=$(POPPY) bash -c "$$UNIT_CHECK_SCRIPT" unit_check
UNIT_PASS = ^UNIT PASS$$

# CHECK OF ONE RUN
# Arguments: [--expect-fail REGEX] LOG PASS_REGEX -- SIMULATOR_ARGUMENTS. The
# text is exported raw and run by bash, so that no dollar sign is doubled.
define UNIT_CHECK_TEXT
set -uo pipefail

expect_fail=""
if [ "${1:-}" = "--expect-fail" ]; then
  expect_fail="$2"
  shift 2
fi
log="$1"
pass="$2"
[ "${3:-}" = "--" ] || { echo "unit check: usage [--expect-fail REGEX] LOG PASS_REGEX -- ARGS"; exit 2; }
shift 3
name="$(basename "$log" .log)"
mkdir -p "$(dirname "$log")"

# RUN
# Every bench has a watchdog of its own; the time-out only catches a hang
# of the simulator itself.
started=$SECONDS
timeout "${UNIT_TIMEOUT:-300}" "${POPPY:-poppy}" sim --timescale 1ns/1ps "$@" > "$log" 2>&1
status=$?
seconds=$((SECONDS - started))

# VERDICT
# poppy prints ERROR: for $error, FATAL: for $fatal and "error:" for a
# compile error; the core bench prints its own errors as "ERROR cycle".
faults=()
if [ "$status" -eq 124 ]; then
  faults+=("time-out after ${UNIT_TIMEOUT:-300} s")
elif [ "$status" -ne 0 ]; then
  faults+=("simulator exit $status")
fi
grep -Eq "$pass" "$log" || faults+=("no pass line /$pass/")
error_lines=$(grep -Ec '^(ERROR|FATAL)|error:|^(UNIT )?FAIL' "$log")
[ "$error_lines" -eq 0 ] || faults+=("$error_lines error lines")

grep -h '^FIGURE' "$log"
if [ -z "$expect_fail" ]; then
  if [ ${#faults[@]} -eq 0 ]; then
    echo "PASS $name ($seconds s)"
    exit 0
  fi
  grep -E '^(ERROR|FATAL)|error:|^(UNIT )?FAIL' "$log" | head -n 12
  tail -n 5 "$log"
  echo "FAIL $name ($seconds s): $(IFS=';'; echo "${faults[*]}")"
  exit 1
fi

# BAD INPUT
# The run must fail and print the expected message.
if [ ${#faults[@]} -eq 0 ]; then
  echo "FAIL $name: the bench passed its bad input"
  exit 1
fi
if ! grep -Em 1 "$expect_fail" "$log"; then
  grep -E '^(ERROR|FATAL)|error:|^(UNIT )?FAIL' "$log" | head -n 12
  echo "FAIL $name: the bench failed ($(IFS=';'; echo "${faults[*]}")) without the message /$expect_fail/"
  exit 1
fi
echo "PASS $name: the bench failed its bad input as it must ($(IFS=';'; echo "${faults[*]}"))"
exit 0
endef
UNIT_CHECK_SCRIPT := $(value UNIT_CHECK_TEXT)
export UNIT_CHECK_SCRIPT

# $(1) log, $(2) pass line, $(3) sources, $(4) top, $(5) plusargs
unit_sim = $(UNIT_CHECK) $(1) '$(2)' -- $(3) --top $(4) +seed=$(UNIT_SEED) $(5)

# $(1) bench, $(2) RTL list, $(3) bench folder, $(4) log
unit_bench = $(call unit_sim,$(4),$(UNIT_PASS),$(2) $(UNIT_MODELS) $(3)/fec_$(1)_tb.sv,fec_$(1)_tb)

UNIT_BENCHES = unit-descriptor unit-regs unit-loader unit-out-packer unit-core unit-cfg-cross unit-power-up

.PHONY: unit $(UNIT_BENCHES)
unit:
	status=0; \
	for target in $(UNIT_BENCHES); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

unit-descriptor:
	$(call unit_bench,descriptor,$(SKY130_RTL),$(KANAB_ROOT)/tb/unit,$(UNIT_DIR)/descriptor.log)

unit-regs:
	$(call unit_bench,regs,$(SKY130_RTL),$(KANAB_ROOT)/tb/unit,$(UNIT_DIR)/regs.log)

unit-loader:
	$(call unit_bench,loader,$(SKY130_RTL),$(KANAB_ROOT)/tb/unit,$(UNIT_DIR)/loader.log)

unit-out-packer:
	$(call unit_bench,out_packer,$(SKY130_RTL),$(KANAB_ROOT)/tb/unit,$(UNIT_DIR)/out_packer.log)

unit-cfg-cross:
	$(call unit_bench,cfg_cross,$(SKY130_RTL),$(KANAB_ROOT)/tb/unit,$(UNIT_DIR)/cfg_cross.log)

unit-power-up:
	$(call unit_bench,power_up,$(SKY130_RTL),$(KANAB_ROOT)/tb/unit,$(UNIT_DIR)/power_up.log)

# CORE BENCH
# The cases come from the reference model; a run takes at most four frames.
UNIT_CORE_CASES = $(UNIT_DIR)/core_cases
UNIT_CORE_GROUPS = f1_l3,f2_l2,f3_l3,f4_l3 f5_l2,f6_l3,f7_l8,f8_l3 f9_l3,f10_l2,f11_l8,f12_l3 \
	o1,o2,o3,o4 o5,o6,o7,o8 o9,o10,o11,o12

$(UNIT_CORE_CASES)/written: $(KANAB_ROOT)/tb/unit/fec_core_cases.py $(wildcard $(KANAB_ROOT)/model/*.py)
	rm -rf $(@D)
	python3 $(KANAB_ROOT)/tb/unit/fec_core_cases.py --out $(@D) > $(UNIT_DIR)/core_cases.log
	touch $@

# $(1) group, $(2) plusargs, $(3) RTL list, $(4) log
unit_core = cases=$$(echo $(1) | tr ',' ' '); plusargs=""; frame=0; \
	for name in $$cases; do plusargs="$$plusargs +case$$frame=$(UNIT_CORE_CASES)/$$name"; frame=$$((frame + 1)); done; \
	$(call unit_sim,$(4),^PASS fec_core_tb: 4 frames$$,$(3) $(UNIT_MODELS) $(KANAB_ROOT)/tb/unit/fec_core_tb.sv,fec_core_tb,+frames=$$frame $$plusargs $(2))

# Every second group holds each packer read back two times in three.
unit-core: $(UNIT_CORE_CASES)/written
	status=0; group=0; \
	for cases in $(UNIT_CORE_GROUPS); do \
	  group=$$((group + 1)); stall=$$((1 + 2 * (group % 2 == 0))); \
	  ( $(call unit_core,$$cases,+stall=$$stall,$(SKY130_RTL),$(UNIT_DIR)/core_$$group.log) ) || status=1; \
	done; exit $$status

# REGISTER FILE UNDER RESET RACES
UNIT_BENCHES += unit-regs-reset

.PHONY: unit-regs-reset
unit-regs-reset:
	$(call unit_bench,regs_reset,$(SKY130_RTL),$(KANAB_ROOT)/tb/unit,$(UNIT_DIR)/regs_reset.log)

# BAD INPUTS
# Each bench runs on a copy of one RTL file with one line changed, and must
# fail with the message that the change calls for.
UNIT_BAD_DIR = $(UNIT_DIR)/bad

# $(1) case, $(2) source file, $(3) perl edit (\x27 for a quote)
unit_bad_copy = mkdir -p $(UNIT_BAD_DIR)/$(1) && perl -pe '$(3)' $(2) > $(UNIT_BAD_DIR)/$(1)/$(notdir $(2)) && \
	{ test "$$(diff $(2) $(UNIT_BAD_DIR)/$(1)/$(notdir $(2)) | grep -c '^>')" = 1 || \
	  { echo "$(1): the edit does not change exactly one line of $(2)"; exit 1; }; }

# $(1) case, $(2) source file, $(3) RTL list
unit_bad_rtl = $(patsubst $(2),$(UNIT_BAD_DIR)/$(1)/$(notdir $(2)),$(3))

# $(1) case, $(2) source file, $(3) perl edit, $(4) message, $(5) RTL list, $(6) bench source, $(7) top and plusargs, $(8) pass line
unit_bad = $(call unit_bad_copy,$(1),$(2),$(3)) && \
	$(UNIT_CHECK) --expect-fail '$(4)' $(UNIT_BAD_DIR)/$(1).log '$(8)' -- \
	  $(call unit_bad_rtl,$(1),$(2),$(5)) $(UNIT_MODELS) $(6) --top $(7) +seed=$(UNIT_SEED)

UNIT_TB = $(KANAB_ROOT)/tb/unit
UNIT_RTL = $(KANAB_ROOT)/rtl

.PHONY: unit-bad
unit-bad: $(UNIT_CORE_CASES)/written
	$(call unit_bad,regs_saturate_4094,$(UNIT_RTL)/fec_regs.sv,s/12\x27d4095 :/12\x27d4094 :/,DESC_THRESHOLD bit 12: read 00000ffe,$(SKY130_RTL),$(UNIT_TB)/fec_regs_tb.sv,fec_regs_tb,$(UNIT_PASS))
	$(call unit_bad,descriptor_equal_corrupt,$(UNIT_RTL)/fec_descriptor.sv,s/best_score < \$$signed/best_score <= \$$signed/,score [0-9]+ at the threshold: format 0 corrupt 1,$(SKY130_RTL),$(UNIT_TB)/fec_descriptor_tb.sv,fec_descriptor_tb,$(UNIT_PASS))
	$(call unit_bad,loader_threshold_384,$(UNIT_RTL)/fec_descriptor.sv,s/\$$signed\(\{1\x27b0. desc_threshold\}\)/13\x27sd384/,watchdog: loader state .* handoff expected 1,$(SKY130_RTL),$(UNIT_TB)/fec_loader_tb.sv,fec_loader_tb,$(UNIT_PASS))
	$(call unit_bad,regs_limit_9,$(UNIT_RTL)/fec_regs.sv,s/hwdata\[3:0\] > 4\x27d8/hwdata[3:0] > 4\x27d9/,ITER_LIMIT saturation: read 00000009,$(SKY130_RTL),$(UNIT_TB)/fec_regs_tb.sv,fec_regs_tb,$(UNIT_PASS))
	$(call unit_bad,loader_saturate_6,$(UNIT_RTL)/fec_loader.sv,s/= 4\x27sd7;/= 4\x27sd6;/,channel word [0-9]+ is,$(SKY130_RTL),$(UNIT_TB)/fec_loader_tb.sv,fec_loader_tb,$(UNIT_PASS))
	$(call unit_bad,packer_frame_step_2,$(UNIT_RTL)/fec_out_packer.sv,s/frame_number \+ 6\x27d1/frame_number + 6\x27d2/,word of frame 2 while frame 1 is open,$(SKY130_RTL),$(UNIT_TB)/fec_out_packer_tb.sv,fec_out_packer_tb,$(UNIT_PASS))
	$(call unit_bad,count_cross_acknowledge_reset_0,$(UNIT_RTL)/fec_count_cross.sv,s/acknowledge <= 1\x27b1;/acknowledge <= 1\x27b0;/,PARTIAL_FRAMES read 0002 at [0-9.]+ ns. which the decoder last held,$(SKY130_RTL),$(UNIT_TB)/fec_regs_reset_tb.sv,fec_regs_reset_tb,$(UNIT_PASS))
	$(call unit_bad,count_cross_load_with_request,$(UNIT_RTL)/fec_count_cross.sv,s/!acknowledge_seen && !taken/!acknowledge_seen && !request/,count race trial [0-9]+.* with unknown bits,$(SKY130_RTL),$(UNIT_TB)/fec_regs_reset_tb.sv,fec_regs_reset_tb,$(UNIT_PASS))
	$(call unit_bad,cfg_cross_request_reset_1,$(UNIT_RTL)/fec_cfg_cross.sv,s/RESET_VALUE \(1\x27b0\)/RESET_VALUE (1\x27b1)/,bus race trial [0-9]+: decoder settings changed: limit X,$(SKY130_RTL),$(UNIT_TB)/fec_regs_reset_tb.sv,fec_regs_reset_tb,$(UNIT_PASS))
	$(call unit_bad,core_saturate_14,$(UNIT_RTL)/fec_core_pkg.sv,s/scaled = 4\x27d15;/scaled = 4\x27d14;/,ERROR cycle [0-9]+: frame [0-9] pass [0-9]+ bank,$(SKY130_RTL),$(UNIT_TB)/fec_core_tb.sv,fec_core_tb +frames=4 \
	  +case0=$(UNIT_CORE_CASES)/o1 +case1=$(UNIT_CORE_CASES)/o2 +case2=$(UNIT_CORE_CASES)/o3 +case3=$(UNIT_CORE_CASES)/o4,^PASS fec_core_tb: 4 frames)
	$(call unit_bad,cfg_cross_offer_in_bus_reset,$(UNIT_RTL)/fec_cfg_cross.sv,s/acknowledge <= 1\x27b0;/acknowledge <= 1\x27b1;/ if /acknowledge <= 1\x27b0;/ && $$seen++ == 0,copy after [0-9.]+ ns. bound,$(SKY130_RTL),$(UNIT_TB)/fec_cfg_cross_tb.sv,fec_cfg_cross_tb,$(UNIT_PASS))
	$(call unit_bad,cfg_cross_acknowledge_with_load,$(UNIT_RTL)/fec_cfg_cross.sv,s/taken <= 1\x27b1;/taken <= 1\x27b1; acknowledge <= 1\x27b1;/ if /taken <= 1\x27b1;/ && $$seen++ == 1,bus race trial [0-9]+.*: decoder settings changed to .* while hresetn was low,$(SKY130_RTL),$(UNIT_TB)/fec_regs_reset_tb.sv,fec_regs_reset_tb,$(UNIT_PASS))
	$(call unit_bad,power_up_start_edge,$(UNIT_RTL)/fec_outer_engine.sv,s/f2_valid && !pass_start \|->/f2_valid |->/,Time: 225000 .*u_outer\.even_metric_range,$(SKY130_RTL),$(UNIT_TB)/fec_power_up_tb.sv,fec_power_up_tb,$(UNIT_PASS))
	$(call unit_bad,power_up_reset_edge,$(UNIT_RTL)/fec_outer_engine.sv,s/ disable iff \(!rst_n\)$$// if /^  even_metric_range:/,Time: 5000 .*u_outer\.even_metric_range,$(SKY130_RTL),$(UNIT_TB)/fec_power_up_tb.sv,fec_power_up_tb,$(UNIT_PASS))
	@echo "unit-bad: every bench failed on its bad input, as it must"
