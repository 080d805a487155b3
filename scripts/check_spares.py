#!/usr/bin/env python3
"""Fails when a standard cell of a DEF lies farther than the reach from the nearest complete spare-cell group."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_floorplan import read_def, read_lefs, read_settings

SPARE = re.compile(r"spare_(\d+)_(\d+)_(\w+)$")
KINDS = {"nand": r"sg13g2_nand2_", "nor": r"sg13g2_nor2_", "inv": r"sg13g2_inv_", "xor": r"sg13g2_xor2_",
         "flop": r"sg13g2_sdfrbpq?_", "mux": r"sg13g2_mux2_"}
OUTPUTS = {"Y", "X", "Q", "Q_N"}
INPUTS = {"sg13g2_nand2": 2, "sg13g2_nor2": 2, "sg13g2_inv": 1, "sg13g2_xor2": 2, "sg13g2_sdfrbpq": 4, "sg13g2_sdfrbp": 4,
          "sg13g2_mux2": 3}
TIES = re.compile(r"sg13g2_tie(lo|hi)$")


def spacer_masters(paths):
    spacers, name = set(), None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:3] == ["CLASS", "CORE", "SPACER"]:
                spacers.add(name)
    return spacers


def centre(component, masters):
    width, height = masters[component["master"]]["size"]
    return component["x"] + width / 2, component["y"] + height / 2


def unused(name, components, pins, driver, design):
    """A spare cell with every input on a tie cell, the flop's clock aside, and every output open."""
    tied = 0
    for pin, net in pins[name]:
        if pin in OUTPUTS:
            if len(design["nets"][net]) > 1:
                return False
        elif pin != "CLK":
            if net not in driver:
                return False
            tied += 1
    return tied >= INPUTS[re.sub(r"_\d+$", "", components[name]["master"])]


def check_unused(groups, components, pins, driver, design, masters, spacers, reach):
    places = {kind: [] for kind in KINDS}
    used = 0
    for members in groups.values():
        for kind, name in members.items():
            if unused(name, components, pins, driver, design):
                places[kind].append(centre(components[name], masters))
            else:
                used += 1
    faults = [f"no unused {kind} is left" for kind, found in places.items() if not found]
    worst = {kind: (0.0, None) for kind in KINDS}
    cells = 0
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None or master["block"] or component["master"] in spacers or SPARE.match(name):
            continue
        cells += 1
        x, y = centre(component, masters)
        for kind, found in places.items():
            if found:
                distance = min(math.hypot(x - spare_x, y - spare_y) for spare_x, spare_y in found)
                if distance > worst[kind][0]:
                    worst[kind] = (distance, (name, x, y))
    print(f"{sum(len(members) for members in groups.values())} spare cells in {len(groups)} groups, {used} used; "
          f"{cells} cells; reach {reach:.0f} um")
    for kind, (distance, cell) in worst.items():
        if cell is None:
            continue
        print(f"unused {kind}: the farthest cell {distance:.1f} um away ({cell[0]} at {cell[1]:.1f}, {cell[2]:.1f} um)")
        if distance > reach:
            faults.append(f"{cell[0]} lies {distance:.1f} um from the nearest unused {kind}, over {reach:.0f} um")
    for fault in faults:
        print(f"FAIL {fault}")
    print("spare check failed" if faults else "spare check passed")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", default=["flow/config.mk"])
    parser.add_argument("--unused", action="store_true",
                        help="after a change built from spares: each kind's unused cells must reach every cell")
    arguments = parser.parse_args()

    reach = float(read_settings(arguments.settings)["SPARE_REACH"])
    masters = read_lefs(arguments.lef)
    spacers = spacer_masters(arguments.lef)
    design = read_def(arguments.def_path)
    components = design["components"]

    # what drives each net, and the nets on each instance's pins
    driver, pins = {}, defaultdict(list)
    missing_instances = set()
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            if instance != "PIN" and instance not in components:
                missing_instances.add(instance)
                continue
            pins[instance].append((pin, net))
            if instance != "PIN" and TIES.match(components[instance]["master"]):
                driver[net] = instance

    groups, faults = {}, [f"nets name {name}, which is no component" for name in sorted(missing_instances)[:5]]
    for name, component in components.items():
        match = SPARE.match(name)
        if match and match[3] in KINDS:
            groups.setdefault((int(match[1]), int(match[2])), {})[match[3]] = name

    if arguments.unused:
        return check_unused(groups, components, pins, driver, design, masters, spacers, reach)

    # A group is complete with all six kinds, every input on a tie cell (the flop's clock may be on the tree)
    # and every output open. A cell whose output drives logic belongs to a change and leaves its group incomplete,
    # while a cell with an input off its tie and an open output is a fault.
    complete, used = {}, []
    for key, members in sorted(groups.items()):
        missing = sorted(set(KINDS) - set(members))
        wrong = [kind for kind, name in members.items() if not re.match(KINDS[kind], components[name]["master"])]
        loose, driven = [], []
        for name in members.values():
            outputs = [net for pin, net in pins[name] if pin in OUTPUTS and len(design["nets"][net]) > 1]
            if outputs:
                driven.append(name)
                continue
            loose.extend(f"{name}/{pin}" for pin, net in pins[name]
                         if pin not in OUTPUTS and pin != "CLK" and net not in driver)
            tied = sum(1 for pin, net in pins[name] if pin not in OUTPUTS and pin != "CLK" and net in driver)
            if tied < INPUTS[re.sub(r"_\d+$", "", components[name]["master"])]:
                loose.append(f"{name} has {tied} inputs tied")
        if missing or wrong or loose:
            faults.append(f"group {key}: missing {missing}, wrong masters {wrong}, untied {loose[:3]}")
            continue
        if driven:
            used.append(key)
            continue
        points = [centre(components[name], masters) for name in members.values()]
        complete[key] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    if not complete:
        print(f"FAIL no complete spare group among {len(groups)}")
        return 1

    # every standard cell against the nearest complete group
    centres = list(complete.values())
    worst, worst_cell, cells = 0.0, None, 0
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None or master["block"] or component["master"] in spacers or SPARE.match(name):
            continue
        cells += 1
        x, y = centre(component, masters)
        distance = min(math.hypot(x - group_x, y - group_y) for group_x, group_y in centres)
        if distance > worst:
            worst, worst_cell = distance, (name, x, y)
    far = worst > reach

    print(f"{len(groups)} spare groups, {len(complete)} complete and unused, {len(used)} used; {cells} cells, "
          f"the farthest {worst:.1f} um from a complete group"
          f" ({worst_cell[0]} at {worst_cell[1]:.1f}, {worst_cell[2]:.1f} um); reach {reach:.0f} um")
    for fault in faults:
        print(f"FAIL {fault}")
    if far:
        print(f"FAIL {worst_cell[0]} lies {worst:.1f} um from the nearest complete group, over {reach:.0f} um")
    failed = far or bool(faults)
    print("spare check failed" if failed else "spare check passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
