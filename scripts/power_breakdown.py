#!/usr/bin/env python3
"""Divide the workload's power by clock network, unit, SRAM and pad.

usage: power_breakdown.py INSTANCES.tsv ACTIVITY.tcl [SIGNOFF_MW]

INSTANCES.tsv comes from scripts/power_breakdown.tcl, ACTIVITY.tcl from the sign-off command's workload
simulation. With SIGNOFF_MW the sum must agree with the sign-off figure within 2%.
"""

import collections
import re
import sys

SAMPLE_US = 20.0
CLOCK_DENSITY = 2e8

UNITS = [
    ("lanes", r"u_core\.u_sequencer\.gen_lane\b"),
    ("first-step units", r"u_core\.u_sequencer\.(gen_first|first_g1|first_ag1|first_transitions)\b"),
    ("argmin tree", r"u_core\.u_sequencer\.u_argmin\b"),
    ("predictor", r"u_core\.u_sequencer\.u_predictor\b"),
    ("sequencer control", r"u_core\.u_sequencer\."),
    ("estimator", r"u_core\.u_estimator\b"),
    ("coefficient update", r"u_core\.u_coef_update\b"),
    ("decimators", r"u_core\.g_decimator\b"),
    ("host link and FIFOs", r"u_core\.(u_link_rx|u_link_tx|u_cmd_fifo|u_rsp_fifo)\b"),
    ("register file", r"u_core\.u_reg_file\b"),
    ("capture", r"u_core\.(g_axis\[\d+\]\.u_capture|u_capture_ram\d|cap_)"),
    ("gate drives", r"u_core\.(g_axis\[\d+\]\.u_gate_drive|fault_n)"),
    ("coefficient memory path", r"u_core\.(u_coef_ram\d|u_coef_arbiter)\b"),
    ("timing and resets", r"u_core\.(u_sample_timer|u_mod_clock|u_reset_)"),
]


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def clock_part(name, cell):
    if name.startswith("clk_trunk"):
        return "clk trunk"
    if name.startswith("clk_delay"):
        return "balancing delay cells"
    if "slgcp" in cell:
        return "clock gates and copies"
    if "hclk" in name:
        return "hclk tree"
    if "IOPad" in cell:
        return None
    return "tree and tap buffers"


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit("power_breakdown: no activity in %s" % path)
    return activity


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    rows = []
    with open(sys.argv[1]) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "clock", "internal", "switching", "leakage"]:
            sys.exit("power_breakdown: unexpected header in %s" % sys.argv[1])
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("power_breakdown: %s:%d cannot be read" % (sys.argv[1], number))
            rows.append((fields[0], fields[1], fields[2] == "1", *map(float, fields[3:])))
    activity = read_activity(sys.argv[2])

    # loads of each driver, for the unit of a combinational cell
    loads = collections.defaultdict(list)
    with open(sys.argv[1] + ".nets") as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            loads[fields[0]].extend(fields[1:])

    cells = {}
    clock_pins = {}
    memory_parts = {}
    for name, cell, clock, internal, switching, leakage in rows:
        if name.endswith(":clock_pin"):
            clock_pins[name[: -len(":clock_pin")]] = internal
        elif re.search(r":(read|write|standby)$", name):
            memory_parts[name] = internal
        else:
            cells[name] = (cell, clock, internal + switching + leakage)

    registers = {name for name, (cell, clock, power) in cells.items() if "df" in cell}

    # a combinational cell belongs to the unit of the first register or memory that its output reaches
    cache = {}

    def reached_unit(start):
        if start in cache:
            return cache[start]
        seen = {start}
        queue = collections.deque([start])
        found = None
        while queue and found is None:
            for load in loads.get(queue.popleft(), []):
                if load in seen:
                    continue
                seen.add(load)
                if load in registers or "RM_IHPSG13" in cells.get(load, ("",))[0]:
                    found = unit_of(load)
                    if found:
                        break
                elif load in cache and cache[load]:
                    found = cache[load]
                    break
                else:
                    queue.append(load)
        cache[start] = found
        return found

    table = collections.OrderedDict()

    def add(group, item, power):
        table.setdefault(group, collections.OrderedDict())
        table[group][item] = table[group].get(item, 0.0) + power

    for name, (cell, clock, power) in cells.items():
        if "IOPad" in cell:
            add("pad cells", "pad cells", power)
        elif clock:
            add("clock network", clock_part(name, cell), power)
        elif "RM_IHPSG13" in cell:
            memory = name.replace("u_core.", "").replace(".u_sram", "")
            for part in ("read", "write", "standby"):
                add("SRAMs", "%s %s" % (memory, part), memory_parts[name + ":" + part])
        elif name in registers:
            unit = unit_of(name) or "other"
            pin = clock_pins.get(name, 0.0)
            add("register clock pins", unit, pin)
            add("registers", unit, power - pin)
        else:
            unit = unit_of(name) or reached_unit(name) or "other"
            add("combinational logic", unit, power)

    total = sum(sum(items.values()) for items in table.values())
    print("%-28s %-34s %10s %7s" % ("Group", "Item", "mW", "share"))
    for group, items in table.items():
        for item, power in sorted(items.items(), key=lambda pair: -pair[1]):
            print("%-28s %-34s %10.3f %6.1f%%" % (group, item, power * 1e3, 100 * power / total))
        subtotal = sum(items.values())
        print("%-28s %-34s %10.3f %6.1f%%" % (group, "(sum)", subtotal * 1e3, 100 * subtotal / total))
    pads = sum(table.get("pad cells", {}).values())
    print("%-28s %-34s %10.3f" % ("total", "", total * 1e3))
    print("%-28s %-34s %10.3f" % ("core (without pad cells)", "", (total - pads) * 1e3))

    # activity behind the shares
    print()
    print("clock gate enable duty (share of clk edges passed, sample of 2,000 cycles)")
    gates = []
    for name, (cell, clock, power) in cells.items():
        if "slgcp" in cell and "_copy" not in name:
            density = activity.get(name + ".GCLK", (None, None))[0]
            if density is None:
                sys.exit("power_breakdown: no activity at %s.GCLK" % name)
            source = activity.get(name + ".CLK", (CLOCK_DENSITY, 0))[0]
            gates.append((density / source if source else 0.0, name))
    for duty, name in sorted(gates, reverse=True):
        print("  %-70s %7.4f %7.1f cycles" % (name.replace(".u_cell", ""), duty, duty * SAMPLE_US * 100))

    print()
    print("SRAM accesses per sample (registered enables, one cycle per access)")
    for name, (cell, clock, power) in sorted(cells.items()):
        if "RM_IHPSG13" not in cell:
            continue
        enable = activity.get(name + ".A_MEN")
        write = activity.get(name + ".A_WEN")
        if enable is None or write is None:
            sys.exit("power_breakdown: no activity at the enables of %s" % name)
        cycles = SAMPLE_US * 100
        print("  %-34s reads %6.1f  writes %6.1f" % (name, (enable[1] - write[1]) * cycles, write[1] * cycles))

    print()
    print("operand toggles per sample (register outputs)")
    operands = collections.defaultdict(lambda: [0, 0.0])
    for name in registers:
        match = re.match(r"(u_core\.(u_sequencer\.gen_lane\[\d+\]|u_estimator)\.[A-Za-z_]+)", name)
        if not match:
            continue
        density = activity.get(name + ".Q", (0.0, 0.0))[0]
        key = re.sub(r"\[\d+\]", "[*]", match.group(1))
        operands[key][0] += 1
        operands[key][1] += density * SAMPLE_US * 1e-6
    for key, (count, toggles) in sorted(operands.items(), key=lambda pair: -pair[1][1]):
        print("  %-60s %5d bits %9.1f" % (key, count, toggles))

    if len(sys.argv) == 4:
        signoff = float(sys.argv[3])
        difference = (total * 1e3 - signoff) / signoff
        print()
        print("sign-off power %.3f mW, sum %.3f mW, difference %+.2f%%" % (signoff, total * 1e3, 100 * difference))
        if abs(difference) > 0.02:
            print("POWER-BREAKDOWN FAIL: the sum is more than 2% from the sign-off figure")
            sys.exit(1)
        print("POWER-BREAKDOWN PASS")


if __name__ == "__main__":
    main()
