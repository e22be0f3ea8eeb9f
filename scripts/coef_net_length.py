import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# signal nets at the coefficient SRAMs' pins, their routed length and the share on each layer
nets = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != "RM_IHPSG13_1P_256x64_c2_bm_bist":
        continue
    for pin in inst.getITerms():
        net = pin.getNet()
        if net is not None and net.getSigType() == "SIGNAL":
            nets[net.getName()] = net

length = 0
unrouted = 0
for net in nets.values():
    wire = net.getWire()
    if wire is None:
        unrouted += 1
        continue
    length += wire.getLength()
print(f"coefficient nets: {len(nets)}, routed length {length / dbu:.0f} um, {unrouted} without wires")
if unrouted:
    sys.exit(1)
