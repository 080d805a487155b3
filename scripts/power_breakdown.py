#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys

# Units by instance name, first match wins. Synthesis keeps the hierarchical name of every register, macro
# and clock gate; its gates are traced to a unit through their loads (see trace_gates).
UNIT_RULES = [
    ("intake", r"u_center\.u_(skid|intake)\."),
    ("configuration", r"u_center\.u_config\."),
    ("locus table", r"u_center\.u_locus_table\."),
    ("center vote lanes and scatter", r"u_center\.u_(lanes|scatter)\."),
    ("histogram banks", r"u_center\.g_bank\[\d+\]\."),
    ("peak finder", r"u_center\.u_peak_finder\."),
    ("center stage, other", r"u_center\."),
    ("replay", r"u_axis\.u_replay\."),
    ("axis vote", r"u_axis\.u_vote\."),
    ("accumulator banks", r"u_axis\.g_bank\[\d+\]\."),
    ("argmax and output", r"u_axis\.u_(argmax|output)\."),
    ("axis stage, event record and gate", r"u_axis\."),
    ("memory test", r"u_mbist\."),
    ("control and synchronizers", r"u_(control|reset_sync|bist_sync)\."),
]

# Rows for cells that belong to no unit of the RTL.
OTHER_RULES = [
    ("clock tree", r"clkbuf_"),
    ("inferred clock gates", r"clockgate\$_\d+"),
    ("spares", r"spare_\d+_\d+_"),
    ("scan and reset trees", r"((scan_enable|reset)_\d+_\d+_buffer|scan_(input|output)_\d+)$"),
    ("port buffers", r"(input|output)\d+$"),
    ("repair buffers", r"(rebuffer|fanout|hold|load_slew|max_cap|buf|split|wire)\d+$"),
    ("physical cells", r"(FILLER|DECAP|ANTENNA|TAP|PHY|WELLTAP)_"),
]
SYNTHESIZED_GATE = r"_\d+_$"
UNASSIGNED = "unassigned"

GROUPS = ["macros", "clock network", "registers", "combinational"]
TIMER_GROUPS = {"Macro": "macros", "Clock": "clock network", "Sequential": "registers",
                "Combinational": "combinational"}
SIGNOFF_FIGURES = [("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                   ("leakage", "leakage_power_mw"), ("macros", "macro_power_mw"),
                   ("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
                   ("combinational", "combinational_power_mw"), ("total", "power_mw")]


def fail(message):
    sys.exit(f"FAIL: {message}")


def read_text(path, what):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"no {what}: {error}")


def sequential_cells(liberty_path):
    cells = set()
    cell = None
    for line in read_text(liberty_path, "Liberty").splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
        elif cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
            cells.add(cell)
    if not cells:
        fail(f"{liberty_path} names no flip-flop or latch")
    return cells


def read_instances(path):
    instances = []
    text = read_text(path, "instance table")
    rows = csv.DictReader(text.splitlines(), delimiter="\t")
    for number, row in enumerate(rows, 2):
        try:
            power = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w")]
            instances.append({"name": row["instance"], "cell": row["cell"], "macro": row["macro"] == "1",
                              "clock": row["clock"] == "1", "power": power})
        except (KeyError, TypeError, ValueError):
            fail(f"{path}:{number}: line not understood")
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def read_fanout(path):
    fanout = {}
    for line in read_text(path, "fanout table").splitlines():
        fields = line.split("\t")
        fanout[fields[0]] = fields[1:]
    return fanout


def read_timer_groups(path):
    groups = {}
    for line in read_text(path, "power report").splitlines():
        fields = line.split()
        if fields and fields[0] in TIMER_GROUPS or fields[:1] == ["Total"]:
            try:
                groups[TIMER_GROUPS.get(fields[0], "total")] = [float(value) * 1e3 for value in fields[1:5]]
            except ValueError:
                fail(f"{path}: line not understood: {line}")
    if len(groups) != len(TIMER_GROUPS) + 1:
        fail(f"{path} lacks a group or the total")
    return groups


def read_signoff(path):
    try:
        with open(path) as file:
            report = json.load(file)
        figures = {name: report["figures"][key] for name, key in SIGNOFF_FIGURES}
        notes = report["checks"]["power"]["notes"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no power figures in {path}: {error}")
    window = None
    for note in notes:
        match = re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
    if window is None:
        fail(f"{path} gives no window for its power")
    return figures, window


def classify(instance, sequential):
    if instance["macro"]:
        return "macros"
    if instance["clock"]:
        return "clock network"
    if instance["cell"] in sequential:
        return "registers"
    return "combinational"


def unit_of(name):
    for unit, pattern in UNIT_RULES + OTHER_RULES:
        if re.match(pattern, name):
            return unit
    return None


# A gate goes to the unit of its nearest loads that have one, counted breadth-first through other gates and
# repair buffers; where those loads belong to several units, the unit with most of them wins, and then the one
# first in the table. Gates that reach no unit stay unassigned.
def trace_gates(units, fanout):
    unit_names = [unit for unit, _ in UNIT_RULES]
    passable = {name for name, unit in units.items() if unit is None or unit == "repair buffers"}
    drivers = collections.defaultdict(list)
    for name in passable:
        for load in fanout.get(name, []):
            drivers[load].append(name)
    traced = {name: unit for name, unit in units.items() if unit in unit_names}
    frontier = set(traced)
    while frontier:
        candidates = {driver for load in frontier for driver in drivers.get(load, []) if driver not in traced}
        found = {}
        for name in candidates:
            votes = collections.Counter(traced[load] for load in fanout[name] if load in traced)
            best = max(votes.values())
            found[name] = min((unit for unit, count in votes.items() if count == best), key=unit_names.index)
        traced.update(found)
        frontier = set(found)
    return {name: traced.get(name) for name in units if units[name] is None}


def add(total, power):
    for index, value in enumerate(power):
        total[index] += value


def power_columns(power):
    return f"{power[0]:10.3f} {power[1]:10.3f} {power[2]:9.4f} {sum(power):10.3f}"


HEADER = f"{'internal':>10} {'switching':>10} {'leakage':>9} {'total':>10}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--fanout", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance-pct", type=float, required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    read_text(args.activity, "activity file")
    log = read_text(args.log, "log of the power session")
    entries = re.search(r"^activity entries (\d+)$", log, re.M)
    if not entries or int(entries.group(1)) == 0:
        fail(f"{args.log}: the activity file set no activity")
    counted = re.search(r"^instances (\d+)$", log, re.M)

    figures, window = read_signoff(args.signoff_report)
    sequential = sequential_cells(args.liberty)
    instances = read_instances(args.instances)
    if not counted or int(counted.group(1)) != len(instances):
        fail(f"{args.log} and {args.instances} disagree on the number of cells")
    fanout = read_fanout(args.fanout)
    timer = read_timer_groups(args.groups)

    # groups, held to the timer's own
    groups = {group: [0.0, 0.0, 0.0] for group in GROUPS}
    group_cells = collections.Counter()
    total = [0.0, 0.0, 0.0]
    for instance in instances:
        group = classify(instance, sequential)
        instance["group"] = group
        add(groups[group], instance["power"])
        group_cells[group] += 1
        add(total, instance["power"])
    # The timer counts cells without an output (fill, decap, antenna diodes) into its clock group.
    checked = {group: sum(power) for group, power in groups.items()}
    checked["total"] = sum(total)
    for instance in instances:
        if unit_of(instance["name"]) == "physical cells":
            checked[instance["group"]] -= sum(instance["power"])
            checked["clock network"] += sum(instance["power"])
    for group in GROUPS + ["total"]:
        if abs(checked[group] - timer[group][3]) > 1e-4 * timer["total"][3]:
            fail(f"{group}: {checked[group]:.6f} mW summed over the cells against {timer[group][3]:.6f} mW "
                 f"in the timer's report")

    # units
    units = {}
    for instance in instances:
        unit = unit_of(instance["name"])
        if unit is None and not re.match(SYNTHESIZED_GATE, instance["name"]):
            unit = UNASSIGNED
        units[instance["name"]] = unit
    traced = trace_gates(units, fanout)
    unit_power = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    unit_macro = collections.defaultdict(float)
    unit_named = collections.Counter()
    unit_traced = collections.Counter()
    unassigned = []
    for instance in instances:
        name = instance["name"]
        unit = units[name]
        if unit is None:
            unit = traced[name] or UNASSIGNED
            unit_traced[unit] += 1
        else:
            unit_named[unit] += 1
        if unit == UNASSIGNED:
            unassigned.append(instance)
        add(unit_power[unit], instance["power"])
        if instance["macro"]:
            unit_macro[unit] += sum(instance["power"])
    if abs(sum(sum(power) for power in unit_power.values()) - sum(total)) > 1e-6:
        fail("the units do not add up to the total")

    grand = sum(total)
    lines = [f"generated by make {args.target} with flow/power_breakdown.tcl and scripts/power_breakdown.py",
             "",
             f"layout       {args.layout}",
             f"parasitics   {args.parasitics}",
             f"activity     {args.activity}, counted from {window[0]:g} to {window[1]:g} ns",
             f"corner       {args.corner}, power in mW",
             "",
             "Groups",
             "",
             f"{'group':<36} {'cells':>7} {HEADER} {'share':>6}"]
    for group in GROUPS:
        lines.append(f"{group:<36} {group_cells[group]:7d} {power_columns(groups[group])} "
                     f"{100 * sum(groups[group]) / grand:5.1f}%")
    lines.append(f"{'total':<36} {len(instances):7d} {power_columns(total)} 100.0%")
    lines += ["",
              "Macros are the 15 SRAMs. The clock network holds the cells that drive a clock net (tree buffers and",
              "inverters, and the clock gates), registers the other cells whose Liberty cell holds a flip-flop or",
              "latch, and combinational every other cell, spare, physical and tie cells included. The groups equal",
              "those of the timer's report_power, except that it counts the physical cells into its clock group.",
              "",
              "Units",
              "",
              f"{'unit':<36} {'named':>7} {'traced':>7} {HEADER} {'share':>6} {'macros':>8}"]
    order = [unit for unit, _ in UNIT_RULES] + [unit for unit, _ in OTHER_RULES] + [UNASSIGNED]
    for unit in order:
        power = unit_power.get(unit, [0.0, 0.0, 0.0])
        lines.append(f"{unit:<36} {unit_named[unit]:7d} {unit_traced[unit]:7d} {power_columns(power)} "
                     f"{100 * sum(power) / grand:5.1f}% {unit_macro[unit]:8.3f}")
    lines.append(f"{'total':<36} {sum(unit_named.values()):7d} {sum(unit_traced.values()):7d} "
                 f"{power_columns(total)} 100.0% {sum(unit_macro.values()):8.3f}")
    lines += ["",
              "A unit holds the cells that the table of unit rules in scripts/power_breakdown.py gives it by",
              "instance name (named), and the synthesized gates without a hierarchical name that reach its",
              "cells first through their loads (traced). The macros column is the part of the total that its",
              "SRAMs draw."]
    if unassigned:
        lines += ["", f"Unassigned cells ({len(unassigned)})", ""]
        for instance in sorted(unassigned, key=lambda item: -sum(item["power"])):
            lines.append(f"{instance['name']:<52} {instance['cell']:<20} {sum(instance['power']):10.5f}")

    lines += ["", "Top instances", "", f"{'instance':<60} {'cell':<32} {'unit':<30} {'total':>8}"]
    for instance in sorted(instances, key=lambda item: -sum(item["power"]))[:10]:
        unit = units[instance["name"]] or traced[instance["name"]] or UNASSIGNED
        lines.append(f"{instance['name']:<60} {instance['cell']:<32} {unit:<30} {sum(instance['power']):8.3f}")

    cell_power = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    cell_count = collections.Counter()
    for instance in instances:
        add(cell_power[instance["cell"]], instance["power"])
        cell_count[instance["cell"]] += 1
    lines += ["", "Top cell types", "", f"{'cell':<36} {'cells':>7} {HEADER} {'share':>6}"]
    for cell in sorted(cell_power, key=lambda name: -sum(cell_power[name]))[:10]:
        lines.append(f"{cell:<36} {cell_count[cell]:7d} {power_columns(cell_power[cell])} "
                     f"{100 * sum(cell_power[cell]) / grand:5.1f}%")

    ours = {"internal": total[0], "switching": total[1], "leakage": total[2], "total": grand}
    ours.update({group: sum(groups[group]) for group in GROUPS})
    lines += ["", f"Against sign-off ({args.signoff_report})", "",
              f"{'figure':<36} {'this run':>10} {'sign-off':>10} {'difference':>11}"]
    for name, _ in SIGNOFF_FIGURES:
        difference = ours[name] - figures[name]
        lines.append(f"{name:<36} {ours[name]:10.3f} {figures[name]:10.3f} {difference:+11.3f}")
    deviation = 100 * (grand - figures["total"]) / figures["total"]
    verdict = "pass" if abs(deviation) <= args.tolerance_pct else "FAIL"
    lines += ["", f"total {grand:.3f} mW against sign-off's {figures['total']:.3f} mW: {deviation:+.2f}%, "
              f"tolerance {args.tolerance_pct:g}%: {verdict}"]

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(lines[-1])
    if verdict != "pass":
        fail(f"the total differs from sign-off's power_mw by {deviation:+.2f}%, more than {args.tolerance_pct:g}%; "
             f"see the groups against sign-off in {args.output}")


if __name__ == "__main__":
    main()
