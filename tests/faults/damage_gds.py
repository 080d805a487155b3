#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def move_cell(layout, top, arguments):
    """Moves the first placement of a master, so that its front-end layers no longer match the frozen layout."""
    for instance in top.each_inst():
        if instance.cell.name == arguments.master:
            before = instance.bbox()
            instance.transform(db.DTrans(arguments.dx, 0.0).to_itype(layout.dbu))
            return f"moved {arguments.master} at {before.left * layout.dbu:.2f} {before.bottom * layout.dbu:.2f} um " \
                   f"by {arguments.dx} um"
    sys.exit(f"no placement of {arguments.master} in {arguments.design}")


def main():
    parser = argparse.ArgumentParser(description="one planted mistake in a built GDS, rewritten in place")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("move-cell")
    command.add_argument("gds_path")
    command.add_argument("design")
    command.add_argument("master")
    command.add_argument("dx", type=float, help="um")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds_path)
    top = layout.cell(arguments.design)
    if top is None:
        sys.exit(f"{arguments.gds_path} has no cell {arguments.design}")
    print(move_cell(layout, top, arguments))
    layout.write(arguments.gds_path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
