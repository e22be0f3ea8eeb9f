#!/bin/bash
# the placed database has no clock tree, so the clock tree check must fail on insertion and skew at
# every corner. On the placed design with placement parasitics it failed so, with clk insertion 55.5,
# 42.2 and 36.9 ns and skew 45.0, 34.4 and 30.0 ns at slow, typical and fast, hclk insertion 7.3, 6.5
# and 6.1 ns, and exit code 1.
cd "$(dirname "$0")/../.."
output=$(scripts/clock_tree.sh build/foggia/4_place.odb)
status=$?
echo "$output"

problems=()
[ "$status" -ne 0 ] || problems+=("exit code 0")
for corner in slow typ fast; do
  echo "$output" | grep -q "^CLOCK-TREE FAIL: $corner: clk insertion .* over 3.5, clk skew .* over 0.6" \
    || problems+=("$corner did not fail on clk insertion and skew")
done
[ "$(echo "$output" | tail -1)" = "CLOCK-TREE FAIL: slow typ fast" ] || problems+=("last line")

if [ ${#problems[@]} -gt 0 ]; then
  echo "bad input not caught: ${problems[*]}"
  exit 1
fi
echo "bad input caught"
