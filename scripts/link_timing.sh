#!/bin/bash
# host link timing figures of the interface chapter: the time from a packet to its command's strobe,
# and the discard window after a reset, swept over the phase of hclk against clk in Verilator
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "link timing: FAIL: $*"
  exit 1
}

work=${LINK_TIMING_DIR:-build/link_timing}
mkdir -p "$work"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "kit model $model not found"
done

# build
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -DFUNCTIONAL --Mdir "$work/obj" --cc --main --exe --prefix Vlink --top-module link_timing_tb -o link_timing \
  --x-initial unique --x-assign unique -Irtl "${models[@]}" scripts/link_timing/stubs.sv $rtl scripts/link_timing/link_timing_tb.sv \
  > "$work/verilate.log" 2>&1 || fail "verilator failed (see $work/verilate.log)"
make -s -C "$work/obj" -f Vlink.mk -j 4 OPT_FAST=-O1 > "$work/build.log" 2>&1 || fail "build failed (see $work/build.log)"

# runs: every 1 ns of hclk phase for the strobe sweeps, every 2 ns for the reset sweeps
rm -f "$work"/run_*.txt
{
  for phase in $(seq 0.5 1 39.5); do
    for kind in 0 1 2; do echo "$kind $phase 0"; done
  done
  for phase in $(seq 0.5 2 39.5); do
    echo "3 $phase 0"
    echo "4 $phase 0"
    for gap in 0 13 27 55 110 230 400 800; do echo "5 $phase $gap"; done
    for gap in 0 13 27 55 110 170 200 230 260 300 400 800 1600; do echo "6 $phase $gap"; done
  done
} | WORK=$work xargs -P 4 -n 3 sh -c '"$WORK/obj/link_timing" +kind=$0 +phase=$1 +gap=$2 > "$WORK/run_$0_$1_$2.txt" 2>&1 || echo "run $0 $1 $2 failed"' \
  > "$work/failed.txt"
[ -s "$work/failed.txt" ] && fail "$(wc -l < "$work/failed.txt") runs failed"

python3 scripts/link_timing.py "$work"
