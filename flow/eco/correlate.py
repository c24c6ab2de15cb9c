#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# correlate.py : stage-by-stage slack and load table
# -----------------------------------------------------------------------------

import re
import sys
from pathlib import Path


def read_paths(path):
    paths = []
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "rows": []}
        elif line.startswith("Endpoint:") and current is not None:
            current["end"] = line.split()[1]
        elif current is not None and re.match(r"^\s+\d+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[v^]", line):
            fanout, cap, slew, delay = line.split()[:4]
            current["rows"].append({"fanout": int(fanout), "cap": float(cap), "slew": float(slew),
                                    "delay": float(delay), "pin": line.split()[6]})
        elif current is not None and line.strip().endswith("(net)") and current["rows"]:
            current["rows"][-1]["net"] = line.split()[0]
        elif current is not None and "arrival" not in current and re.match(r"^\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[v^] \S+ \(", line):
            current["end_pin"] = line.split()[4]
        elif current is not None and line.strip().endswith("data arrival time"):
            current["arrival"] = True
        elif current is not None and re.search(r"slack \((MET|VIOLATED)\)", line):
            current["slack"] = float(line.split()[0])
            if "end" not in current:
                raise SystemExit(f"correlate: path without endpoint in {path}")
            paths.append(current)
            current = None
    if not paths:
        raise SystemExit(f"correlate: no paths in {path}")
    return paths


def read_spef_caps(path):
    scale = None
    names = {}
    caps = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                for mapped in spef:
                    if not mapped.strip():
                        continue
                    if not mapped.startswith("*"):
                        break
                    if mapped.startswith("*PORTS") or mapped.startswith("*D_NET"):
                        line = mapped
                        break
                    key, name = mapped.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
            if line.startswith("*D_NET"):
                key, cap = line.split()[1:3]
                caps[names.get(key, key.replace("\\", ""))] = float(cap) * scale
    if scale is None or not caps:
        raise SystemExit(f"correlate: no *C_UNIT or *D_NET in {path}")
    return caps


def read_endpoints(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        name, value = line.split("\t")
        table[name] = None if value == "missing" else float(value)
    return table


def main():
    folder = Path(sys.argv[1])
    stages = sys.argv[2:]
    reference = stages[-1]
    paths = read_paths(folder / reference / "paths")
    worst = sorted(paths, key=lambda path: path["slack"])[:200]

    slacks = {stage: read_endpoints(folder / stage / "endpoints") for stage in stages}
    caps = {stage: read_spef_caps(folder / stage / "nets.spef") for stage in stages}

    # endpoints
    print("Endpoint slack (ns), worst 200 setup endpoints of the last stage")
    print("stage\tmean\tworst\tmean difference to last")
    for stage in stages:
        values = [slacks[stage].get(path["end_pin"]) for path in worst]
        pairs = [(value, slacks[reference][path["end_pin"]]) for value, path in zip(values, worst) if value is not None]
        print(f"{stage}\t{sum(v for v, _ in pairs) / len(pairs):.3f}\t{min(v for v, _ in pairs):.3f}\t"
              f"{sum(v - r for v, r in pairs) / len(pairs):+.3f}\t({len(pairs)} found)")

    # nets on the worst paths and every heavy net
    heavy = {name for name, cap in caps[reference].items() if cap > 0.100}
    on_paths = {row["net"] for path in worst for row in path["rows"] if "net" in row}
    for title, nets in (("nets on the worst 200 paths", on_paths), ("nets above 100 fF", heavy)):
        print(f"\nTotal net capacitance (pF, slow corner), {title}: {len(nets)}")
        print("stage\tfound\tsum\tratio last/stage")
        common = [net for net in nets if all(net in caps[stage] for stage in stages)]
        for stage in stages:
            total = sum(caps[stage][net] for net in common)
            last = sum(caps[reference][net] for net in common)
            print(f"{stage}\t{len(common)}\t{total:.3f}\t{last / total:.2f}")


if __name__ == "__main__":
    main()
