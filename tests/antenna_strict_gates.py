# -----------------------------------------------------------------------------
# antenna_strict_gates.py : antenna markers and listed pins to cell gates
# -----------------------------------------------------------------------------

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
markers_command = commands.add_parser("markers")
markers_command.add_argument("report")
markers_command.add_argument("gds")
markers_command.add_argument("top")
markers_command.add_argument("result")
pins_command = commands.add_parser("pins")
pins_command.add_argument("gds")
pins_command.add_argument("listed")
pins_command.add_argument("pins")
pins_command.add_argument("result")
args = parser.parse_args()


def fail(message):
    print(f"antenna {args.command}: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Rules of the deck
# -----------------------------------------------------------------------------

# Cumulative ratio that each rule judges, as the deck names it
METAL_SUMS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_SUMS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
PLAIN_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]

RULES = {}
for layer, ratio in METAL_SUMS.items():
    RULES[f"Ant.b_{layer}"] = (layer, ratio)
    RULES[f"Ant.e_{layer}"] = (layer, ratio)
for layer, ratio in VIA_SUMS.items():
    RULES[f"Ant.d_{layer}"] = (layer, ratio)
    RULES[f"Ant.f_{layer}"] = (layer, ratio)
for rule in PLAIN_RULES:
    RULES[rule] = ("-", None)

# -----------------------------------------------------------------------------
# Layout and cell tracing
# -----------------------------------------------------------------------------

GATPOLY = (5, 0)
ACTIV   = (1, 0)
CONT    = (6, 0)
# Conductors from contact up, with the label layer of each metal
STACK = [
    ((8, 0), (8, 25)), ((19, 0), None), ((10, 0), (10, 25)), ((29, 0), None),
    ((30, 0), (30, 25)), ((49, 0), None), ((50, 0), (50, 25)), ((66, 0), None),
    ((67, 0), (67, 25)), ((125, 0), None), ((126, 0), (126, 25)), ((133, 0), None),
    ((134, 0), (134, 25)),
]

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
unit = layout.dbu


def region(cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


gates = {}


def gate_region(cell):
    if cell.cell_index() not in gates:
        gates[cell.cell_index()] = region(cell, GATPOLY) & region(cell, ACTIV)
    return gates[cell.cell_index()]


extractions = {}


# The gate's net inside its cell is traced from the poly through the cell's
# own metal to a pin label, flat, one cell master at a time. Diffusion is
# left out, since the channel under a gate would join source and drain.
def extraction(cell):
    if cell.cell_index() in extractions:
        return extractions[cell.cell_index()]
    netter = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
    poly = netter.make_layer(layout.layer(*GATPOLY), "poly")
    below = netter.make_layer(layout.layer(*CONT), "cont")
    netter.connect(poly)
    netter.connect(below)
    netter.connect(poly, below)
    for number, (conductor, label) in enumerate(STACK):
        shapes = netter.make_layer(layout.layer(*conductor), f"conductor{number}")
        netter.connect(shapes)
        netter.connect(below, shapes)
        if label:
            texts = netter.make_text_layer(layout.layer(*label), f"label{number}")
            netter.connect(shapes, texts)
        below = shapes
    netter.extract_netlist()
    extractions[cell.cell_index()] = (netter, poly)
    return extractions[cell.cell_index()]


# GDS labels write bus bits as <n>, the LEF as [n]
def pin_names(net):
    return {name.replace("<", "[").replace(">", "]") for name in net.name.split(",")} if net.name else set()


# -----------------------------------------------------------------------------
# Markers
# -----------------------------------------------------------------------------

def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        fail(f"{path} is not a report database")

    def text(element, name):
        child = element.find(name)
        return "" if child is None or child.text is None else child.text.strip()

    limits = {}
    for category in root.iter("category"):
        name = text(category, "name")
        if name:
            found = re.search(r"[=:] *([0-9.]+?)\.?$", text(category, "description"))
            limits[name] = found.group(1) if found else "-"
    missing = sorted(set(RULES) - set(limits))
    if missing:
        fail(f"report has no section for {', '.join(missing)}")

    items = root.find("items")
    if items is None:
        fail("report has no item list")
    found_markers = []
    for item in items.iter("item"):
        rule = text(item, "category").strip("'")
        if rule not in RULES:
            fail(f"marker of unknown rule {rule}")
        shape = None
        values = {}
        for value in item.iter("value"):
            content = (value.text or "").strip()
            prop = re.fullmatch(r"\[#(\w+)\] float: (\S+)", content)
            if prop:
                values[prop.group(1)] = float(prop.group(2))
            elif content.startswith("polygon: "):
                shape = db.DPolygon.from_s(content[len("polygon: "):])
            elif content.startswith("box: "):
                shape = db.DPolygon(db.DBox.from_s(content[len("box: "):]))
            else:
                fail(f"unparsed marker value '{content}' of {rule}")
        if shape is None:
            fail(f"marker of {rule} has no shape")
        layer, ratio_name = RULES[rule]
        if ratio_name and ratio_name not in values:
            fail(f"marker of {rule} has no {ratio_name}")
        found_markers.append((rule, layer, values[ratio_name] if ratio_name else None, shape))
    return limits, found_markers


def inside_point(shape):
    polygon = shape.to_itype(unit)
    centre = polygon.bbox().center()
    if polygon.inside(centre):
        return centre
    for part in polygon.decompose_trapezoids():
        return part.bbox().center()
    return centre


def instance_at(top, point):
    for instance in top.each_overlapping_inst(db.Box(point, point)):
        cell = layout.cell(instance.cell_index)
        if gate_region(cell).is_empty():
            continue
        for transform in instance.cell_inst.each_cplx_trans():
            local = transform.inverted() * point
            if not gate_region(cell).interacting(db.Region(db.Box(local, local).enlarged(1))).is_empty():
                return cell, transform, local
    return None, None, None


def map_markers():
    limits, found_markers = read_report(args.report)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
    with open(args.result, "w") as out:
        out.write("rule\tlayer\tratio\tlimit\tx_um\ty_um\tmaster\torigin_x\torigin_y\ttransform\tpins\n")
        for rule, layer, ratio, shape in found_markers:
            point = inside_point(shape)
            cell, transform, local = instance_at(top, point)
            fields = [rule, layer, "-" if ratio is None else f"{ratio:.1f}", limits[rule],
                      f"{point.x * unit:.3f}", f"{point.y * unit:.3f}"]
            if cell is None:
                fields += ["-"] * 5
            else:
                netter, poly = extraction(cell)
                net = netter.probe_net(poly, local)
                names = ",".join(sorted(pin_names(net))) if net is not None else ""
                fields += [cell.name, str(round(transform.disp.x)), str(round(transform.disp.y)),
                           transform.to_s().split(" ")[0], names or "-"]
            out.write("\t".join(fields) + "\n")
    print(f"antenna markers: {len(found_markers)} in {args.report}")


# -----------------------------------------------------------------------------
# Listed nets
# -----------------------------------------------------------------------------

# Gate area that each pin of a cell reaches inside the cell, so that a listed
# net is known to end on a gate that the deck judges.
def pin_gate_area(master, pin):
    cell = layout.cell(master)
    if cell is None:
        return None
    netter, poly = extraction(cell)
    circuit = netter.netlist().circuit_by_name(cell.name)
    area = 0
    for net in circuit.each_net() if circuit else []:
        if pin in pin_names(net):
            area += (netter.shapes_of_net(net, poly, True) & gate_region(cell)).area()
    return area * unit * unit


def check_pins():
    def rows(path):
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in stream if line.strip()]

    listed = rows(args.listed)
    areas = {}
    for row in rows(args.pins):
        area = pin_gate_area(row["master"], row["pin"])
        if area is None:
            fail(f"{args.gds} has no cell {row['master']} for {row['net']}")
        areas[row["net"]] = areas.get(row["net"], 0.0) + area

    uncovered = 0
    with open(args.result, "w") as out:
        out.write("net\tstate\tpins\tgate_um2\twired\n")
        for row in listed:
            area = areas.get(row["net"], 0.0)
            state = row["state"]
            if state == "below" and area == 0.0:
                state = "no gate in the layout"
                uncovered += 1
            out.write(f"{row['net']}\t{state}\t{row['gates']}\t{area:.3f}\t{row['wired']}\n")
            if state == "missing":
                print(f"listed: {row['net']} not in the database")
            else:
                print(f"listed: {row['net']}, {state}, {row['gates']} input pins, "
                      f"{area:.3f} um2 of gate, wired {row['wired']}")
    print(f"antenna pins: listed {len(listed)} uncovered {uncovered}")


if args.command == "markers":
    map_markers()
else:
    check_pins()
