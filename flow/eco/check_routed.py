# -----------------------------------------------------------------------------
# check_routed.py : spacing of rerouted wiring to every other shape
# -----------------------------------------------------------------------------

import math
import os
import sys
from collections import defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import wire_path_shapes

database_path, route_report, tech_lef, report_path = sys.argv[1:5]

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
tech = database.getTech()
block = database.getChip().getBlock()

changed = []
for line in open(route_report):
    words = line.split()
    if len(words) == 2 and words[0] in ("routed", "unrouted"):
        changed.append(words[1])
    elif not (len(words) == 2 and words[0] == "markers"):
        sys.exit(f"check_routed: cannot read '{line.strip()}' in {route_report}")
if not changed:
    sys.exit(f"check_routed: no nets in {route_report}")

# -----------------------------------------------------------------------------
# Rules of the technology LEF
# -----------------------------------------------------------------------------

# Metal spacing from each layer's width and parallel run length table, cut
# spacing from each via layer's first SPACING, as the technology LEF gives
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
rules = {}
layer_name = None
words = open(tech_lef).read().replace(";", " ; ").split()
for index, word in enumerate(words):
    if word == "LAYER" and words[index - 1] != "END":
        layer_name = words[index + 1]
    elif word == "END" and words[index + 1] == layer_name:
        layer_name = None
    elif layer_name in CUTS and word == "SPACING" and layer_name not in rules:
        rules[layer_name] = ("cut", round(float(words[index + 1]) * 1000))
    elif layer_name in METALS and word == "SPACINGTABLE":
        end = words.index(";", index)
        body = words[index + 2:end]
        lengths_end = body.index("WIDTH")
        lengths = [round(float(value) * 1000) for value in body[:lengths_end]]
        widths, table = [], []
        row = None
        for value in body[lengths_end:]:
            if value == "WIDTH":
                row = []
                table.append(row)
            elif len(row) == 0 and len(widths) < len(table):
                widths.append(round(float(value) * 1000))
            else:
                row.append(round(float(value) * 1000))
        rules[layer_name] = ("table", widths, lengths, table)
for name in METALS + CUTS:
    if name not in rules:
        sys.exit(f"check_routed: no spacing rule for {name} in {tech_lef}")
reach = max(max(max(row) for row in rule[3]) if rule[0] == "table" else rule[1] for rule in rules.values())


def required(layer, first, second, run):
    rule = rules[layer]
    if rule[0] != "table":
        return rule[1]
    _, widths, lengths, table = rule
    width = max(min(first[2] - first[0], first[3] - first[1]), min(second[2] - second[0], second[3] - second[1]))
    row = max(index for index, value in enumerate(widths) if width > value or index == 0)
    column = max(index for index, value in enumerate(lengths) if run > value or index == 0)
    return table[row][column]


# -----------------------------------------------------------------------------
# Shapes
# -----------------------------------------------------------------------------

def via_boxes(via, x, y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            yield layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def wire_boxes(wire):
    for shape in wire_path_shapes(wire):
        box = shape.shape
        via = box.getTechVia() or box.getVia()
        if via is not None:
            yield from via_boxes(via, shape.point.x(), shape.point.y())
        else:
            yield box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def special_boxes(net):
    for swire in net.getSWires():
        for box in swire.getWires():
            via = box.getTechVia() or box.getBlockVia()
            if via is not None:
                x, y = box.getViaXY()
                yield from via_boxes(via, x, y)
            else:
                yield box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def transformed(instance, box):
    transform = instance.getTransform()
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    for corner in corners:
        transform.apply(corner)
    xs = [corner.x() for corner in corners]
    ys = [corner.y() for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


own = defaultdict(list)
for name in changed:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        sys.exit(f"check_routed: net {name} has no wiring")
    for layer, rect in wire_boxes(net.getWire()):
        if layer in rules:
            own[layer].append((name, rect))

# Other shapes within reach of the rerouted wiring, indexed by tiles
TILE = 10000
window = reach + 1000
near_tiles = set()
for layer, items in own.items():
    for _, rect in items:
        for tx in range((rect[0] - window) // TILE, (rect[2] + window) // TILE + 1):
            for ty in range((rect[1] - window) // TILE, (rect[3] + window) // TILE + 1):
                near_tiles.add((tx, ty))

others = defaultdict(lambda: defaultdict(list))


def add_other(owner, layer, rect):
    if layer not in rules:
        return
    tiles = [(tx, ty) for tx in range(rect[0] // TILE, rect[2] // TILE + 1)
             for ty in range(rect[1] // TILE, rect[3] // TILE + 1)]
    if any(tile in near_tiles for tile in tiles):
        for tile in tiles:
            others[layer][tile].append((owner, rect))


changed_set = set(changed)
for net in block.getNets():
    name = net.getName()
    if name in changed_set:
        continue
    if net.getWire() is not None:
        for layer, rect in wire_boxes(net.getWire()):
            add_other(name, layer, rect)
    for layer, rect in special_boxes(net):
        add_other(name, layer, rect)

for instance in block.getInsts():
    bbox = instance.getBBox()
    if not any((tx, ty) in near_tiles for tx in range(bbox.xMin() // TILE, bbox.xMax() // TILE + 1)
               for ty in range(bbox.yMin() // TILE, bbox.yMax() // TILE + 1)):
        continue
    for iterm in instance.getITerms():
        owner = iterm.getNet().getName() if iterm.getNet() is not None else f"{instance.getName()}/{iterm.getMTerm().getName()}"
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None:
                    add_other(owner, box.getTechLayer().getName(), transformed(instance, box))
    for box in instance.getMaster().getObstructions():
        if box.getTechLayer() is not None:
            add_other(f"{instance.getName()}/OBS", box.getTechLayer().getName(), transformed(instance, box))

# -----------------------------------------------------------------------------
# Spacing
# -----------------------------------------------------------------------------

def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0)
    dy = max(second[1] - first[3], first[1] - second[3], 0)
    run = max(min(first[2], second[2]) - max(first[0], second[0]), min(first[3], second[3]) - max(first[1], second[1]))
    return dx, dy, run


violations = set()
for layer, items in own.items():
    for name, rect in items:
        seen = set()
        for tx in range((rect[0] - window) // TILE, (rect[2] + window) // TILE + 1):
            for ty in range((rect[1] - window) // TILE, (rect[3] + window) // TILE + 1):
                for owner, other in others[layer].get((tx, ty), []):
                    if owner == name or (owner, other) in seen:
                        continue
                    seen.add((owner, other))
                    dx, dy, run = gap(rect, other)
                    if dx == 0 and dy == 0:
                        if min(rect[2], other[2]) > max(rect[0], other[0]) or min(rect[3], other[3]) > max(rect[1], other[1]) \
                                or rules[layer][0] == "cut":
                            violations.add((layer, "short", name, owner, rect, other, 0, 0))
                        continue
                    distance = math.hypot(dx, dy)
                    limit = required(layer, rect, other, max(run, 0))
                    if distance < limit:
                        violations.add((layer, "spacing", name, owner, rect, other, distance, limit))

with open(report_path, "w") as handle:
    for layer, kind, name, owner, rect, other, distance, limit in sorted(violations):
        handle.write(f"{layer} {kind} {name} to {owner} {distance / 1000:.3f} um < {limit / 1000:.3f} um "
                     f"at ({rect[0] / 1000:.3f} {rect[1] / 1000:.3f}) ({other[0] / 1000:.3f} {other[1] / 1000:.3f})\n")
    handle.write(f"nets {len(changed)}\nshapes {sum(len(items) for items in own.values())}\nviolations {len(violations)}\n")

if violations:
    for line in open(report_path).readlines()[:10]:
        print(f"check_routed: {line.rstrip()}")
    sys.exit(f"check_routed: {len(violations)} spacing violations of {len(changed)} rerouted nets")
print(f"check_routed: {len(changed)} rerouted nets, {sum(len(items) for items in own.values())} shapes, no spacing violation")
