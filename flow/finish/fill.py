# -----------------------------------------------------------------------------
# fill.py : tiled Activ, GatPoly and metal fill of the chip GDS
# -----------------------------------------------------------------------------

import argparse
import json
import multiprocessing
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
# The second pass of the densest level fits between the Metal1 rails. Its
# last three passes, at the kit's minimum width of 1 um, take the gaps
# between the wires of the core, where the larger boxes find little room.
METAL_LEVELS = [
    [(4.0, 4.0, 1.2), (3.0, 2.0, 0.7), (5.0, 1.0, 0.5), (1.0, 5.0, 0.5), (1.0, 1.0, 0.5)],
    [(4.0, 4.0, 1.2)],
    [(4.0, 4.0, 1.6)],
    [(4.0, 4.0, 2.0)],
    [(3.5, 3.5, 2.2)],
    [(3.0, 3.0, 2.2)],
    [(3.0, 3.0, 3.0)],
    [(2.0, 2.0, 3.0)],
]
TOP_METAL_LEVELS = [
    [(8.0, 8.0, 3.2)],
    [(6.0, 6.0, 6.0)],
]

# Clearance (um) to the layer's shapes and to TRANS comes on top of half the
# gap. The goal is the die density that the fill aims at. With 0.2 um and the
# smallest gap of 0.5, every pass keeps 0.45 um or more from the routing,
# against the kit's 0.42 (MFil.c). At 0.6 um the core's 800 um windows had
# too little room for fill on Metal3 and Metal4 (MFil.h, run route-03).
METALS = {
    "Metal1":    dict(layer=8,   clearance=0.3, trans=1.0, goal=0.45, levels=METAL_LEVELS),
    "Metal2":    dict(layer=10,  clearance=0.2, trans=1.0, goal=0.42, levels=METAL_LEVELS),
    "Metal3":    dict(layer=30,  clearance=0.2, trans=1.0, goal=0.42, levels=METAL_LEVELS),
    "Metal4":    dict(layer=50,  clearance=0.2, trans=1.0, goal=0.42, levels=METAL_LEVELS),
    "Metal5":    dict(layer=67,  clearance=0.2, trans=1.0, goal=0.42, levels=METAL_LEVELS),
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

# Tiles are filled to at most TARGET_LIMIT.
SEAL_CLEARANCE = 5.0
CELL_HEIGHT    = 5.0
GRID           = 0.005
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

# Fill is placed in a scratch layout that holds the fill cells alone, because
# on the chip layout every query after an insertion updates the whole
# hierarchy (0.3 s a tile). Its footprint layer marks the area that each
# placed box keeps clear.
scratch = db.Layout()
scratch.dbu = dbu
FOOTPRINT = scratch.layer(db.LayerInfo("footprint"))
patterns = []
twins = {}


def fill_cell(name, shapes, gap):
    """A fill pattern in both layouts, measured by its first shape."""
    cell = layout.create_cell(name)
    twin = scratch.create_cell(name)
    for pair, (left, bottom, right, upper) in shapes:
        box = db.Box(um(left), um(bottom), um(right), um(upper))
        cell.shapes(index(pair)).insert(box)
        twin.shapes(scratch.layer(*pair)).insert(box)
    footprint = cell.bbox().enlarged(um(gap / 2), um(gap / 2))
    twin.shapes(FOOTPRINT).insert(footprint)
    left, bottom, right, upper = shapes[0][1]
    twins[twin.cell_index()] = len(patterns)
    patterns.append({"cell": cell.cell_index(), "twin": twin.cell_index(), "footprint": footprint,
                     "area": um(right - left) * um(upper - bottom)})
    return len(patterns) - 1


def level(passes):
    """A fill level, as dense as its first pattern."""
    first = patterns[passes[0]]
    return {"passes": passes, "density": first["area"] / first["footprint"].area()}


def place(region, passes):
    """One level's passes on a free region: the fill arrays and their area."""
    trial = scratch.create_cell("trial")
    for at in passes:
        if region.is_empty():
            break
        footprint = patterns[at]["footprint"]
        # The fill sees only the parts that can hold a footprint. Without the
        # slivers between wires it runs about twice as fast.
        half_width, half_height = footprint.width() // 2 - 1, footprint.height() // 2 - 1
        room = region.sized(-half_width, -half_height, 2).sized(half_width, half_height, 2) & region

        # In the core the free area is a few large polygons made of strips at
        # every offset, which one raster per polygon serves poorly. The
        # multiple fill places new rasters on what is left until no footprint
        # fits.
        trial.fill_region_multi(room, patterns[at]["twin"], footprint, db.Vector(footprint.width(), 0),
                                db.Vector(0, footprint.height()), db.Vector(), None, db.Box())
        region = region - db.Region(trial.begin_shapes_rec(FOOTPRINT))

    arrays = []
    area = 0
    for instance in trial.each_inst():
        array = instance.cell_inst
        at = twins[array.cell_index]
        shift = array.trans.disp
        if array.is_regular_array():
            arrays.append((at, shift.x, shift.y, array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb))
        else:
            arrays.append((at, shift.x, shift.y, 0, 0, 0, 0, 1, 1))
        area += patterns[at]["area"] * array.size()
    scratch.delete_cell(trial.cell_index())
    return arrays, area


# Tiles, levels, target and capacities of the layer in work, read by the
# forked processes.
job = {}


def densest(key):
    """The densest level on a tile, whose fill area is the tile's capacity."""
    tile, found = job["tiles"][key]
    if found["free"].is_empty() or found["present"] >= TARGET_LIMIT * tile.area():
        return key, [], 0
    return (key, *place(found["free"], job["levels"][0]["passes"]))


def sparsest(key):
    """The sparsest level that brings a tile to the target, or None."""
    tile, found = job["tiles"][key]
    levels = job["levels"]
    wanted = job["target"] * tile.area() - found["present"]
    estimates = [job["capacity"][key] * each["density"] / levels[0]["density"] for each in levels]
    at = max(number for number, estimate in enumerate(estimates) if estimate >= wanted)
    while at > 0:
        arrays, area = place(found["free"], levels[at]["passes"])
        if area >= wanted:
            return key, arrays, area
        # A level that falls short scales the estimates of the denser ones.
        share = area / estimates[at]
        at = max((number for number in range(at) if share * estimates[number] >= wanted), default=0)
    return key, None, 0


def run(function, keys):
    """One function over the tiles, in as many forked processes as threads."""
    if args.threads < 2:
        return list(map(function, keys))
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        return list(pool.imap_unordered(function, keys, chunksize=4))


def tile_target(tiles, goal, capacity):
    """The tile density that brings the die to the goal, since full tiles fall short."""
    target = goal
    while target < TARGET_LIMIT:
        reached = sum(found["present"] + min(capacity[key], max(0, target * tile.area() - found["present"]))
                      for key, (tile, found) in tiles.items())
        if reached >= goal * die_area:
            break
        target += 0.01
    return min(target, TARGET_LIMIT)


def insert(arrays):
    """Fill arrays on the chip, snapped to the grid; returns how many moved."""
    # The footprints are on the grid, but a fill origin fitted to a polygon
    # need not be. Snapping moves a box by at most half a grid step, well
    # inside the 0.03 um that every pass keeps above the kit's spacing.
    step = um(GRID)
    moved = 0
    for at, x, y, column_x, column_y, row_x, row_y, columns, rows in arrays:
        snapped_x, snapped_y = round(x / step) * step, round(y / step) * step
        moved += (snapped_x, snapped_y) != (x, y)
        trans = db.Trans(snapped_x, snapped_y)
        if columns * rows == 1:
            top.insert(db.CellInstArray(patterns[at]["cell"], trans))
        else:
            top.insert(db.CellInstArray(patterns[at]["cell"], trans, db.Vector(column_x, column_y),
                                        db.Vector(row_x, row_y), columns, rows))
    return moved


def fill_tiles(tiles, levels, goal, name):
    """Fills each tile with the sparsest level that reaches the target."""
    # The densest level is placed everywhere first. Its area sets the target,
    # and it stays wherever no sparser level reaches the target, which in the
    # core is the rule.
    job.update(tiles=tiles, levels=levels)
    densest_fill = {key: (arrays, area) for key, arrays, area in run(densest, list(tiles))}
    capacity = {key: area for key, (arrays, area) in densest_fill.items()}
    target = tile_target(tiles, goal, capacity)

    job.update(target=target, capacity=capacity)
    open_tiles = [key for key, (tile, found) in tiles.items()
                  if capacity[key] > target * tile.area() - found["present"] > 0]
    sparse_fill = {key: (arrays, area) for key, arrays, area in run(sparsest, open_tiles) if arrays is not None}

    moved = 0
    dense = 0
    for key, (tile, found) in tiles.items():
        if target * tile.area() <= found["present"]:
            continue
        if key not in sparse_fill and densest_fill[key][0]:
            dense += 1
        moved += insert(sparse_fill.get(key, densest_fill[key])[0])
    log(f"{name} tiles filled to {100 * target:.0f}%, {dense} at the densest level, "
        f"{len(sparse_fill)} sparser, {moved} arrays snapped to the grid")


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

levels = [level([fill_cell(f"{args.top}_fill_activ_{gap:.1f}", [((1, 22), UNIT_ACTIV), ((5, 22), UNIT_GATPOLY)], gap)])
          for gap in UNIT_GAPS]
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

    levels = [level([fill_cell(f"{args.top}_fill_{name.lower()}_{at}_{part}", [((layer, 22), (0, 0, width, height))], gap)
                     for part, (width, height, gap) in enumerate(passes)])
              for at, passes in enumerate(rule["levels"])]
    fill_tiles(tiles, levels, rule["goal"], name)

# -----------------------------------------------------------------------------
# Densities and result
# -----------------------------------------------------------------------------

# fill area by layer
areas = {}
for pattern in patterns:
    cell = layout.cell(pattern["cell"])
    areas[pattern["cell"]] = {(layout.get_info(layer_index).layer, layout.get_info(layer_index).datatype):
                              db.Region(cell.shapes(layer_index)).area()
                              for layer_index in layout.layer_indexes() if not cell.shapes(layer_index).is_empty()}
added = {}
count = 0
for instance in top.each_inst():
    if instance.cell_index in areas:
        count += instance.size()
        for pair, area in areas[instance.cell_index].items():
            added[pair] = added.get(pair, 0) + area * instance.size()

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

# pattern cells that no tile placed would stand as extra top cells
for pattern in patterns:
    if layout.cell(pattern["cell"]).parent_cells() == 0:
        layout.delete_cell(pattern["cell"])
if len(layout.top_cells()) != 1:
    raise SystemExit(f"fill: {len(layout.top_cells())} top cells in the result")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(args.result, options)
log(f"wrote {args.result}")
if outside:
    fail(f"die density outside the kit's limits on {', '.join(outside)}")
print(f"FILL DONE {count} fill cells in {time.time() - started:.0f} s")
