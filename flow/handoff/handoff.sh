#!/bin/bash
# -----------------------------------------------------------------------------
# handoff.sh : hand-off views of the final chip
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/flow/handoff
results=${1:-$root/build/flow/results/ihp-sg13g2/tohp/base}
gds=${2:-$root/build/final/tohp.gds}
out=${3:-$root/build/handoff}
work=${4:-$out.work}

fail() {
    echo "HANDOFF FAIL: $*"
    exit 1
}

for tool in openroad sta klayout sha256sum; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for variable in FLOW_HOME PDK_ROOT PYTHON_EXE; do
    [ -n "${!variable:-}" ] || fail "$variable not set"
done
database=$(realpath -e "$results/6_final.odb" 2> /dev/null) || fail "no $results/6_final.odb: run make signoff first"
gds=$(realpath -e "$gds" 2> /dev/null) || fail "no $gds: run make signoff first"

rm -rf "$out" "$work"
mkdir -p "$out" "$work" || fail "cannot make $out and $work"
out=$(cd "$out" && pwd)
work=$(cd "$work" && pwd)
start=$(date +%s)

export HANDOFF_ODB=$database
export HANDOFF_OUT=$out
export HANDOFF_WORK=$work
export HANDOFF_SDC=$root/flow/constraints/tohp.sdc
export RCX_RULES=${RCX_RULES:-$FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules}

step() {
    local name=$1
    shift
    "$@" > "$work/$name.log" 2>&1 || fail "$name failed, see $work/$name.log"
    echo "handoff: $name done after $(($(date +%s) - start)) s"
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

cp "$gds" "$out/tohp.gds" || fail "cannot copy $gds"
step views openroad -exit -no_init -threads 2 "$here/views.tcl"

for mode in func shift bist; do
    HANDOFF_MODE=$mode step "sdc_$mode" openroad -exit -no_init -threads 2 "$here/constraints.tcl"
done

# one corner a session, so that no corner's delays reach another's model
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    HANDOFF_CORNER=$corner step "model_$corner" openroad -exit -no_init -threads 2 "$here/model.tcl"
done

# -----------------------------------------------------------------------------
# Read-back
# -----------------------------------------------------------------------------

"$here/read_back.sh" "$out" "$work" | tee "$work/read_back.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "read-back failed, see $work/read_back.log"

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------

checksum() {
    sha256sum "$1" | cut -d ' ' -f 1
}

declare -A sums
sums[$database]=$(checksum "$database")
sums[$gds]=$(checksum "$gds")

row() {
    printf '%s\t%s\t%s\t%s\t%s\n' "$1" "$(checksum "$out/$1")" "$2" "${sums[$2]}" "$3"
}

revision=$(git -C "$root" rev-parse --short HEAD 2> /dev/null || echo unknown)
if [ -n "$(git -C "$root" status --porcelain 2> /dev/null)" ]; then
    revision="$revision with local changes"
fi

{
    echo "# tohp hand-off views"
    echo "# repository  $revision"
    echo "# openroad    $(openroad -version 2> /dev/null | head -n 1)"
    echo "# sta         $(sta -version 2> /dev/null | head -n 1)"
    echo "# klayout     $(klayout -v 2> /dev/null | head -n 1)"
    printf '# file\tsha256\tsource\tsource sha256\tgenerator\n'
    row tohp.gds "$gds" "copy of the sealed and filled GDS"
    row tohp.lef "$database" "write_abstract_lef -bloat_occupied_layers, flow/handoff/views.tcl"
    row tohp.v "$database" "write_verilog without physical-only cells, flow/handoff/views.tcl"
    row tohp_physical.v "$database" "write_verilog -include_pwr_gnd, flow/handoff/views.tcl"
    for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
        scale=$(grep -m 1 '^\*C_UNIT' "$out/tohp_$corner.spef" | cut -d ' ' -f 2)
        row "tohp_$corner.spef" "$database" "extract_parasitics, $(basename "$(realpath "$RCX_RULES")"), C times $scale, flow/handoff/views.tcl"
    done
    for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
        row "tohp_$corner.lib" "$database" "write_timing_model, func mode, flow/handoff/model.tcl"
    done
    for mode in func shift bist; do
        row "tohp_$mode.sdc" "$database" "write_sdc of flow/constraints/tohp.sdc, $mode mode, flow/handoff/constraints.tcl"
    done
} > "$out/manifest.txt" || fail "cannot write $out/manifest.txt"

echo "HANDOFF PASS: $(ls "$out" | wc -l) files in $out after $(($(date +%s) - start)) s"
