#!/bin/bash
# -----------------------------------------------------------------------------
# fill_timing.sh : setup and hold with the metal fill's coupling
# -----------------------------------------------------------------------------

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
    echo "FILL TIMING ERROR: $*"
    exit 2
}

[ $# -eq 4 ] || fail "usage: fill_timing.sh RESULTS PARASITICS GDS WORK"
results=$(realpath -m "$1")
parasitics=$(realpath -m "$2")
gds=$(realpath -m "$3")
work=$(realpath -m "$4")
threads=${FILL_THREADS:-4}
clearances=${FILL_CLEARANCES:-0.2 0.3 0.5 1}
hold_target=${FILL_HOLD_TARGET:-0.020}
modes="func shift bist"
corners=${FILL_CORNERS:-slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

command -v openroad > /dev/null || fail "openroad not found"
[ -n "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME not set"
platform=$FLOW_HOME/platforms/ihp-sg13g2
kit=$PDK_ROOT/ihp-sg13g2
rules=$kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
magic=$kit/libs.tech/magic/ihp-sg13g2-extract.tech
lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef
      $platform/lef/bondpad_70x70.lef $kit/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
      $kit/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"
signoff_timing=$(dirname "$parasitics")/timing
for file in "$results/6_final.odb" "$results/6_final.def" "$gds" "$rules" "$magic" "$platform/sg13g2.map" $lefs \
            "$parasitics/typ_1p20V_25C.spef"; do
    [ -f "$file" ] || fail "$file not found"
done
for corner in $corners; do
    [ -f "$parasitics/$corner.spef" ] || fail "$parasitics/$corner.spef not found"
    for mode in $modes; do
        [ -f "$signoff_timing/$mode/$corner/sta.tsv" ] || fail "sign-off's timing $signoff_timing/$mode/$corner/sta.tsv not found"
    done
done

rm -rf "$work"
mkdir -p "$work/fill" "$work/extract" "$work/bound" "$work/timing" || fail "cannot make $work"
started=$(date +%s)

# Sign-off's SPEF files are read through once, so that a line that the later
# steps cannot parse stops the run here.
for corner in $(printf '%s\n' $corners typ_1p20V_25C | sort -u); do
    "$PYTHON_EXE" "$here/fill_caps.py" spef "$parasitics/$corner.spef" /dev/null > "$work/spef_$corner.log" 2>&1 \
        || fail "$(tail -n 1 "$work/spef_$corner.log")"
done

elapsed() {
    echo "fill_timing: $1 took $(( $(date +%s) - $2 )) s"
}

# -----------------------------------------------------------------------------
# Fill at each clearance
# -----------------------------------------------------------------------------

start=$(date +%s)
FILL_THREADS=$threads "$PYTHON_EXE" "$here/fill_caps.py" boxes "$gds" "$work/fill" --density "$work/fill/density.tsv" \
    --clearances $clearances > "$work/fill/boxes.log" 2>&1 || fail "fill boxes, see $work/fill/boxes.log"
elapsed "fill boxes and density" "$start"

# -----------------------------------------------------------------------------
# Extraction with the fill as grounded shapes
# -----------------------------------------------------------------------------

# The fill goes into a copy of the database as the wires of a grounded
# special net, which the extractor then sees as it sees the power grid.
# Settings and via resistances are sign-off's, and the run without fill must
# write sign-off's own SPEF.
cat > "$work/extract/extract.tcl" <<'TCL'
read_db $::env(FILL_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {$::env(FILL_BOXES) ne ""} {
    set net [odb::dbNet_create $block FILL_GROUND]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set boxes [open $::env(FILL_BOXES)]
    set count 0
    while {[gets $boxes line] >= 0} {
        if {[llength $line] != 5} {
            error "extract: unparsed line in $::env(FILL_BOXES): $line"
        }
        lassign $line name x1 y1 x2 y2
        if {![info exists layers($name)]} {
            set layers($name) [$tech findLayer $name]
            if {$layers($name) eq "NULL"} {
                error "extract: no layer $name"
            }
        }
        odb::dbSBox_create $wire $layers($name) $x1 $y1 $x2 $y2 STRIPE
        incr count
    }
    close $boxes
    if {$count == 0} {
        error "extract: no fill in $::env(FILL_BOXES)"
    }
    puts "extract: $count fill boxes"
}

foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $name] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $::env(FILL_SPEF)
puts "extract: done"
TCL

start=$(date +%s)
jobs=("nofill|")
for clearance in $clearances; do
    jobs+=("fill_$clearance|$work/fill/boxes_$clearance.txt")
done
printf '%s\n' "${jobs[@]}" | xargs -P "$threads" -I{} bash -c '
    name=${1%%|*}; boxes=${1#*|}
    FILL_ODB=$2/6_final.odb FILL_RULES=$3 FILL_BOXES=$boxes FILL_SPEF=$4/extract/$name.spef \
        openroad -no_splash -no_init -threads 1 -exit $4/extract/extract.tcl > $4/extract/$name.log 2>&1
    grep -q "^extract: done" $4/extract/$name.log' _ {} "$results" "$rules" "$work" \
    || fail "extraction, see $work/extract/*.log"
cmp -s <(grep -v '^\*DATE' "$work/extract/nofill.spef") <(grep -v '^\*DATE' "$parasitics/typ_1p20V_25C.spef") \
    || fail "the extraction without fill differs from sign-off's $parasitics/typ_1p20V_25C.spef"
echo "fill_timing: the extraction without fill equals sign-off's"

# Corner scaling as sign-off's: capacitance times 1.12 slow, 1 typical and
# 0.88 fast.
for clearance in $clearances; do
    for scale in slow_1p08V_125C:1.12 typ_1p20V_25C:1 fast_1p32V_m40C:0.88; do
        "$PYTHON_EXE" "$here/fill_caps.py" spef "$work/extract/fill_$clearance.spef" \
            "$work/extract/fill_${clearance}_${scale%%:*}.spef" --c-unit "${scale#*:}" >> "$work/extract/scale.log" 2>&1 \
            || fail "SPEF copy, see $work/extract/scale.log"
    done
    "$PYTHON_EXE" "$here/fill_caps.py" nets "$work/extract/nofill.spef" "$work/extract/fill_$clearance.spef" \
        "$work/extract/nets_$clearance.tsv" >> "$work/extract/scale.log" 2>&1 || fail "net totals, see $work/extract/scale.log"
done
elapsed "extraction" "$start"

# -----------------------------------------------------------------------------
# Bound from geometry
# -----------------------------------------------------------------------------

# FILL_BOUND=0 leaves the bound out, for a GDS whose fill is only to be
# extracted (a trial clearance).
start=$(date +%s)
first=${clearances%% *}
if [ "${FILL_BOUND:-1}" = 1 ]; then
"$PYTHON_EXE" "$here/fill_caps.py" bound "$gds" "$results/6_final.def" "$parasitics/typ_1p20V_25C.spef" \
    "$work/fill/boxes_$first.txt" "$work/bound/caps.tsv" --lef $lefs --magic "$magic" --layer-map "$platform/sg13g2.map" \
    > "$work/bound/bound.log" 2>&1 || fail "bound, see $work/bound/bound.log"
for corner in $corners; do
    "$PYTHON_EXE" "$here/fill_caps.py" spef "$parasitics/$corner.spef" "$work/bound/bound_$corner.spef" \
        --caps "$work/bound/caps.tsv" >> "$work/bound/bound.log" 2>&1 || fail "SPEF copy, see $work/bound/bound.log"
done
elapsed "bound" "$start"
fi

# -----------------------------------------------------------------------------
# Timing, every mode and corner on every extraction
# -----------------------------------------------------------------------------

start=$(date +%s)
runs=()
for corner in $corners; do
    runs+=("signoff|$corner|$parasitics/$corner.spef")
    [ "${FILL_BOUND:-1}" = 1 ] && runs+=("bound|$corner|$work/bound/bound_$corner.spef")
    for clearance in $clearances; do
        runs+=("fill_$clearance|$corner|$work/extract/fill_${clearance}_$corner.spef")
    done
done
for run in "${runs[@]}"; do
    for mode in $modes; do
        echo "$run|$mode"
    done
done | xargs -P "$threads" -I{} bash -c '
    IFS="|" read -r extraction corner spef mode <<< "$1"
    case $corner in
        slow*) role=slow; libs="$2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $3/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $3/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $3/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib" ;;
        typ*) role=typical; libs="$2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $3/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $3/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib $3/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib" ;;
        fast*) role=fast; libs="$2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $3/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $3/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib $3/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" ;;
    esac
    out=$6/timing/${extraction}_${mode}_$corner
    FILL_LIBS=$libs FILL_ODB=$4/6_final.odb FILL_SPEF=$spef FILL_SDC=$5/flow/constraints/tohp.sdc FILL_ROOT=$5 \
        FILL_MODE=$mode FILL_CORNER=$corner FILL_ROLE=$role FILL_OUT=$out.tsv \
        openroad -no_splash -no_init -threads 1 -exit $7 > $out.log 2>&1
    grep -q "^fill_timing: " $out.log' _ {} "$platform" "$kit" "$results" "$root" "$work" "$here/fill_timing.tcl" \
    || fail "timing, see $work/timing/*.log"
elapsed "timing" "$start"

# -----------------------------------------------------------------------------
# Report and verdict
# -----------------------------------------------------------------------------

"$PYTHON_EXE" - "$work" "$signoff_timing" "$hold_target" "$modes" "$corners" "$clearances" "${FILL_BOUND:-1}" \
    > "$work/report.txt" <<'REPORT'
import sys

work, signoff_timing, target = sys.argv[1], sys.argv[2], float(sys.argv[3])
modes, corners, clearances = sys.argv[4].split(), sys.argv[5].split(), sys.argv[6].split()
drawn = f"fill_{clearances[0]}"
bounded = sys.argv[7] == "1"
extractions = ["signoff", drawn] + (["bound"] if bounded else []) + [f"fill_{clearance}" for clearance in clearances[1:]]


def error(message):
    print(f"FILL TIMING ERROR: {message}")
    sys.exit(2)


def read(path):
    ends, worst, counts, lines_of, annotation, ended = {}, {}, {}, {"max": 0, "min": 0}, None, False
    try:
        lines = open(path).read().splitlines()
    except OSError as failure:
        error(f"cannot read {path}: {failure}")
    for line in lines:
        words = line.split("\t")
        if words[0] == "endpoint" and len(words) == 10 and words[1] in lines_of:
            # An endpoint can close paths of several groups, and its worst counts.
            key = (words[1], words[2], words[4])
            if key not in ends or float(words[3]) < float(ends[key][3]):
                ends[key] = words
            lines_of[words[1]] += 1
        elif words[0] == "worst" and len(words) == 3:
            worst[words[1]] = float(words[2])
        elif words[0] == "endpoints" and len(words) == 3:
            counts[words[1]] = int(words[2])
        elif words[0] == "annotation" and len(words) == 3:
            annotation = int(words[2])
        elif words == ["end"]:
            ended = True
        else:
            error(f"{path}: unparsed line: {line}")
    if not ended or annotation is None or set(worst) != {"max", "min"}:
        error(f"{path} is incomplete")
    for side in ("max", "min"):
        if counts.get(side) != lines_of[side]:
            error(f"{path}: {side} endpoint count does not match its lines")
    return {"ends": ends, "worst": worst, "annotation": annotation}


timing = {(extraction, mode, corner): read(f"{work}/timing/{extraction}_{mode}_{corner}.tsv")
          for extraction in extractions for mode in modes for corner in corners}
for (extraction, mode, corner), result in timing.items():
    base = timing[("signoff", mode, corner)]
    if set(result["ends"]) != set(base["ends"]) or result["annotation"] != base["annotation"]:
        error(f"{extraction} {mode} {corner} times other endpoints or annotation than sign-off's SPEF")

# Sign-off's own figures, endpoint by endpoint
print("Sign-off's SPEF against sign-off's own timing (sta.tsv)")
print(f"{'mode':6} {'corner':16} {'setup':>9} {'sign-off':>9} {'hold':>9} {'sign-off':>9} {'endpoints':>9} {'max diff':>9}")
for mode in modes:
    for corner in corners:
        reference, worst = {}, {}
        for line in open(f"{signoff_timing}/{mode}/{corner}/sta.tsv"):
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack":
                key = (words[1], words[2], words[5])
                reference[key] = min(float(words[4]), reference.get(key, float(words[4])))
            elif words[0] == "worst":
                worst[words[1]] = float(words[2])
        ours = timing[("signoff", mode, corner)]
        if set(reference) != {key for key in ours["ends"]}:
            error(f"{mode} {corner}: the endpoints differ from sign-off's")
        difference = max(abs(float(ours["ends"][key][3]) - value) for key, value in reference.items())
        print(f"{mode:6} {corner:16} {ours['worst']['max']:+9.3f} {worst['max']:+9.3f} {ours['worst']['min']:+9.3f} "
              f"{worst['min']:+9.3f} {len(reference):9d} {1000 * difference:7.3f}ps")
        if difference > 0.0005 or abs(ours["worst"]["max"] - worst["max"]) > 0.0005 or abs(ours["worst"]["min"] - worst["min"]) > 0.0005:
            error(f"{mode} {corner}: sign-off's figures are not reproduced")
print()

print("Worst slack (ns) by extraction")
print(f"{'mode':6} {'corner':16} {'check':6} " + " ".join(f"{name:>9}" for name in extractions))
for mode in modes:
    for corner in corners:
        for side, check in (("max", "setup"), ("min", "hold")):
            print(f"{mode:6} {corner:16} {check:6} " +
                  " ".join(f"{timing[(name, mode, corner)]['worst'][side]:+9.3f}" for name in extractions))
print()

print("Worst hold endpoint by extraction")
for mode in modes:
    for corner in corners:
        for name in extractions:
            ends = timing[(name, mode, corner)]["ends"]
            key = min((key for key in ends if key[0] == "min"), key=lambda key: float(ends[key][3]))
            words = ends[key]
            print(f"{mode:6} {corner:16} {name:9} {float(words[3]):+.4f}  {key[2]}  from {words[5]}"
                  f"  launch {words[8]}  capture {words[9]} ns")
print()

print("Added capacitance, nominal (fF)")
print(f"{'extraction':10} {'nets':>6} {'all':>9} {'clock':>9} {'median':>7} {'p95':>7}  (share of each net's own)")
sources = [(f"fill_{clearance}", f"{work}/extract/nets_{clearance}.tsv", 3) for clearance in clearances]
if bounded:
    sources.insert(1, ("bound", f"{work}/bound/caps.tsv", 4))
base = {}
for line in open(f"{work}/extract/nets_{clearances[0]}.tsv").read().splitlines()[1:]:
    words = line.split("\t")
    base[words[0]] = float(words[1])
for name, path, column in sources:
    added = {}
    for line in open(path).read().splitlines()[1:]:
        words = line.split("\t")
        added[words[0]] = float(words[column])
    clock = sum(value for net, value in added.items() if "clk" in net)
    shares = sorted(value / base[net] for net, value in added.items() if base.get(net, 0) > 1)
    print(f"{name:10} {len(added):6d} {sum(added.values()):9.1f} {clock:9.1f} {100 * shares[len(shares) // 2]:6.1f}% "
          f"{100 * shares[int(0.95 * len(shares))]:6.1f}%")
print()

print(f"Hold endpoints under {1000 * target:+.0f} ps on sign-off's SPEF or with the drawn fill ({drawn})")
short = 0
for mode in modes:
    for corner in corners:
        base = timing[("signoff", mode, corner)]["ends"]
        filled = timing[(drawn, mode, corner)]["ends"]
        bound = timing[("bound", mode, corner)]["ends"] if bounded else {}
        found = sorted((float(words[3]), key) for key, words in base.items()
                       if key[0] == "min" and min(float(words[3]), float(filled[key][3])) < target)
        print(f"{mode} {corner}: {len(found)} endpoints")
        for _, key in found:
            base_words, fill_words = base[key], filled[key]
            print(f"  {key[2]}  {base_words[2]}  from {base_words[5]}  signoff {float(base_words[3]):+.4f}"
                  f"  fill {float(fill_words[3]):+.4f}" + (f"  bound {float(bound[key][3]):+.4f}" if bounded else "") +
                  f"  launch {base_words[8]}/{fill_words[8]}  capture {base_words[9]}/{fill_words[9]} ns")
        short += len(found)
print()

setup = min(timing[(name, mode, corner)]["worst"]["max"] for name in ("signoff", drawn) for mode in modes for corner in corners)
hold = min(timing[(name, mode, corner)]["worst"]["min"] for name in ("signoff", drawn) for mode in modes for corner in corners)
verdict = "PASS" if short == 0 and setup >= 0 else "FAIL"
print(f"FILL TIMING {verdict}: worst setup {setup:+.3f} ns, worst hold {hold:+.3f} ns on sign-off's SPEF and with the drawn fill, "
      f"{short} hold endpoints under {1000 * target:+.0f} ps")
sys.exit(0 if verdict == "PASS" else 1)
REPORT
status=$?
elapsed "whole run" "$started"
cat "$work/report.txt"
[ $status -ne 2 ] || exit 2
tail -n 1 "$work/report.txt" | grep -q "^FILL TIMING " || fail "no verdict in $work/report.txt"
exit $status
