#!/bin/bash
# -----------------------------------------------------------------------------
# top_metal_space.sh : the kit's recommended TopMetal2 space rule on a GDS
# -----------------------------------------------------------------------------
#
# The kit's rule TM2.bR: 5.0 um beside a TopMetal2 line wider than 5.0 um
# over a parallel run of more than 50 um. tests/top_metal_space.drc measures
# it with the values of the kit's rule table, since the kit's own deck, as
# installed here, gives no marker on two plain 10 um rails 3 um apart (see
# that file). Any marker fails.
#
#   tests/top_metal_space.sh [GDS] [WORK] [TOP]

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
gds=${1:-$root/build/final/tohp.gds}
work=${2:-$root/build/top_metal_space}
top=${3:-tohp}
python=${PYTHON_EXE:-python3}
time_limit=${TOP_METAL_TIMEOUT:-1800}
rule=TM2.bR

fail() {
    echo "TOP-METAL-SPACE FAIL: $*"
    exit 1
}

for tool in klayout timeout "$python"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
table=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
deck=$root/tests/top_metal_space.drc
for file in "$table" "$deck" "$gds"; do
    [ -f "$file" ] || fail "$file not found"
done

# Rule values from the kit's table: space, width, run
read -r space width run <<< "$("$python" -c '
import json, sys
rules = json.load(open(sys.argv[1]))["drc_rules"]
print(*(float(rules[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr")))
' "$table" 2> /dev/null)"
[ -n "${run:-}" ] || fail "no values of TM2_bR, TM2_bR_w and TM2_bR_cr in $table"

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
report=$work/top_metal_space.lyrdb
echo "top metal space: $rule on $gds, cell $top: space $space um beside lines wider than $width um over more than $run um"

started=$(date +%s)
timeout -k 60 "$time_limit" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
    -rd space="$space" -rd width="$width" -rd run="$run" > "$work/klayout.log" 2>&1
status=$?
seconds=$(( $(date +%s) - started ))
echo "top metal space: deck ran $seconds s, exit $status"

if [ $status -eq 124 ] || { [ $status -eq 137 ] && [ $seconds -ge "$time_limit" ]; }; then
    fail "deck timed out after $time_limit s, see $work/klayout.log"
fi
[ $status -eq 0 ] || fail "klayout exited with $status, see $work/klayout.log"
! grep -qE '^ERROR|Error|RuntimeError' "$work/klayout.log" || fail "klayout reported an error, see $work/klayout.log"
grep -E '^top metal space: [0-9]+ ' "$work/klayout.log"
grep -q "^top metal space: deck completed" "$work/klayout.log" || fail "the deck stopped early, see $work/klayout.log"
polygons=$(sed -n 's/^top metal space: \([0-9][0-9]*\) TopMetal2 polygons$/\1/p' "$work/klayout.log")
[ -n "$polygons" ] || fail "no polygon count, see $work/klayout.log"
[ "$polygons" -gt 0 ] || fail "cell $top holds no TopMetal2"
[ -s "$report" ] || fail "no report written, see $work/klayout.log"

# Markers of the rule from the report, with the centre of each
"$python" - "$report" "$top" "$rule" > "$work/markers.txt" 2>&1 << 'PY'
import re
import sys
import xml.etree.ElementTree as ElementTree

report, top, rule = sys.argv[1:]
root = ElementTree.parse(report).getroot()
if root.findtext("top-cell") != top:
    sys.exit(f"markers: the report is on {root.findtext('top-cell')!r}, not {top!r}")
names = [entry.findtext("name") for entry in root.iterfind(".//categories/category")]
if rule not in names:
    sys.exit(f"markers: the report has no category {rule}")
# Two wide lines give an edge pair from each side with the same box: one
# marker.
boxes = {}
for item in root.iterfind("items/item"):
    if item.findtext("category", "").strip("'\"") != rule:
        continue
    text = " ".join(value.text or "" for value in item.iterfind("values/value"))
    points = [tuple(map(float, point)) for point in re.findall(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)]
    if not points:
        sys.exit(f"markers: unparsed marker '{text[:80]}'")
    xs, ys = zip(*points)
    box = tuple(round(value, 3) for value in (min(xs), min(ys), max(xs), max(ys)))
    boxes[box] = boxes.get(box, 0) + 1
for (left, bottom, right, top_), pairs in sorted(boxes.items()):
    print(f"marker: {rule} at ({(left + right) / 2:.2f}, {(bottom + top_) / 2:.2f}), "
          f"{right - left:.2f} by {top_ - bottom:.2f} um, {pairs} edge pairs")
print(f"markers: {len(boxes)}")
PY
status=$?
cat "$work/markers.txt"
[ $status -eq 0 ] || fail "$(tail -n 1 "$work/markers.txt")"
count=$(sed -n 's/^markers: \([0-9][0-9]*\)$/\1/p' "$work/markers.txt")
[ -n "$count" ] || fail "no marker count, see $work/markers.txt"
[ "$count" -eq 0 ] || fail "markers of $rule: $count"
echo "TOP-METAL-SPACE PASS: no marker of $rule"
