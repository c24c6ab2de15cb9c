#!/bin/bash
# -----------------------------------------------------------------------------
# rx_clear_edge.sh : bench runs with the clearing-edge monitor
# -----------------------------------------------------------------------------

# Usage: rx_clear_edge.sh [WORK [FAULT_PATCH]]
#
# Copies the sources, applies FAULT_PATCH when one is given, binds tests/rx_clear_edge_monitor.sv into tohp_core and
# plays the twelve counted bench runs. It passes when every run ends with
# BENCH PASS, the monitor saw no pulse from a clearing edge in any run, and
# reset_rx met at least one clearing edge. A crash, a time-out, a run without
# the monitor's counts or a verdict line is a failure.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/clear_edge}
fault=${2:-}
json=$root/design.json
limit_s=600
threads=4
runs=(workload standby reset_rx reset_tx reset_core rx_clock_stop reframe io_bypass tx_phase j1_trace bist faults)

fail() {
    echo "CLEAR-EDGE FAIL: $*"
    exit 1
}

for tool in verilator python3 timeout patch; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
[ -f "$json" ] || fail "$json not found"
[ -z "$fault" ] || [ -f "$fault" ] || fail "$fault not found"
[ -z "$fault" ] || fault=$(cd "$(dirname "$fault")" && pwd)/$(basename "$fault")

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)

# The copy keeps the tree's layout, so that a fault patch applies as it does
# for sign-off.
copy=$work/tree
mkdir -p "$copy/tests" && cp -r "$root/rtl" "$root/tb" "$root/design.json" "$copy/" && cp -r "$root/tests/cases" "$copy/tests/" \
    || fail "cannot copy the sources"
if [ -n "$fault" ]; then
    patch -s -p1 -d "$copy" < "$fault" > "$work/patch.log" 2>&1 || fail "$fault does not apply, see $work/patch.log"
fi

# design.json names its files from the project's root
read -r period files < <(python3 - "$json" "$copy" <<'PY'
import json
import os
import sys

design = json.load(open(sys.argv[1]))
files = [os.path.join(sys.argv[2], name) for name in design["files"] + design["bench"]["files"]]
print(design["clocks"][0]["period_ns"], " ".join(files))
PY
) || fail "cannot read $json"
for file in $files; do
    [ -f "$file" ] || fail "$file not found"
done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
memories=("$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
          "$kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
for file in "${memories[@]}" "$root/tests/bench_cells.sv" "$root/tests/rx_clear_edge_monitor.sv"; do
    [ -f "$file" ] || fail "$file not found"
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module tohp_tb -j "$threads" \
    --Mdir "$work/obj" -o bench "$root/tests/bench_cells.sv" "${memories[@]}" $files \
    "$root/tests/rx_clear_edge_monitor.sv" > "$work/build.log" 2>&1 || fail "build failed, see $work/build.log"

# The bench finds its case files from the project's root, in the copy.
jobs=()
for run in "${runs[@]}"; do
    (cd "$copy" && timeout "$limit_s" "$work/obj/bench" +test="$run" +period_ns="$period" \
        > "$work/$run.log" 2>&1; echo $? > "$work/$run.status") &
    jobs+=($!)
done
wait "${jobs[@]}"

status=0
printf '%-14s %-6s %-6s %-6s %-6s %s\n' run flips clears pulses misses bench > "$work/summary.txt"
for run in "${runs[@]}"; do
    log=$work/$run.log
    code=$(cat "$work/$run.status" 2> /dev/null || echo none)
    counts=$(grep -m 1 '^MONITOR flips' "$log")
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    if [ -z "$counts" ] || [ -z "$verdict" ] || [ "$code" != 0 ]; then
        printf '%-14s error (exit %s): no monitor counts or verdict\n' "$run" "$code" >> "$work/summary.txt"
        status=1
        continue
    fi
    read -r _ _ flips _ clears _ pulses _ misses <<< "$counts"
    printf '%-14s %-6s %-6s %-6s %-6s %s\n' "$run" "$flips" "$clears" "$pulses" "$misses" "$verdict" >> "$work/summary.txt"
    [ "$verdict" = "BENCH PASS" ] && [ "$misses" = 0 ] || status=1
    if [ "$run" = reset_rx ] && [ "$clears" -lt 1 ]; then
        echo "reset_rx met no clearing edge" >> "$work/summary.txt"
        status=1
    fi
done
cat "$work/summary.txt"

[ $status -eq 0 ] || fail "see $work/summary.txt"
echo "CLEAR-EDGE PASS: no receive frame pulse from a clearing edge in ${#runs[@]} runs"
