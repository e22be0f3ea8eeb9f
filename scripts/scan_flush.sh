#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: [SCAN_FLUSH_SEED=N] scripts/scan_flush.sh [--break scd|reset|clock] DATABASE.odb" >&2
}

fail() {
  echo "SCAN-FLUSH FAIL: $*"
  exit 1
}

fault=
while [ $# -gt 0 ]; do
  case $1 in
    --break)
      [ $# -ge 2 ] || { usage; fail "--break needs a fault"; }
      fault=$2
      shift 2
      ;;
    -h | --help)
      usage
      exit 0
      ;;
    -*)
      usage
      fail "unknown option $1"
      ;;
    *)
      break
      ;;
  esac
done
[ $# -eq 1 ] || { usage; fail "one database expected"; }
database=$1

# tools and inputs
[ -f "$database" ] || fail "$database does not exist"
for tool in openroad yosys verilator timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
for file in "$liberty" tb/scan_flush_tb.sv; do
  [ -f "$file" ] || fail "$file does not exist"
done

build=build/scan_flush
mkdir -p $build
rm -rf $build/obj $build/netlist.v $build/stubs.v $build/cells.v $build/trace.txt $build/chain_*.txt $build/*.log
start=$SECONDS

# the placement log beside the database holds the chain lengths of the stitching
placement_log=$(dirname "$database")/4_place.log

# broken copy
# the bad input of tests/cases is applied to a copy, and the check must then fail on it
if [ -n "$fault" ]; then
  case $fault in
    scd | reset | clock) ;;
    *) fail "unknown fault '$fault' (scd, reset or clock)" ;;
  esac
  BREAK_DB=$database BREAK_OUT=$build/broken.odb BREAK_FAULT=$fault \
    timeout 300 openroad -no_init -exit -threads 1 tests/cases/scan_flush_bad_input.tcl > $build/break.log 2>&1 ||
    { tail -20 $build/break.log; fail "the bad input could not be written"; }
  grep '^broken:' $build/break.log
  database=$build/broken.odb
fi

# cell models
# combinational cells and flops from the typical Liberty. The clock gate, which the reader leaves out, and
# the signal pads are modelled in the bench.
TMPDIR=/tmp timeout 120 yosys -q -l $build/cells.log \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" > /dev/null 2>&1 ||
  fail "yosys could not write the cell models (see $build/cells.log)"
sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $build/cells.v tb/scan_flush_tb.sv | sort -u > $build/models.txt

# netlist, stubs and chain trace
cat > $build/netlist.tcl << 'EOF'
set build $::env(SCAN_FLUSH_BUILD)
read_db $::env(SCAN_FLUSH_DB)
set block [ord::get_db_block]

# clock tree synthesis gives some nets the names of instances, which Verilator refuses. Those nets are
# renamed in memory, and the database is left as it is.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set suffix 0
  while {[$block findNet ${name}_net$suffix] ne "NULL" || [$block findInst ${name}_net$suffix] ne "NULL"} {
    incr suffix
  }
  $net rename ${name}_net$suffix
}
write_verilog $build/netlist.v

# stubs
# SRAMs get empty modules with outputs low, and supply pads, corners, fillers and bond pads empty ones,
# because none is on a chain. Any other cell without a model stops the check.
set known [split [string trim [read [set file [open $build/models.txt]]]] \n]
close $file
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set stubs [open $build/stubs.v w]
set stubbed {}
foreach name [lsort [dict keys $masters]] {
  if {$name in $known} continue
  set master [dict get $masters $name]
  set ports [dict create]
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    set pin_name [$pin getName]
    set index -1
    regexp {^(.*)\[(\d+)\]$} $pin_name -> pin_name index
    set width [expr {[dict exists $ports $pin_name] ? max([lindex [dict get $ports $pin_name] 1], $index + 1) : $index + 1}]
    set direction [expr {[$pin getIoType] eq "OUTPUT" ? "output" : "input"}]
    dict set ports $pin_name [list $direction $width]
  }
  set outputs [dict filter $ports script {pin kind} {expr {[lindex $kind 0] eq "output"}}]
  if {![$master isBlock] && [dict size $outputs] > 0} {
    error "no simulation model for $name"
  }
  puts $stubs "module $name ([join [dict keys $ports] {, }]);"
  dict for {pin kind} $ports {
    lassign $kind direction width
    puts $stubs "  $direction [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]$pin;"
  }
  dict for {pin kind} $outputs {
    puts $stubs "  assign $pin = '0;"
  }
  puts $stubs "endmodule\n"
  lappend stubbed $name
}
close $stubs
puts "stubs: [join $stubbed {, }]"

# chain trace
# each chain is followed from its hrx_data pad through SCD pins, buffers and delay cells, and must reach the
# A1 input of the multiplexer in front of its htx_data pad.
proc pad_of {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach pin [$net getITerms] {
    if {[string match PAD* [[[$pin getInst] getMaster] getType]]} {
      return [$pin getInst]
    }
  }
  error "port $port reaches no pad"
}

proc driver_through_buffers {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [regexp {^sg13g2_(buf|dlygate4sd\d)_} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $driver
}

proc loads_through_buffers {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[regexp {^sg13g2_(buf|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[loads_through_buffers [$output getNet]]
      }
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

set trace [open $build/trace.txt w]
set on_chain [dict create]
for {set i 0} {$i < 4} {incr i} {
  set net [[[pad_of "hrx_data\[$i\]"] findITerm p2c] getNet]
  set select [driver_through_buffers [[[pad_of "htx_data\[$i\]"] findITerm c2p] getNet]]
  set registers {}
  set state complete
  while 1 {
    set next {}
    set ends {}
    foreach pin [loads_through_buffers $net] {
      switch [[$pin getMTerm] getName] {
        SCD {lappend next [$pin getInst]}
        A1 {lappend ends [$pin getInst]}
      }
    }
    if {[llength $next] > 1} {
      set state "forks after [llength $registers] registers at [$net getName]"
      break
    }
    if {[llength $next] == 0} {
      if {$select eq "NULL" || [$select getInst] ni $ends} {
        set state "ends after [llength $registers] registers at [$net getName], short of the test multiplexer"
      }
      break
    }
    set register [lindex $next 0]
    if {[dict exists $on_chain [$register getName]]} {
      set state "meets [$register getName] a second time"
      break
    }
    dict set on_chain [$register getName] $i
    lappend registers [$register getName]
    set net [[$register findITerm Q] getNet]
    if {$net eq "NULL"} {
      set state "ends at [$register getName], whose Q is open"
      break
    }
  }
  set file [open $build/chain_$i.txt w]
  puts $file [join $registers \n]
  close $file
  puts $trace "chain $i [llength $registers] $state"
}
set scan_registers 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_registers
  }
}
puts $trace "registers [dict size $on_chain] $scan_registers"
close $trace
EOF
SCAN_FLUSH_DB=$database SCAN_FLUSH_BUILD=$build \
  timeout 300 openroad -no_init -exit -threads 1 $build/netlist.tcl > $build/netlist.log 2>&1 ||
  { tail -20 $build/netlist.log; fail "openroad could not write the netlist or trace the chains"; }
grep '^stubs:' $build/netlist.log

# traced lengths against the stitching
problems=()
lengths=()
for i in 0 1 2 3; do
  read -r word index length state < <(grep "^chain $i " $build/trace.txt) ||
    fail "no trace of chain $i in $build/trace.txt"
  [[ $length =~ ^[0-9]+$ ]] || fail "unreadable trace of chain $i: $length $state"
  [ "$state" = complete ] || problems+=("chain $i $state")
  stitched=
  if [ -f "$placement_log" ]; then
    stitched=$(sed -n "s/^scan chain $i: \([0-9]*\) registers.*/\1/p" "$placement_log" | tail -1)
    [ -n "$stitched" ] || fail "$placement_log holds no length of chain $i"
    [ "$stitched" = "$length" ] || problems+=("chain $i: $length registers traced, $stitched stitched")
  fi
  echo "chain $i: $length registers traced${stitched:+, $stitched in the placement log}"
  # a chain that breaks is simulated at its stitched length, so that the flush shows where it stops
  [ "$state" = complete ] || [ -z "$stitched" ] || length=$stitched
  lengths+=("$length")
done
[ -f "$placement_log" ] || echo "note: no placement log beside $database, lengths not compared with the stitching"
read -r word traced total < <(grep '^registers ' $build/trace.txt) || fail "no register count in the trace"
[ "$traced" = "$total" ] || problems+=("$traced of $total scan registers are on a chain")

# bench
# Verilator is two-state, so every register starts from a random value instead of X, and a register that
# never loads shows as a stuck or stale bit. The C++ is compiled without optimization, which builds in
# under a minute where -Os takes about four, and the run itself takes seconds either way.
timeout 1200 verilator --binary --timing -j 2 --top-module scan_flush_tb --timescale 1ns/1ps \
  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $build/obj -o scan_flush_sim \
  $build/cells.v $build/stubs.v $build/netlist.v tb/scan_flush_tb.sv > $build/build.log 2>&1 ||
  { grep -m 20 '%Error' $build/build.log; fail "the bench did not build (see $build/build.log)"; }
echo "bench built in $((SECONDS - start)) s"

seed=${SCAN_FLUSH_SEED:-1}
plusargs=()
for i in 0 1 2 3; do
  plusargs+=("+length$i=${lengths[$i]}")
done
timeout 600 $build/obj/scan_flush_sim "${plusargs[@]}" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed > $build/sim.log 2>&1
status=$?
grep '^chain [0-3]: length\|^shifted' $build/sim.log
verdict=$(grep '^SCAN-FLUSH ' $build/sim.log | tail -1)
[ "$status" -eq 0 ] || problems+=("the simulation stopped with status $status")
[ "$(grep -c '^chain [0-3]: length' $build/sim.log)" -eq 4 ] || problems+=("the bench did not report every chain")
case $verdict in
  "SCAN-FLUSH PASS") ;;
  "SCAN-FLUSH FAIL"*) problems+=("${verdict#SCAN-FLUSH FAIL: }") ;;
  *) problems+=("the bench gave no verdict (see $build/sim.log)") ;;
esac
echo "run time $((SECONDS - start)) s"

if [ ${#problems[@]} -gt 0 ]; then
  printf '%s\n' "${problems[@]}"
  fail "$(IFS=';'; echo "${problems[*]}" | sed 's/;/; /g')"
fi
echo "SCAN-FLUSH PASS"
