#!/bin/bash
# -----------------------------------------------------------------------------
# finish.sh : seal ring and fill on the flow's final GDS
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source=${1:-$root/build/flow/results/ihp-sg13g2/tohp/base/6_final.gds}
target=${2:-$root/build/final/tohp.gds}
top=${3:-tohp}
work=$(dirname "$target")/finish

fail() {
    echo "FINISH FAIL: $*"
    exit 1
}

[ -n "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE not set"
[ -f "$source" ] || fail "$source not found"
rm -rf "$work" "$target"
mkdir -p "$work" || fail "cannot make $work"

start=$(date +%s)
"$root/flow/finish/seal_ring.sh" "$source" "$work/sealed.gds" "$top" | tee "$work/seal_ring.log"
grep -q "^SEAL PASS" "$work/seal_ring.log" || fail "seal ring, see $work/seal_ring.log"
echo "finish: seal ring took $(( $(date +%s) - start )) s"

start=$(date +%s)
"$PYTHON_EXE" "$root/flow/finish/fill.py" "$work/sealed.gds" "$target" --top "$top" --threads "${FINISH_THREADS:-4}" \
    --table "$work/density.tsv" > "$work/fill.log" 2>&1
grep -q "^FILL DONE" "$work/fill.log" || fail "fill, see $work/fill.log"
cat "$work/density.tsv"
echo "finish: fill took $(( $(date +%s) - start )) s"

echo "FINISH DONE $target"
