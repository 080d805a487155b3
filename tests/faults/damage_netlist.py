#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
CONNECTION = r"\.{pin}\(([^()]*)\)"
SUFFIX = re.compile(r"\$_\w+_$")
TIE_NET = "planted_tie"


def register(name):
    """An instance name without the escape and without the suffix that synthesis gives a flop."""
    return SUFFIX.sub("", name.lstrip("\\").rstrip())


def find_instances(lines, names):
    """Line ranges of the named instances, from the cell line to the closing ');'."""
    found = {}
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if not match or match[1] == "module":
            continue
        for name in {match[2].lstrip("\\"), register(match[2])} & set(names):
            last = index
            while not lines[last].rstrip().endswith(");"):
                last += 1
            found[name] = (index, last + 1)
    missing = sorted(set(names) - set(found))
    if missing:
        sys.exit(f"no instance {missing[0]} in the netlist")
    return found


def connection(lines, span, pin):
    for index in range(*span):
        match = re.search(CONNECTION.format(pin=pin), lines[index])
        if match:
            return index, match
    sys.exit(f"pin {pin} is not connected")


def reconnect(lines, span, pin, net):
    index, match = connection(lines, span, pin)
    lines[index] = lines[index][:match.start(1)] + net + lines[index][match.end(1):]


def swap_scan_flops(lines, arguments):
    chain = {}
    for line in Path(arguments.chains).read_text().splitlines():
        name, number, position = line.split()
        if int(number) == arguments.chain:
            chain[int(position)] = name
    order = [chain.get(arguments.position + offset) for offset in range(3)]
    if None in order:
        sys.exit(f"chain {arguments.chain} has no flops at positions {arguments.position} to {arguments.position + 2}")
    spans = find_instances(lines, order)
    first, second, third = (connection(lines, spans[name], "SCD")[1][1] for name in order)

    # second takes the first's scan data, the first follows it, and the third follows the first
    reconnect(lines, spans[order[1]], "SCD", first)
    reconnect(lines, spans[order[0]], "SCD", third)
    reconnect(lines, spans[order[2]], "SCD", second)
    return f"swapped {order[0]} and {order[1]} in chain {arguments.chain}"


def tie_pin(lines, arguments):
    span = find_instances(lines, [arguments.instance])[arguments.instance]
    reconnect(lines, span, arguments.pin, TIE_NET)
    cell = {"1": "sg13g2_tiehi", "0": "sg13g2_tielo"}[arguments.value]
    output = {"1": "L_HI", "0": "L_LO"}[arguments.value]
    wire = next(index for index, line in enumerate(lines) if line.lstrip().startswith("wire "))
    lines.insert(wire, f" wire {TIE_NET};")
    end = max(index for index, line in enumerate(lines) if line.strip() == "endmodule")
    lines.insert(end, f" {cell} planted_tie_cell (.{output}({TIE_NET}));")
    return f"tied {arguments.instance}/{arguments.pin} to {arguments.value}"


def main():
    parser = argparse.ArgumentParser(description="one planted mistake in a layout's netlist, rewritten in place")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("swap-scan-flops")
    command.add_argument("netlist")
    command.add_argument("chains", help="chain report: flop, chain, position from scan_in")
    command.add_argument("chain", type=int)
    command.add_argument("position", type=int, help="the flop that changes places with the next one")
    command = commands.add_parser("tie-pin")
    command.add_argument("netlist")
    command.add_argument("instance")
    command.add_argument("pin")
    command.add_argument("value", choices=["0", "1"])
    arguments = parser.parse_args()

    path = Path(arguments.netlist)
    lines = path.read_text().splitlines()
    action = {"swap-scan-flops": swap_scan_flops, "tie-pin": tie_pin}[arguments.command]
    print(f"{path}: {action(lines, arguments)}")
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
