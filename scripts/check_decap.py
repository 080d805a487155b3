#!/usr/bin/env python3
"""Fails when decap fills less than the required share of the empty row sites outside the SRAM channels."""

import argparse
import re
import sys

from check_floorplan import read_def, read_lefs, read_settings

DECAP = re.compile(r"sg13g2_decap_")
FILL = re.compile(r"sg13g2_fill_")


def channels(design, masters, channel, mouth):
    """The space between the two macros of each facing pair, out to the middle of the spacing beside the pair."""
    boxes = []
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and master["block"] and component["placed"]:
            width, height = master["size"]
            boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
    found = []
    for lower in boxes:
        for upper in boxes:
            gap = upper[1] - lower[3]
            shared = min(lower[2], upper[2]) - max(lower[0], upper[0])
            if 0 < gap <= 2 * channel and shared >= 0.9 * (lower[2] - lower[0]):
                found.append((min(lower[0], upper[0]) - mouth, lower[3], max(lower[2], upper[2]) + mouth, upper[1]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", default=["flow/config.mk"])
    parser.add_argument("--share", type=float, default=50.0, help="least decap share in percent")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = read_lefs(arguments.lef)
    design = read_def(arguments.def_path)
    found = channels(design, masters, float(settings["MACRO_CHANNEL"]), float(settings["MACRO_PAIR_SPACING"]) / 2)
    if not found:
        print("FAIL no SRAM channel found")
        return 1

    def inside(x, y):
        return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in found)

    # row sites outside the channels; rows are one cell high
    row_height = min(master["size"][1] for master in masters.values() if not master["block"] and master["size"])
    row_area = 0.0
    for x1, y1, x2, _ in design["rows"]:
        area = (x2 - x1) * row_height
        for box in found:
            width = min(box[2], x2) - max(box[0], x1)
            height = min(box[3], y1 + row_height) - max(box[1], y1)
            if width > 0 and height > 0:
                area -= width * height
        row_area += area

    # cells outside the channels: decap, and everything else but fill
    decap_area = cell_area = 0.0
    decaps = 0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if not master or master["block"] or not component["placed"] or FILL.match(component["master"]):
            continue
        width, height = master["size"]
        if inside(component["x"] + width / 2, component["y"] + height / 2):
            continue
        if DECAP.match(component["master"]):
            decap_area += width * height
            decaps += 1
        else:
            cell_area += width * height
    empty = row_area - cell_area
    share = 100.0 * decap_area / empty if empty > 0 else 0.0

    print(f"{len(found)} SRAM channels; outside them {row_area:.0f} um2 of rows, {cell_area:.0f} um2 of cells,"
          f" {empty:.0f} um2 empty, of which {decaps} decap cells fill {decap_area:.0f} um2 ({share:.1f} %)")
    if share < arguments.share:
        print(f"FAIL decap fills {share:.1f} % of the empty sites outside the channels, under {arguments.share:.0f} %")
        print("decap check failed")
        return 1
    print("decap check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
