# -----------------------------------------------------------------------------
# compare_wires.py : nets, cells and wiring that differ between two databases
# -----------------------------------------------------------------------------

import hashlib
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import wire_shapes

base_path, result_path, report_path = sys.argv[1:4]
allowed = set(open(sys.argv[4]).read().split()) if len(sys.argv) > 4 else None


def shape_name(box):
    if box.getTechVia():
        return box.getTechVia().getName()
    if box.getVia():
        return box.getVia().getName()
    return box.getTechLayer().getName()


def wire_digest(net):
    digest = hashlib.sha1()
    wire = net.getWire()
    if wire is not None:
        for box in wire_shapes(wire):
            digest.update(f"{shape_name(box)} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()};".encode())
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechVia() or box.getBlockVia() or box.getTechLayer()
            digest.update(f"s {layer.getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()};".encode())
    return digest.hexdigest()


def state(path):
    database = odb.read_db(odb.dbDatabase.create(), path)
    block = database.getChip().getBlock()
    nets = {}
    clocks = set()
    for net in block.getNets():
        pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
        pins += sorted(bterm.getName() for bterm in net.getBTerms())
        nets[net.getName()] = (wire_digest(net), tuple(pins))
        if net.getSigType() == "CLOCK":
            clocks.add(net.getName())
    cells = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        cells[inst.getName()] = (inst.getMaster().getName(), box.xMin(), box.yMin(), inst.getOrient())
    return nets, clocks, cells


base_nets, base_clocks, base_cells = state(base_path)
result_nets, result_clocks, result_cells = state(result_path)

rerouted = sorted(name for name in result_nets if name in base_nets and result_nets[name][0] != base_nets[name][0])
reconnected = sorted(name for name in result_nets if name in base_nets and result_nets[name][1] != base_nets[name][1])
added_nets = sorted(set(result_nets) - set(base_nets))
removed_nets = sorted(set(base_nets) - set(result_nets))
added_cells = sorted(set(result_cells) - set(base_cells))
removed_cells = sorted(set(base_cells) - set(result_cells))
changed_cells = sorted(name for name in result_cells if name in base_cells and result_cells[name] != base_cells[name])
clock_rerouted = [name for name in rerouted if name in base_clocks or name in result_clocks]
outside = [name for name in rerouted + added_nets if allowed is not None and name not in allowed]

rows = [
    ("nets rerouted", rerouted),
    ("nets reconnected", reconnected),
    ("nets added", added_nets),
    ("nets removed", removed_nets),
    ("clock nets rerouted", clock_rerouted),
    ("cells added", added_cells),
    ("cells removed", removed_cells),
    ("cells moved or resized", changed_cells),
]
if allowed is not None:
    rows.append(("nets rerouted outside the list", outside))

with open(report_path, "w") as handle:
    handle.write(f"nets compared   {len(base_nets)}\n")
    handle.write(f"cells compared  {len(base_cells)}\n")
    for label, names in rows:
        handle.write(f"{label:<32} {len(names)}\n")
    for label, names in rows:
        for name in names:
            handle.write(f"{label}: {name}\n")

failed = clock_rerouted or added_cells or removed_cells or changed_cells or removed_nets or outside
print(open(report_path).read().split("\n" + rows[0][0] + ": ")[0] if rerouted else open(report_path).read())
print(f"WIRES {'FAIL' if failed else 'PASS'}: {len(rerouted)} nets rerouted, {len(clock_rerouted)} clock nets, "
      f"{len(added_cells) + len(removed_cells) + len(changed_cells)} cells added, removed, moved or resized")
sys.exit(1 if failed else 0)
