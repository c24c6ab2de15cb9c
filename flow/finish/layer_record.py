#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layer_record.py : per-layer shape counts and geometry hashes of a GDS
# -----------------------------------------------------------------------------

import argparse
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GENERATOR = "flow/finish/layer_record.py"
COLUMNS   = ["layer", "datatype", "name", "shapes", "sha256"]


class RecordError(Exception):
    pass


# -----------------------------------------------------------------------------
# Kit layer names
# -----------------------------------------------------------------------------

def kit_layer_names():
    """{(layer, datatype): name} from the kit's KLayout layer properties."""
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise RecordError(f"cannot read the kit's layer map {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
    if not names:
        raise RecordError(f"no layers in the kit's layer map {path}")
    return names


# -----------------------------------------------------------------------------
# Geometry hash
# -----------------------------------------------------------------------------

# Each cell's hash on a layer covers its own shapes on that layer and one
# entry per placed child whose tree holds the layer: the child's hash on the
# layer and its transformation. Cells enter by content alone, and arrays are
# expanded, so cell names, cell and record order, array grouping, properties
# and the header dates stay out. The split of the geometry between cells does
# enter, so the same mask drawn in another hierarchy reads as a change.

def shape_key(shape):
    if shape.is_text():
        text = shape.text
        return f"T {text.string!r} {text.trans}"
    if shape.is_box():
        return f"B {shape.box}"
    if shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        polygon = shape.polygon
        return f"B {polygon.bbox()}" if polygon.is_box() else f"P {polygon}"
    return f"X {shape}"


def placements(instance):
    """One (rotation code, x, y) per element of an instance array."""
    array = instance.cell_inst
    if array.is_complex():
        trans = array.cplx_trans
        code = f"c{trans.mag:.12g},{trans.angle:.12g},{int(trans.is_mirror())}"
    else:
        trans = array.trans
        code = f"{'m' if trans.is_mirror() else 'r'}{trans.angle}"
    base = trans.disp
    if not array.is_regular_array():
        return [(code, base.x, base.y)]
    a, b = array.a, array.b
    return [(code, base.x + i * a.x + j * b.x, base.y + i * a.y + j * b.y)
            for i in range(array.na) for j in range(array.nb)]


def read_layout(path):
    if not os.path.isfile(path):
        raise RecordError(f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise RecordError(f"cannot read {path}: {error}")
    return layout


def top_cell(layout, name=None):
    if name:
        if not layout.has_cell(name):
            raise RecordError(f"no cell {name} in the layout")
        return layout.cell(name)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RecordError(f"{len(tops)} top cells, name one with --top")
    return tops[0]


def layer_hashes(layout, top):
    """{(layer, datatype): (flat shape count, sha256)} under the top cell."""
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}
    digests = {}
    counts = {}
    wanted = set(top.called_cells()) | {top.cell_index()}

    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in wanted:
            continue
        cell = layout.cell(cell_index)
        keys = {}
        count = {}
        for index in layers:
            shapes = cell.shapes(index)
            if not shapes.is_empty():
                keys[index] = [shape_key(shape) for shape in shapes.each()]
                count[index] = len(keys[index])

        for instance in cell.each_inst():
            child = digests[instance.cell_index]
            if not child:
                continue
            elements = placements(instance)
            for index, digest in child.items():
                entries = keys.setdefault(index, [])
                entries.extend(f"I {digest} {code} {x} {y}" for code, x, y in elements)
                count[index] = count.get(index, 0) + len(elements) * counts[instance.cell_index][index]

        digests[cell_index] = {index: hashlib.sha256("\n".join(sorted(entries)).encode()).hexdigest()
                               for index, entries in keys.items()}
        counts[cell_index] = count

    top_index = top.cell_index()
    return {layers[index]: (counts[top_index][index], digest) for index, digest in digests[top_index].items()}


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layout_record(layout, top, source):
    """The record of a layout as a dict, as read_record returns it."""
    names = kit_layer_names()
    rows = {pair: {"name": names.get(pair, "-"), "shapes": count, "sha256": digest}
            for pair, (count, digest) in layer_hashes(layout, top).items()}
    if not rows:
        raise RecordError(f"no shapes under {top.name} in {source}")
    return {"top": top.name, "dbu": layout.dbu, "rows": rows, "source": source}


def gds_record(path, top_name=None):
    layout = read_layout(path)
    return layout_record(layout, top_cell(layout, top_name), os.path.basename(path))


# -----------------------------------------------------------------------------
# Record file
# -----------------------------------------------------------------------------

def write_record(record, path, source_sha256, note=None):
    lines = [f"# generated by {GENERATOR} from {record['source']}, do not edit",
             f"# source sha256 {source_sha256} (the file's header dates enter this one, the rows below do not)"]
    if note:
        lines.append(f"# note {note}")
    lines += [f"# top {record['top']}", f"# dbu {record['dbu']:.12g}", "\t".join(COLUMNS)]
    for (layer, datatype), row in sorted(record["rows"].items()):
        lines.append(f"{layer}\t{datatype}\t{row['name']}\t{row['shapes']}\t{row['sha256']}")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def read_record(path):
    """A record file read back; every line must parse."""
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith(f"# generated by {GENERATOR}"):
        raise RecordError(f"{path} is not a layer record of {GENERATOR}")
    record = {"top": None, "dbu": None, "rows": {}, "source": os.path.basename(path)}
    header = False
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if line.startswith("# source ") or line.startswith("# note "):
            continue
        if line.startswith("# top "):
            record["top"] = line[6:].strip()
        elif line.startswith("# dbu "):
            try:
                record["dbu"] = float(line[6:])
            except ValueError:
                raise RecordError(f"{path} line {number}: bad dbu")
        elif fields == COLUMNS and not header:
            header = True
        elif header and len(fields) == len(COLUMNS) and all(fields):
            try:
                pair = (int(fields[0]), int(fields[1]))
                shapes = int(fields[3])
            except ValueError:
                raise RecordError(f"{path} line {number}: cannot parse {line!r}")
            if pair in record["rows"] or len(fields[4]) != 64:
                raise RecordError(f"{path} line {number}: cannot parse {line!r}")
            record["rows"][pair] = {"name": fields[2], "shapes": shapes, "sha256": fields[4]}
        else:
            raise RecordError(f"{path} line {number}: cannot parse {line!r}")
    if record["dbu"] is None or record["top"] is None or not header:
        raise RecordError(f"{path} lacks its top, dbu or column line")
    if not record["rows"]:
        raise RecordError(f"{path} holds no layer")
    return record


# -----------------------------------------------------------------------------
# Command
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", help="top cell, if the file has more than one")
    parser.add_argument("--note", help="one line on the source, written into the record")
    args = parser.parse_args()

    started = time.time()
    try:
        record = gds_record(args.gds, args.top)
        write_record(record, args.out, file_sha256(args.gds), args.note)
    except (RecordError, OSError) as error:
        print(f"RECORD FAIL: {error}")
        return 1
    shapes = sum(row["shapes"] for row in record["rows"].values())
    print(f"RECORD DONE {len(record['rows'])} layers, {shapes} shapes, {time.time() - started:.1f} s, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
