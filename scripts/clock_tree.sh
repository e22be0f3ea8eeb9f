#!/bin/bash
# clock insertion and skew from the clock pads at the three corners, one openroad session for each
# usage: scripts/clock_tree.sh [DATABASE] [SPEF_FOLDER]
set -u
database=${1:-}
spef_folder=${2:-}
[ -z "$database" ] || database=$(realpath -m "$database")
[ -z "$spef_folder" ] || spef_folder=$(realpath -m "$spef_folder")
cd "$(dirname "$0")/.."
database=${database:-build/foggia/6_final.odb}

# SPEF files are named after the sign-off corners
declare -A spef_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
log=$(mktemp)
trap 'rm -f "$log"' EXIT

failed=()
for corner in slow typ fast; do
  spef=""
  if [ -n "$spef_folder" ]; then
    spef=$spef_folder/${spef_corner[$corner]}.spef
  fi
  start=$SECONDS
  CLOCK_TREE_DB=$database CLOCK_TREE_CORNER=$corner CLOCK_TREE_SPEF=$spef \
    openroad -no_init -exit scripts/clock_tree.tcl > "$log" 2>&1
  status=$?
  if grep -q '^CLOCK-TREE ' "$log"; then
    sed -n '/^corner \|^CLOCK-TREE /,$p' "$log"
  else
    tail -20 "$log"
  fi
  echo "($corner: $((SECONDS - start)) s)"
  if [ "$status" -ne 0 ] || [ "$(grep '^CLOCK-TREE ' "$log" | tail -1)" != "CLOCK-TREE PASS: $corner" ]; then
    failed+=("$corner")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "CLOCK-TREE FAIL: ${failed[*]}"
  exit 1
fi
echo "CLOCK-TREE PASS"
