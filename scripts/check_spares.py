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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/config.mk")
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

    # a group is complete with all six kinds, every input on a tie cell (the flop's clock may be on the tree)
    # and every output open
    complete = {}
    for key, members in sorted(groups.items()):
        missing = sorted(set(KINDS) - set(members))
        wrong = [kind for kind, name in members.items() if not re.match(KINDS[kind], components[name]["master"])]
        loose, driven = [], []
        for name in members.values():
            for pin, net in pins[name]:
                if pin in OUTPUTS:
                    if len(design["nets"][net]) > 1:
                        driven.append(f"{name}/{pin}")
                elif pin != "CLK" and net not in driver:
                    loose.append(f"{name}/{pin}")
            tied = sum(1 for pin, net in pins[name] if pin not in OUTPUTS and pin != "CLK" and net in driver)
            if tied < INPUTS[re.sub(r"_\d+$", "", components[name]["master"])]:
                loose.append(f"{name} has {tied} inputs tied")
        if missing or wrong or loose or driven:
            faults.append(f"group {key}: missing {missing}, wrong masters {wrong}, untied {loose[:3]}, driven {driven[:3]}")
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

    print(f"{len(groups)} spare groups, {len(complete)} complete; {cells} cells, the farthest {worst:.1f} um from a group"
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
