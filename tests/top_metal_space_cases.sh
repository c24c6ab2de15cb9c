#!/bin/bash
# -----------------------------------------------------------------------------
# top_metal_space_cases.sh : top metal space check on drawn and broken inputs
# -----------------------------------------------------------------------------
#
# The drawn cases of tests/cases/top_metal_space/draw.py must give their
# verdicts and marker counts, and every broken input or tool must fail.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/top_metal_cases}
python=${PYTHON_EXE:-python3}
check=$root/tests/top_metal_space.sh

rm -rf "$work"
mkdir -p "$work/cases" "$work/stub" || { echo "TOP-METAL-CASES FAIL: cannot make $work"; exit 1; }
work=$(cd "$work" && pwd)
cases=$work/cases

"$python" "$root/tests/cases/top_metal_space/draw.py" "$cases" || { echo "TOP-METAL-CASES FAIL: draw.py failed"; exit 1; }
printf 'not a layout\n' > "$cases/garbage.gds"
"$python" -c '
import sys
import klayout.db as db
layout = db.Layout()
cell = layout.create_cell("tohp")
cell.shapes(layout.layer(126, 0)).insert(db.DBox(0, 0, 200, 10))
layout.write(sys.argv[1])
' "$cases/top_metal_none.gds" || { echo "TOP-METAL-CASES FAIL: cannot draw top_metal_none"; exit 1; }

# Stand-ins for klayout: one that writes nothing, one that dies on a signal,
# one that hangs, and one that prints the deck's lines but writes no report.
printf '#!/bin/bash\nexit 0\n' > "$work/stub/quiet"
printf '#!/bin/bash\nkill -SEGV $$\n' > "$work/stub/crash"
printf '#!/bin/bash\nsleep 30\n' > "$work/stub/hang"
printf '#!/bin/bash\necho "top metal space: 2 TopMetal2 polygons"\necho "top metal space: deck completed"\n' \
    > "$work/stub/unreported"
chmod +x "$work/stub/"*

stub() {
    mkdir -p "$work/stub/$1.bin"
    ln -sf "$work/stub/$1" "$work/stub/$1.bin/klayout"
    echo "$work/stub/$1.bin"
}

status=0
# name  expected (PASS, or FAIL with a marker count, or FAIL with a reason)  command
run() {
    local name=$1 expected=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local result=$?
    local verdict
    verdict=$(grep -E '^TOP-METAL-SPACE (PASS|FAIL)' "$work/$name.log" | tail -n 1)
    local got
    if [ $result -eq 0 ] && [[ $verdict == "TOP-METAL-SPACE PASS"* ]]; then
        got=PASS
    elif [ $result -ne 0 ] && [[ $verdict =~ ^TOP-METAL-SPACE\ FAIL:\ markers\ of\ TM2\.bR:\ ([0-9]+)$ ]]; then
        got="FAIL ${BASH_REMATCH[1]}"
    elif [ $result -ne 0 ] && [[ $verdict == "TOP-METAL-SPACE FAIL"* ]]; then
        got="FAIL other"
    else
        got="exit $result, '$verdict'"
    fi
    if [ "$got" = "$expected" ]; then
        printf 'ok     %-22s %-12s %s\n' "$name" "$got" "${verdict#TOP-METAL-SPACE }"
    else
        printf 'WRONG  %-22s %-12s expected %s\n' "$name" "$got" "$expected"
        status=1
    fi
}

run near        "FAIL 1"     bash "$check" "$cases/top_metal_near.gds" "$work/near"
run beside      "FAIL 1"     bash "$check" "$cases/top_metal_beside.gds" "$work/beside"
run pieces      "FAIL 1"     bash "$check" "$cases/top_metal_pieces.gds" "$work/pieces"
run clear       PASS         bash "$check" "$cases/top_metal_clear.gds" "$work/clear"
run short       PASS         bash "$check" "$cases/top_metal_short.gds" "$work/short"
run narrow      PASS         bash "$check" "$cases/top_metal_narrow.gds" "$work/narrow"
run missing     "FAIL other" bash "$check" "$cases/absent.gds" "$work/missing"
run garbage     "FAIL other" bash "$check" "$cases/garbage.gds" "$work/garbage"
run other_top   "FAIL other" bash "$check" "$cases/top_metal_near.gds" "$work/other_top" other
run no_metal    "FAIL other" bash "$check" "$cases/top_metal_none.gds" "$work/no_metal"
run no_kit      "FAIL other" env PDK_ROOT="$work/absent" bash "$check" "$cases/top_metal_near.gds" "$work/no_kit"
for tool in quiet crash unreported; do
    run "stub_$tool" "FAIL other" env PATH="$(stub "$tool"):$PATH" bash "$check" "$cases/top_metal_near.gds" "$work/stub_$tool"
done
run stub_hang   "FAIL other" env PATH="$(stub hang):$PATH" TOP_METAL_TIMEOUT=3 bash "$check" \
    "$cases/top_metal_near.gds" "$work/stub_hang"

if [ $status -eq 0 ]; then
    echo "TOP-METAL-CASES PASS: every drawn case gave its verdict and every broken input failed"
else
    echo "TOP-METAL-CASES FAIL"
fi
exit $status
