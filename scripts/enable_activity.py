#!/usr/bin/env python3
import argparse
import collections
import re
import sys

FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
CLOCK_GATE = "sg13g2_slgcp_1"
SPARE_FLOP = r"spare_\d+_\d+_flop$"

# The cone of a register's D pin is cut after this many logic levels (buffers and inverters are free) and
# at this many inputs, so that its truth table stays small.
CONE_LEVELS = 4
CONE_INPUTS = 18

# Stage valids of the registers that load on every edge, read from the vote bank and the lanes. older_word
# has no valid of its own: it is last_word one edge later, so last_valid stands for it.
LEVER_TWO = [
    (r"u_(center|axis)\.g_bank\[\d+\]\.u_bank\.", [
        ("read_take", "read_valid"), ("read_addr", "read_valid"), ("read_increment", "read_valid"),
        ("add_take", "add_valid"), ("add_addr", "add_valid"), ("add_increment", "add_valid"),
        ("forward_last", "add_valid"), ("forward_older", "add_valid"), ("read_word", "add_valid"),
        ("last_addr", "last_valid"), ("last_word", "last_valid"), ("older_word", "last_valid"),
    ]),
    (r"u_center\.u_lanes\.", [
        ("data_row", "data_valid"), ("data_column", "data_valid"), ("data_half", "data_valid"),
        ("vote_row", "vote_valid"), ("vote_column", "vote_valid"),
    ]),
]
# a lane's vote registers are packed, so each lane's bits follow its own valid
LANE_VALIDS = {"vote_valid": 6}
# registers that memory test reads, so an added enable must also hold bist_en
MEMORY_TEST_READS = r"\.(read_word|read_data)\["
# the skid registers at both ports, which sign-off holds near the mean clock arrival
PORT_REGISTERS = [r"u_center\.u_skid\.", r"u_axis\.u_output\.(cand|spare)_"]


def fail(message):
    sys.exit(f"FAIL: {message}")


def read_text(path, what):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"no {what}: {error}")


# Liberty

def liberty_tree(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
        while position < len(tokens):
            name = tokens[position]
            if name == "}":
                position += 1
                return node
            following = tokens[position + 1] if position + 1 < len(tokens) else None
            if following == ":":
                node["attrs"][name] = tokens[position + 2].strip('"')
                position += 3
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif following == "(":
                close = tokens.index(")", position)
                values = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    node["attrs"].setdefault(name, values)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                fail(f"{path}: Liberty statement not understood near '{name}'")
        return node

    top = group("file", [])
    libraries = [node for node in top["groups"] if node["kind"] == "library"]
    if not libraries:
        fail(f"{path} holds no library")
    return libraries[0]


def table_value(table, slew, load):
    values = [[float(value) for value in row.split(",")] for row in table["attrs"]["values"]]
    if "index_1" not in table["attrs"]:
        return values[0][0]
    first = [float(value) for value in table["attrs"]["index_1"][0].split(",")]
    second = [float(value) for value in table["attrs"].get("index_2", ["0"])[0].split(",")]

    def between(axis, point):
        for index in range(len(axis) - 1):
            if point <= axis[index + 1] or index == len(axis) - 2:
                return index, (point - axis[index]) / (axis[index + 1] - axis[index])
        return 0, 0.0

    row, row_weight = between(first, slew)
    if len(values) == 1:
        line = values[0]
        return line[row] + row_weight * (line[row + 1] - line[row])
    column, column_weight = between(second, load)
    low = values[row][column] + column_weight * (values[row][column + 1] - values[row][column])
    high = values[row + 1][column] + column_weight * (values[row + 1][column + 1] - values[row + 1][column])
    return low + row_weight * (high - low)


def internal_uw(pin, density, probabilities, slew, load, related=None):
    # The timer's rule: each internal_power group gives the mean of its rise and fall energy, weighted by
    # the probability of its condition (pins taken as independent), times the pin's toggle rate.
    total = 0.0
    for power in pin["groups"]:
        if power["kind"] != "internal_power":
            continue
        if related is not None and power["attrs"].get("related_pin") != related:
            continue
        energies = [table_value(table, slew, load) for table in power["groups"]
                    if table["kind"] in ("rise_power", "fall_power")]
        if not energies:
            continue
        when = power["attrs"].get("when")
        total += sum(energies) / len(energies) * (1.0 if when is None else condition(when, probabilities))
    return total * density * 1e-6


def condition(expression, probabilities):
    function, names = compile_function(expression, "condition")
    size = 1 << len(names)
    mask = (1 << size) - 1
    values = {}
    for index, name in enumerate(names):
        values[name] = sum(1 << row for row in range(size) if row >> index & 1)
    result = function(values, mask)
    total = 0.0
    for row in range(size):
        if result >> row & 1:
            weight = 1.0
            for index, name in enumerate(names):
                if name not in probabilities:
                    fail(f"no probability for pin {name} of condition {expression}")
                weight *= probabilities[name] if row >> index & 1 else 1 - probabilities[name]
            total += weight
    return total


def compile_function(expression, cell):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        parts = [exclusive()]
        while peek() in ("+", "|"):
            take()
            parts.append(exclusive())
        return parts[0] if len(parts) == 1 else "(" + " | ".join(parts) + ")"

    def exclusive():
        parts = [both()]
        while peek() == "^":
            take()
            parts.append(both())
        return parts[0] if len(parts) == 1 else "(" + " ^ ".join(parts) + ")"

    def both():
        parts = [unary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            parts.append(unary())
        return parts[0] if len(parts) == 1 else "(" + " & ".join(parts) + ")"

    def unary():
        if peek() == "!":
            take()
            return f"(~{unary()} & m)"
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                fail(f"function of {cell} not understood: {expression}")
        elif token == "0":
            inner = "0"
        elif token == "1":
            inner = "m"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            inner = f"v[{token!r}]"
        else:
            fail(f"function of {cell} not understood: {expression}")
        while peek() == "'":
            take()
            inner = f"(~{inner} & m)"
        return inner

    source = either()
    if position != len(tokens):
        fail(f"function of {cell} not understood: {expression}")
    inputs = sorted(set(re.findall(r"v\['(\w+)'\]", source)))
    return eval(f"lambda v, m: {source}"), inputs


def read_liberty(path):
    library = liberty_tree(read_text(path, "Liberty"), path)
    cells = {}
    for cell in library["groups"]:
        if cell["kind"] != "cell":
            continue
        name = cell["args"][0]
        pins = {}
        for pin in cell["groups"]:
            if pin["kind"] == "pin":
                pins[pin["args"][0]] = pin
        sequential = any(group["kind"] in ("ff", "latch", "statetable", "ff_bank", "latch_bank")
                         for group in cell["groups"])
        outputs = {}
        for pin_name, pin in pins.items():
            if pin["attrs"].get("direction") == "output" and "function" in pin["attrs"] and not sequential:
                outputs[pin_name] = compile_function(pin["attrs"]["function"], name)
        cells[name] = {"pins": pins, "sequential": sequential, "outputs": outputs,
                       "directions": {pin_name: pin["attrs"].get("direction") for pin_name, pin in pins.items()}}
    for needed in FLOPS[:1] + (CLOCK_GATE,):
        if needed not in cells:
            fail(f"{path} has no cell {needed}")
    voltage = float(library["attrs"].get("nom_voltage", "nan"))
    if voltage != voltage:
        fail(f"{path} gives no nominal voltage")
    return cells, voltage


# layout

def plain(name):
    return name.replace("\\", "").replace("/", ".")


def read_def(path):
    components = {}
    nets = {}
    section = None
    net = None
    connecting = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            stripped = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|NETS) \d+ ;$", stripped)
                if match:
                    section = match.group(1)
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+)( |$)", stripped)
                if not match:
                    if stripped.startswith("+") or stripped.endswith(";"):
                        continue
                    fail(f"{path}:{number}: component line not understood")
                components[plain(match.group(1))] = match.group(2)
                continue
            if stripped.startswith("- "):
                fields = stripped.split(None, 2)
                if len(fields) < 2:
                    fail(f"{path}:{number}: net line not understood")
                net = plain(fields[1])
                nets[net] = []
                connecting = True
                stripped = fields[2] if len(fields) > 2 else ""
            if not connecting:
                continue
            body = stripped.split("+", 1)[0]
            if "+" in stripped or stripped.endswith(";"):
                connecting = False
                body = body.rstrip(";")
            for part in re.findall(r"\(([^()]*)\)", body):
                pieces = part.split()
                if len(pieces) != 2:
                    fail(f"{path}:{number}: connection '({part})' not understood")
                if pieces[0] == "PIN":
                    nets[net].append(("PIN", plain(pieces[1])))
                elif pieces[0] != "*":
                    nets[net].append((plain(pieces[0]), pieces[1]))
            if re.sub(r"\([^()]*\)", "", body).strip():
                fail(f"{path}:{number}: net line not understood")
    if not components or not nets:
        fail(f"{path} has no components or no nets")
    return components, nets


def read_activity(path):
    activity = {}
    lines = read_text(path, "activity file").splitlines()
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = re.match(r'set "?::so::activity\((.+)\)"? \{(\S+) (\S+)\}$', line)
        if match:
            try:
                activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: activity line not understood")
            continue
        # the file ends with the loop that applies these figures to the pins
        rest = "\n".join(lines[number - 1:])
        if line.startswith("foreach ") and "::so::activity(" not in rest.replace("::so::activity($name)", "") \
                and rest.count("{") == rest.count("}"):
            break
        fail(f"{path}:{number}: activity line not understood: {line[:80]}")
    if "clk" not in activity:
        fail(f"{path} gives no activity for clk")
    return activity


def read_instances(path):
    power = {}
    lines = read_text(path, "instance table").splitlines()
    if not lines or lines[0].split("\t")[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
        fail(f"{path}: header not understood")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: line not understood")
    if not power:
        fail(f"{path} holds no instance")
    return power


# netlist

class Netlist:
    def __init__(self, components, nets, cells):
        self.cells = cells
        self.components = components
        self.nets = nets
        self.driver = {}
        self.pin_net = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                self.pin_net[(instance, pin)] = net
                cell = cells.get(components.get(instance))
                if cell and cell["directions"].get(pin) == "output":
                    self.driver[net] = (instance, pin)
            if net not in self.driver:
                ports = [pin for instance, pin in connections if instance == "PIN"]
                if ports:
                    self.driver[net] = ("PIN", ports[0])

    def cell_of(self, instance):
        return self.cells.get(self.components.get(instance))

    def gate(self, net):
        found = self.driver.get(net)
        if not found or found[0] == "PIN":
            return None
        instance, pin = found
        cell = self.cell_of(instance)
        if cell is None or cell["sequential"] or pin not in cell["outputs"]:
            return None
        function, inputs = cell["outputs"][pin]
        return instance, function, inputs

    def through_buffers(self, net):
        # the net a chain of buffers and inverters starts from, and whether it inverts
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            gate = self.gate(net)
            if not gate or len(gate[2]) != 1:
                break
            instance, function, inputs = gate
            value = function({inputs[0]: 0b10}, 0b11)
            if value not in (0b10, 0b01):
                break
            inverted ^= value == 0b01
            net = self.pin_net.get((instance, inputs[0]))
            if net is None:
                break
        return net, inverted

    def signature(self, net, depth):
        net, inverted = self.through_buffers(net)
        gate = self.gate(net)
        if depth == 0 or not gate:
            return inverted, net
        instance, function, inputs = gate
        pins = self.cell_of(instance)["pins"]
        shape = next(pin["attrs"]["function"] for pin in pins.values() if pin["attrs"].get("function")
                     and pin["attrs"].get("direction") == "output")
        return inverted, shape, tuple(self.signature(self.pin_net.get((instance, pin)), depth - 1)
                                      for pin in inputs)

    def pin_activity(self, net, activity):
        found = self.driver.get(net)
        if not found:
            return None
        if found[0] == "PIN":
            return activity.get(found[1])
        return activity.get(f"{found[0]}.{found[1]}")


def hold_enable(netlist, flop):
    # the net whose value decides whether the register keeps its Q, and the value that makes it load
    q_net = netlist.pin_net.get((flop, "Q"))
    d_net = netlist.pin_net.get((flop, "D"))
    if q_net is None or d_net is None:
        return None, "unconnected"
    for levels in range(1, CONE_LEVELS + 1):
        leaves = []
        nodes = []
        state = {}

        def expand(net, level):
            if net in state:
                return
            if net == q_net:
                state[net] = "leaf"
                leaves.insert(0, net)
                return
            gate = netlist.gate(net)
            if gate is None or not gate[2]:
                if gate is not None:
                    state[net] = "gate"
                    nodes.append((net, gate))
                    return
                state[net] = "leaf"
                leaves.append(net)
                return
            cost = 0 if len(gate[2]) == 1 else 1
            if level + cost > levels:
                state[net] = "leaf"
                leaves.append(net)
                return
            state[net] = "gate"
            for pin in gate[2]:
                source = netlist.pin_net.get((gate[0], pin))
                if source is None:
                    state[net] = "leaf"
                    leaves.append(net)
                    return
                expand(source, level + cost)
            nodes.append((net, gate))

        expand(d_net, 0)
        if q_net not in leaves:
            continue
        if len(leaves) > CONE_INPUTS:
            return None, "cone too wide"
        size = 1 << len(leaves)
        mask = (1 << size) - 1
        values = {}
        for index, net in enumerate(leaves):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            repeat = pattern
            width = 2 * block
            while width < size:
                repeat |= repeat << width
                width *= 2
            values[net] = repeat & mask
        for net, (instance, function, inputs) in nodes:
            values[net] = function({pin: values[netlist.pin_net[(instance, pin)]] for pin in inputs}, mask)
        even = values[q_net] ^ mask
        same = ~(values[d_net] ^ values[q_net]) & mask
        hold = same & (same >> 1) & even
        if hold == 0:
            continue
        candidates = []
        for net, value in values.items():
            if net == q_net or (value & even) != ((value >> 1) & even):
                continue
            if value & even == hold:
                candidates.append((net, 0))
            elif (~value & even) == hold:
                candidates.append((net, 1))
        if candidates:
            # a leaf lies farthest from the flop, so it is likeliest to be shared with other bits
            candidates.sort(key=lambda item: (state[item[0]] != "leaf", item[0]))
            return candidates[0], None
    return None, "no single enable net"


def base_name(flop):
    name = flop.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "[]", name)


def rtl_group(flop):
    return re.sub(r"(\[\])+$", "", base_name(flop))


def unit_of(group):
    return group.rsplit(".", 1)[0] if "." in group else "(top)"


def clock_sinks(netlist, net, seen=None):
    # registers behind a clock net, through the buffers and inverters of its tree
    seen = seen if seen is not None else set()
    sinks = []
    if net in seen:
        return sinks
    seen.add(net)
    for instance, pin in netlist.nets.get(net, []):
        if instance == "PIN":
            continue
        cell = netlist.cell_of(instance)
        if cell is None:
            continue
        name = netlist.components[instance]
        if name in FLOPS and pin == "CLK":
            sinks.append(instance)
        elif name == CLOCK_GATE and pin == "CLK":
            sinks.append(instance)
        elif not cell["sequential"] and len(cell["outputs"]) == 1:
            output = next(iter(cell["outputs"]))
            if len(cell["outputs"][output][1]) == 1:
                sinks.extend(clock_sinks(netlist, netlist.pin_net.get((instance, output)), seen))
    return sinks


def entry_row():
    return {"bits": 0, "enables": set(), "load": 0.0, "clock": 0.0, "pin_uw": 0.0, "data_uw": 0.0,
            "saving": 0.0, "widths": []}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--clock-slew", type=float, default=0.1)
    parser.add_argument("--min-width", type=int, default=8)
    parser.add_argument("--max-width", type=int, default=64)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells, voltage = read_liberty(args.liberty)
    activity = read_activity(args.activity)
    power = read_instances(args.instances)
    components, nets = read_def(args.layout)
    netlist = Netlist(components, nets, cells)

    clock_rate = activity["clk"][0]
    frequency = clock_rate / 2
    flop_pins = cells[FLOPS[0]]["pins"]
    gate_pins = cells[CLOCK_GATE]["pins"]

    def pin(instance, name):
        found = activity.get(f"{instance}.{name}")
        if found is None:
            fail(f"{args.activity} gives no activity for {instance}.{name}")
        return found

    def clock_share(instance):
        return pin(instance, "CLK")[0] / clock_rate

    def clock_pin_uw(flop):
        states = {name: pin(flop, name)[1] for name in ("D", "Q", "SCD", "SCE", "RESET_B")}
        return internal_uw(flop_pins["CLK"], pin(flop, "CLK")[0], states, args.clock_slew, 0)

    flops = sorted(name for name, cell in components.items() if cell in FLOPS)
    missing = [flop for flop in flops if flop not in power]
    if missing:
        fail(f"{args.instances} lacks {len(missing)} registers, {missing[0]} first")
    clock_pin = {flop: clock_pin_uw(flop) for flop in flops}

    # the clock-pin model against registers whose D never moves
    quiet = [flop for flop in flops if pin(flop, "D")[0] < 1e-4 * clock_rate and clock_share(flop) > 0.999]
    if not quiet:
        fail("no register with a quiet D and a running clock to hold the clock-pin model to")
    measured = sum(power[flop][1] for flop in quiet) * 1e6 / len(quiet)
    modelled = sum(clock_pin[flop] for flop in quiet) / len(quiet)
    if abs(measured - modelled) > 0.1 * modelled:
        fail(f"the clock-pin model gives {modelled:.3f} uW for the {len(quiet)} registers with a quiet D, "
             f"the instance table {measured:.3f} uW")
    spares = [flop for flop in quiet if re.match(SPARE_FLOP, flop)]
    spare_uw = sum(power[flop][1] for flop in spares) * 1e6 / len(spares) if spares else float("nan")

    # switching of the tree's last nets, for one register clock pin
    leaf_power = 0.0
    leaf_sinks = 0
    for net, connections in nets.items():
        driver = netlist.driver.get(net)
        if not driver or driver[0] == "PIN" or not driver[0].startswith("clkbuf"):
            continue
        sinks = [instance for instance, name in connections if name == "CLK" and components.get(instance) in FLOPS]
        if sinks and len(sinks) == len(connections) - 1 and driver[0] in power \
                and activity.get(f"{driver[0]}.{driver[1]}", (0, 0))[0] > 0.999 * clock_rate:
            leaf_power += power[driver[0]][2]
            leaf_sinks += len(sinks)
    if not leaf_sinks:
        fail("no tree net that drives registers alone, so the leaf load can't be taken from the layout")
    leaf_uw = leaf_power / leaf_sinks * 1e6
    leaf_pf = leaf_uw * 1e-6 / (voltage ** 2 * frequency) * 1e12
    flop_pin_pf = float(flop_pins["CLK"]["attrs"]["capacitance"])
    gate_pin_pf = float(gate_pins["CLK"]["attrs"]["capacitance"])
    gate_idle_uw = internal_uw(gate_pins["CLK"], clock_rate, {}, args.clock_slew, 0)

    def gate_cost_uw(bits, upstream, share, enable_toggles):
        states = {"CLK": 0.5, "GATE": share, "SCE": 0.0}
        load = min(bits * leaf_pf, 0.3)
        return internal_uw(gate_pins["CLK"], clock_rate * upstream, states, args.clock_slew, 0) \
            + internal_uw(gate_pins["GCLK"], clock_rate * share, states, args.clock_slew, load, "CLK") \
            + internal_uw(gate_pins["GATE"], enable_toggles, states, args.clock_slew, 0) \
            + leaf_uw * gate_pin_pf / flop_pin_pf * upstream

    def gated(members, load, enable_toggles):
        # saving of the gates in front of these registers, net of the gates, with a group wider than the
        # widest gate split between copies of its gate
        upstream = sum(clock_share(flop) for flop in members) / len(members)
        if upstream <= 0:
            return upstream, 0.0, 0.0
        share = min(load, upstream)
        gross = sum((clock_pin[flop] + leaf_uw * clock_share(flop)) * (1 - share / upstream) for flop in members)
        copies = -(-len(members) // args.max_width)
        return upstream, share, gross - copies * gate_cost_uw(len(members) / copies, upstream, share, enable_toggles)

    # enable of every register that synthesis saw with one
    enabled = [flop for flop in flops if "$_DFFE_" in flop]
    enables = {}
    reasons = collections.Counter()
    unresolved = collections.defaultdict(list)
    for flop in enabled:
        found, reason = hold_enable(netlist, flop)
        if found is None:
            reasons[reason] += 1
            unresolved[rtl_group(flop)].append(flop)
            continue
        net, load_value = found
        root, inverted = netlist.through_buffers(net)
        load_value ^= inverted
        key = (load_value, netlist.signature(root, 2))
        entry = enables.setdefault(key, {"net": root, "load_value": load_value, "flops": []})
        entry["flops"].append(flop)
    resolved = len(enabled) - sum(len(members) for members in unresolved.values())
    if enabled and resolved / len(enabled) < 0.9:
        fail(f"only {resolved} of {len(enabled)} enables resolved ({dict(reasons)})")

    rows = collections.defaultdict(entry_row)
    for number, entry in enumerate(enables.values()):
        probability = netlist.pin_activity(entry["net"], activity)
        if probability is None:
            fail(f"{args.activity} gives no activity for the driver of net {entry['net']}")
        load = probability[1] if entry["load_value"] else 1 - probability[1]
        upstream, share, saving = gated(entry["flops"], load, probability[0])
        bits = len(entry["flops"])
        entry.update(load=load, upstream=upstream, share=share, saving=saving)
        for flop in entry["flops"]:
            row = rows[rtl_group(flop)]
            row["bits"] += 1
            row["enables"].add(number)
            row["load"] += load
            row["clock"] += clock_share(flop)
            row["pin_uw"] += clock_pin[flop]
            row["data_uw"] += power[flop][1] * 1e6 - clock_pin[flop]
            row["saving"] += saving / bits
            row["widths"].append(bits)

    # A register can't change more often than its enable loads it, so a wrong net or polarity shows here.
    changes = [flop for entry in enables.values() for flop in entry["flops"]
               if pin(flop, "Q")[0] / frequency > entry["load"] + 0.005]
    if changes:
        fail(f"{len(changes)} registers change more often than their enable loads, {changes[0]} first")

    def port(group):
        return any(re.match(pattern, group) for pattern in PORT_REGISTERS)

    for entry in enables.values():
        if any(port(rtl_group(flop)) for flop in entry["flops"]):
            entry["decision"] = "port"
        elif entry["upstream"] <= 0:
            entry["decision"] = "clock off"
        elif entry["share"] >= 0.5 * entry["upstream"] or entry["saving"] <= 0:
            entry["decision"] = "loads"
        elif len(entry["flops"]) < args.min_width:
            entry["decision"] = "narrow"
        else:
            entry["decision"] = "gate"
        for flop in entry["flops"]:
            rows[rtl_group(flop)].setdefault("decisions", collections.Counter())[entry["decision"]] += 1

    lines = []
    out = lines.append
    out("Enable activity of the registers on the workload, from the final layout")
    out("Generated by scripts/enable_activity.py (make enable-activity).")
    out("")
    out(f"layout        {args.layout}")
    out(f"activity      {args.activity}")
    out(f"instances     {args.instances}")
    out(f"liberty       {args.liberty}")
    out(f"clock         {frequency / 1e6:.2f} MHz, {voltage:g} V, clock slew taken as {args.clock_slew} ns")
    out("")
    out(f"registers                   {len(flops)}")
    out(f"with an enable ($_DFFE_)    {len(enabled)}")
    out(f"enable resolved             {resolved} ({100 * resolved / max(len(enabled), 1):.1f}%)")
    for reason, count in sorted(reasons.items()):
        out(f"  not resolved, {reason:24s}{count}")
    out(f"distinct enables            {len(enables)}")
    out(f"checked: no resolved register changes more often than its enable loads (0.5% margin)")
    out("")
    out(f"clock pin, quiet D          {measured:.3f} uW in the instance table, {modelled:.3f} uW modelled "
        f"({len(quiet)} registers at the full clock); spare registers {spare_uw:.3f} uW")
    out(f"tree's last net, a pin      {leaf_uw:.3f} uW switching, {leaf_pf * 1e3:.2f} fF with its wire "
        f"({leaf_sinks} pins on nets that drive registers alone)")
    out(f"clock gate, closed          {gate_idle_uw:.3f} uW at its clock pin ({CLOCK_GATE})")
    out("")
    out("saving = sum over the registers of (clock pin + last net) x (1 - gated share / clock share)")
    out("         - gate (clock pin at the clock share, output and enable pin at the gated share, its pin on the tree)")
    out("gated share = the enable's load share, at most the clock share")
    out(f"A group wider than {args.max_width} registers is split between copies of its gate. An enable is gated when it")
    out(f"has {args.min_width} registers or more, loads in less than half the cycles its clock runs and saves more than its")
    out("gates cost. Otherwise it is marked: port (a skid register at a port), clock off (behind a gate of the RTL")
    out("that stays off on the workload), loads, or narrow.")
    out("")

    out("Register groups with an enable, by saving")
    out(f"{'group':50s} {'bits':>5s} {'en':>4s} {'load %':>7s} {'clock %':>7s} {'pins uW':>8s} "
        f"{'data uW':>8s} {'saving uW':>9s} {'width':>5s}  decision")
    for group, row in sorted(rows.items(), key=lambda item: -item[1]["saving"]):
        widths = sorted(set(row["widths"]))
        width = f"{widths[0]}" if len(widths) == 1 else f"{widths[0]}-{widths[-1]}"
        decision = ", ".join(name for name, _ in row["decisions"].most_common())
        out(f"{group:50s} {row['bits']:5d} {len(row['enables']):4d} {100 * row['load'] / row['bits']:7.1f} "
            f"{100 * row['clock'] / row['bits']:7.1f} {row['pin_uw']:8.1f} {row['data_uw']:8.1f} "
            f"{row['saving']:9.1f} {width:>5s}  {decision}")
    total_saving = sum(row["saving"] for row in rows.values())
    out(f"{'total':50s} {resolved:5d} {len(enables):4d} {'':7s} {'':7s} "
        f"{sum(row['pin_uw'] for row in rows.values()):8.1f} {sum(row['data_uw'] for row in rows.values()):8.1f} "
        f"{total_saving:9.1f}")
    out("")

    out("Registers whose enable was not resolved (load share at least the share of cycles Q changes)")
    out(f"{'group':50s} {'bits':>5s} {'Q moves %':>9s} {'clock %':>7s} {'pins uW':>8s}")
    for group, members in sorted(unresolved.items(), key=lambda item: -len(item[1])):
        moves = sum(pin(flop, "Q")[0] / clock_rate for flop in members) / len(members)
        clock = sum(clock_share(flop) for flop in members) / len(members)
        out(f"{group:50s} {len(members):5d} {100 * moves:9.1f} {100 * clock:7.1f} "
            f"{sum(clock_pin[flop] for flop in members):8.1f}{' p' if port(group) else ''}")
    out("")

    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for group, row in rows.items():
        unit = units[unit_of(group)]
        for index, key in enumerate(("bits", "load", "clock", "pin_uw", "saving")):
            unit[index] += row[key]
    out("Rolled up by unit, by saving")
    out(f"{'unit':50s} {'bits':>5s} {'load %':>7s} {'clock %':>7s} {'pins uW':>8s} {'saving uW':>9s}")
    for unit, (bits, load, clock, pins, saving) in sorted(units.items(), key=lambda item: -item[1][4]):
        out(f"{unit:50s} {bits:5d} {100 * load / bits:7.1f} {100 * clock / bits:7.1f} {pins:8.1f} {saving:9.1f}")
    out("")

    out("Gates by minimum width (ports, clock off and loads left out)")
    out(f"{'width':>5s} {'enables':>7s} {'gates':>6s} {'gated bits':>10s} {'bits left':>9s} {'saving uW':>9s}")
    kept = [entry for entry in enables.values() if entry["decision"] in ("gate", "narrow")]
    for width in sorted({1, 2, 4, 8, 16, 32, args.min_width}):
        chosen = [entry for entry in kept if len(entry["flops"]) >= width]
        bits = sum(len(entry["flops"]) for entry in chosen)
        gates = sum(-(-len(entry["flops"]) // args.max_width) for entry in chosen)
        out(f"{width:5d} {len(chosen):7d} {gates:6d} {bits:10d} {resolved - bits:9d} "
            f"{sum(entry['saving'] for entry in chosen):9.1f}")
    out("")

    out("Enables, by saving")
    out(f"{'enable net':36s} {'load':>4s} {'bits':>5s} {'load %':>7s} {'clock %':>7s} {'saving uW':>9s} "
        f"{'decision':>9s}  groups")
    for entry in sorted(enables.values(), key=lambda item: -item["saving"]):
        groups = collections.Counter(rtl_group(flop) for flop in entry["flops"])
        names = ", ".join(f"{group} {count}" for group, count in groups.most_common(3))
        if len(groups) > 3:
            names += f", {len(groups) - 3} more"
        out(f"{entry['net'][:36]:36s} {'high' if entry['load_value'] else 'low':>4s} {len(entry['flops']):5d} "
            f"{100 * entry['load']:7.1f} {100 * entry['upstream']:7.1f} {entry['saving']:9.1f} "
            f"{entry['decision']:>9s}  {names}")
    out("")

    # the RTL's own clock gates
    out("Clock gates of the RTL")
    out(f"{'gate':45s} {'clock %':>7s} {'registers':>9s}  groups")
    for instance in sorted(name for name, cell in components.items() if cell == CLOCK_GATE):
        output = netlist.pin_net.get((instance, "GCLK"))
        if output is None:
            fail(f"{instance} drives no gated clock")
        sinks = clock_sinks(netlist, output)
        groups = collections.Counter(rtl_group(sink) for sink in sinks)
        names = ", ".join(f"{group} {count}" for group, count in groups.most_common(4))
        if len(groups) > 4:
            names += f", {len(groups) - 4} more"
        out(f"{instance:45s} {100 * pin(instance, 'GCLK')[0] / clock_rate:7.1f} {len(sinks):9d}  {names}")
    out("")

    # registers that lever 2 would give an enable, one gate for each stage valid
    stages = collections.defaultdict(list)
    for flop in flops:
        for scope, registers in LEVER_TWO:
            prefix = re.match(scope, flop)
            if not prefix:
                continue
            for register, valid in registers:
                index = re.match(re.escape(register) + r"(?:\[(\d+)\])?\$", flop[prefix.end():])
                if not index:
                    continue
                valid_name = prefix.group(0) + valid
                if valid in LANE_VALIDS:
                    valid_name += f"[{int(index.group(1) or 0) // LANE_VALIDS[valid]}]"
                valid_flop = next((name for name in flops if name.startswith(valid_name + "$")), None)
                if valid_flop is None:
                    fail(f"no valid register {valid_name} for {flop}")
                stages[valid_flop].append(flop)
    if not stages:
        fail("no register of the vote banks or the lanes found")
    candidates = collections.defaultdict(entry_row)
    load_of = {flop: entry["load"] for entry in enables.values() for flop in entry["flops"]}
    for valid_flop, members in stages.items():
        toggles, share = pin(valid_flop, "Q")
        upstream, _, saving = gated(members, share, toggles)
        for flop in members:
            row = candidates[rtl_group(flop)]
            row["bits"] += 1
            row["enables"].add(re.sub(r"\[\d+\]", "[*]", rtl_group(valid_flop)))
            row["load"] += load_of.get(flop, 1.0)
            row["clock"] += share
            row["pin_uw"] += clock_pin[flop]
            row["saving"] += saving / len(members)
            row["widths"].append("$_DFFE_" in flop)
    out("Registers that load on every edge or nearly so, with their stage's valid")
    out(f"{'group':50s} {'bits':>5s} {'enable':>6s} {'load %':>7s} {'valid %':>7s} {'pins uW':>8s} "
        f"{'saving uW':>9s}  valid")
    lever_total = 0.0
    for group, row in sorted(candidates.items(), key=lambda item: -item[1]["saving"]):
        lever_total += row["saving"]
        note = ", memory test reads it" if re.search(MEMORY_TEST_READS, group + "[") else ""
        out(f"{group:50s} {row['bits']:5d} {'yes' if any(row['widths']) else 'no':>6s} "
            f"{100 * row['load'] / row['bits']:7.1f} {100 * row['clock'] / row['bits']:7.1f} {row['pin_uw']:8.1f} "
            f"{row['saving']:9.1f}  {', '.join(sorted(row['enables']))}{note}")
    out(f"{'total':50s} {sum(row['bits'] for row in candidates.values()):5d} {'':6s} {'':7s} {'':7s} "
        f"{sum(row['pin_uw'] for row in candidates.values()):8.1f} {lever_total:9.1f}")
    out("")
    out("Enables by decision")
    out(f"{'decision':10s} {'enables':>7s} {'bits':>5s} {'saving uW':>9s}")
    for decision in ("gate", "narrow", "loads", "port", "clock off"):
        members = [entry for entry in enables.values() if entry["decision"] == decision]
        out(f"{decision:10s} {len(members):7d} {sum(len(entry['flops']) for entry in members):5d} "
            f"{sum(entry['saving'] for entry in members):9.1f}")
    out("")
    chosen = [entry for entry in enables.values() if entry["decision"] == "gate"]
    chosen_saving = sum(entry["saving"] for entry in chosen)
    out(f"estimated saving, every resolved enable                  {total_saving / 1e3:6.2f} mW")
    out(f"estimated saving, enables marked gate ({len(chosen)} enables, "
        f"{sum(-(-len(entry['flops']) // args.max_width) for entry in chosen)} gates)  {chosen_saving / 1e3:6.2f} mW")
    out(f"estimated saving, stage valids of the registers above    {lever_total / 1e3:6.2f} mW")

    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"enable activity: {resolved} of {len(enabled)} registers' enables resolved, {len(enables)} distinct; "
          f"{len(chosen)} enables to gate, estimated saving {chosen_saving / 1e3:.2f} mW; written to {args.output}")


if __name__ == "__main__":
    main()
