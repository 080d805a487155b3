#!/usr/bin/env python3
"""Fails when a TopMetal2 shape of the filled GDS lies outside the abstract's TopMetal2 obstruction, or the outlines differ.

The fill exists only in the GDS and the abstract is written from the DEF, so nothing else compares the two.
"""

import argparse
import re
import sys

import klayout.db as db

TOPMETAL2 = 134


def read_abstract(path, design):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(design)}$(.*?)^END {re.escape(design)}$", text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL {path}: no MACRO {design}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1), re.M)
    obstruction = re.search(r"^\s*OBS$(.*?)^\s*END$", macro.group(1), re.M | re.S)
    if not size or not obstruction:
        sys.exit(f"FAIL {path}: no SIZE or no OBS in {design}")
    layers = {}
    layer = None
    for line in obstruction.group(1).splitlines():
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
            layers.setdefault(layer, [])
        elif fields[:1] == ["RECT"] and layer and len(fields) == 6:
            layers[layer].append(tuple(float(value) for value in fields[1:5]))
        elif fields:
            sys.exit(f"FAIL {path}: unread line in OBS: {line.strip()}")
    return (float(size.group(1)), float(size.group(2))), layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--design", required=True)
    args = parser.parse_args()

    (width, height), obstructions = read_abstract(args.lef, args.design)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"FAIL {args.gds}: no cell {args.design}")
    dbu = layout.dbu
    failed = False

    extent = top.dbbox()
    if abs(extent.width() - width) > dbu or abs(extent.height() - height) > dbu:
        print(f"FAIL outline: abstract {width:g} x {height:g} um, GDS {extent.width():g} x {extent.height():g} um")
        failed = True

    if "TopMetal2" not in obstructions:
        sys.exit("FAIL the abstract has no TopMetal2 obstruction")
    blocked = db.Region()
    for left, bottom, right, top_edge in obstructions["TopMetal2"]:
        blocked.insert(db.DBox(left, bottom, right, top_edge).to_itype(dbu))
    blocked.merge()

    shapes = db.Region()
    cells = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != TOPMETAL2:
            continue
        shapes.insert(top.begin_shapes_rec(index))
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            cells.add(layout.cell(iterator.cell_index()).name)
            iterator.next()
    outside = shapes - blocked
    if not outside.is_empty():
        box = outside.bbox().to_dtype(dbu)
        print(f"FAIL TopMetal2: {outside.count()} shapes outside the obstruction, within {box}")
        failed = True

    free = db.Region(db.DBox(0, 0, width, height).to_itype(dbu)) - blocked
    print(f"abstract check: {shapes.count()} TopMetal2 shapes in {', '.join(sorted(cells)) or 'no cell'}, "
          f"{free.count()} corridors free, outside the obstruction {outside.count()}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
