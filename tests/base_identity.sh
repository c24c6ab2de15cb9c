#!/bin/bash
# -----------------------------------------------------------------------------
# base_identity.sh : rebuilt release against its recorded database and GDS
# -----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/flow/results/ihp-sg13g2/tohp/base/6_final.odb}
gds=${2:-$root/build/final/tohp.gds}
release=${3:-1.1}
record_database=$root/runs/release-$release-database.sha256
record_layers=$root/runs/release-$release-layers.tsv

fail() {
    echo "BASE-IDENTITY FAIL: $*"
    exit 1
}

[ -n "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE not set"
for file in "$database" "$gds" "$record_database" "$record_layers"; do
    [ -f "$file" ] || fail "$file not found"
done

# Final database, byte for byte
expected=$(awk 'NR == 1 { print $1 }' "$record_database")
[[ $expected =~ ^[0-9a-f]{64}$ ]] || fail "no hash in $record_database"
actual=$(sha256sum "$database" | cut -c1-64)
echo "base identity: database $actual, release $release $expected"
[ "$actual" = "$expected" ] || fail "the final database differs from release $release's"

# Sealed and filled GDS, layer by layer
"$PYTHON_EXE" "$root/flow/finish/compare_layers.py" --record "$record_layers" "$gds" || \
    fail "the GDS differs from release $release's layer record"

echo "BASE-IDENTITY PASS: database and every GDS layer equal release $release's"
