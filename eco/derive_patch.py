#!/usr/bin/env python3
# usage: eco/derive_patch.py --liberty LIB --release-synth V --patched-synth V --release-netlist V
#            --out PATCH_TCL --report REPORT
# Derives the gate-level patch of a functional ECO from two synthesized netlists of the same
# script: release 1.0's and the patched RTL's.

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
    """New next-state logic: a cell of the patched netlist is copied only where no signal of
    the release database is proved equal to its output or to its complement."""

    def __init__(self, final, patched, liberty, inverted, prover):
        self.final = final
        self.patched = patched
        self.liberty = liberty
        self.prover = prover
        self.cells = []
        self.memo = {}
        self.sources = {}
        # The outputs of registers whose reset value changes, and the buffers on them, carry
        # other values once the patch is in, so they are no sources.
        changing = {net for net, (name, pin) in final.drivers.items() if base_name(name) in inverted}
        grown = True
        while grown:
            grown = False
            for name, (master, pins) in final.netlist.instances.items():
                cell = liberty.get(master)
                if cell and cell["outputs"] and all(function == BUFFER for function in cell["outputs"].values()) \
                        and pins.get("A") in changing:
                    for pin in cell["outputs"]:
                        if pins.get(pin) and pins[pin] not in changing:
                            changing.add(pins[pin])
                            grown = True
        for name, (master, pins) in sorted(final.netlist.instances.items()):
            cell = liberty.get(master)
            if cell is None:
                continue
            for pin, net in sorted(pins.items()):
                if pin in cell["outputs"] and net not in changing:
                    self.sources.setdefault(final.value(net), []).append((("pin", name, pin), net))
        for port in final.netlist.inputs:
            self.sources.setdefault(final.value(port), []).append((("port", port), port))

    def equal_source(self, net, value):
        """The first release signal with this value that the solver proves equal to the net."""
        candidates = self.sources.get(value, [])[:MATCHES]
        if not candidates:
            return None
        mine = self.prover.term(self.patched, "p", net)
        for index, (_, release_net) in enumerate(candidates):
            self.prover.ask(mine, self.prover.term(self.final, "f", release_net), index)
        answers = self.prover.answers()
        for index, (source, _) in enumerate(candidates):
            if not answers[index]:
                return source
        return None

    def signal(self, net):
        """A signal of the release database equal to the patched netlist's net, or a new cell."""
        if net in self.memo:
            return self.memo[net]
        mask = self.patched.mask
        value = self.patched.value(net)
        result = self.equal_source(net, value)
        if result is None:
            complement = self.complement_source(net, value ^ mask)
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
                result = self.signal(pins["A"])
            else:
                inputs = {input_pin: self.signal(pins[input_pin]) for input_pin in cell["inputs"] if input_pin in pins}
                result = self.new_cell(master, inputs, pin, net)
        self.memo[net] = result
        return result

    def complement_source(self, net, value):
        candidates = self.sources.get(value, [])[:MATCHES]
        if not candidates:
            return None
        mine = self.prover.term(self.patched, "p", net)
        for index, (_, release_net) in enumerate(candidates):
            self.prover.ask(f"(not {mine})", self.prover.term(self.final, "f", release_net), index)
        answers = self.prover.answers()
        for index, (source, _) in enumerate(candidates):
            if not answers[index]:
                return source
        return None

    def new_cell(self, master, inputs, output, origin):
        name = f"eco1_cell_{len(self.cells)}"
        self.cells.append((name, master, inputs, output, origin))
        return ("pin", name, output)


def reference(source):
    kind = source[0]
    if kind == "port":
        return f"port {{{source[1]}}}"
    return f"pin {{{source[1]}}} {source[2]}"


def main():
    parser = argparse.ArgumentParser(prog="eco/derive_patch.py")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--release-synth", required=True)
    parser.add_argument("--patched-synth", required=True)
    parser.add_argument("--release-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--solver", default="z3")
    arguments = parser.parse_args()
    sys.setrecursionlimit(10000)

    liberty = read_liberty(arguments.liberty)
    release = Logic(Netlist(arguments.release_synth), liberty)
    patched = Logic(Netlist(arguments.patched_synth), liberty)
    final = Netlist(arguments.release_netlist)

    # registers by name and by the polarity they are kept at
    if set(release.registers) != set(patched.registers):
        only = sorted(set(release.registers) ^ set(patched.registers))
        raise Failure(f"{len(only)} registers stand in one netlist only, such as {only[0]}")
    inverted = sorted(base for base, name in patched.registers.items()
                      if stored_inverted(name) != stored_inverted(release.registers[base]))
    for base in inverted:
        if release.registers[base] not in final.instances:
            raise Failure(f"register {release.registers[base]} is not in {final.path}")

    # next state and every other input of registers, clock gates and macros, and the outputs
    # A point whose values differ in simulation has changed. One that agrees is proved by the
    # solver where its cone is small; the larger cones of the datapath rest on the simulation
    # here and on the equivalence proof of the patched layout.
    release_points = release.compare_points()
    patched_points = patched.compare_points()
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
                      "this derivation patches next state and reset values only")
    both = sorted(set(next_state) & set(inverted))
    if both:
        raise Failure(f"register {both[0]} changes its reset value and its next state")

    # new next-state logic, from the patched netlist, on the release database's signals
    patch = Patch(Logic(final, liberty), patched, liberty, set(inverted), prover)
    register_inputs = []
    for base in next_state:
        name = patched.registers[base]
        signal = patch.signal(patched.netlist.instances[name][1]["D"])
        register_inputs.append((release.registers[base], "D", signal))

    lines = [f"# generated by eco/derive_patch.py from {arguments.release_synth}, {arguments.patched_synth} "
             f"and {arguments.release_netlist}; do not edit", "",
             "# registers whose reset value changes; each is kept inverted from now on",
             "set eco_inverted_registers {"]
    lines += [f"    {{{release.registers[base]}}}" for base in inverted]
    lines += ["}", "", "# new cells of next-state logic: name, master, inputs, output pin",
              "set eco_cells {"]
    for name, master, inputs, output, origin in patch.cells:
        pins = " ".join(f"{{{pin} {reference(source)}}}" for pin, source in sorted(inputs.items()))
        lines.append(f"    {{{name} {master} {{{pins}}} {output}}}")
    lines += ["}", "", "# register inputs that take a new signal: register, pin, signal",
              "set eco_register_inputs {"]
    lines += [f"    {{{{{register}}} {pin} {reference(signal)}}}" for register, pin, signal in register_inputs]
    lines += ["}"]
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    report = [f"registers compared: {len(release.registers)}; compare points: {len(release_points)}, "
              f"simulated over {WIDTH} random states, {proved} of them with cones of at most {CONE_LIMIT} "
              f"cells proved by the solver",
              f"reset value changed: {len(inverted)}"]
    report += [f"  {release.registers[base]} -> {patched.registers[base]}" for base in inverted]
    report.append(f"next state changed: {len(next_state)}")
    report += [f"  {release.registers[base]}" for base in next_state]
    report.append(f"new cells: {len(patch.cells)}")
    report += [f"  {name} {master} for {origin}" for name, master, _, _, origin in patch.cells]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"derive_patch: {failure}")
        sys.exit(1)
