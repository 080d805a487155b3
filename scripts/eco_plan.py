#!/usr/bin/env python3
"""Plan of the metal-only saturation-flag change: the frozen nets that the new logic taps, found by their function,
the spare cells that build it, and their clock, reset, scan enable and scan links."""

import argparse
import math
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy

from check_floorplan import read_def, read_lefs, read_settings, trace_chains
from check_spares import KINDS, SPARE, spacer_masters
from eco_netlist import Netlist, read_liberty, register_name

CENTER_PAIRS = 4
AXIS_PAIRS = 2
AXIS_BYTES = 4
PEAK = "u_center.u_peak_finder."
OUTPUT = "u_axis.u_output."
MASTERS = {"nand": "sg13g2_nand2", "nor": "sg13g2_nor2", "inv": "sg13g2_inv", "xor": "sg13g2_xor2",
           "mux": "sg13g2_mux2", "flop": "sg13g2_sdfrbpq"}
PINS = {"nand": ("A", "B"), "nor": ("A", "B"), "inv": ("A",), "xor": ("A", "B"), "mux": ("S", "A0", "A1"),
        "flop": ("D",)}
OUTPUT_PIN = {"nand": "Y", "nor": "Y", "inv": "Y", "xor": "X", "mux": "X", "flop": "Q"}
TIE_LOW = "0"
TIE_HIGH = "1"
SEGMENT = 1024
PROOF_ATTEMPTS = 24
PROVEN_COPIES = 6
REGISTER_PROOF_SECONDS = 600
# cost in um of opening a spare group, or of sharing one with another function
GROUP_PENALTY = 40.0
SHARED_PENALTY = 20.0
# longest new net, as a Manhattan length in um, that one spare drives alone
RELAY_LENGTH = 500.0
MOUTH_TOLERANCE = 50.0
# bytes of one bank farther apart than this, in um, get a vote condition each
CLUSTER_LENGTH = 300.0
# byte adders of two facing banks closer than this, in um along the route, share a register beside both
FACING_LENGTH = 150.0
# a buffer between a tapped copy and its source, as wire in um, and a hold delay cell as buffers
BUFFER_LENGTH = 30.0
HOLD_STAGES = 3
# clearance in um of a detour round the end of a macro
DETOUR_CLEARANCE = 10.0
# longest tap, as a route in um from a new pin to the nearest pin of the frozen net, and the cost in um of a
# spare whose tap would be longer
TAP_LENGTH = 150.0
LONG_TAP_PENALTY = 1000.0


def clean(name):
    return name.replace("\\", "")


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Signatures:
    """Random register and input values, biased three ways, shared by the frozen and the patched netlist."""

    def __init__(self, names, seed):
        generator = random.Random(seed)
        self.width = 3 * SEGMENT
        self.ones = (1 << self.width) - 1
        self.values = {}
        for name in sorted(names):
            uniform = generator.getrandbits(SEGMENT)
            high = generator.getrandbits(SEGMENT) | generator.getrandbits(SEGMENT) | generator.getrandbits(SEGMENT)
            low = generator.getrandbits(SEGMENT) & generator.getrandbits(SEGMENT) & generator.getrandbits(SEGMENT)
            self.values[name] = uniform | high << SEGMENT | low << 2 * SEGMENT


def assign(cost):
    """Least-cost assignment of rows to columns, with no fewer columns than rows."""
    rows, columns = len(cost), len(cost[0])
    row_price, column_price = [0.0] * (rows + 1), [0.0] * (columns + 1)
    owner, way = [0] * (columns + 1), [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = [math.inf] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column] = True
            current, delta, following = owner[column], math.inf, 0
            for other in range(1, columns + 1):
                if not used[other]:
                    reduced = cost[current - 1][other - 1] - row_price[current] - column_price[other]
                    if reduced < least[other]:
                        least[other], way[other] = reduced, column
                    if least[other] < delta:
                        delta, following = least[other], other
            for other in range(columns + 1):
                if used[other]:
                    row_price[owner[other]] += delta
                    column_price[other] -= delta
                else:
                    least[other] -= delta
            column = following
            if owner[column] == 0:
                break
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    return {owner[column] - 1: column - 1 for column in range(1, columns + 1) if owner[column]}


def byte_carries(values, ones, bank, count, increment_bits):
    """Carry out of each byte of a vote bank's add, from its registers as the RTL forms it."""
    last, older = values[bank + "forward_last"], values[bank + "forward_older"]
    carries = []
    for byte in range(count):
        carry = 0
        for bit in range(8):
            index = 8 * byte + bit
            word = (last & values[f"{bank}last_word[{index}]"]) | (~last & older & values[f"{bank}older_word[{index}]"]) \
                | (~last & ~older & values[f"{bank}read_word[{index}]"])
            word &= ones
            increment = values[f"{bank}add_increment[{increment_bits * byte + bit}]"] if bit < increment_bits else 0
            carry = (word & increment) | (word & carry) | (increment & carry)
        carries.append(carry)
    return carries


class Planner:
    def __init__(self, arguments):
        self.settings = read_settings(arguments.settings)
        self.reach = float(self.settings["SPARE_REACH"])
        self.fanout = int(self.settings["DISTRIBUTION_FANOUT"])
        self.chains_wanted = int(self.settings["SCAN_CHAINS"])
        cells = read_liberty(arguments.liberty)
        self.frozen = Netlist(arguments.frozen_netlist, cells)
        self.patched = Netlist(arguments.patched_netlist, cells)
        self.masters = read_lefs(arguments.lef)
        self.spacers = spacer_masters(arguments.lef)
        self.design = read_def(arguments.def_path)
        self.components = {clean(name): component for name, component in self.design["components"].items()}
        self.nets = {clean(name): [(clean(instance), pin) for instance, pin in terminals]
                     for name, terminals in self.design["nets"].items()}
        self.notes = []
        self.work = Path(arguments.plan).parent
        self.macro_boxes = []
        for component in self.components.values():
            master = self.masters[component["master"]]
            if master["block"]:
                width, height = master["size"]
                if component.get("orient", "N") in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = component["x"], component["y"]
                self.macro_boxes.append((x, y, x + width, y + height))

    # places
    def centre(self, instance):
        component = self.components[instance]
        width, height = self.masters[component["master"]]["size"]
        return component["x"] + width / 2, component["y"] + height / 2

    def net_place(self, net):
        driver = self.frozen.driver.get(net)
        if driver and driver[0] in self.components:
            return self.centre(driver[0])
        places = [self.centre(instance) for instance, _ in self.nets.get(net, []) if instance in self.components]
        return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    # functions of the frozen nets
    def signatures(self):
        names = set(self.frozen.registers) | set(self.patched.registers)
        names |= {port for port, direction in self.frozen.ports.items() if direction == "input"}
        random_values = Signatures(names, 7)
        self.ones = random_values.ones
        self.width = random_values.width
        self.values = random_values.values
        for name in ("scan_en", "test_mode"):
            self.values[name] = 0
        self.frozen_values = self.frozen.evaluate(self.values, self.width)
        self.index = defaultdict(list)
        for net, value in self.frozen_values.items():
            self.index[value].append(net)

    def patched_next(self, register, forced):
        values = dict(self.values)
        values.update(forced)
        result = self.patched.evaluate(values, self.width)
        return result[self.patched.instances[self.patched.registers[register]][1]["D"]]

    def support(self, netlist, net, cut=()):
        """Registers and input ports in the combinational cone of a net."""
        found, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if netlist.ports.get(current) == "input":
                found.add(current)
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                continue
            master, connections = netlist.instances[driver[0]]
            cell = netlist.cells.get(master)
            if cell is None or cell["sequential"]:
                found.add(register_name(driver[0]))
                continue
            stack.extend(net for pin, net in connections.items() if cell["pins"].get(pin) == "input")
        return found - set(cut) - {"scan_en", "test_mode"}

    def cell_term(self, netlist, net, driver, prefix):
        master, connections = netlist.instances[driver[0]]
        function = netlist.cells[master]["functions"][driver[1]]
        tokens = re.findall(r"\w+|[!*+^()]", function)
        position = 0

        def expression():
            nonlocal position
            terms = [product()]
            while position < len(tokens) and tokens[position] in "+^":
                operator = "or" if tokens[position] == "+" else "xor"
                position += 1
                terms = [f"({operator} {terms[0]} {product()})"]
            return terms[0]

        def product():
            nonlocal position
            factors = [factor()]
            while position < len(tokens) and tokens[position] == "*":
                position += 1
                factors.append(factor())
            return factors[0] if len(factors) == 1 else f"(and {' '.join(factors)})"

        def factor():
            nonlocal position
            token = tokens[position]
            position += 1
            if token == "!":
                return f"(not {factor()})"
            if token == "(":
                inner = expression()
                position += 1
                return inner
            if token in ("0", "1"):
                return "true" if token == "1" else "false"
            return f"|{prefix} {connections[token]}|"

        return f"(define-fun |{prefix} {net}| () Bool {expression()})"

    def prove(self, candidate, inverted, register, forced):
        """The solver's verdict on a net against the patched netlist's next state of a register under forced values."""
        self.declared = set()
        lines, seen = [], set()
        forced = {name: int(value != 0) for name, value in forced.items()}
        forced.update({"scan_en": 0, "test_mode": 0})
        left = self.cone_solver(self.frozen, candidate, "f", forced, lines, seen)
        data = self.patched.instances[self.patched.registers[register]][1]["D"]
        right = self.cone_solver(self.patched, data, "p", forced, lines, seen)
        if inverted:
            right = f"(not {right})"
        text = "\n".join(lines + [f"(assert (distinct {left} {right}))", "(check-sat)"]) + "\n"
        path = Path(self.work) / "prove.smt2"
        path.write_text(text)
        result = subprocess.run(["z3", "-T:120", str(path)], capture_output=True, text=True)
        return result.stdout.strip()

    def cone_solver(self, netlist, net, prefix, values, lines, seen):
        """Cone definitions in dependency order, written without recursion."""
        done = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if (prefix, current) in done:
                continue
            driver = netlist.driver.get(current)
            cell = netlist.cells.get(netlist.instances[driver[0]][0]) if driver else None
            if netlist.ports.get(current) == "input" or driver is None or cell is None or cell["sequential"] \
                    or not cell["functions"]:
                names = getattr(netlist, "names", {})
                if netlist.ports.get(current) == "input":
                    source = current
                elif driver is None:
                    source = f"open {current}"
                elif cell is not None and cell["sequential"] and driver[1] == "Q":
                    source = names.get(driver[0], register_name(driver[0]))
                else:
                    source = f"{register_name(driver[0])}/{driver[1]}"
                if source in values:
                    term = "true" if values[source] else "false"
                else:
                    term = f"|r {source}|"
                    if term not in self.declared:
                        self.declared.add(term)
                        lines.insert(0, f"(declare-const {term} Bool)")
                lines.append(f"(define-fun |{prefix} {current}| () Bool {term})")
                done.add((prefix, current))
                continue
            master, connections = netlist.instances[driver[0]]
            inputs = [connections[pin] for pin, direction in cell["pins"].items()
                      if direction == "input" and pin in connections]
            if expanded:
                lines.append(self.cell_term(netlist, current, driver, prefix))
                done.add((prefix, current))
            else:
                stack.append((current, True))
                stack.extend((net, False) for net in inputs if (prefix, net) not in done)
        return f"|{prefix} {net}|"

    def find(self, name, signature, support=None, proof=None):
        """Frozen nets equal to a function, in true and in inverted form. Random values seldom reach a rare term,
        so the nets whose cone of registers is nearest the reference's are proved first."""
        true, inverted = self.index.get(signature, []), self.index.get(signature ^ self.ones, [])
        true = [net for net in true if net in self.nets]
        inverted = [net for net in inverted if net in self.nets]
        # Without a proof, a net counts only if its cone holds exactly the signal's registers: random values
        # matched the inverted flush on a net that also took a rare term of other registers.
        if proof is None and support is not None:
            true = [net for net in true if self.support(self.frozen, net) == support]
            inverted = [net for net in inverted if self.support(self.frozen, net) == support]
        if not true and not inverted:
            raise SystemExit(f"FAIL no frozen net carries {name}")
        if proof is not None:
            register, forced, flipped = proof
            ranked = []
            for form, nets in ((0, true), (1, inverted)):
                for net in nets:
                    cone = self.support(self.frozen, net)
                    ranked.append((len(support - cone), len(cone - support), form, net))
            proven = ([], [])
            for _, _, form, net in sorted(ranked)[:PROOF_ATTEMPTS]:
                verdict = self.prove(net, flipped != bool(form), register, forced)
                if verdict == "unsat":
                    proven[form].append(net)
                    if len(proven[0]) + len(proven[1]) >= PROVEN_COPIES:
                        break
                elif verdict != "sat":
                    raise SystemExit(f"FAIL the solver gave '{verdict}' for {name} on {net}")
            if not proven[0] and not proven[1]:
                raise SystemExit(f"FAIL no frozen net is proved to carry {name}")
            true, inverted = proven
            self.notes.append(f"{name}: proved on {', '.join(proven[0] + proven[1])}")
        self.notes.append(f"{name}: {len(true)} nets, {len(inverted)} inverted, such as {(true or inverted)[0]}")
        self.last_found = (true, inverted)
        return true, inverted

    def controls(self):
        ones = self.ones
        center_pairs = {f"u_center.pair_clamp[{pair}]": 0 for pair in range(CENTER_PAIRS)}
        axis_pairs = {f"u_axis.pair_clamp[{index}]": 0 for index in range(AXIS_PAIRS * AXIS_BYTES)}
        forced = {
            "clear": (PEAK + "clamp_seen", {PEAK + "clamp_seen": ones, **center_pairs}, True),
            "load_copy": (PEAK + "saturated", {PEAK + "saturated": 0, PEAK + "clamp_seen": ones}, False),
            "accept": ("u_axis.record[720]", {"u_axis.record[720]": 0, PEAK + "saturated": ones}, False),
            "hand_off": (OUTPUT + "held_saturated", {OUTPUT + "held_saturated": 0, "u_axis.record[720]": ones,
                                                     "u_axis.axis_saturated": ones}, False),
            "head_load": (OUTPUT + "cand_data[63]", {OUTPUT + "cand_data[63]": 0, OUTPUT + "spare_data[63]": ones,
                                                     OUTPUT + "held_saturated": ones}, False),
            "spare_load": (OUTPUT + "spare_data[63]", {OUTPUT + "spare_data[63]": 0, OUTPUT + "held_saturated": ones},
                           False),
        }
        signatures, supports, proofs = {}, {}, {}
        added = set(self.patched.registers) - set(self.frozen.registers)
        for name, (register, values, inverted) in forced.items():
            signature = self.patched_next(register, values)
            signatures[name] = signature ^ ones if inverted else signature
            data = self.patched.instances[self.patched.registers[register]][1]["D"]
            supports[name] = self.support(self.patched, data, added | set(values))
            proofs[name] = (register, values, inverted)
        # the axis part clears on the same accept that loads the record
        cleared = self.patched_next("u_axis.axis_saturated", {"u_axis.axis_saturated": ones, **axis_pairs}) ^ ones
        if cleared != signatures["accept"]:
            raise SystemExit("FAIL the axis part does not clear on the record's accept")
        # the copy loads at the end of the readout, which clears the center part unless memory test flushes
        flush = self.values["u_control.state[1]"]
        signatures["flush"] = flush
        supports["flush"] = {"u_control.state[1]"}
        if signatures["load_copy"] != signatures["clear"] & ~flush & ones:
            raise SystemExit("FAIL the copy's load is not the center part's clear without the flush")
        del signatures["load_copy"]
        del proofs["load_copy"]
        # the skid select: the head takes the spare entry when it holds a word
        selected = self.patched_next(OUTPUT + "cand_data[63]", {OUTPUT + "cand_data[63]": 0,
                                                               OUTPUT + "spare_data[63]": ones,
                                                               OUTPUT + "held_saturated": 0})
        signatures["spare_valid"] = self.values[OUTPUT + "spare_valid"]
        supports["spare_valid"] = {OUTPUT + "spare_valid"}
        supports["load_copy"] = None
        if selected != signatures["head_load"] & signatures["spare_valid"]:
            raise SystemExit("FAIL the head of the output buffer does not take the spare entry first")
        self.found = {name: self.find(name, signature, supports[name], proofs.get(name))
                      for name, signature in signatures.items() if name != "clear"}

        # The end of the readout has no net of its own. It is the peak finder's scan state together with the next
        # state's low bit, which rises only when the scan ends without a flush.
        state = PEAK + "state"
        scanning = self.values[state + "[1]"] & ~self.values[state + "[0]"] & ones
        self.state_next = self.frozen.instances[self.frozen.registers[state + "[0]"]][1]["D"]
        if scanning & self.frozen_values[self.state_next] != signatures["clear"] & ~flush & ones:
            raise SystemExit("FAIL the copy's load is not the scan state with the next state's low bit")
        cone = {state + "[0]", state + "[1]"}
        true, inverted = self.find("scanning", scanning)
        self.found["scanning"] = ([net for net in true if self.support(self.frozen, net) == cone],
                                  [net for net in inverted if self.support(self.frozen, net) == cone])
        if not any(self.found["scanning"]):
            raise SystemExit("FAIL no frozen net carries the peak finder's scan state alone")

        self.banks = []
        for stage, pairs, count, bits in (("u_center", CENTER_PAIRS, 2, 3), ("u_axis", AXIS_PAIRS, AXIS_BYTES, 1)):
            for bank in range(2 * pairs):
                prefix = f"{stage}.g_bank[{bank}].u_bank."
                carries = byte_carries(self.values, ones, prefix, count, bits)
                entry = {"stage": stage, "bank": bank,
                         "valid": self.find(prefix + "add_valid", self.values[prefix + "add_valid"], {prefix + "add_valid"}),
                         "take": self.find(prefix + "add_take", self.values[prefix + "add_take"], {prefix + "add_take"}),
                         "carries": [self.find(f"{prefix}carry[{byte}]", carry) for byte, carry in enumerate(carries)]}
                self.banks.append(entry)

    # the new logic in spare gates; a source is a frozen signal, a gate of this list, a new register or a constant
    def gate(self, kind, block, *inputs, name=None, anchored=False, relayed=False):
        self.gates.append({"kind": kind, "block": block, "inputs": list(inputs),
                           "name": name or f"eco_{len(self.gates)}", "anchored": anchored, "relayed": relayed})
        return ("gate", len(self.gates) - 1)

    def true_form(self, block, key):
        return ("signal", key, False) if self.found[key][0] else self.gate("inv", block, ("signal", key, True))

    def bank_logic(self, bank, mouth):
        """A bank's clamp: an add that is valid, not a take, and carries out of a byte. The carries exist only
        inverted, so each byte's term is formed in the group nearest its own adder, and the terms are ORed on the
        way to the channel mouth. Bytes far apart get a vote condition of their own, so that no spare drives a wire
        along the whole channel."""
        entry = self.banks[bank]
        name = f"{entry['stage']}.g_bank[{entry['bank']}].clamp"
        places = [self.net_place(nets[1][0]) for nets in entry["carries"]]
        order = sorted(range(len(places)), key=lambda byte: -manhattan(places[byte], mouth))
        clusters = [order[:len(order) // 2], order[len(order) // 2:]] \
            if max(manhattan(places[first], places[second]) for first in order for second in order) > CLUSTER_LENGTH \
            else [order]
        inverted = {}
        for number, cluster in enumerate(clusters):
            block = f"{name}.vote[{number}]"
            valid = ("bank", bank, "valid")
            # Where valid and take lie on either side of the bank's macro, or no free mux taps both within the tap
            # length, an XOR beside valid relays it to the mux beside take.
            if self.apart(valid, ("bank", bank, "take")) > 2 * TAP_LENGTH \
                    or not self.reaches_both(block, valid, ("bank", bank, "take")):
                valid = self.gate("xor", block, valid, TIE_LOW)
            not_voting = self.gate("mux", block, valid, TIE_HIGH, ("bank", bank, "take"))
            yield block, tuple(sum(places[byte][axis] for byte in cluster) / len(cluster) for axis in (0, 1))
            for byte in cluster:
                block = f"{name}.byte[{byte}]"
                term = self.gate("nor", block, ("bank", bank, "carry", byte), not_voting)
                inverted[byte] = self.gate("inv", block, term)
                yield block, places[byte]
        halves = []
        for half in ([order[:2], order[2:]] if len(order) == 4 else [order]):
            block = f"{name}.byte[{half[-1]}]"
            halves.append(self.gate("nand", block, inverted[half[0]], inverted[half[1]]))
            # a histogram bank's bytes may lie on either side of its macro, so its two terms meet towards the mouth
            yield block, mouth if len(order) == 2 else places[half[-1]]
        if len(halves) == 2:
            block = f"{name}.byte[{order[-1]}]"
            halves = [self.gate("mux", block, halves[1], halves[0], TIE_HIGH)]
            yield block, places[order[-1]]
        self.clamps.append(halves[0])

    def vote_conditions(self, bank):
        """An accumulator bank's vote condition, inverted, formed once for each cluster of its bytes. The byte terms
        take the pair's spare muxes, so the condition is built from an inverter and a NAND."""
        entry = self.banks[bank]
        places = [self.net_place(nets[1][0]) for nets in entry["carries"]]
        axis = max((0, 1), key=lambda axis: max(place[axis] for place in places) - min(place[axis] for place in places))
        order = sorted(range(len(places)), key=lambda byte: places[byte][axis])
        clusters = [order[:len(order) // 2], order[len(order) // 2:]] \
            if max(manhattan(places[first], places[second]) for first in order for second in order) > CLUSTER_LENGTH \
            else [order]
        for number, cluster in enumerate(clusters):
            block = f"{entry['stage']}.g_bank[{entry['bank']}].clamp.vote[{number}]"
            taking = self.gate("inv", block, ("bank", bank, "take"))
            not_voting = self.gate("nand", block, ("bank", bank, "valid"), taking)
            for byte in cluster:
                self.not_voting[bank, byte] = not_voting
            yield block, tuple(sum(places[byte][axis] for byte in cluster) / len(cluster) for axis in (0, 1))

    def axis_pair_logic(self, pair):
        """An accumulator pair's clamps, one register for each byte position. The carries settle late in the cycle,
        so each bank's byte term is formed beside its adder and the register is placed half way along the route
        between the two adders. Where the adders lie on either side of a macro, the terms are formed inverted by
        muxes, which drive the route round the macro's end far better than a NOR, and meet in a NAND. Where they
        face each other, each term is a NOR or an inverted mux, whichever spare is nearer the carry, and a mux ORs
        the two."""
        banks = (2 * (CENTER_PAIRS + pair), 2 * (CENTER_PAIRS + pair) + 1)
        self.not_voting = {}
        for bank in banks:
            yield from self.vote_conditions(bank)
        for byte in range(AXIS_BYTES):
            places = [self.net_place(self.banks[bank]["carries"][byte][1][0]) for bank in banks]
            facing = self.route_length(*places) <= FACING_LENGTH
            terms = []
            for bank, place in zip(banks, places):
                entry = self.banks[bank]
                block = f"{entry['stage']}.g_bank[{entry['bank']}].clamp.byte[{byte}]"
                carry = ("bank", bank, "carry", byte)
                taps = [self.source_nets(carry)]
                if facing and min(self.choices("nor", place, block, taps), default=(math.inf,))[0] \
                        <= min(self.choices("mux", place, block, taps), default=(math.inf,))[0]:
                    terms.append((True, self.gate("nor", block, carry, self.not_voting[bank, byte])))
                else:
                    terms.append((False, self.gate("mux", block, self.not_voting[bank, byte], carry, TIE_HIGH)))
                yield block, place
            # the OR of the two terms, each true or inverted
            block = f"u_axis.pair_clamp[{AXIS_BYTES * pair + byte}]"
            (first_true, first), (second_true, second) = sorted(terms, key=lambda term: not term[0])
            if second_true:
                either = self.gate("mux", block, first, second, TIE_HIGH, anchored=True)
            elif first_true:
                either = self.gate("mux", block, second, TIE_HIGH, first, anchored=True)
            else:
                either = self.gate("nand", block, first, second, anchored=True)
            self.gate("flop", block, either, name=block, anchored=True)
            yield block, self.along(self.route(*places), 0.5)

    # routes round the macros
    def route(self, first, second):
        """Corners of a path between two places, round the nearer end of a macro that lies across it."""
        for left, lower, right, upper in self.macro_boxes:
            low, high = sorted((first[1], second[1]))
            if low < lower and upper < high and left < min(first[0], second[0]) and max(first[0], second[0]) < right:
                side = min((left - DETOUR_CLEARANCE, right + DETOUR_CLEARANCE),
                           key=lambda x: abs(first[0] - x) + abs(second[0] - x))
                return [first, (side, first[1]), (side, second[1]), second]
            low, high = sorted((first[0], second[0]))
            if low < left and right < high and lower < min(first[1], second[1]) and max(first[1], second[1]) < upper:
                side = min((lower - DETOUR_CLEARANCE, upper + DETOUR_CLEARANCE),
                           key=lambda y: abs(first[1] - y) + abs(second[1] - y))
                return [first, (first[0], side), (second[0], side), second]
        return [first, second]

    def route_length(self, first, second):
        corners = self.route(first, second)
        return sum(manhattan(a, b) for a, b in zip(corners, corners[1:]))

    def reaches_both(self, block, *sources):
        """Whether a free spare mux taps every one of the sources within the tap length."""
        choices = self.choices("mux", (0.0, 0.0), block, [self.source_nets(source) for source in sources])
        return bool(choices) and min(choices)[0] < LONG_TAP_PENALTY

    def apart(self, first, second):
        """Shortest route between the pins of two frozen signals, over the copies that a tap may use."""
        def pins(source):
            nets = self.source_nets(source)
            nets = [net for net in nets if not self.reaches_macro(net)] or nets
            return [self.centre(instance) for net in nets for instance, _ in self.nets.get(net, [])
                    if instance in self.components]
        return min(self.route_length(a, b) for a in pins(first) for b in pins(second))

    @staticmethod
    def along(corners, fraction):
        """The place at a fraction of a path's length, the path taken as horizontal then vertical legs."""
        legs = []
        for a, b in zip(corners, corners[1:]):
            legs += [(a, (b[0], a[1])), ((b[0], a[1]), b)]
        left = fraction * sum(manhattan(a, b) for a, b in legs)
        for a, b in legs:
            length = manhattan(a, b)
            if left <= length and length > 0:
                step = left / length
                return a[0] + step * (b[0] - a[0]), a[1] + step * (b[1] - a[1])
            left -= length
        return corners[-1]

    def flag_logic(self):
        gate = self.gate
        pairs = [("register", f"u_center.pair_clamp[{pair}]") for pair in range(CENTER_PAIRS)]
        seen, copy = PEAK + "clamp_seen", PEAK + "saturated"
        block = seen
        low = gate("nor", block, pairs[0], pairs[1])
        high = gate("nor", block, pairs[2], pairs[3])
        any_pair = gate("nand", block, low, high)
        not_loaded = gate("nand", block, self.true_form(block, "scanning"), ("net", self.state_next))
        clear = gate("nand", block, ("signal", "flush", True), not_loaded)
        kept = gate("nor", block, ("register", seen), any_pair)
        gate("flop", block, gate("nor", block, clear, kept), name=seen)
        yield block

        block = copy
        gate("flop", block, gate("mux", block, not_loaded, ("register", seen), ("register", copy)), name=copy)
        yield block

        axis, record, held = "u_axis.axis_saturated", "u_axis.record[720]", OUTPUT + "held_saturated"
        accept = ("signal", "accept", False)
        # Each accumulator pair's four registers are ORed in two NORs and a NAND, each gate half way along the
        # route between its inputs, and the pairs' ORs meet at the axis part. The gates drive wires round the
        # macros, so the long ones get relays.
        channels = []
        for pair in range(AXIS_PAIRS):
            block = f"{axis}.pair[{pair}]"
            registers = [("register", f"u_axis.pair_clamp[{AXIS_BYTES * pair + byte}]") for byte in range(AXIS_BYTES)]
            places = [self.source_place(register) for register in registers]
            halves = min(([(0, other), tuple(byte for byte in range(1, AXIS_BYTES) if byte != other)]
                          for other in range(1, AXIS_BYTES)),
                         key=lambda split: sum(self.route_length(places[a], places[b]) for a, b in split))
            middles, quiet = [], []
            for first, second in halves:
                middles.append(self.along(self.route(places[first], places[second]), 0.5))
                self.anchor[block] = middles[-1]
                quiet.append(gate("nor", block, registers[first], registers[second], anchored=True, relayed=True))
                yield block
            self.anchor[block] = self.along(self.route(*middles), 0.5)
            channels.append(gate("nand", block, *quiet, anchored=True, relayed=True))
            yield block
        block = axis
        quiet = gate("nor", block, *channels)
        axis_clear = gate("inv", block, ("register", axis))
        raised = gate("nand", block, axis_clear, quiet)
        gate("flop", block, gate("mux", block, accept, raised, TIE_LOW), name=axis)
        yield block

        block = record
        gate("flop", block, gate("mux", block, accept, ("register", record), ("register", copy)), name=record)
        yield block

        block = held
        either = gate("nand", block, gate("inv", block, ("register", record)), axis_clear)
        gate("flop", block, gate("mux", block, ("signal", "hand_off", False), ("register", held), either), name=held)
        yield block

        spare, head = OUTPUT + "spare_data[63]", OUTPUT + "cand_data[63]"
        block = spare
        gate("frozen_flop", block, gate("mux", block, ("signal", "spare_load", False), ("register", spare),
                                        ("register", held)), name=spare)
        yield block
        block = head
        entry = gate("mux", block, ("signal", "spare_valid", False), ("register", held), ("register", spare))
        gate("frozen_flop", block, gate("mux", block, ("signal", "head_load", False), ("register", head), entry), name=head)
        yield block

    def logic(self):
        """Each histogram bank's clamp beside its carries and each histogram pair's OR and register at its channel
        mouth, each accumulator pair's register for each byte between that byte's adders, and the flag's registers
        beside the logic that they follow."""
        self.gates, self.cells, self.clocks = [], {}, {}
        self.prepare_places()
        self.clamps = []
        for pair in range(CENTER_PAIRS):
            mouth = self.mouth(pair)
            for bank in (2 * pair, 2 * pair + 1):
                start = len(self.gates)
                for block, anchor in self.bank_logic(bank, mouth):
                    self.place(start, block, anchor)
                    start = len(self.gates)
            block = f"u_center.pair_clamp[{pair}]"
            either = self.gate("mux", block, self.clamps[-2], self.clamps[-1], TIE_HIGH)
            self.gate("flop", block, either, name=block)
            self.place(start, block, mouth)
        for pair in range(AXIS_PAIRS):
            start = len(self.gates)
            for block, anchor in self.axis_pair_logic(pair):
                self.place(start, block, anchor)
                start = len(self.gates)
        start = len(self.gates)
        for block in self.flag_logic():
            self.place(start, block, self.anchor[block])
            start = len(self.gates)
        self.relays()

    # places of the sources
    def carry_place(self, bank):
        places = [self.net_place(nets[1][0]) for nets in self.banks[bank]["carries"]]
        return sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places)

    def mouth(self, pair):
        """The end of a facing pair's channel nearer the farthest carry, and then nearer the logic that reads the
        pair's register."""
        boxes = []
        for bank in (2 * pair, 2 * pair + 1):
            entry = self.banks[bank]
            macro = next(name for name in self.components
                         if name.startswith(f"{entry['stage']}.g_bank[{entry['bank']}].") and name.endswith("u_macro"))
            component = self.components[macro]
            width, height = self.masters[component["master"]]["size"]
            boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
        left, right = max(box[0] for box in boxes), min(box[2] for box in boxes)
        lower, upper = sorted(boxes, key=lambda box: box[1])
        middle = (lower[3] + upper[1]) / 2
        carries = [self.net_place(nets[1][0]) for bank in (2 * pair, 2 * pair + 1) for nets in self.banks[bank]["carries"]]
        target = self.anchor[PEAK + "clamp_seen"]
        return min(((left, middle), (right, middle)),
                   key=lambda place: (round(max(manhattan(place, carry) for carry in carries) / MOUTH_TOLERANCE),
                                      math.dist(place, target)))

    def source_place(self, source):
        if source in (TIE_LOW, TIE_HIGH):
            return None
        if source[0] == "gate":
            return self.centre(self.cells[source[1]]) if source[1] in self.cells else None
        if source[0] == "register":
            index = self.register_gate.get(source[1])
            if index is not None:
                return self.centre(self.cells[index]) if index in self.cells else None
            return self.centre(self.frozen.registers[source[1]])
        if source[0] == "net":
            return self.net_place(source[1])
        return self.net_place(self.nearest(self.source_nets(source), self.block_anchor))

    def source_nets(self, source):
        if source[0] == "signal":
            true, inverted = self.found[source[1]]
            nets = inverted if source[2] else true
        elif source[0] == "net":
            nets = [source[1]]
        else:
            entry = self.banks[source[1]]
            nets = entry["carries"][source[3]][1] if source[2] == "carry" else entry[source[2]][0]
        if not nets:
            raise SystemExit(f"FAIL {source} is not carried by any frozen net in the needed polarity")
        return nets

    def prepare_places(self):
        self.anchor = self.anchors()
        self.gated = {}
        for register, root in self.clock_roots().items():
            self.gated[register] = {net: [loads, self.net_place_loads(net)] for net, loads in self.leaves(root)
                                    if loads < self.fanout}
            if not self.gated[register]:
                raise SystemExit(f"FAIL no leaf of the clock of {register} has room for another register")
        self.register_gate = {}

    def place(self, start, block, anchor):
        """Spare cells for the gates of one function, each at the centre of its placed inputs and the anchor."""
        self.block_anchor = anchor
        for index in range(start, len(self.gates)):
            if self.gates[index]["kind"] in ("flop", "frozen_flop"):
                self.register_gate[self.gates[index]["name"]] = index
        for index in range(start, len(self.gates)):
            gate = self.gates[index]
            if gate["kind"] == "frozen_flop":
                self.cells[index] = self.frozen.registers[gate["name"]]
                continue
            places = [place for place in (self.source_place(source) for source in gate["inputs"]) if place]
            places.append(anchor)
            target = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
            if gate["kind"] == "mux" and gate["inputs"][0][0] == "gate" and self.gates[gate["inputs"][0][1]]["block"] == block:
                target = self.centre(self.cells[gate["inputs"][0][1]])
            if gate["anchored"]:
                target = anchor
            leaves = self.gated.get(gate["name"]) if gate["kind"] == "flop" else None
            if leaves:
                leaf = min(leaves, key=lambda net: math.dist(leaves[net][1], anchor))
                target = leaves[leaf][1]
            taps = [self.source_nets(source) for source in gate["inputs"]
                    if isinstance(source, tuple) and source[0] == "bank"]
            bounded = [self.source_nets(source) for source in gate["inputs"]
                       if isinstance(source, tuple) and source[0] in ("signal", "net")]
            self.cells[index] = self.take(gate["kind"], target, block, taps, bounded)
            if leaves:
                place = self.centre(self.cells[index])
                leaf = min(leaves, key=lambda net: math.dist(leaves[net][1], place))
                leaves[leaf][0] += 1
                if leaves[leaf][0] >= self.fanout:
                    del leaves[leaf]
                self.clocks[index] = leaf

    def relays(self):
        """A new register's output, or an OR gate's of the axis part, longer than the relay length along its route
        gets a spare XOR as a buffer half way, so no single-strength spare drives a long wire alone. The byte terms
        of an accumulator pair are late, and a relay would cost more than the wire, so they are left alone."""
        for _ in range(4):
            loads = defaultdict(list)
            for index, gate in enumerate(self.gates):
                for position, source in enumerate(gate["inputs"]):
                    if isinstance(source, tuple) and (source[0] == "register" or source[0] == "gate"
                                                      and self.gates[source[1]]["relayed"]):
                        driver = self.source_place(source)
                        if driver is None:
                            continue
                        loads[source].append((index, position, self.centre(self.cells[index]), driver))
            added = 0
            for source, sinks in loads.items():
                far = [sink for sink in sinks if self.route_length(sink[3], sink[2]) > RELAY_LENGTH]
                if not far:
                    continue
                driver = far[0][3]
                ends = [sink[2] for sink in far]
                middle = self.along(self.route(driver, (sum(x for x, _ in ends) / len(ends),
                                                        sum(y for _, y in ends) / len(ends))), 0.5)
                relay = self.gate("xor", "relay", source, TIE_LOW, relayed=True)
                self.cells[relay[1]] = self.take("xor", middle, "relay")
                for index, position, _, _ in far:
                    self.gates[index]["inputs"][position] = relay
                added += 1
            if not added:
                return
        raise SystemExit("FAIL new nets still longer than the relay length after four rounds of relays")

    # spare cells, whole groups at a time, with every cell kept within reach of a complete unused group
    def spares(self):
        self.groups = defaultdict(dict)
        for name in self.components:
            match = SPARE.match(name)
            if match and match[3] in KINDS:
                self.groups[(int(match[1]), int(match[2]))][match[3]] = name
        cells = [self.centre(name) for name, component in self.components.items()
                 if not self.masters[component["master"]]["block"] and component["master"] not in self.spacers
                 and not SPARE.match(name)]
        self.cell_places = numpy.array(cells)

        def near(place):
            return numpy.nonzero(numpy.hypot(self.cell_places[:, 0] - place[0], self.cell_places[:, 1] - place[1])
                                 <= self.reach)[0]

        self.group_place, self.group_near, self.member_near = {}, {}, {}
        self.complete = numpy.zeros(len(cells), dtype=int)
        self.cover = {kind: numpy.zeros(len(cells), dtype=int) for kind in KINDS}
        for key, members in self.groups.items():
            places = [self.centre(name) for name in members.values()]
            self.group_place[key] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
            self.group_near[key] = near(self.group_place[key])
            if set(members) == set(KINDS):
                self.complete[self.group_near[key]] += 1
            for kind, name in members.items():
                self.member_near[name] = near(self.centre(name))
                self.cover[kind][self.member_near[name]] += 1
        self.group_of = {name: key for key, members in self.groups.items() for name in members.values()}
        self.touched = {}
        self.used = set()
        if (self.complete == 0).any():
            raise SystemExit(f"FAIL {int((self.complete == 0).sum())} cells out of reach of a complete group before the change")
        free = sum(1 for key in self.groups if (self.complete[self.group_near[key]] > 1).all())
        self.notes.append(f"spare groups that can be used alone: {free} of {len(self.groups)}")
        print(self.notes[-1])

    def take(self, kind, place, block, taps=(), bounded=()):
        """The nearest free cell of a kind, in a group that this function already uses, one that another function
        uses, or an untouched one whose loss leaves every cell a complete unused group, in that order of cost.
        A cell that taps a vote bank's nets is chosen by the wire to those nets alone. A cell whose tap on any
        frozen net would be longer than the tap length is taken only where no other will do."""
        return self.commit(kind, place, block, self.choices(kind, place, block, taps, bounded))

    def choices(self, kind, place, block, taps=(), bounded=()):
        choices = []
        for key, members in self.groups.items():
            name = members.get(kind)
            if not name or name in self.used or not (self.cover[kind][self.member_near[name]] > 1).all():
                continue
            owners = self.touched.get(key)
            if owners is None:
                if not (self.complete[self.group_near[key]] > 1).all():
                    continue
                penalty = GROUP_PENALTY
            else:
                penalty = 0.0 if block in owners else SHARED_PENALTY
            # each tap measured to the copy that the connection will take
            centre = self.centre(name)
            lengths = [self.tap_length(self.nearest(nets, centre), centre) for nets in list(taps) + list(bounded)]
            if taps:
                cost = sum(lengths[:len(taps)])
            else:
                cost = math.dist(centre, place) + penalty
            cost += LONG_TAP_PENALTY * sum(length > TAP_LENGTH for length in lengths)
            choices.append((cost, key, name))
        return choices

    def commit(self, kind, place, block, choices):
        if not choices:
            raise SystemExit(f"FAIL no {kind} spare can be used near {place[0]:.0f}, {place[1]:.0f} um")
        _, key, name = min(choices)
        if key not in self.touched:
            self.complete[self.group_near[key]] -= 1
            self.touched[key] = set()
        self.touched[key].add(block)
        self.cover[kind][self.member_near[name]] -= 1
        self.used.add(name)
        return name

    def anchors(self):
        anchors = {}
        finder = self.centre(self.frozen.registers[PEAK + "state[0]"])
        anchors[PEAK + "clamp_seen"] = finder
        anchors[PEAK + "saturated"] = finder
        accept = self.net_place((self.found["accept"][0] or self.found["accept"][1])[0])
        anchors["u_axis.record[720]"] = accept
        anchors["u_axis.axis_saturated"] = accept
        head = self.centre(self.frozen.registers[OUTPUT + "cand_data[63]"])
        spare = self.centre(self.frozen.registers[OUTPUT + "spare_data[63]"])
        anchors[OUTPUT + "held_saturated"] = ((head[0] + spare[0]) / 2, (head[1] + spare[1]) / 2)
        anchors[OUTPUT + "spare_data[63]"] = spare
        anchors[OUTPUT + "cand_data[63]"] = head
        return anchors

    # clock leaves of each register's own clock, from the patched netlist's clock gates
    def clock_roots(self):
        roots = {}
        for register in (PEAK + "saturated", "u_axis.record[720]", "u_axis.axis_saturated"):
            clock = self.patched.instances[self.patched.registers[register]][1]["CLK"]
            gate = self.patched.driver[clock][0]
            frozen_gate = self.frozen.instances[gate][1]
            roots[register] = frozen_gate["GCLK"]
        return roots

    def leaves(self, root):
        """Nets of a clock tree that drive registers, with their loads."""
        found, queue = [], [root]
        while queue:
            net = queue.pop()
            loads = [terminal for terminal in self.nets.get(net, []) if terminal != self.frozen.driver.get(net)]
            sinks = [(instance, pin) for instance, pin in loads if pin == "CLK"]
            if sinks:
                found.append((net, len(loads)))
            for instance, pin in loads:
                master = self.components.get(instance, {}).get("master", "")
                if pin == "A" and re.match(r"sg13g2_(buf|inv)_", master):
                    master_pins = self.frozen.instances[instance][1]
                    queue.append(master_pins.get("X") or master_pins.get("Y"))
        return found

    def distribution(self, pattern, pin):
        """Leaf nets of a distribution tree with room for one more load, and their load centres."""
        nets = {}
        for net, terminals in self.nets.items():
            if not re.match(pattern, net):
                continue
            loads = [(instance, name) for instance, name in terminals if name == pin]
            if loads and len(terminals) - 1 < self.fanout:
                places = [self.centre(instance) for instance, _ in loads]
                nets[net] = [len(terminals) - 1, (sum(x for x, _ in places) / len(places),
                                                  sum(y for _, y in places) / len(places))]
        return nets

    def nearest_net(self, nets, place):
        name = min((net for net, (count, _) in nets.items() if count < self.fanout),
                   key=lambda net: math.hypot(nets[net][1][0] - place[0], nets[net][1][1] - place[1]))
        nets[name][0] += 1
        return name

    def net_place_loads(self, net):
        places = [self.centre(instance) for instance, pin in self.nets[net] if pin == "CLK"]
        return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    # nets, connections and scan links
    def connections(self):
        ties = {}
        for key in self.groups:
            prefix = f"spare_{key[0]}_{key[1]}"
            ties[key] = {TIE_LOW: f"{prefix}_tie_gates", TIE_HIGH: f"{prefix}_tie_reset"}

        def output_net(index):
            gate = self.gates[index]
            if gate["kind"] in ("flop", "frozen_flop"):
                return self.register_net(gate["name"])
            return gate["name"]

        self.register_nets = {}
        for index, gate in enumerate(self.gates):
            if gate["kind"] == "flop":
                self.register_nets[gate["name"]] = gate["name"]
        self.extra_loads = defaultdict(int)
        self.taps = []
        connect = []
        for index, gate in enumerate(self.gates):
            cell = self.cells[index]
            place = self.centre(cell)
            pins = PINS["flop" if gate["kind"] == "frozen_flop" else gate["kind"]]
            for pin, source in zip(pins, gate["inputs"]):
                if source in (TIE_LOW, TIE_HIGH):
                    net = ties[self.group_of[cell]][source]
                elif source[0] == "gate":
                    net = output_net(source[1])
                elif source[0] == "register":
                    net = self.register_net(source[1])
                else:
                    net = self.nearest(self.source_nets(source), place)
                    self.extra_loads[net] += 1
                    label = source[1] if source[0] in ("signal", "net") else \
                        f"{self.banks[source[1]]['stage']}.g_bank[{self.banks[source[1]]['bank']}].{source[2]}"
                    self.taps.append((label, net, cell, pin, self.tap_length(net, place)))
                connect.append((cell, pin, net))
            if gate["kind"] != "frozen_flop":
                connect.append((cell, OUTPUT_PIN[gate["kind"]], output_net(index)))
        self.connect = connect

    def register_net(self, register):
        if register in self.register_nets:
            return self.register_nets[register]
        return self.frozen.register_output(register)

    def tap_length(self, net, place):
        """Length of the route from a new pin to the nearest pin that the frozen net already has."""
        places = [self.centre(instance) for instance, _ in self.nets.get(net, []) if instance in self.components]
        return min(self.route_length(place, other) for other in places) if places else 0.0

    def nearest(self, nets, place):
        """The copy of a signal nearest a place among those with room for one more load under the fanout limit.
        Each buffer between a copy and its source counts as wire, a hold delay cell as several buffers."""
        extra_loads = getattr(self, "extra_loads", {})
        room = [net for net in nets if len(self.nets.get(net, [])) - 1 + extra_loads.get(net, 0) < self.fanout]
        # a copy that reaches a macro pin is left alone where another will do, because the macros' pins have a
        # far tighter slew limit than the cells'
        room = [net for net in room if not self.reaches_macro(net)] or room
        return min(room or nets, key=lambda net: self.tap_length(net, place) + BUFFER_LENGTH * self.buffering(net))

    def reaches_macro(self, net):
        return any(self.masters[self.components[instance]["master"]]["block"]
                   for instance, _ in self.nets.get(net, []) if instance in self.components)

    def buffering(self, net):
        stages = 0
        while True:
            driver = self.frozen.driver.get(net)
            if driver is None:
                return stages
            master, connections = self.frozen.instances[driver[0]]
            if re.match(r"sg13g2_dlygate", master):
                stages += HOLD_STAGES
            elif re.match(r"sg13g2_buf_", master):
                stages += 1
            else:
                return stages
            net = connections["A"]

    def test_pins(self):
        resets = self.distribution(r"reset_\d+_\d+$", "RESET_B")
        enables = self.distribution(r"scan_enable_\d+_\d+$", "SCE")
        flops = [(index, gate) for index, gate in enumerate(self.gates) if gate["kind"] == "flop"]
        for index, gate in flops:
            cell = self.cells[index]
            place = self.centre(cell)
            self.connect.append((cell, "RESET_B", self.nearest_net(resets, place)))
            self.connect.append((cell, "SCE", self.nearest_net(enables, place)))
            if index in self.clocks:
                self.connect.append((cell, "CLK", self.clocks[index]))

        # each new flop goes between two neighbours of a chain
        chains = trace_chains(self.design, self.masters)
        links = []
        for port, (members, _) in sorted(chains.items()):
            members = [clean(member) for member in members]
            for first, second in zip(members, members[1:]):
                links.append((port, first, second))
        lengths = {port: len(members) for port, (members, _) in chains.items()}
        total = sum(lengths.values()) + len(flops)
        extra = {port: total // len(lengths) - lengths[port] for port in lengths}
        if min(extra.values()) < 0:
            raise SystemExit(f"FAIL chains {lengths} cannot take {len(flops)} flops evenly")
        places = {first: self.centre(first) for _, first, _ in links}
        places.update({second: self.centre(second) for _, _, second in links})
        options = {}
        for index, gate in flops:
            x, y = self.centre(self.cells[index])
            options[index] = sorted((math.hypot(places[a][0] - x, places[a][1] - y)
                                     + math.hypot(places[b][0] - x, places[b][1] - y)
                                     - math.hypot(places[a][0] - places[b][0], places[a][1] - places[b][1]), port, a, b)
                                    for port, a, b in links)

        # Flops are given to chains by the least total of squared extra wire, so that no spare flop is left with a
        # link across the die when the chains' quotas run short near it. Every chain takes the flops that bring it
        # to the shorter final length and may take one more, and idle rows fill the extra slots left over.
        slots = [(port, False) for port in sorted(extra) for _ in range(extra[port])]
        slots += [(port, True) for port in sorted(extra)]
        best = {(index, port): next(cost for cost, other, _, _ in options[index] if other == port)
                for index, _ in flops for port in extra}
        barred = 1e12
        cost = [[best[index, port] ** 2 for port, _ in slots] for index, _ in flops]
        cost += [[0.0 if optional else barred for _, optional in slots]] * (len(slots) - len(flops))
        chosen = assign(cost)
        ports = {index: slots[chosen[row]][0] for row, (index, _) in enumerate(flops)}
        taken = set()
        self.scan = []
        for index, costs in sorted(options.items(), key=lambda option: -best[option[0], ports[option[0]]]):
            for cost, port, first, second in costs:
                if port == ports[index] and second not in taken and first not in taken:
                    taken.update((first, second))
                    cell = self.cells[index]
                    data = self.frozen.instances[second][1]["SCD"]
                    self.connect.append((cell, "SCD", data))
                    self.connect.append((second, "SCD", self.register_net(self.gates[index]["name"])))
                    self.scan.append((port, first, cell, second, cost))
                    break
            else:
                raise SystemExit(f"FAIL no scan link for {self.cells[index]}")

    # the plan applied to the frozen netlist, compared with the patched netlist's next state
    def check(self):
        changed = {}
        for cell, pin, net in self.connect:
            changed.setdefault(cell, {})[pin] = net
        eco = Netlist.__new__(Netlist)
        eco.cells, eco.ports = self.frozen.cells, self.frozen.ports
        eco.instances = {}
        for name, (master, connections) in self.frozen.instances.items():
            if name in changed:
                connections = {**connections, **changed[name]}
            eco.instances[name] = (master, connections)
        eco.registers = dict(self.frozen.registers)
        for index, gate in enumerate(self.gates):
            if gate["kind"] == "flop":
                eco.registers[gate["name"]] = self.cells[index]
        directions = {}
        eco.driver, eco.loads = {}, defaultdict(list)
        for name, (master, connections) in eco.instances.items():
            for pin, net in connections.items():
                if eco.cells.get(master, {}).get("pins", {}).get(pin) == "output":
                    if net in eco.driver:
                        raise SystemExit(f"FAIL net {net} gets a second driver {name}/{pin}")
                    eco.driver[net] = (name, pin)
        values = eco.evaluate(self.values, self.width)
        expected = self.patched.evaluate(self.values, self.width)
        failed = 0
        for gate in self.gates:
            if gate["kind"] not in ("flop", "frozen_flop"):
                continue
            got = values[eco.instances[eco.registers[gate["name"]]][1]["D"]]
            want = expected[self.patched.instances[self.patched.registers[gate["name"]]][1]["D"]]
            if got != want:
                failed += 1
                print(f"FAIL next state of {gate['name']} differs on {bin(got ^ want).count('1')} of {self.width} vectors")
        # the frozen registers keep their next state; a few are fed only by macros or clock gates and are not compared
        unknown = 0
        for register in self.frozen.registers:
            got = values.get(eco.instances[eco.registers[register]][1]["D"])
            want = expected.get(self.patched.instances[self.patched.registers[register]][1]["D"])
            if got is None or want is None:
                unknown += 1
            elif got != want:
                failed += 1
                print(f"FAIL next state of frozen register {register} differs")
        self.notes.append(f"next state compared on {len(self.frozen.registers) - unknown} of {len(self.frozen.registers)}"
                          f" frozen registers and every changed one, {self.width} vectors")
        return failed + self.prove_registers(eco)

    def prove_registers(self, eco):
        """The solver's proof, for every new or changed register, that its next state in the changed netlist is the
        patched netlist's, with every register and input free."""
        eco.names = {self.cells[index]: gate["name"] for index, gate in enumerate(self.gates) if gate["kind"] == "flop"}
        failed = 0
        for gate in self.gates:
            if gate["kind"] not in ("flop", "frozen_flop"):
                continue
            self.declared = set()
            lines, seen = [], set()
            forced = {"scan_en": 0, "test_mode": 0}
            left = self.cone_solver(eco, eco.instances[eco.registers[gate["name"]]][1]["D"], "e", forced, lines, seen)
            right = self.cone_solver(self.patched, self.patched.instances[self.patched.registers[gate["name"]]][1]["D"],
                                     "p", forced, lines, seen)
            path = self.work / "prove_register.smt2"
            path.write_text("\n".join(lines + [f"(assert (distinct {left} {right}))", "(check-sat)"]) + "\n")
            verdict = subprocess.run(["z3", f"-T:{REGISTER_PROOF_SECONDS}", str(path)], capture_output=True,
                                     text=True).stdout.strip()
            self.notes.append(f"proof of {gate['name']}: {'equal' if verdict == 'unsat' else verdict}")
            print(self.notes[-1])
            if verdict != "unsat":
                failed += 1
        return failed

    def write(self, path):
        lines = ["# generated by scripts/eco_plan.py from the frozen and the patched netlist"]
        lines.append("set eco_connections {")
        for cell, pin, net in self.connect:
            lines.append(f"  {{{{{cell}}} {pin} {{{net}}}}}")
        lines.append("}")
        Path(path).write_text("\n".join(lines) + "\n")

    def report(self, path):
        lines = []
        for note in self.notes:
            lines.append(note)
        for index, gate in enumerate(self.gates):
            cell = self.cells[index]
            x, y = self.centre(cell)
            lines.append(f"cell {gate['block']} {gate['kind']} {cell} at {x:.1f} {y:.1f}")
        for port, first, cell, second, cost in self.scan:
            lines.append(f"scan {port}: {first} -> {cell} -> {second}, {cost:.1f} um more wire")
        for label, net, cell, pin, length in self.taps:
            lines.append(f"tap {label}: {net} to {cell}/{pin}, {length:.1f} um from its nearest pin")
        for key, blocks in sorted(self.touched.items()):
            lines.append(f"group spare_{key[0]}_{key[1]}: {', '.join(sorted(blocks))}")
        lines.append(f"reach: every cell within {self.reach:.0f} um of {int(self.complete.min())} complete unused groups"
                     f" or more, {len(self.touched)} of {len(self.groups)} groups used")
        for kind, count in self.cover.items():
            lines.append(f"reach {kind}: every cell within {self.reach:.0f} um of {int(count.min())} unused cells or more")
        Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="frozen routed DEF")
    parser.add_argument("--frozen-netlist", required=True)
    parser.add_argument("--patched-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", default=["flow/config.mk"])
    parser.add_argument("--plan", required=True, help="Tcl list of connections")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    planner = Planner(arguments)
    planner.signatures()
    planner.controls()
    planner.spares()
    planner.logic()
    planner.connections()
    planner.test_pins()
    failed = planner.check()
    planner.report(arguments.report)
    listed = planner.settings.get("ECO_LISTED_TAPS", "").split()
    for label, net, cell, pin, length in planner.taps:
        if length > TAP_LENGTH and label in listed:
            print(f"listed tap {label} on {net} to {cell}/{pin} is {length:.1f} um, over {TAP_LENGTH:.0f} um")
        elif length > TAP_LENGTH:
            failed += 1
            print(f"FAIL tap {label} on {net} to {cell}/{pin} is {length:.1f} um, over {TAP_LENGTH:.0f} um")
    if failed:
        print("eco plan failed")
        return 1
    planner.write(arguments.plan)
    used = defaultdict(int)
    for gate in planner.gates:
        used[gate["kind"]] += 1
    loops = [length for label, _, _, _, length in planner.taps if ".g_bank[" in label]
    longest = max(length for _, _, _, _, length in planner.taps)
    print(f"eco plan: {len(planner.connect)} connections, spare cells {dict(used)} in {len(planner.touched)} groups, "
          f"{len(planner.scan)} scan links, bank taps {max(loops):.1f} um at most, every tap {longest:.1f} um at most")
    return 0


if __name__ == "__main__":
    sys.exit(main())
