import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a routed DEF with every fill piece as a signal net of its own.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--shapes", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--prefix", default="fill_piece_")
parser.add_argument("--window", nargs=4, type=float, metavar=("WEST", "SOUTH", "EAST", "NORTH"),
                    help="only the pieces wholly inside this box, in um")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


with open(arguments.def_file) as def_file:
    lines = def_file.readlines()
units = None
for line in lines:
    match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
    if match:
        units = int(match.group(1))
        break
if units is None:
    fail(f"no UNITS line in {arguments.def_file}")

if any(line.lstrip().startswith(f"- {arguments.prefix}") for line in lines):
    fail(f"{arguments.def_file} already has names starting with {arguments.prefix}")

# boxes of each piece, in database units
pieces = {}
with open(arguments.shapes) as shapes_file:
    for number, line in enumerate(shapes_file, 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            fail(f"{arguments.shapes} line {number} is not 'layer piece west south east north': {line.strip()}")
        layer, piece = fields[0], int(fields[1])
        box = [round(float(value) * units) for value in fields[2:]]
        pieces.setdefault(piece, (layer, []))[1].append(box)
if arguments.window:
    west, south, east, north = (round(value * units) for value in arguments.window)
    pieces = {piece: (layer, boxes) for piece, (layer, boxes) in pieces.items()
              if all(box[0] >= west and box[1] >= south and box[2] <= east and box[3] <= north for box in boxes)}
if not pieces:
    fail(f"no fill pieces in {arguments.shapes}")

# Each box is written as a rectangle at its lower left corner, since a wire path would take the layer's
# default width. The extractor skips a net without a pin and faults a pin without metal, so every piece also
# gets a pin placed on its first box.
nets = []
pins = []
for piece, (layer, boxes) in sorted(pieces.items()):
    name = f"{arguments.prefix}{piece}"
    wires = [f"{layer} ( {box[0]} {box[1]} ) RECT ( 0 0 {box[2] - box[0]} {box[3] - box[1]} )" for box in boxes]
    nets.append(f"    - {name} ( PIN {name} ) + USE SIGNAL\n      + ROUTED " + "\n      NEW ".join(wires) + " ;\n")
    first = boxes[0]
    pins.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                f"      + PORT\n        + LAYER {layer} ( 0 0 ) ( {first[2] - first[0]} {first[3] - first[1]} )\n"
                f"        + PLACED ( {first[0]} {first[1]} ) N ;\n")

sections = {"PINS": pins, "NETS": nets}
counted = set()
inserted = set()
with open(arguments.output, "w") as output:
    for line in lines:
        match = re.match(r"(PINS|NETS) (\d+) ;", line)
        if match and match.group(1) not in counted:
            section = match.group(1)
            line = f"{section} {int(match.group(2)) + len(sections[section])} ;\n"
            counted.add(section)
        for section, entries in sections.items():
            if line.startswith(f"END {section}") and section in counted and section not in inserted:
                output.writelines(entries)
                inserted.add(section)
        output.write(line)
for section in sections:
    if section not in inserted:
        fail(f"no {section} section in {arguments.def_file}")
boxes = sum(len(boxes) for _, boxes in pieces.values())
print(f"fill nets: {len(nets)} pieces of {boxes} boxes written to {arguments.output}")
