# -----------------------------------------------------------------------------
# fill_caps.py : capacitance that the metal fill adds to each net
# -----------------------------------------------------------------------------

import argparse
import ast
import os
import re
import sys
import time

import klayout.db as db

started = time.time()


def fail(message):
    print(f"FILL CAPS FAIL: {message}", flush=True)
    sys.exit(1)


def log(message):
    print(f"fill_caps: {time.time() - started:6.1f} s  {message}", flush=True)


# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

# Stack order, GDS layer and the name of the layer in Magic's tables
STACK = [
    ("GatPoly",   5,   "allpoly"),
    ("Metal1",    8,   "allm1"),
    ("Metal2",    10,  "allm2"),
    ("Metal3",    30,  "allm3"),
    ("Metal4",    50,  "allm4"),
    ("Metal5",    67,  "allm5"),
    ("TopMetal1", 126, "allm6"),
    ("TopMetal2", 134, "allm7"),
]
WIRE_LEVELS = range(1, 6)
FILL_DATATYPE = 22

# The fill keeps each box this far from its layer's shapes, on top of half
# the gap of the box's pass (flow/finish/fill.py).
CLEARANCE = {"Metal1": 0.3, "Metal2": 0.2, "Metal3": 0.2, "Metal4": 0.2, "Metal5": 0.2}

# Lateral coupling is counted to fill within this distance, and fringe to
# fill above or below that lies within the halo beside the wire.
LATERAL_REACH = 2.0
FRINGE_HALO   = 0.5

# Boxes may sit up to half of the fill's 5 nm grid closer than their rule.
SNAP = 0.003

THREADS = int(os.environ.get("FILL_THREADS", "4"))


def fill_levels():
    """Pass sizes and gaps of the metal fill, read from the fill script itself."""
    source = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "finish", "fill.py")
    try:
        tree = ast.parse(open(source).read())
    except (OSError, SyntaxError) as error:
        fail(f"cannot read {source}: {error}")
    for node in tree.body:
        if isinstance(node, ast.Assign) and [getattr(target, "id", None) for target in node.targets] == ["METAL_LEVELS"]:
            return ast.literal_eval(node.value)
    fail(f"no METAL_LEVELS in {source}")


def magic_tables(path):
    """Nominal area, fringe and sidewall values (aF/um2, aF/um) of the kit's Magic deck."""
    names = {magic: at for at, (_, _, magic) in enumerate(STACK)}
    overlap, fringe, sidewall = {}, {}, {}
    nominal = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "variants":
            nominal = words[1:] == ["()"]
            continue
        if not nominal:
            continue
        kind = words[0]
        first = names.get(words[1].split(",")[0]) if len(words) > 1 else None
        if kind == "defaultsidewall" and first is not None:
            sidewall[first] = (float(words[3]), float(words[4]) if len(words) > 4 else 0.0)
        elif kind in ("defaultoverlap", "defaultsideoverlap") and len(words) == 6 and first is not None:
            second = names.get(words[3].split(",")[0])
            if second is None:
                continue
            table = overlap if kind == "defaultoverlap" else fringe
            table[(first, second)] = float(words[5])
    for level in WIRE_LEVELS:
        if level not in sidewall:
            fail(f"{path} has no nominal sidewall value of {STACK[level][0]}")
        for other in range(len(STACK)):
            if abs(other - level) in (1, 2) and other != level:
                pair = (max(level, other), min(level, other))
                if pair not in overlap or pair not in fringe or pair[::-1] not in fringe:
                    fail(f"{path} has no nominal overlap or fringe of {STACK[pair[0]][0]} over {STACK[pair[1]][0]}")
    return overlap, fringe, sidewall


# -----------------------------------------------------------------------------
# Fill boxes and density
# -----------------------------------------------------------------------------


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout, layout.top_cell()


def shapes(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def fill_by_gap(layout, top, name, layer):
    """The layer's fill boxes grouped by the gap of the pass that placed them, and any other filler shapes."""
    levels = fill_levels()
    pattern = re.compile(rf"^{re.escape(top.name)}_fill_{name.lower()}_(\d+)_(\d+)$")
    index = layout.find_layer(layer, FILL_DATATYPE)
    groups = {}
    others = []
    if index is None:
        return groups, db.Region()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.bbox(index).empty():
            continue
        found = pattern.match(cell.name)
        if not found:
            others.append(cell.cell_index())
            continue
        level, part = int(found.group(1)), int(found.group(2))
        if level >= len(levels) or part >= len(levels[level]):
            fail(f"fill cell {cell.name} has no pass in fill.py")
        shapes_of_cell = top.begin_shapes_rec(index)
        shapes_of_cell.unselect_all_cells()
        shapes_of_cell.select_cells([cell.cell_index()])
        groups.setdefault(levels[level][part][2], db.Region()).insert(shapes_of_cell)
    other_filler = db.Region()
    if others:
        shapes_of_cell = top.begin_shapes_rec(index)
        shapes_of_cell.unselect_all_cells()
        shapes_of_cell.select_cells(others)
        other_filler.insert(shapes_of_cell)
    return groups, other_filler


def kept(groups, metal, clearance, dbu):
    """Boxes of each gap that keep the clearance plus half their gap from the layer's shapes."""
    result = db.Region()
    dropped = 0
    for gap, boxes in groups.items():
        reach = int(round((clearance + gap / 2 - SNAP) / dbu))
        boxes = boxes.dup()
        boxes.merged_semantics = False
        grown = boxes.sized(reach)
        grown.merged_semantics = False
        clear = grown.not_interacting(metal)
        clear.merged_semantics = False
        dropped += boxes.count() - clear.count()
        result += clear.sized(-reach)
    return result, dropped


def window_starts(low, high, size, step):
    """Window origins as the kit's density deck steps them, with one more flush with the far edge."""
    starts = list(range(low, high - size + 1, step)) or [low]
    if starts[-1] + size < high:
        starts.append(max(low, high - size))
    return starts


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(tile.left, tile.bottom)] = obj


def window_density(layout, die, inputs, slit, size, step):
    """Density of each input in every window and on the die, from tiles of half a window."""
    xs = window_starts(die.left, die.right, size, step)
    ys = window_starts(die.bottom, die.top, size, step)
    areas = {name: {} for name in inputs}
    for x_origin in sorted({(x - die.left) % step for x in xs}):
        for y_origin in sorted({(y - die.bottom) % step for y in ys}):
            processor = db.TilingProcessor()
            processor.dbu = layout.dbu
            processor.scale_to_dbu = False
            processor.threads = THREADS
            processor.frame = die.to_dtype(layout.dbu)
            processor.tile_size(step * layout.dbu, step * layout.dbu)
            processor.tile_origin((die.left + x_origin) * layout.dbu, (die.bottom + y_origin) * layout.dbu)
            processor.input("slit", slit)
            receivers = {}
            script = []
            for at, (name, region) in enumerate(inputs.items()):
                processor.input(f"in{at}", region)
                receivers[name] = TileAreas()
                processor.output(f"out{at}", receivers[name])
                script.append(f"_output(out{at}, ((in{at} & _tile).merged() - slit).area())")
            processor.queue(";".join(script))
            processor.execute("density windows")
            for name, receiver in receivers.items():
                areas[name][(x_origin, y_origin)] = receiver.areas
    windows, whole = {}, {}
    for name in inputs:
        tiles = areas[name][(0, 0)]
        whole[name] = sum(area for (left, bottom), area in tiles.items()
                          if die.left <= left < die.right and die.bottom <= bottom < die.top) / die.area()
        windows[name] = []
        for x in xs:
            for y in ys:
                frame = db.Box(x, y, min(x + size, die.right), min(y + size, die.top))
                tiles = areas[name][((x - die.left) % step, (y - die.bottom) % step)]
                total = sum(tiles.get((left, bottom), 0)
                            for left in range(x, frame.right, step) for bottom in range(y, frame.top, step))
                windows[name].append(total / frame.area())
    return windows, whole


def boxes_command(args):
    layout, top = read_gds(args.gds)
    dbu = layout.dbu
    die = top.bbox()
    size, step = int(round(800.0 / dbu)), int(round(400.0 / dbu))
    clearances = sorted(set(args.clearances))
    files = {clearance: open(os.path.join(args.out, f"boxes_{clearance:g}.txt"), "w") for clearance in clearances}

    rows = ["clearance_um\tlayer\tboxes\tdropped\tdie_pct\tmin_window_pct\tmax_window_pct"]
    for name, layer, _ in STACK[1:]:
        drawn = shapes(layout, top, layer, 0)
        slit = shapes(layout, top, layer, 24)
        inputs, counts = {}, {}
        if name in CLEARANCE:
            groups, other_filler = fill_by_gap(layout, top, name, layer)
            if not groups:
                fail(f"{args.gds} has no fill on {name} ({layer}/{FILL_DATATYPE})")
            metal = drawn + shapes(layout, top, layer, 2) + slit + other_filler
            metal.merged_semantics = False

            # The drawn fill must keep its own rule, or the gaps read from
            # fill.py do not describe this GDS.
            _, dropped = kept(groups, metal, CLEARANCE[name], dbu)
            if dropped:
                fail(f"{dropped} fill boxes on {name} are closer to its shapes than fill.py allows")
            for clearance in clearances:
                fill, dropped = kept(groups, metal, max(CLEARANCE[name], clearance), dbu)
                inputs[clearance] = drawn + other_filler + fill
                counts[clearance] = (fill, dropped)
        else:
            fill = shapes(layout, top, layer, FILL_DATATYPE)
            if fill.is_empty():
                fail(f"{args.gds} has no fill on {name} ({layer}/{FILL_DATATYPE})")
            for clearance in clearances:
                inputs[clearance] = drawn + fill
                counts[clearance] = (fill, 0)
        log(f"{name}: fill kept at each clearance")

        windows, whole = window_density(layout, die, inputs, slit, size, step)
        for clearance in clearances:
            fill, dropped = counts[clearance]
            for box in fill.each():
                box = box.bbox()
                files[clearance].write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            rows.append(f"{clearance:g}\t{name}\t{fill.count()}\t{dropped}\t{100 * whole[clearance]:.2f}\t"
                        f"{100 * min(windows[clearance]):.2f}\t{100 * max(windows[clearance]):.2f}")
        log(f"{name}: density read")
    for handle in files.values():
        handle.close()
    with open(args.density, "w") as table:
        table.write("\n".join(rows) + "\n")
    print("\n".join(rows))


# -----------------------------------------------------------------------------
# Bound from geometry
# -----------------------------------------------------------------------------


def def_wires(path, lefs, layer_map, nets, dbu_expected):
    """Routing of the named nets from the DEF, one region a metal, shapes tagged with their net."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.map_file = layer_map
    config.produce_net_names = True
    config.net_property_name = "net"
    config.produce_routing = True
    config.produce_via_geometry = True
    for setting in ("produce_special_routing", "produce_pins", "produce_lef_pins", "produce_obstructions",
                    "produce_blockages", "produce_fills", "produce_labels", "produce_lef_labels", "produce_cell_outlines"):
        setattr(config, setting, False)
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if abs(layout.dbu - dbu_expected) > 1e-9:
        fail(f"{path} has a grid of {layout.dbu} um, the GDS {dbu_expected} um")
    top = layout.top_cell()
    wires = {}
    seen = set()
    for level in WIRE_LEVELS:
        index = layout.find_layer(STACK[level][1], 0)
        if index is None:
            fail(f"{path} has no routing on {STACK[level][0]}")
        region = db.Region()
        region.enable_properties()
        found = top.begin_shapes_rec(index)
        while not found.at_end():
            net = found.shape().property("net")
            name = None if net is None else net.replace("\\", "")
            if name in nets:
                seen.add(name)
                region.insert(db.PolygonWithProperties(found.shape().polygon.transformed(found.trans()), {"net": name}))
            found.next()
        wires[level] = region
    return wires, seen


def bound_command(args):
    overlap, fringe, sidewall = magic_tables(args.magic)
    nets = set(spef_totals(args.spef)[0])
    layout, top = read_gds(args.gds)
    dbu = layout.dbu
    log(f"{len(nets)} nets in {args.spef}")

    # Fill of every level: the metal fill from the box list, GatPoly from the GDS.
    fill = {at: db.Region() for at in range(len(STACK))}
    levels = {name: at for at, (name, _, _) in enumerate(STACK)}
    try:
        for number, line in enumerate(open(args.boxes), 1):
            words = line.split()
            if len(words) != 5 or words[0] not in levels:
                fail(f"{args.boxes}:{number}: unparsed line: {line.strip()}")
            fill[levels[words[0]]].insert(db.Box(*map(int, words[1:])))
    except OSError as error:
        fail(f"cannot read {args.boxes}: {error}")
    fill[0] = shapes(layout, top, 5, FILL_DATATYPE)
    for level in WIRE_LEVELS:
        if fill[level].is_empty():
            fail(f"no fill on {STACK[level][0]} in {args.boxes}")
    drawn = {at: shapes(layout, top, layer, 0) for at, (_, layer, _) in enumerate(STACK)}
    solid = {at: (drawn[at] + fill[at]).merged() for at in range(len(STACK))}
    log("fill and shields read")

    wires, seen = def_wires(args.def_file, args.lef, args.layer_map, nets, dbu)
    log(f"routing of {len(seen)} nets read")

    added = {}

    def add(net, part, value):
        added.setdefault(net, [0.0, 0.0, 0.0])[part] += value

    keep = db.Region.NoPropertyConstraint
    for level in WIRE_LEVELS:
        name = STACK[level][0]
        a, b = sidewall[level]

        # lateral coupling to fill on the wire's own layer
        pairs = wires[level].separation_check(fill[level], int(round(LATERAL_REACH / dbu)), False, db.Metrics.Projection,
                                              None, None, None, True, db.Region.NoOppositeFilter, db.Region.NoRectFilter,
                                              False, keep)
        for pair in pairs.each():
            distance = pair.distance() * dbu
            add(pair.properties()["net"], 0, pair.first.length() * dbu * a / (distance + b))

        # Area to fill on the two layers above and below, behind no shape of
        # a layer between, and fringe of the wire's edges to the next layer's.
        for other in range(len(STACK)):
            if other == level or abs(other - level) > 2:
                continue
            visible = fill[other]
            for between in range(min(level, other) + 1, max(level, other)):
                visible = visible - solid[between]
            pair = (max(level, other), min(level, other))
            area_value = overlap[pair]
            edge_value = max(fringe[pair], fringe[pair[::-1]])
            for piece in wires[level].and_(visible, keep).each():
                add(piece.properties()["net"], 1, piece.area() * dbu * dbu * area_value)
            if abs(other - level) > 1:
                continue
            for piece in wires[level].and_(visible.sized(int(round(FRINGE_HALO / dbu))), keep).each():
                add(piece.properties()["net"], 2, piece.perimeter() * dbu * edge_value)
        log(f"{name} done")

    with open(args.out, "w") as out:
        out.write("net\tlateral_ff\tarea_ff\tfringe_ff\ttotal_ff\n")
        for net in sorted(nets):
            lateral, area, edge = (value / 1000 for value in added.get(net, [0.0, 0.0, 0.0]))
            out.write(f"{net}\t{lateral:.4f}\t{area:.4f}\t{edge:.4f}\t{lateral + area + edge:.4f}\n")
    missing = len(nets - seen)
    total = sum(sum(values) for values in added.values()) / 1000
    log(f"bound {total:.1f} fF on {len(added)} nets, {missing} nets of the SPEF without routing in the DEF")


# -----------------------------------------------------------------------------
# SPEF
# -----------------------------------------------------------------------------


def spef_header(path):
    """Name map and capacitance unit of a SPEF file."""
    names, unit = {}, None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        in_map = False
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2] != "PF":
                    fail(f"{path}: unparsed line: {line.strip()}")
                unit = float(words[1])
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith(("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS")):
                words = line.split()
                if len(words) != 2:
                    fail(f"{path}: unparsed line: {line.strip()}")
                names[words[0]] = words[1]
            elif line.startswith(("*PORTS", "*D_NET")):
                break
    if unit is None:
        fail(f"{path} has no *C_UNIT line")
    return names, unit


def spef_totals(path):
    """Total capacitance of each net as written (pF in the file's unit)."""
    names, unit = spef_header(path)
    totals = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    fail(f"{path}: unparsed line: {line.strip()}")
                totals[names.get(words[1], words[1]).replace("\\", "")] = float(words[2])
    if not totals:
        fail(f"{path} holds no *D_NET")
    return totals, unit


def spef_line_fits(section, words):
    """Whether a line inside a net's block has the fields of its section."""
    def number(text):
        try:
            float(text)
            return True
        except ValueError:
            return False
    if section == "*CONN":
        return words[0] in ("*I", "*P") and len(words) >= 3
    if section == "*CAP":
        return len(words) in (3, 4) and number(words[-1])
    if section == "*RES":
        return len(words) == 4 and number(words[-1])
    return False


def spef_command(args):
    names, unit = spef_header(args.source)
    caps = {}
    if args.caps:
        try:
            lines = open(args.caps).read().splitlines()
        except OSError as error:
            fail(f"cannot read {args.caps}: {error}")
        if not lines or lines[0].split("\t")[0] != "net":
            fail(f"{args.caps} has no header line")
        for number, line in enumerate(lines[1:], 2):
            words = line.split("\t")
            if len(words) != 5:
                fail(f"{args.caps}:{number}: unparsed line: {line}")
            caps[words[0]] = float(words[4]) / 1000

    source = open(args.source)
    out = open(args.result, "w")
    net = None
    ports = False
    block = []
    counted = 0
    added = 0.0
    for number, line in enumerate(source, 1):
        if line.startswith("*C_UNIT") and args.c_unit is not None:
            line = f"*C_UNIT {args.c_unit} PF\n"
        if net is None:
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    fail(f"{args.source}:{number}: unparsed line: {line.strip()}")
                net = names.get(words[1], words[1]).replace("\\", "")
                block = [line]
                section = None
            else:
                words = line.split()
                if line.startswith("*"):
                    ports = words[0] == "*PORTS"
                elif words and not (ports and len(words) >= 2 and words[1] in ("I", "O", "B")):
                    fail(f"{args.source}:{number}: unparsed line: {line.strip()}")
                out.write(line)
            continue
        block.append(line)
        words = line.split()
        if words and words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        elif not words or words[0] == "*END":
            pass
        elif not spef_line_fits(section, words):
            fail(f"{args.source}:{number}: unparsed line: {line.strip()}")
        if not line.startswith("*END"):
            continue

        # A net's block is complete: spread its added capacitance over its
        # grounded node capacitors, in proportion to their own value.
        delta = caps.pop(net, 0.0)
        if delta:
            section = None
            grounded = []
            for at, text in enumerate(block[1:], 1):
                words = text.split()
                if not words:
                    continue
                if words[0].startswith("*"):
                    section = words[0]
                    continue
                if section == "*CAP":
                    if len(words) == 3:
                        grounded.append((at, words, float(words[2])))
                    elif len(words) != 4:
                        fail(f"{args.source}: unparsed line in {net}: {text.strip()}")
            if not grounded:
                fail(f"{args.source}: net {net} has no grounded capacitor to take {delta * 1000:.3f} fF")
            weight = sum(value for _, _, value in grounded)
            for at, words, value in grounded:
                share = delta * (value / weight if weight > 0 else 1.0 / len(grounded))
                block[at] = f"{words[0]} {words[1]} {value + share:.6g}\n"
            words = block[0].split()
            block[0] = f"{words[0]} {words[1]} {float(words[2]) + delta:.6g}\n"
            counted += 1
            added += delta
        out.writelines(block)
        net = None
    source.close()
    out.close()
    if net is not None:
        fail(f"{args.source} ends inside the net {net}")
    if caps:
        fail(f"{len(caps)} nets of {args.caps} are not in {args.source}, the first {sorted(caps)[0]}")
    log(f"wrote {args.result}: {added * 1000:.1f} fF nominal added to {counted} nets")


def nets_command(args):
    base, base_unit = spef_totals(args.base)
    other, other_unit = spef_totals(args.other)
    if set(base) != set(other):
        fail(f"{args.base} and {args.other} hold different nets")
    with open(args.out, "w") as out:
        out.write("net\tbase_ff\tother_ff\tadded_ff\n")
        for net in sorted(base):
            out.write(f"{net}\t{base[net] * 1000:.4f}\t{other[net] * 1000:.4f}\t{(other[net] - base[net]) * 1000:.4f}\n")
    log(f"{len(base)} nets, {1000 * (sum(other.values()) - sum(base.values())):.1f} fF added")


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("boxes")
command.add_argument("gds")
command.add_argument("out")
command.add_argument("--density", required=True)
command.add_argument("--clearances", type=float, nargs="+", default=[0.2])
command.set_defaults(run=boxes_command)

command = commands.add_parser("bound")
command.add_argument("gds")
command.add_argument("def_file")
command.add_argument("spef")
command.add_argument("boxes")
command.add_argument("out")
command.add_argument("--lef", nargs="+", required=True)
command.add_argument("--magic", required=True)
command.add_argument("--layer-map", required=True)
command.set_defaults(run=bound_command)

command = commands.add_parser("spef")
command.add_argument("source")
command.add_argument("result")
command.add_argument("--caps")
command.add_argument("--c-unit", type=float)
command.set_defaults(run=spef_command)

command = commands.add_parser("nets")
command.add_argument("base")
command.add_argument("other")
command.add_argument("out")
command.set_defaults(run=nets_command)

args = parser.parse_args()
args.run(args)
