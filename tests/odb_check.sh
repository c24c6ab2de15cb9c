#!/bin/bash
# -----------------------------------------------------------------------------
# odb_check.sh : run one database check and read its verdict
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
check=${1:-}
odb=${2:-${CHECK_ODB:-$root/build/flow/results/ihp-sg13g2/tohp/base/6_final.odb}}
work=${3:-$root/build/$check}
log=$work/$check.log

# check           verdict
case "$check" in
    pad_order)      verdict_word=PAD-ORDER ;;
    signal_layers)  verdict_word=SIGNAL-LAYERS ;;
    spare_coverage) verdict_word=SPARES ;;
    utilization)    verdict_word=UTILIZATION ;;
    *) echo "usage: $0 pad_order|signal_layers|spare_coverage|utilization [database] [work folder]"; exit 2 ;;
esac

fail() {
    echo "$verdict_word FAIL $*"
    exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
[ -f "$odb" ] || fail "$odb not found"
mkdir -p "$work" || fail "cannot make $work"

CHECK_ODB=$odb timeout 600 openroad -exit -no_init -threads 2 "$root/tests/$check.tcl" > "$log" 2>&1
status=$?
grep -E '^[a-z]+: ' "$log"
verdict=$(grep -E "^$verdict_word (PASS|FAIL)" "$log" | tail -n 1)
case "$verdict" in
    "$verdict_word PASS"*) [ $status -eq 0 ] || fail "openroad exited with $status, see $log" ;;
    "$verdict_word FAIL"*) ;;
    *) fail "no verdict (exit $status), see $log" ;;
esac
echo "$verdict"
[ $status -eq 0 ]
