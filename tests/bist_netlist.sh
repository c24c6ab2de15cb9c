#!/bin/bash
# -----------------------------------------------------------------------------
# bist_netlist.sh : memory BIST on the chip netlist
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/ihp-sg13g2/tohp/base
database=${1:-}
if [ -z "$database" ]; then
    database=$results/6_final.odb
fi
work=${2:-$root/build/bist_netlist}
seed=${BIST_SEED:-$(( (RANDOM << 15) | RANDOM ))}

fail() {
    echo "BIST FAIL: $*"
    exit 1
}

for tool in openroad iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
[ -f "$database" ] || fail "$database not found"
case "$seed" in
    ''|*[!0-9]*) fail "BIST_SEED $seed is not a number" ;;
esac

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# -----------------------------------------------------------------------------
# Netlist and models
# -----------------------------------------------------------------------------

source "$root/tests/gate_netlist.sh"

echo "bist netlist: $database"
models=$(gate_netlist "$database" "$work") || fail "no netlist or cell models, see $work/netlist.log"

iverilog -g2012 -o "$work/bist_netlist.vvp" -s bist_netlist_tb $models \
    "$work/tohp.v" "$root/tests/bist_netlist_tb.sv" > "$work/compile.log" 2>&1 \
    || fail "compile failed, see $work/compile.log"

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# add_clk at a seeded phase to core_clk, then stopped, rx_clk running in both
passed=()
for condition in random stopped; do
    case $condition in
        random)  arguments="+seed=$seed"; name="add_clk random phase" ;;
        stopped) arguments="+add_clk_stopped"; name="add_clk stopped" ;;
    esac
    log=$work/$condition.log

    start_s=$(date +%s)
    (cd "$work" && timeout 600 vvp -n bist_netlist.vvp $arguments) > "$log" 2>&1
    status=$?
    grep -E '^(bist netlist|BIST)' "$log" | head -n 12
    echo "bist netlist: $name in $(( $(date +%s) - start_s )) s"

    [ $status -eq 124 ] && fail "$name timed out, see $log"
    [ $status -eq 0 ] || fail "$name: vvp exit status $status, see $log"
    verdict=$(grep -E '^BIST (PASS|FAIL)' "$log" | tail -n 1)
    [ "$verdict" = "BIST PASS $name" ] || fail "$name, see $log"
    passed+=("$name")
done

echo "BIST PASS ${passed[0]}, ${passed[1]}"
