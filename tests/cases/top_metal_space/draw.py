# -----------------------------------------------------------------------------
# draw.py : TopMetal2 rail pairs for the top metal space check
# -----------------------------------------------------------------------------
#
# Each case is a cell 'tohp' with two parallel TopMetal2 lines, the lower one
# of the first width and the upper one of the second. The kit's rule TM2.bR
# asks for 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel
# run of more than 50 um. tests/top_metal_space_cases.sh expects the markers
# below.
#
#   case              widths      space  run    markers
#   top_metal_near    10.0 10.0   3.0    200.0  1 (two rails 3 um apart)
#   top_metal_beside  10.0  2.2   3.0    200.0  1 (a stripe beside a rail)
#   top_metal_pieces  10.0 10.0   3.0    200.0  1 (each line drawn as two overlapping boxes)
#   top_metal_clear   10.0 10.0   5.0    200.0  0
#   top_metal_short   10.0 10.0   3.0     40.0  0 (run under 50 um)
#   top_metal_narrow   4.0  4.0   3.0    200.0  0 (neither line wider than 5 um)

import argparse
import os

import klayout.db as db

CASES = {
    "top_metal_near":   (10.0, 10.0, 3.0, 200.0),
    "top_metal_beside": (10.0, 2.2, 3.0, 200.0),
    "top_metal_pieces": (10.0, 10.0, 3.0, 200.0),
    "top_metal_clear":  (10.0, 10.0, 5.0, 200.0),
    "top_metal_short":  (10.0, 10.0, 3.0, 40.0),
    "top_metal_narrow": (4.0, 4.0, 3.0, 200.0),
}
TOPMETAL2 = (134, 0)

parser = argparse.ArgumentParser()
parser.add_argument("folder")
args = parser.parse_args()
os.makedirs(args.folder, exist_ok=True)

for name, (lower, upper, space, run) in CASES.items():
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tohp")
    layer = layout.layer(*TOPMETAL2)
    for bottom, width in ((100.0, lower), (100.0 + lower + space, upper)):
        if name == "top_metal_pieces":
            cell.shapes(layer).insert(db.DBox(100.0, bottom, 100.0 + run * 0.6, bottom + width))
            cell.shapes(layer).insert(db.DBox(100.0 + run * 0.4, bottom, 100.0 + run, bottom + width))
        else:
            cell.shapes(layer).insert(db.DBox(100.0, bottom, 100.0 + run, bottom + width))
    layout.write(os.path.join(args.folder, f"{name}.gds"))
    print(f"draw: {name} widths {lower} {upper} space {space} run {run}")
