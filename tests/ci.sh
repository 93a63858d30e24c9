#!/usr/bin/env bash
# Runs every CI step, prints each result, and exits non-zero if one failed.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD_DIR="${BUILD_DIR:-$PWD/build}"
LOG_DIR="$BUILD_DIR/ci"
RESULTS="$LOG_DIR/results.txt"
mkdir -p "$LOG_DIR"
rm -f "$RESULTS"

# A step whose name stands as a key in signoff/pending is a listed miss: its
# failure is shown as OPEN, and a pass fails the step until the row goes.
listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2> /dev/null
}

# Steps of different lanes run at the same time, so each result is written
# whole, in one line of the results file and one block on the output.
step() {
  local name="$1"
  shift
  local started=$SECONDS
  local verdict lines message
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    if listed "$name"; then
      verdict=FAIL
      message="it passes, so its row in signoff/pending must go"
      lines=0
    else
      verdict=PASS
      message=""
      lines=0
    fi
  elif listed "$name"; then
    verdict=OPEN
    message="listed in signoff/pending, last lines of $LOG_DIR/$name.log:"
    lines=12
  else
    verdict=FAIL
    message="last lines of $LOG_DIR/$name.log:"
    lines=25
  fi
  local block="$LOG_DIR/$name.result"
  {
    echo "$verdict  $name ($((SECONDS - started)) s)${message:+, $message}"
    [ "$lines" -eq 0 ] || tail -n "$lines" "$LOG_DIR/$name.log" | sed 's/^/      /'
  } > "$block"
  cat "$block"
  echo "$verdict $name" >> "$RESULTS"
}

# A verdict line other than PASS, OPEN or PARTIAL fails the step.
signoff_step() {
  local log="$1"
  shift
  "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log" && [ "$status" -eq 0 ]
}

# SOURCES AND BENCHES
# Sign-off of the sources, the threshold mutants, the proofs of two lane
# mutants and the unit benches.
source_lane() {
  step function signoff_step "$LOG_DIR/function.out" make --no-print-directory function
  step threshold_mutants make --no-print-directory threshold-mutants
  step threshold_mutants_bad_input make --no-print-directory threshold-mutants-bad
  step lane_mutant_proofs make --no-print-directory lane-mutant-proofs
  step lane_mutant_proofs_bad_input make --no-print-directory lane-mutant-proofs-bad

  step unit_descriptor make --no-print-directory unit-descriptor
  step unit_regs make --no-print-directory unit-regs
  step unit_loader make --no-print-directory unit-loader
  step unit_out_packer make --no-print-directory unit-out-packer
  step unit_core make --no-print-directory unit-core
  step unit_cfg_cross make --no-print-directory unit-cfg-cross
  step unit_regs_reset make --no-print-directory unit-regs-reset
  step unit_power_up make --no-print-directory unit-power-up
  step unit_bad_input make --no-print-directory unit-bad
}

# LAYOUT AT FULL SIZE
# Synthesis, layout, equivalence and the own checks of the routed layout. The
# layout's sign-off checks run beside the rest once routing is done.
layout_checks_lane() {
  step layout signoff_step "$LOG_DIR/layout.out" make --no-print-directory layout-checks
}

layout_lane() {
  step synth make --no-print-directory synth
  step place make --no-print-directory place-def
  step early signoff_step "$LOG_DIR/early.out" make --no-print-directory early
  step route make --no-print-directory finish
  grep -q "^PASS route$" "$RESULTS" || return

  layout_checks_lane &
  local checks=$!

  step equivalence make --no-print-directory equivalence
  step equivalence_bad_input make --no-print-directory equivalence-bad-output
  step clock_tree make --no-print-directory clock-check
  step clock_tree_bad_input make --no-print-directory clock-check-bad
  step port_result make --no-print-directory port-result
  step floorplan make --no-print-directory check-floorplan
  step floorplan_bad_input make --no-print-directory check-floorplan-bad
  step floorplan_routed make --no-print-directory check-floorplan-routed
  step floorplan_routed_bad_input make --no-print-directory check-floorplan-routed-bad
  wait "$checks"
}

started=$SECONDS
source_lane &
sources=$!
layout_lane
wait "$sources"

passed=$(grep -c "^PASS " "$RESULTS")
failed=$(grep -c "^FAIL " "$RESULTS")
open=$(grep -c "^OPEN " "$RESULTS")
[ "$open" -eq 0 ] || echo "$open open, listed in signoff/pending"
echo "$passed passed, $failed failed, in $((SECONDS - started)) s"
if ! grep -q "^PASS route$" "$RESULTS"; then
  echo "FAIL  the steps after routing did not run, because routing failed"
  exit 1
fi
[ "$failed" -eq 0 ]
