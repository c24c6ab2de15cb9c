#!/bin/bash
# -----------------------------------------------------------------------------
# layers_test.sh : layer record and comparison on small drawn cases
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
finish=$root/flow/finish
passed=0
failed=0

verdict() {
    echo "layers: $passed passed, $failed failed"
    if [ "$failed" = 0 ] && [ "$passed" -gt 0 ]; then
        [ -n "${scratch:-}" ] && rm -rf "$scratch"
        echo "LAYERS-TEST PASS"
        exit 0
    fi
    echo "LAYERS-TEST FAIL${1:+ $1}"
    exit 1
}

[ -n "${PYTHON_EXE:-}" ] || verdict "PYTHON_EXE not set"
[ -n "${PDK_ROOT:-}" ] || verdict "PDK_ROOT not set"
"$PYTHON_EXE" -c "import klayout.db" 2> /dev/null || verdict "no klayout module in $PYTHON_EXE"

# The cases are drawn into LAYERS_TEST_DIR, or else into a scratch folder
# that is removed when every case passes.
if [ -n "${LAYERS_TEST_DIR:-}" ]; then
    work=$LAYERS_TEST_DIR
    mkdir -p "$work" || verdict "cannot make $work"
else
    scratch=$(mktemp -d /tmp/layers_test.XXXXXX) || verdict "cannot make a scratch folder"
    work=$scratch
fi
echo "layers_test: cases in $work"

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

"$PYTHON_EXE" "$root/tests/cases/layers/draw.py" "$work" > "$work/draw.log" 2>&1 || verdict "draw.py failed, see $work/draw.log"

result() {
    if [ "$2" = ok ]; then
        passed=$((passed + 1))
        echo "pass  $1"
    else
        failed=$((failed + 1))
        echo "FAIL  $1: $2"
    fi
}

# A case names its log, the verdict it expects and the script's arguments.
expect() {
    local name=$1 want=$2
    shift 2
    "$PYTHON_EXE" "$@" > "$work/$name.log" 2>&1
    local status=$?
    local last
    last=$(tail -n 1 "$work/$name.log")
    case $want in
        pass) [ $status = 0 ] && [[ $last == "LAYERS PASS"* ]] ;;
        fail) [ $status = 1 ] && [[ $last == "LAYERS FAIL"* ]] ;;
        done) [ $status = 0 ] && [[ $last == "RECORD DONE"* ]] ;;
        refused) [ $status = 1 ] && [[ $last == "RECORD FAIL"* ]] ;;
    esac
    if [ $? = 0 ]; then
        result "$name" ok
    else
        result "$name" "expected $want, exit $status, last line: $last"
    fi
}

# two records without the header lines that name the file or the top cell
same_rows() {
    local pattern=$4
    if cmp -s <(grep -v "$pattern" "$work/$2") <(grep -v "$pattern" "$work/$3"); then
        result "$1" ok
    else
        result "$1" "records $2 and $3 differ"
    fi
}

record=$finish/layer_record.py
compare=$finish/compare_layers.py
cd "$work" || verdict "cannot enter $work"

# layer record
expect record_base done "$record" base.gds base.tsv
expect record_redated done "$record" redated.gds redated.tsv
expect record_renamed done "$record" renamed.gds renamed.tsv
expect record_broken refused "$record" broken.gds broken.tsv
expect record_absent refused "$record" absent.gds absent.tsv
expect record_empty refused "$record" empty.gds empty.tsv
if cmp -s base.gds redated.gds; then
    result redated_bytes "redated.gds equals base.gds byte for byte"
else
    result redated_bytes ok
fi
same_rows rows_redated base.tsv redated.tsv '^# \(generated\|source\) '
same_rows rows_renamed base.tsv renamed.tsv '^# \(generated\|source\|top\) '

# two GDS files
expect same_dates pass "$compare" base.gds redated.gds
expect same_names_order_arrays pass "$compare" base.gds renamed.gds
expect activ_moved fail "$compare" base.gds activ.gds --metal-only --xor
expect gatpoly_widened fail "$compare" base.gds gatpoly.gds --metal-only
expect text_changed fail "$compare" base.gds text.gds --metal-only
expect topmetal_moved fail "$compare" base.gds topmetal.gds --metal-only
expect layer_missing fail "$compare" base.gds missing.gds --metal-only
expect layer_added fail "$compare" missing.gds base.gds --metal-only
expect metal_changed pass "$compare" base.gds metal.gds --metal-only --xor
expect metal_not_allowed fail "$compare" base.gds metal.gds
expect metal_partly_allowed fail "$compare" base.gds metal.gds --may-differ Metal1.filler,10/0 --may-differ Via1.drawing
printf '# metal edit\nMetal1.drawing 8/0\n8/22\nMetal2.drawing  # route\n19/0\n' > may_differ.txt
expect metal_allowed_file pass "$compare" base.gds metal.gds --may-differ-file may_differ.txt
expect unknown_layer fail "$compare" base.gds metal.gds --may-differ Metal9.drawing
expect unreadable fail "$compare" base.gds broken.gds
expect empty fail "$compare" base.gds empty.gds

# XOR of the moved Activ box: 1 x 2 um moved by 0.5 um in five inverters
if grep -q "^1/0 .*polygon XOR 10.000000 um2" activ_moved.log; then
    result activ_xor_area ok
else
    result activ_xor_area "no XOR of 10 um2 on 1/0 in activ_moved.log"
fi

# GDS against a record
expect record_same pass "$compare" --record base.tsv redated.gds
expect record_metal pass "$compare" --record base.tsv metal.gds --metal-only
expect record_activ fail "$compare" --record base.tsv activ.gds --metal-only
expect record_topmetal fail "$compare" --record base.tsv topmetal.gds --metal-only
sed '$ s/[0-9a-f]$/x/' base.tsv > tampered.tsv
expect record_tampered fail "$compare" --record tampered.tsv base.gds
grep -v 'NWell' base.tsv > short.tsv
expect record_short fail "$compare" --record short.tsv base.gds
{ cat base.tsv; echo "stray line"; } > stray.tsv
expect record_stray_line fail "$compare" --record stray.tsv base.gds
sed 's/^# dbu .*/# dbu 0.0005/' base.tsv > other_dbu.tsv
expect record_other_dbu fail "$compare" --record other_dbu.tsv base.gds

verdict
