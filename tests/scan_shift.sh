#!/bin/bash
# -----------------------------------------------------------------------------
# scan_shift.sh : scan shift simulation of a chip netlist
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
results=$(cd "${1:-$root/build/flow/results/ihp-sg13g2/tohp/base}" && pwd)
work=${2:-$root/build/scan_shift}

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

for tool in openroad iverilog vvp; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
database=${SCAN_DATABASE:-$results/3_place.odb}
[ -f "$database" ] || fail "$database not found"
[ -f "$results/scan_chains.txt" ] || fail "$results/scan_chains.txt not found"

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# -----------------------------------------------------------------------------
# Netlist and capture table
# -----------------------------------------------------------------------------

SCAN_RESULTS=$results SCAN_DATABASE=$database SCAN_WORK=$work openroad -exit -no_init -threads 2 "$root/tests/scan_shift.tcl" \
    > "$work/netlist.log" 2>&1 || fail "netlist export failed, see $work/netlist.log"
grep '^scan_shift:' "$work/netlist.log"

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

source "$root/tests/gate_netlist.sh"
models=$(gate_models "$work" "$work/tohp_place.v") || fail "cannot copy the cell models"

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb $models \
    "$work/tohp_place.v" "$root/tests/scan_shift_tb.sv" \
    > "$work/compile.log" 2>&1 || fail "compile failed, see $work/compile.log"

(cd "$work" && vvp -n scan_shift.vvp > simulation.log 2>&1)
grep -E '^(scan shift|SCAN)' "$work/simulation.log"
# vvp prints its own $finish line after the verdict
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$work/simulation.log" | tail -n 1)
[ "$verdict" = "SCAN PASS" ] || fail "see $work/simulation.log"
