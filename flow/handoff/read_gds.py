#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# read_gds.py : final GDS read back by KLayout
# -----------------------------------------------------------------------------

import re
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"read_gds: {message}")


gds, lef = sys.argv[1:3]

# die size from the abstract
with open(lef) as abstract:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", abstract.read(), re.MULTILINE)
if not size:
    fail(f"no SIZE in {lef}")
width, height = (float(value) for value in size.groups())

layout = db.Layout()
layout.read(gds)
top = layout.cell("tohp")
if top is None or not top.is_top():
    fail(f"no top cell tohp in {gds}")

# -----------------------------------------------------------------------------
# Outline, seal ring and fill
# -----------------------------------------------------------------------------

box = top.dbbox()
if (box.left, box.bottom) != (0, 0) or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
    fail(f"tohp spans {box}, the abstract {width} x {height} um")

placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + 1
rings = sum(count for name, count in placed.items() if name.startswith("sealring"))
fills = sum(count for name, count in placed.items() if name.startswith("tohp_fill"))
if rings != 1:
    fail(f"{rings} seal rings in tohp")
if fills == 0:
    fail("no fill cells in tohp")

# Unplaced cells do not change the chip, but an integrator reads them as
# further top cells.
others = sorted(cell.name for cell in layout.top_cells() if cell.name != "tohp")
if others:
    print(f"read_gds: {len(others)} unplaced cells beside tohp: {' '.join(others)}")

print(f"read_gds: tohp {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells, "
      f"1 seal ring, {fills} fill instances")
