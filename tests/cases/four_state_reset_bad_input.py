#!/usr/bin/env python3
# bad input of scripts/four_state_reset.sh (option --bad): the trip latch of axis 0 loses its reset, so it
# starts at X and keeps it while trip_n stays high, and fault_n, loaded from the latches, never becomes known.
# On build/foggia/1_synth.v and on the netlist of build/foggia/4_place.odb the check failed in both reset
# orders with
#   fault_n        still unknown at the end
#   fault_n        44885 unknown samples after settling, first x at t 115.5 ns; 44885 wrong samples, first x,
#                  not high at t 115.5 ns, clk edge 4 after release
#   htx_data[3:0]  242 unknown samples after settling, first 00x0 at t 20477.5 ns; 2 wrong samples, first
#                  unknown nibble in a status packet at t 20697.4 ns, hclk edge 509 after release
#   FOUR-STATE FAIL: unknown after reset: fault_n, htx_data[3:0] (both reset orders)
# The X reaches htx_data through the tripped flag of axis 0 in the status packets. gate_h and gate_l stayed
# low, because the gates of a disabled axis are held low whatever the latch holds.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
netlist = open(source).read()

# the flop is named after its output in every netlist of the flow, with the escaped name that Yosys gives it
instance = re.compile(r"(\n\s*sg13g2_\w*df\w*\s+\\u_core\.g_axis(?:\\?)\[0(?:\\?)\]\.u_gate_drive\.tripped\S*\s*\()"
                      r"([^;]*?)(\);)", re.S)
matches = instance.findall(netlist)
if len(matches) != 1:
    sys.exit(f"expected one trip latch of axis 0, found {len(matches)}")


def untie(match):
    ports, count = re.subn(r"\.RESET_B\s*\([^()]*\)", ".RESET_B(1'b1)", match.group(2))
    if count != 1:
        sys.exit("trip latch of axis 0 has no RESET_B pin")
    return match.group(1) + ports + match.group(3)


open(target, "w").write(instance.sub(untie, netlist))
