# -----------------------------------------------------------------------------
# draw.py : long-net antenna cases for the strict antenna check
# -----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("folder")
args = parser.parse_args()

library = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
if not os.path.isfile(library):
    sys.exit(f"draw.py: {library} not found")

# -----------------------------------------------------------------------------
# Layers and cut sizes (nm)
# -----------------------------------------------------------------------------

METAL = {1: (8, 0), 2: (10, 0), 3: (30, 0), 4: (50, 0)}
VIA   = {1: (19, 0), 2: (29, 0), 3: (49, 0)}
CUT   = 190
PAD   = 390
WIRE  = 300

# Pin centres in the cells' own coordinates: X of sg13g2_buf_1, A of
# sg13g2_inv_1 (the kit's LEF pin rectangles).
DRIVER_PIN = (1445, 2505)
SINK_PIN   = (465, 1685)
SINK_X     = 400000
WITHIN_X   = 180000
BEYOND_X   = 196000
TRACK_Y    = 2505


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.Box(min(left, right), min(bottom, top), max(left, right), max(bottom, top)))


def wire(cell, layout, level, start, end):
    half = WIRE // 2
    (x1, y1), (x2, y2) = start, end
    box(cell, layout, METAL[level], min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def via(cell, layout, level, point):
    x, y = point
    box(cell, layout, VIA[level], x - CUT // 2, y - CUT // 2, x + CUT // 2, y + CUT // 2)
    for metal in (level, level + 1):
        box(cell, layout, METAL[metal], x - PAD // 2, y - PAD // 2, x + PAD // 2, y + PAD // 2)


def stack(cell, layout, point, top_level):
    for level in range(1, top_level):
        via(cell, layout, level, point)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

# The unjumped net runs 389 um of Metal3 into the inverter's input, and its
# driver joins it only through a Metal4 bridge 10 um from the driver, so
# the Metal3 ratio is counted without a diffusion. The jumped net carries the
# same Metal3 from the driver and rises to Metal4 for the last 10 um before
# the input pin, so the gate sees only a short Metal3 stub.
def draw(name, jumped, sink_x=SINK_X):
    layout = db.Layout()
    layout.dbu = 0.001
    kit = db.Layout()
    kit.read(library)
    top = layout.create_cell(name)
    cells = {}
    for master in ("sg13g2_buf_1", "sg13g2_inv_1"):
        cells[master] = layout.create_cell(master)
        cells[master].copy_tree(kit.cell(master))
    top.insert(db.CellInstArray(cells["sg13g2_buf_1"].cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(cells["sg13g2_inv_1"].cell_index(), db.Trans(sink_x, 0)))

    driver = DRIVER_PIN
    sink = (sink_x + SINK_PIN[0], SINK_PIN[1])
    sink_track = (sink[0], TRACK_Y)
    stack(top, layout, driver, 3)
    via(top, layout, 1, sink)
    wire(top, layout, 2, sink, sink_track)
    via(top, layout, 2, sink_track)

    if jumped:
        bridge_start = (sink[0] - 10000, TRACK_Y)
        bridge_end = (sink[0] - 1000, TRACK_Y)
        wire(top, layout, 3, driver, bridge_start)
        via(top, layout, 3, bridge_start)
        wire(top, layout, 4, bridge_start, bridge_end)
        via(top, layout, 3, bridge_end)
        wire(top, layout, 3, bridge_end, sink_track)
    else:
        bridge_start = (driver[0] + 1000, TRACK_Y)
        bridge_end = (driver[0] + 10000, TRACK_Y)
        wire(top, layout, 3, driver, bridge_start)
        via(top, layout, 3, bridge_start)
        wire(top, layout, 4, bridge_start, bridge_end)
        via(top, layout, 3, bridge_end)
        wire(top, layout, 3, bridge_end, sink_track)

    gds = os.path.join(args.folder, f"{name}.gds")
    layout.write(gds)

    die = (sink_x + 2000, 4000)
    with open(os.path.join(args.folder, f"{name}.def"), "w") as out:
        out.write(f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN {name} ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;
COMPONENTS 2 ;
- u_driver sg13g2_buf_1 + PLACED ( 0 0 ) N ;
- u_sink sg13g2_inv_1 + PLACED ( {sink_x} 0 ) N ;
END COMPONENTS
NETS 1 ;
- long_net ( u_driver X ) ( u_sink A ) ;
END NETS
END DESIGN
""")
    print(f"draw.py: {gds}")


os.makedirs(args.folder, exist_ok=True)
draw("antenna_unjumped", jumped=False)
draw("antenna_jumped", jumped=True)
# Shorter unjumped nets on either side of the tolerance of sign-off's
# guidance (a ratio up to 220 against the limit of 200 may stand): about
# 213 and about 233 on Metal3 (tests/antenna_strict_cases.sh).
draw("antenna_within", jumped=False, sink_x=WITHIN_X)
draw("antenna_beyond", jumped=False, sink_x=BEYOND_X)
