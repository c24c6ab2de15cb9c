#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# correlate_paths.py : where two stages' setup slack parts ways, path by path
# -----------------------------------------------------------------------------
#
#   correlate_paths.py ESTIMATE/paths.json EXTRACTED/paths.json [COUNT [extracted]]
#
# Both files are correlate.tcl's paths.json, the second written for the
# endpoints of the first (CORR_ENDPOINTS). For each endpoint found in both,
# the slack difference (estimate minus extracted) is split into the launch
# clock's latency, the startpoint's clock to output, the data path's cell and
# wire delays, the capture clock's latency, the common path pessimism, the
# setup time and the rest of the required time (period and uncertainty, the
# same at both stages); the script checks that the parts add up. The worst COUNT endpoints
# of the estimate (default 200) are taken, or those of the extraction where
# the fourth argument is 'extracted', and the steps whose delay differs most
# are listed with their driver's load at both stages.

import json
import sys
from collections import defaultdict
from pathlib import Path


def read(path):
    text = Path(path).read_text()
    if not text.strip():
        raise SystemExit(f"correlate_paths: {path} is empty")
    checks = json.loads(text).get("checks")
    if not checks:
        raise SystemExit(f"correlate_paths: no checks in {path}")
    table = {}
    for check in checks:
        for key in ("endpoint", "source_path", "data_arrival_time", "required_time", "slack"):
            if key not in check:
                raise SystemExit(f"correlate_paths: a check without {key} in {path}")
        table[check["endpoint"]] = check
    return table


def last_arrival(points):
    return points[-1]["arrival"] if points else 0.0


def steps(points):
    """Delay steps of a path: (kind, name, delay, load) with kind cell or wire."""
    out = []
    for before, after in zip(points, points[1:]):
        delay = after["arrival"] - before["arrival"]
        if before.get("instance") and before.get("instance") == after.get("instance"):
            out.append(("cell", after["pin"], delay, after.get("capacitance", 0.0)))
        else:
            out.append(("wire", after.get("net", after["pin"]), delay, before.get("capacitance", 0.0)))
    return out


def parts(check):
    launch = last_arrival(check.get("source_clock_path", []))
    data = check["data_arrival_time"] - launch
    capture = last_arrival(check.get("target_clock_path", []))
    cell = sum(delay for kind, _, delay, _ in steps(check["source_path"]) if kind == "cell")
    wire = sum(delay for kind, _, delay, _ in steps(check["source_path"]) if kind == "wire")
    return {
        "launch clock": launch,
        "data cells": cell,
        "data wires": wire,
        "clock to output": data - cell - wire,  # startpoint clock pin to its output
        "capture clock": capture,
        "crpr": check.get("crpr", 0.0),
        "setup": check.get("margin", 0.0),
        "slack": check["slack"],
    }


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    estimate = read(sys.argv[1])
    extracted = read(sys.argv[2])
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 200
    order = sys.argv[4] if len(sys.argv) > 4 else "estimate"
    if order not in ("estimate", "extracted"):
        raise SystemExit(f"correlate_paths: order by estimate or extracted, not {order}")
    if order == "extracted":
        ranked = sorted((check for check in extracted.values() if check["endpoint"] in estimate),
                        key=lambda check: check["slack"])[:count]
        worst = [estimate[check["endpoint"]] for check in ranked]
    else:
        worst = sorted(estimate.values(), key=lambda check: check["slack"])[:count]
    pairs = [(check, extracted[check["endpoint"]]) for check in worst if check["endpoint"] in extracted]
    if not pairs:
        raise SystemExit("correlate_paths: no endpoint in both files")

    # slack = required - arrival, required = period + capture + crpr - setup
    # slack difference = capture + crpr - setup - launch - data, each as a difference
    sign = {"launch clock": -1, "data cells": -1, "data wires": -1, "clock to output": -1,
            "capture clock": +1, "crpr": +1, "setup": -1}
    totals = defaultdict(float)
    nets = defaultdict(lambda: [0.0, 0, 0.0, 0.0])
    for first, second in pairs:
        a, b = parts(first), parts(second)
        explained = sum(sign[key] * (a[key] - b[key]) for key in sign)
        difference = a["slack"] - b["slack"]
        period_shift = (first["required_time"] - a["capture clock"] - a["crpr"] + a["setup"]) \
            - (second["required_time"] - b["capture clock"] - b["crpr"] + b["setup"])
        # OpenSTA's JSON gives four significant digits (5 ps at 10 ns), so the
        # parts are checked to 20 ps
        if abs(explained + period_shift - difference) > 20e-12:
            raise SystemExit(f"correlate_paths: parts do not add up at {first['endpoint']}: "
                             f"{explained * 1e9:.4f} against {difference * 1e9:.4f} ns")
        for key in sign:
            totals[key] += sign[key] * (a[key] - b[key])
        totals["other"] += period_shift
        totals["slack"] += difference
        for path_key in ("source_clock_path", "source_path", "target_clock_path"):
            second_steps = {(kind, name): (delay, load) for kind, name, delay, load in steps(second.get(path_key, []))}
            for kind, name, delay, load in steps(first.get(path_key, [])):
                if (kind, name) not in second_steps:
                    continue
                other_delay, other_load = second_steps[(kind, name)]
                entry = nets[(path_key, name)]
                entry[0] += delay - other_delay
                entry[1] += 1
                entry[2] = load
                entry[3] = other_load

    n = len(pairs)
    print(f"Setup slack, estimate minus extracted, mean over {n} of the {order} stage's worst {count} endpoints (ns)")
    print("part\tmean difference")
    for key in list(sign) + ["other", "slack"]:
        print(f"{key}\t{totals[key] / n * 1e9:+.3f}")
    worst_first, worst_second = pairs[0]
    print(f"\nWorst endpoint of the {order} stage: {worst_first['endpoint']}")
    a, b = parts(worst_first), parts(worst_second)
    print("part\testimate\textracted")
    for key in list(sign) + ["slack"]:
        print(f"{key}\t{a[key] * 1e9:.3f}\t{b[key] * 1e9:.3f}")

    print("\nSteps whose delay differs most, summed over the paths (ns), with the driver's load (fF)")
    print("path part\tcell pin or net\tpaths\tdelay difference\tload estimate\tload extracted")
    ranked = sorted(nets.items(), key=lambda item: -abs(item[1][0]))[:25]
    for (path_key, name), (delta, times, load, other_load) in ranked:
        print(f"{path_key}\t{name}\t{times}\t{delta * 1e9:+.3f}\t{load * 1e15:.1f}\t{other_load * 1e15:.1f}")


if __name__ == "__main__":
    main()
