#!/bin/bash
# -----------------------------------------------------------------------------
# antenna_strict_cases.sh : strict antenna check on drawn and broken inputs
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/antenna_cases}
python=${PYTHON_EXE:-python3}
check=$root/tests/antenna_strict.sh

rm -rf "$work"
mkdir -p "$work/cases" "$work/stub" || { echo "ANTENNA-CASES FAIL: cannot make $work"; exit 1; }
work=$(cd "$work" && pwd)
cases=$work/cases

# -----------------------------------------------------------------------------
# Layouts and databases
# -----------------------------------------------------------------------------

"$python" "$root/tests/cases/antenna/draw.py" "$cases" || { echo "ANTENNA-CASES FAIL: draw.py failed"; exit 1; }
lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
for name in antenna_unjumped antenna_jumped antenna_within antenna_beyond; do
    printf 'read_lef %s\nread_lef %s\nread_def %s\nwrite_db %s\n' "$lef/sg13g2_tech.lef" "$lef/sg13g2_stdcell.lef" \
        "$cases/$name.def" "$cases/$name.odb" \
        | openroad -no_splash -no_init -exit > "$cases/$name.odb.log" 2>&1
    [ -s "$cases/$name.odb" ] || { echo "ANTENNA-CASES FAIL: no database for $name"; exit 1; }
done

printf 'long_net\n' > "$cases/nets.txt"
printf 'long_net\nspare_net_gone\n' > "$cases/nets_unknown.txt"
printf 'not a layout\n' > "$cases/garbage.gds"

# Stand-ins for klayout: one that writes no report, one that dies on a
# signal, one that hangs, and one whose report has lost its rule sections.
printf '#!/bin/bash\nexit 0\n' > "$work/stub/quiet"
printf '#!/bin/bash\nkill -SEGV $$\n' > "$work/stub/crash"
printf '#!/bin/bash\nsleep 30\n' > "$work/stub/hang"
cat > "$work/stub/truncated" << 'EOF'
#!/bin/bash
for argument in "$@"; do
    case "$argument" in report=*) report=${argument#report=} ;; esac
done
printf '<?xml version="1.0" encoding="utf-8"?>\n<report-database>\n <categories/>\n <items/>\n</report-database>\n' > "$report"
echo "Total no. of polygons in the design is 1"
EOF
chmod +x "$work/stub/"*

# A kit whose antenna deck no longer matches the substitution
decks=ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$work/kit/$decks"
sed 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/' "$PDK_ROOT/$decks/antenna.drc" > "$work/kit/$decks/antenna.drc"
cp "$PDK_ROOT/$decks/sg13g2_tech_default.json" "$work/kit/$decks/"

stub() {
    mkdir -p "$work/stub/$1.bin"
    ln -sf "$work/stub/$1" "$work/stub/$1.bin/klayout"
    echo "$work/stub/$1.bin"
}

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

passed=0
failed=0

# name  expected verdict  text the output must hold  command
run_case() {
    local name=$1 expected=$2 text=$3
    shift 3
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E '^ANTENNA-STRICT (PASS|FAIL)' "$work/$name.log" | tail -n 1)
    local state=failed
    case "$expected" in
        PASS) [ $status -eq 0 ] && [[ "$verdict" == "ANTENNA-STRICT PASS"* ]] && state=passed ;;
        FAIL) [ $status -ne 0 ] && [[ "$verdict" == "ANTENNA-STRICT FAIL"* ]] && state=passed ;;
    esac
    if [ $state = passed ] && ! grep -qF -- "$text" "$work/$name.log"; then
        state=failed
    fi
    printf '%-7s %-18s expected %s, exit %d: %s\n' "$state" "$name" "$expected" $status "${verdict:-no verdict}"
    if [ $state = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        sed 's/^/    /' "$work/$name.log"
    fi
}

unjumped_gds=$cases/antenna_unjumped.gds
unjumped_odb=$cases/antenna_unjumped.odb
jumped_gds=$cases/antenna_jumped.gds
jumped_odb=$cases/antenna_jumped.odb

run_case unjumped FAIL "over: long_net" \
    "$check" "$unjumped_gds" "$unjumped_odb" "$work/unjumped"
run_case within PASS "within the tolerance of 1.1" \
    "$check" "$cases/antenna_within.gds" "$cases/antenna_within.odb" "$work/within"
run_case within_strict FAIL "1 beyond the tolerance of 1.0" \
    env ANTENNA_TOLERANCE=1.0 "$check" "$cases/antenna_within.gds" "$cases/antenna_within.odb" "$work/within_strict"
run_case beyond FAIL "1 beyond the tolerance of 1.1" \
    "$check" "$cases/antenna_beyond.gds" "$cases/antenna_beyond.odb" "$work/beyond"
run_case jumped PASS "ANTENNA-STRICT PASS 0 markers" \
    "$check" "$jumped_gds" "$jumped_odb" "$work/jumped"
run_case jumped_listed PASS "listed: long_net" \
    "$check" "$jumped_gds" "$jumped_odb" "$work/jumped_listed" "$cases/nets.txt"
run_case unjumped_listed FAIL "listed: long_net" \
    "$check" "$unjumped_gds" "$unjumped_odb" "$work/unjumped_listed" "$cases/nets.txt"
run_case unknown_net FAIL "spare_net_gone not in the database" \
    "$check" "$jumped_gds" "$jumped_odb" "$work/unknown_net" "$cases/nets_unknown.txt"
run_case missing_gds FAIL "not found" \
    "$check" "$cases/absent.gds" "$jumped_odb" "$work/missing_gds"
run_case unreadable_gds FAIL "klayout" \
    "$check" "$cases/garbage.gds" "$jumped_odb" "$work/unreadable_gds"
run_case wrong_design FAIL "klayout" \
    "$check" "$unjumped_gds" "$jumped_odb" "$work/wrong_design"
run_case no_report FAIL "no report written" \
    env PATH="$(stub quiet):$PATH" "$check" "$jumped_gds" "$jumped_odb" "$work/no_report"
run_case crash FAIL "klayout exited with 139" \
    env PATH="$(stub crash):$PATH" "$check" "$jumped_gds" "$jumped_odb" "$work/crash"
run_case timeout FAIL "timed out" \
    env ANTENNA_TIMEOUT=2 PATH="$(stub hang):$PATH" "$check" "$jumped_gds" "$jumped_odb" "$work/timeout"
run_case changed_deck FAIL "the kit's antenna deck has changed" \
    env PDK_ROOT="$work/kit" "$check" "$unjumped_gds" "$unjumped_odb" "$work/changed_deck"
run_case no_sections FAIL "report has no section" \
    env PATH="$(stub truncated):$PATH" "$check" "$jumped_gds" "$jumped_odb" "$work/no_sections"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
