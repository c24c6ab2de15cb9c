# -----------------------------------------------------------------------------
# spare_table.py : spare cells that the edits use, with their wiring
# -----------------------------------------------------------------------------

import math
import sys

import odb

base_path, result_path, table_path = sys.argv[1:4]
edit_paths = sys.argv[4:]

FUNCTIONS = {
    "sg13g2_buf_4": "buffer",
    "sg13g2_mux2_1": "delay (A0 passed, select tied low)",
    "sg13g2_tiehi": "constant 1",
    "sg13g2_tielo": "constant 0",
}


def load(path):
    return odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2000.0, (box.yMin() + box.yMax()) / 2000.0)


def wire_um(net):
    wire = net.getWire() if net is not None else None
    return wire.getLength() / 1000.0 if wire is not None else 0.0


base = load(base_path)
result = load(result_path)

# Spares named by a connection, and tie nets that a connection takes from a
# spare group
used = {}
for path in edit_paths:
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) != 4 or words[0] != "connect":
            continue
        instance, net = words[1], words[3]
        if instance.startswith("spare_g"):
            used.setdefault(instance, set())
        elif net.startswith("spare_g"):
            driver = [iterm.getInst().getName() for iterm in result.findNet(net).getITerms() if iterm.isOutputSignal()]
            if len(driver) != 1:
                sys.exit(f"spare_table: tie net {net} has {len(driver)} drivers")
            used.setdefault(driver[0], set()).add(instance)
if not used:
    sys.exit("spare_table: the edits use no spare cell")

rows = []
for name in sorted(used):
    inst = result.findInst(name)
    if inst is None:
        sys.exit(f"spare_table: no instance {name}")
    master = inst.getMaster().getName()
    x, y = centre(inst)
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL" and iterm.getNet()]
    distance = 0.0
    added = 0.0
    for net in nets:
        for iterm in net.getITerms():
            other = iterm.getInst()
            if other.getName() != name and not other.getName().startswith(name[:10]):
                ox, oy = centre(other)
                distance = max(distance, math.hypot(ox - x, oy - y))
        before = base.findNet(net.getName())
        added += wire_um(net) - wire_um(before)
    rows.append((name[6:9], name, master, FUNCTIONS.get(master, master), distance, added))

with open(table_path, "w") as handle:
    handle.write(f"{'group':<6} {'cell':<24} {'master':<16} {'function':<36} {'distance um':>11} {'new wire um':>11}\n")
    for group, name, master, function, distance, added in rows:
        handle.write(f"{group:<6} {name:<24} {master:<16} {function:<36} {distance:>11.1f} {added:>11.1f}\n")
print(open(table_path).read())
