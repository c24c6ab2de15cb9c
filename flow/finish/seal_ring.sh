#!/bin/bash
# -----------------------------------------------------------------------------
# seal_ring.sh : kit seal ring around the die of a GDS
# -----------------------------------------------------------------------------

set -u

fail() {
    echo "SEAL FAIL: $*"
    exit 1
}

[ $# -ge 2 ] || fail "usage: seal_ring.sh LAYOUT RESULT [TOP]"
source=$1
target=$2
top=${3:-tohp}

command -v klayout > /dev/null || fail "klayout not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
[ -n "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE not set"
[ -f "$source" ] || fail "$source not found"
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
[ -f "$kit/tech/scripts/sealring.py" ] || fail "no sealring.py in $kit"

# -----------------------------------------------------------------------------
# Die from the layout
# -----------------------------------------------------------------------------

# The die outline is the top cell's extent, and it must start at the origin.
die=$("$PYTHON_EXE" -c '
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
box = layout.cell(sys.argv[2]).dbbox()
print(box.left, box.bottom, box.right, box.top)
' "$source" "$top") || fail "cannot read $top from $source"
read -r left bottom right upper <<< "$die"
[ "$left" = 0.0 ] && [ "$bottom" = 0.0 ] || fail "die of $top starts at ($left, $bottom), not at the origin"

# -----------------------------------------------------------------------------
# Seal ring
# -----------------------------------------------------------------------------

# The kit's seal ring cell takes its width along y and its length along x, so
# the die height goes in as width.
mkdir -p "$(dirname "$target")"
rm -f "$target"
PDK=ihp-sg13g2 KLAYOUT_PATH=$kit klayout -n sg13g2 -zz -r "$kit/tech/scripts/sealring.py" \
    -rd input="$source" -rd output="$target" -rd width="$upper" -rd height="$right" \
    > "$target.log" 2>&1 || fail "sealring.py failed, see $target.log"

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

# One ring on the die outline, and every other cell at least the kit's 4.9 um
# (Seal.b) inside its inner edge, so that it clears the pads and bond pads.
"$PYTHON_EXE" -c '
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[2])
die = db.DBox(0, 0, float(sys.argv[3]), float(sys.argv[4]))
rings = [instance for instance in top.each_inst() if instance.cell.name.startswith("sealring")]
if len(layout.top_cells()) != 1 or len(rings) != 1:
    sys.exit(f"{len(layout.top_cells())} top cells and {len(rings)} seal rings")
if rings[0].dbbox() != die:
    sys.exit(f"seal ring {rings[0].dbbox()} is not the die {die}")
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
inner = seal.holes().sized(-round(4.9 / layout.dbu))
cells = db.Region([instance.bbox() for instance in top.each_inst() if instance.cell.name != rings[0].cell.name])
outside = cells - inner
if not outside.is_empty():
    sys.exit(f"cells reach into the seal ring at {outside.bbox().to_dtype(layout.dbu)}")
print(f"inner edge {seal.holes().bbox().to_dtype(layout.dbu)}, cells within {cells.bbox().to_dtype(layout.dbu)}")
' "$target" "$top" "$right" "$upper" > "$target.check" 2>&1 || fail "$(tail -n 1 "$target.check")"
cat "$target.check"
echo "SEAL PASS ring of $right x $upper um around $top"
