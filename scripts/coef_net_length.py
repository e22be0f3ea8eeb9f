import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# signal nets at the coefficient SRAMs' pins, and every signal net of the SRAMs' wrappers, which takes
# in the wires between the pin registers and the logic
pin_nets = {}
wrapper_nets = {}
for inst in block.getInsts():
    name = inst.getName()
    is_sram = inst.getMaster().getName() == "RM_IHPSG13_1P_256x64_c2_bm_bist"
    if not is_sram and not name.startswith("u_core.u_coef_ram"):
        continue
    for pin in inst.getITerms():
        net = pin.getNet()
        if net is None or net.getSigType() != "SIGNAL":
            continue
        wrapper_nets[net.getName()] = net
        if is_sram:
            pin_nets[net.getName()] = net


def routed_length(nets):
    length = 0
    unrouted = 0
    for net in nets.values():
        wire = net.getWire()
        if wire is None:
            unrouted += 1
        else:
            length += wire.getLength()
    return length / dbu, unrouted


failed = False
for label, nets in (("SRAM pin nets", pin_nets), ("wrapper nets", wrapper_nets)):
    length, unrouted = routed_length(nets)
    print(f"coefficient {label}: {len(nets)}, routed length {length:.0f} um, {unrouted} without wires")
    failed = failed or unrouted > 0
sys.exit(1 if failed else 0)
