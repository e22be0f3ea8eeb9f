#!/bin/bash
# continuous-integration steps; the sign-off function checks run beside the flow
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$1")
  fi
}

# signoff exits 0 for PARTIAL and OPEN, so a FAIL or ERROR verdict is read from its log
signoff_step() {
  local log=$1
  shift
  signoff run signoff/foggia.toml "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PARTIAL\|OPEN\|PASS\)' "$log"
}

signoff_step build/ci/function.log --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci > /dev/null &
function_job=$!

echo "=== flow through placement"
make place
record flow-through-placement $?

echo "=== early sign-off on the placed database"
signoff_step build/ci/early.log --early build/foggia/4_place.odb -j 8 --out build/signoff/early
record signoff-early $?

echo "=== floorplan check"
make check-floorplan
record floorplan-check $?

echo "=== four-state reset"
scripts/four_state_reset.sh
record four-state-reset $?

wait "$function_job"
status=$?
echo "=== sign-off lock, design, bench, coverage, mutants"
cat build/ci/function.log
record signoff-function "$status"

[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
