#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/views_check.sh HANDOFF_FOLDER DATABASE.odb" >&2
}

[ $# -eq 2 ] || { usage; echo "VIEWS-CHECK FAIL: a hand-off folder and a database expected"; exit 1; }
handoff=${1%/}
database=$2
work=${handoff}_check
corners="slow typ fast"
modes="func shift"
files="foggia.gds foggia.lef foggia.v foggia_pg.v"
for corner in $corners; do files="$files foggia_$corner.lib foggia_$corner.spef"; done
for mode in $modes; do files="$files foggia_$mode.sdc"; done

# the read-back must reproduce the reference slacks to within this many nanoseconds
tolerance=0.002

passed=0
failed=0
pass() {
  echo "PASS $*"
  passed=$((passed + 1))
}
fail() {
  echo "FAIL $*"
  failed=$((failed + 1))
}
joined() {
  printf '%s; ' "$@" | sed 's/; $//'
}
finish() {
  echo "run time $((SECONDS - start)) s"
  echo "views-check: $passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit
}

# tools and inputs
start=$SECONDS
for tool in openroad sta klayout python3 sha256sum timeout; do
  command -v $tool > /dev/null || { fail "tools: $tool is not installed"; finish; }
done
[ -n "${FLOW_HOME:-}" ] || { fail "tools: FLOW_HOME is not set"; finish; }
[ -n "${PDK_ROOT:-}" ] || { fail "tools: PDK_ROOT is not set"; finish; }
[ -d "$handoff" ] || { fail "inputs: $handoff does not exist"; finish; }
[ -f "$database" ] || { fail "inputs: $database does not exist"; finish; }
rm -rf "$work"
mkdir -p "$work"
export VIEWS_HANDOFF=$handoff VIEWS_DATABASE=$database VIEWS_WORK=$work

# a tool's log may hold only the warnings listed here. The pad ring's corner, filler and bond pad cells
# have no timing view, and the timer makes black boxes of them.
known_warnings='^Warning 198: .* module (bondpad_70x70|sg13g2_Corner|sg13g2_Filler[0-9]+) not found'
stray_lines() {
  grep -E -i '^(\[?warning|\[?error|error:)' "$1" | grep -E -v "$known_warnings${2:+|$2}" | head -3 | paste -s -d ';' - | sed 's/;/; /g'
}

# a line "NAME value ..." of a log, or nothing
figure() {
  sed -n "s/^$2 //p" "$1" | tail -1
}

# manifest
# every hand-off file is listed once with its stage, generator and checksum, and nothing else is in the folder
manifest=$handoff/MANIFEST.tsv
if [ ! -f "$manifest" ]; then
  fail "manifest: $manifest does not exist"
else
  problems=()
  header=$(grep -v '^#' "$manifest" | head -1)
  [ "$header" = "$(printf 'file\tstage\tgenerator\tsha256')" ] || problems+=("unexpected header '$header'")
  declare -A listed=()
  while IFS=$'\t' read -r name stage generator checksum rest; do
    if [ -z "$name" ] || [ -z "$stage" ] || [ -z "$generator" ] || [ -n "$rest" ] || [[ ! $checksum =~ ^[0-9a-f]{64}$ ]]; then
      problems+=("unreadable line '$name $stage $generator $checksum'")
      continue
    fi
    [ -z "${listed[$name]:-}" ] || problems+=("$name listed twice")
    listed[$name]=1
    if [ ! -f "$handoff/$name" ]; then
      problems+=("$name is listed but missing")
    elif [ "$(sha256sum < "$handoff/$name" | cut -c1-64)" != "$checksum" ]; then
      problems+=("$name does not match its checksum")
    fi
  done < <(grep -v '^#' "$manifest" | tail -n +2)
  for name in $files; do
    [ -n "${listed[$name]:-}" ] || problems+=("$name is missing from the manifest")
  done
  for name in "${!listed[@]}"; do
    [[ " $files " == *" $name "* ]] || problems+=("$name is listed but is no hand-off view")
  done
  for path in "$handoff"/*; do
    name=$(basename "$path")
    [ "$name" = MANIFEST.tsv ] || [ -n "${listed[$name]:-}" ] || problems+=("$name is in the folder but not listed")
  done
  if [ ${#problems[@]} -eq 0 ]; then
    pass "manifest: ${#listed[@]} files, checksums match"
  else
    fail "manifest: $(joined "${problems[@]}")"
  fi
fi

# database and abstract
cat > "$work/abstract.tcl" << 'EOF'
source flow/kit.tcl
set_thread_count 4
set handoff $::env(VIEWS_HANDOFF)

# database
set final [odb::dbDatabase_create]
odb::read_db $final $::env(VIEWS_DATABASE)
set block [[$final getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_size [format "%.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
}
set facts [open $::env(VIEWS_WORK)/ports.txt w]
puts $facts [join [lsort [dict keys $ports]] \n]
close $facts
puts "database_die $die_size"
puts "database_ports [dict size $ports]"
puts "database_instances [llength [$block getInsts]]"

# abstract
read_lef $kit_tech_lef
read_lef $handoff/foggia.lef
set master [[ord::get_db] findMaster foggia]
if {$master eq "NULL"} {
  puts "abstract_result FAIL no macro foggia"
  exit
}
set size [format "%.3f %.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
set pins [dict create]
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType]]
}
puts "abstract_size $size"
puts "abstract_pins [dict size $pins]"
set problems {}
if {[$master getType] ne "BLOCK"} {
  lappend problems "class [$master getType]"
}
if {$size ne $die_size} {
  lappend problems "size $size against a die of $die_size"
}
dict for {name kind} $ports {
  if {![dict exists $pins $name]} {
    lappend problems "no pin $name"
  } elseif {[lindex $kind 1] ne [lindex [dict get $pins $name] 1]} {
    lappend problems "$name is [lindex [dict get $pins $name] 1], the port [lindex $kind 1]"
  } elseif {[lindex $kind 1] eq "SIGNAL" && [lindex $kind 0] ne [lindex [dict get $pins $name] 0]} {
    lappend problems "$name is [lindex [dict get $pins $name] 0], the port [lindex $kind 0]"
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $ports $name]} {
    lappend problems "pin $name is no port"
  }
}
puts "abstract_result [expr {[llength $problems] ? "FAIL [join [lrange $problems 0 9] {; }]" : "PASS"}]"
EOF
timeout 600 openroad -no_init -exit "$work/abstract.tcl" > "$work/abstract.log" 2>&1
status=$?
die=$(figure "$work/abstract.log" database_die)
database_ports=$(figure "$work/abstract.log" database_ports)
database_instances=$(figure "$work/abstract.log" database_instances)
result=$(figure "$work/abstract.log" abstract_result)
stray=$(stray_lines "$work/abstract.log")
figures="size $(figure "$work/abstract.log" abstract_size) um, $(figure "$work/abstract.log" abstract_pins) pins"
if [ $status -ne 0 ] || [ -z "$die" ] || [ -z "$database_ports" ] || [ -z "$database_instances" ]; then
  fail "lef: openroad stopped with status $status before the database was read (see $work/abstract.log)"
  die="0 0"
elif [ -n "$stray" ]; then
  fail "lef: $stray"
elif [ "$result" = PASS ]; then
  pass "lef: $figures, as the database ($database_ports ports, die $die um)"
else
  fail "lef: ${result#FAIL }${result:+ }(see $work/abstract.log)"
fi

# supply netlist
# each supply pin of every instance must sit on the database's net of that pin. The netlist is linked
# to the LEF views alone, because a cell with a Liberty view would lose its supply pins.
cat > "$work/supply.tcl" << 'EOF'
source flow/kit.tcl
set_thread_count 4
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
read_verilog $::env(VIEWS_HANDOFF)/foggia_pg.v
link_design foggia
set block [ord::get_db_block]

set final [odb::dbDatabase_create]
odb::read_db $final $::env(VIEWS_DATABASE)
set reference [[$final getChip] getBlock]

# the netlist's nets carry no supply type, so they are found by the database's names
set supplies {}
foreach net [$reference getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}

proc supply_pins {block names} {
  set pins [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach pin [$net getITerms] {
      dict set pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $name
    }
  }
  return $pins
}

set problems {}
foreach inst [$reference getInsts] {
  set copy [$block findInst [$inst getName]]
  if {$copy eq "NULL"} {
    lappend problems "no instance [$inst getName]"
  } elseif {[[$copy getMaster] getName] ne [[$inst getMaster] getName]} {
    lappend problems "[$inst getName] is a [[$copy getMaster] getName]"
  }
}
set expected [supply_pins $reference $supplies]
set found [supply_pins $block $supplies]
dict for {pin net} $expected {
  if {![dict exists $found $pin]} {
    lappend problems "$pin is not on a supply net"
  } elseif {[dict get $found $pin] ne $net} {
    lappend problems "$pin is on [dict get $found $pin], not $net"
  }
}
foreach pin [dict keys $found] {
  if {![dict exists $expected $pin]} {
    lappend problems "$pin is on [dict get $found $pin] only in the netlist"
  }
}
puts "supply_instances [llength [$block getInsts]]"
puts "supply_ports [llength [$block getBTerms]]"
puts "supply_pins [dict size $found] on [llength $supplies] nets"
puts "supply_result [expr {[llength $problems] ? "FAIL [join [lrange $problems 0 9] {; }]" : "PASS"}]"
EOF
timeout 600 openroad -no_init -exit "$work/supply.tcl" > "$work/supply.log" 2>&1
status=$?
result=$(figure "$work/supply.log" supply_result)
instances=$(figure "$work/supply.log" supply_instances)
ports=$(figure "$work/supply.log" supply_ports)
stray=$(stray_lines "$work/supply.log" '^\[WARNING ORD-2011\] LEF master \S+ has no liberty cell')
if [ $status -ne 0 ] || [ -z "$result" ]; then
  fail "supply netlist: openroad stopped with status $status (see $work/supply.log)"
elif [ -n "$stray" ]; then
  fail "supply netlist: $stray"
elif [ "$result" != PASS ]; then
  fail "supply netlist: ${result#FAIL }"
elif [ "$instances" != "$database_instances" ] || [ "$ports" != "$database_ports" ]; then
  fail "supply netlist: $instances instances and $ports ports, the database $database_instances and $database_ports"
else
  pass "supply netlist: $instances instances, $ports ports, supply pins $(figure "$work/supply.log" supply_pins) as in the database"
fi

# timing models
# each model must load, hold the chip with every port, and come from its own corner. The mean
# clock-to-output of the models must fall from slow to fast, which a model written in a session with
# several corners would not show.
cat > "$work/liberty.tcl" << 'EOF'
set file [open $::env(VIEWS_WORK)/ports.txt]
set ports [lsort [split [string trim [read $file]] \n]]
close $file
foreach corner {slow typ fast} {
  if {[catch {read_liberty $::env(VIEWS_HANDOFF)/foggia_$corner.lib} message]} {
    puts "liberty_$corner FAIL $message"
    continue
  }
  set cell [get_lib_cells -quiet foggia_$corner/foggia]
  set pins [lsort [lmap pin [get_lib_pins -quiet foggia_$corner/foggia/*] {
    if {[$pin is_bus]} continue
    get_full_name $pin
  }]]
  puts "liberty_$corner [llength $cell] [llength $pins] [expr {$pins eq $ports ? "same" : "different"}]"
}
EOF
timeout 300 sta -no_init -no_splash -exit "$work/liberty.tcl" > "$work/liberty.log" 2>&1
status=$?
python3 - "$handoff" > "$work/liberty_tables.log" 2>&1 << 'EOF'
import math
import re
import sys

for corner in ("slow", "typ", "fast"):
    text = open(f"{sys.argv[1]}/foggia_{corner}.lib").read()
    nominal = dict(re.findall(r"nom_(voltage|temperature)\s*:\s*([-0-9.]+)", text))
    delays = []
    for arc in re.finditer(r"timing_type : (?:rising|falling)_edge;(.*?)\n      \}", text, re.S):
        for table in re.finditer(r"cell_(?:rise|fall)\(\w+\) \{.*?values\(\"([^\"]*)\"\)", arc.group(1), re.S):
            delays += [float(value) for value in table.group(1).split(",")]
    # a table value that is not a finite number (the writer's INF) is reported, and left out of the mean
    infinite = sum(1 for table in re.findall(r'values\("([^"]*)"\)', text)
                   for value in table.split(",") if not math.isfinite(float(value)))
    if infinite:
        print(f"infinite {corner} {infinite}")
    delays = [delay for delay in delays if math.isfinite(delay)]
    if not delays or len(nominal) != 2:
        print(f"{corner} unread")
        continue
    print(f"{corner} {float(nominal['voltage']):g} {float(nominal['temperature']):g} {len(delays)} "
          f"{sum(delays) / len(delays):.4f}")

    # arcs of an output that the model relates to the output itself
    pin = direction = None
    opened = 0
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if found := re.match(r'pin\("([^"]+)"\)', line):
            pin, direction = found.group(1), None
        elif found := re.match(r"direction : (\w+);", line):
            direction = found.group(1)
        elif line.startswith("timing()"):
            opened = number
        elif (found := re.match(r'related_pin : "([^"]+)";', line)) and found.group(1) == pin and direction == "output":
            print(f"self {corner} {pin} {opened}")
EOF
problems=()
summary=()
previous=
for corner in $corners; do
  read -r found pins names < <(figure "$work/liberty.log" "liberty_$corner")
  read -r voltage temperature values mean < <(sed -n "s/^$corner //p" "$work/liberty_tables.log")
  case "${found:-}" in
    1) [ "$names" = same ] || problems+=("the $pins pins of foggia_$corner are not the database's $database_ports ports") ;;
    FAIL) problems+=("foggia_$corner: $pins $names") ;;
    *) problems+=("no cell foggia read from foggia_$corner.lib") ;;
  esac
  if [ -z "${mean:-}" ]; then
    problems+=("no clock-to-output table read from foggia_$corner.lib")
    continue
  fi
  case $corner in
    slow) [ "$voltage $temperature" = "1.08 125" ] || problems+=("foggia_slow is at $voltage V, $temperature C") ;;
    typ) [ "$voltage $temperature" = "1.2 25" ] || problems+=("foggia_typ is at $voltage V, $temperature C") ;;
    fast) [ "$voltage $temperature" = "1.32 -40" ] || problems+=("foggia_fast is at $voltage V, $temperature C") ;;
  esac
  if [ -n "$previous" ] && ! python3 -c "import sys; sys.exit(not $mean < $previous)"; then
    problems+=("the $corner clock-to-output ($mean ns) is not below the corner before ($previous ns)")
  fi
  previous=$mean
  summary+=("$corner ${pins:-?} pins, clock-to-output $mean ns")
done
# the forwarded clocks (htx_clk, mod_clk0 and mod_clk1) are generated clocks on output ports. The writer
# relates some of their arcs to the port itself, at times with INF tables, and flow/views.tcl takes those
# groups out, so none may be left, and no table may hold a value that is not a finite number.
while read -r corner pin line; do
  problems+=("foggia_$corner.lib relates a timing group of output $pin to $pin itself (line $line)")
done < <(sed -n 's/^self //p' "$work/liberty_tables.log")
while read -r corner count; do
  problems+=("foggia_$corner.lib holds $count table values that are not finite numbers")
done < <(sed -n 's/^infinite //p' "$work/liberty_tables.log")
stray=$(stray_lines "$work/liberty.log")
if [ $status -ne 0 ]; then
  fail "liberty: sta stopped with status $status (see $work/liberty.log)"
elif [ -n "$stray" ]; then
  fail "liberty: $stray"
elif [ ${#problems[@]} -gt 0 ]; then
  fail "liberty: $(joined "${problems[@]}")"
else
  pass "liberty: $(joined "${summary[@]}")"
fi

# timing of the views against the database
# the reference times the database with the flow's constraints in OpenROAD, the read-back times the
# hand-off netlist with the hand-off constraints in OpenSTA. Both read the same SPEF and check recovery,
# removal and clock gating as sign-off does.
cat > "$work/reference.tcl" << 'EOF'
source flow/kit.tcl
source flow/constraints.tcl
set_thread_count 4
read_db $::env(VIEWS_DATABASE)
foreach lib $kit_libs($::env(VIEWS_CORNER)) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_constraints $::env(VIEWS_MODE)
EOF
cat > "$work/readback.tcl" << 'EOF'
source flow/kit.tcl
sta::set_thread_count 4
foreach lib $kit_libs($::env(VIEWS_CORNER)) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_HANDOFF)/foggia.v
link_design foggia
read_sdc $::env(VIEWS_HANDOFF)/foggia_$::env(VIEWS_MODE).sdc
EOF
cat > "$work/slacks.tcl" << 'EOF'
read_spef $::env(VIEWS_HANDOFF)/foggia_$::env(VIEWS_CORNER).spef
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
report_parasitic_annotation -report_unannotated

# the worst slacks are taken first, and the cells are counted last. With the count and a path search
# ahead of worst_slack, sta stopped on an assertion at the slow and fast corners.
foreach side {max min} {
  set worst($side) [worst_slack -$side]
}
foreach {check side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1] 0]
  puts "$check [format %.4f $worst($side)] [get_full_name [get_property $path endpoint]]"
}
puts "instances [llength [get_cells *]]"
EOF
cat "$work/slacks.tcl" >> "$work/reference.tcl"
cat "$work/slacks.tcl" >> "$work/readback.tcl"

for run in func:slow func:typ func:fast shift:slow; do
  mode=${run%:*}
  corner=${run#*:}
  export VIEWS_MODE=$mode VIEWS_CORNER=$corner
  log=$work/${mode}_$corner
  timeout 900 openroad -no_init -exit "$work/reference.tcl" > "$log.reference.log" 2>&1
  reference_status=$?
  timeout 900 sta -no_init -no_splash -exit "$work/readback.tcl" > "$log.readback.log" 2>&1
  readback_status=$?
  problems=()
  [ $reference_status -eq 0 ] || problems+=("openroad stopped with status $reference_status (see $log.reference.log)")
  [ $readback_status -eq 0 ] || problems+=("sta stopped with status $readback_status (see $log.readback.log)")
  stray=$(stray_lines "$log.readback.log")
  [ -z "$stray" ] || problems+=("sta: $stray")
  stray=$(stray_lines "$log.reference.log")
  [ -z "$stray" ] || problems+=("openroad: $stray")
  read -r instances < <(figure "$log.readback.log" instances)
  [ "${instances:-}" = "$database_instances" ] ||
    problems+=("the netlist has ${instances:-no} instances, the database $database_instances")
  # only the nets between a port and its pad have no parasitics, because the bond pad joins them unrouted
  unannotated=()
  for side in reference readback; do
    count=$(sed -n 's/^Found \([0-9]*\) unannotated drivers\./\1/p' "$log.$side.log")
    partial=$(sed -n 's/^Found \([0-9]*\) partially unannotated drivers\./\1/p' "$log.$side.log")
    others=$(awk '/^Found [0-9]+ unannotated drivers/ {listed = 1; next} /^Found/ {listed = 0} listed' "$log.$side.log" |
      sed 's/^ *//' | grep -v -x -F -f "$work/ports.txt" | grep -v -c '/pad$')
    if [ -z "$count" ] || [ -z "$partial" ]; then
      problems+=("no parasitic annotation report in $log.$side.log")
    elif [ "$others" -gt 0 ] || [ "$partial" -gt 0 ]; then
      problems+=("$side: $others drivers besides the port nets without parasitics, $partial in part")
    fi
    unannotated+=("${count:-?}")
  done
  [ "${unannotated[0]}" = "${unannotated[1]}" ] ||
    problems+=("unannotated drivers: ${unannotated[0]} in the database, ${unannotated[1]} in the netlist")
  figures=()
  for check in setup hold; do
    read -r expected expected_end < <(figure "$log.reference.log" $check)
    read -r found found_end < <(figure "$log.readback.log" $check)
    if [[ ! ${expected:-} =~ ^-?[0-9]+\.[0-9]+$ ]] || [[ ! ${found:-} =~ ^-?[0-9]+\.[0-9]+$ ]]; then
      problems+=("no worst $check slack read")
      continue
    fi
    if ! python3 -c "import sys; sys.exit(abs($found - ($expected)) > $tolerance)"; then
      problems+=("$check $found ns at $found_end, the reference $expected ns at $expected_end")
    fi
    figures+=("$check $found ns (reference $expected)")
  done
  if [ ${#problems[@]} -eq 0 ]; then
    pass "timing $mode $corner: $(printf '%s, ' "${figures[@]}")${unannotated[1]} port nets unannotated"
  else
    fail "timing $mode $corner: $(joined "${problems[@]}")"
  fi
done

# layout
cat > "$work/layout.py" << 'EOF'
layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    print(f"layout_result FAIL {error}")
    raise SystemExit
tops = [cell.name for cell in layout.top_cells()]
top = layout.top_cell() if len(tops) == 1 else None
width, height = (float(value) for value in die.split())
layers = {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}

# drawn layers of the stack, fill on each metal and the device layers, and the seal ring
drawn = {"Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30,
         "Via3": 49, "Metal4": 50, "Via4": 66, "Metal5": 67, "TopVia1": 125, "TopMetal1": 126, "TopVia2": 133,
         "TopMetal2": 134, "EdgeSeal": 39}
filled = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
required = {(number, 0): name for name, number in drawn.items()}
required.update({(drawn[name], 22): f"{name} fill" for name in filled})

problems = []
if top is None or top.name != "foggia":
    problems.append(f"top cells {' '.join(tops)}")
else:
    box = top.dbbox()
    print(f"layout_size {box.width():.3f} {box.height():.3f}")
    if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001 or box.left != 0 or box.bottom != 0:
        problems.append(f"extent {box} against a die of {width:.3f} x {height:.3f} um")
    labels = set()
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        for shape in shapes.each(pya.Shapes.STexts):
            labels.add(shape.text_string)
    unlabelled = sorted(set(open(ports).read().split()) - labels)
    if unlabelled:
        problems.append(f"ports without a label: {' '.join(unlabelled[:10])}")
    print(f"layout_labels {len(labels)}")
missing = sorted(name for key, name in required.items() if key not in layers)
if missing:
    problems.append(f"no {', '.join(missing)}")
print(f"layout_layers {len(layers)}")
print(f"layout_cells {layout.cells()}")
print(f"layout_result {'FAIL ' + '; '.join(problems) if problems else 'PASS'}")
EOF
timeout 600 klayout -b -r "$work/layout.py" -rd gds="$handoff/foggia.gds" -rd die="$die" -rd ports="$work/ports.txt" \
  > "$work/layout.log" 2>&1
status=$?
result=$(figure "$work/layout.log" layout_result)
if [ $status -ne 0 ] || [ -z "$result" ]; then
  fail "gds: klayout stopped with status $status (see $work/layout.log)"
elif [ "$result" != PASS ]; then
  fail "gds: ${result#FAIL }"
else
  pass "gds: top cell foggia, $(figure "$work/layout.log" layout_size | sed 's/ / x /') um," \
    "$(figure "$work/layout.log" layout_layers) layers, $(figure "$work/layout.log" layout_cells) cells," \
    "every port labelled"
fi

finish
