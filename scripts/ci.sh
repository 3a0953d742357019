#!/usr/bin/env bash
#------------------------------------------------------------------------------
# ci.sh
# Runs the integration steps and counts them
#------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"

passed=0
failed=0
failed_steps=()

# run_step NAME COMMAND...
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log"
  fi
}

# A sign-off run exits 0 for PASS, OPEN and PARTIAL, and fails on FAIL or ERROR
run_step model python3 model/selftest.py
run_step mbist_unit make mbist_unit
run_step ahb_unit make ahb_unit
run_step function signoff run signoff/plrx.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j "$threads"
run_step place make place THREADS="$threads"
run_step equivalence make equivalence THREADS="$threads"
run_step early signoff run signoff/plrx.toml --early build/flow/3_place.def --out build/signoff/ci-early -j "$threads"
run_step floorplan make check_floorplan

echo
for step in "${failed_steps[@]}"; do
  echo "failed step: $step"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
