#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_layers.py : layer-by-layer comparison of a GDS with another or a record
# -----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import klayout.db as db
from layer_record import RecordError, kit_layer_names, layout_record, read_layout, read_record, top_cell

# Layers that a metal-only revision may change: Metal1 to Metal5, Via1 to
# Via4 and the fill on Metal1 to Metal5. Their pin, text and other datatypes
# belong to the cells and must stay.
METAL_ONLY = [
    ("Metal1.drawing", (8, 0)),  ("Metal2.drawing", (10, 0)), ("Metal3.drawing", (30, 0)),
    ("Metal4.drawing", (50, 0)), ("Metal5.drawing", (67, 0)),
    ("Via1.drawing", (19, 0)),   ("Via2.drawing", (29, 0)),   ("Via3.drawing", (49, 0)),
    ("Via4.drawing", (66, 0)),
    ("Metal1.filler", (8, 22)),  ("Metal2.filler", (10, 22)), ("Metal3.filler", (30, 22)),
    ("Metal4.filler", (50, 22)), ("Metal5.filler", (67, 22)),
]


def fail(message):
    print(f"LAYERS FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Layers that may differ
# -----------------------------------------------------------------------------

def resolve(token, numbers):
    """A kit layer name (Metal1.drawing) or a number pair (8/0) as (layer, datatype)."""
    if "/" in token:
        try:
            layer, datatype = token.split("/")
            return int(layer), int(datatype)
        except ValueError:
            raise RecordError(f"cannot read layer {token!r}")
    if token not in numbers:
        raise RecordError(f"layer {token!r} is not in the kit's layer map")
    return numbers[token]


def allowed_layers(args, names):
    numbers = {name: pair for pair, name in names.items()}
    allowed = set()
    if args.metal_only:
        for name, pair in METAL_ONLY:
            if numbers.get(name) != pair:
                raise RecordError(f"the kit's layer map gives {name} as {numbers.get(name)}, not {pair}")
            allowed.add(pair)
    for entry in args.may_differ or []:
        allowed.update(resolve(token, numbers) for token in entry.replace(",", " ").split())

    # One layer a line in the file, by name, by number or both, after which
    # a hash starts a comment.
    if args.may_differ_file:
        try:
            with open(args.may_differ_file) as file:
                lines = file.read().splitlines()
        except OSError as error:
            raise RecordError(f"cannot read {args.may_differ_file}: {error}")
        for number, line in enumerate(lines, 1):
            pairs = {resolve(token, numbers) for token in line.split("#")[0].split()}
            if len(pairs) > 1:
                raise RecordError(f"{args.may_differ_file} line {number} names more than one layer")
            allowed.update(pairs)
    return allowed


# -----------------------------------------------------------------------------
# XOR area
# -----------------------------------------------------------------------------

class Total(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.total += obj


def xor_area(first, second, pair, threads, tile):
    """Area (um2) of the XOR of one layer's polygons in two layouts, tiled."""
    # Texts are no polygons, so a change of labels alone gives an XOR of 0.
    processor = db.TilingProcessor()
    processor.dbu = first["layout"].dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.frame = first["top"].dbbox() + second["top"].dbbox()
    for name, side in (("a", first), ("b", second)):
        processor.input(name, side["top"].begin_shapes_rec(side["layout"].find_layer(*pair)))
    total = Total()
    processor.output("area", total)
    processor.queue("_output(area, ((a ^ b) & _tile).area())")
    processor.execute(f"XOR of {pair[0]}/{pair[1]}")
    return total.total * processor.dbu * processor.dbu


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", metavar="GDS", help="reference and candidate, or the candidate with --record")
    parser.add_argument("--record", help="layer record (TSV) of the reference, in place of its GDS")
    parser.add_argument("--may-differ", action="append", metavar="LIST", help="layers by kit name or number, comma-separated")
    parser.add_argument("--may-differ-file", metavar="FILE", help="layers that may differ, one a line")
    parser.add_argument("--metal-only", action="store_true", help="Metal1 to Metal5, Via1 to Via4 and their fill may differ")
    parser.add_argument("--xor", action="store_true", help="XOR area of each layer that differs (two GDS files only)")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--tile", type=float, default=250.0, help="XOR tile size (um)")
    parser.add_argument("--top", help="top cell in both files, if they have more than one")
    args = parser.parse_args()
    if len(args.files) != (1 if args.record else 2):
        parser.error("give two GDS files, or one with --record")

    xor = args.xor and not args.record
    if args.xor and args.record:
        print("note: no XOR against a record, which holds no geometry")

    try:
        names = kit_layer_names()
        allowed = allowed_layers(args, names)
        records = [read_record(args.record)] if args.record else []
        sides = []
        for path in args.files:
            layout = read_layout(path)
            top = top_cell(layout, args.top)
            records.append(layout_record(layout, top, os.path.basename(path)))
            # Layouts are kept for the XOR only, since the chip takes about
            # 0.9 GB each.
            if xor:
                sides.append({"layout": layout, "top": top})
    except RecordError as error:
        fail(str(error))
    first, second = records
    if first["source"] == second["source"]:
        first["source"], second["source"] = (args.record or args.files[0]), args.files[-1]

    if abs(first["dbu"] - second["dbu"]) > 1e-12:
        fail(f"database units differ ({first['dbu']} and {second['dbu']} um)")
    if first["top"] != second["top"]:
        print(f"note: top cells {first['top']} and {second['top']}")

    # Layer table
    bad = []
    rows = []
    for pair in sorted(set(first["rows"]) | set(second["rows"])):
        name = names.get(pair, "-")
        one, two = first["rows"].get(pair), second["rows"].get(pair)
        if one is None or two is None:
            state = f"only in {first['source'] if two is None else second['source']}"
            bad.append(f"{name} {pair[0]}/{pair[1]}")
        elif one["sha256"] == two["sha256"]:
            continue
        elif pair in allowed:
            state = "differs, may differ"
        else:
            state = "differs"
            bad.append(f"{name} {pair[0]}/{pair[1]}")
        if xor and one is not None and two is not None:
            area = xor_area(sides[0], sides[1], pair, args.threads, args.tile)
            state += f", polygon XOR {area:.6f} um2"
        rows.append((f"{pair[0]}/{pair[1]}", name, "-" if one is None else str(one["shapes"]),
                     "-" if two is None else str(two["shapes"]), state))

    if rows:
        header = ("layer", "name", f"shapes {first['source']}", f"shapes {second['source']}", "state")
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
        for row in [header] + rows:
            print("  ".join(field.ljust(width) for field, width in zip(row, widths)) + "  " + row[4])
    print(f"{len(first['rows'])} layers in {first['source']}, {len(second['rows'])} in {second['source']}, "
          f"{len(rows)} differ")

    total = len(set(first["rows"]) | set(second["rows"]))
    if bad:
        fail(f"{len(bad)} of {total} layers changed outside the may-differ list: {', '.join(bad)}")
    if rows:
        print(f"LAYERS PASS {len(rows)} of {total} layers differ, all on the may-differ list")
    else:
        print(f"LAYERS PASS none of {total} layers differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
