#!/bin/bash
# -----------------------------------------------------------------------------
# verdicts.sh : verdicts of the rebuilt releases 1.1 to 1.3
# -----------------------------------------------------------------------------

# Usage: verdicts.sh TREE
#
# Reads TREE.log, the output of make signoff in the tree of release 1.3's
# record, and prints each configuration's sign-off verdict, the identity and
# mask comparisons, the reset runs and the own checks. It fails unless all
# three configurations give SIGNOFF PASS and nothing printed a FAIL.

set -u

tree=${1:?usage: verdicts.sh TREE}
log=$tree.log

[ -f "$log" ] || { echo "RELEASES FAIL: $log not found"; exit 1; }

grep -E '^(SIGNOFF [A-Z]+ |BASE-IDENTITY |LAYERS |RELEASE-RUNS |ROUTE-CASE |SEAL |WIRES |OWN CHECKS )' "$log"
grep -E '^(FAIL|OPEN) +[a-z_]+ ' "$log"
echo "$(grep -Ec '^PASS +[a-z_]+ ' "$log") check lines passed, $(grep -Ec '^(FAIL|OPEN) +[a-z_]+ ' "$log") failed or open"

status=0
for name in tohp tohp-eco tohp-eco13; do
    grep -q "^SIGNOFF PASS $name:" "$log" || { echo "RELEASES FAIL: no SIGNOFF PASS for $name"; status=1; }
done
if grep -Eq '^(SIGNOFF (FAIL|OPEN|ERROR)|[A-Z-]+ FAIL|(FAIL|OPEN) +[a-z_]+ )' "$log"; then
    echo "RELEASES FAIL: a check failed"
    status=1
fi
[ $status = 0 ] && echo "RELEASES PASS: releases 1.1, 1.2 and 1.3 signed off in $tree"
exit $status
