#!/bin/bash
# -----------------------------------------------------------------------------
# listed_misses.sh : bench runs that stay listed as misses
# -----------------------------------------------------------------------------

# Usage: listed_misses.sh [WORK]
#
# Builds the bench with Verilator on the design's RTL and plays each listed
# miss. It prints each run's outcome and fails while any of them fails, so a
# fix shows as a pass here. A crash, a time-out or a run without a verdict
# line is an error, never a pass. With no run listed it passes and says so.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/listed_misses}
json=$root/design.json
limit_s=600
threads=4

# runs listed as misses
runs=()

fail() {
    echo "LISTED-MISSES FAIL: $*"
    exit 1
}

for tool in verilator python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
[ -f "$json" ] || fail "$json not found"

if [ ${#runs[@]} -eq 0 ]; then
    echo "LISTED-MISSES PASS: no run is listed as a miss"
    exit 0
fi

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

read -r top period cases files < <(python3 - "$root" "$json" <<'PY'
import json
import os
import sys

root, design_json = sys.argv[1:3]
design = json.load(open(design_json))
files = [os.path.join(root, name) for name in design["files"] + design["bench"]["files"]]
print(design["bench"]["top"], design["clocks"][0]["period_ns"], os.path.join(root, design["bench"]["data"][0]),
      " ".join(files))
PY
) || fail "cannot read $json"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
memories=("$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
          "$kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
for file in $files "${memories[@]}" "$root/tests/bench_cells.sv"; do
    [ -f "$file" ] || fail "$file not found"
done
for run in "${runs[@]}"; do
    [ -f "$cases/$run/spi_script.hex" ] || fail "$cases/$run has no case files"
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module "$top" -j "$threads" \
    --Mdir "$work/obj" -o bench "$root/tests/bench_cells.sv" "${memories[@]}" $files \
    > "$work/build.log" 2>&1 || fail "build failed, see $work/build.log"

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# The bench finds its case files from the project's root.
jobs=()
for run in "${runs[@]}"; do
    (cd "$root" && timeout "$limit_s" "$work/obj/bench" +test="$run" +period_ns="$period" \
        > "$work/$run.log" 2>&1; echo $? > "$work/$run.status") &
    jobs+=($!)
done
wait "${jobs[@]}"

status=0
printf '%-26s %-8s %s\n' run result first > "$work/summary.txt"
for run in "${runs[@]}"; do
    log=$work/$run.log
    code=$(cat "$work/$run.status" 2> /dev/null || echo none)
    verdict=$(grep -E '^BENCH (PASS|FAIL with)' "$log" | tail -n 1)
    first=$(grep -m 1 '^BENCH FAIL' "$log" | cut -c 1-110)

    # A miss counts only as a transmit comparison at the end of a whole run,
    # never as a crash or a time-out.
    if [ "$verdict" = "BENCH PASS" ] && [ -z "$first" ] && [ "$code" = 0 ]; then
        result=pass
    elif [[ "$verdict" == "BENCH FAIL with"* ]] && [[ "$first" == "BENCH FAIL tx "* ]] && [ "$code" != 124 ]; then
        result=fail
        status=1
    else
        result="error(exit $code)"
        status=2
    fi
    printf '%-26s %-8s %s\n' "$run" "$result" "$first" >> "$work/summary.txt"
done
cat "$work/summary.txt"

[ $status -ne 2 ] || fail "a run ended without a verdict, logs in $work"
[ $status -eq 0 ] || fail "listed misses still fail, logs in $work"
echo "LISTED-MISSES PASS: every listed run passes and can leave the list"
