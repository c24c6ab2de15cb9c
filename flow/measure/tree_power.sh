#!/bin/bash
# -----------------------------------------------------------------------------
# tree_power.sh : tree-stage clock power at the typical corner
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-}
activity=${2:-}
work=${3:-$root/build/tree_power}
extracted=${TREE_EXTRACTED:-}
rc=${TREE_RC:-$root/flow/route/parasitics.tcl}
least_coverage=${TREE_LEAST_COVERAGE:-95}

fail() {
    echo "TREE POWER FAIL: $*"
    exit 1
}

[ -n "$database" ] && [ -n "$activity" ] || { echo "usage: $0 DATABASE ACTIVITY [WORK]"; exit 2; }
command -v openroad > /dev/null || fail "openroad not found"
[ -n "${PDK_ROOT:-}" ] && [ -n "${FLOW_HOME:-}" ] || fail "PDK_ROOT and FLOW_HOME must be set"
for file in "$database" "$activity" "$rc" ${TREE_SPEF:-} $extracted; do
    [ -s "$file" ] || fail "$file not found or empty"
done

mkdir -p "$work" || fail "cannot make $work"
rm -f "$work"/*.tsv "$work"/*.spef
log=$work/tree_power.log

# Calibration runs the estimate unscaled and compares its tree nets with the
# extraction given in TREE_EXTRACTED.
calibrate=0
[ -n "$extracted" ] && calibrate=1
TREE_ODB=$database TREE_ACTIVITY=$activity TREE_SDC=$root/flow/constraints/tohp.sdc TREE_RC=$rc \
    TREE_PROJECT=$root TREE_OUT=$work TREE_CALIBRATE=$calibrate \
    timeout 3600 openroad -exit -no_init -threads 1 "$root/flow/measure/tree_power.tcl" > "$log" 2>&1
status=$?
grep -E '^(Error|tree_power):' "$log" | grep -v '^tree_power: coverage'
[ $status -eq 0 ] || fail "openroad exited with $status, see $log"

result=$(grep '^tree_power: clock ' "$log" | tail -n 1)
[ -n "$result" ] || fail "no power line, see $log"
coverage=$(grep '^tree_power: coverage ' "$log" | awk '{ print $3 }')
[ -n "$coverage" ] || fail "no activity coverage, see $log"
awk -v have="$coverage" -v least="$least_coverage" 'BEGIN { exit !(have >= least) }' ||
    fail "activity on $coverage% of pins, at least $least_coverage% needed"

if [ -n "$extracted" ]; then
    python3 "$root/flow/measure/estimate_gap.py" caps --nets "$work/clock_weights.tsv" \
        "$work/estimate.spef" "$extracted" > "$work/calibration.txt" || fail "capacitance comparison failed"
    cat "$work/calibration.txt"
fi
echo "TREE POWER DONE: ${result#tree_power: }"
