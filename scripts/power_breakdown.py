#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

TOLERANCE = 0.001
REPAIR = re.compile(r'(rebuffer|fanout|load_slew|input|output|max_cap|hold|scan_in_buffer_|scan_out_buffer_)\d+$')
UNNAMED = re.compile(r'(_\d+_|remap\d+)$')
CLOCK_NAMES = re.compile(r'(clkbuf_|sram_clock|clk_root_delay|hclk_root_delay)')
CAPTURE = re.compile(r'(forward|back|center)_(north|south)\[\d+\]\$')
SRAM_GROUPS = ['A_CLK', 'A_MEN', 'A_WEN', 'A_REN', 'A_DIN', 'A_ADDR', 'A_BM', 'A_DLY', 'A_DOUT']


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')


# liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            fail(f'{path}: unreadable text at offset {position}')
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith('/*') or token == '\\\n':
            continue
        tokens.append(token)
    if position != len(text):
        fail(f'{path}: unreadable text at offset {position}')
    return tokens


def liberty_groups(tokens, path):
    # each group is (kind, arguments, attributes, children)
    root = ('root', [], {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == '}':
            stack.pop()
            if not stack:
                fail(f'{path}: unbalanced braces')
            index += 1
            continue
        if index + 1 >= len(tokens):
            fail(f'{path}: truncated at the end')
        if tokens[index + 1] == ':':
            # some files end an attribute with the line and no semicolon
            if index + 2 >= len(tokens) or tokens[index + 2] in '{}();:,':
                fail(f'{path}: attribute {token} has no value')
            stack[-1][2][token] = tokens[index + 2].strip('"')
            index += 3
            if index < len(tokens) and tokens[index] == ';':
                index += 1
            continue
        if tokens[index + 1] == '(':
            if ')' not in tokens[index + 2:index + 100000]:
                fail(f'{path}: {token} is not closed')
            close = tokens.index(')', index + 2)
            arguments = [item.strip('"') for item in ''.join(token if token != ',' else '\0' for token in tokens[index + 2:close]).split('\0') if item]
            following = tokens[close + 1] if close + 1 < len(tokens) else ';'
            if following == '{':
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1][2].setdefault(token, arguments)
                index = close + 2 if following == ';' else close + 1
            continue
        fail(f'{path}: unexpected token {token!r}')
    if len(stack) != 1:
        fail(f'{path}: {len(stack) - 1} groups not closed')
    return root


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def expand_pin(name):
    match = re.match(r'(\w+)\[(\d+):(\d+)\]$', name)
    if not match:
        return [name]
    high, low = int(match.group(2)), int(match.group(3))
    return [f'{match.group(1)}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]


def cell_library(path):
    root = liberty_groups(liberty_tokens(read(path), path), path)
    libraries = children(root, 'library')
    if not libraries:
        fail(f'{path}: no library group')
    cells = {}
    for cell in children(libraries[0], 'cell'):
        pins = {}
        functions = {}
        for pin in children(cell, 'pin'):
            for name in expand_pin(pin[1][0]):
                pins[name] = pin[2].get('direction', '')
                if 'function' in pin[2]:
                    functions[name] = pin[2]['function'].replace(' ', '')
        inputs = [name for name, direction in pins.items() if direction == 'input']
        outputs = [name for name, direction in pins.items() if direction == 'output']
        kind = 'logic'
        if 'clock_gating_integrated_cell' in cell[2]:
            kind = 'clock_gate'
        elif children(cell, 'ff') or children(cell, 'latch'):
            kind = 'sequential'
        elif len(inputs) == 1 and len(outputs) == 1:
            function = functions.get(outputs[0], '')
            if function == inputs[0]:
                kind = 'buffer'
            elif function in (f'!{inputs[0]}', f'!({inputs[0]})'):
                kind = 'inverter'
        elif not inputs and outputs and all(functions.get(name) in ('0', '1') for name in outputs):
            kind = 'tie'
        cells[cell[1][0]] = {'pins': pins, 'kind': kind}
    return cells


def macro_library(path):
    root = liberty_groups(liberty_tokens(read(path), path), path)
    libraries = children(root, 'library')
    if not libraries or not children(libraries[0], 'cell'):
        fail(f'{path}: no cell')
    cell = children(libraries[0], 'cell')[0]
    energy = {}
    pins = {}

    def take(pin, names):
        for name in names:
            pins[name] = pin[2].get('direction', pins.get(name, ''))
        states = []
        for power in children(pin, 'internal_power'):
            values = []
            for edge in ('rise_power', 'fall_power'):
                tables = children(power, edge)
                if not tables or 'values' not in tables[0][2]:
                    fail(f'{path}: {pin[1][0]} has an internal power without {edge} values')
                numbers = tables[0][2]['values']
                if len(numbers) != 1:
                    fail(f'{path}: {pin[1][0]} has a {edge} table, not a scalar')
                values.append(float(numbers[0]))
            states.append((power[2].get('when'), values[0], values[1]))
        if states:
            for name in names:
                energy[name] = states

    for group in cell[3]:
        if group[0] == 'pin':
            take(group, expand_pin(group[1][0]))
        elif group[0] == 'bus':
            direction = group[2].get('direction', '')
            for pin in children(group, 'pin'):
                names = expand_pin(pin[1][0])
                for name in names:
                    pins.setdefault(name, direction)
                if children(pin, 'internal_power'):
                    take(pin, names)
                    for name in names:
                        pins[name] = direction
    if 'cell_leakage_power' not in cell[2]:
        fail(f'{path}: no cell_leakage_power')
    units = libraries[0][2].get('leakage_power_unit', '1nW')
    scale = {'1nW': 1e-9, '1uW': 1e-6, '1mW': 1e-3, '1pW': 1e-12}.get(units)
    if scale is None:
        fail(f'{path}: leakage unit {units}')
    return {'name': cell[1][0], 'energy': energy, 'pins': pins,
            'leakage_w': float(cell[2]['cell_leakage_power']) * scale}


# sign-off outputs

def instance_table(path):
    lines = read(path).split('\n')
    header = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
    if lines[0].split('\t') != header:
        fail(f'{path}: header is not {" ".join(header)}')
    table = {}
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split('\t')
        if len(fields) != 6:
            fail(f'{path}:{number}: {len(fields)} fields')
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f'{path}:{number}: not a number')
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f'{path}:{number}: internal, switching and leakage do not add up to the total')
        table[fields[0]] = (fields[1], values)
    if not table:
        fail(f'{path}: no instances')
    if lines[-1] != '':
        fail(f'{path}: last line has no end')
    return table


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def activity_table(path):
    activity = {}
    lines = read(path).split('\n')
    # the values end where the loop that applies them to the pins begins
    end = next((index for index, line in enumerate(lines) if line.startswith('foreach ')), len(lines))
    if end == len(lines) or '::so::activity' not in '\n'.join(lines[end:]):
        fail(f'{path}: no loop that applies the activity')
    for number, line in enumerate(lines[:end], 1):
        if not line.strip():
            continue
        match = ACTIVITY.match(line)
        if not match:
            fail(f'{path}:{number}: unparsed line')
        name = re.sub(r'\\(.)', r'\1', match.group(1))
        try:
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f'{path}:{number}: not a number')
    if not activity:
        fail(f'{path}: no activity')
    return activity


# netlist

def netlist(path, cells):
    text = re.sub(r'//[^\n]*', '', read(path))
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    header = re.match(r'\s*module\s+(\w+)\s*\((.*?)\);', text, re.S)
    if not header:
        fail(f'{path}: no module header')
    if text.count('endmodule') != 1:
        fail(f'{path}: one flat module expected')
    body = text[header.end():text.index('endmodule')]
    ports = {}
    instances = {}
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ('input', 'output', 'inout'):
            match = re.match(r'(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$', statement)
            if not match:
                fail(f'{path}: unparsed port {statement[:60]!r}')
            name = match.group(5)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = match.group(1)
            else:
                ports[name] = match.group(1)
            continue
        if word == 'wire':
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
        if not match:
            fail(f'{path}: unparsed statement {statement[:60]!r}')
        cell, name, connections = match.groups()
        if cell not in cells:
            fail(f'{path}: cell {cell} of {name} is in no Liberty')
        pins = {}
        for connection in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)', connections):
            pin, net = connection.groups()
            if net.startswith('{'):
                nets = [item.strip() for item in net[1:-1].split(',')]
                width = len(nets)
                for offset, item in enumerate(nets):
                    pins[f'{pin}[{width - 1 - offset}]'] = item.lstrip('\\')
            elif net:
                pins[pin] = net.strip().lstrip('\\')
        leftover = re.sub(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)', '', connections)
        if leftover.replace(',', '').strip():
            fail(f'{path}: unparsed connections of {name}')
        for pin in pins:
            if pin not in cells[cell]['pins'] and re.sub(r'\[\d+\]$', '', pin) not in cells[cell]['pins']:
                fail(f'{path}: {name} connects {pin}, which {cell} does not have')
        instances[name.lstrip('\\')] = (cell, pins)
    return ports, instances


# analysis

class Design:
    def __init__(self, ports, instances, cells, activity):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.activity = activity
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in ports.items():
            if direction == 'input':
                self.driver[port] = ('', port)
        for name, (cell, pins) in instances.items():
            directions = cells[cell]['pins']
            for pin, net in pins.items():
                direction = directions.get(pin, directions.get(re.sub(r'\[\d+\]$', '', pin)))
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        return self.cells[self.instances[name][0]]['kind']

    def rate(self, key):
        if key not in self.activity:
            fail(f'activity: no entry for {key}')
        return self.activity[key][0]


def clock_network(design):
    # trace every clock pin back through buffers, inverters and gates to its port
    nets = {}
    roots = {}
    sinks = []
    for name, (cell, pins) in design.instances.items():
        kind = design.kind(name)
        for pin in pins:
            if (kind == 'sequential' and pin == 'CLK') or pin in ('A_CLK', 'A_BIST_CLK'):
                sinks.append((name, pin))
    for name, pin in sinks:
        net = design.instances[name][1][pin]
        gates = 0
        path = []
        while True:
            path.append((net, gates))
            source, source_pin = design.driver.get(net, (None, None))
            if source is None:
                fail(f'clock pin {name}.{pin} has an undriven net {net}')
            if source == '':
                root = source_pin
                break
            kind = design.kind(source)
            if kind == 'tie':
                root = None
                break
            if kind == 'clock_gate':
                gates += 1
                net = design.instances[source][1]['CLK']
            elif kind in ('buffer', 'inverter'):
                inputs = [p for p in design.instances[source][1] if design.cells[design.instances[source][0]]['pins'].get(p) == 'input']
                net = design.instances[source][1][inputs[0]]
            else:
                fail(f'clock pin {name}.{pin} is driven through {source}, which is neither a buffer nor a gate')
        if root is None:
            continue
        for net, upstream in path:
            nets[net] = (root, upstream < gates)
        roots[(name, pin)] = root
    buffers = {}
    for net, info in nets.items():
        source = design.driver[net][0]
        if source and design.kind(source) in ('buffer', 'inverter'):
            buffers[source] = info
    return buffers, roots


def unit_of(name):
    parts = name.split('.')[:-1]
    if not parts:
        return None
    parts = [part for part in parts if not part.endswith('_gate') and not re.match(r'word\[\d+\]$', part)]
    if parts[0].startswith('lane['):
        if len(parts) > 2 and parts[2] in ('u_crossbar', 'u_forward', 'u_back'):
            return '.'.join(parts[:3])
        return '.'.join(parts[:2])
    if parts[0] == 'u_line_buffer':
        if len(parts) > 2 and parts[2] in ('u_north', 'u_south'):
            return '.'.join(parts[:3]) + ('.u_sram' if name.endswith('.u_sram') else '')
        return '.'.join(parts[:3])
    if parts[0] == 'u_control':
        if len(parts) > 1 and parts[1] in ('u_ahb_slave', 'u_regfile', 'u_mbist'):
            return '.'.join(parts[:2])
        return 'u_control'
    return parts[0]


def top_unit(unit):
    parts = unit.split('.')
    if parts[0].startswith('lane['):
        return '.'.join(parts[:2])
    if parts[0] == 'u_line_buffer' and len(parts) > 1:
        return '.'.join(parts[:2])
    return parts[0]


def attribute(design, clock_buffers):
    units = {}

    def trace(name, depth=0):
        if name in units:
            return units[name]
        unit = unit_of(name)
        if unit is None:
            if name in clock_buffers or design.kind(name) == 'clock_gate':
                unit = 'clock tree'
            elif name.startswith('spare_'):
                unit = 'spare cells'
            elif name.startswith('ANTENNA'):
                unit = 'antenna diodes'
            elif design.kind(name) == 'tie':
                unit = 'tie cells at the top'
            elif UNNAMED.match(name):
                unit = 'top-level logic'
            elif REPAIR.match(name) and depth < 200:
                cell, pins = design.instances[name]
                inputs = [net for pin, net in pins.items() if design.cells[cell]['pins'].get(pin) == 'input']
                source = design.driver.get(inputs[0]) if len(inputs) == 1 else None
                if source is None:
                    unit = 'repair buffers, source not traced'
                elif source[0] == '':
                    unit = 'port inputs'
                else:
                    unit = trace(source[0], depth + 1)
            else:
                unit = 'repair buffers, source not traced'
        units[name] = unit
        return unit

    for name in design.instances:
        trace(name)
    return units


def outputs_of(design, name):
    cell, pins = design.instances[name]
    return [net for pin, net in pins.items() if design.cells[cell]['pins'].get(pin) == 'output']


def inputs_of(design, name):
    cell, pins = design.instances[name]
    return [net for pin, net in pins.items() if design.cells[cell]['pins'].get(pin) == 'input']


def combinational(design, name):
    return design.kind(name) in ('logic', 'buffer', 'inverter')


def cone(design, starts, allowed):
    found = set()
    frontier = [net for start in starts for net in outputs_of(design, start)]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in design.loads.get(net, []):
            if load in found or not combinational(design, load) or not allowed(load):
                continue
            found.add(load)
            frontier.extend(outputs_of(design, load))
    return found


def bank_of(name):
    match = re.match(r'(u_line_buffer\.u_bank\d)\.', name)
    return match.group(1) if match else None


def group_select(design, units):
    # Synthesis merges each bank's quarter select into the lane crossbars, so the select is
    # traced as the crossbar cells fed by the capture registers and the slot decode that
    # reaches them from each bank's access_slot register.
    def crossbar(name):
        return re.match(r'lane\[\d+\]\.u_lane\.u_crossbar$', units.get(name) or '') is not None

    def outside_collars(name):
        return '_collar' not in (unit_of(name) or '')

    capture = [name for name in design.instances if bank_of(name) and CAPTURE.search(name) and design.kind(name) == 'sequential']
    if not capture:
        fail('netlist: no capture registers forward_north ... center_south in the banks')
    part = {}
    for name in cone(design, capture, outside_collars):
        if crossbar(name):
            banks = set()
            for net in inputs_of(design, name):
                source = design.driver.get(net, ('', ''))[0]
                while source and REPAIR.match(source):
                    source = design.driver.get(inputs_of(design, source)[0], ('', ''))[0]
                if source in capture:
                    banks.add(bank_of(source))
            if len(banks) == 1:
                part[name] = ('first-level muxes', banks.pop())
            else:
                part[name] = ('mux tree to the tap registers', 'all banks')
        elif unit_of(name) is None or bank_of(name):
            part[name] = ('capture buffers', bank_of(name) or 'all banks')
    mux_cells = set(part)
    slots = [name for name in design.instances if bank_of(name) and re.search(r'\.access_slot\[\d\]\$', name) and design.kind(name) == 'sequential']
    for slot in slots:
        decode = cone(design, [slot], lambda name: not crossbar(name) and outside_collars(name))
        reaching = set()
        changed = True
        while changed:
            changed = False
            for name in decode - reaching:
                loads = [load for net in outputs_of(design, name) for load, pin in design.loads.get(net, [])]
                if any(load in mux_cells or load in reaching for load in loads):
                    reaching.add(name)
                    changed = True
        for name in reaching:
            bank = bank_of(slot)
            if name in part and part[name][0] == 'slot decode and its buffers' and part[name][1] != bank:
                part[name] = ('slot decode and its buffers', 'shared')
            elif name not in part:
                part[name] = ('slot decode and its buffers', bank)
    return part


def classify(design, name, units, clock_buffers, select, free):
    cell = design.instances[name][0]
    kind = design.kind(name)
    unit = units[name]
    if cell.startswith('RM_'):
        return 'SRAM macros'
    if name in clock_buffers:
        return 'clock buffers'
    if kind == 'clock_gate':
        return 'clock gates'
    if name.startswith('spare_'):
        return 'spare cells'
    if kind == 'tie':
        return 'tie cells'
    if name.startswith('ANTENNA'):
        return 'antenna diodes'
    if kind == 'sequential':
        return 'flip-flops, free-running' if free.get(name) else 'flip-flops, gated'
    if re.match(r'hold\d+$', name):
        return 'hold delay cells'
    if name in select:
        if select[name][0] == 'slot decode and its buffers':
            return 'group select, slot decode'
        if select[name][0] == 'first-level muxes':
            return 'group select and crossbar, first-level muxes'
        if select[name][0] == 'mux tree to the tap registers':
            return 'crossbar, mux tree to the tap registers'
        return 'capture register buffers'
    if re.match(r'lane\[\d+\]\.u_lane\.u_(forward|back)$', unit):
        return 'multipliers and sums'
    if re.match(r'lane\[\d+\]\.u_lane\.u_crossbar$', unit):
        return 'crossbar, other'
    if REPAIR.match(name):
        return 'repair buffers'
    return 'other logic'


def probability(when, duty):
    # pins taken as independent, as a static power analysis does
    tokens = re.findall(r'[A-Za-z_]\w*|[!&|*+()]', when)
    if ''.join(tokens) != re.sub(r'\s+', '', when):
        fail(f'SRAM Liberty: cannot read when "{when}"')
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def term():
        token = take() if peek() is not None else None
        if token == '!':
            return 1 - term()
        if token == '(':
            value = either()
            if take() != ')':
                fail(f'SRAM Liberty: unbalanced when "{when}"')
            return value
        if token is None or not re.match(r'\w', token):
            fail(f'SRAM Liberty: cannot read when "{when}"')
        return duty(token)

    def both():
        value = term()
        while peek() in ('&', '*'):
            take()
            value *= term()
        return value

    def either():
        value = both()
        while peek() in ('|', '+'):
            take()
            other = both()
            value = value + other - value * other
        return value

    result = either()
    if peek() is not None:
        fail(f'SRAM Liberty: cannot read when "{when}"')
    return result


def clock_state(when):
    literals = dict((name, not negated) for negated, name in re.findall(r'(!?)\s*(A_\w+)', when))
    if set(literals) != {'A_MEN', 'A_WEN', 'A_REN'}:
        fail(f'SRAM Liberty: A_CLK state "{when}" does not name A_MEN, A_WEN and A_REN')
    return literals['A_MEN'], literals['A_WEN'], literals['A_REN']


def energy_of(states, wanted):
    for when, rise, fall in states:
        if clock_state(when) == wanted:
            return rise + fall
    fail(f'SRAM Liberty: no A_CLK state {wanted}')


def sram_pins(design, macro, macros, instance_power):
    rows = collections.OrderedDict()
    what_if = collections.OrderedDict()
    couplings = set()
    for name in macros:
        def duty(pin):
            key = f'{name}.{pin}'
            if key not in design.activity:
                fail(f'activity: no entry for {key}')
            return design.activity[key][1]

        def rate(pin):
            return design.rate(f'{name}.{pin}')

        men, wen, ren = duty('A_MEN'), duty('A_WEN'), duty('A_REN')
        # the states that the RTL allows, from the duties of the three enables
        if abs(ren + wen - 1) < 0.01 and wen <= men + 0.001:
            couplings.add('A_REN is the inverse of A_WEN, A_WEN only with A_MEN')
            driven = {(True, True, False): wen, (True, False, True): men - wen, (False, False, True): 1 - men}
        elif ren + wen <= men + 0.001:
            couplings.add('A_REN and A_WEN only with A_MEN, never both')
            driven = {(True, True, False): wen, (True, False, True): ren, (True, False, False): men - wen - ren,
                      (False, False, False): 1 - men}
        else:
            fail(f'{name}: A_MEN {men:.4f}, A_WEN {wen:.4f} and A_REN {ren:.4f} fit no known coupling')

        # the same accesses with A_REN driven from the read enable
        clock_cycles = rate('A_CLK') / 2
        states = macro['energy']['A_CLK']
        reads = driven[(True, False, True)]
        idle = (False, False, True) if (False, False, True) in driven else (False, False, False)
        for label, read_enable, idle_state in (('A_REN as built', ren, idle), ('A_REN from the read enable', reads, (False, False, False))):
            levels = {'A_MEN': men, 'A_WEN': wen, 'A_REN': read_enable}
            driven_energy = wen * energy_of(states, (True, True, False)) + reads * energy_of(states, (True, False, True)) + \
                (1 - men) * energy_of(states, idle_state)
            row = what_if.setdefault(label, [0.0, 0.0])
            row[0] += clock_cycles * driven_energy * 1e-12
            row[1] += clock_cycles * sum((rise + fall) * probability(when, levels.get) for when, rise, fall in states) * 1e-12
        for pin, states in macro['energy'].items():
            group = re.sub(r'\[\d+\]$', '', pin)
            toggles = rate(pin)
            if group == 'A_CLK':
                for when, rise, fall in states:
                    state = clock_state(when)
                    label = ('A_CLK, write' if state[1] else 'A_CLK, read' if state[2] else 'A_CLK, no access') \
                        if state[0] else 'A_CLK, A_MEN low'
                    row = rows.setdefault(label, [0.0, 0.0, 0.0])
                    cycles = toggles / 2
                    row[0] += cycles * driven.get(state, 0.0)
                    row[1] += cycles * (rise + fall) * driven.get(state, 0.0) * 1e-12
                    row[2] += toggles * (rise + fall) / 2 * probability(when, duty) * 1e-12
                continue
            if group.startswith('A_BIST'):
                group = 'A_BIST pins'
            elif group not in SRAM_GROUPS:
                fail(f'SRAM Liberty: pin {pin} has internal power but no row')
            value = sum(toggles * (rise + fall) / 2 * (probability(when, duty) if when else 1.0)
                        for when, rise, fall in states) * 1e-12
            row = rows.setdefault(group, [0.0, 0.0, 0.0])
            row[0] += toggles
            row[1] += value
            row[2] += value
        row = rows.setdefault('leakage', [0.0, 0.0, 0.0])
        row[1] += macro['leakage_w']
        row[2] += macro['leakage_w']
    switching = sum(instance_power[name][1][1] for name in macros)
    rows['A_DOUT load, switching in the instance table'] = [0.0, switching, switching]
    return rows, sorted(couplings), what_if


def main():
    parser = argparse.ArgumentParser(description='workload power of a sign-off run by unit, by cell class and by SRAM pin')
    parser.add_argument('signoff', help='sign-off output folder (report.json, power/instances.tsv, activity/activity.tcl)')
    parser.add_argument('netlist', help='final netlist of the layout that sign-off read')
    parser.add_argument('--sram-liberty', required=True, help="the SRAM macro's typical Liberty")
    kit = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib')
    parser.add_argument('--cell-liberty', default=kit, help='standard cell Liberty for pin directions and functions')
    parser.add_argument('--tsv', help='write every table here')
    parser.add_argument('--instances', help="write each instance's unit, class and power here")
    parser.add_argument('--goal-mw', type=float,
                        help='fail when the workload power with the SRAM pins as driven is above this figure')
    arguments = parser.parse_args()

    cells = cell_library(arguments.cell_liberty)
    macro = macro_library(arguments.sram_liberty)
    cells[macro['name']] = {'pins': macro['pins'], 'kind': 'macro'}
    power = instance_table(os.path.join(arguments.signoff, 'power', 'instances.tsv'))
    activity = activity_table(os.path.join(arguments.signoff, 'activity', 'activity.tcl'))
    try:
        figures = json.loads(read(os.path.join(arguments.signoff, 'report.json')))['figures']
    except (ValueError, KeyError):
        fail('report.json has no figures')
    ports, instances = netlist(arguments.netlist, cells)
    design = Design(ports, instances, cells, activity)

    for name, (cell, values) in power.items():
        if name in instances:
            if instances[name][0] != cell:
                fail(f'{name} is {cell} in the instance table and {instances[name][0]} in the netlist')
        elif not cell.startswith(('sg13g2_fill', 'sg13g2_decap')):
            fail(f'{name} ({cell}) of the instance table is not in the netlist')
    for name in instances:
        if name not in power:
            fail(f'{name} of the netlist is not in the instance table')
    total = sum(values[3] for cell, values in power.values()) * 1e3

    def milliwatts(name):
        return power[name][1][3] * 1e3

    clock_buffers, roots = clock_network(design)
    for name in instances:
        if CLOCK_NAMES.match(name) and name not in clock_buffers:
            fail(f'{name} is named as a clock buffer but drives no clock pin')
    free = {}
    for (name, pin), root in roots.items():
        if pin == 'CLK':
            free[name] = design.rate(f'{name}.CLK') >= 0.999 * design.rate(root)
    units = attribute(design, clock_buffers)
    select = group_select(design, units)
    classes = {}
    for name in power:
        if name not in instances:
            classes[name] = 'fill cells'
            units[name] = 'fill cells'
        else:
            classes[name] = classify(design, name, units, clock_buffers, select, free)
    output = []

    # units
    unit_power = collections.defaultdict(float)
    unit_count = collections.Counter()
    for name in power:
        unit_power[units[name]] += milliwatts(name)
        unit_count[units[name]] += 1
    tops = collections.defaultdict(list)
    for unit in unit_power:
        tops[top_unit(unit)].append(unit)
    rows = []
    for top in sorted(tops, key=lambda key: -sum(unit_power[unit] for unit in tops[key])):
        members = sorted(tops[top])
        rows.append((top, sum(unit_count[unit] for unit in members), sum(unit_power[unit] for unit in members)))
        if len(members) > 1:
            for unit in members:
                label = unit[len(top) + 1:] if unit != top else '(own logic)'
                rows.append(('  ' + label, unit_count[unit], unit_power[unit]))
    output.append(('by unit', ('unit', 'cells', 'mW'), rows))
    if abs(sum(unit_power.values()) - total) > TOLERANCE * total:
        fail('units do not add up to the total')

    # classes
    class_power = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    class_count = collections.Counter()
    for name, group in classes.items():
        for index in range(3):
            class_power[group][index] += power[name][1][[0, 1, 3][index]] * 1e3
        class_count[group] += 1
    rows = [(group, class_count[group]) + tuple(class_power[group]) for group in sorted(class_power, key=lambda key: -class_power[key][2])]
    class_sum = sum(entry[2] for entry in class_power.values())
    rows.append(('sum of the classes', sum(class_count.values()), None, None, class_sum))
    rows.append(('instance table', len(power), None, None, total))
    output.append(('by cell class', ('class', 'cells', 'internal mW', 'switching mW', 'mW'), rows))
    if abs(class_sum - total) > TOLERANCE * total:
        fail(f'classes add up to {class_sum:.4f} mW against the total of {total:.4f} mW')
    if figures.get('power_mw') is None or abs(class_sum - figures['power_mw']) > TOLERANCE * figures['power_mw']:
        fail(f'classes add up to {class_sum:.4f} mW against power_mw {figures.get("power_mw")} in report.json')

    # the power check's own groups
    groups = collections.OrderedDict((('clock', ('clock buffers', 'clock gates')), ('sequential', ('flip-flops, free-running', 'flip-flops, gated')),
                                      ('macro', ('SRAM macros',)), ('combinational', None)))
    rows = []
    for group, members in groups.items():
        if members is None:
            mine = class_sum - sum(rows[index][2] for index in range(len(rows)))
        else:
            mine = sum(class_power[member][2] for member in members if member in class_power)
        rows.append((group, figures.get(f'{group}_power_mw'), mine))
    output.append(('power check groups', ('group', 'report mW', 'classes mW'), rows))

    # flip-flops by unit
    flops = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, group in classes.items():
        if group.startswith('flip-flops'):
            unit = units[name] if units[name].startswith('lane[') else top_unit(units[name])
            index = 0 if group.endswith('free-running') else 2
            flops[unit][index] += 1
            flops[unit][index + 1] += milliwatts(name)
    rows = [(unit,) + tuple(flops[unit]) for unit in sorted(flops, key=lambda key: -(flops[key][1] + flops[key][3]))]
    output.append(('flip-flops by unit', ('unit', 'free', 'free mW', 'gated', 'gated mW'), rows))

    # flip-flop energy per clock cycle from the instance table
    samples = []
    for name, group in classes.items():
        if group.startswith('flip-flops') and instances[name][0] == 'sg13g2_sdfrbpq_1':
            samples.append((design.rate(f'{name}.CLK') / 2, design.rate(f'{name}.Q'), power[name][1][3]))
    fit = least_squares(samples)
    output.append(('flip-flop power fit, sg13g2_sdfrbpq_1', ('term', 'flip-flops', 'value'), [
        ('pJ a clock cycle', len(samples), fit[0] * 1e12),
        ('pJ an output toggle', len(samples), fit[1] * 1e12),
        ('uW constant', len(samples), fit[2] * 1e6),
        ('uW residual, rms', len(samples), fit[3] * 1e6)]))

    # group select by part and bank
    parts = collections.defaultdict(lambda: [0, 0.0])
    for name, key in select.items():
        parts[key][0] += 1
        parts[key][1] += milliwatts(name)
    rows = [(f'{key[0]}, {key[1]}',) + tuple(parts[key]) for key in sorted(parts)]
    rows.append(('sum', sum(entry[0] for entry in parts.values()), sum(entry[1] for entry in parts.values())))
    output.append(('group select and crossbar muxes by part and bank', ('part', 'cells', 'mW'), rows))

    # repair buffers by the class of the cell that drives them
    sources = collections.defaultdict(lambda: [0, 0.0])
    for name, group in classes.items():
        if group != 'repair buffers':
            continue
        source = name
        while source and REPAIR.match(source):
            inputs = inputs_of(design, source)
            source = design.driver.get(inputs[0], ('', ''))[0] if len(inputs) == 1 else ''
        key = classes.get(source, 'port inputs') if source else 'port inputs'
        sources[key][0] += 1
        sources[key][1] += milliwatts(name)
    rows = [(key,) + tuple(sources[key]) for key in sorted(sources, key=lambda key: -sources[key][1])]
    output.append(('repair buffers by the class of their source', ('source', 'cells', 'mW'), rows))

    # clock buffers by root and branch
    branches = collections.defaultdict(lambda: [0, 0.0])
    for name, (root, after_gate) in clock_buffers.items():
        if name.startswith('sram_clock'):
            branch = f'{root}, SRAM clock branches'
        elif after_gate:
            branch = f'{root}, after clock gates'
        else:
            branch = f'{root}, tree to the gates and free-running registers'
        branches[branch][0] += 1
        branches[branch][1] += milliwatts(name)
    rows = [(branch,) + tuple(branches[branch]) for branch in sorted(branches)]
    output.append(('clock buffers by branch', ('branch', 'cells', 'mW'), rows))

    # clock leaves by the registers and gates that they drive
    leaves = collections.defaultdict(lambda: [0, 0.0])
    trunk = [0, 0.0]
    for name, (root, after_gate) in clock_buffers.items():
        if after_gate or name.startswith('sram_clock'):
            continue
        sinks = [(load, pin) for net in outputs_of(design, name) for load, pin in design.loads.get(net, [])
                 if load not in clock_buffers]
        if not sinks:
            trunk[0] += 1
            trunk[1] += milliwatts(name)
            continue
        for load, pin in sinks:
            kind = design.kind(load)
            what = 'free-running flip-flops' if kind == 'sequential' and free.get(load) else \
                'gated flip-flops' if kind == 'sequential' else 'clock gates' if kind == 'clock_gate' else design.instances[load][0]
            unit = units[load] if units[load].startswith('lane[') else top_unit(units[load])
            unit = re.sub(r'^lane\[\d+\]\.u_lane', 'lanes', unit)
            key = (f'{root}, {what}', unit)
            leaves[key][0] += 1
            leaves[key][1] += milliwatts(name) / len(sinks)
    rows = [(f'{key[0]}, {key[1]}',) + tuple(leaves[key]) for key in sorted(leaves, key=lambda key: -leaves[key][1])]
    rows.append(('trunk buffers, no register or gate on their nets', trunk[0], trunk[1]))
    output.append(('clock buffers before the gates, shared out over the pins they drive', ('pins driven', 'pins', 'mW'), rows))

    # hold cells by the pin at the end of their chain
    ends = collections.defaultdict(lambda: [0, 0.0])
    for name in instances:
        if classes[name] != 'hold delay cells':
            continue
        loads = [(load, pin) for net in outputs_of(design, name) for load, pin in design.loads.get(net, [])]
        while len(loads) == 1 and (REPAIR.match(loads[0][0]) or design.kind(loads[0][0]) == 'buffer'):
            loads = [(load, pin) for net in outputs_of(design, loads[0][0]) for load, pin in design.loads.get(net, [])]
        if any(design.instances[load][0] == macro['name'] for load, pin in loads):
            pins = sorted({re.sub(r'\[\d+\]$', '', pin) for load, pin in loads if design.instances[load][0] == macro['name']})
            key = 'SRAM ' + ', '.join(pins)
        elif all(design.kind(load) == 'sequential' for load, pin in loads):
            key = 'flip-flops of ' + ', '.join(sorted({re.sub(r'^lane\[\d+\]\.u_lane', 'lanes', top_unit(units[load])) for load, pin in loads}))
        else:
            key = 'logic'
        ends[key][0] += 1
        ends[key][1] += milliwatts(name)
    rows = [(key,) + tuple(ends[key]) for key in sorted(ends, key=lambda key: -ends[key][1])]
    output.append(('hold delay cells by the pins they feed', ('feeds', 'cells', 'mW'), rows))

    # drive strength outside the clock tree
    strengths = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, group in classes.items():
        if group in ('clock buffers', 'clock gates', 'SRAM macros', 'fill cells', 'spare cells', 'tie cells', 'antenna diodes') or \
                group.startswith('flip-flops'):
            continue
        match = re.search(r'_(\d+)$', power[name][0])
        key = ('repair buffers' if group == 'repair buffers' else 'logic', int(match.group(1)) if match else 0)
        strengths[key][0] += 1
        strengths[key][1] += power[name][1][0] * 1e3
        strengths[key][2] += milliwatts(name)
    rows = [(f'{key[0]}, size {key[1]}',) + tuple(strengths[key]) for key in sorted(strengths)]
    output.append(('logic and repair buffers by drive strength', ('cells', 'count', 'internal mW', 'mW'), rows))

    # SRAM pins
    macros = sorted(name for name, (cell, pins) in instances.items() if cell == macro['name'])
    sram_rows, couplings, what_if = sram_pins(design, macro, macros, power)
    rows = [(key, values[0], values[1] * 1e3, values[2] * 1e3) for key, values in sram_rows.items()]
    macro_total = sum(milliwatts(name) for name in macros)
    independent = sum(values[2] for values in sram_rows.values()) * 1e3
    if abs(independent - macro_total) > 0.01 * macro_total:
        fail(f'SRAM pins with independent states add up to {independent:.3f} mW against {macro_total:.3f} mW in the instance table')
    coupled = sum(values[1] for values in sram_rows.values()) * 1e3
    rows.append(('sum', None, coupled, independent))
    rows.append(('instance table', None, macro_total, macro_total))
    output.append((f'SRAM macros by pin, {len(macros)} macros, {"; ".join(couplings)}',
                   ('pin', 'toggles or edges/s', 'mW, states as driven', 'mW, pins independent'), rows))

    rows = [(key, values[0] * 1e3, values[1] * 1e3) for key, values in what_if.items()]
    output.append(('SRAM A_CLK with the same accesses', ('A_REN', 'mW, states as driven', 'mW, pins independent'), rows))

    # SRAM with A_MEN low
    frequency = design.rate('clk') / 2
    energy = {when.replace(' ', ''): rise for when, rise, fall in macro['energy']['A_CLK'] if when}
    rows = []
    for label, state in (('A_MEN low, A_REN high', '!A_MEN&!A_WEN&A_REN'), ('A_MEN low, A_REN low', '!A_MEN&!A_WEN&!A_REN')):
        each = frequency * energy[state] * 1e-12 + macro['leakage_w']
        rows.append((label, energy[state], each * 1e6, each * len(macros) * 1e3))
    output.append((f'SRAM macro idle at {frequency / 1e6:.2f} MHz, typical Liberty',
                   ('state', 'pJ a cycle', 'uW a macro', f'mW for {len(macros)}'), rows))

    # The power check weighs each SRAM clock state by the product of the enables' duties, as
    # if they were independent. The macros' pins as the RTL drives them are taken in its place.
    total = sum(milliwatts(name) for name in instances)
    as_driven = total - macro_total + coupled
    rows = [('power check', total), ('SRAM macros in the power check', macro_total), ('SRAM macros as driven', coupled),
            ('power with the SRAMs as driven', as_driven)]
    output.append(('workload power with the SRAM pins as driven', ('figure', 'mW'), rows))

    print_tables(output)
    if arguments.goal_mw is not None:
        verdict = 'PASS' if as_driven <= arguments.goal_mw else 'FAIL'
        print(f'{verdict} power_as_driven {as_driven:.3f} mW with the SRAM pins as driven, at most {arguments.goal_mw} mW '
              f'(power check {total:.3f} mW, SRAM macros {macro_total:.3f} mW there and {coupled:.3f} mW as driven)')
        if verdict == 'FAIL':
            sys.exit(1)
    if arguments.tsv:
        write_tsv(arguments.tsv, output)
    if arguments.instances:
        with open(arguments.instances, 'w') as handle:
            handle.write('instance\tcell\tunit\tclass\tinternal_mw\tswitching_mw\ttotal_mw\n')
            for name in sorted(power):
                values = power[name][1]
                handle.write(f'{name}\t{power[name][0]}\t{units[name]}\t{classes[name]}\t'
                             f'{values[0] * 1e3:.6g}\t{values[1] * 1e3:.6g}\t{values[3] * 1e3:.6g}\n')


def least_squares(samples):
    # power = a * clock cycles + b * output toggles + c
    sums = [[0.0] * 3 for _ in range(3)]
    right = [0.0] * 3
    for clock, data, value in samples:
        vector = (clock, data, 1.0)
        for row in range(3):
            right[row] += vector[row] * value
            for column in range(3):
                sums[row][column] += vector[row] * vector[column]
    solution = solve(sums, right)
    residual = sum((value - solution[0] * clock - solution[1] * data - solution[2]) ** 2 for clock, data, value in samples)
    return solution + [(residual / max(len(samples), 1)) ** 0.5]


def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[row][:] + [vector[row]] for row in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            fail('flip-flop fit is singular')
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[row][size] / rows[row][row] for row in range(size)]


def cell_text(value, column):
    if value is None:
        return ''
    if isinstance(value, str):
        return value
    if isinstance(value, int):
        return f'{value:,}'
    if 'toggles' in column:
        return f'{value:.4g}'
    if column == 'value' or 'pJ' in column:
        return f'{value:.4f}'
    return f'{value:.3f}'


def print_tables(output):
    for title, columns, rows in output:
        texts = [[cell_text(value, column) for value, column in zip(row, columns)] for row in rows]
        widths = [max([len(column)] + [len(text[index]) for text in texts]) for index, column in enumerate(columns)]
        print(title)
        print('  '.join(column.ljust(width) if index == 0 else column.rjust(width) for index, (column, width) in enumerate(zip(columns, widths))))
        for text in texts:
            print('  '.join(item.ljust(width) if index == 0 else item.rjust(width) for index, (item, width) in enumerate(zip(text, widths))))
        print()


def write_tsv(path, output):
    with open(path, 'w') as handle:
        for title, columns, rows in output:
            handle.write(f'{title}\t{columns[0]}\t' + '\t'.join(columns[1:]) + '\n')
            for row in rows:
                handle.write(f'{title}\t{row[0].strip()}\t' + '\t'.join(cell_text(value, column) for value, column in zip(row[1:], columns[1:])) + '\n')


if __name__ == '__main__':
    try:
        main()
    except Failure as error:
        print(f'power_breakdown: FAIL {error}', file=sys.stderr)
        sys.exit(1)
