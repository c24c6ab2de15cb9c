# -----------------------------------------------------------------------------
# changed_boxes.py : wiring and spare cells of a revision's changed nets, as
#                    boxes for flow/picture.py
# -----------------------------------------------------------------------------
# openroad -python changed_boxes.py DATABASE WIRES_REPORT BOXES
# Reads the nets that flow/eco/compare_wires.py lists as rerouted,
# reconnected or added, and appends to BOXES "eco" boxes for each wire shape and
# "spare" boxes for each spare cell that a changed signal net (not a tie
# net) reaches. Each box is widened by BLOAT database units on every side,
# so that a wire shows at the picture's scale (about 4 um a pixel). Stops on
# a net it cannot find or a report without such nets.

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import wire_shapes

database_path, report_path, boxes_path = sys.argv[1:4]
names = []
for line in open(report_path):
    for kind in ("nets rerouted: ", "nets reconnected: ", "nets added: "):
        if line.startswith(kind):
            name = line[len(kind):].strip()
            if name not in names:
                names.append(name)
if not names:
    sys.exit(f"changed_boxes: no changed net in {report_path}")

BLOAT = 3000

block = odb.read_db(odb.dbDatabase.create(), database_path).getChip().getBlock()
shapes = 0
spares = set()
boxes = open(boxes_path, "a")
for name in names:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"changed_boxes: no net {name} in {database_path}")
    wire = net.getWire()
    if wire is not None:
        for box in wire_shapes(wire):
            boxes.write(f"eco {box.xMin() - BLOAT} {box.yMin() - BLOAT} {box.xMax() + BLOAT} {box.yMax() + BLOAT}\n")
            shapes += 1
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getName().startswith("spare_") and not name.startswith("spare_"):
            spares.add(inst.getName())
for name in sorted(spares):
    box = block.findInst(name).getBBox()
    boxes.write(f"spare {box.xMin() - 2 * BLOAT} {box.yMin() - 2 * BLOAT} {box.xMax() + 2 * BLOAT} {box.yMax() + 2 * BLOAT}\n")
boxes.close()
if shapes == 0:
    sys.exit("changed_boxes: the changed nets have no wiring")
print(f"changed_boxes: {len(names)} nets, {shapes} shapes, {len(spares)} spare cells")
