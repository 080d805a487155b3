#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

SUFFIX = re.compile(r"\$_\w+_(?=/)")


def clock_pin(arguments):
    path = Path(arguments.report)
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and arguments.pin in (fields[0], SUFFIX.sub("", fields[0])):
            if arguments.arrival is not None:
                fields[2] = f"{arguments.arrival:.4f}"
            if arguments.slew is not None:
                fields[3] = f"{arguments.slew:.4f}"
            if arguments.fall_slew is not None:
                fields[4] = f"{arguments.fall_slew:.4f}"
            lines[index] = " ".join(fields)
            path.write_text("\n".join(lines) + "\n")
            return f"{path}: {' '.join(fields)}"
    sys.exit(f"no clock pin {arguments.pin} in {path}")


def raise_drop(arguments):
    report = dict(line.split(None, 1) for line in Path(arguments.report).read_text().splitlines() if line.strip())
    path = Path(report[f"voltages_{arguments.rail}"].strip())
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        fields, pins = reader.fieldnames, list(reader)

    # the pin with the largest drop gets a multiple of it
    if arguments.rail == "VSS":
        worst = max(pins, key=lambda pin: float(pin["Voltage"]))
        worst["Voltage"] = f"{arguments.factor * float(worst['Voltage']):.6f}"
    else:
        worst = min(pins, key=lambda pin: float(pin["Voltage"]))
        drop = arguments.supply - float(worst["Voltage"])
        worst["Voltage"] = f"{arguments.supply - arguments.factor * drop:.6f}"
    with open(path, "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(pins)
    return f"{path}: drop at {worst['Instance']} times {arguments.factor}"


def fill_slack(arguments):
    path = Path(arguments.report)
    lines = path.read_text().splitlines()
    scene = f"corner {arguments.corner}" if arguments.mode == "func" else f"{arguments.mode} corner {arguments.corner}"
    label = re.compile(rf"{scene} {arguments.fill} fill: ")
    figure = re.compile(rf"(?<={arguments.check} )[-+]?\d+\.\d+(?= ns)")
    for index, line in enumerate(lines):
        if label.match(line):
            lines[index] = figure.sub(f"{arguments.slack:.3f}", line, count=1)
            path.write_text("\n".join(lines) + "\n")
            return f"{path}: {lines[index]}"
    sys.exit(f"no line for the {arguments.fill} fill at corner {arguments.corner} in mode {arguments.mode} in {path}")


def main():
    parser = argparse.ArgumentParser(description="one planted mistake in a built report, rewritten in place")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("clock-pin")
    command.add_argument("report", help="clock report: pin, kind, arrival, rising and falling slew in ns")
    command.add_argument("pin")
    command.add_argument("--arrival", type=float, help="ns")
    command.add_argument("--slew", type=float, help="rising slew, ns")
    command.add_argument("--fall-slew", type=float, help="ns")
    command = commands.add_parser("raise-drop")
    command.add_argument("report", help="static drop report")
    command.add_argument("rail", choices=["VDD", "VSS"])
    command.add_argument("factor", type=float)
    command.add_argument("--supply", type=float, required=True)
    command = commands.add_parser("fill-slack")
    command.add_argument("report", help="fill timing report")
    command.add_argument("corner")
    command.add_argument("check", choices=["setup", "hold"])
    command.add_argument("slack", type=float, help="ns")
    command.add_argument("--fill", choices=["floating", "grounded", "without"], default="floating")
    command.add_argument("--mode", default="func")
    arguments = parser.parse_args()

    commands = {"clock-pin": clock_pin, "raise-drop": raise_drop, "fill-slack": fill_slack}
    print(commands[arguments.command](arguments))


if __name__ == "__main__":
    main()
