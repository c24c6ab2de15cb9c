#!/bin/bash
# -----------------------------------------------------------------------------
# release_runs.sh : reset bench runs on every release's RTL
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
eco_json=${1:-$root/build/eco/design.json}
work=${2:-$root/build/release_runs}
eco13_json=${3:-$root/build/eco13/design.json}

# The bench and cases are release 1.3's patched copy. Release 1.1's RTL is
# the frozen one.
base_json=${BASE_DESIGN_JSON:-$root/design.json}
limit_s=600
threads=4
releases=(1.1 1.2 1.3)

# Release 1.1 loses the overhead stored before the first flip after a
# transmit reset, a core reset with the toggle at 0, the pad reset and BIST,
# so the runs that store there and stop the scheduler fail on it. With the
# scheduler running, a later event stores the same words again, and every
# release passes. Releases 1.1 and 1.2 read the half being captured in the
# first event after a core reset with the receive toggle at 1, which
# reset_core and rx_half_core_reset check. tx_flip_core_reset expects the
# flip inside a core reset to pass with no copy, as releases 1.2 and 1.3
# do. tx_flip_core_reset_copied expects the copy when the core leaves reset,
# which no release does. It is a listed miss, played only when RELEASE_RUNS
# names it.
#   run                         1.1   1.2   1.3
expectations=(
    reset_core_running          pass  pass  pass
    bist_running                pass  pass  pass
    reset_tx                    fail  pass  pass
    reset_core                  fail  fail  pass
    bist                        fail  pass  pass
    rx_half_core_reset          fail  fail  pass
    tx_flip_core_reset          fail  pass  pass
    tx_flip_core_reset_copied   pass  pass  pass
)
selected=${RELEASE_RUNS:-reset_core_running bist_running reset_tx reset_core bist rx_half_core_reset tx_flip_core_reset}

fail() {
    echo "RELEASE-RUNS FAIL: $*"
    exit 1
}

for tool in verilator python3 timeout make; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
[ -f "$eco_json" ] || fail "$eco_json not found (make eco-src)"
[ -f "$eco13_json" ] || fail "$eco13_json not found (make eco13-src)"
[ -f "$base_json" ] || fail "$base_json not found"

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# RTL of each release, release 1.3's bench, its case folder and the first
# clock's period
sources() {
    python3 - "$root" "$1" "$eco13_json" <<'PY'
import json
import os
import sys

root, rtl_json, bench_json = sys.argv[1:4]
rtl = json.load(open(rtl_json))
bench = json.load(open(bench_json))
files = [os.path.join(root, name) for name in rtl["files"] + bench["bench"]["files"]]
print(bench["bench"]["top"], rtl["clocks"][0]["period_ns"], os.path.join(root, bench["bench"]["data"][0]),
      " ".join(files))
PY
}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
memories=("$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
          "$kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
for file in "${memories[@]}" "$root/tests/release_runs_cells.sv"; do
    [ -f "$file" ] || fail "$file not found"
done

# -----------------------------------------------------------------------------
# Builds
# -----------------------------------------------------------------------------

declare -A period
builds=()
for release in "${releases[@]}"; do
    case $release in
        1.1) json=$base_json ;;
        1.2) json=$eco_json ;;
        1.3) json=$eco13_json ;;
    esac
    read -r top period[$release] cases files < <(sources "$json") || fail "cannot read $json"
    for file in $files; do
        [ -f "$file" ] || fail "$file not found"
    done
    echo "release $release: building $top"
    (verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module "$top" -j "$threads" \
        --Mdir "$work/$release" -o bench "$root/tests/release_runs_cells.sv" "${memories[@]}" $files \
        > "$work/build-$release.log" 2>&1) &
    builds+=($!)
done
for build in "${builds[@]}"; do
    wait "$build" || fail "a build failed, see $work/build-*.log"
done

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Each run plays in the background from the project's root, where the bench
# finds its case files.
played() {
    [[ " $selected " == *" $1 "* ]]
}

for run in $selected; do
    [[ " ${expectations[*]} " == *" $run "* ]] || fail "no expectation for run $run"
    [ -f "$cases/$run/spi_script.hex" ] || fail "$cases/$run has no case files"
done

jobs=()
for ((i = 0; i < ${#expectations[@]}; i += 4)); do
    run=${expectations[i]}
    played "$run" || continue
    for release in "${releases[@]}"; do
        (cd "$root" && timeout "$limit_s" "$work/$release/bench" +test="$run" +period_ns="${period[$release]}" \
            > "$work/$run-$release.log" 2>&1; echo $? > "$work/$run-$release.status") &
        jobs+=($!)
    done
done
wait "${jobs[@]}"

status=0
printf '%-26s %-8s %-8s %-8s %s\n' run release expected result first > "$work/summary.txt"
for ((i = 0; i < ${#expectations[@]}; i += 4)); do
    run=${expectations[i]}
    played "$run" || continue
    for column in 1 2 3; do
        release=${releases[column - 1]}
        expected=${expectations[i + column]}
        log=$work/$run-$release.log
        code=$(cat "$work/$run-$release.status" 2> /dev/null || echo none)
        verdict=$(grep -E '^BENCH (PASS|FAIL with)' "$log" | tail -n 1)
        first=$(grep -m 1 '^BENCH FAIL' "$log" | cut -c 1-110)

        # A failure counts only as a transmit comparison at the end of a
        # whole run, never as a crash or a time-out.
        if [ "$verdict" = "BENCH PASS" ] && [ -z "$first" ] && [ "$code" = 0 ]; then
            result=pass
        elif [[ "$verdict" == "BENCH FAIL with"* ]] && [[ "$first" == "BENCH FAIL tx "* ]] && [ "$code" != 124 ]; then
            result=fail
        else
            result="error(exit $code)"
        fi
        printf '%-26s %-8s %-8s %-8s %s\n' "$run" "$release" "$expected" "$result" "$first" >> "$work/summary.txt"
        [ "$result" = "$expected" ] || status=1
    done
done
cat "$work/summary.txt"

[ $status -eq 0 ] || fail "a run did not end as expected, logs in $work"
echo "RELEASE-RUNS PASS"
