#!/usr/bin/env python3
# usage: scripts/sync_inputs.py NETLIST [--design design.json] [--sdc SDC] [--liberty LIB]
# The data input of each synchronizer's first stage in a flat gate-level netlist must come from
# exactly one flip-flop through cells that pass one signal (buffers, delay cells, inverters, or
# gates whose other inputs are constant), and that of a reset synchronizer must be tied to 1.
# The synchronizers are the instances of c2c_level_sync, c2c_sync and c2c_reset_sync in the RTL
# hierarchy of the design description, found in the netlist by the names of their first_stage
# registers. Cells are read by their Liberty functions, with the functional mode's case analysis
# from the SDC.

import argparse
import itertools
import json
import os
import re
import sys
from pathlib import Path

NAME = "sync_inputs"
SYNCHRONIZERS = ("c2c_level_sync", "c2c_sync", "c2c_reset_sync")
RESET_SYNCHRONIZER = "c2c_reset_sync"
MAX_HOPS = 200


def fail(figure, reason):
    print(f"FAIL {NAME} {figure} {reason}")
    sys.exit(1)


# Liberty: the functions of each cell's outputs and of its flip-flop or latch
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.!\'+\-*&|^\[\]]+|[(){};:,]', text)


def liberty_groups(tokens):
    # each group as (kind, arguments, attributes, children)
    position = 0

    def group_body():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return attributes, children
            name = token
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                attributes[name] = " ".join(value).strip('"')
                continue
            if position < len(tokens) and tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_children = group_body()
                    children.append((name, arguments, inner_attributes, inner_children))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
                continue
            if token in (";", ","):
                continue
            raise ValueError(f"unexpected {token!r} in the Liberty")
        return attributes, children

    _, top = group_body()
    return top


def read_liberty(path):
    try:
        groups = liberty_groups(liberty_tokens(Path(path).read_text()))
    except (OSError, ValueError, IndexError) as error:
        fail("none", f"the Liberty {path} could not be read: {error}")
    cells = {}
    for library in groups:
        for kind, arguments, _, children in library[3]:
            if kind != "cell":
                continue
            cell = {"inputs": [], "outputs": {}, "state": None, "next_state": None}
            for child_kind, child_arguments, attributes, _ in children:
                if child_kind == "pin":
                    if attributes.get("direction") == "input":
                        cell["inputs"].append(child_arguments[0])
                    elif attributes.get("direction") == "output":
                        cell["outputs"][child_arguments[0]] = attributes.get("function")
                elif child_kind == "ff":
                    cell["state"] = ("ff", child_arguments)
                    cell["next_state"] = attributes.get("next_state")
                elif child_kind in ("latch", "statetable"):
                    cell["state"] = (child_kind, child_arguments)
            cells[arguments[0]] = cell
    if not cells:
        fail("none", f"the Liberty {path} describes no cell")
    return cells


# Boolean functions in Liberty syntax
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            node = ("not", unary())
        elif peek() == "(":
            take()
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced {text!r}")
        else:
            token = take()
            node = ("const", int(token)) if token in ("0", "1") else ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read {text!r}")
    return node


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def reduce(node, known):
    # what a function is once the known inputs are put in: a constant, one input passed on
    # as it is or inverted, or a function of several inputs
    free = sorted(variables(node) - set(known))
    table = {}
    for values in itertools.product((0, 1), repeat=len(free)):
        table[values] = evaluate(node, dict(known, **dict(zip(free, values))))
    outputs = set(table.values())
    if len(outputs) == 1:
        return ("constant", outputs.pop())
    used = [name for index, name in enumerate(free)
            if any(table[values] != table[values[:index] + (1 - values[index],) + values[index + 1:]]
                   for values in table)]
    if len(used) == 1:
        index = free.index(used[0])
        inverted = all(table[values] != values[index] for values in table)
        return ("inverted" if inverted else "passed", used[0])
    return ("joined", used)


# netlist
def netlist_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;:=#]", text)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name[1:]) if name.startswith("\\") else name


def read_netlist(path):
    try:
        tokens = netlist_tokens(Path(path).read_text())
    except OSError as error:
        fail("none", f"the netlist {path} could not be read: {error}")
    modules = []
    position = 0

    def expression(end_tokens):
        # one connection as a list of bits: net names or constants
        nonlocal position
        bits = []
        if tokens[position] in end_tokens:
            return bits
        if tokens[position] == "{":
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits.extend(expression((",", "}")))
            position += 1
            return bits
        token = tokens[position]
        position += 1
        constant = re.fullmatch(r"(\d+)'[bB]([01_]+)", token)
        if constant:
            digits = constant.group(2).replace("_", "").zfill(int(constant.group(1)))
            return [("const", int(digit)) for digit in digits[-int(constant.group(1)):]]
        if "'" in token:
            raise ValueError(f"constant {token} is not binary")
        name = plain(token)
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            position += 3
            return [f"{name}[{high}]"]
        return [name]

    try:
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = {"name": plain(tokens[position + 1]), "ports": {}, "buses": {}, "cells": [], "assigns": []}
            while tokens[position] != ";":
                position += 1
            position += 1
            while tokens[position] != "endmodule":
                keyword = tokens[position]
                if keyword in ("input", "output", "inout", "wire"):
                    position += 1
                    width = None
                    if tokens[position] == "[":
                        width = (int(tokens[position + 1]), int(tokens[position + 3]))
                        position += 5
                    while tokens[position] != ";":
                        if tokens[position] != ",":
                            name = plain(tokens[position])
                            if keyword != "wire":
                                module["ports"][name] = keyword
                            if width:
                                module["buses"][name] = width
                        position += 1
                    position += 1
                elif keyword == "assign":
                    position += 1
                    left = expression(("=",))
                    position += 1
                    right = expression((";",))
                    position += 1
                    module["assigns"].append((left, right))
                else:
                    master = plain(keyword)
                    position += 1
                    if tokens[position] == "#":
                        depth = 0
                        position += 1
                        while True:
                            depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                            position += 1
                            if depth == 0:
                                break
                    instance = plain(tokens[position])
                    position += 2
                    pins = {}
                    while tokens[position] != ")":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        if tokens[position] != ".":
                            raise ValueError(f"instance {instance} is not connected by pin names")
                        pin = plain(tokens[position + 1])
                        position += 3
                        pins[pin] = expression((")",))
                        position += 1
                    position += 2
                    module["cells"].append((master, instance, pins))
            modules.append(module)
            position += 1
    except (IndexError, ValueError) as error:
        fail("none", f"the netlist {path} could not be read near token {position}: {error}")
    if not modules:
        fail("none", f"the netlist {path} holds no module")
    used = {master for module in modules for master, _, _ in module["cells"]}
    tops = [module for module in modules if module["name"] not in used]
    if len(tops) != 1 or len(modules) != 1:
        fail("none", f"the netlist {path} is not flat: modules {', '.join(module['name'] for module in modules)}")
    return tops[0]


def port_bits(module, name):
    if name not in module["buses"]:
        return [name]
    high, low = module["buses"][name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# RTL hierarchy: the instance paths of every synchronizer
def synchronizer_paths(design_path):
    try:
        design = json.loads(Path(design_path).read_text())
        root = Path(design_path).resolve().parent
        texts = [(root / file).read_text() for file in design["files"]]
    except (OSError, KeyError, ValueError) as error:
        fail("none", f"the RTL of {design_path} could not be read: {error}")
    bodies = {}
    for text in texts:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            bodies[match.group(1)] = match.group(2)
    instances = {}
    for name, body in bodies.items():
        found = []
        for match in re.finditer(r"\b(\w+)\s*(#\s*\()?", body):
            if match.group(1) not in bodies:
                continue
            position = match.end()
            if match.group(2):
                depth = 1
                while depth and position < len(body):
                    depth += {"(": 1, ")": -1}.get(body[position], 0)
                    position += 1
            instance = re.match(r"\s*(\w+)\s*\(", body[position:])
            if instance:
                found.append((match.group(1), instance.group(1)))
        instances[name] = found
    top = design.get("top")
    if top not in bodies:
        fail("none", f"the top {top} of {design_path} is not in its RTL")
    paths = []

    def walk(module, prefix):
        for master, instance in instances[module]:
            path = f"{prefix}{instance}"
            if master in SYNCHRONIZERS:
                paths.append((path, master))
            else:
                walk(master, f"{path}.")

    walk(top, "")
    return paths


def main():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("netlist")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sdc", default="constraints/func_133.sdc")
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--liberty", default=f"{flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    try:
        options = parser.parse_args()
    except SystemExit:
        fail("none", "usage: scripts/sync_inputs.py NETLIST [--design JSON] [--sdc SDC] [--liberty LIB]")

    cells = read_liberty(options.liberty)
    functions = {}
    for master, cell in cells.items():
        try:
            functions[master] = {pin: parse_function(text) for pin, text in cell["outputs"].items() if text}
            if cell["next_state"]:
                functions[master]["next_state"] = parse_function(cell["next_state"])
        except (ValueError, IndexError) as error:
            fail("none", f"function of {master} in the Liberty: {error}")

    # The synchronizers are judged in functional operation, whose constraints hold the test
    # inputs still by case analysis, so those ports are constants here as in timing.
    try:
        sdc = Path(options.sdc).read_text()
    except OSError as error:
        fail("none", f"the constraints {options.sdc} could not be read: {error}")
    cases = {}
    for value, ports in re.findall(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^}\]]+)\}?\]", sdc, re.M):
        for port in ports.split():
            cases[port] = int(value)
    print(f"{NAME}: case analysis from {options.sdc}: " + (", ".join(f"{port} {value}" for port, value in sorted(cases.items())) or "none"))

    module = read_netlist(options.netlist)
    drivers = {}
    loads_of_unknown = {}
    for name, direction in module["ports"].items():
        if direction == "input":
            for bit in port_bits(module, name):
                drivers[bit] = ("port", bit)
    for port in cases:
        if port not in module["ports"]:
            fail("none", f"the case analysis names {port}, which is no port of {options.netlist}")
    for left, right in module["assigns"]:
        if len(left) != len(right):
            fail("none", f"an assignment to {left[0]} in {options.netlist} has sides of different widths")
        for bit, source in zip(left, right):
            drivers[bit] = ("assign", source)
    instances = {}
    for master, instance, pins in module["cells"]:
        instances[instance] = (master, pins)
        cell = cells.get(master)
        for pin, bits in pins.items():
            for bit in bits:
                if isinstance(bit, tuple):
                    continue
                if cell is None:
                    loads_of_unknown.setdefault(bit, []).append(f"{master} {instance}")
                elif pin in cell["outputs"]:
                    if bit in drivers and drivers[bit][0] != "port":
                        fail("none", f"net {bit} has two drivers, {drivers[bit]} and {instance}/{pin}")
                    drivers[bit] = ("cell", instance, pin)

    def single_bit(instance, pin):
        bits = instances[instance][1].get(pin)
        if not bits or len(bits) != 1:
            return None
        return bits[0]

    constants = {}

    def constant(bit):
        if isinstance(bit, tuple):
            return bit[1]
        if bit in constants:
            return constants[bit]
        constants[bit] = None
        value = None
        driver = drivers.get(bit)
        if driver is None:
            value = None
        elif driver[0] == "port":
            value = cases.get(bit)
        elif driver[0] == "assign":
            value = constant(driver[1])
        elif cells[instances[driver[1]][0]]["state"] is None:
            function = functions[instances[driver[1]][0]].get(driver[2])
            if function is not None:
                reduced = reduce(function, known_inputs(driver[1], function))
                if reduced[0] == "constant":
                    value = reduced[1]
        constants[bit] = value
        return value

    def known_inputs(instance, function):
        known = {}
        for name in variables(function):
            bit = single_bit(instance, name)
            value = None if bit is None else constant(bit)
            if value is not None:
                known[name] = value
        return known

    def describe_driver(bit):
        driver = drivers.get(bit)
        if isinstance(bit, tuple):
            return f"constant {bit[1]}"
        if driver is None:
            return f"net {bit}, undriven"
        if driver[0] == "port":
            return f"port {bit}"
        if driver[0] == "assign":
            return f"net {bit}, assigned"
        return f"{instances[driver[1]][0]} {driver[1]}/{driver[2]}"

    # The path from a first stage's data pin back to its source. An inverter has one input, so
    # like a buffer it changes once for each change of its source and cannot make a pulse; it
    # is allowed and counted, and the polarity it gives is the equivalence check's concern.
    def trace(bit):
        hops = []
        inversions = 0
        for _ in range(MAX_HOPS):
            value = constant(bit)
            if value is not None:
                return ("constant", value, hops, inversions)
            driver = drivers.get(bit)
            if driver is None:
                where = ", ".join(loads_of_unknown.get(bit, []))
                return ("miss", f"net {bit} has no driver" + (f" that the Liberty describes (on {where})" if where else ""), hops, inversions)
            if driver[0] == "port":
                return ("miss", f"driven from the port {bit}, not a flip-flop", hops, inversions)
            if driver[0] == "assign":
                hops.append(f"assign {bit}")
                bit = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            master = instances[instance][0]
            cell = cells[master]
            if cell["state"] is not None and cell["state"][0] == "ff":
                output = reduce(functions[master][pin], {})
                state_names = cell["state"][1]
                if output[0] in ("passed", "inverted") and output[1] in state_names:
                    inversions += (output[0] == "inverted") + (state_names.index(output[1]) == 1)
                    return ("flip-flop", instance, hops, inversions)
                return ("miss", f"{master} {instance}/{pin} is no plain output of its flip-flop", hops, inversions)
            if cell["state"] is not None:
                return ("miss", f"driven by {master} {instance}, a {cell['state'][0]}, not a flip-flop", hops, inversions)
            function = functions[master].get(pin)
            if function is None:
                return ("miss", f"{master} {instance}/{pin} has no function in the Liberty", hops, inversions)
            known = known_inputs(instance, function)
            reduced = reduce(function, known)
            held = ", ".join(f"{name} {value} from {describe_driver(single_bit(instance, name))}"
                             for name, value in sorted(known.items()))
            if reduced[0] == "joined":
                joined = "; ".join(f"{name} from {describe_driver(single_bit(instance, name))}" for name in reduced[1])
                return ("miss", f"{master} {instance} joins {len(reduced[1])} signals ({joined})", hops, inversions)
            if reduced[0] == "inverted":
                inversions += 1
            hops.append(f"{master} {instance}" + (f" ({held})" if held else ""))
            bit = single_bit(instance, reduced[1])
            if bit is None:
                return ("miss", f"{master} {instance}/{reduced[1]} is not connected to one net", hops, inversions)
        return ("miss", f"no source within {MAX_HOPS} cells", hops, inversions)

    # first stages in the netlist
    expected = synchronizer_paths(options.design)
    if not expected:
        fail("none", f"the RTL of {options.design} has no instance of {', '.join(SYNCHRONIZERS)}")
    # The layout names the tie cells and buffers that it adds after their loads, so only
    # sequential cells are taken.
    stages = {}
    for instance, (master, pins) in instances.items():
        match = re.fullmatch(r"(.*)\.first_stage(\[\d+\])?(_reg)?(\$.*)?", instance)
        if match and master in cells and cells[master]["state"] is not None:
            stages.setdefault(match.group(1), []).append(instance)
    misses = 0
    judged = 0
    absent = 0
    resets = 0

    def miss(text):
        nonlocal misses
        misses += 1
        print(f"{NAME}: FAIL {text}")

    for path in sorted(set(stages) - {path for path, _ in expected}):
        miss(f"{', '.join(stages[path])} is the first stage of no synchronizer in the RTL hierarchy")
    for path, kind in expected:
        if path not in stages:
            miss(f"{path}.first_stage ({kind}) is not in the netlist")
            absent += 1
            continue
        for instance in sorted(stages[path]):
            judged += 1
            master, pins = instances[instance]
            cell = cells.get(master)
            label = f"{instance} ({kind}, {master})"
            if cell["state"][0] != "ff" or "next_state" not in functions[master]:
                miss(f"{label} is a {cell['state'][0]}, not a flip-flop")
                continue
            clock_bit = single_bit(instance, "CLK")
            next_state = functions[master]["next_state"]
            reduced = reduce(next_state, known_inputs(instance, next_state))
            if reduced[0] == "constant":
                held = ", ".join(f"{name} {value} from {describe_driver(single_bit(instance, name))}"
                                 for name, value in sorted(known_inputs(instance, next_state).items()))
                result = ("constant", reduced[1], [], 0)
                data_pin = f"next state ({held})"
            elif reduced[0] == "passed":
                data_pin = reduced[1]
                result = trace(single_bit(instance, data_pin))
            else:
                inputs = reduced[1] if isinstance(reduced[1], list) else [reduced[1]]
                miss(f"{label} loads a function of {', '.join(inputs)} ({reduced[0]}) in functional operation")
                continue
            via = f" through {', '.join(reversed(result[2]))}" if result[2] else ""
            polarity = {0: "", 1: ", inverted once", 2: ", inverted twice"}.get(result[3], f", inverted {result[3]} times")
            if kind == RESET_SYNCHRONIZER:
                # A reset synchronizer's first stage loads 1 once the asynchronous reset is
                # released. Its crossing is that release, so its data input must be a constant 1
                # and nothing else.
                if result[0] == "constant" and result[1] == 1:
                    resets += 1
                    print(f"{NAME}: {label} on {clock_bit}: {data_pin} tied to 1{via}")
                elif result[0] == "constant":
                    miss(f"{label}: {data_pin} tied to {result[1]}, not 1{via}")
                elif result[0] == "flip-flop":
                    miss(f"{label}: {data_pin} from flip-flop {result[1]}, not tied to 1{via}")
                else:
                    miss(f"{label}: {data_pin} not tied to 1, {result[1]}{via}")
                continue
            if result[0] == "flip-flop":
                source_clock = single_bit(result[1], "CLK")
                print(f"{NAME}: {label} on {clock_bit}: {data_pin} from flip-flop {result[1]} on {source_clock}{via}{polarity}")
            elif result[0] == "constant":
                miss(f"{label}: {data_pin} tied to {result[1]}{via}")
            else:
                miss(f"{label}: {data_pin} {result[1]}{via}")

    if judged == 0:
        fail("none", f"no synchronizer first stage found in {options.netlist}")
    if misses:
        fail(f"{misses}", f"of {judged + absent} synchronizer first stages miss in {options.netlist} "
             "(data from one flip-flop through buffers, or tied to 1 in a reset synchronizer)")
    print(f"PASS {NAME} {judged} synchronizer first stages in {options.netlist}: {judged - resets} with data from one "
          f"flip-flop through buffers, delay cells or inverters only, {resets} reset synchronizers with data tied to 1")


if __name__ == "__main__":
    main()
