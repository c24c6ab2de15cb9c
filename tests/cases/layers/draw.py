#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# draw.py : small GDS cases for the layer record and comparison
# -----------------------------------------------------------------------------

import os
import struct
import sys

import klayout.db as db

ACTIV       = (1, 0)
ACTIV_FILL  = (1, 22)
GATPOLY     = (5, 0)
POLY_FILL   = (5, 22)
CONT        = (6, 0)
METAL1      = (8, 0)
METAL1_PIN  = (8, 2)
METAL1_FILL = (8, 22)
METAL1_TEXT = (8, 25)
METAL2      = (10, 0)
PSD         = (14, 0)
VIA1        = (19, 0)
NWELL       = (31, 0)
TOP_METAL1  = (126, 0)
TM1_FILL    = (126, 22)
BOUNDARY    = (189, 4)


def box(left, bottom, right, top):
    return db.DBox(left, bottom, right, top)


# -----------------------------------------------------------------------------
# Chip
# -----------------------------------------------------------------------------

def draw(path, prefix="", reverse=False, split_arrays=False, change=None):
    """The chip, drawn in any order and naming, with at most one change."""
    change = change or ""
    layout = db.Layout()
    layout.dbu = 0.001

    def cell(name):
        return layout.create_cell(prefix + name)

    def put(target, pair, shapes):
        if pair == NWELL and change == "missing":
            return
        shapes = list(reversed(shapes)) if reverse else shapes
        for shape in shapes:
            target.shapes(layout.layer(*pair)).insert(shape)

    # Cells are created in reverse order too, so that their indexes change.
    order = ["inv", "via1", "fill_m1", "fill_activ", "fill_tm1", "row", "chip"]
    cells = {name: None for name in (reversed(order) if reverse else order)}
    for name in cells:
        cells[name] = cell(name)
    inv, via1, row, chip = cells["inv"], cells["via1"], cells["row"], cells["chip"]

    # inverter
    activ = box(0.5, 1.0, 1.5, 3.0).moved(db.DVector(0.5, 0)) if change == "activ" else box(0.5, 1.0, 1.5, 3.0)
    put(inv, ACTIV, [activ, box(0.5, 4.0, 1.5, 6.0)])
    put(inv, GATPOLY, [box(0.9, 0.5, 1.1, 6.5 if change != "gatpoly" else 6.6)])
    put(inv, CONT, [box(0.6, 1.5, 0.76, 1.66), box(0.6, 4.5, 0.76, 4.66)])
    put(inv, METAL1, [box(0.5, 1.4, 0.9, 4.8), box(1.2, 1.4, 1.6, 4.8)])
    put(inv, METAL1_PIN, [box(1.2, 2.0, 1.6, 2.4)])
    inv.shapes(layout.layer(*METAL1_TEXT)).insert(db.DText("Y" if change != "text" else "Z", 1.4, 2.2))
    put(inv, NWELL, [box(0.0, 3.5, 2.0, 7.0)])
    put(inv, PSD, [box(0.3, 0.8, 1.7, 3.2)])

    # via and fill cells
    put(via1, METAL1, [box(-0.15, -0.15, 0.15, 0.15)])
    put(via1, VIA1, [box(-0.095, -0.095, 0.095, 0.095)])
    put(via1, METAL2, [box(-0.15, -0.15, 0.15, 0.15)])
    put(cells["fill_m1"], METAL1_FILL, [box(0, 0, 1.0, 1.0)])
    put(cells["fill_activ"], ACTIV_FILL, [box(0.2, 0.0, 4.8, 5.0)])
    put(cells["fill_activ"], POLY_FILL, [box(0.0, 1.0, 5.0, 4.0)])
    put(cells["fill_tm1"], TM1_FILL, [box(0, 0, 8.0, 8.0)])

    # row of two inverters, one mirrored
    instances = [db.DCellInstArray(inv.cell_index(), db.DTrans(0.0, 0.0)),
                 db.DCellInstArray(inv.cell_index(), db.DTrans(db.DTrans.M90, 6.0, 0.0))]
    for instance in (reversed(instances) if reverse else instances):
        row.insert(instance)

    # chip: rows, a lone rotated inverter, vias, routing and fill
    instances = [db.DCellInstArray(row.cell_index(), db.DTrans(10.0, 10.0)),
                 db.DCellInstArray(row.cell_index(), db.DTrans(10.0, 20.0)),
                 db.DCellInstArray(inv.cell_index(), db.DTrans(db.DTrans.R90, 30.0, 10.0)),
                 db.DCellInstArray(via1.cell_index(), db.DTrans(12.0, 30.0)),
                 db.DCellInstArray(via1.cell_index(), db.DTrans(20.0, 30.0))]
    if change == "metal":
        instances.append(db.DCellInstArray(via1.cell_index(), db.DTrans(24.0, 30.0)))
    fills = [(cells["fill_m1"], 40.0, 10.0, 2.0, 4 if change != "metal" else 3, 3),
             (cells["fill_activ"], 40.0, 30.0, 6.0, 3, 2),
             (cells["fill_tm1"], 10.0, 50.0, 12.0, 3, 1)]
    for fill, x, y, pitch, columns, rows in fills:
        if split_arrays:
            instances += [db.DCellInstArray(fill.cell_index(), db.DTrans(x + i * pitch, y + j * pitch))
                          for i in range(columns) for j in range(rows)]
        else:
            instances.append(db.DCellInstArray(fill.cell_index(), db.DTrans(x, y), db.DVector(pitch, 0),
                                               db.DVector(0, pitch), columns, rows))
    for instance in (reversed(instances) if reverse else instances):
        chip.insert(instance)

    route = db.DPath([db.DPoint(12.0, 30.0), db.DPoint(20.0, 30.0 if change != "metal" else 30.5)], 0.3)
    put(chip, METAL2, [route, db.DPolygon([db.DPoint(x, y) for x, y in
                                           ((22, 28), (26, 28), (26, 29), (23, 29), (23, 32), (22, 32))])])
    put(chip, TOP_METAL1, [box(5.0, 5.0, 45.0, 15.0).moved(db.DVector(1.0, 0)) if change == "topmetal" else box(5.0, 5.0, 45.0, 15.0)])
    put(chip, BOUNDARY, [box(0, 0, 60, 80)])
    layout.write(path)


# -----------------------------------------------------------------------------
# Header dates
# -----------------------------------------------------------------------------

def redate(source, target):
    """A copy with every BGNLIB and BGNSTR date set to 1 January 2000."""
    with open(source, "rb") as file:
        data = bytearray(file.read())
    position = 0
    while position < len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            sys.exit(f"{source}: bad record length at byte {position}")
        if record in (0x01, 0x05):
            data[position + 4:position + 28] = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)
        position += length
        if record == 0x04:
            break
    with open(target, "wb") as file:
        file.write(data)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
draw(os.path.join(folder, "base.gds"))
draw(os.path.join(folder, "renamed.gds"), prefix="other_", reverse=True, split_arrays=True)
for change in ("activ", "gatpoly", "text", "topmetal", "missing", "metal"):
    draw(os.path.join(folder, f"{change}.gds"), change=change)
redate(os.path.join(folder, "base.gds"), os.path.join(folder, "redated.gds"))
with open(os.path.join(folder, "base.gds"), "rb") as file:
    head = file.read(400)
with open(os.path.join(folder, "broken.gds"), "wb") as file:
    file.write(head)
empty = db.Layout()
empty.create_cell("chip")
empty.write(os.path.join(folder, "empty.gds"))
