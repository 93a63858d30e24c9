#!/usr/bin/env bash
# Runs every CI step in order, prints each result, and exits non-zero if one failed.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD_DIR="${BUILD_DIR:-$PWD/build}"
LOG_DIR="$BUILD_DIR/ci"
mkdir -p "$LOG_DIR"

passed=0
failed=0
open=0
failures=()

# A step whose name stands as a key in signoff/pending is a listed miss: its
# failure is shown as OPEN, and a pass fails the step until the row goes.
listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2> /dev/null
}

step() {
  local name="$1"
  shift
  local started=$SECONDS
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    if listed "$name"; then
      failed=$((failed + 1))
      failures+=("$name")
      echo "FAIL  $name ($((SECONDS - started)) s): it passes, so its row in signoff/pending must go"
    else
      passed=$((passed + 1))
      echo "PASS  $name ($((SECONDS - started)) s)"
    fi
  elif listed "$name"; then
    open=$((open + 1))
    echo "OPEN  $name ($((SECONDS - started)) s), listed in signoff/pending, last lines of $LOG_DIR/$name.log:"
    tail -n 12 "$LOG_DIR/$name.log" | sed 's/^/      /'
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of $LOG_DIR/$name.log:"
    tail -n 25 "$LOG_DIR/$name.log" | sed 's/^/      /'
  fi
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

# SIGN-OFF OF THE SOURCES
step function signoff_step "$LOG_DIR/function.out" make --no-print-directory function

# RELEASE 1.2 SOURCES: THE PATCHED COPY'S LOCK, DESIGN AND BENCH
step eco_bench signoff_step "$LOG_DIR/eco_bench.out" make --no-print-directory eco-bench
step eco_threshold_mutants make --no-print-directory eco-threshold-mutants
step eco_threshold_mutants_bad_input make --no-print-directory eco-threshold-mutants-bad

# SYNTHESIS AND LAYOUT AT FULL SIZE
step synth make --no-print-directory synth
step place make --no-print-directory place-def
step early signoff_step "$LOG_DIR/early.out" make --no-print-directory early
step route make --no-print-directory finish
step layout signoff_step "$LOG_DIR/layout.out" make --no-print-directory layout-checks

# EQUIVALENCE OF THE LAST NETLIST AND THE RTL
step equivalence make --no-print-directory equivalence
step equivalence_bad_input make --no-print-directory equivalence-bad-output

# CLOCK TREE
step clock_tree make --no-print-directory clock-check
step clock_tree_bad_input make --no-print-directory clock-check-bad

# PORT RESULT, IHP REFERENCE AGAINST SKY130
step port_result make --no-print-directory port-result

# FLOORPLAN AND SCAN TARGETS
step floorplan make --no-print-directory check-floorplan
step floorplan_bad_input make --no-print-directory check-floorplan-bad

# RELEASE 1.2: THE ECO ON RELEASE 1.1'S ROUTED DATABASE
step eco_layout make --no-print-directory eco-layout
step eco_layout_checks signoff_step "$LOG_DIR/eco_layout_checks.out" make --no-print-directory eco-layout-checks
step eco_clock_tree make --no-print-directory eco-clock-check
step eco_floorplan make --no-print-directory eco-check-floorplan
step eco_floorplan_bad_input make --no-print-directory eco-check-floorplan-bad

[ "$open" -eq 0 ] || echo "$open open, listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
