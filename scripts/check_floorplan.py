#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "MY", "FE": "MYR90", "FS": "MX", "FW": "MXR90"}
LEGAL_ORIENTATIONS = ("R0", "MX")
TEST_PINS = re.compile(r"(test_mode|scan_.*|bist_.*)$")
SPARE = re.compile(r"spare_\d+_\d+_")
SIDES = [(re.compile(r"hit_"), "west"), (re.compile(r"cand_"), "east"), (TEST_PINS, "south"),
         (re.compile(r"(clk|rst_n)$"), "north")]


def read_settings(paths):
    """Plain 'export NAME = value' lines of make includes, later files overriding earlier ones; lines that call
    make functions are left out."""
    settings = {}
    text = "\n".join(Path(path).read_text() for path in paths).replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match and "$(" not in match[2]:
            settings[match[1]] = match[2].strip()
    return settings


def read_lefs(paths):
    """Size of each macro, and for blocks the edge that holds their signal pins."""
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "block": False, "pin_y": [], "pin": None, "signal": False}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                masters[name]["block"] = True
            elif name and words[0] == "PIN":
                masters[name]["pin"] = words[1]
                masters[name]["signal"] = True
            elif name and (words[0] == "OBS" or words[0] == "USE" and words[1] in ("POWER", "GROUND")):
                masters[name]["signal"] = False
            elif name and words[0] == "RECT" and masters[name]["signal"]:
                masters[name]["pin_y"].append((float(words[2]) + float(words[4])) / 2)
    for master in masters.values():
        if master["block"] and master["pin_y"] and master["size"]:
            low = sum(1 for y in master["pin_y"] if y < master["size"][1] / 2)
            master["pin_edge"] = "bottom" if low > len(master["pin_y"]) / 2 else "top"
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+)\s+\d+\s*;\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        found[match[1]] = match[2]
    return found


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y = float(match[2]) / units, float(match[3]) / units
        rows.append((x, y, x + int(match[4]) * float(match[6]) / units, y))
    parts = sections(text)
    components = {}
    for statement in statements(parts.get("COMPONENTS", "")):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        components[words[1]] = {"master": words[2], "placed": bool(placed),
                                "x": float(placed[2]) / units if placed else 0.0,
                                "y": float(placed[3]) / units if placed else 0.0,
                                "orient": placed[4] if placed else None}
    pins = {}
    for statement in statements(parts.get("PINS", "")):
        name = statement.split()[1]
        placed = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        special = "+ SPECIAL" in statement
        pins[name] = {"x": float(placed[2]) / units if placed else None, "y": float(placed[3]) / units if placed else None,
                      "layers": layers, "special": special}
    blockages = []
    for statement in statements(parts.get("BLOCKAGES", "")):
        if statement.startswith("- PLACEMENT"):
            rect = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
            if rect:
                blockages.append({"soft": "+ SOFT" in statement, "box": [float(value) / units for value in rect.groups()]})
    nets = {}
    wiring_layers = set()
    for statement in statements(parts.get("NETS", "")):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0])
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
            wiring_layers.add(layer)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "nets": nets, "wiring_layers": wiring_layers}


def outline(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(one, other):
    return min(one[2], other[2]) - max(one[0], other[0]) > 1e-6 and min(one[3], other[3]) - max(one[1], other[1]) > 1e-6


def contains(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def utilization(design, masters):
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows))
    row_height = min((masters[component["master"]]["size"][1] for component in design["components"].values()
                      if not masters[component["master"]]["block"]), default=0.0)
    core_area = (core[2] - core[0]) * (core[3] + row_height - core[1])
    used = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
               for component in design["components"].values())
    return 100.0 * used / core_area


def facing_pairs(macros, channel):
    """Pairs of macros that overlap in x, with the lower one's pins on its top edge and the upper one's on its bottom."""
    pairs, paired = [], set()
    for lower_name, lower in macros.items():
        for upper_name, upper in macros.items():
            gap = upper["box"][1] - lower["box"][3]
            shared = min(lower["box"][2], upper["box"][2]) - max(lower["box"][0], upper["box"][0])
            if lower_name == upper_name or gap <= 0 or gap > 2 * channel or shared < 0.9 * (lower["box"][2] - lower["box"][0]):
                continue
            if lower["pins"] == "top" and upper["pins"] == "bottom":
                pairs.append((lower_name, upper_name, gap, (max(lower["box"][0], upper["box"][0]), lower["box"][3],
                                                            min(lower["box"][2], upper["box"][2]), upper["box"][1])))
                paired.update((lower_name, upper_name))
    return pairs, paired


def side(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def trace_chains(design, masters):
    """The scan chains from each scan_in port to a scan_out port, through buffers and inverters."""
    sinks, drivers = defaultdict(list), {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            if instance == "PIN":
                continue
            if pin in ("Q", "Q_N", "X", "Y", "GCLK"):
                drivers[(instance, pin)] = net
            else:
                sinks[net].append((instance, pin))
    ports = {pin for net, terminals in design["nets"].items() for instance, pin in terminals if instance == "PIN"}
    port_net = {pin: net for net, terminals in design["nets"].items() for instance, pin in terminals if instance == "PIN"}
    chains = {}
    for port in sorted(port for port in ports if port.startswith("scan_in")):
        net, flops, seen, end = port_net[port], [], set(), None
        while net and net not in seen:
            seen.add(net)
            outputs = [pin for instance, pin in design["nets"][net] if instance == "PIN" and pin.startswith("scan_out")]
            if outputs:
                end = outputs[0]
                break
            # the next scan input or scan port behind this net, through buffers and delay cells
            following, queue, visited = None, [net], {net}
            while queue and following is None:
                current = queue.pop(0)
                if current != net and any(instance == "PIN" and pin.startswith("scan_out")
                                          for instance, pin in design["nets"][current]):
                    following = current
                    break
                for instance, pin in sinks.get(current, []):
                    master = design["components"][instance]["master"]
                    if pin == "SCD":
                        flops.append(instance)
                        following = drivers.get((instance, "Q")) or drivers.get((instance, "Q_N"))
                        break
                    if pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate\w*)_", master):
                        output = drivers.get((instance, "X")) or drivers.get((instance, "Y"))
                        if output and output not in visited:
                            visited.add(output)
                            queue.append(output)
            net = following
        chains[port] = (flops, end)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--settings", nargs="+", default=["flow/config.mk"])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-die-area", type=float, help="ceiling on the die area in um2")
    parser.add_argument("--used-spare-flops", action="store_true",
                        help="after a change built from spares: the spare flops that it uses belong on the chains")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = read_lefs(arguments.lef)
    design = read_def(arguments.def_path)
    failures, notes = [], []

    def expect(condition, message):
        if not condition:
            failures.append(message)

    # outline and utilization
    die = design["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    target = float(settings["DIE_ASPECT"])
    expect(abs(aspect - target) <= 0.01 * target, f"die aspect {aspect:.3f}, {target} expected")
    area = (die[2] - die[0]) * (die[3] - die[1])
    if arguments.max_die_area is not None:
        expect(area <= arguments.max_die_area, f"die area {area:.0f} um2, at most {arguments.max_die_area:.0f} um2 allowed")
    start = read_def(arguments.floorplan) if arguments.floorplan else design
    starting = utilization(start, masters)
    if settings.get("DIE_SIZE", "").split():
        width, height = (float(value) for value in settings["DIE_SIZE"].split())
        expect(abs(die[2] - die[0] - width) < 0.005 and abs(die[3] - die[1] - height) < 0.005,
               f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {width} x {height} um expected")
    else:
        target = float(settings["CORE_UTILIZATION"])
        expect(abs(starting - target) <= 1.0, f"starting utilization {starting:.1f} %, {target} % expected")
    notes.append(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {area:.0f} um2,"
                 f" aspect {aspect:.3f}, starting utilization {starting:.1f} %,"
                 f" placed {utilization(design, masters):.1f} %")

    # macros
    macros = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        expect(master is not None, f"{component['master']} has no LEF")
        if not master or not master["block"]:
            continue
        expect(component["placed"], f"macro {name} is not placed")
        orientation = ORIENTATIONS.get(component["orient"], component["orient"])
        legal = orientation in LEGAL_ORIENTATIONS
        expect(legal, f"macro {name} is turned {orientation}, only R0 and MX are allowed")
        box = outline(component, masters)
        expect(box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3], f"macro {name} leaves the die")
        pins = master.get("pin_edge")
        if component["orient"] == "FS":
            pins = {"bottom": "top", "top": "bottom"}.get(pins)
        macros[name] = {"box": box, "pins": pins if legal else None}
    names = sorted(macros)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            expect(not overlap(macros[name]["box"], macros[other]["box"]), f"macros {name} and {other} overlap")

    # facing pairs, their channels and soft blockages at the channel mouths
    channel = float(settings["MACRO_CHANNEL"])
    pairs, paired = facing_pairs(macros, channel)
    expect(len(macros) - len(paired) <= 1, f"macros outside facing pairs: {sorted(set(macros) - paired)}")
    soft = [blockage["box"] for blockage in design["blockages"] if blockage["soft"]]
    for lower, upper, gap, box in pairs:
        expect(channel - 1.0 <= gap <= channel + 10.0, f"channel of {lower} and {upper} is {gap:.1f} um, about {channel} expected")
        middle = (box[1] + box[3]) / 2
        for x, end in ((box[0] + 1.0, "west"), (box[2] - 1.0, "east")):
            expect(any(contains(blockage, x, middle) for blockage in soft),
                   f"no soft blockage at the {end} mouth of the channel of {lower} and {upper}")
    notes.append(f"{len(macros)} macros, {len(pairs)} facing pairs, {len(soft)} soft blockages")

    # pin sides and layers
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        expect(pin["x"] is not None, f"pin {name} is not placed")
        if pin["x"] is None:
            continue
        for pattern, wanted in SIDES:
            if pattern.match(name):
                expect(side(pin, die) == wanted, f"pin {name} is on the {side(pin, die)} edge, {wanted} expected")
        expect(all(layer in SIGNAL_LAYERS for layer in pin["layers"]), f"pin {name} is on {pin['layers']}")

    # routing layers
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_HOR_LAYER", "IO_VER_LAYER"):
        expect(settings.get(key) in SIGNAL_LAYERS, f"{key} is {settings.get(key)}, signals stay on Metal1 to Metal5")
    stray = sorted(design["wiring_layers"] - set(SIGNAL_LAYERS))
    expect(not stray, f"signal wires on {stray}")

    # scan: every flop a scan flop, then eight chains within one flop of equal length
    plain = [name for name, component in design["components"].items() if re.match(r"sg13g2_df", component["master"])]
    expect(not plain, f"{len(plain)} flops have no scan input, such as {plain[:3]}")
    # Spare flops stay off the chains, unless a change uses them: such a flop has its data input off the tie
    # cell of its group and must be on a chain. No chain ends on a synchronizer's stage.
    chains = trace_chains(design, masters)
    wanted = int(settings["SCAN_CHAINS"])
    scan_flops = {name for name, component in design["components"].items()
                  if re.match(r"sg13g2_sdf", component["master"]) and not SPARE.match(name)}
    if arguments.used_spare_flops:
        tied = {net for net, terminals in design["nets"].items()
                if any(re.match(r"sg13g2_tie(lo|hi)$", design["components"].get(instance, {}).get("master", ""))
                       for instance, _ in terminals)}
        data = {instance: net for net, terminals in design["nets"].items() for instance, pin in terminals if pin == "D"}
        used = {name for name, component in design["components"].items()
                if SPARE.match(name) and re.match(r"sg13g2_sdf", component["master"]) and data.get(name) not in tied}
        on_chains = {member for members, _ in chains.values() for member in members}
        expect(used <= on_chains, f"used spare flops off the chains: {sorted(used - on_chains)[:5]}")
        stray = sorted(name for name in on_chains if SPARE.match(name) and name not in used)
        expect(not stray, f"unused spare flops on the chains: {stray[:5]}")
        scan_flops |= used
        notes.append(f"{len(used)} used spare flops")
    flops = len(scan_flops)
    if not any(flops for flops, _ in chains.values()):
        notes.append(f"{flops} scan flops, chains not stitched yet")
    else:
        lengths = [len(chains.get(f"scan_in[{index}]", ([], None))[0]) for index in range(wanted)]
        for index in range(wanted):
            end = chains.get(f"scan_in[{index}]", ([], None))[1]
            expect(end == f"scan_out[{index}]", f"chain from scan_in[{index}] ends at {end}, not at scan_out[{index}]")
        expect(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} differ by more than one flop")
        expect(sum(lengths) == flops, f"chains hold {sum(lengths)} of {flops} scan flops")
        stages = tuple(f"{synchronizer}.stage" for synchronizer in settings.get("SYNCHRONIZERS", "").split())
        for port, (members, _) in chains.items():
            for end in (members[:1] + members[-1:]):
                expect(not end.replace("\\", "").startswith(stages), f"chain of {port} ends on synchronizer stage {end}")
        notes.append(f"scan chains {lengths}")

    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check failed" if failures else "floorplan check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
