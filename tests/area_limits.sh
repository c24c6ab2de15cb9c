#!/bin/bash
# -----------------------------------------------------------------------------
# area_limits.sh : clock tree and repair area of a database
# -----------------------------------------------------------------------------

# Usage: area_limits.sh DATABASE [WORK]
#
# Bounds in um2: AREA_CLOCK_MAX for clock tree buffers and gates,
# AREA_REPAIR_MAX for repair and hold buffers together.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/flow/results/ihp-sg13g2/tohp/base/6_final.odb}
work=${2:-$root/build/area_limits}
clock_max=${AREA_CLOCK_MAX:-50000}
repair_max=${AREA_REPAIR_MAX:-40000}

fail() {
    echo "AREA FAIL: $*"
    exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
[ -f "$database" ] || fail "$database not found"
mkdir -p "$work" || fail "cannot make $work"

log=$work/area_classes.log
CHECK_ODB=$database timeout 600 openroad -exit -no_init -threads 1 "$root/tests/area_classes.tcl" > "$log" 2>&1 \
    || fail "area_classes.tcl exited with $?, see $log"

# The first table of the report is the area in um2.
area() {
    awk -v label="$1" 'index($0, label) == 1 { print $(NF - 1); exit }' "$log"
}
clock=$(area "clock tree buffers and gates")
hold=$(area "hold buffers")
repair=$(area "repair buffers")
total=$(area "total")
for value in "$clock" "$hold" "$repair" "$total"; do
    [[ "$value" =~ ^[0-9]+$ ]] || fail "unreadable area table, see $log"
done

# A cell in no class would escape both limits.
unclassified=$(awk '/^area: .* has [0-9]+ unclassified cells/ { print $4 }' "$log" | head -n 1)
[[ "$unclassified" =~ ^[0-9]+$ ]] || fail "no unclassified count, see $log"
[ "$unclassified" -eq 0 ] || fail "$(grep -m1 '^area: .* unclassified' "$log")"

echo "clock tree $clock um2 (at most $clock_max), repair $repair + hold $hold um2 (at most $repair_max together), total $total um2"
[ "$clock" -le "$clock_max" ] || fail "clock tree $clock um2 over $clock_max"
[ $((repair + hold)) -le "$repair_max" ] || fail "repair and hold $((repair + hold)) um2 over $repair_max"
echo "AREA PASS"
