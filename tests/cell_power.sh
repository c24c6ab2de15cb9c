#!/bin/bash
# -----------------------------------------------------------------------------
# cell_power.sh : standard-cell power from sign-off's power figures
# -----------------------------------------------------------------------------

# Usage: cell_power.sh REPORT_JSON
#
# Clock network, sequential and combinational power of a sign-off run's
# report.json together, against CELL_POWER_MAX in mW.

set -u

report=${1:-build/signoff/tohp/report.json}
limit=${CELL_POWER_MAX:-22.0}

python3 - "$report" "$limit" <<'PY'
import json
import sys

report, limit = sys.argv[1], float(sys.argv[2])
try:
    figures = json.load(open(report))["figures"]
    parts = [float(figures[name]) for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"CELL-POWER FAIL: cannot read the power figures of {report} ({error})")
total = sum(parts)
print(f"clock {parts[0]:.3f} + sequential {parts[1]:.3f} + combinational {parts[2]:.3f} = {total:.3f} mW")
if total > limit:
    sys.exit(f"CELL-POWER FAIL: {total:.3f} mW over {limit} mW")
print(f"CELL-POWER PASS: {total:.3f} mW, at most {limit} mW")
PY
