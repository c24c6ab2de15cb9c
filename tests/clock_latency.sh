#!/bin/bash
# -----------------------------------------------------------------------------
# clock_latency.sh : register clock latency on sign-off's extraction
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-}
spef=${2:-}
work=${3:-$root/build/clock_latency}
corner=${LATENCY_CORNER:-slow_1p08V_125C}
mode=${LATENCY_MODE:-func}
clocks=${LATENCY_CLOCKS:-core_clk rx_clk add_clk drop_clk tx_clk}
sdc=${LATENCY_SDC:-$root/flow/constraints/tohp.sdc}

fail() {
    echo "CLOCK-LATENCY FAIL: $*"
    exit 1
}

[ -n "$database" ] && [ -n "$spef" ] || { echo "usage: $0 DATABASE SPEF [WORK]"; exit 2; }
command -v openroad > /dev/null || fail "openroad not found"
[ -n "${PDK_ROOT:-}" ] && [ -n "${FLOW_HOME:-}" ] || fail "PDK_ROOT and FLOW_HOME must be set"
for file in "$database" "$spef" "$sdc"; do
    [ -s "$file" ] || fail "$file not found or empty"
done

mkdir -p "$work" || fail "cannot make $work"
rm -f "$work/latency.txt" "$work/pins.tsv"
log=$work/clock_latency.log

LATENCY_ODB=$database LATENCY_SPEF=$spef LATENCY_SDC=$sdc LATENCY_PROJECT=$root LATENCY_CORNER=$corner \
    LATENCY_MODE=$mode LATENCY_CLOCKS=$clocks LATENCY_OUT=$work \
    timeout 1800 openroad -exit -no_init -threads 1 "$root/tests/clock_latency.tcl" > "$log" 2>&1
status=$?
grep -E '^(Error|clock_latency):' "$log" | grep -v '^clock_latency: done'
[ $status -eq 0 ] || fail "openroad exited with $status, see $log"
grep -q '^clock_latency: done$' "$log" || fail "no result, see $log"

cat "$work/latency.txt"
echo "CLOCK-LATENCY DONE: $mode $corner, $(grep -c '	register	' "$work/pins.tsv") register pins"

# Bounds on each clock's maximum, as CLOCK=NS pairs
[ -n "${LATENCY_LIMITS:-}" ] || exit 0
over=0
for limit in ${LATENCY_LIMITS//,/ }; do
    clock=${limit%%=*}
    bound=${limit#*=}
    maximum=$(awk -v clock="$clock" '$1 == clock && $2 ~ /^[0-9]+$/ { print $3 }' "$work/latency.txt")
    [ -n "$maximum" ] || fail "no registers of $clock in $work/latency.txt"
    if awk -v value="$maximum" -v bound="$bound" 'BEGIN { exit !(value > bound) }'; then
        echo "$clock: maximum $maximum ns over $bound ns"
        over=1
    fi
done
[ $over = 0 ] || fail "maximum latency over its bound"
echo "CLOCK-LATENCY PASS: every maximum within $LATENCY_LIMITS"
