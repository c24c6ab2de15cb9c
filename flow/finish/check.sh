#!/bin/bash
# -----------------------------------------------------------------------------
# check.sh : kit density, fill and seal ring rules on the finished GDS
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
gds=$(realpath "${1:-$root/build/final/tohp.gds}")
work=${2:-$root/build/final/check}
top=${3:-tohp}

fail() {
    echo "FINISH FAIL: $*"
    exit 1
}

command -v klayout > /dev/null || fail "klayout not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
[ -n "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE not set"
[ -f "$gds" ] || fail "$gds not found"
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
decks=$kit/tech/drc
for deck in ihp-sg13g2.drc rule_decks/density.drc rule_decks/sg13g2_maximal.drc; do
    [ -f "$decks/$deck" ] || fail "$decks/$deck not found"
done

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# -----------------------------------------------------------------------------
# Filler rules of the maximal deck
# -----------------------------------------------------------------------------

# The maximal deck takes over an hour on the whole die. A copy keeps its
# header, the layers that its filler rules read, those rules and its tail.
"$PYTHON_EXE" - "$decks/rule_decks/sg13g2_maximal.drc" "$work/filler_rules.drc" <<'CUT' || fail "cannot cut the maximal deck"
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("\nActiv = source.polygons")
rules = re.findall(r"^if \$fillerRules\n.*?^end\n", text[start:], re.M | re.S)
names = set(re.findall(r"\b[A-Z]\w*", re.sub(r"\"[^\"]*\"", "", "".join(rules))))
layers = [line for line, name in re.findall(r"^((\w+) = source\.polygons\(.*\)\n)", text[start:], re.M)
          if name in names]
tail = text[text.index("puts(\"Number of DRC errors"):]
if len(rules) < 9 or not layers:
    sys.exit(f"found {len(rules)} filler rule groups and {len(layers)} layers")
open(sys.argv[2], "w").write(text[:start + 1] + "".join(layers) + "\n".join(rules) + "\n" + tail)
CUT

# -----------------------------------------------------------------------------
# Seal ring alone
# -----------------------------------------------------------------------------

# Both full decks take under half a minute on the ring by itself. Its spacing
# to the rest of the chip is checked by the main deck's sealring table below.
"$PYTHON_EXE" - "$gds" "$top" "$work/seal_ring.gds" <<'RING' || fail "no seal ring in $gds"
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
rings = [instance for instance in layout.cell(sys.argv[2]).each_inst() if instance.cell.name.startswith("sealring")]
if len(rings) != 1:
    sys.exit(f"{len(rings)} seal rings in {sys.argv[2]}")
ring = db.Layout()
ring.dbu = layout.dbu
ring.create_cell("sealring").copy_tree(rings[0].cell)
ring.write(sys.argv[3])
RING

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

off="-rd no_feol=true -rd no_beol=true -rd no_offgrid=true -rd no_angle=true -rd no_pin=true -rd no_forbidden=true"
json="-rd drc_json=$kit/python/sg13g2_pycell_lib/sg13g2_tech_mod.json -rd drc_json_default=$decks/rule_decks/sg13g2_tech_default.json"
chip="-rd input=$gds -rd topcell=$top"
ring="-rd input=$work/seal_ring.gds -rd topcell=sealring"

# Four threads: two for density, one for the fill tables and the short runs
# after them, one for the seal ring table (Seal.l alone takes minutes).
start=$(date +%s)
klayout -b -r "$decks/rule_decks/density.drc" $chip $json -rd run_mode=deep -rd threads=2 \
    -rd report="$work/density.lyrdb" -rd log="$work/density.log" > "$work/density.out" 2>&1 &
density=$!
(
    klayout -b -r "$decks/ihp-sg13g2.drc" $chip $off -rd run_mode=deep -rd threads=1 \
        -rd tables="activfiller gatpolyfiller metalnfiller topmetal1filler topmetal2filler" \
        -rd report="$work/fill_tables.lyrdb" -rd log="$work/fill_tables.log" > "$work/fill_tables.out" 2>&1
    klayout -b -r "$work/filler_rules.drc" $chip -rd run_mode=deep -rd threads=1 \
        -rd report="$work/filler_rules.lyrdb" -rd log="$work/filler_rules.log" > "$work/filler_rules.out" 2>&1
    klayout -b -r "$decks/ihp-sg13g2.drc" $ring -rd threads=1 \
        -rd report="$work/seal_main.lyrdb" -rd log="$work/seal_main.log" > "$work/seal_main.out" 2>&1
    klayout -b -r "$decks/rule_decks/sg13g2_maximal.drc" $ring -rd run_mode=flat -rd threads=1 \
        -rd report="$work/seal_maximal.lyrdb" -rd log="$work/seal_maximal.log" > "$work/seal_maximal.out" 2>&1
) &
rules=$!
klayout -b -r "$decks/ihp-sg13g2.drc" $chip $off -rd run_mode=deep -rd threads=1 -rd tables=sealring \
    -rd report="$work/seal_table.lyrdb" -rd log="$work/seal_table.log" > "$work/seal_table.out" 2>&1 &
seal=$!
wait $density
wait $rules
wait $seal
echo "check: decks took $(( $(date +%s) - start )) s"

grep -q "density table completed" "$work/density.out" || fail "density deck stopped early, see $work/density.out"
for run in fill_tables seal_table seal_main; do
    grep -q "KLayout DRC run for tables '.*' completed" "$work/$run.out" || fail "main deck stopped early, see $work/$run.out"
done
for run in filler_rules seal_maximal; do
    grep -q "maximum ruleSet completed" "$work/$run.out" || fail "maximal deck stopped early, see $work/$run.out"
done

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

sed -n 's/.*: \(\w* *Density % = .*\)/\1/p' "$work/density.out"

"$PYTHON_EXE" - "$work" "$top" <<'COUNT'
import collections
import sys
import xml.etree.ElementTree as ElementTree

work, top = sys.argv[1], sys.argv[2]
runs = {"density": top, "fill_tables": top, "seal_table": top, "filler_rules": top, "seal_main": "sealring", "seal_maximal": "sealring"}
counts, rules = collections.Counter(), 0
for run, cell in runs.items():
    try:
        root = ElementTree.parse(f"{work}/{run}.lyrdb").getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"check: {run}.lyrdb unreadable: {error}")
        sys.exit(2)
    if root.findtext("top-cell") != cell:
        print(f"check: {run}.lyrdb is no report on {cell}")
        sys.exit(2)
    rules += len(root.findall("categories/category"))
    for item in root.iterfind("items/item"):
        counts[f"{run}/{item.findtext('category').strip(chr(39) + chr(34))}"] += 1
for rule, count in sorted(counts.items()):
    print(f"{rule}: {count}")
print(f"check: {rules} rule categories, {sum(counts.values())} markers")
sys.exit(1 if counts else 0)
COUNT
case $? in
    0) ;;
    1) fail "markers in $work/*.lyrdb" ;;
    *) fail "unreadable report in $work" ;;
esac
echo "FINISH PASS density, fill and seal ring rules clean on $(basename "$gds")"
