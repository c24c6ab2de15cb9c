#!/bin/bash
# -----------------------------------------------------------------------------
# own_checks.sh : the project's own sign-off scripts on the final chip
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
results=${1:-$root/build/flow/results/ihp-sg13g2/tohp/base}
work=${2:-$root/build/own_checks}
gds=${3:-$root/build/final/tohp.gds}
set=${4:-layout}
signoff_run=${OWN_SIGNOFF_RUN:-$root/build/signoff/tohp}
pending=$root/signoff/pending

rm -rf "$work"
mkdir -p "$work" || { echo "OWN CHECKS FAIL: cannot make $work"; exit 1; }

# The layout set reads the chip alone and runs beside sign-off. The signoff
# set reads sign-off's extraction and power figures, so it runs after it.
# Latency bounds are 20% under route-09's maxima (runs/base-01.rst).
case $set in
    layout)
        # key             command
        checks=(
            utilization     "tests/odb_check.sh utilization $results/6_final.odb $work/utilization"
            spare_coverage  "tests/odb_check.sh spare_coverage $results/6_final.odb $work/spare_coverage"
            signal_layers   "tests/odb_check.sh signal_layers $results/6_final.odb $work/signal_layers"
            pad_order       "tests/odb_check.sh pad_order $results/6_final.odb $work/pad_order"
            area_limits     "tests/area_limits.sh $results/6_final.odb $work/area_limits"
            scan_shift      "env SCAN_DATABASE=$results/6_final.odb tests/scan_shift.sh $results $work/scan_shift"
            four_state      "tests/four_state.sh $work/four_state"
            bist_netlist    "env BIST_SEED=20261220 tests/bist_netlist.sh $results/6_final.odb $work/bist_netlist"
            standby_power   "tests/standby_power.sh $results/6_final.odb $work/standby_power $results/6_final.spef"
            long_runs       "tests/long_runs.sh $work/long_runs"
            antenna_strict  "tests/antenna_strict.sh $gds $results/6_final.odb $work/antenna_strict"
            top_metal_space "tests/top_metal_space.sh $gds $work/top_metal_space"
        )
        ;;
    signoff)
        checks=(
            cell_power      "tests/cell_power.sh $signoff_run/report.json"
            clock_latency   "env LATENCY_LIMITS=core_clk=2.690,rx_clk=2.306,add_clk=2.206 tests/clock_latency.sh $results/6_final.odb $signoff_run/parasitics/slow_1p08V_125C.spef $work/clock_latency"
            fill_timing     "env FILL_CLEARANCES=0.2 FILL_THREADS=4 flow/eco/fill_timing.sh $results $signoff_run/parasitics $gds $work/fill_timing"
        )
        ;;
    *)
        echo "OWN CHECKS FAIL: no check set $set"
        exit 1
        ;;
esac

# A failing check passes the run only with a row of its key in the pending
# list, and a row whose check passes is stale.
listed() {
    [ -f "$pending" ] && grep -q "^$1[[:space:]]" "$pending"
}

status=0
summary=$work/summary.txt
: > "$summary"
for ((i = 0; i < ${#checks[@]}; i += 2)); do
    key=${checks[i]}
    command=${checks[i + 1]}
    echo "own check $key: $command"
    (cd "$root" && $command) > "$work/$key.log" 2>&1
    result=$?
    verdict=$(grep -E '^[A-Z][A-Z -]* (PASS|FAIL)' "$work/$key.log" | tail -n 1)
    [ -n "$verdict" ] || verdict="no verdict line"
    if [ $result -eq 0 ]; then
        state=PASS
        if listed "$key"; then
            state=STALE
            status=1
        fi
    elif listed "$key"; then
        state=OPEN
    else
        state=FAIL
        status=1
    fi
    printf '%-6s %-16s %s\n' "$state" "$key" "$verdict" | tee -a "$summary"
done

if [ $status -eq 0 ]; then
    echo "OWN CHECKS PASS (open rows stand in signoff/pending)"
else
    echo "OWN CHECKS FAIL"
fi
exit $status
