#!/bin/bash
# how the clk insertion of the latest register divides along its clock path, at the three corners, one
# openroad session each. A report for doc/physical.rst; scripts/clock_tree.sh is the check.
# usage: scripts/clock_budget.sh DATABASE SPEF_FOLDER
set -u
if [ $# -ne 2 ]; then
  echo "usage: $0 DATABASE SPEF_FOLDER" >&2
  exit 2
fi
database=$(realpath -m "$1")
spef_folder=$(realpath -m "$2")
cd "$(dirname "$0")/.."
declare -A spef_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
status=0
for corner in slow typ fast; do
  log=$(mktemp)
  CLOCK_BUDGET_DB=$database CLOCK_BUDGET_CORNER=$corner CLOCK_BUDGET_SPEF=$spef_folder/${spef_corner[$corner]}.spef \
    openroad -no_init -exit scripts/clock_budget.tcl > "$log" 2>&1
  if [ $? -ne 0 ] || ! grep -q "^CLOCK-BUDGET $corner$" "$log"; then
    tail -5 "$log"
    echo "CLOCK-BUDGET FAIL: $corner"
    status=1
  else
    sed -n '/^corner /,/^CLOCK-BUDGET /p' "$log"
  fi
  rm -f "$log"
done
exit $status
