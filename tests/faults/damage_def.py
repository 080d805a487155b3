#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^(\s*- )(\S+) (\S+)(.*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$")
TERMINAL = re.compile(r" \( (\S+) (\S+) \)")
SPARE_GROUP = re.compile(r"(spare_\d+_\d+)_")
DECAP = re.compile(r"sg13g2_decap_")


def plain(name):
    return name.replace("\\", "")


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


def net_statements(lines, start, end):
    """Line ranges of the statements of a NETS section, each from its '-' line to its ';'."""
    found, first = [], None
    for index in range(start + 1, end):
        if first is None and lines[index].lstrip().startswith("- "):
            first = index
        if first is not None and lines[index].rstrip().endswith(";"):
            found.append((first, index + 1))
            first = None
    return found


def recount(lines, name):
    start, end = section(lines, name)
    lines[start] = f"{name} {sum(1 for line in lines[start + 1:end] if line.lstrip().startswith('- '))} ;"


def units(lines):
    return int(next(re.match(r"UNITS DISTANCE MICRONS (\d+)", line)[1] for line in lines if line.startswith("UNITS")))


def move_macro(lines, arguments):
    scale = units(lines)
    start, end = section(lines, "COMPONENTS")
    for index in range(start + 1, end):
        match = COMPONENT.match(lines[index])
        if match and plain(match[2]) == arguments.instance:
            x = int(match[5]) + round(arguments.dx * scale)
            y = int(match[6]) + round(arguments.dy * scale)
            lines[index] = f"{match[1]}{match[2]} {match[3]}{match[4]}{x} {y}{match[7]}"
            return f"moved {arguments.instance} by ({arguments.dx}, {arguments.dy}) um"
    sys.exit(f"no placed component {arguments.instance}")


def cut_chain(lines, arguments):
    flop = None
    for line in Path(arguments.chains).read_text().splitlines():
        name, chain, position = line.split()
        if int(chain) == arguments.chain and int(position) == arguments.position:
            flop = name
    if flop is None:
        sys.exit(f"no flop at position {arguments.position} of chain {arguments.chain}")
    start, end = section(lines, "NETS")
    for first, last in net_statements(lines, start, end):
        for index in range(first, last):
            kept = TERMINAL.sub(lambda match: "" if plain(match[1]) == flop and match[2] == "SCD" else match[0], lines[index])
            if kept != lines[index]:
                lines[index] = kept
                return f"cut chain {arguments.chain} before {flop}"
    sys.exit(f"no net reaches {flop}/SCD")


def remove_spare_group(lines, arguments):
    scale = units(lines)
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", "\n".join(lines)).groups()]
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    start, end = section(lines, "COMPONENTS")

    # the group nearest the middle of the die
    groups = {}
    for index in range(start + 1, end):
        match = COMPONENT.match(lines[index])
        group = match and SPARE_GROUP.match(match[2])
        if group:
            groups.setdefault(group[1], []).append((int(match[5]) / scale, int(match[6]) / scale))
    if not groups:
        sys.exit("no spare groups")
    chosen = min(groups, key=lambda name: min(math.hypot(x - middle[0], y - middle[1]) for x, y in groups[name]))
    centre_x, centre_y = groups[chosen][0]

    # with a radius, every group within it goes too, as when a region's spares are left out
    removed = [name for name, places in groups.items()
               if name == chosen or math.hypot(places[0][0] - centre_x, places[0][1] - centre_y) <= arguments.radius]
    prefixes = tuple(name + "_" for name in removed)

    # their cells and tie nets, and their flops' clock terminals
    lines[start + 1:end] = [line for line in lines[start + 1:end]
                            if not ((match := COMPONENT.match(line)) and match[2].startswith(prefixes))]
    recount(lines, "COMPONENTS")
    start, end = section(lines, "NETS")
    dropped = set()
    for first, last in net_statements(lines, start, end):
        if lines[first].split()[1].startswith(prefixes):
            dropped.update(range(first, last))
        else:
            for index in range(first, last):
                lines[index] = TERMINAL.sub(lambda match: "" if match[1].startswith(prefixes) else match[0], lines[index])
    lines[start + 1:end] = [line for index, line in enumerate(lines[start + 1:end], start + 1) if index not in dropped]
    recount(lines, "NETS")
    return f"removed {len(removed)} spare groups around {chosen}"


def remove_decap(lines, arguments):
    scale = units(lines)
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", "\n".join(lines)).groups()]
    limit = die[0] + arguments.east_of * (die[2] - die[0])
    start, end = section(lines, "COMPONENTS")
    kept, removed = [], 0
    for line in lines[start + 1:end]:
        match = COMPONENT.match(line)
        if match and DECAP.match(match[3]) and int(match[5]) / scale >= limit:
            removed += 1
        else:
            kept.append(line)
    lines[start + 1:end] = kept
    recount(lines, "COMPONENTS")
    return f"removed {removed} decap cells east of x = {limit:.1f} um"


def grow_die(lines, arguments):
    for index, line in enumerate(lines):
        match = re.match(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
        if match:
            x1, y1, x2, y2 = (int(value) for value in match.groups())
            x2 = x1 + round((x2 - x1) * arguments.factor)
            y2 = y1 + round((y2 - y1) * arguments.factor)
            lines[index] = f"DIEAREA ( {x1} {y1} ) ( {x2} {y2} ) ;"
            return f"die grown by {arguments.factor} in each direction"
    sys.exit("no DIEAREA")


def main():
    parser = argparse.ArgumentParser(description="one planted mistake in a built DEF, rewritten in place")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("move-macro")
    command.add_argument("def_path")
    command.add_argument("instance")
    command.add_argument("dx", type=float, help="um")
    command.add_argument("dy", type=float, help="um")
    command = commands.add_parser("cut-chain")
    command.add_argument("def_path")
    command.add_argument("chains", help="chain report: flop, chain, position from scan_in")
    command.add_argument("chain", type=int)
    command.add_argument("position", type=int)
    command = commands.add_parser("remove-spare-group")
    command.add_argument("def_path")
    command.add_argument("--radius", type=float, default=0.0, help="um: groups this near the chosen one go too")
    command = commands.add_parser("remove-decap")
    command.add_argument("def_path")
    command.add_argument("east_of", type=float, help="share of the die width west of the cells removed")
    command = commands.add_parser("grow-die")
    command.add_argument("def_path")
    command.add_argument("factor", type=float, help="of the width and the height")
    arguments = parser.parse_args()

    path = Path(arguments.def_path)
    lines = path.read_text().splitlines()
    action = {"move-macro": move_macro, "cut-chain": cut_chain, "remove-spare-group": remove_spare_group,
              "remove-decap": remove_decap, "grow-die": grow_die}[arguments.command]
    print(f"{path}: {action(lines, arguments)}")
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
