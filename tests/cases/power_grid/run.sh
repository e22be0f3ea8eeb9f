#!/bin/bash
# the good case passes, and each bad input fails with these words in its last line, as it did when
# the cases were made: a strap at 12.5 mA/um, VSS at 2.083%, a file without its current column, and a
# connection between layers where the DEF has no via
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/power_grid
mkdir -p build/power_grid_cases
failed=0

expect() {
  local case=$1 status=$2 words=$3
  python3 scripts/power_grid.py "$cases/$case" --def "$cases/grid.def" --lef "$cases/pad.lef" \
    --table "build/power_grid_cases/$case.rst" > "build/power_grid_cases/$case.log" 2>&1
  local result=$?
  local last
  last=$(tail -1 "build/power_grid_cases/$case.log")
  if [ "$result" -eq "$status" ] && [[ "$last" == *"$words"* ]]; then
    echo "as expected  $case: $last"
  else
    echo "UNEXPECTED   $case (exit $result): $last"
    failed=1
  fi
}

expect good 0 "POWER-GRID PASS"
expect strap_over 1 "POWER-GRID FAIL: VDD TopMetal2 over 70% of the LEF limit (1 of 2)"
expect drop_over 1 "POWER-GRID FAIL: VSS drop 2.083%"
expect missing_column 1 "VSS.current.csv: columns"
expect stray_via 1 "1 connections between layers match no via of the DEF"
exit $failed
