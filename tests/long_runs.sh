#!/bin/bash
# -----------------------------------------------------------------------------
# long_runs.sh : testbench runs kept out of continuous integration
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/long_runs}

# The design description of the sources under test, release 1.2's patched copy
# for its own checks
design_json=${DESIGN_JSON:-$root/design.json}

# run folders under tests/cases, each played once
runs=(lop_start)
limit_s=900

fail() {
    echo "LONG-RUNS FAIL: $*"
    exit 1
}

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

# -----------------------------------------------------------------------------
# Sources and kit models
# -----------------------------------------------------------------------------

read -r top files macros < <(python3 - "$root" "$design_json" <<'EOF'
import json
import os
import sys

root = sys.argv[1]
design = json.load(open(sys.argv[2]))
files = [os.path.join(root, name) for name in design["files"] + design["bench"]["files"]]
print(design["bench"]["top"], ",".join(files), ",".join(design["macros"]))
EOF
) || fail "cannot read $design_json"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in ${macros//,/ }; do
    models+=("$sram/$macro.v")
done

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# Icarus joins only a net to an inout port, so the output pads get an
# output pad pin in a copy of the kit's pad models.
sed '/^module sg13g2_IOPadOut/,/^endmodule/ s/^\([[:space:]]*\)inout pad;/\1output pad;/' \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$work/sg13g2_io.v" || fail "cannot copy the pad models"
[ "$(grep -c '^[[:space:]]*output pad;' "$work/sg13g2_io.v")" -eq 3 ] || fail "three output pad models expected"

echo "long runs: compiling $top"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s "$top" -o "$work/$top.vvp" \
    "${models[@]}" "$work/sg13g2_io.v" ${files//,/ } > "$work/compile.log" 2>&1 \
    || fail "compile error, see $work/compile.log"

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

failed=()
for run in "${runs[@]}"; do
    [ -d "$root/tests/cases/$run" ] || fail "$root/tests/cases/$run not found"
    log=$work/$run.log
    start_s=$(date +%s)
    (cd "$root" && timeout "$limit_s" vvp -n "$work/$top.vvp" +test="$run") > "$log" 2>&1
    status=$?
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    echo "long run $run: ${verdict:-no verdict, exit status $status}, $(( $(date +%s) - start_s )) s"
    if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
        grep -E 'FAIL|rror' "$log" | head -n 5
        failed+=("$run")
    fi
done

[ ${#failed[@]} -eq 0 ] || fail "${failed[*]}, logs in $work"
echo "LONG-RUNS PASS"
