# -----------------------------------------------------------------------------
# fill.py : tiled Activ, GatPoly and metal fill of the chip GDS
# -----------------------------------------------------------------------------

import argparse
import json
import os
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("result")
parser.add_argument("--top", default="tohp")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=100.0)
parser.add_argument("--table", help="density table to write (TSV)")
args = parser.parse_args()

started = time.time()


def fail(message):
    print(f"FILL FAIL: {message}")
    sys.exit(1)


def log(message):
    print(f"fill: {time.time() - started:6.1f} s  {message}", flush=True)


# -----------------------------------------------------------------------------
# Layers, clearances and patterns
# -----------------------------------------------------------------------------

# GDS layer and datatype, fill on datatype 22
FRONT_END     = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0), (46, 21)]
PASSIV        = (9, 0)
EDGE_SEAL     = (39, 0)
TRANS         = (26, 0)
NO_METAL_FILL = (160, 0)

# Fill levels, densest first, as passes of box width, height and gap (um).
# The second pass of the densest level fits between the Metal1 rails.
METAL_LEVELS = [
    [(4.0, 4.0, 1.2), (3.0, 2.0, 0.7)],
    [(4.0, 4.0, 1.2)],
    [(4.0, 4.0, 1.6)],
    [(4.0, 4.0, 2.0)],
    [(3.5, 3.5, 2.2)],
    [(3.0, 3.0, 2.2)],
    [(3.0, 3.0, 3.0)],
    [(2.0, 2.0, 3.0)],
]
# Metal2 adds a third pass of small boxes to its densest level, for the gaps
# between the short pin-access wires.
METAL2_LEVELS = [METAL_LEVELS[0] + [(1.2, 1.2, 0.6)]] + METAL_LEVELS[1:]
TOP_METAL_LEVELS = [
    [(8.0, 8.0, 3.2)],
    [(6.0, 6.0, 6.0)],
]

# Clearance (um) to the layer's shapes and to TRANS comes on top of half the
# gap. The goal is the die density that the fill aims at. Metal2 carries
# little routing, and at 0.6 um its fill left the die at 34.0% against the
# 35% minimum (run route-02). At 0.2 um every pass still keeps 0.5 um or more
# from the routing, against the kit's 0.42 (MFil.c).
METALS = {
    "Metal1":    dict(layer=8,   clearance=0.3, trans=1.0, goal=0.45, levels=METAL_LEVELS),
    "Metal2":    dict(layer=10,  clearance=0.2, trans=1.0, goal=0.42, levels=METAL2_LEVELS),
    "Metal3":    dict(layer=30,  clearance=0.6, trans=1.0, goal=0.42, levels=METAL_LEVELS),
    "Metal4":    dict(layer=50,  clearance=0.6, trans=1.0, goal=0.42, levels=METAL_LEVELS),
    "Metal5":    dict(layer=67,  clearance=0.6, trans=1.0, goal=0.42, levels=METAL_LEVELS),
    "TopMetal1": dict(layer=126, clearance=2.0, trans=4.9, goal=0.38, levels=TOP_METAL_LEVELS),
    "TopMetal2": dict(layer=134, clearance=2.0, trans=4.9, goal=0.38, levels=TOP_METAL_LEVELS),
}

# Activ and GatPoly go in one unit, as in the kit's own Magic fill: Activ
# 4.6 x 5.0 under a GatPoly strip 5.0 x 3.0 that overhangs it by 0.2 (GFil.j).
# The levels differ in the gap between units.
UNIT_ACTIV     = (0.2, 0.0, 4.8, 5.0)
UNIT_GATPOLY   = (0.0, 1.0, 5.0, 4.0)
UNIT_GAPS      = [1.0, 1.5, 2.0, 3.0, 4.0]
UNIT_CLEARANCE = 1.2
ACTIV_GOAL     = 0.42

# Tiles are filled to at most TARGET_LIMIT, and a level is chosen as if its
# pattern covered YIELD of the free area.
SEAL_CLEARANCE = 5.0
CELL_HEIGHT    = 5.0
GRID           = 0.005
YIELD          = 0.9
TARGET_LIMIT   = 0.6

# die density limits from the kit, as its density deck reads them
kit_rules = os.path.join(os.environ.get("PDK_ROOT", ""),
                         "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json")
try:
    with open(kit_rules) as file:
        rules = json.load(file)["drc_rules"]
    LIMITS = {"Activ": (rules["AFil_g"], rules["AFil_g1"]), "GatPoly": (rules["GFil_g"], 1.0),
              "Metal1": (rules["M1_j"], rules["M1_k"]), "TopMetal1": (rules["TM1_c"], rules["TM1_d"]),
              "TopMetal2": (rules["TM2_c"], rules["TM2_d"])}
    for name in ("Metal2", "Metal3", "Metal4", "Metal5"):
        LIMITS[name] = (rules["Mn_j"], rules["Mn_k"])
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read the kit's density limits from {kit_rules}: {error}")

# -----------------------------------------------------------------------------
# Layout, seal ring and cell outlines
# -----------------------------------------------------------------------------

layout = db.Layout()
try:
    layout.read(args.source)
except RuntimeError as error:
    fail(f"cannot read {args.source}: {error}")
if not layout.has_cell(args.top):
    fail(f"{args.source} has no cell {args.top}")
top = layout.cell(args.top)
dbu = layout.dbu
die_area = top.bbox().area()


def um(value):
    return int(round(value / dbu))


def index(pair):
    return layout.layer(*pair)


def holds(cell, pairs):
    return any(not cell.bbox(layout.find_layer(*pair)).empty()
               for pair in pairs if layout.find_layer(*pair) is not None)


seal = db.Region(top.begin_shapes_rec(index(EDGE_SEAL))).merged()
if seal.is_empty():
    fail("no seal ring (layer 39/0) in the layout: run seal_ring.sh first")
inside = seal.holes().sized(-um(SEAL_CLEARANCE))
if inside.is_empty():
    fail("the seal ring encloses no area")
log(f"fill area inside the seal ring {inside.area() * dbu * dbu / 1e6:.3f} mm2")

# Every cell with devices or a pad opening keeps Activ fill out of its
# outline. Blocks (macros, pads, bond pads) also keep metal fill out, up to
# their highest metal, so that nothing is drawn into them.
metal_names = list(METALS)
metal_layers = [(METALS[name]["layer"], 0) for name in metal_names]


def reach(cell):
    """None for vias and the seal ring, -1 for standard cells, else the block's highest metal."""
    if holds(cell, [EDGE_SEAL]) or not holds(cell, FRONT_END + [PASSIV]):
        return None
    if cell.dbbox().height() <= CELL_HEIGHT:
        return -1
    return max((at for at, pair in enumerate(metal_layers) if holds(cell, [pair])), default=-1)


reaches = {}
outlines = db.Region()
blocked = {name: db.Region() for name in metal_names}
for instance in top.each_inst():
    if instance.cell_index not in reaches:
        reaches[instance.cell_index] = reach(instance.cell)
    highest = reaches[instance.cell_index]
    if highest is None:
        continue
    outlines.insert(instance.bbox())
    for name in metal_names[:highest + 1]:
        blocked[name].insert(instance.bbox())
outlines.merge()
for region in blocked.values():
    region.merge()

# -----------------------------------------------------------------------------
# Free area and present density, tile by tile
# -----------------------------------------------------------------------------


class Collect(db.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    # The processor reuses its regions after each call.
    def put(self, ix, iy, tile, obj, dbu, clip):
        self.tiles[(ix, iy)] = (db.Box(tile), obj.dup() if isinstance(obj, db.Region) else obj)


def survey(inputs, values, script, border, outputs):
    """One tiling run: {tile index: (tile box, {output: region or area})}."""
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.scale_to_dbu = False
    processor.threads = args.threads
    processor.frame = top.dbbox()
    processor.tile_size(args.tile, args.tile)
    processor.tile_border(border, border)
    for name, value in inputs.items():
        if isinstance(value, db.Region):
            processor.input(name, value)
        else:
            processor.input(name, top.begin_shapes_rec(index(value)))
    for name, value in values.items():
        processor.var(name, value)
    receivers = {name: Collect() for name in outputs}
    for name, receiver in receivers.items():
        processor.output(name, receiver)
    processor.queue(script)
    processor.execute("fill survey")
    tiles = {}
    for name, receiver in receivers.items():
        for key, (tile, value) in receiver.tiles.items():
            tiles.setdefault(key, (tile, {}))[1][name] = value
    return tiles


# -----------------------------------------------------------------------------
# Levels and placement
# -----------------------------------------------------------------------------


def fill_cell(name, shapes, gap):
    """A fill cell and its footprint, which keeps half the gap around its shapes."""
    cell = layout.create_cell(name)
    for pair, (left, bottom, right, upper) in shapes:
        cell.shapes(index(pair)).insert(db.Box(um(left), um(bottom), um(right), um(upper)))
    return cell, cell.bbox().enlarged(um(gap / 2), um(gap / 2))


def tile_target(tiles, goal, densest):
    """The tile density that brings the die to the goal, since blocked tiles fall short."""
    target = goal
    while target < TARGET_LIMIT:
        reached = sum(found["present"] + min(densest * found["free"].area() * YIELD,
                                             max(0, target * tile.area() - found["present"]))
                      for tile, found in tiles.values())
        if reached >= goal * die_area:
            break
        target += 0.01
    return min(target, TARGET_LIMIT)


def fill_tiles(tiles, levels, goal, name):
    """Fills each tile with the level that comes nearest its target."""
    target = tile_target(tiles, goal, levels[0]["density"])
    log(f"{name} tiles filled to {100 * target:.0f}%")
    for tile, found in tiles.values():
        wanted = target * tile.area() - found["present"]
        if wanted <= 0 or found["free"].is_empty():
            continue
        covered = [level["density"] * found["free"].area() * YIELD for level in levels]
        level = levels[0] if covered[0] <= wanted else min(zip(levels, covered), key=lambda pair: abs(pair[1] - wanted))[0]
        region = found["free"]
        # Each pass goes on to the next with what it left: the parts of the
        # polygons that it filled in part, and the polygons where not one box
        # fitted. Without the second, a tile whose large boxes fitted nowhere
        # passed nothing on to the small ones (route-03: Metal3 with fill at
        # 17.7% in the core's central 800 um window).
        for cell, footprint in level["passes"]:
            if region.is_empty():
                break
            rest = db.Region()
            untouched = db.Region()
            top.fill_region(region, cell.cell_index(), footprint, None, rest, db.Vector(), untouched)
            region = rest + untouched


present = {}

# -----------------------------------------------------------------------------
# Activ and GatPoly
# -----------------------------------------------------------------------------

log("surveying Activ and GatPoly")
tiles = survey(
    {"activ": (1, 0), "activ_mask": (1, 20), "activ_fill": (1, 22), "gatpoly": (5, 0), "gatpoly_fill": (5, 22),
     "inside": inside, "outlines": outlines},
    {"clearance": um(UNIT_CLEARANCE)},
    "_output(present, ((activ + activ_mask + activ_fill) & _tile).merged().area());"
    "_output(gatpoly_present, ((gatpoly + gatpoly_fill) & _tile).merged().area());"
    "_output(free, (inside & _tile) - outlines.sized(clearance))",
    UNIT_CLEARANCE + 1.0, ("free", "present", "gatpoly_present"))
present["Activ"] = sum(found["present"] for _, found in tiles.values())
present["GatPoly"] = sum(found["gatpoly_present"] for _, found in tiles.values())

activ_area = (UNIT_ACTIV[2] - UNIT_ACTIV[0]) * (UNIT_ACTIV[3] - UNIT_ACTIV[1])
levels = []
for gap in UNIT_GAPS:
    cell, footprint = fill_cell(f"{args.top}_fill_activ_{gap:.1f}", [((1, 22), UNIT_ACTIV), ((5, 22), UNIT_GATPOLY)], gap)
    levels.append({"passes": [(cell, footprint)], "density": activ_area / (footprint.area() * dbu * dbu)})
fill_tiles(tiles, levels, ACTIV_GOAL, "Activ")

# -----------------------------------------------------------------------------
# Metals
# -----------------------------------------------------------------------------

for name, rule in METALS.items():
    layer = rule["layer"]
    log(f"surveying {name}")
    tiles = survey(
        {"drawn": (layer, 0), "pin": (layer, 2), "filler": (layer, 22), "nofill": (layer, 23),
         "slit": (layer, 24), "trans": TRANS, "nometal": NO_METAL_FILL,
         "inside": inside, "blocked": blocked[name]},
        {"clearance": um(rule["clearance"]), "trans_clearance": um(rule["trans"])},
        "var metal = drawn + pin + filler + slit;"
        "_output(present, ((drawn + filler) & _tile).merged().area());"
        "_output(free, (inside & _tile) - blocked - metal.sized(clearance) - trans.sized(trans_clearance)"
        " - nofill - nometal)",
        max(rule["clearance"], rule["trans"]) + 1.0, ("free", "present"))
    present[name] = sum(found["present"] for _, found in tiles.values())

    levels = []
    for at, passes in enumerate(rule["levels"]):
        cells = [fill_cell(f"{args.top}_fill_{name.lower()}_{at}_{part}", [((layer, 22), (0, 0, width, height))], gap)
                 for part, (width, height, gap) in enumerate(passes)]
        width, height, gap = passes[0]
        levels.append({"passes": cells, "density": width * height / ((width + gap) * (height + gap))})
    fill_tiles(tiles, levels, rule["goal"], name)

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# The footprints are on the grid, but a fill origin fitted to a polygon need
# not be. Snapping moves a box by at most half a grid step, far less than
# every clearance above the kit's minimum.
step = um(GRID)
snapped = 0
for instance in list(top.each_inst()):
    if not instance.cell.name.startswith(f"{args.top}_fill_"):
        continue
    array = instance.cell_inst
    shift = array.trans.disp
    x, y = round(shift.x / step) * step, round(shift.y / step) * step
    if (x, y) != (shift.x, shift.y):
        array.trans = db.Trans(array.trans.rot, array.trans.is_mirror(), x, y)
        instance.cell_inst = array
        snapped += 1
log(f"{snapped} fill arrays snapped to the {GRID * 1000:.0f} nm grid")

# -----------------------------------------------------------------------------
# Densities and result
# -----------------------------------------------------------------------------

added = {}
count = 0
for instance in top.each_inst():
    if instance.cell.name.startswith(f"{args.top}_fill_"):
        count += instance.size()
        for layer_index in layout.layer_indexes():
            area = db.Region(instance.cell.shapes(layer_index)).area() * instance.size()
            if area:
                info = layout.get_info(layer_index)
                added[(info.layer, info.datatype)] = added.get((info.layer, info.datatype), 0) + area

fill_layers = {"Activ": (1, 22), "GatPoly": (5, 22)} | {name: (rule["layer"], 22) for name, rule in METALS.items()}
lines = ["layer\tbefore_pct\tfill_pct\tafter_pct\tmin_pct\tmax_pct"]
outside = []
for name, pair in fill_layers.items():
    before, fill = present[name] / die_area, added.get(pair, 0) / die_area
    low, high = LIMITS[name]
    lines.append(f"{name}\t{100 * before:.2f}\t{100 * fill:.2f}\t{100 * (before + fill):.2f}\t{100 * low:.0f}\t{100 * high:.0f}")
    if not low <= before + fill <= high:
        outside.append(name)
print("\n".join(lines))
if args.table:
    with open(args.table, "w") as table:
        table.write("\n".join(lines) + "\n")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.result, options)
log(f"wrote {args.result}")
if outside:
    fail(f"die density outside the kit's limits on {', '.join(outside)}")
print(f"FILL DONE {count} fill cells in {time.time() - started:.0f} s")
