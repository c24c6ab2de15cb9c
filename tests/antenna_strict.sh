#!/bin/bash
# -----------------------------------------------------------------------------
# antenna_strict.sh : stricter antenna deck on the chip GDS
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
gds=${1:-$root/build/final/tohp.gds}
database=${2:-$root/build/flow/results/ihp-sg13g2/tohp/base/6_final.odb}
work=${3:-$root/build/antenna_strict}
nets=${4:-}
python=${PYTHON_EXE:-python3}
time_limit=${ANTENNA_TIMEOUT:-5400}
threads=${ANTENNA_THREADS:-3}

fail() {
    echo "ANTENNA-STRICT FAIL: $*"
    exit 1
}

for tool in klayout openroad timeout sed diff "$python"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
"$python" -c "import klayout.db" 2> /dev/null || fail "$python has no klayout module"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
for file in "$decks/antenna.drc" "$decks/sg13g2_tech_default.json" "$gds" "$database" $nets; do
    [ -f "$file" ] || fail "$file not found"
done

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
[ -z "$nets" ] || nets=$(cd "$(dirname "$nets")" && pwd)/$(basename "$nets")
echo "antenna strict: $gds against $database"

# -----------------------------------------------------------------------------
# Stricter deck
# -----------------------------------------------------------------------------

# The kit's deck takes any diffusion on the whole net as a diode, so a gate
# whose driver joins only on a higher metal is judged against the diode
# limit (Ant.e). The copy counts each layer's area only while no diffusion
# is joined at or below that layer, and judges every net without a diode.
deck=$work/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck" || fail "cannot write $deck"

changed=$(diff "$decks/antenna.drc" "$deck" | grep -c '^>')
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
    [ "$(grep -cF "$pattern" "$deck")" -eq 1 ] || fail "the kit's antenna deck has changed, '$pattern' not derived"
done
[ "$changed" -eq 4 ] || fail "the derived deck differs from the kit's in $changed lines, 4 expected"

# -----------------------------------------------------------------------------
# Deck run
# -----------------------------------------------------------------------------

top=$(echo 'read_db $::env(ANTENNA_ODB); puts "design: [[ord::get_db_block] getName]"' \
    | ANTENNA_ODB=$database timeout -k 30 600 openroad -no_splash -no_init -exit 2>&1 | sed -n 's/^design: //p')
[ -n "$top" ] || fail "cannot read the design name from $database"

report=$work/antenna_strict.lyrdb
started=$(date +%s)
timeout -k 60 "$time_limit" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
    -rd threads="$threads" > "$work/klayout.log" 2>&1
status=$?
seconds=$(( $(date +%s) - started ))
echo "antenna strict: deck ran $seconds s on cell $top, exit $status"

if [ $status -eq 124 ] || { [ $status -eq 137 ] && [ $seconds -ge "$time_limit" ]; }; then
    fail "deck timed out after $time_limit s, see $work/klayout.log"
fi
[ $status -eq 0 ] || fail "klayout exited with $status, see $work/klayout.log"
# KLayout exits 0 when the report cannot be written, so its log is read too.
! grep -qE '^ERROR|Error:|RuntimeError' "$work/klayout.log" || fail "klayout reported an error, see $work/klayout.log"
[ -s "$report" ] || fail "no report written, see $work/klayout.log"
grep -q "Total no. of polygons" "$work/klayout.log" || fail "deck read no layout, see $work/klayout.log"

# -----------------------------------------------------------------------------
# Markers to nets
# -----------------------------------------------------------------------------

"$python" "$root/tests/antenna_strict_gates.py" markers "$report" "$gds" "$top" "$work/markers.tsv" \
    > "$work/markers.log" 2>&1
status=$?
cat "$work/markers.log"
[ $status -eq 0 ] || fail "$(tail -n 1 "$work/markers.log" | sed 's/^antenna markers: //'), see $work/markers.log"

ANTENNA_ODB=$database ANTENNA_MARKERS=$work/markers.tsv ANTENNA_WORK=$work ANTENNA_NETS=$nets \
    timeout -k 30 900 openroad -no_splash -no_init -exit "$root/tests/antenna_strict_nets.tcl" > "$work/nets.log" 2>&1
status=$?
grep -E '^(over|unresolved marker|antenna nets|antenna tolerance|antenna worst): ' "$work/nets.log"
[ $status -eq 0 ] || fail "net mapping failed (exit $status), see $work/nets.log"

summary=$(grep '^antenna nets: ' "$work/nets.log" | tail -n 1)
[ -n "$summary" ] || fail "no net summary, see $work/nets.log"
read -r markers over pads unresolved listed missing <<< "$(echo "$summary" \
    | sed -n 's/^antenna nets: markers \([0-9]*\) over \([0-9]*\) pad \([0-9]*\) unresolved \([0-9]*\) listed \([0-9]*\) missing \([0-9]*\)$/\1 \2 \3 \4 \5 \6/p')"
[ -n "${missing:-}" ] || fail "unparsed summary '$summary'"
markers_listed=$(( $(wc -l < "$work/markers.tsv") - 1 ))
[ "$markers" -eq "$markers_listed" ] || fail "$markers_listed markers listed, $markers mapped"
tolerance=$(grep '^antenna tolerance: ' "$work/nets.log" | tail -n 1)
read -r factor within beyond <<< "$(echo "$tolerance" \
    | sed -n 's/^antenna tolerance: factor \([0-9.]*\) within \([0-9]*\) beyond \([0-9]*\)$/\1 \2 \3/p')"
[ -n "${beyond:-}" ] || fail "unparsed tolerance line '$tolerance'"
[ $((within + beyond)) -eq "$over" ] || fail "$over nets over the ratio, $within within and $beyond beyond the tolerance"

# -----------------------------------------------------------------------------
# Listed nets
# -----------------------------------------------------------------------------

uncovered=0
if [ -n "$nets" ]; then
    "$python" "$root/tests/antenna_strict_gates.py" pins "$gds" "$work/listed_nets.tsv" "$work/listed_pins.tsv" \
        "$work/listed.tsv" > "$work/pins.log" 2>&1
    status=$?
    grep -E '^listed: ' "$work/pins.log"
    [ $status -eq 0 ] || fail "$(tail -n 1 "$work/pins.log" | sed 's/^antenna pins: //'), see $work/pins.log"
    uncovered=$(sed -n 's/^antenna pins: listed [0-9]* uncovered \([0-9]*\)$/\1/p' "$work/pins.log")
    [ -n "$uncovered" ] || fail "no pin summary, see $work/pins.log"
fi

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if [ -n "$nets" ] && [ "$listed" -eq 0 ]; then
    fail "net list $nets names no net"
fi
[ "$missing" -eq 0 ] || fail "$missing listed nets not in the database"
[ "$uncovered" -eq 0 ] || fail "$uncovered listed nets reach no gate in the layout"
worst=$(grep '^antenna worst: ' "$work/nets.log" | sed 's/^antenna worst: //')
# A net over the kit's ratio stands only within the tolerance of sign-off's
# guidance; it is still printed above (over:) and counted in the verdict.
if [ "$unresolved" -ne 0 ] || [ "$beyond" -ne 0 ]; then
    fail "$over nets over the ratio, $beyond beyond the tolerance of $factor ($pads pad nets, $markers markers, $unresolved without a net), worst ${worst:--}"
fi
if [ "$markers" -ne 0 ]; then
    result="$markers markers on $over nets over the kit's ratio, all within the tolerance of $factor ($pads pad nets), worst $worst"
else
    result="0 markers"
fi
if [ -n "$nets" ]; then
    echo "ANTENNA-STRICT PASS $result, $listed listed nets checked, deck $seconds s"
else
    echo "ANTENNA-STRICT PASS $result, deck $seconds s"
fi
