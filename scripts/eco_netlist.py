"""Flat gate netlists with the cells' Liberty functions, evaluated on random register values."""

import random
import re
from collections import defaultdict
from pathlib import Path

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
PIN = re.compile(r"\.(\w+)\(\s*(" + IDENTIFIER + r")?\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    """A register's RTL name: its instance name without the mapping suffix."""
    return plain(instance).split("$", 1)[0]


def read_liberty(paths):
    """Pin directions and output functions of every cell, with the sequential cells marked."""
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name, start = match[1], match.end()
            depth, index = 1, start
            while depth and index < len(text):
                character = text[index]
                depth += character == "{"
                depth -= character == "}"
                index += 1
            body = text[start:index]
            pins, functions = {}, {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                chunk = chunk[:re.search(r"\n\s*(pin|bus)\s*\(|$", chunk).start()]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                pins[pin[1]] = direction[1] if direction else "input"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                if function and pins[pin[1]] == "output":
                    functions[pin[1]] = function[1]
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body)) \
                or bool(re.search(r"\n\s*(ff|latch)\s*\(", body))
            cells[name] = {"pins": pins, "functions": functions, "sequential": sequential}
    return cells


def python_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZERO", expression))
    return expression


class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.cells = cells
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                rest = words[1]
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                if width:
                    high, low, name = int(width[1]), int(width[2]), width[3].strip()
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{plain(name)}[{bit}]"] = words[0]
                else:
                    self.ports[plain(rest.strip())] = words[0]
                continue
            if words[0] == "wire":
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"unparsed statement: {statement[:120]}")
            master, name = match[1], plain(match[2])
            connections = {pin: plain(net) for pin, net in PIN.findall(match[3]) if net}
            self.instances[name] = (master, connections)
            directions = cells.get(master, {}).get("pins", {})
            for pin, net in connections.items():
                if directions.get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, connections) in self.instances.items():
            cell = cells.get(master)
            if cell and cell["sequential"] and "Q" in connections and "GCLK" not in cell["pins"]:
                self.registers[register_name(name)] = name

    def register_output(self, register):
        return self.instances[self.registers[register]][1]["Q"]

    def evaluate(self, sources, width, seed=1):
        """Values of every net, as integers of width bits. Sources give input ports and register outputs by RTL
        name. Every other register, macro output and input port is random."""
        generator = random.Random(seed)
        ones = (1 << width) - 1
        values = {}
        for port, direction in self.ports.items():
            if direction == "input":
                values[port] = sources[port] if port in sources else generator.getrandbits(width)
        pending = defaultdict(int)
        for register, instance in self.registers.items():
            net = self.instances[instance][1]["Q"]
            values[net] = sources[register] if register in sources else generator.getrandbits(width)
        for name, (master, connections) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                for pin, net in connections.items():
                    if net not in values and (name, pin) == self.driver.get(net, (None, None)):
                        values[net] = generator.getrandbits(width)
                continue
            if cell["sequential"]:
                for pin in cell["functions"]:
                    if pin in connections and connections[pin] not in values:
                        values[connections[pin]] = generator.getrandbits(width)
            elif not cell["functions"]:
                for pin, direction in cell["pins"].items():
                    if direction == "output" and pin in connections:
                        values[connections[pin]] = generator.getrandbits(width)
        # combinational cells in topological order
        compiled = {}
        inputs_of = {}
        for name, (master, connections) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None or cell["sequential"] or not cell["functions"]:
                continue
            inputs = [connections.get(pin) for pin, direction in cell["pins"].items() if direction == "input"
                      and pin in connections]
            inputs_of[name] = inputs
            for net in inputs:
                if net not in values:
                    pending[name] += 1
            for pin, function in cell["functions"].items():
                compiled.setdefault(function, compile(python_function(function), function, "eval"))
        waiting = defaultdict(list)
        ready = []
        for name, inputs in inputs_of.items():
            missing = {net for net in inputs if net not in values}
            pending[name] = len(missing)
            for net in missing:
                waiting[net].append(name)
            if not missing:
                ready.append(name)
        while ready:
            name = ready.pop()
            master, connections = self.instances[name]
            cell = self.cells[master]
            scope = {pin: values.get(net, 0) for pin, net in connections.items()}
            scope["ONES"], scope["ZERO"] = ones, 0
            for pin, function in cell["functions"].items():
                net = connections.get(pin)
                if net is None or net in values:
                    continue
                values[net] = eval(compiled[function], {}, scope) & ones
                for follower in waiting.pop(net, ()):
                    pending[follower] -= 1
                    if pending[follower] == 0:
                        ready.append(follower)
        return values
