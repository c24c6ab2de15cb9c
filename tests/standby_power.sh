#!/bin/bash
# -----------------------------------------------------------------------------
# standby_power.sh : standby against full-load standard-cell power
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/ihp-sg13g2/tohp/base
database=${1:-}
spef=${3:-}
if [ -z "$database" ]; then
    database=$results/6_final.odb
    [ -f "$database" ] && [ -f "$results/6_final.spef" ] && spef=$results/6_final.spef
fi
work=${2:-$root/build/standby_power}
limit=${STANDBY_LIMIT:-15}

fail() {
    echo "STANDBY FAIL: $*"
    exit 1
}

for tool in openroad iverilog vvp timeout awk python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
[ -n "$spef" ] || [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME not set, needed for the placement parasitics"
for file in "$database" $spef; do
    [ -f "$file" ] || fail "$file not found"
done

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)
echo "standby power: $database, parasitics ${spef:-estimated from placement}"

# -----------------------------------------------------------------------------
# Netlist and bench
# -----------------------------------------------------------------------------

source "$root/tests/gate_netlist.sh"

models=$(gate_netlist "$database" "$work") || fail "no netlist or cell models, see $work/netlist.log"

bench=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
    || fail "cannot read $root/design.json"

iverilog -g2012 -o "$work/standby_power.vvp" -s tohp_tb -s standby_power_dump $models "$work/tohp.v" \
    $(printf "$root/%s " $bench) "$root/tests/standby_power_dump.sv" \
    > "$work/compile.log" 2>&1 || fail "compile failed, see $work/compile.log"

# -----------------------------------------------------------------------------
# Activity windows
# -----------------------------------------------------------------------------

# One scheduler frame each, inside a long WAIT of the script, so the host
# port is idle in both. Standby waits from 9 us to 142 us. The workload
# enables the scheduler at 730 us, in the middle of a frame, and the next
# frame runs from 764 us to 889 us, so every entry fires once in the window
# while all channels carry traffic.
window_us=125
standby_start_us=15
workload_start_us=764

run_window() {
    (cd "$root" && timeout 3600 vvp -n "$work/standby_power.vvp" +test="$1" \
        +window_start_us="$2" +window_us="$window_us" +vcd="$work/$1.vcd") > "$work/$1.log" 2>&1
    echo $? > "$work/$1.status"
}

# A VCD given in STANDBY_VCD or WORKLOAD_VCD stands in for that run.
standby_vcd=${STANDBY_VCD:-$work/standby.vcd}
workload_vcd=${WORKLOAD_VCD:-$work/workload.vcd}
simulated=()
start_s=$(date +%s)
if [ -z "${STANDBY_VCD:-}" ]; then
    run_window standby "$standby_start_us" &
    simulated+=(standby)
fi
if [ -z "${WORKLOAD_VCD:-}" ]; then
    run_window workload "$workload_start_us" &
    simulated+=(workload)
fi
wait
echo "standby power: simulation $(( $(date +%s) - start_s )) s"

for run in "${simulated[@]}"; do
    status=$(cat "$work/$run.status" 2> /dev/null)
    grep -E '^(power window|POWER|BENCH FAIL)' "$work/$run.log" | head -n 5
    [ "$status" = 124 ] && fail "$run simulation timed out, see $work/$run.log"
    [ "$status" = 0 ] || fail "$run simulation: vvp exit status ${status:-missing}, see $work/$run.log"
    grep -q '^POWER WINDOW PASS$' "$work/$run.log" || fail "$run window not reached cleanly, see $work/$run.log"
done
for vcd in "$standby_vcd" "$workload_vcd"; do
    [ -s "$vcd" ] || fail "$vcd not found"
done

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

analyse() {
    POWER_WORK=$work POWER_NAME=$1 POWER_VCD=$2 POWER_DATABASE=$database POWER_SPEF=$spef \
        POWER_SDC=$root/flow/constraints/tohp.sdc \
        openroad -exit -no_init -threads 1 "$root/tests/standby_power.tcl" > "$work/$1.power.log" 2>&1
}

start_s=$(date +%s)
analyse standby "$standby_vcd" &
standby_job=$!
analyse workload "$workload_vcd" &
workload_job=$!
wait $standby_job || fail "power analysis of standby failed, see $work/standby.power.log"
wait $workload_job || fail "power analysis of workload failed, see $work/workload.power.log"
echo "standby power: analysis $(( $(date +%s) - start_s )) s"

field() {
    echo "$line" | awk -v key="$1" '{ for (i = 3; i < NF; i += 2) if ($i == key) print $(i + 1) }'
}

milliwatts() {
    awk -v watts="$1" 'BEGIN { printf "%.3f mW", 1e3 * watts }'
}

# Standard cells are the sequential, combinational and clock groups, that is
# the total without the SRAM macros and the pads.
for run in standby workload; do
    grep "^standby_power: $run clock tree" "$work/$run.power.log"
    line=$(grep "^standby_power: $run sequential" "$work/$run.power.log" | tail -n 1)
    [ -n "$line" ] || fail "no power summary for $run, see $work/$run.power.log"

    total=$(field total)
    macro=$(field macro)
    pad=$(field pad)
    cells=$(awk -v t="$total" -v m="$macro" -v p="$pad" 'BEGIN { printf "%.6e", t - m - p }')
    annotated=$(field annotated)
    pins=$(field pins)
    coverage=$(awk -v a="$annotated" -v p="$pins" 'BEGIN { printf "%.2f", (p > 0 ? 100 * a / p : 0) }')
    echo "standby power: $run standard cells $(milliwatts "$cells"), macros $(milliwatts "$macro"),"\
        "pads $(milliwatts "$pad"), total $(milliwatts "$total")"
    echo "standby power: $run VCD annotated $annotated of $pins pins ($coverage%)"

    # Pins left out of the VCD would take the default activity.
    awk -v c="$coverage" 'BEGIN { exit !(c >= 99.0) }' || fail "$run VCD annotated only $coverage% of the pins"
    declare "${run}_cells=$cells"
done

ratio=$(awk -v s="$standby_cells" -v f="$workload_cells" 'BEGIN { if (f > 0) printf "%.1f", 100 * s / f; else print "none" }')
[ "$ratio" = none ] && fail "no full-load standard-cell power"
if awk -v r="$ratio" -v l="$limit" 'BEGIN { exit !(r < l) }'; then
    echo "STANDBY PASS ratio $ratio%, limit $limit%"
else
    echo "STANDBY FAIL ratio $ratio%, limit $limit%"
    exit 1
fi
