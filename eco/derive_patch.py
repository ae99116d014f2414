#!/usr/bin/env python3
# usage: eco/derive_patch.py --liberty LIB --release-synth V --patched-synth V --release-netlist V
#            --release-def DEF --out PATCH_TCL --report REPORT
# Derives the gate-level patch of a functional ECO from two synthesized netlists of the same
# script, release 2.0's and the patched RTL's, and maps it onto the spare cells of release
# 2.0's final layout: each new gate becomes a spare of the kinds that the spare groups hold,
# and each new register a spare scan flip-flop, picked nearest to the signals it joins.

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

WIDTH = 2048
BUFFER = "A"
CONE_LIMIT = 400
MATCHES = 16
# the kit's Liberty allows 8 loads on a net, clock nets too
MAX_FANOUT = 8
# a clock wire counts this many times a data wire in placing a new register
CLOCK_WEIGHT = 4


class Failure(Exception):
    pass


# liberty
def groups(text, kind):
    """(name, body) of each Liberty group of a kind, by matching braces."""
    for found in re.finditer(r"\b" + kind + r"\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth = 0
        for position in range(found.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    yield found.group(1), text[found.end():position]
                    break


def read_liberty(path):
    """{cell: {"inputs": [...], "outputs": {pin: function or None}, "sequential": bool}}"""
    cells = {}
    for name, body in groups(Path(path).read_text(), "cell"):
        cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(
            r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))}
        for pin, pin_body in groups(body, "pin"):
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                cell["inputs"].append(pin)
            elif direction.group(1) == "output":
                cell["outputs"][pin] = function.group(1) if function else None
        cells[name] = cell
    if not cells:
        raise Failure(f"no cells in {path}")
    return cells


def compile_function(function):
    """A Liberty function as a Python expression over the pin values and the mask."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "mask", expression)
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda name: name.group(1) if name.group(1) == "mask"
                        else f"pins['{name.group(1)}']", expression)
    return compile(f"({expression}) & mask", function, "eval")


def smt_function(function, pins):
    """A Liberty function as an SMT-LIB term over the terms of its pins."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            return f"(not {operand()})"
        if token == "(":
            term = either()
            take()
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return pins[token]

    def series(operator, inner, symbol):
        terms = [inner()]
        while peek() == symbol:
            take()
            terms.append(inner())
        return terms[0] if len(terms) == 1 else f"({operator} {' '.join(terms)})"

    def both():
        return series("and", operand, "*")

    def exclusive():
        return series("xor", both, "^")

    def either():
        return series("or", exclusive, "+")

    term = either()
    if position != len(tokens):
        raise Failure(f"unread function {function}")
    return term


class Prover:
    """Exact comparison of nets of both netlists by an SMT solver."""

    def __init__(self, solver):
        self.solver = solver
        self.lines = ["(set-option :timeout 20000)"]
        self.declared = set()
        self.defined = {}
        self.queries = []

    def leaf(self, key):
        symbol = "|" + ":".join(str(part) for part in key).replace("|", "/") + "|"
        if symbol not in self.declared:
            self.declared.add(symbol)
            self.lines.append(f"(declare-const {symbol} Bool)")
        return symbol

    def term(self, logic, tag, net):
        """The symbol of a net, with the definitions of its cone."""
        stack = [net]
        while stack:
            current = stack[-1]
            key = (tag, current)
            if key in self.defined:
                stack.pop()
                continue
            kind = logic.leaf_kind(current)
            if kind is not None:
                if kind[0] == "const":
                    self.defined[key] = kind[1]
                elif kind[0] == "register" and kind[2]:
                    self.defined[key] = f"(not {self.leaf(kind[:2])})"
                else:
                    self.defined[key] = self.leaf(kind[:2] if kind[0] == "register" else kind)
                stack.pop()
                continue
            name, pin = logic.drivers[current]
            master, pins = logic.netlist.instances[name]
            inputs = {input_pin: pins[input_pin] for input_pin in logic.liberty[master]["inputs"] if input_pin in pins}
            missing = [input_net for input_net in inputs.values() if (tag, input_net) not in self.defined]
            if missing:
                stack.extend(missing)
                continue
            symbol = "|" + f"{tag}:{current}".replace("|", "/") + "|"
            terms = {input_pin: self.defined[(tag, input_net)] for input_pin, input_net in inputs.items()}
            self.lines.append(f"(define-fun {symbol} () Bool {smt_function(logic.liberty[master]['outputs'][pin], terms)})")
            self.defined[key] = symbol
            stack.pop()
        return self.defined[(tag, net)]

    def ask(self, first, second, label):
        """Queue a question: can the two terms differ?"""
        self.lines += ["(push)", f"(assert (distinct {first} {second}))", "(check-sat)", "(pop)"]
        self.queries.append(label)

    def answers(self):
        if not self.queries:
            return {}
        result = subprocess.run([self.solver, "-smt2", "-in"], input="\n".join(self.lines) + "\n",
                                capture_output=True, text=True)
        words = result.stdout.split()
        if len(words) != len(self.queries) or any(word not in ("sat", "unsat") for word in words):
            raise Failure(f"the solver gave {len(words)} answers to {len(self.queries)} questions "
                          f"({' '.join(sorted(set(words)))[:80]}; {result.stderr.strip()[:200]})")
        self.lines = self.lines[:1] + [line for line in self.lines[1:] if line.startswith(("(declare", "(define"))]
        answers = dict(zip(self.queries, (word == "sat" for word in words)))
        self.queries = []
        return answers


# netlists
class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.path = path
        self.inputs = []
        self.outputs = []
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
            bits = [name.strip().lstrip("\\") for name in names.split(",")]
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                bits = [f"{name}[{index}]" for name in bits for index in range(low, high + 1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.instances = {}
        for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            master, name, body = found.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
                if connection.startswith("{"):
                    bits = [self.net(net) for net in connection.strip("{} ").split(",")]
                    pins.update({f"{pin}[{len(bits) - 1 - index}]": net for index, net in enumerate(bits)})
                else:
                    pins[pin] = self.net(connection)
            self.instances[name.lstrip("\\")] = (master, pins)
        if not self.instances:
            raise Failure(f"no instances in {path}")

    @staticmethod
    def net(name):
        return name.strip().lstrip("\\").strip()


def base_name(instance):
    return instance.split("$")[0]


def stored_inverted(instance):
    """Synthesis names a register by its RTL cell; one that resets to 1 is kept inverted in
    a flip-flop that resets to 0."""
    kind = re.search(r"\$_(?:S?DFFE?)_[PN]{2}([01])[PN]?_$", instance)
    return bool(kind) and kind.group(1) == "1"


class Logic:
    """Values of every net over random register states and inputs, by simulation."""

    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.mask = (1 << WIDTH) - 1
        self.drivers = {}
        self.registers = {}
        self.functions = {}
        for name, (master, pins) in netlist.instances.items():
            cell = liberty.get(master)
            outputs = cell["outputs"] if cell else {pin: None for pin in pins if pin.startswith(("A_DOUT", "B_DOUT"))}
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net] = (name, pin)
            if cell and cell["sequential"] and "Q" in pins and "D" in pins:
                self.registers[base_name(name)] = name
        self.values = {}

    @staticmethod
    def random_bits(key):
        return random.Random(repr(key)).getrandbits(WIDTH)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result = self.leaf(current)
            if result is not None:
                self.values[current] = result
                stack.pop()
                continue
            name, pin = self.drivers[current]
            master, pins = self.netlist.instances[name]
            inputs = {input_pin: pins[input_pin] for input_pin in self.liberty[master]["inputs"] if input_pin in pins}
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.liberty[master]["outputs"][pin]
            if function not in self.functions:
                self.functions[function] = compile_function(function)
            values = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
            self.values[current] = eval(self.functions[function], {}, {"pins": values, "mask": self.mask})
            stack.pop()
        return self.values[net]

    def leaf_kind(self, net):
        """What a net that no combinational cell drives stands for, or None."""
        if net in ("1'b0", "1'b1"):
            return ("const", "true" if net == "1'b1" else "false")
        if net not in self.drivers:
            if net not in self.netlist.inputs:
                raise Failure(f"net {net} of {self.netlist.path} has no driver")
            return ("port", net)
        name, pin = self.drivers[net]
        master, _ = self.netlist.instances[name]
        cell = self.liberty.get(master)
        if cell is None:
            return ("macro", name, pin)
        if cell["sequential"]:
            if pin != "Q":
                return ("cell", name, pin)
            return ("register", base_name(name), stored_inverted(name))
        if cell["outputs"][pin] is None:
            raise Failure(f"{master} has no function for {pin}")
        return None

    def leaf(self, net):
        """The value of a net that no combinational cell drives, or None."""
        kind = self.leaf_kind(net)
        if kind is None:
            return None
        if kind[0] == "const":
            return self.mask if kind[1] == "true" else 0
        if kind[0] == "register":
            state = self.random_bits(kind[:2])
            return state ^ self.mask if kind[2] else state
        return self.random_bits(kind)

    def compare_points(self):
        """{point: (net, inverted)}: the next state of each register at its true polarity, the
        other inputs of registers, clock gates and macros, and the outputs."""
        points = {}
        outputs = {}
        for net, (name, pin) in self.drivers.items():
            outputs.setdefault(name, set()).add(pin)
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.liberty.get(master)
            if cell is not None and not cell["sequential"]:
                continue
            inputs = cell["inputs"] if cell else [pin for pin in pins if pin not in outputs.get(name, ())]
            for pin in inputs:
                if pin in pins:
                    points[(base_name(name), pin)] = (pins[pin], pin == "D" and stored_inverted(name))
        for port in self.netlist.outputs:
            points[("port", port)] = (port, False)
        return points

    def point_value(self, point):
        net, inverted = point
        return self.value(net) ^ (self.mask if inverted else 0)

    def cone_size(self, net, limit):
        """Combinational cells in the fan-in of a net, counted up to the limit."""
        seen = set()
        stack = [net]
        while stack and len(seen) <= limit:
            current = stack.pop()
            if current in seen or self.leaf_kind(current) is not None:
                continue
            seen.add(current)
            name, _ = self.drivers[current]
            master, pins = self.netlist.instances[name]
            stack.extend(pins[pin] for pin in self.liberty[master]["inputs"] if pin in pins)
        return len(seen)


# patch
class Patch:
    """New logic on the release database's signals: a cell of the patched netlist is copied
    only where no signal of the release database is proved equal to its output or to its
    complement. Of the proved equals, the one whose driver lies nearest to the patched
    register is taken, so that the spares sit near it."""

    def __init__(self, final, patched, liberty, prover, new_registers, places):
        self.final = final
        self.patched = patched
        self.liberty = liberty
        self.prover = prover
        self.places = places
        self.cells = []
        self.memo = {}
        self.sources = {}
        self.new_outputs = {}
        # loads of each release net, so that no net is taken past the kit's fanout limit
        self.loads = {}
        for name, (master, pins) in final.netlist.instances.items():
            cell = liberty.get(master)
            for pin, connected in pins.items():
                if cell is None or pin not in cell["outputs"]:
                    self.loads[connected] = self.loads.get(connected, 0) + 1
        for base, name in new_registers.items():
            self.new_outputs[patched.netlist.instances[name][1]["Q"]] = base
        for name, (master, pins) in sorted(final.netlist.instances.items()):
            cell = liberty.get(master)
            if cell is None or name.startswith("spare_"):
                continue
            for pin, net in sorted(pins.items()):
                if pin in cell["outputs"]:
                    self.sources.setdefault(final.value(net), []).append((("pin", name, pin), net))
        for port in final.netlist.inputs:
            self.sources.setdefault(final.value(port), []).append((("port", port), port))

    def usable(self, release_net):
        return self.loads.get(release_net, 0) < MAX_FANOUT

    def distance(self, source, near):
        if source[0] != "pin" or near is None or source[1] not in self.places:
            return 0.0 if source[0] != "pin" else 1e9
        x, y = self.places[source[1]]
        return abs(x - near[0]) + abs(y - near[1])

    def proved_source(self, net, value, complement, near):
        """The nearest release signal with this value that the solver proves equal to the net
        (or to its complement)."""
        candidates = sorted((entry for entry in self.sources.get(value, []) if self.usable(entry[1])),
                            key=lambda entry: self.distance(entry[0], near))[:MATCHES]
        if not candidates:
            return None
        mine = self.prover.term(self.patched, "p", net)
        if complement:
            mine = f"(not {mine})"
        for index, (_, release_net) in enumerate(candidates):
            self.prover.ask(mine, self.prover.term(self.final, "f", release_net), index)
        answers = self.prover.answers()
        for index, (source, _) in enumerate(candidates):
            if not answers[index]:
                return source
        return None

    def signal(self, net, near):
        """A signal of the release database equal to the patched netlist's net, the output of
        a new register, or a new cell."""
        if net in self.memo:
            return self.memo[net]
        if net in self.new_outputs:
            result = ("register", self.new_outputs[net], "Q")
            self.memo[net] = result
            return result
        mask = self.patched.mask
        value = self.patched.value(net)
        result = self.proved_source(net, value, False, near)
        if result is None:
            complement = self.proved_source(net, value ^ mask, True, near)
            if complement is not None:
                result = self.new_cell("sg13g2_inv_1", {"A": complement}, "Y", net)
        if result is None:
            name, pin = self.patched.drivers.get(net, (None, None))
            if name is None:
                raise Failure(f"patched net {net} has no driver and no equal in the release database")
            master, pins = self.patched.netlist.instances[name]
            cell = self.liberty.get(master)
            if cell is None or cell["sequential"]:
                raise Failure(f"patched net {net} comes from {master} {name}, which has no equal in the release database")
            if cell["outputs"][pin] == BUFFER:
                result = self.signal(pins["A"], near)
            else:
                inputs = {input_pin: self.signal(pins[input_pin], near) for input_pin in cell["inputs"] if input_pin in pins}
                result = self.new_cell(master, inputs, pin, net)
        self.memo[net] = result
        return result

    def differential(self, register, net, near, new_outputs):
        """The new next state as the old one joined with one more term, where that is proved:
        old + r, old * r, old + Q * r or old * !(Q * r), with r a release signal (or its
        complement) and Q a new register's output. None where no such form holds."""
        old_net = self.final.netlist.instances[register][1]["D"]
        old = self.final.value(old_net)
        new = self.patched.value(net)
        mask = self.patched.mask
        mine = self.prover.term(self.patched, "p", net)
        theirs = self.prover.term(self.final, "f", old_net)
        forms = [("or", None), ("and", None)] + [(form, q) for q in new_outputs for form in ("or_q", "and_not_q")]
        for form, q_net in forms:
            q = self.patched.value(q_net) if q_net else mask
            if form in ("or", "or_q"):
                if old & ~new & mask:
                    continue
                need, refuse = new & ~old, ~new & mask & q
            else:
                if new & ~old & mask:
                    continue
                need, refuse = (new, old & ~new) if form == "and" else (old & ~new, new & q)
            if need & ~q & mask:
                continue
            # The simulation leaves much of r free, so release signals whose values equal a
            # net of the patched next state's own cone come first, then the rest by distance.
            cone_values = set()
            all_cone_values = set()
            for cone_net in self.cone_nets(net, CONE_LIMIT):
                value = self.patched.value(cone_net)
                all_cone_values.add(value)
                for shown in (value, value ^ mask):
                    if shown & need == need and not shown & refuse:
                        cone_values.add(shown)
            preferred = []
            candidates = []
            for value, entries in self.sources.items():
                for complement, shown in ((False, value), (True, value ^ mask)):
                    if shown & need == need and not shown & refuse:
                        (preferred if shown in cone_values else candidates).extend(
                            (entry, complement) for entry in entries if self.usable(entry[1]))
            preferred.sort(key=lambda item: self.distance(item[0][0], near))
            candidates.sort(key=lambda item: self.distance(item[0][0], near))
            candidates = (preferred + candidates)[:MATCHES]
            for index, ((source, release_net), complement) in enumerate(candidates):
                term = self.prover.term(self.final, "f", release_net)
                term = f"(not {term})" if complement else term
                if q_net:
                    term = f"(and {self.prover.term(self.patched, 'p', q_net)} {term})"
                joined = {"or": f"(or {theirs} {term})", "or_q": f"(or {theirs} {term})",
                          "and": f"(and {theirs} {term})", "and_not_q": f"(and {theirs} (not {term}))"}[form]
                self.prover.ask(mine, joined, index)
            answers = self.prover.answers()
            found = None
            for index, ((source, _), complement) in enumerate(candidates):
                if not answers[index]:
                    found = ((source, complement),)
                    break
            if found is None and q_net:
                found = self.product_term(net, q_net, need, refuse, all_cone_values, near, theirs, mine, form)
            if found is not None:
                old_signal = ("pin",) + self.final.drivers[old_net] if old_net in self.final.drivers else ("port", old_net)
                terms = [self.new_cell("sg13g2_inv_1", {"A": source}, "Y", f"{register} term") if complement else source
                         for source, complement in found]
                term = terms[0]
                if q_net:
                    term = ("register", new_outputs[q_net], "Q")
                    for factor in terms:
                        term = self.new_cell("sg13g2_and2_1", {"A": term, "B": factor}, "X", f"{register} term")
                    if form == "and_not_q":
                        term = self.new_cell("sg13g2_inv_1", {"A": term}, "Y", f"{register} term")
                master = "sg13g2_or2_1" if form in ("or", "or_q") else "sg13g2_and2_1"
                return self.new_cell(master, {"A": old_signal, "B": term}, "X", f"{register} {form}")
        return None

    def product_term(self, net, q_net, need, refuse, cone_values, near, theirs, mine, form):
        """Two release signals r1 and r2, each equal to a net of the patched cone, for which the
        form holds with r = r1 * r2; None where no pair is proved."""
        mask = self.patched.mask
        values = sorted(value for value in cone_values | {value ^ mask for value in cone_values}
                        if value in self.sources or value ^ mask in self.sources)
        pairs = []
        for first_index, first in enumerate(values):
            if first & need != need:
                continue
            for second in values[first_index + 1:]:
                if (first & second) & need == need and not (first & second) & refuse:
                    pairs.append((first, second))
        for first, second in pairs[:MATCHES]:
            chosen = []
            for value in (first, second):
                complement = value not in self.sources
                entries = [entry for entry in self.sources[value ^ mask if complement else value] if self.usable(entry[1])]
                if not entries:
                    break
                source, release_net = min(entries, key=lambda entry: self.distance(entry[0], near))
                chosen.append((source, release_net, complement))
            if len(chosen) < 2:
                continue
            factors = []
            for source, release_net, complement in chosen:
                term = self.prover.term(self.final, "f", release_net)
                factors.append(f"(not {term})" if complement else term)
            product = f"(and {self.prover.term(self.patched, 'p', q_net)} {factors[0]} {factors[1]})"
            joined = f"(or {theirs} {product})" if form == "or_q" else f"(and {theirs} (not {product}))"
            self.prover.ask(mine, joined, 0)
            if not self.prover.answers()[0]:
                return tuple((source, complement) for source, _, complement in chosen)
        return None

    def cone_nets(self, net, limit):
        """Nets of the patched netlist in the fan-in of a net, up to a count."""
        seen = []
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen or current in self.new_outputs or self.patched.leaf_kind(current) is not None:
                continue
            seen.append(current)
            name, _ = self.patched.drivers[current]
            master, pins = self.patched.netlist.instances[name]
            stack.extend(pins[pin] for pin in self.liberty[master]["inputs"] if pin in pins)
        return seen

    def new_cell(self, master, inputs, output, origin):
        """A new cell, or the one already made with the same master and inputs."""
        for name, other_master, other_inputs, other_output, _ in self.cells:
            if (other_master, other_inputs, other_output) == (master, inputs, output):
                return ("new", name, output)
        name = f"new_{len(self.cells)}"
        self.cells.append((name, master, inputs, output, origin))
        for source in inputs.values():
            if source[0] == "pin":
                net = self.final.netlist.instances[source[1]][1][source[2]]
                self.loads[net] = self.loads.get(net, 0) + 1
        return ("new", name, output)


# spare cells
# The kinds that a spare group holds, with their masters and pins. Any other cell of the patch
# is rebuilt from these.
SPARE_KINDS = {
    "inv": ("sg13g2_inv_1", ["A"], "Y"),
    "nand2": ("sg13g2_nand2_1", ["A", "B"], "Y"),
    "nor2": ("sg13g2_nor2_1", ["A", "B"], "Y"),
    "and2": ("sg13g2_and2_1", ["A", "B"], "X"),
    "or2": ("sg13g2_or2_1", ["A", "B"], "X"),
    "mux2": ("sg13g2_mux2_1", ["A0", "A1", "S"], "X"),
    "a21oi": ("sg13g2_a21oi_1", ["A1", "A2", "B1"], "Y"),
    "xor2": ("sg13g2_xor2_1", ["A", "B"], "X"),
    "sdfrbpq": ("sg13g2_sdfrbpq_1", ["D", "RESET_B"], "Q"),
}


def parse_function(function):
    """A Liberty function as a tree: ("var", pin), ("const", 0|1), ("not", x), ("and"|"or"|"xor", [x, ...])."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            return ("not", operand())
        if token == "(":
            tree = either()
            take()
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    def series(kind, inner, symbol):
        terms = [inner()]
        while peek() == symbol:
            take()
            terms.append(inner())
        return terms[0] if len(terms) == 1 else (kind, terms)

    def both():
        return series("and", operand, "*")

    def exclusive():
        return series("xor", both, "^")

    def either():
        return series("or", exclusive, "+")

    tree = either()
    if position != len(tokens):
        raise Failure(f"unread function {function}")
    return tree


class Mapper:
    """Rebuilds the patch's cells from the spare kinds: each gate is (kind, {pin: signal})."""

    def __init__(self, liberty):
        self.liberty = liberty
        self.gates = []

    def gate(self, kind, inputs):
        self.gates.append((kind, inputs))
        return ("gate", len(self.gates) - 1)

    def build(self, tree, pins, inverted=False):
        kind = tree[0]
        if kind == "var":
            signal = pins[tree[1]]
            return self.gate("inv", {"A": signal}) if inverted else signal
        if kind == "not":
            return self.build(tree[1], pins, not inverted)
        if kind == "const":
            raise Failure("a constant in a patch cell's function")
        terms = tree[1]
        if len(terms) > 2:
            return self.build((kind, [terms[0], (kind, terms[1:])]), pins, inverted)
        first, second = terms
        if kind == "or" and inverted:
            # !(A1*A2 + B1) is a21oi
            for product, single in ((first, second), (second, first)):
                if product[0] == "and" and len(product[1]) == 2:
                    return self.gate("a21oi", {"A1": self.build(product[1][0], pins), "A2": self.build(product[1][1], pins),
                                               "B1": self.build(single, pins)})
            return self.gate("nor2", {"A": self.build(first, pins), "B": self.build(second, pins)})
        if kind == "or":
            # !S*A0 + S*A1 is mux2
            if first[0] == "and" and second[0] == "and" and len(first[1]) == 2 and len(second[1]) == 2:
                for select in first[1]:
                    if select[0] == "not" and select[1] in second[1]:
                        other_first = [term for term in first[1] if term is not select][0]
                        other_second = [term for term in second[1] if term != select[1]][0]
                        return self.gate("mux2", {"A0": self.build(other_first, pins), "A1": self.build(other_second, pins),
                                                  "S": self.build(select[1], pins)})
            return self.gate("or2", {"A": self.build(first, pins), "B": self.build(second, pins)})
        if kind == "and":
            return self.gate("nand2" if inverted else "and2", {"A": self.build(first, pins), "B": self.build(second, pins)})
        if kind == "xor":
            result = self.gate("xor2", {"A": self.build(first, pins), "B": self.build(second, pins)})
            return self.gate("inv", {"A": result}) if inverted else result
        raise Failure(f"unknown function term {kind}")

    def cell(self, master, inputs, output):
        function = self.liberty[master]["outputs"][output]
        return self.build(parse_function(function), inputs)


def read_places(path):
    """{instance: (x, y)} in microns, and the spare cells as {kind: [(name, x, y)]}."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    spares = {}
    masters = {}
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         section, re.M):
        name = name.replace("\\", "")
        places[name] = (int(x) / scale, int(y) / scale)
        masters[name] = master
        found = re.match(r"^spare_c\d+_r\d+_([a-z0-9]+)_\d+$", name)
        if found and found.group(1) in SPARE_KINDS:
            if SPARE_KINDS[found.group(1)][0] != master:
                raise Failure(f"spare {name} is a {master}, not a {SPARE_KINDS[found.group(1)][0]}")
            spares.setdefault(found.group(1), []).append((name, *places[name]))
    if not spares:
        raise Failure(f"no spare cells in {path}")
    return places, spares, masters


def clock_leaves(path, places, masters, port="clk", room=MAX_FANOUT):
    """Places of the drivers of clk's leaf nets that no clock gate feeds, whose loads are all
    scan flip-flops' clocks and that can take one more: a new register must sit near one."""
    text = Path(path).read_text()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    driver_of = {}
    input_of = {}
    leaves = []
    for found in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", section, re.M):
        net = found.group(1).replace("\\", "")
        pins = [(name.replace("\\", ""), pin) for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))]
        drivers = [name for name, pin in pins if pin in ("X", "Y") and name != "PIN"]
        loads = [(name, pin) for name, pin in pins if pin not in ("X", "Y")]
        for name, pin in loads:
            if pin == "A":
                input_of[name] = net
        if len(drivers) == 1:
            driver_of[net] = drivers[0]
        if len(drivers) == 1 and loads and len(loads) < room and \
                all(pin == "CLK" and masters.get(name, "").startswith("sg13g2_sdfrbpq") for name, pin in loads):
            leaves.append((net, drivers[0]))
    places_found = []
    for net, driver in leaves:
        current = net
        for _ in range(64):
            name = driver_of.get(current)
            if name is None or not re.match(r"sg13g2_(buf|inv|dlygate)", masters.get(name, "")):
                break
            current = input_of.get(name)
            if current == port:
                places_found.append((net, *places[driver]))
                break
    return places_found


def reference(signal, names):
    """A signal as the patch script names it."""
    kind = signal[0]
    if kind == "port":
        return f"port {{{signal[1]}}}"
    if kind == "pin":
        return f"pin {{{signal[1]}}} {signal[2]}"
    if kind == "gate":
        spare, pin = names[signal[1]]
        return f"pin {{{spare}}} {pin}"
    raise Failure(f"unresolved signal {signal}")


def main():
    parser = argparse.ArgumentParser(prog="eco/derive_patch.py")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--release-synth", required=True)
    parser.add_argument("--patched-synth", required=True)
    parser.add_argument("--release-netlist", required=True)
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--solver", default="z3")
    arguments = parser.parse_args()
    sys.setrecursionlimit(10000)

    liberty = read_liberty(arguments.liberty)
    release = Logic(Netlist(arguments.release_synth), liberty)
    patched = Logic(Netlist(arguments.patched_synth), liberty)
    final = Netlist(arguments.release_netlist)
    places, spares, masters = read_places(arguments.release_def)
    leaves = clock_leaves(arguments.release_def, places, masters)
    if not leaves:
        raise Failure("no leaf of clk's tree can take one more flip-flop")

    # registers by name and by the polarity they are kept at; a register of the patched RTL
    # alone is new and takes a spare flip-flop
    removed = sorted(set(release.registers) - set(patched.registers))
    if removed:
        raise Failure(f"{len(removed)} registers of release 2.0 are gone from the patched netlist, such as {removed[0]}")
    new_registers = {base: patched.registers[base] for base in sorted(set(patched.registers) - set(release.registers))}
    for base, name in new_registers.items():
        master, pins = patched.netlist.instances[name]
        if master != "sg13g2_dfrbpq_1" or set(pins) != {"CLK", "D", "RESET_B", "Q"}:
            raise Failure(f"new register {name} is a {master}, which no spare flip-flop stands in for")
        if stored_inverted(name):
            raise Failure(f"new register {name} is kept inverted")
    inverted = sorted(base for base, name in patched.registers.items()
                      if base in release.registers and stored_inverted(name) != stored_inverted(release.registers[base]))
    if inverted:
        raise Failure(f"register {inverted[0]} changes its reset value; this derivation patches next state only")
    for base in release.registers:
        if release.registers[base] not in final.instances:
            raise Failure(f"register {release.registers[base]} is not in {final.path}")

    # next state and every other input of registers, clock gates and macros, and the outputs
    # A point whose values differ in simulation has changed. One that agrees is proved by the
    # solver where its cone is small; the larger cones of the datapath rest on the simulation
    # here and on the equivalence proof of the patched layout.
    release_points = release.compare_points()
    patched_points = {point: value for point, value in patched.compare_points().items() if point[0] not in new_registers}
    if set(release_points) != set(patched_points):
        only = sorted(set(release_points) ^ set(patched_points))
        raise Failure(f"{len(only)} compare points stand in one netlist only, such as {only[0]}")
    prover = Prover(arguments.solver)
    changed = []
    proved = 0
    for point in sorted(patched_points):
        if patched.point_value(patched_points[point]) != release.point_value(release_points[point]):
            changed.append(point)
            continue
        net, flipped = patched_points[point]
        release_net, release_flipped = release_points[point]
        if patched.cone_size(net, CONE_LIMIT) > CONE_LIMIT or release.cone_size(release_net, CONE_LIMIT) > CONE_LIMIT:
            continue
        mine = prover.term(patched, "p", net)
        theirs = prover.term(release, "r", release_net)
        prover.ask(f"(not {mine})" if flipped else mine, f"(not {theirs})" if release_flipped else theirs, point)
        proved += 1
    for point, differs in prover.answers().items():
        if differs:
            changed.append(point)
    changed.sort()
    next_state = [base for base, pin in changed if pin == "D" and base in release.registers]
    other = [point for point in changed if not (point[1] == "D" and point[0] in release.registers)]
    if other:
        raise Failure(f"{len(other)} changed points are no register's next state, such as {other[0]}; "
                      "this derivation patches next state and new registers only")

    # new logic, from the patched netlist, on the release database's signals
    final_logic = Logic(final, liberty)
    patch = Patch(final_logic, patched, liberty, prover, new_registers, places)
    register_inputs = []
    for base in next_state:
        name = release.registers[base]
        near = places.get(name)
        patched_net = patched.netlist.instances[patched.registers[base]][1]["D"]
        signal = patch.differential(name, patched_net, near, patch.new_outputs)
        if signal is None:
            signal = patch.signal(patched_net, near)
        register_inputs.append((name, "D", signal))
    new_inputs = {}
    for base, name in new_registers.items():
        pins = patched.netlist.instances[name][1]
        # the new register sits among the signals that its next state reads
        new_inputs[base] = {pin: patch.signal(pins[pin], None) for pin in ("D", "RESET_B")}

    # the patch's cells rebuilt from the spare kinds
    mapper = Mapper(liberty)
    mapped = {}

    def resolve(signal):
        if signal[0] == "new":
            name = signal[1]
            if name not in mapped:
                _, master, inputs, output, _ = next(cell for cell in patch.cells if cell[0] == name)
                mapped[name] = mapper.cell(master, {pin: resolve(source) for pin, source in inputs.items()}, output)
            return mapped[name]
        if signal[0] == "register":
            return ("register", signal[1])
        return signal

    register_gates = {}
    for base in new_registers:
        register_gates[base] = len(mapper.gates)
        mapper.gates.append(("sdfrbpq", {}))
    for base in new_registers:
        mapper.gates[register_gates[base]] = ("sdfrbpq", {pin: resolve(source) for pin, source in new_inputs[base].items()})
    register_inputs = [(name, pin, resolve(signal)) for name, pin, signal in register_inputs]

    def fixed(signal):
        if signal[0] == "register":
            return ("gate", register_gates[signal[1]])
        return signal

    gates = [(kind, {pin: fixed(signal) for pin, signal in inputs.items()}) for kind, inputs in mapper.gates]
    register_inputs = [(name, pin, fixed(signal)) for name, pin, signal in register_inputs]

    # spares: each gate takes the free spare of its kind nearest to the middle of the places
    # that it joins (release cells that drive it, registers and other gates that it drives);
    # three rounds let the gates' own places settle
    needed = {}
    for kind, _ in gates:
        needed[kind] = needed.get(kind, 0) + 1
    for kind, count in needed.items():
        if count > len(spares.get(kind, [])):
            raise Failure(f"the patch needs {count} spare {kind} cells and the layout has {len(spares.get(kind, []))}")
    loads = {index: [] for index in range(len(gates))}
    for index, (_, inputs) in enumerate(gates):
        for signal in inputs.values():
            if signal[0] == "gate":
                loads[signal[1]].append(("gate", index))
    for name, _, signal in register_inputs:
        if signal[0] == "gate":
            loads[signal[1]].append(("pin", name))
    spare_place = {name: (x, y) for kind in spares for name, x, y in spares[kind]}
    assigned = {}

    def points(index):
        found = []
        for signal in list(gates[index][1].values()) + loads[index]:
            if signal[0] == "pin" and signal[1] in places:
                found.append(places[signal[1]])
            elif signal[0] == "gate" and signal[1] in assigned:
                found.append(spare_place[assigned[signal[1]]])
        return found

    for _ in range(3):
        previous = dict(assigned)
        assigned = {}
        taken = set()
        for index, (kind, _) in enumerate(gates):
            around = points(index)
            if not around:
                around = [spare_place[name] for name in previous.values()] or [places[name] for name, _, _ in register_inputs]
            x = sum(point[0] for point in around) / len(around)
            y = sum(point[1] for point in around) / len(around)
            # A spare flip-flop must also lie near a leaf of clk's tree with room for its
            # clock: that distance counts CLOCK_WEIGHT times.
            free = [(abs(sx - x) + abs(sy - y)
                     + (CLOCK_WEIGHT * min(abs(sx - lx) + abs(sy - ly) for _, lx, ly in leaves) if kind == "sdfrbpq" else 0),
                     name) for name, sx, sy in spares[kind] if name not in taken]
            distance, name = min(free)
            assigned[index] = name
            taken.add(name)
        if assigned == previous:
            break
    names = {index: (assigned[index], SPARE_KINDS[gates[index][0]][2]) for index in assigned}

    lines = [f"# generated by eco/derive_patch.py from {arguments.release_synth}, {arguments.patched_synth}, "
             f"{arguments.release_netlist} and {arguments.release_def}; do not edit", "",
             "# spare cells that the patch uses: spare, inputs as pin and signal, output pin",
             "set eco_cells {"]
    for index, (kind, inputs) in enumerate(gates):
        pins = " ".join(f"{{{pin} {reference(signal, names)}}}" for pin, signal in sorted(inputs.items()))
        lines.append(f"    {{{assigned[index]} {{{pins}}} {SPARE_KINDS[kind][2]}}}")
    lines += ["}", "", "# new registers: spare flip-flop and the register of the patched RTL that it stands for",
              "set eco_new_registers {"]
    lines += [f"    {{{assigned[register_gates[base]]} {{{base}}}}}" for base in new_registers]
    lines += ["}", "", "# register inputs that take a new signal: register, pin, signal",
              "set eco_register_inputs {"]
    lines += [f"    {{{{{register}}} {pin} {reference(signal, names)}}}" for register, pin, signal in register_inputs]
    lines += ["}"]
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    report = [f"registers compared: {len(release.registers)}; compare points: {len(release_points)}, "
              f"simulated over {WIDTH} random states, {proved} of them with cones of at most {CONE_LIMIT} "
              f"cells proved by the solver",
              f"new registers: {len(new_registers)}"]
    report += [f"  {name} on {assigned[register_gates[base]]}" for base, name in new_registers.items()]
    report.append(f"next state changed: {len(next_state)}")
    report += [f"  {release.registers[base]}" for base in next_state]
    report.append(f"cells of the patched netlist copied: {len(patch.cells)}")
    report += [f"  {name} {master} for {origin}" for name, master, _, _, origin in patch.cells]
    report.append(f"spare cells used: {len(gates)}")
    for index, (kind, inputs) in enumerate(gates):
        x, y = spare_place[assigned[index]]
        report.append(f"  {assigned[index]} ({kind}) at {x:.2f} {y:.2f}: "
                      + ", ".join(f"{pin} {reference(signal, names)}" for pin, signal in sorted(inputs.items())))
    report.append("register inputs changed: " + str(len(register_inputs)))
    report += [f"  {register} {pin} <- {reference(signal, names)}" for register, pin, signal in register_inputs]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"derive_patch: {failure}")
        sys.exit(1)
