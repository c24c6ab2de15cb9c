#!/bin/bash
# -----------------------------------------------------------------------------
# four_state.sh : Icarus four-state run of the top-level testbench
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/four_state}

# The design description of the sources under test, release 1.2's patched copy
# for its own checks
design_json=${DESIGN_JSON:-$root/design.json}

fail() {
    echo "FOUR-STATE FAIL: $*"
    exit 1
}

# -----------------------------------------------------------------------------
# Tools and sources
# -----------------------------------------------------------------------------

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
version=$(iverilog -V 2>&1 | sed -n '1s/^Icarus Verilog version \([0-9]*\).*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "$(command -v iverilog) is not Icarus Verilog 13 or later"

settings=$(python3 - "$root" "$design_json" <<'EOF'
import json
import os
import shlex
import sys

root = sys.argv[1]
design = json.load(open(sys.argv[2]))
bench = design["bench"]
files = [os.path.join(root, name) for name in design["files"] + bench["files"]]
folders = ["-I" + os.path.join(root, name) for name in design["inc"] + bench["inc"]]

print("top=" + shlex.quote(bench["top"]))
print("sources=" + shlex.quote(" ".join(files)))
print("includes=" + shlex.quote(" ".join(folders)))
print("macros=" + shlex.quote(" ".join(design["macros"])))
EOF
) || fail "cannot read $design_json"
eval "$settings"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
pads=$kit/sg13g2_io/verilog/sg13g2_io.v
sram=$kit/sg13g2_sram/verilog
memories="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $macros; do
    memories="$memories $sram/$macro.v"
done

for file in $cells $pads $memories $sources; do
    [ -f "$file" ] || fail "$file not found"
done

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# -----------------------------------------------------------------------------
# Pad models
# -----------------------------------------------------------------------------

# A copy of the kit's pad models declares the pad pin of the output pads an
# output, because Icarus connects only a net to an inout port and
# tohp_pad_out drives that pin from an output variable.
awk '/^module sg13g2_IOPadOut/     { inside = 1 }
     /^endmodule/                  { inside = 0 }
     inside && /^[ \t]*inout pad;/ { sub(/inout pad;/, "output pad;"); changed++ }
                                   { print }
     END                           { exit changed == 3 ? 0 : 1 }' "$pads" > "$work/sg13g2_io.v" \
    || fail "$pads: three output pad models expected"

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------

echo "four-state: compiling $top with Icarus Verilog $version"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s "$top" -o "$work/$top.vvp" $includes \
    $cells "$work/sg13g2_io.v" $memories $sources > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -E ': error|error\(s\)' "$work/compile.log" | head -n 20
    fail "compile error, see $work/compile.log"
fi

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

# Memories and registers start unknown, as Icarus leaves them. The run
# reaches the host read-back at the end of the workload script.
run=workload
run_us=${FOUR_STATE_US:-1120}
limit_s=600
[ -d "$root/tests/cases/$run" ] || fail "$root/tests/cases/$run not found"

echo "four-state: +test=$run +four_state_us=$run_us"
start_s=$(date +%s)
(cd "$root" && timeout "$limit_s" vvp -n "$work/$top.vvp" +test="$run" +four_state_us="$run_us") \
    > "$work/run.log" 2>&1
status=$?
echo "four-state: $(( $(date +%s) - start_s )) s, log in $work/run.log"

grep -E '^(BENCH|four-state run)' "$work/run.log" | head -n 12
[ $status -eq 124 ] && fail "time-out after $limit_s s"
[ $status -eq 0 ] || fail "vvp exit status $status"
grep -q '^BENCH FAIL' "$work/run.log" && fail "bench failed"
grep -q '^BENCH PASS$' "$work/run.log" || fail "no BENCH PASS line"

echo "FOUR-STATE PASS"
