#!/bin/bash
# four-state reset simulation of foggia in Icarus
# A gate netlist is simulated, the synthesized one unless another netlist or a database is named, because
# Icarus 13 cannot read the RTL as written (assignment patterns of packed structs, packed-array parameters).
# Every flop of the netlist starts at X, as it can in silicon.
set -u
caller=$PWD
cd "$(dirname "$0")/.."
start=$SECONDS

fail() {
  echo "FOUR-STATE FAIL: $1"
  exit 1
}

# arguments
bad=0
design=build/foggia/1_synth.v
for argument in "$@"; do
  case $argument in
    --bad) bad=1 ;;
    -*) fail "unknown option $argument (usage: scripts/four_state_reset.sh [--bad] [netlist.v | database.odb])" ;;
    /*) design=$(realpath -m -s --relative-base="$PWD" "$argument") ;;
    *) design=$(realpath -m -s --relative-base="$PWD" "$caller/$argument") ;;
  esac
done

# tools and models
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "kit model $model not found"
done
[ -f "$design" ] || fail "$design not found"

name=$(basename "${design%.*}")
[ "$bad" -eq 1 ] && name=${name}_bad
work=build/four_state/$name
rm -rf "$work"
mkdir -p "$work"

# netlist
case $design in
  *.odb)
    command -v openroad > /dev/null || fail "openroad not found"
    netlist=$work/netlist.v
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$work/write_netlist.tcl"
    timeout 600 openroad -no_init -exit -threads 2 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || fail "openroad could not write the netlist of $design (see $work/write_netlist.log)"
    [ -s "$netlist" ] || fail "openroad wrote no netlist for $design"
    ;;
  *.v) netlist=$design ;;
  *) fail "$design is neither a netlist (.v) nor a database (.odb)" ;;
esac

simulated="$design (gate netlist)"
[ "$netlist" = "$design" ] || simulated="$design (gate netlist written by OpenROAD)"

# --bad removes the reset of the trip latch of axis 0
if [ "$bad" -eq 1 ]; then
  simulated="$simulated with the bad input of tests/cases/four_state_reset_bad_input.py"
  python3 tests/cases/four_state_reset_bad_input.py "$netlist" "$work/bad_input.v" 2> "$work/bad_input.log" \
    || fail "bad input not applied: $(tail -1 "$work/bad_input.log")"
  netlist=$work/bad_input.v
fi

# cell models with a flop delay
# The kit's flops switch in zero time, so a flop whose clock passes more buffers than its neighbour's takes
# the neighbour's new value in the same time step, and a synchronizer loses a stage. The run-time copy gives
# every flop and latch output 100 ps, more than any zero-delay clock tree skews.
cells=$work/sg13g2_stdcell_delayed.v
sed -E 's/^([[:space:]]*ihp_(dff|latch)[a-z0-9_]*)[[:space:]]+\(/\1 #0.1 (/' "${models[0]}" > "$cells"
delayed=$(grep -cE '^[[:space:]]*ihp_(dff|latch)[a-z0-9_]* #0\.1 \(' "$cells")
undelayed=$(grep -cE '^[[:space:]]*ihp_(dff|latch)[a-z0-9_]*[[:space:]]+\(' "$cells")
[ "$delayed" -gt 0 ] && [ "$undelayed" -eq 0 ] \
  || fail "flop delay not applied to the kit's cell models ($delayed delayed, $undelayed left)"

# cells without a model
# only bond pads are allowed, which are physical and get an empty module
grep -ohE '^[[:space:]]*module[[:space:]]+[A-Za-z0-9_]+' "${models[@]}" | awk '{print $2}' | sort -u > "$work/models.txt"
grep -oE '^[[:space:]]*[A-Za-z_][A-Za-z0-9_]*[[:space:]]+(\\[^[:space:]]+|[A-Za-z_][A-Za-z0-9_$]*)[[:space:]]*\(' "$netlist" \
  | awk '$1 !~ /^(module|input|output|inout|wire|reg|assign)$/ {print $1}' | sort -u > "$work/cells.txt"
: > "$work/stubs.v"
for cell in $(comm -23 "$work/cells.txt" "$work/models.txt"); do
  case $cell in
    foggia) ;;
    bondpad_*) printf 'module %s (pad);\n  inout pad;\nendmodule\n' "$cell" >> "$work/stubs.v" ;;
    *) fail "no model for cell $cell" ;;
  esac
done

# compile
# ivl's exit status is its error count modulo 256, so the log is read as well
timeout 600 iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/sim.vvp" \
  tb/four_state_tb.sv "$netlist" "$work/stubs.v" "$cells" "${models[@]:1}" > "$work/compile.log" 2>&1
status=$?
unexpected=$(grep -vE ': sorry: ifnone with an edge-sensitive path is not supported\.$' "$work/compile.log" | head -1)
[ "$status" -eq 0 ] && [ -z "$unexpected" ] && [ -s "$work/sim.vvp" ] \
  || fail "compilation: ${unexpected:-exit status $status} (see $work/compile.log)"

# simulate, core reset released first and host reset first, each held for at least the minimum 8 cycles
run_us=45
runs=(core_first link_first)
declare -A plusargs=([core_first]="+rst_cycles=8 +hrst_cycles=8" [link_first]="+rst_cycles=40 +hrst_cycles=8")
pids=()
for run in "${runs[@]}"; do
  (cd "$work" && timeout 1200 vvp -n sim.vvp +run_us=$run_us ${plusargs[$run]} > "$run.log" 2>&1
   echo $? > "$run.status") &
  pids+=($!)
done
wait "${pids[@]}"

reasons=()
for run in "${runs[@]}"; do
  log=$work/$run.log
  status=$(cat "$work/$run.status" 2> /dev/null || echo missing)
  echo "run $run"
  grep -vE '^(RESULT |.*\$finish called at )' "$log"
  [ "$status" = 124 ] && { reasons+=("$run: time-out after 1200 s"); continue; }
  [ "$status" = 0 ] || { reasons+=("$run: vvp exit status $status"); continue; }
  unparsed=$(grep -vE '^(resets|gate_h|gate_l|fault_n|mod_clk0|mod_clk1|htx_clk|htx_frame|htx_data)(\[[0-9:]+\])? +|^RESULT |\$finish called at ' "$log" | head -1)
  [ -z "$unparsed" ] && grep -q '^resets ' "$log" || { reasons+=("$run: unparsed output '${unparsed:-no report}'"); continue; }
  result=$(grep '^RESULT ' "$log" | tail -1)
  case $result in
    "RESULT PASS") ;;
    "RESULT FAIL: "*) reasons+=("$run: ${result#RESULT FAIL: }") ;;
    *) reasons+=("$run: no result line") ;;
  esac
done

echo "simulated $simulated on the kit's cell, pad and SRAM models, every flop at X at the start," \
  "${run_us} us per reset order, $((SECONDS - start)) s"
[ ${#reasons[@]} -eq 0 ] && { echo "FOUR-STATE PASS"; exit 0; }

# a reason shared by both runs is given once
distinct=$(printf '%s\n' "${reasons[@]}" | sed 's/^[a-z_]*: //' | sort -u)
if [ ${#reasons[@]} -eq ${#runs[@]} ] && [ "$(echo "$distinct" | wc -l)" -eq 1 ]; then
  fail "$distinct (both reset orders)"
fi
fail "$(printf '%s, ' "${reasons[@]}" | sed 's/, $//')"
