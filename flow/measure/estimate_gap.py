#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# estimate_gap.py : flow estimates against extraction, paths and nets
# -----------------------------------------------------------------------------

import os
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow" / "eco"))

from correlate import read_spef_caps  # noqa: E402
from correlate_paths import read  # noqa: E402

USAGE = ("usage: estimate_gap.py run RESULTS SPEF WORK [COUNT]\n"
         "       estimate_gap.py caps [--nets TABLE] ESTIMATE.spef EXTRACTED.spef\n"
         "       estimate_gap.py scale TABLE IN.spef OUT.spef CLASS=FACTOR...")
SIZE_BINS = ((0.0, 0.020, "under 20 fF"), (0.020, 0.100, "20 to 100 fF"), (0.100, float("inf"), "over 100 fF"))


def fail(text):
    raise SystemExit(f"ESTIMATE GAP FAIL: {text}")


def correlate(work, stage, database, spef=None, endpoints=None):
    out = work / stage
    out.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, CORR_DB=str(database), CORR_STAGE=stage, CORR_OUT=str(out))
    env.setdefault("CORR_RC", str(ROOT / "flow" / "route" / "parasitics.tcl"))
    if spef:
        env["CORR_SPEF"] = str(spef)
    if endpoints:
        env["CORR_ENDPOINTS"] = str(endpoints)
    with open(work / f"{stage}.log", "w") as log:
        try:
            done = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1",
                                   str(ROOT / "flow" / "eco" / "correlate.tcl")],
                                  env=env, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            fail(f"{stage} timed out, see {work / stage}.log")
    if done.returncode != 0:
        fail(f"{stage} exited with {done.returncode}, see {work / stage}.log")
    return read(out / "paths.json")


# -----------------------------------------------------------------------------
# Net capacitance
# -----------------------------------------------------------------------------

def read_classes(path):
    """Net table: net, class and, where given, the driver's toggle density."""
    classes, weights = {}, {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("net\tclass"):
        fail(f"{path} is not a net table")
    weighted = lines[0].split("\t")[-1] == "density"
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) < 2:
            fail(f"unreadable line in {path}: {line}")
        classes[fields[0]] = fields[1]
        if weighted:
            weights[fields[0]] = float(fields[-1])
    if not classes:
        fail(f"no nets in {path}")
    return classes, weights


def cap_table(estimate_path, extracted_path, classes=None, weights=None):
    estimate = read_spef_caps(estimate_path)
    extracted = read_spef_caps(extracted_path)
    groups = {}
    if classes:
        missing = [net for net in classes if net not in estimate or net not in extracted]
        if len(missing) > len(classes) // 20:
            fail(f"{len(missing)} of {len(classes)} listed nets are missing from a SPEF, first {missing[:3]}")
        for net, kind in classes.items():
            if net in estimate and net in extracted:
                groups.setdefault(kind, []).append(net)
        groups["all listed"] = [net for kind in list(groups) for net in groups[kind]]
    else:
        for net in estimate.keys() & extracted.keys():
            if net.startswith("clk"):
                groups.setdefault("clock tree (clk* names)", []).append(net)
                continue
            for low, high, title in SIZE_BINS:
                if low <= extracted[net] < high:
                    groups.setdefault(f"signal, extracted {title}", []).append(net)
        order = ["clock tree (clk* names)"] + [f"signal, extracted {title}" for _, _, title in SIZE_BINS]
        groups = {title: groups[title] for title in order if title in groups}
    if not groups:
        fail(f"no net in both {estimate_path} and {extracted_path}")

    rows = []
    for title, nets in groups.items():
        total_estimate = sum(estimate[net] for net in nets)
        total_extracted = sum(extracted[net] for net in nets)
        ratios = [estimate[net] / extracted[net] for net in nets if extracted[net] > 0]
        row = [title, len(nets), total_estimate, total_extracted,
               total_estimate / total_extracted, statistics.median(ratios)]
        if weights:
            row.append(sum(weights[net] * extracted[net] for net in nets)
                       / sum(weights[net] * estimate[net] for net in nets))
        rows.append(row)
    return rows


def print_caps(rows, heading):
    print(heading)
    weighted = len(rows[0]) > 6
    print(f"{'nets':36} {'count':>7} {'estimate':>10} {'extracted':>10} {'ratio':>7} {'median':>7}"
          + (f" {'scale':>7}" if weighted else ""))
    for title, count, total_estimate, total_extracted, ratio, median, *scale in rows:
        print(f"{title:36} {count:7d} {total_estimate:8.2f}pF {total_extracted:8.2f}pF {ratio:7.3f} {median:7.3f}"
              + (f" {scale[0]:7.3f}" if weighted else ""))
    if weighted:
        print("scale: extracted over estimated capacitance, each net weighted by its driver's toggle density")


# Every capacitance of a listed net times its class's factor, totals included
def scale_spef(classes, factors, source, target):
    missing = set(classes.values()) - set(factors)
    if missing:
        fail(f"no factor for {sorted(missing)}")
    names = {}
    factor = None
    section = None
    scaled = 0
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            fields = line.split()
            if section == "map" and fields[:1] and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1].replace("\\", "")
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                name = names.get(fields[1], fields[1].replace("\\", ""))
                factor = factors.get(classes.get(name))
                section = "net"
                if factor is not None:
                    line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
                    scaled += 1
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "cap" and factor is not None and len(fields) >= 3:
                line = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:.6g}"]) + "\n"
            out.write(line)
    if scaled < len(classes) * 0.95:
        fail(f"only {scaled} of {len(classes)} listed nets found in {source}")


# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

# Placement times ideal clocks, so the data path is taken from the
# startpoint's output on, where both stages agree on what it holds.
def data_delay(check):
    return check["data_arrival_time"] - check["source_path"][0]["arrival"]


def run(results, spef, work, count):
    results, work = Path(results), Path(work)
    for name in ("3_place.odb", "5_1_grt.odb", "6_final.odb"):
        if not (results / name).is_file():
            fail(f"{results / name} not found")
    if not Path(spef).is_file():
        fail(f"{spef} not found")
    work.mkdir(parents=True, exist_ok=True)

    extracted = correlate(work, "spef", results / "6_final.odb", spef=spef)
    worst = sorted(extracted.values(), key=lambda check: check["slack"])[:count]
    if len(worst) < count:
        fail(f"only {len(worst)} setup endpoints on the extraction")
    endpoints = work / "endpoints.txt"
    endpoints.write_text("".join(check["endpoint"] + "\n" for check in worst))

    stages = {"place": results / "3_place.odb", "grt": results / "5_1_grt.odb"}
    estimates = {stage: correlate(work, stage, database, endpoints=endpoints) for stage, database in stages.items()}
    for stage, checks in estimates.items():
        missing = [check["endpoint"] for check in worst if check["endpoint"] not in checks]
        if missing:
            fail(f"{len(missing)} endpoints not timed at {stage}, first {missing[0]}")

    # slack and data path delay, estimate minus extraction, in ns
    table = ["endpoint\textracted\t" + "\t".join(f"{stage}\t{stage}_gap\t{stage}_data_gap" for stage in stages)]
    gaps = {stage: ([], []) for stage in stages}
    for check in worst:
        name = check["endpoint"]
        row = [name, f"{check['slack'] * 1e9:.4f}"]
        for stage, checks in estimates.items():
            other = checks[name]
            gap = (other["slack"] - check["slack"]) * 1e9
            data_gap = (data_delay(other) - data_delay(check)) * 1e9
            gaps[stage][0].append(gap)
            gaps[stage][1].append(data_gap)
            row += [f"{other['slack'] * 1e9:.4f}", f"{gap:+.4f}", f"{data_gap:+.4f}"]
        table.append("\t".join(row))
    (work / "gaps.tsv").write_text("\n".join(table) + "\n")

    print(f"Setup slack at the slow corner, {count} worst endpoints of the extraction, "
          f"estimate minus extraction (ns)")
    print(f"extraction: worst {worst[0]['slack'] * 1e9:+.3f}, mean "
          f"{statistics.mean(check['slack'] for check in worst) * 1e9:+.3f}")
    print("The data path runs from the startpoint's output to the endpoint; placement times ideal clocks.")
    print(f"{'stage':8} {'slack mean':>10} {'worst':>8} {'least':>8} {'data mean':>10} {'worst':>8} {'least':>8}")
    for stage, (slack_gaps, data_gaps) in gaps.items():
        print(f"{stage:8} {statistics.mean(slack_gaps):+10.3f} {min(slack_gaps):+8.3f} {max(slack_gaps):+8.3f} "
              f"{statistics.mean(data_gaps):+10.3f} {max(data_gaps):+8.3f} {min(data_gaps):+8.3f}")

    for stage in stages:
        print()
        print_caps(cap_table(work / stage / "nets.spef", spef),
                   f"Wire capacitance, {stage} estimate against extraction, slow corner (ratio estimate/extraction)")


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["run"] and len(arguments) in (4, 5):
        run(arguments[1], arguments[2], arguments[3], int(arguments[4]) if len(arguments) == 5 else 100)
    elif arguments[:1] == ["caps"] and len(arguments) in (3, 5):
        classes, weights = None, None
        if arguments[1] == "--nets":
            classes, weights = read_classes(arguments[2])
            arguments = arguments[2:]
        rows = cap_table(arguments[1], arguments[2], classes, weights)
        print_caps(rows, "Wire capacitance, estimate against extraction (ratio estimate/extraction)")
    elif arguments[:1] == ["scale"] and len(arguments) >= 5:
        factors = {}
        for setting in arguments[4:]:
            kind, _, value = setting.partition("=")
            factors[kind] = float(value)
        scale_spef(read_classes(arguments[1])[0], factors, arguments[2], arguments[3])
    else:
        raise SystemExit(USAGE)


if __name__ == "__main__":
    main()
