#!/bin/bash
# -----------------------------------------------------------------------------
# read_back.sh : hand-off views read back by their tools
# -----------------------------------------------------------------------------

set -u

here=$(cd "$(dirname "$0")" && pwd)
[ $# -ge 2 ] || { echo "usage: read_back.sh VIEWS WORK [views|timing|gds ...]"; exit 2; }
out=$(cd "$1" && pwd) || { echo "READ-BACK FAIL: no folder $1"; exit 1; }
work=$2
shift 2
checks=${*:-views timing gds}
mkdir -p "$work" || { echo "READ-BACK FAIL: cannot make $work"; exit 1; }

# The bond pad has no Liberty view, so OpenSTA links it as a black box.
allowed='^Warning 198: .* module bondpad_70x70 not found'

status=0

# A read-back passes on a zero exit, its own result line and a log without
# errors or warnings.
verdict() {
    local name=$1 result=$2 log=$3 tag=$4
    local lines
    lines=$(grep -E '^(\[(WARNING|ERROR)|Warning|Error)' "$log" | grep -v -E "$allowed")
    if [ "$result" -eq 0 ] && [ -z "$lines" ] && grep -q "^$tag:" "$log"; then
        echo "PASS $name"
        grep "^$tag:" "$log" | sed 's/^/     /'
    else
        echo "FAIL $name (exit $result, see $log)"
        { [ -n "$lines" ] && echo "$lines" || tail -n 3 "$log"; } | head -n 5 | sed 's/^/     /'
        status=1
    fi
}

for tool in openroad sta; do
    command -v $tool > /dev/null || { echo "READ-BACK FAIL: $tool not found"; exit 1; }
done
[ -n "${PYTHON_EXE:-}" ] || { echo "READ-BACK FAIL: PYTHON_EXE not set"; exit 1; }

export HANDOFF_OUT=$out

# -----------------------------------------------------------------------------
# LEF, Liberty and physical netlist (OpenROAD)
# -----------------------------------------------------------------------------

if [[ " $checks " == *" views "* ]]; then
    log=$work/read_views.log
    openroad -exit -no_init "$here/read_views.tcl" > "$log" 2>&1
    verdict "LEF, Liberty, physical netlist" $? "$log" read_views
fi

# -----------------------------------------------------------------------------
# Netlist, SPEF and SDC (OpenSTA)
# -----------------------------------------------------------------------------

# Every corner's SPEF under the functional SDC, and the test modes at the slow
# corner.
if [[ " $checks " == *" timing "* ]]; then
    for pair in slow_1p08V_125C:func typ_1p20V_25C:func fast_1p32V_m40C:func \
                slow_1p08V_125C:shift slow_1p08V_125C:bist; do
        corner=${pair%:*}
        mode=${pair#*:}
        log=$work/read_timing_${corner}_$mode.log
        HANDOFF_CORNER=$corner HANDOFF_MODE=$mode sta -no_init -exit -threads 2 "$here/read_timing.tcl" > "$log" 2>&1
        verdict "netlist, SPEF $corner, SDC $mode" $? "$log" read_timing
    done
fi

# -----------------------------------------------------------------------------
# GDS (KLayout)
# -----------------------------------------------------------------------------

if [[ " $checks " == *" gds "* ]]; then
    log=$work/read_gds.log
    "$PYTHON_EXE" "$here/read_gds.py" "$out/tohp.gds" "$out/tohp.lef" > "$log" 2>&1
    verdict "GDS" $? "$log" read_gds
fi

if [ $status -eq 0 ]; then
    echo "READ-BACK PASS"
else
    echo "READ-BACK FAIL"
fi
exit $status
