# -----------------------------------------------------------------------------
# check_routed_case.py : routed database with a wire too close to a net
# -----------------------------------------------------------------------------

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "eco"))
from wire_shapes import wire_shapes

source, route_report, target, target_report = sys.argv[1:5]

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
names = [line.split()[1] for line in open(route_report) if line.startswith("routed ")]

# Longest vertical Metal2 segment of the first rerouted net that has one
segment = None
for name in names:
    for box in wire_shapes(block.findNet(name).getWire()):
        if not box.isVia() and box.getTechLayer().getName() == "Metal2" and box.getDY() > box.getDX():
            if segment is None or box.getDY() > segment[3] - segment[1]:
                segment = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if segment is not None:
        break
if segment is None:
    sys.exit("check_routed_case: no vertical Metal2 segment on the rerouted nets")

# A new net's wire beside it, 0.1 um apart where the kit asks for 0.21 um
layer = database.getTech().findLayer("Metal2")
width = segment[2] - segment[0]
x = (segment[0] + segment[2]) // 2 + width + 100
y1 = segment[1] + width // 2
y2 = segment[3] - width // 2
net = odb.dbNet_create(block, "check_routed_case")
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(layer, "ROUTED")
encoder.addPoint(x, y1)
encoder.addPoint(x, y2)
encoder.end()

odb.write_db(database, target)
with open(target_report, "w") as handle:
    handle.writelines(open(route_report).readlines())
print(f"check_routed_case: Metal2 wire at x {x / 1000:.3f} um, y {y1 / 1000:.3f} to {y2 / 1000:.3f} um")
