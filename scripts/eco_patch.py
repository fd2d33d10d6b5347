#!/usr/bin/env python3
import argparse
import random
import re
import sys
import threading
from collections import Counter, defaultdict


# LIBERTY

class LibCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.flop = False
        self.state = False
        self.kind = None
        self.inputs = []
        self.outputs = []


LIB_TOKEN = re.compile(
    r'\s*(?:(?P<open>[A-Za-z_][\w.]*)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attr>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;'
    r'|(?P<complex>[A-Za-z_][\w.]*)\s*\([^)]*\)\s*;'
    r'|(?P<other>.))', re.S)


def read_liberty(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    stack = []
    bus_types = {}
    cell = None
    for match in LIB_TOKEN.finditer(text):
        if match.group('open'):
            group = match.group('open')
            name = match.group('args').strip().strip('"')
            stack.append([group, name, {}])
            if group == 'cell':
                cell = LibCell(name)
            elif cell is not None and group in ('ff', 'latch', 'statetable', 'clock_gating_integrated_cell'):
                cell.state = True
                if group == 'ff':
                    cell.flop = True
        elif match.group('close'):
            if not stack:
                continue
            group, name, attrs = stack.pop()
            if group == 'type':
                low, high = sorted((int(attrs.get('bit_from', 0)), int(attrs.get('bit_to', 0))))
                bus_types[name] = (low, high)
            elif group == 'pin' and cell is not None and '[' not in name:
                inside_bus = stack and stack[-1][0] == 'bus'
                if not inside_bus and 'direction' in attrs:
                    cell.pins[name] = attrs['direction']
                    if 'function' in attrs:
                        cell.functions[name] = attrs['function']
                    if attrs.get('clock') == 'true':
                        cell.clock_pins.add(name)
            elif group == 'bus' and cell is not None:
                low, high = bus_types.get(attrs.get('bus_type'), (0, -1))
                for bit in range(high, low - 1, -1):
                    cell.pins[f'{name}[{bit}]'] = attrs.get('direction', 'input')
                    if attrs.get('clock') == 'true':
                        cell.clock_pins.add(f'{name}[{bit}]')
            elif group == 'cell' and cell is not None:
                classify(cell)
                cells[cell.name] = cell
                cell = None
        elif match.group('attr') and stack:
            value = match.group('value').strip().strip('"').strip()
            stack[-1][2][match.group('attr')] = value
            if cell is not None and match.group('attr') == 'clock_gating_integrated_cell':
                cell.state = True


def truth_table(expression, inputs):
    rows = 1 << len(inputs)
    mask = (1 << rows) - 1
    values = {}
    for index, pin in enumerate(inputs):
        bits = 0
        for row in range(rows):
            if row >> index & 1:
                bits |= 1 << row
        values[pin] = bits
    python = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    python = re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: f'values[{m.group(1)!r}]', python)
    return eval(python, {'values': values}) & mask


def classify(cell):
    cell.inputs = [pin for pin, direction in cell.pins.items() if direction == 'input']
    cell.outputs = [pin for pin, direction in cell.pins.items() if direction == 'output']
    if not cell.outputs:
        cell.kind = 'none'
        return
    names_used = set()
    for output in cell.outputs:
        names_used |= set(re.findall(r'[A-Za-z_]\w*', cell.functions.get(output, '?')))
    if cell.state or any(output not in cell.functions for output in cell.outputs) \
            or not names_used <= set(cell.inputs):
        cell.kind = 'box'
        return
    if len(cell.outputs) > 1:
        cell.kind = 'box'
        return
    function = cell.functions[cell.outputs[0]].replace(' ', '')
    if function in ('0', '1'):
        cell.kind = 'const' + function
        return
    table = truth_table(function, cell.inputs)
    if len(cell.inputs) == 1:
        if table == 0b10:
            cell.kind = 'buf'
            return
        if table == 0b01:
            cell.kind = 'inv'
            return
    cell.kind = 'comb'


# VERILOG

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


def odb_name(token):
    """Escaped identifiers keep their brackets escaped, as the layout database does."""
    if token.startswith('\\'):
        return token[1:].replace('[', '\\[').replace(']', '\\]')
    return token


def plain_name(name):
    return name.replace('\\', '')


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)]
        return [name]


def read_verilog(path):
    with open(path) as handle:
        tokens = [t for t in VERILOG_TOKEN.findall(handle.read()) if not t.startswith(('/*', '//'))]
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise SyntaxError(f'{path}: expected {value!r}, found {tokens[position]!r} at token {position}')
        position += 1

    def read_range():
        nonlocal position
        if tokens[position] != '[':
            return None
        msb = int(tokens[position + 1])
        expect_at = position + 2
        if tokens[expect_at] == ':':
            lsb = int(tokens[expect_at + 1])
            position = expect_at + 3
        else:
            lsb = msb
            position = expect_at + 1
        return msb, lsb

    def read_expression():
        nonlocal position
        token = tokens[position]
        if token == '{':
            position += 1
            if re.fullmatch(r'\d+', tokens[position]) and tokens[position + 1] == '{':
                count = int(tokens[position])
                position += 1
                inner = read_expression()
                expect('}')
                return inner * count
            items = []
            while True:
                items += read_expression()
                if tokens[position] == ',':
                    position += 1
                    continue
                expect('}')
                return items
        if "'" in token:
            position += 1
            width, value = token.split("'")
            base = value[0].lower() if value[0] not in 'sS' else value[1].lower()
            digits = value[1:] if value[0] not in 'sS' else value[2:]
            digits = digits.replace('_', '')
            number = int(digits, {'b': 2, 'o': 8, 'd': 10, 'h': 16}[base])
            return [('const', number >> bit & 1) for bit in range(int(width) - 1, -1, -1)]
        if re.fullmatch(r'\d+', token):
            position += 1
            return [('const', int(token) >> bit & 1) for bit in range(31, -1, -1)]
        position += 1
        name = odb_name(token)
        if tokens[position] == '[':
            msb, lsb = read_range()
            step = -1 if msb >= lsb else 1
            return [('bit', f'{name}[{bit}]') for bit in range(msb, lsb + step, step)]
        return [('net', name)]

    while position < len(tokens):
        if tokens[position] != 'module':
            position += 1
            continue
        module = Module(tokens[position + 1])
        position += 2
        if tokens[position] == '(':
            position += 1
            while tokens[position] != ')':
                if tokens[position] != ',':
                    module.ports.append(odb_name(tokens[position]))
                position += 1
            position += 1
        expect(';')
        while tokens[position] != 'endmodule':
            keyword = tokens[position]
            if keyword in ('input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1'):
                position += 1
                while tokens[position] in ('wire', 'reg', 'signed'):
                    position += 1
                span = read_range()
                while True:
                    name = odb_name(tokens[position])
                    position += 1
                    if span is not None:
                        module.ranges[name] = span
                    if keyword in ('input', 'output', 'inout'):
                        module.directions[name] = keyword
                    if tokens[position] == ',':
                        position += 1
                        continue
                    break
                expect(';')
            elif keyword == 'assign':
                position += 1
                left = read_expression()
                expect('=')
                right = read_expression()
                expect(';')
                module.assigns.append((left, right))
            else:
                master = keyword
                position += 1
                if tokens[position] == '#':
                    depth = 0
                    position += 1
                    while True:
                        depth += {'(': 1, ')': -1}.get(tokens[position], 0)
                        position += 1
                        if depth == 0:
                            break
                name = odb_name(tokens[position])
                position += 1
                expect('(')
                connections = []
                while tokens[position] != ')':
                    if tokens[position] == ',':
                        position += 1
                        continue
                    expect('.')
                    pin = tokens[position]
                    position += 1
                    expect('(')
                    expression = [] if tokens[position] == ')' else read_expression()
                    expect(')')
                    connections.append((pin, expression))
                position += 1
                expect(';')
                module.instances.append((master, name, connections))
        position += 1
        modules[module.name] = module
    return modules


# FLAT NETLIST

class Netlist:
    def __init__(self, modules, top, library):
        self.library = library
        self.parent = {}
        self.cells = {}
        self.ports = {}
        self.port_node = {}
        root = modules[top]
        for name in root.ports:
            for bit in root.bits(name):
                self.ports[bit] = root.directions[name]
                self.port_node[bit] = bit
                self.find(bit)
        self.flatten(modules, root, '')
        self.build()

    def find(self, node):
        parent = self.parent
        if node not in parent:
            parent[node] = node
            return node
        root = node
        while parent[root] != root:
            root = parent[root]
        while parent[node] != root:
            parent[node], node = root, parent[node]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if rank(second) < rank(first):
            first, second = second, first
        self.parent[second] = first

    def resolve(self, module, prefix, expression):
        nodes = []
        for kind, value in expression:
            if kind == 'const':
                nodes.append(f'$const{value}')
            elif kind == 'net':
                nodes += [prefix + bit for bit in module.bits(value)]
            else:
                nodes.append(prefix + value)
        return nodes

    def flatten(self, modules, module, prefix):
        for left, right in module.assigns:
            for a, b in zip(self.resolve(module, prefix, left), self.resolve(module, prefix, right)):
                self.union(b, a)
        for master, name, connections in module.instances:
            path = prefix + name
            if master in modules:
                child = modules[master]
                for pin, expression in connections:
                    outer = self.resolve(module, prefix, expression)
                    inner = [f'{path}/{bit}' for bit in child.bits(odb_name(pin))]
                    if len(outer) != len(inner):
                        raise ValueError(f'{path}.{pin}: {len(outer)} bits for {len(inner)}')
                    for a, b in zip(outer, inner):
                        self.union(a, b)
                self.flatten(modules, child, path + '/')
            elif master in self.library:
                pins = {}
                for pin, expression in connections:
                    nodes = self.resolve(module, prefix, expression)
                    if len(nodes) == 1 and pin in self.library[master].pins:
                        pins[pin] = nodes[0]
                    else:
                        width = len(nodes)
                        for index, node in enumerate(nodes):
                            pins[f'{pin}[{width - 1 - index}]'] = node
                    for node in nodes:
                        self.find(node)
                self.cells[path] = (master, pins)
            else:
                raise KeyError(f'{path}: no Liberty cell or module {master}')

    def build(self):
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            cell = self.library[master]
            resolved = {}
            for pin, node in pins.items():
                net = self.find(node)
                resolved[pin] = net
                if cell.pins.get(pin) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.pins[name] = resolved
        self.port_net = {}
        for bit, direction in self.ports.items():
            net = self.find(self.port_node[bit])
            self.port_net[bit] = net
            if direction == 'input':
                self.driver.setdefault(net, ('<port>', bit))
        self.output_ports = defaultdict(list)
        for bit, direction in self.ports.items():
            if direction == 'output':
                self.output_ports[self.port_net[bit]].append(bit)
        for value in (0, 1):
            node = f'$const{value}'
            if node in self.parent:
                self.driver[self.find(node)] = ('<const>', str(value))

    def master(self, name):
        return self.library[self.cells[name][0]]


def rank(node):
    return (not node.startswith('$const'), node.count('/'), len(node), node)


# FUNCTIONS
# Synthesis of the new RTL maps unchanged logic differently, so nets are
# matched by function rather than by gate. Every net is simulated as a function
# of the registers, ports and macro outputs, which both netlists share by
# name, on the same random patterns. Buffers and inverter pairs are then
# transparent, and a gate matches an old one of the same function on the same
# inputs. The equivalence check proves the result.

WIDTH = 8192
COMMON = random.Random('common').getrandbits(WIDTH)


def pattern(key):
    """Uniform, sparse, dense and nearly common bits, so that wide AND, OR and
    equality terms also take both values."""
    generator = random.Random(key)
    eighth = WIDTH // 8

    def bits(count=1, join=int.__and__):
        value = generator.getrandbits(eighth)
        for _ in range(count - 1):
            value = join(value, generator.getrandbits(eighth))
        return value

    blocks = [bits(), bits(), bits(3), bits(3, int.__or__), bits(6), bits(6, int.__or__)]
    common = COMMON >> 6 * eighth
    blocks.append((common ^ bits(5)) & (1 << eighth) - 1)
    blocks.append((common >> eighth ^ bits(3)) & (1 << eighth) - 1)
    value = 0
    for index, block in enumerate(blocks):
        value |= block << index * eighth
    return value


MASK = (1 << WIDTH) - 1


def evaluator(cell):
    if cell.kind != 'comb':
        return None
    expression = cell.functions[cell.outputs[0]]
    python = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    python = re.sub(r'\b([A-Za-z_]\w*)\b', r'pin_\1', python)
    arguments = ', '.join(f'pin_{pin}' for pin in cell.inputs)
    return eval(f'lambda {arguments}: ({python}) & {MASK}')


def register_key(name):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', plain_name(name))


class Functions:
    def __init__(self, netlist, known_boxes):
        self.netlist = netlist
        self.known_boxes = known_boxes
        self.values = {}
        self.evaluators = {name: evaluator(cell) for name, cell in netlist.library.items()}

    def box_key(self, name, pin):
        key = register_key(name)
        if key in self.known_boxes:
            return f'Q:{key}:{pin}'
        return f'N:{name}:{pin}'

    def of(self, net):
        if net is None:
            return 0
        value = self.values.get(net)
        if value is not None:
            return value
        netlist = self.netlist
        source = netlist.driver.get(net)
        if source is None:
            value = pattern('U:' + net)
        elif source[0] == '<port>':
            value = pattern('P:' + source[1])
        elif source[0] == '<const>':
            value = MASK if source[1] == '1' else 0
        else:
            name, pin = source
            cell = netlist.master(name)
            pins = netlist.pins[name]
            if cell.kind == 'const0':
                value = 0
            elif cell.kind == 'const1':
                value = MASK
            elif cell.kind == 'buf':
                value = self.of(pins.get(cell.inputs[0]))
            elif cell.kind == 'inv':
                value = ~self.of(pins.get(cell.inputs[0])) & MASK
            elif cell.kind == 'comb':
                value = self.evaluators[cell.name](*[self.of(pins.get(p)) for p in cell.inputs])
            else:
                value = pattern(self.box_key(name, pin))
        self.values[net] = value
        return value


# PATCH

class Patch:
    def __init__(self, old, new, library):
        self.old = old
        self.new = new
        self.library = library
        self.old_boxes = {register_key(name): name for name in old.cells if old.master(name).kind == 'box'}
        self.old_values = Functions(old, self.old_boxes)
        self.new_values = Functions(new, self.old_boxes)
        self.used_names = set(old.cells) | set(old.driver) | set(old.loads)
        self.cells = {}
        self.nets = []
        self.connections = []
        self.reconnections = []
        self.registers = []
        self.changed = []
        self.problems = []
        self.memo = {}
        self.needed = set()
        self.copied = {}
        self.port_buffers = {}
        self.index_old()

    def index_old(self):
        old = self.old
        self.all_carriers = defaultdict(list)
        clock_values = set()
        for net in sorted(set(old.driver) | set(old.loads)):
            value = self.old_values.of(net)
            self.all_carriers[value].append(net)
            for load, pin in old.loads.get(net, []):
                if pin in old.master(load).clock_pins:
                    clock_values.add(value)
        self.clock_values = clock_values
        self.carriers = {value: nets for value, nets in self.all_carriers.items() if value not in clock_values}
        for value in (0, MASK):
            self.carriers[value] = [net for net in self.all_carriers.get(value, []) if self.tie_rooted(net)]

    def tie_rooted(self, net):
        old = self.old
        while True:
            driver = old.driver.get(net)
            if driver is None or driver[0] in ('<port>', '<const>'):
                return driver is not None and driver[0] == '<const>'
            cell = old.master(driver[0])
            if cell.kind in ('const0', 'const1'):
                return True
            if cell.kind not in ('buf', 'inv'):
                return False
            net = old.pins[driver[0]].get(cell.inputs[0])

    def unique(self, name):
        candidate = name
        serial = 1
        while candidate in self.used_names:
            candidate = f'{name}_{serial}'
            serial += 1
        self.used_names.add(candidate)
        return candidate

    def add_cell(self, name, master, kind, origin=None):
        name = self.unique(name)
        self.cells[name] = (master, kind, unit_of(origin))
        return name

    def add_net(self, name):
        name = self.unique(name)
        self.nets.append(name)
        return name

    def realize(self, net):
        """A source for the function of a new net: a new net, or the old nets that carry it."""
        value = self.new_values.of(net)
        if value in self.memo:
            return self.memo[value]
        old = self.old
        carriers = self.carriers.get(value)
        complement = ~value & MASK
        source = self.new.driver.get(net)
        if carriers:
            port_only = [n for n in carriers if old.driver.get(n, ('',))[0] == '<port>' and not old.loads.get(n)]
            if len(port_only) == len(carriers):
                result = self.port_buffer(old.driver[carriers[0]][1])
            else:
                self.needed.add(value)
                result = ('old', value)
        elif self.carriers.get(complement):
            self.needed.add(complement)
            result = self.inverter(('old', complement), None)
        elif source is None:
            raise ValueError(f'net {net} of the new netlist has no driver')
        elif source[0] == '<port>':
            result = self.port_buffer(source[1])
        else:
            name, pin = source
            cell = self.new.master(name)
            if cell.kind == 'buf':
                result = self.realize(self.new.pins[name][cell.inputs[0]])
            elif cell.kind == 'box':
                result = ('new', self.new_register(name)[pin])
            else:
                result = ('new', self.copy_gate(name)[pin])
        self.memo[value] = result
        return result

    def inverter(self, source, example):
        master = self.new.cells[example][0] if example else 'sg13g2_inv_1'
        name = self.add_cell('eco_' + mangle(example) if example else 'eco_inv', master, 'gate', example)
        output = self.add_net(name + '_y')
        self.connections.append((name, 'A', source))
        self.connections.append((name, 'Y', ('new', output)))
        return ('new', output)

    def port_buffer(self, port):
        if port in self.port_buffers:
            return self.port_buffers[port]
        name = self.add_cell('eco_input_' + mangle(port), 'sg13g2_buf_1', 'port buffer')
        output = self.add_net(name + '_x')
        self.connections.append((name, 'A', ('port', port)))
        self.connections.append((name, 'X', ('new', output)))
        self.port_buffers[port] = ('new', output)
        return ('new', output)

    def copy_gate(self, name):
        if name in self.copied:
            return self.copied[name]
        master, pins = self.new.cells[name]
        cell = self.library[master]
        copy = self.add_cell('eco_' + mangle(name), master, 'gate', name)
        outputs = {}
        for pin in cell.outputs:
            outputs[pin] = self.add_net(f'{copy}_{pin.lower()}')
            self.connections.append((copy, pin, ('new', outputs[pin])))
        self.copied[name] = outputs
        for pin in cell.inputs:
            self.connections.append((copy, pin, self.realize(self.new.pins[name].get(pin))))
        return outputs

    def new_register(self, name):
        if name in self.copied:
            return self.copied[name]
        master, pins = self.new.cells[name]
        cell = self.library[master]
        if not cell.flop:
            raise ValueError(f'{name}: only new flip-flops can be added, not {master}')
        if name in self.used_names:
            raise ValueError(f'new register {name} clashes with an old name')
        twin = scan_twin(master)
        self.used_names.add(name)
        self.cells[name] = (twin, 'register', unit_of(name))
        outputs = {}
        for pin in cell.outputs:
            if self.new.pins[name].get(pin) is None:
                continue
            outputs[pin] = self.add_net(register_net_name(name) if pin == 'Q' else f'{name}_{pin}')
            self.connections.append((name, pin, ('new', outputs[pin])))
        self.copied[name] = outputs
        clock = None
        for pin in cell.inputs:
            net = self.new.pins[name].get(pin)
            if pin in cell.clock_pins:
                clock = self.clock_source(net)
                self.connections.append((name, pin, ('clock', self.new_values.of(net))))
            else:
                self.connections.append((name, pin, self.realize(net)))
        self.registers.append((name, twin, clock))
        return outputs

    def clock_source(self, net):
        netlist = self.new
        while True:
            source = netlist.driver.get(net)
            if source is None or source[0] in ('<port>', '<const>'):
                return source[1] if source else '-'
            cell = netlist.master(source[0])
            if cell.kind not in ('buf', 'inv'):
                return f'{source[0]}/{source[1]}'
            net = netlist.pins[source[0]][cell.inputs[0]]

    # SINKS
    def compare(self):
        old, new = self.old, self.new
        old_of, new_of = self.old_values.of, self.new_values.of
        for name in sorted(new.cells):
            master, pins = new.cells[name]
            cell = self.library[master]
            if cell.kind != 'box':
                continue
            key = register_key(name)
            if key not in self.old_boxes:
                self.new_register(name)
                continue
            old_name = self.old_boxes[key]
            for pin in cell.inputs:
                if pin not in new.pins[name]:
                    continue
                net = new.pins[name][pin]
                if new_of(net) == old_of(old.pins[old_name].get(pin)):
                    continue
                if pin in cell.clock_pins:
                    self.problems.append(f'clock of {old_name} ({pin}) differs and is left as it was')
                    continue
                self.changed.append((old_name, pin))
                self.reconnections.append((old_name, pin, old.pins[old_name].get(pin), self.realize(net)))
        for bit, direction in sorted(new.ports.items()):
            if direction != 'output' or bit.startswith('scan_out'):
                continue
            net = new.port_net[bit]
            old_net = old.port_net.get(bit)
            if old_net is None or new_of(net) == old_of(old_net):
                continue
            driver = old.driver.get(old_net)
            if driver and driver[0] not in ('<port>', '<const>') and old.master(driver[0]).kind == 'buf':
                buffer = driver[0]
                pin = old.master(buffer).inputs[0]
                self.changed.append((buffer, pin))
                self.reconnections.append((buffer, pin, old.pins[buffer][pin], self.realize(net)))
            else:
                self.problems.append(f'output port {bit} changes and has no port buffer to rewire')

    # SWEEP
    # Old cells left without loads go, back through their fan-in. A value that
    # new cells read keeps one carrier alive if the sweep would take them all.
    def sweep(self):
        old = self.old
        loads = {net: {load for load in items if old.master(load[0]).kind != 'none'}
                 for net, items in old.loads.items()}
        lost = []
        for name, pin, net, _ in self.reconnections:
            if net is not None:
                loads[net].discard((name, pin))
                lost.append(net)
        protected = set()
        while True:
            dead = self.dead_cells(loads, lost, protected)
            missing = [value for value in self.needed
                       if not any(not self.net_dead(n, dead) for n in self.carriers[value])]
            if not missing:
                break
            for value in missing:
                protected.add(min(self.carriers[value], key=lambda n: (self.chain_length(n), n)))
        self.swept = dead
        self.protected = protected
        self.candidates = {}
        for value in self.needed:
            alive = [n for n in self.carriers[value] if not self.net_dead(n, dead)]
            cell_driven = [n for n in alive if old.driver.get(n, ('<port>',))[0] != '<port>']
            alive = cell_driven or alive
            alive.sort(key=lambda n: (n not in protected, self.chain_length(n), n))
            if any(n in protected for n in alive):
                alive = [n for n in alive if n in protected][:1]
            self.candidates[value] = alive
        self.lost_loads = sorted(set(lost))

    def net_dead(self, net, dead):
        driver = self.old.driver.get(net)
        return driver is not None and driver[0] in dead

    def chain_length(self, net):
        length = 0
        old = self.old
        while True:
            driver = old.driver.get(net)
            if driver is None or driver[0] in ('<port>', '<const>'):
                return length
            cell = old.master(driver[0])
            if cell.kind not in ('buf', 'inv'):
                return length
            length += 1
            net = old.pins[driver[0]].get(cell.inputs[0])

    def sweepable(self, name):
        cell = self.old.master(name)
        if cell.kind in ('box', 'none') or name.startswith(('clkbuf', 'clkload')):
            return False
        return all(self.old_values.of(net) not in self.clock_values for net in self.old.pins[name].values())

    def dead_cells(self, loads, lost, protected):
        old = self.old
        loads = {net: set(items) for net, items in loads.items()}
        dead = set()
        work = list(lost)
        while work:
            net = work.pop()
            if loads.get(net) or net in protected or old.output_ports.get(net):
                continue
            driver = old.driver.get(net)
            if driver is None or driver[0] in ('<port>', '<const>') or driver[0] in dead:
                continue
            name = driver[0]
            if not self.sweepable(name):
                continue
            cell = old.master(name)
            if any(loads.get(old.pins[name].get(pin)) for pin in cell.outputs):
                continue
            dead.add(name)
            for pin in cell.inputs:
                input_net = old.pins[name].get(pin)
                if input_net is not None:
                    loads[input_net].discard((name, pin))
                    work.append(input_net)
        for name in list(dead):
            for pin in old.master(name).outputs:
                for load, _ in old.loads.get(old.pins[name].get(pin), []):
                    if old.master(load).kind == 'none':
                        dead.add(load)
        return dead


def scan_twin(master):
    match = re.fullmatch(r'sg13g2_dfrbp(q?)_([12])', master)
    if not match:
        raise ValueError(f'no scan twin for {master}')
    return f'sg13g2_sdfrbp{match.group(1)}_{match.group(2)}'


def unit_of(name):
    if not name or '/' not in name:
        return '-'
    return name.rsplit('/', 1)[0]


def register_net_name(name):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


def mangle(name):
    return re.sub(r'[^A-Za-z0-9_]', '_', plain_name(name))


# OUTPUT

def tcl_word(text):
    if re.fullmatch(r'[A-Za-z0-9_./:-]+', text):
        return text
    return '{' + text + '}'


def tcl_list(names):
    return '{' + ' '.join(tcl_word(name) for name in names) + '}'


def source_words(patch, source):
    kind, value = source
    if kind == 'new':
        return 'net', tcl_word(value)
    if kind == 'port':
        return 'port', tcl_word(value)
    if kind == 'clock':
        old = patch.old
        leaves = [net for net in patch.all_carriers.get(value, [])
                  if any(old.master(load).flop and pin in old.master(load).clock_pins
                         for load, pin in old.loads.get(net, []))]
        return 'clock', tcl_list(sorted(leaves))
    if value in (0, MASK):
        return 'tie', f'{"sg13g2_tiehi" if value else "sg13g2_tielo"} {tcl_list(patch.candidates[value])}'
    return 'nearest', tcl_list(patch.candidates[value])


def write_edits(patch, path):
    lines = ['# NEW CELLS']
    for name, (master, kind, unit) in patch.cells.items():
        role = {'register': 'register', 'port buffer': 'port_buffer'}.get(kind, 'gate')
        lines.append(f'eco_add_cell {tcl_word(name)} {master} {role} {tcl_word(unit)}')
    lines += ['', '# NEW NETS']
    for net in patch.nets:
        lines.append(f'eco_add_net {tcl_word(net)}')
    lines += ['', '# NEW CONNECTIONS']
    for name, pin, source in patch.connections:
        kind, words = source_words(patch, source)
        lines.append(f'eco_connect_{kind} {tcl_word(name)} {pin} {words}')
    lines += ['', '# CHANGED SINKS']
    for name, pin, _, source in patch.reconnections:
        kind, words = source_words(patch, source)
        lines.append(f'eco_connect_{kind} {tcl_word(name)} {pin} {words}')
    lines += ['', '# SWEPT CELLS']
    for name in sorted(patch.swept):
        lines.append(f'eco_remove_cell {tcl_word(name)}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def write_summary(patch, path):
    old = patch.old
    new_registers = patch.registers
    changed_registers = sorted({name for name, _ in patch.changed if old.master(name).kind == 'box'})
    lines = [f'new registers: {len(new_registers)}']
    for name, twin, clock in new_registers:
        lines.append(f'  {plain_name(name):44} {twin:18} clock {clock}')
    lines.append(f'changed registers: {len(changed_registers)}')
    for name, pin in patch.changed:
        lines.append(f'  {plain_name(name):44} {pin}')
    lines.append('')
    added = Counter(master for master, _, _ in patch.cells.values())
    lines.append(f'cells added: {sum(added.values())}')
    for master, count in sorted(added.items()):
        lines.append(f'  {master:24} {count}')
    swept = Counter(old.cells[name][0] for name in patch.swept)
    lines.append(f'cells swept: {len(patch.swept)}')
    for master, count in sorted(swept.items()):
        lines.append(f'  {master:24} {count}')
    lines.append('swept cells:')
    for name in sorted(patch.swept):
        lines.append(f'  {name} ({old.cells[name][0]})')
    lines.append('')
    reused = sorted({net for value in patch.needed for net in patch.candidates[value]})
    lines.append(f'old functions that new cells read: {len(patch.needed)} (on {len(reused)} candidate nets)')
    lines.append(f'old nets that lose loads: {len(patch.lost_loads)}')
    for net in patch.lost_loads:
        lines.append(f'  {net}')
    removed = sorted({old.pins[name].get(pin) for name in patch.swept
                      for pin in old.master(name).outputs} - {None})
    lines.append(f'old nets removed with the swept cells: {len(removed)}')
    for net in removed:
        lines.append(f'  {net}')
    lines.append(f'new nets: {len(patch.nets)}')
    lines.append(f'old nets kept for new loads only: {len(patch.protected)}')
    for net in sorted(patch.protected):
        lines.append(f'  {net}')
    lines.append(f'problems: {len(patch.problems)}')
    for problem in patch.problems:
        lines.append(f'  {problem}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Functional patch from a routed netlist to a new synthesized one.')
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--edits', required=True)
    parser.add_argument('--summary', required=True)
    args = parser.parse_args()

    library = {}
    for path in args.lib:
        read_liberty(path, library)
    old = Netlist(read_verilog(args.old), args.top, library)
    new = Netlist(read_verilog(args.new), args.top, library)

    patch = Patch(old, new, library)
    patch.compare()
    patch.sweep()
    write_edits(patch, args.edits)
    write_summary(patch, args.summary)

    changed = len({name for name, _ in patch.changed})
    print(f'eco patch: {len(patch.registers)} new registers, {changed} changed, '
          f'{len(patch.cells)} cells added, {len(patch.swept)} swept')
    for problem in patch.problems:
        print(f'eco patch: {problem}')
    return 1 if patch.problems else 0


if __name__ == '__main__':
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
