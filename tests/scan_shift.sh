#!/bin/bash
# -----------------------------------------------------------------------------
# scan_shift.sh : scan shift simulation of the placed netlist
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
for file in 3_place.odb scan_chains.txt; do
    [ -f "$results/$file" ] || fail "$results/$file not found"
done

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# -----------------------------------------------------------------------------
# Netlist and capture table
# -----------------------------------------------------------------------------

SCAN_RESULTS=$results SCAN_WORK=$work openroad -exit -no_init -threads 2 "$root/tests/scan_shift.tcl" \
    > "$work/netlist.log" 2>&1 || fail "netlist export failed, see $work/netlist.log"
grep '^scan_shift:' "$work/netlist.log"

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Flops and latches get 100 ps from clock to Q in a run-time copy of the kit's
# models. With none, a flop behind a clock gate samples its neighbour's new
# value, because the gate delays its clock by a delta cycle.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sed 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"

sram=$kit/sg13g2_sram/verilog
memories="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $(grep -o 'RM_IHPSG13_[0-9A-Za-z_]*' "$work/tohp_place.v" | sort -u); do
    memories="$memories $sram/$macro.v"
done

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$work/sg13g2_stdcell.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" $memories \
    "$work/tohp_place.v" "$root/tests/scan_shift_tb.sv" \
    > "$work/compile.log" 2>&1 || fail "compile failed, see $work/compile.log"

(cd "$work" && vvp -n scan_shift.vvp > simulation.log 2>&1)
grep -E '^(scan shift|SCAN)' "$work/simulation.log"
# vvp prints its own $finish line after the verdict
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$work/simulation.log" | tail -n 1)
[ "$verdict" = "SCAN PASS" ] || fail "see $work/simulation.log"
