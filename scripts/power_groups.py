#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import hashlib
import json
import math
import os
import re
import sys
import time
from collections import defaultdict


class InputError(Exception):
    pass


# LIBERTY

LIBERTY_TOKEN = re.compile(
    r'\s*(?:'
    r'(?P<close>\})'
    r'|(?P<group>[A-Za-z_][\w.]*)\s*\((?P<group_args>[^)]*)\)\s*\{'
    r'|(?P<complex>[A-Za-z_][\w.]*)\s*\((?P<complex_args>[^)]*)\)\s*;?'
    r'|(?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(?:;|\n)'
    r')', re.S)


def read_liberty(path, cells):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    stack = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            raise InputError(f'{path}:{line}: unparsed Liberty text')
        position = match.end()
        if match.group('close'):
            if not stack:
                raise InputError(f'{path}: unbalanced braces')
            stack.pop()
        elif match.group('group'):
            kind = match.group('group')
            name = match.group('group_args').strip().strip('"')
            stack.append((kind, name))
            if kind == 'cell':
                cells[name] = {'pins': {}, 'sequential': False, 'clock_gate': False}
            elif kind in ('pin', 'bus') and len(stack) == 3 and stack[1][0] == 'cell':
                cells[stack[1][1]]['pins'][name] = {'direction': None, 'clock': False,
                                                    'function': None, 'capacitance': None}
            elif kind in ('ff', 'latch', 'ff_bank', 'latch_bank') and len(stack) == 3:
                cells[stack[1][1]]['sequential'] = True
            elif kind == 'memory' and len(stack) == 3:
                cells[stack[1][1]]['memory'] = True
        elif match.group('simple'):
            if len(stack) < 2 or stack[1][0] != 'cell':
                continue
            cell = cells[stack[1][1]]
            key = match.group('simple')
            value = match.group('value').strip().strip('"')
            if len(stack) == 2 and key == 'clock_gating_integrated_cell':
                cell['clock_gate'] = True
            if len(stack) == 3 and stack[2][0] in ('pin', 'bus'):
                pin = cell['pins'][stack[2][1]]
                if key == 'direction':
                    pin['direction'] = value
                elif key == 'clock' and value == 'true':
                    pin['clock'] = True
                elif key == 'function':
                    pin['function'] = value
                elif key == 'capacitance':
                    pin['capacitance'] = float(value)
    if stack:
        raise InputError(f'{path}: unbalanced braces')


# NETLIST

IDENTIFIER = r'(?:\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)'
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)
INSTANCE = re.compile(r'(\w+)\s+(' + IDENTIFIER + r')\s*\((.*)\)$', re.S)
DECLARATION = re.compile(r'(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$', re.S)


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:]
    return re.sub(r'\s+', '', text)


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.buses = {}
        self.drivers = {}
        self.loads = defaultdict(list)


def split_bits(text, netlist, where):
    text = text.strip()
    if text == '':
        return []
    if text.startswith('{'):
        if not text.endswith('}'):
            raise InputError(f'{where}: unparsed concatenation')
        bits = []
        for part in re.findall(r'\\\S+|[^,\s{}]+(?:\s*\[\d+\])?', text[1:-1]):
            bits.extend(split_bits(part, netlist, where))
        return bits
    if not re.fullmatch(IDENTIFIER, text):
        raise InputError(f'{where}: unparsed connection {text!r}')
    name = net_name(text)
    if name in netlist.buses:
        high, low = netlist.buses[name]
        step = -1 if high >= low else 1
        return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
    return [name]


def read_netlist(path, liberty):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    netlist = Netlist()
    modules = 0
    statements = re.split(r';', text)
    for number, statement in enumerate(statements):
        statement = statement.strip()
        where = f'{path}: statement {number + 1}'
        if statement.startswith('endmodule'):
            statement = statement[len('endmodule'):].strip()
            if not statement:
                continue
        if statement == '':
            continue
        if statement.startswith('module '):
            modules += 1
            if modules > 1:
                raise InputError(f'{where}: more than one module, the netlist must be flat')
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in re.findall(r'\\\S+|[A-Za-z_][\w$]*', names):
                name = net_name(name)
                if high is not None:
                    netlist.buses[name] = (int(high), int(low))
                    bits = [f'{name}[{bit}]' for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                else:
                    bits = [name]
                if kind != 'wire':
                    for bit in bits:
                        netlist.ports[bit] = kind
                        if kind == 'input':
                            netlist.drivers[bit] = (None, bit)
            continue
        if statement.startswith('assign'):
            raise InputError(f'{where}: assign statements are not supported')
        instance = INSTANCE.match(statement)
        if not instance:
            raise InputError(f'{where}: unparsed statement {statement[:60]!r}')
        cell, name, body = instance.groups()
        name = net_name(name)
        if cell not in liberty:
            raise InputError(f'{where}: cell {cell} is in no Liberty file')
        if name in netlist.cells:
            raise InputError(f'{where}: instance {name} appears twice')
        netlist.cells[name] = cell
        pins = {}
        consumed = 0
        for connection in CONNECTION.finditer(body):
            if connection.start() != consumed and body[consumed:connection.start()].strip():
                raise InputError(f'{where}: unparsed connection list of {name}')
            consumed = connection.end()
            pin, expression = connection.groups()
            if pin not in liberty[cell]['pins']:
                raise InputError(f'{where}: {cell} has no pin {pin}')
            pins[pin] = split_bits(expression, netlist, where)
        if body[consumed:].strip():
            raise InputError(f'{where}: unparsed connection list of {name}')
        netlist.pins[name] = pins
    if modules != 1:
        raise InputError(f'{path}: no module found')

    for name, pins in netlist.pins.items():
        cell = liberty[netlist.cells[name]]
        for pin, bits in pins.items():
            direction = cell['pins'][pin]['direction']
            width = len(bits)
            for index, bit in enumerate(bits):
                pin_name = pin if width == 1 else f'{pin}[{width - 1 - index}]'
                if direction == 'output':
                    if bit in netlist.drivers:
                        raise InputError(f'{path}: net {bit} has two drivers')
                    netlist.drivers[bit] = (name, pin_name)
                elif direction == 'input':
                    netlist.loads[bit].append((name, pin_name))
                else:
                    raise InputError(f'{path}: pin {pin} of {cell} has direction {direction}')
    for port, kind in netlist.ports.items():
        if kind == 'output':
            netlist.loads[port].append((None, port))
    return netlist


# ACTIVITY

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    depth = 0
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip('\n')
            if depth or line.startswith('foreach '):
                depth += line.count('{') - line.count('}')
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise InputError(f'{path}:{number}: unparsed line')
            key = re.sub(r'\\(.)', r'\1', match.group(1))
            try:
                toggles, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f'{path}:{number}: unparsed figures')
            if not (toggles >= 0 and 0 <= duty <= 1):
                raise InputError(f'{path}:{number}: figures out of range')
            activity[key] = (toggles, duty)
    if depth:
        raise InputError(f'{path}: unbalanced braces')
    if not activity:
        raise InputError(f'{path}: no activity')
    return activity


# INSTANCE POWER

COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']


def read_instances(path):
    instances = {}
    with open(path) as lines:
        header = lines.readline().rstrip('\n').split('\t')
        if header != COLUMNS:
            raise InputError(f'{path}:1: unexpected header')
        for number, line in enumerate(lines, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(COLUMNS):
                raise InputError(f'{path}:{number}: {len(fields)} fields')
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise InputError(f'{path}:{number}: unparsed figures')
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise InputError(f'{path}:{number}: total is not the sum of its parts')
            if fields[0] in instances:
                raise InputError(f'{path}:{number}: instance {fields[0]} appears twice')
            instances[fields[0]] = {'cell': fields[1], 'internal': internal,
                                    'switching': switching, 'leakage': leakage, 'total': total}
    if not instances:
        raise InputError(f'{path}: no instances')
    return instances


# CELL FUNCTIONS

FUNCTION_TOKEN = re.compile(r'\s*([A-Za-z_]\w*|[01]|[()!*&+|^\']|\s)')


def compile_function(text):
    tokens = [token for token in FUNCTION_TOKEN.findall(text) if token.strip()]
    if ''.join(tokens) != re.sub(r'\s+', '', text):
        raise InputError(f'unparsed cell function {text!r}')
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return ('not', primary())
        if token == '(':
            node = disjunction()
            if take() != ')':
                raise InputError(f'unbalanced cell function {text!r}')
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif re.fullmatch(r'[A-Za-z_]\w*', token):
            node = ('pin', token)
        else:
            raise InputError(f'unparsed cell function {text!r}')
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def exclusive():
        node = primary()
        while peek() == '^':
            take()
            node = ('xor', node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise InputError(f'unparsed cell function {text!r}')
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    if kind == 'not':
        return mask & ~evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def prepare_cells(liberty):
    for name, cell in liberty.items():
        inputs = [pin for pin, data in cell['pins'].items() if data['direction'] == 'input']
        outputs = [pin for pin, data in cell['pins'].items() if data['direction'] == 'output']
        cell['inputs'] = inputs
        cell['outputs'] = outputs
        cell['clock_pins'] = [pin for pin in inputs if cell['pins'][pin]['clock']]
        cell['functions'] = {}
        combinational = not cell['sequential'] and not cell['clock_gate'] and not cell.get('memory')
        cell['combinational'] = combinational
        if combinational:
            for pin in outputs:
                if cell['pins'][pin]['function'] is not None:
                    cell['functions'][pin] = compile_function(cell['pins'][pin]['function'])
        cell['buffer'] = None
        if combinational and len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell['functions']:
            tree = cell['functions'][outputs[0]]
            if tree == ('pin', inputs[0]):
                cell['buffer'] = 'buffer'
            elif tree == ('not', ('pin', inputs[0])):
                cell['buffer'] = 'inverter'


# CLOCK TREES

class ClockTree:
    def __init__(self):
        self.domain = {}          # cell of the tree, gate or sink -> clock port
        self.tree_cells = set()
        self.gates = set()
        self.sinks = {}           # (instance, pin) -> net
        self.parent = {}          # cell -> driver of its clock input, None for a port


def trace_clocks(netlist, liberty, clocks):
    tree = ClockTree()
    for clock in clocks:
        if clock not in netlist.ports:
            raise InputError(f'clock port {clock} is not in the netlist')
        pending = [(clock, clock)]
        while pending:
            net, root = pending.pop()
            driver = netlist.drivers[net][0]
            for load, pin in netlist.loads.get(net, []):
                if load is None:
                    continue
                cell = liberty[netlist.cells[load]]
                if cell['buffer'] or (cell['clock_gate'] and pin in cell['clock_pins']):
                    if load in tree.domain:
                        raise InputError(f'{load} is reached twice from the clock ports')
                    (tree.tree_cells if cell['buffer'] else tree.gates).add(load)
                    tree.domain[load] = root
                    tree.parent[load] = driver
                    for output in cell['outputs']:
                        for bit in netlist.pins[load].get(output, []):
                            pending.append((bit, root))
                elif pin in cell['clock_pins']:
                    tree.sinks[(load, pin)] = net
                    tree.domain[load] = root
                    tree.parent.setdefault(load, driver)
    return tree


# HOLD PATHS

def data_cone(netlist, liberty, net, levels, limit):
    cells = []
    frontier = []
    order = {}
    pending = [(net, 0)]
    while pending:
        current, depth = pending.pop()
        if current in order:
            continue
        driver = netlist.drivers.get(current)
        cell = liberty[netlist.cells[driver[0]]] if driver and driver[0] else None
        if cell is None or not cell['combinational'] or driver[1] not in cell['functions']:
            order[current] = 'input'
            frontier.append(current)
            continue
        step = 0 if cell['buffer'] or not cell['inputs'] else 1
        if depth + step > levels or len(cells) >= limit:
            order[current] = 'input'
            frontier.append(current)
            continue
        order[current] = 'cell'
        cells.append((current, driver[0], driver[1]))
        for pin in cell['inputs']:
            pending.append((netlist.pins[driver[0]][pin][0], depth + step))
    return cells, frontier


def truth_tables(netlist, liberty, cells, variables, fixed):
    size = 1 << len(variables)
    mask = (1 << size) - 1
    tables = {}
    for index, variable in enumerate(variables):
        pattern = 0
        block = 1 << index
        for start in range(block, size, 2 * block):
            pattern |= ((1 << block) - 1) << start
        tables[variable] = pattern
    tables.update({net: mask if value else 0 for net, value in fixed.items()})
    driven = {net: (instance, pin) for net, instance, pin in cells}

    def table(net):
        if net in tables:
            return tables[net]
        instance, pin = driven[net]
        cell = liberty[netlist.cells[instance]]
        values = {input_pin: table(netlist.pins[instance][input_pin][0]) for input_pin in cell['inputs']}
        tables[net] = evaluate(cell['functions'][pin], values, mask)
        return tables[net]

    for net, _, _ in cells:
        table(net)
    return tables, mask


def hold_select(netlist, liberty, activity, flop, levels=3, largest=16):
    pins = netlist.pins[flop]
    if 'D' not in pins or 'Q' not in pins:
        return None
    data, output = pins['D'][0], pins['Q'][0]
    for depth in range(levels, 0, -1):
        cells, frontier = data_cone(netlist, liberty, data, depth, 64)
        if output not in frontier:
            return None
        variables = [net for net in frontier if net != output]
        if len(variables) <= largest:
            break
    else:
        return {'kind': 'unresolved', 'cells': [], 'sources': []}
    low, mask = truth_tables(netlist, liberty, cells, variables, {output: 0})
    high, _ = truth_tables(netlist, liberty, cells, variables, {output: 1})
    depends = low[data] ^ high[data]
    follows = mask & ~low[data] & high[data]
    if not depends:
        return None

    # A load select forces new data whatever Q is, a hold select keeps Q.
    loads, holds = [], []
    for net in low:
        if net == output or low[net] != high[net]:
            continue
        duty = net_activity(netlist, activity, net)[1]
        for value, region in ((1, low[net]), (0, mask & ~low[net])):
            probability = duty if value else 1 - duty
            if region and not depends & region and depends & ~region & mask:
                loads.append((region, probability, net))
            if region and not region & ~follows and mask & ~region & ~follows:
                holds.append((region, probability, net))

    mux_cells = []
    members = {instance for _, instance, _ in cells}
    for net, instance, _ in cells:
        if low[net] != high[net] and all(load in members or (load, pin) == (flop, 'D')
                                         for load, pin in netlist.loads[net]):
            mux_cells.append(instance)
    sources = [net for net in variables if net != output]
    if holds:
        region, probability, net = max(holds, key=lambda item: item[1])
        return {'kind': 'hold select', 'rate': 1 - probability, 'net': net, 'cells': mux_cells, 'sources': sources}
    if loads:
        regions = {}
        for region, probability, net in loads:
            regions.setdefault(region, (probability, net))
        widest = [region for region in regions
                  if not any(other != region and not region & ~other for other in regions)]
        if len(widest) == 1:
            probability, net = regions[widest[0]]
            return {'kind': 'mux select', 'rate': probability, 'net': net, 'cells': mux_cells, 'sources': sources}
        rate = min(1.0, sum(regions[region][0] for region in widest))
        return {'kind': 'several selects', 'rate': rate, 'net': regions[widest[0]][1],
                'cells': mux_cells, 'sources': sources}
    return {'kind': 'unresolved', 'cells': mux_cells, 'sources': sources}


def net_activity(netlist, activity, net):
    driver = netlist.drivers.get(net)
    keys = []
    if driver:
        keys.append(driver[1] if driver[0] is None else f'{driver[0]}.{driver[1]}')
    keys += [f'{load}.{pin}' if load else pin for load, pin in netlist.loads.get(net, [])]
    for key in keys:
        if key in activity:
            return activity[key]
    raise InputError(f'net {net} has no activity')


# ATTRIBUTION

GLUE = 'top-level glue'
SHARED_TREE = 'clock tree, shared (layout)'
UNLOADED = 'layout-added, no load'
CATEGORIES = ['registers', 'clock tree', 'clock gates', 'logic', 'SRAMs']


def module_of(name):
    if '.' not in name:
        return GLUE if re.fullmatch(r'_\d+_', name) or '$' in name else None
    parts = name.split('.')
    for index, part in enumerate(parts[:-1]):
        if part.startswith('u_'):
            return '.'.join(parts[:index + 1])
    return '.'.join(parts[:-1])


def group_of(name):
    name = re.sub(r'\$.*$', '', name)
    return re.sub(r'(\[\d+\])+$', '', name)


def category_of(cell, instance, tree):
    if cell.get('memory'):
        return 'SRAMs'
    if cell['clock_gate']:
        return 'clock gates'
    if instance in tree.tree_cells:
        return 'clock tree'
    if cell['sequential']:
        return 'registers'
    return 'logic'


def assign_layout_cells(netlist, liberty, tree):
    shares = {}
    sys.setrecursionlimit(100000)

    def reach(instance, visiting):
        if instance in shares:
            return shares[instance]
        visiting.add(instance)
        counts = defaultdict(float)
        cell = liberty[netlist.cells[instance]]
        for pin in cell['outputs']:
            for net in netlist.pins[instance].get(pin, []):
                for load, _ in netlist.loads.get(net, []):
                    if load is None:
                        counts[GLUE] += 1
                        continue
                    module = module_of(load)
                    if module:
                        counts[module] += 1
                    elif load not in visiting and not liberty[netlist.cells[load]]['sequential']:
                        for name, count in reach(load, visiting).items():
                            counts[name] += count
        visiting.discard(instance)
        shares[instance] = dict(counts)
        return shares[instance]

    assignment = {}
    for instance in netlist.cells:
        if module_of(instance):
            continue
        if instance in tree.tree_cells:
            modules = {module for module in reach(instance, set())}
            assignment[instance] = {modules.pop() if len(modules) == 1 else SHARED_TREE: 1.0}
            continue
        counts = reach(instance, set())
        total = sum(counts.values())
        assignment[instance] = {name: count / total for name, count in counts.items()} if total else {UNLOADED: 1.0}
    return assignment


def clock_gate_of(tree, instance):
    driver = tree.parent.get(instance)
    while driver is not None:
        if driver in tree.gates:
            return driver
        driver = tree.parent.get(driver)
    return None


def leaf_shares(netlist, liberty, tree, instances):
    shares = {}
    for (sink, pin), net in tree.sinks.items():
        driver = netlist.drivers[net][0]
        if driver is None or driver not in tree.tree_cells:
            continue
        loads = netlist.loads[net]
        capacitance = {}
        for load, load_pin in loads:
            if load is None:
                capacitance[(load, load_pin)] = 0.0
                continue
            cell = liberty[netlist.cells[load]]
            base = re.sub(r'\[\d+\]$', '', load_pin)
            capacitance[(load, load_pin)] = cell['pins'][base]['capacitance'] or 0.0
        total = sum(capacitance.values())
        fraction = capacitance[(sink, pin)] / total if total else 1.0 / len(loads)
        shares[sink] = shares.get(sink, 0.0) + instances[driver]['total'] * fraction
    return shares


def source_net(netlist, liberty, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.drivers.get(net)
        if not driver or driver[0] is None:
            return net
        cell = liberty[netlist.cells[driver[0]]]
        if not cell['buffer']:
            return net
        net = netlist.pins[driver[0]][cell['inputs'][0]][0]
    return net


def analyse_flops(netlist, liberty, activity, instances, tree, periods):
    leaves = leaf_shares(netlist, liberty, tree, instances)
    flops = {}
    for instance, cell_name in netlist.cells.items():
        cell = liberty[cell_name]
        if not cell['sequential'] or not module_of(instance):
            continue
        domain = tree.domain.get(instance)
        if domain is None:
            raise InputError(f'register {instance} has no clock from a clock port')
        gate = clock_gate_of(tree, instance)
        hold = hold_select(netlist, liberty, activity, instance)
        output = netlist.pins[instance].get('Q', [None])[0]
        toggles = net_activity(netlist, activity, output)[0] if output else 0.0
        record = {'group': group_of(instance), 'module': module_of(instance), 'domain': domain,
                  'power': instances[instance]['total'], 'internal': instances[instance]['internal'],
                  'leaf': leaves.get(instance, 0.0), 'gate': gate, 'hold': hold,
                  'toggles_per_cycle': toggles * periods[domain] * 1e-9,
                  'mux_cells': hold['cells'] if hold else [], 'enable': None, 'cfg_source': None}
        if gate:
            if f'{gate}.GATE' not in activity:
                raise InputError(f'clock gate {gate} has no activity on GATE')
            record['rate'] = activity[f'{gate}.GATE'][1]
            record['source'] = 'gate enable'
            record['enable'] = source_net(netlist, liberty, netlist.pins[gate]['GATE'][0])
        elif hold and 'rate' in hold:
            record['rate'] = hold['rate']
            record['source'] = hold['kind']
            record['enable'] = source_net(netlist, liberty, hold['net'])
        else:
            record['rate'] = 1.0
            record['source'] = 'hold path without a select' if hold else 'every cycle'
        if hold:
            for net in hold['sources']:
                driver = netlist.drivers.get(net, (None,))[0]
                if driver and tree.domain.get(driver, domain) != domain and liberty[netlist.cells[driver]]['sequential']:
                    record['cfg_source'] = tree.domain[driver]
        flops[instance] = record
    return flops


# TABLES

def rate_text(rate):
    if rate is None:
        return ''
    if rate == 0:
        return '0'
    return f'{rate:.1e}' if rate < 0.001 else f'{rate:.3f}'


def milliwatts(watts):
    return f'{watts * 1e3:.6f}'


def shorten(cell):
    text = str(cell)
    if re.fullmatch(r'[+-]?\d+\.\d{6}', text):
        return f'{float(text):+.3f}' if text[0] in '+-' else f'{float(text):.3f}'
    return text


def bit_ranges(names, sizes=None):
    bits = defaultdict(list)
    for name in names:
        match = re.match(r'(.*?)\[(\d+)\](?:\$.*)?$', name)
        if match and '[' not in match.group(1).split('.')[-1]:
            bits[match.group(1)].append(int(match.group(2)))
        else:
            bits[group_of(name)].append(None)
    parts = []
    for group in sorted(bits):
        numbers = sorted(bit for bit in bits[group] if bit is not None)
        if sizes and sizes.get(group) == len(bits[group]):
            parts.append(group)
            continue
        spans = []
        for number in numbers:
            if spans and number == spans[-1][1] + 1:
                spans[-1][1] = number
            else:
                spans.append([number, number])
        text = ','.join(f'{low}' if low == high else f'{high}:{low}' for low, high in reversed(spans))
        parts.append(f'{group}[{text}]' if numbers else group)
    return ' '.join(parts)


def write_tsv(path, generator, header, rows):
    with open(path, 'w', newline='') as handle:
        handle.write(f'# generated by scripts/power_groups.py from {generator}\n')
        writer = csv.writer(handle, delimiter='\t', lineterminator='\n')
        writer.writerow(header)
        writer.writerows(rows)


def heading(name):
    units = {'mw': ' (mW)', 'uw': ' (uW)', 'pct': ' (%)'}
    text = re.sub(r'_(mw|uw|pct)$', lambda match: units[match.group(1)], name).replace('_', ' ')
    return re.sub(r'^srams|^q ', lambda match: {'srams': 'SRAMs', 'q ': 'Q '}[match.group()], text)


def grid_table(header, rows):
    header = [heading(name) for name in header]
    rows = [[shorten(cell) for cell in row] for row in rows]
    columns = [[str(cell) for cell in column] for column in zip(header, *rows)]
    widths = [max(len(cell) for cell in column) for column in columns]

    def line(cells):
        return '| ' + ' | '.join(cell.ljust(width) for cell, width in zip(cells, widths)) + ' |'

    rule = '+' + '+'.join('-' * (width + 2) for width in widths) + '+'
    lines = [rule, line([str(cell) for cell in header]), rule.replace('-', '=')]
    for row in rows:
        lines += [line([str(cell) for cell in row]), rule]
    return '\n'.join(lines)


def read_table(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith('#')]
    reader = csv.DictReader(lines, delimiter='\t')
    return list(reader)


# MAIN

def group_rows(flops, instances, gates_power):
    groups = defaultdict(list)
    for name, record in flops.items():
        groups[record['group']].append(name)
    rows = {}
    for group, names in groups.items():
        records = [flops[name] for name in names]
        mux_cells = {cell for record in records for cell in record['mux_cells']}
        gates = sorted({record['gate'] for record in records if record['gate']})
        sources = sorted({record['source'] for record in records})
        domains = sorted({record['domain'] for record in records})
        gated = sum(1 for record in records if record['gate'])
        rows[group] = {
            'group': group, 'module': records[0]['module'], 'clock': ' '.join(domains),
            'names': names, 'flops': len(records),
            'power': sum(record['power'] for record in records),
            'internal': sum(record['internal'] for record in records),
            'leaf': sum(record['leaf'] for record in records),
            'mux': sum(instances[cell]['total'] for cell in mux_cells),
            'gates': gates, 'gate_power': sum(gates_power[gate] for gate in gates),
            'rate': sum(record['rate'] for record in records) / len(records),
            'rate_max': max(record['rate'] for record in records),
            'source': ', '.join(sources),
            'toggles': sum(record['toggles_per_cycle'] for record in records) / len(records),
            'gated': 'yes' if gated == len(records) else ('part' if gated else 'no'),
            'cfg_source': next((record['cfg_source'] for record in records if record['cfg_source']), None),
        }
    return rows


def nearest_gate(gate_rows, rate):
    return min(gate_rows, key=lambda row: (abs(row['duty'] - rate), row['name']))


def estimate_saving(flops, instances, names, gate_rows, split):
    records = [flops[name] for name in names]
    rate = sum(record['rate'] for record in records) / len(records)
    mux_cells = {cell for record in records for cell in record['mux_cells']}
    internal = sum(record['internal'] for record in records)
    leaf = sum(record['leaf'] for record in records)
    mux = sum(instances[cell]['total'] for cell in mux_cells)
    enables = defaultdict(int)
    for record in records:
        enables[record['enable']] += 1
    gates = sum(math.ceil(count / split) for count in enables.values())
    reference = nearest_gate(gate_rows, rate)
    saving = (1 - rate) * (internal + leaf) + mux - gates * reference['power']
    return {'rate': rate, 'internal': internal, 'leaf': leaf, 'mux': mux, 'gates': gates,
            'gate': reference, 'saving': saving}


def main():
    parser = argparse.ArgumentParser(description='Power at the workload by module and by register group.')
    parser.add_argument('--instances', required=True, help="sign-off's power table of every leaf instance")
    parser.add_argument('--activity', required=True, help="sign-off's activity of the workload")
    parser.add_argument('--report', required=True, help="sign-off's report.json")
    parser.add_argument('--netlist', required=True, help='final routed netlist')
    parser.add_argument('--layout', help="final DEF, whose checksum must be the one in the report's inputs")
    parser.add_argument('--liberty', nargs='+', required=True, help='typical Liberty files, cells then macros')
    parser.add_argument('--clock', nargs='+', default=['pix_clk=8.695', 'cfg_clk=20'], help='clock ports and periods in ns')
    parser.add_argument('--main-clock', default='pix_clk', help='the clock whose groups may be gated')
    parser.add_argument('--planned', nargs='*', default=[], help='patterns of the groups that the plan gates')
    parser.add_argument('--rule-rate', type=float, default=1 / 3, help='largest load rate of a candidate')
    parser.add_argument('--rule-flops', type=int, default=8, help='fewest flops of a group')
    parser.add_argument('--split', type=int, default=150, help='most flops behind one new gate')
    parser.add_argument('--tolerance', type=float, default=0.5, help='largest difference from the report in percent')
    parser.add_argument('--top', type=int, default=15, help='groups in the short table')
    parser.add_argument('--baseline', help='tables of the earlier revision, for the comparison')
    parser.add_argument('--label', default='D', help='name of the revision')
    parser.add_argument('--source', default='', help='the run whose files are read, for the headers')
    parser.add_argument('--output', required=True, help='folder of the tables')
    arguments = parser.parse_args()
    start = time.time()
    try:
        failures = run(arguments)
    except (InputError, OSError, KeyError, ValueError, RecursionError) as error:
        print(f'POWER-GROUPS FAIL {arguments.label}: {error}')
        return 1
    elapsed = time.time() - start
    if failures:
        for failure in failures:
            print(f'  {failure}')
        print(f'POWER-GROUPS FAIL {arguments.label}: {len(failures)} check(s) failed, {elapsed:.1f} s')
        return 1
    print(f'POWER-GROUPS PASS {arguments.label}: sums match the report, tables in {arguments.output}, {elapsed:.1f} s')
    return 0


def run(arguments):
    periods = {}
    for item in arguments.clock:
        name, _, period = item.partition('=')
        periods[name] = float(period)

    # INPUTS
    liberty = {}
    for path in arguments.liberty:
        read_liberty(path, liberty)
    prepare_cells(liberty)
    netlist = read_netlist(arguments.netlist, liberty)
    activity = read_activity(arguments.activity)
    instances = read_instances(arguments.instances)
    with open(arguments.report) as handle:
        signoff = json.load(handle)
    figures = signoff['figures']
    if arguments.layout:
        digest = hashlib.sha256()
        with open(arguments.layout, 'rb') as handle:
            for block in iter(lambda: handle.read(1 << 20), b''):
                digest.update(block)
        recorded = signoff.get('inputs', {}).get(arguments.layout)
        if recorded != digest.hexdigest():
            raise InputError(f'{arguments.layout} is not the layout of the report (sha256 {digest.hexdigest()[:12]}, '
                             f'report {str(recorded)[:12]})')
    report = {key: figures[key] * 1e-3 for key in
              ('power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw')}

    # NETLIST AGAINST THE POWER TABLE
    for name, row in instances.items():
        if name in netlist.cells:
            if netlist.cells[name] != row['cell']:
                raise InputError(f'{name} is a {row["cell"]} in the power table and a {netlist.cells[name]} in the netlist')
            continue
        cell = liberty.get(row['cell'])
        if cell is None or cell['inputs'] or cell['outputs'] or row['total'] != 0:
            raise InputError(f'instance {name} of the power table is not in the netlist')
    for name in netlist.cells:
        if name not in instances:
            raise InputError(f'instance {name} of the netlist is not in the power table')

    # CLOCKS AND MODULES
    tree = trace_clocks(netlist, liberty, list(periods))
    layout = assign_layout_cells(netlist, liberty, tree)
    modules = defaultdict(lambda: defaultdict(float))
    added = defaultdict(float)
    for name, row in instances.items():
        if name not in netlist.cells:
            modules[UNLOADED]['logic'] += row['total']
            continue
        category = category_of(liberty[netlist.cells[name]], name, tree)
        module = module_of(name)
        if module:
            modules[module][category] += row['total']
            if category == 'registers':
                modules[module]['flops'] += 1
            continue
        for module, fraction in layout[name].items():
            modules[module][category] += row['total'] * fraction
            added[module] += row['total'] * fraction

    # CHECKS AGAINST THE REPORT
    failures = []
    sums = {'power_mw': sum(row['total'] for row in instances.values()),
            'clock_power_mw': sum(modules[module]['clock tree'] + modules[module]['clock gates'] for module in modules),
            'sequential_power_mw': sum(modules[module]['registers'] for module in modules),
            'combinational_power_mw': sum(modules[module]['logic'] for module in modules),
            'macro_power_mw': sum(modules[module]['SRAMs'] for module in modules)}
    by_module = sum(sum(modules[module][category] for category in CATEGORIES) for module in modules)
    comparison = []
    for key, value in sums.items():
        difference = 100 * (value - report[key]) / report[key] if report[key] else (0.0 if value == 0 else math.inf)
        comparison.append((key, value, report[key], difference))
        if abs(difference) > arguments.tolerance:
            failures.append(f'{key}: tables give {value * 1e3:.3f} mW, the report {report[key] * 1e3:.3f} mW')
    if abs(by_module - report['power_mw']) > arguments.tolerance / 100 * report['power_mw']:
        failures.append(f'modules sum to {by_module * 1e3:.3f} mW, the report gives {report["power_mw"] * 1e3:.3f} mW')

    # REGISTERS
    flops = analyse_flops(netlist, liberty, activity, instances, tree, periods)
    gate_rows = []
    for gate in sorted(tree.gates):
        key = f'{gate}.GATE'
        if key not in activity:
            raise InputError(f'clock gate {gate} has no activity on GATE')
        driven = [name for name, record in flops.items() if record['gate'] == gate]
        gate_rows.append({'name': gate, 'module': module_of(gate) or 'layout', 'duty': activity[key][1],
                          'flops': len(driven), 'power': instances[gate]['total'],
                          'groups': bit_ranges(driven) if len(driven) < 6 else
                          ' '.join(sorted({flops[name]['group'] for name in driven}))})
    gates_power = {row['name']: row['power'] for row in gate_rows}
    groups = group_rows(flops, instances, gates_power)
    large = sorted((row for row in groups.values() if row['flops'] >= arguments.rule_flops),
                   key=lambda row: -(row['power'] + row['leaf']))
    small = defaultdict(lambda: {'groups': 0, 'flops': 0, 'power': 0.0, 'leaf': 0.0})
    for row in groups.values():
        if row['flops'] < arguments.rule_flops:
            entry = small[row['module']]
            entry['groups'] += 1
            entry['flops'] += row['flops']
            entry['power'] += row['power']
            entry['leaf'] += row['leaf']

    # CANDIDATES
    def planned(group):
        return any(fnmatch.fnmatchcase(group, pattern) for pattern in arguments.planned)

    candidates, ungated = [], []
    for row in large:
        reasons = []
        if row['gated'] != 'no':
            reasons.append('already gated' if row['gated'] == 'yes' else 'partly gated')
        if row['clock'] != arguments.main_clock:
            reasons.append(f'{row["clock"]} domain')
        elif row['cfg_source']:
            reasons.append(f'captures from the {row["cfg_source"]} domain (DR40)')
        if row['rate'] >= arguments.rule_rate:
            reasons.append('loads too often' if row['source'] != 'every cycle' else 'loads every cycle')
        if reasons:
            ungated.append((row, reasons))
            continue
        estimate = estimate_saving(flops, instances, row['names'], gate_rows, arguments.split)
        note = []
        if planned(row['group']):
            note.append('planned')
        if row['rate'] > 0.9 * arguments.rule_rate:
            note.append('loads once a pixel')
        unusual = [source for source in row['source'].split(', ') if source not in ('hold select', 'mux select')]
        if unusual:
            note.append('rate from ' + ', '.join(unusual))
        candidates.append((row, estimate, ', '.join(note)))
    missing = [pattern for pattern in arguments.planned
               if not any(fnmatch.fnmatchcase(row['group'], pattern) for row, _, _ in candidates)]

    # PLANNED GROUPS BY ENABLE
    planned_names = [name for row, _, _ in candidates if planned(row['group']) for name in row['names']]
    by_enable = defaultdict(list)
    for name in planned_names:
        by_enable[flops[name]['enable']].append(name)
    enable_rows = []
    sizes = {group: row['flops'] for group, row in groups.items()}
    for enable, names in sorted(by_enable.items(), key=lambda item: bit_ranges(item[1])):
        estimate = estimate_saving(flops, instances, names, gate_rows, arguments.split)
        enable_rows.append((enable, names, estimate, bit_ranges(names, sizes)))
    planned_saving = sum(estimate['saving'] for _, _, estimate, _ in enable_rows)
    estimated_total = report['power_mw'] - planned_saving
    other_saving = sum(estimate['saving'] for row, estimate, _ in candidates if not planned(row['group']))

    write_outputs(arguments, report, comparison, modules, added, large, small, candidates, ungated,
                  enable_rows, gate_rows, planned_saving, estimated_total, other_saving, missing, groups)
    return failures


def write_outputs(arguments, report, comparison, modules, added, large, small, candidates, ungated,
                  enable_rows, gate_rows, planned_saving, estimated_total, other_saving, missing, groups):
    output = arguments.output
    os.makedirs(output, exist_ok=True)
    source = arguments.source or arguments.instances
    fragment = [f'.. generated by scripts/power_groups.py from {source}', '']

    def emit(name, caption, header, rows):
        write_tsv(os.path.join(output, f'{name}.tsv'), source, header, rows)
        fragment.extend([f'.. rubric:: {caption}', '', grid_table(header, rows), ''])

    # MODULES
    special = [GLUE, SHARED_TREE, UNLOADED]
    order = sorted((module for module in modules if module not in special),
                   key=lambda module: re.sub(r'\d+', lambda match: match.group().zfill(4), module))
    order += [module for module in special if module in modules]
    header = ['module', 'flops', 'registers_mw', 'clock_tree_mw', 'clock_gates_mw', 'logic_mw', 'srams_mw',
              'total_mw', 'share_pct', 'layout_added_mw']
    total = report['power_mw']
    rows = []
    for module in order:
        values = modules[module]
        module_total = sum(values[category] for category in CATEGORIES)
        rows.append([module, int(values['flops'])] + [milliwatts(values[category]) for category in CATEGORIES] +
                    [milliwatts(module_total), f'{100 * module_total / total:.1f}', milliwatts(added[module])])
    sums = [sum(modules[module][category] for module in modules) for category in CATEGORIES]
    rows.append(['total', sum(int(modules[module]['flops']) for module in modules)] + [milliwatts(value) for value in sums] +
                [milliwatts(sum(sums)), '100.0', milliwatts(sum(added.values()))])
    emit('modules', 'Power by module', header, rows)

    header = ['figure', 'tables_mw', 'report_mw', 'difference_pct']
    rows = [[key, milliwatts(value), milliwatts(reported), f'{difference:+.3f}'] for key, value, reported, difference in comparison]
    emit('report_check', 'Sums against the sign-off report', header, rows)

    # GROUPS
    header = ['group', 'clock', 'flops', 'flops_mw', 'internal_mw', 'leaf_share_mw', 'hold_mux_mw', 'gates_mw',
              'load_rate', 'load_rate_max', 'rate_from', 'q_toggles_per_cycle', 'gated', 'gates']
    rows = [[row['group'], row['clock'], row['flops'], milliwatts(row['power']), milliwatts(row['internal']),
             milliwatts(row['leaf']), milliwatts(row['mux']), milliwatts(row['gate_power']), rate_text(row['rate']),
             rate_text(row['rate_max']), row['source'], f'{row["toggles"]:.4f}', row['gated'], len(row['gates'])]
            for row in large]
    write_tsv(os.path.join(output, 'groups.tsv'), source, header, rows)
    short = ['group', 'flops', 'power_mw', 'leaf_share_mw', 'hold_mux_mw', 'load_rate', 'rate_from', 'q_toggles', 'gated']
    text = [[row['group'], row['flops'], milliwatts(row['power']), milliwatts(row['leaf']), milliwatts(row['mux']),
             rate_text(row['rate']), row['source'], f'{row["toggles"]:.3f}', row['gated']] for row in large[:arguments.top]]
    fragment.extend([f'.. rubric:: The {arguments.top} register groups of most power', '', grid_table(short, text), ''])

    header = ['module', 'groups', 'flops', 'flops_mw', 'leaf_share_mw']
    rows = [[module, entry['groups'], entry['flops'], milliwatts(entry['power']), milliwatts(entry['leaf'])]
            for module, entry in sorted(small.items())]
    emit('small_groups', f'Groups of fewer than {arguments.rule_flops} flops, by module', header, rows)

    # CANDIDATES
    header = ['group', 'flops', 'load_rate', 'internal_mw', 'hold_mux_mw', 'leaf_share_mw', 'new_gates',
              'gate_each_mw', 'saving_mw', 'note']
    rows = [[row['group'], row['flops'], rate_text(estimate['rate']), milliwatts(estimate['internal']),
             milliwatts(estimate['mux']), milliwatts(estimate['leaf']), estimate['gates'],
             f'{estimate["gate"]["power"] * 1e3:.4f}', milliwatts(estimate['saving']), note]
            for row, estimate, note in candidates]
    emit('candidates', 'Groups that meet the rule, with the estimated saving', header, rows)

    header = ['group', 'clock', 'flops', 'load_rate', 'reason']
    rows = [[row['group'], row['clock'], row['flops'], rate_text(row['rate']), ', '.join(reasons)] for row, reasons in ungated]
    rows += [[f'{module} ({entry["groups"]} groups)', '', entry['flops'], '', f'fewer than {arguments.rule_flops} flops']
             for module, entry in sorted(small.items())]
    emit('ungated', 'Groups left as they are, with the reason', header, rows)

    if enable_rows:
        header = ['registers', 'flops', 'enable', 'load_rate', 'new_gates', 'saving_mw']
        rows = [[registers, len(names), enable, rate_text(estimate['rate']), estimate['gates'],
                 milliwatts(estimate['saving'])] for enable, names, estimate, registers in enable_rows]
        write_tsv(os.path.join(output, 'planned.tsv'), source, header, rows)
        text = [[row[0], row[1], row[3], row[4], row[5]] for row in rows]
        fragment.extend(['.. rubric:: Planned groups by load enable', '',
                         grid_table([header[0], header[1], header[3], header[4], header[5]], text), ''])

    header = ['gate', 'module', 'enable_duty', 'flops', 'power_uw', 'registers']
    rows = [[row['name'], row['module'], rate_text(row['duty']), row['flops'], f'{row["power"] * 1e6:.2f}', row['groups']]
            for row in gate_rows]
    write_tsv(os.path.join(output, 'gates.tsv'), source, header, rows)
    fragment.extend([f'.. rubric:: Clock gates ({len(gate_rows)}) and their own power', '',
                     grid_table(header[:5], [row[:5] for row in rows]), ''])

    # SUMMARY
    summary = [['total_mw', milliwatts(report['power_mw'])],
               ['gate_count', len(gate_rows)],
               ['gates_mw', milliwatts(sum(row['power'] for row in gate_rows))],
               ['candidate_groups', len(candidates)],
               ['planned_saving_mw', milliwatts(planned_saving)],
               ['estimated_total_after_planned_gates_mw', milliwatts(estimated_total) if enable_rows else ''],
               ['other_candidates_saving_mw', milliwatts(other_saving)],
               ['planned_patterns_not_met', ' '.join(missing)]]

    # COMPARISON
    if arguments.baseline:
        before_modules = {row['module']: row for row in read_table(os.path.join(arguments.baseline, 'modules.tsv'))}
        after_modules = {row[0]: row for row in read_table_rows(os.path.join(output, 'modules.tsv'))}
        header = ['module', 'before_mw', 'after_mw', 'change_mw']
        rows = []
        for module in list(before_modules) + [module for module in after_modules if module not in before_modules]:
            before = float(before_modules[module]['total_mw']) if module in before_modules else 0.0
            after = float(after_modules[module][7]) if module in after_modules else 0.0
            rows.append([module, f'{before:.6f}', f'{after:.6f}', f'{after - before:+.6f}'])
        emit('compare_modules', 'Power by module, before and after', header, rows)

        before_groups = {row['group']: row for row in read_table(os.path.join(arguments.baseline, 'groups.tsv'))}
        header = ['group', 'flops_before', 'flops_after', 'before_mw', 'after_mw', 'change_mw', 'gates_after_mw', 'gated_after']
        rows = []
        names = list(before_groups) + [row['group'] for row in large if row['group'] not in before_groups]
        for group in names:
            before = before_groups.get(group)
            after = groups.get(group)
            before_mw = (float(before['flops_mw']) + float(before['leaf_share_mw']) + float(before['hold_mux_mw'])
                         + float(before['gates_mw'])) if before else 0.0
            after_mw = (after['power'] + after['leaf'] + after['mux'] + after['gate_power']) * 1e3 if after else 0.0
            rows.append([group, before['flops'] if before else 0, after['flops'] if after else 0, f'{before_mw:.6f}',
                         f'{after_mw:.6f}', f'{after_mw - before_mw:+.6f}',
                         milliwatts(after['gate_power']) if after else '', after['gated'] if after else ''])
        rows.sort(key=lambda row: float(row[5]))
        emit('compare_groups', 'Register groups before and after, with their leaf share, hold multiplexers and gates',
             header, rows)
        before_summary = dict((row['figure'], row['value']) for row in read_table(os.path.join(arguments.baseline, 'summary.tsv')))
        summary.append(['baseline_total_mw', before_summary.get('total_mw', '')])
        summary.append(['baseline_estimate_mw', before_summary.get('estimated_total_after_planned_gates_mw', '')])

    write_tsv(os.path.join(output, 'summary.tsv'), source, ['figure', 'value'], summary)
    with open(os.path.join(output, 'tables.rst'), 'w') as handle:
        handle.write('\n'.join(fragment))

    # CONSOLE
    print(f'{arguments.label}: {report["power_mw"] * 1e3:.3f} mW in the report, ' +
          ', '.join(f'{key} {value * 1e3:.3f} ({difference:+.3f} %)' for key, value, _, difference in comparison))
    if enable_rows:
        print(f'{arguments.label}: the planned gates save {planned_saving * 1e3:.3f} mW, '
              f'estimated total after them {estimated_total * 1e3:.3f} mW; '
              f'other groups that meet the rule save {other_saving * 1e3:.3f} mW more')
    if arguments.baseline:
        before = dict(summary)
        estimate = before['baseline_estimate_mw']
        print(f'{arguments.label}: {report["power_mw"] * 1e3:.3f} mW against {float(before["baseline_total_mw"]):.3f} mW before, '
              f'where the estimate was ' + (f'{float(estimate):.3f} mW' if estimate else 'not made'))
    if missing:
        print(f'{arguments.label}: planned groups that do not meet the rule: {" ".join(missing)}')


def read_table_rows(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith('#')]
    return [row for row in csv.reader(lines[1:], delimiter='\t')]


if __name__ == '__main__':
    sys.exit(main())
