import argparse
import os
import sys

parser = argparse.ArgumentParser(
    description="Reduce the fill nets of an extracted SPEF to grounded capacitance on the signal nets, the fill "
                "floating and its other neighbours quiet, and write a copy for each corner.")
parser.add_argument("--spef", required=True)
parser.add_argument("--prefix", default="fill_piece_")
parser.add_argument("--corner", action="append", required=True, metavar="NAME=PATH",
                    help="corner and its output SPEF, with the capacitance scaled by the corner's NAME_CAP_SCALE")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# the rules are nominal, so each corner's copy is scaled as the extraction's own copies are
corners = []
for text in arguments.corner:
    if "=" not in text:
        fail(f"corner '{text}' is not NAME=PATH")
    name, path = text.split("=", 1)
    variable = f"{name.upper()}_CAP_SCALE"
    try:
        corners.append((name, float(os.environ[variable]), path))
    except (KeyError, ValueError):
        fail(f"no capacitance scale {variable} for corner {name}")


# A fill net's node is its pin, which the SPEF names in full rather than by its number in the name map.
fill_index = {}


def owner(node):
    name = node.split(":", 1)[0]
    return fill_index.get(name, name)


# first pass: the names that stand for fill nets and their pins, and each fill net's total capacitance
fill_names = set()
fill_total = {}
fill_side = {}
fill_pairs = 0
section = None
net = None
with open(arguments.spef) as spef:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            fields = line.split()
            if len(fields) == 2 and fields[0][1:].isdigit():
                if fields[1].startswith(arguments.prefix):
                    fill_names.add(fields[0])
                    fill_index[fields[1]] = fields[0]
                continue
            if fields:
                section = None
        if line.startswith("*D_NET"):
            fields = line.split()
            net = fields[1] if fields[1] in fill_names else None
            if net:
                fill_total[net] = float(fields[2])
            section = None
        elif line.startswith("*CAP"):
            section = "cap" if net else None
        elif line.startswith("*"):
            section = None if section == "cap" else section
        elif section == "cap":
            fields = line.split()
            if len(fields) == 4:
                other = fields[2] if owner(fields[1]) == net else fields[1]
                if owner(other) in fill_names:
                    fill_pairs += 1
                else:
                    fill_side[net, other] = fill_side.get((net, other), 0) + 1
if not fill_total:
    fail(f"no fill nets named {arguments.prefix}* in {arguments.spef}")
if len(fill_total) != len(fill_names):
    fail(f"{len(fill_names) - len(fill_total)} fill nets of the name map have no parasitics in {arguments.spef}")
if any(total <= 0.0 for total in fill_total.values()):
    fail("a fill net has no capacitance")


def scaled(fields, scale):
    return " ".join(fields[:-1] + [f"{float(fields[-1]) * scale:.6g}"])


# second pass: signal nets with each coupling to a fill net replaced by its grounded share
outputs = [(scale, open(path, "w")) for _, scale, path in corners]
statistics = {"coupling_to_fill": 0.0, "grounded": 0.0, "signal_coupling": 0.0, "signal_total_in": 0.0, "signal_total_out": 0.0, "couplings_to_fill": 0}
signal_side = {}
section = None
net_lines = None


def write(lines):
    for scale, output in outputs:
        for kind, fields in lines:
            if kind == "text":
                output.write(fields)
            else:
                output.write(scaled(fields, scale) + "\n")


def finish_net(lines, total, change):
    # the total of the D_NET line follows the replaced couplings
    header = lines[0][1]
    header[-1] = repr(total + change)
    statistics["signal_total_in"] += total
    statistics["signal_total_out"] += total + change
    write(lines)


with open(arguments.spef) as spef:
    skipping = False
    for line in spef:
        if line.startswith("*D_NET"):
            fields = line.split()
            skipping = fields[1] in fill_names
            if skipping:
                continue
            net_name = fields[1]
            net_total = float(fields[2])
            net_change = 0.0
            net_lines = [("cap", fields)]
            section = None
            continue
        if skipping:
            if line.startswith("*END"):
                skipping = False
            continue
        if net_lines is None:
            # header, name map and ports, without the fill's own names
            fields = line.split()
            if fields and (fields[0] in fill_names or fields[0] in fill_index):
                continue
            write([("text", line)])
            continue
        if line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*"):
            section = None
        if section == "cap" and not line.startswith("*") and line.split():
            fields = line.split()
            if len(fields) == 4:
                ends = [owner(fields[1]) in fill_names, owner(fields[2]) in fill_names]
                value = float(fields[3])
                if ends[0] and ends[1]:
                    fail(f"net {net_name} lists a coupling between two fill nodes: {line.strip()}")
                if ends[0] or ends[1]:
                    fill_net = owner(fields[1] if ends[0] else fields[2])
                    node = fields[2] if ends[0] else fields[1]
                    grounded = value * (1.0 - value / fill_total[fill_net])
                    signal_side[fill_net, node] = signal_side.get((fill_net, node), 0) + 1
                    statistics["coupling_to_fill"] += value
                    statistics["grounded"] += grounded
                    statistics["couplings_to_fill"] += 1
                    net_change += grounded - value
                    net_lines.append(("cap", [fields[0], node, repr(grounded)]))
                    continue
                statistics["signal_coupling"] += value
            net_lines.append(("cap", fields))
            continue
        net_lines.append(("text", line))
        if line.startswith("*END"):
            finish_net(net_lines, net_total, net_change)
            net_lines = None
if net_lines is not None:
    fail(f"{arguments.spef} ends inside a net")
for _, output in outputs:
    output.close()

# every coupling that a fill net lists must stand in the signal net's own list as well, or its share is lost
if fill_side != signal_side:
    missing = sum(1 for key in fill_side if fill_side[key] != signal_side.get(key, 0))
    fail(f"{missing} couplings between fill and signal nodes are not listed on both sides")

print(f"floating fill: {len(fill_total)} fill nets, {statistics['couplings_to_fill']} couplings to signal nodes, "
      f"{fill_pairs // 2} between fill pieces dropped")
print(f"floating fill: coupling to fill {statistics['coupling_to_fill']:.4f} pF, grounded share "
      f"{statistics['grounded']:.4f} pF, signal-signal coupling {statistics['signal_coupling']:.4f} pF kept, "
      f"signal nets {statistics['signal_total_in']:.3f} -> {statistics['signal_total_out']:.3f} pF")
