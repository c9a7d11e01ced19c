#!/usr/bin/env python3
# =============================================================================
# netlist_patch.py
# Functional patch of the routed partition netlist
# =============================================================================

import argparse
import gzip
import hashlib
import re
import sys
import time
from collections import Counter, defaultdict

# =============================================================================
# Liberty
# =============================================================================

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
NAME = re.compile(r'[A-Za-z_]\w*')

PIN_ATTRIBUTES = {'direction', 'function', 'clock', 'bus_type', 'clock_gate_clock_pin'}
STATE_ATTRIBUTES = {'next_state', 'clocked_on', 'clear', 'preset'}
TYPE_ATTRIBUTES = {'bit_from', 'bit_to', 'bit_width'}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.clock_gate = False
        self.state = None
        self.state_attributes = {}
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clock_pins = set()
        self.endpoint_pins = []
        self.inverted_state = False


def read_liberty(paths):
    cells = {}
    types = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as stream:
            stack = []
            cell = None
            pin = None
            for line in stream:
                if '{' in line:
                    match = GROUP_OPEN.match(line)
                    group, argument = ('', '')
                    if match:
                        group, argument = match.group(1), match.group(2).strip().strip('"')
                        depth = len(stack)
                        if group == 'cell' and depth == 1:
                            cell = Cell(argument)
                            cells[argument] = cell
                        elif group in ('pin', 'bus') and depth == 2 and cell:
                            pin = {'group': group}
                            cell.pins[argument] = pin
                        elif group in ('ff', 'latch') and depth == 2 and cell:
                            cell.state = (group, [name.strip() for name in argument.split(',')])
                        elif group == 'type' and depth <= 2:
                            types[argument] = {}
                    stack.append((group, argument))
                elif ':' in line and stack:
                    match = ATTRIBUTE.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        group, argument = stack[-1]
                        depth = len(stack)
                        if group == 'cell' and depth == 2 and key == 'clock_gating_integrated_cell':
                            cell.clock_gate = True
                        elif group in ('pin', 'bus') and depth == 3 and key in PIN_ATTRIBUTES:
                            pin[key] = value
                        elif group in ('ff', 'latch') and depth == 3 and key in STATE_ATTRIBUTES:
                            cell.state_attributes[key] = value
                        elif group == 'type' and key in TYPE_ATTRIBUTES:
                            types[argument][key] = int(value)
                for _ in range(line.count('}')):
                    if stack and stack.pop()[0] == 'cell':
                        cell = None
    for cell in cells.values():
        classify_cell(cell, types)
    return cells


# Bus pin bits in range order
def bus_bits(name, pin, types):
    bus_type = types.get(pin.get('bus_type'))
    if not bus_type:
        return None
    first = bus_type.get('bit_from', bus_type.get('bit_width', 1) - 1)
    last = bus_type.get('bit_to', 0)
    step = 1 if last >= first else -1
    return ['%s[%d]' % (name, index) for index in range(first, last + step, step)]


def classify_cell(cell, types):
    for name, pin in cell.pins.items():
        bits = bus_bits(name, pin, types) if pin['group'] == 'bus' else None
        if bits:
            cell.buses[name] = bits
        for bit in bits or [name]:
            direction = pin.get('direction')
            if direction == 'input':
                cell.inputs.append(bit)
                if pin.get('clock') == 'true' or pin.get('clock_gate_clock_pin') == 'true':
                    cell.clock_pins.add(bit)
            elif direction == 'output':
                cell.outputs.append(bit)
                if 'function' in pin:
                    cell.functions[bit] = pin['function']

    if cell.clock_gate:
        cell.kind = 'clock gate'
        cell.endpoint_pins = [bit for bit in cell.inputs if bit not in cell.clock_pins]
    elif cell.state and cell.state[0] == 'ff':
        cell.kind = 'register'
        cell.clock_pins.update(NAME.findall(cell.state_attributes.get('clocked_on', '')))
        asynchronous = set()
        for key in ('clear', 'preset'):
            asynchronous.update(NAME.findall(cell.state_attributes.get(key, '')))
        cell.endpoint_pins = ['D'] + sorted(asynchronous)
        cell.inverted_state = state_is_inverted(cell)
    elif cell.outputs and all(bit in cell.functions for bit in cell.outputs):
        cell.kind = 'logic'
    elif cell.outputs:
        cell.kind = 'macro'
        cell.endpoint_pins = [bit for bit in cell.inputs if bit not in cell.clock_pins]
    else:
        cell.kind = 'physical'


# -----------------------------------------------------------------------------
# Boolean functions
# -----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def variable(name):
    return 'v_' + re.sub(r'\W', '_', name)


# A complement is an XOR with the all-ones mask, because ~ would make a word
# negative.
def parse_function(text):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(('name', name))
        elif constant:
            tokens.append(('constant', constant))
        elif symbol.strip():
            tokens.append(('symbol', symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ('end', '')

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def join(terms, operator):
        return terms[0] if len(terms) == 1 else '(%s)' % (' %s ' % operator).join(terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in (('symbol', '+'), ('symbol', '|')):
            take()
            terms.append(exclusive())
        return join(terms, '|')

    def exclusive():
        terms = [conjunction()]
        while peek() == ('symbol', '^'):
            take()
            terms.append(conjunction())
        return join(terms, '^')

    def conjunction():
        terms = [factor()]
        while True:
            kind, value = peek()
            if value in ('*', '&') and kind == 'symbol':
                take()
                terms.append(factor())
            elif kind in ('name', 'constant') or value in ('!', '('):
                terms.append(factor())
            else:
                return join(terms, '&')

    def factor():
        kind, value = take()
        if value == '!':
            result = '(mask ^ %s)' % factor()
        elif value == '(':
            result = disjunction()
            if take() != ('symbol', ')'):
                raise ValueError('unbalanced function: %s' % text)
        elif kind == 'name':
            result = variable(value)
        elif kind == 'constant':
            result = 'mask' if value == '1' else '0'
        else:
            raise ValueError('bad function: %s' % text)
        while peek() == ('symbol', "'"):
            take()
            result = '(mask ^ %s)' % result
        return result

    result = disjunction()
    if position != len(tokens):
        raise ValueError('trailing function text: %s' % text)
    return result


COMPILED = {}


def compiled(text, arguments):
    key = (text, tuple(arguments))
    if key not in COMPILED:
        names = ''.join(variable(name) + ', ' for name in arguments)
        COMPILED[key] = eval('lambda %smask: %s' % (names, parse_function(text)))
    return COMPILED[key]


# The flops store the complement of D (next_state "!D"), so the state word of
# a register is the RTL value and the stored variable its complement.
def state_is_inverted(cell):
    next_state = cell.state_attributes['next_state']
    pins = sorted(set(NAME.findall(next_state)))
    probe = [0b10 if pin == 'D' else 0 for pin in pins]
    value = compiled(next_state, pins)(*probe, 0b11)
    if value not in (0b10, 0b01):
        raise ValueError('%s: next state is not D with the scan enable low' % cell.name)
    return value == 0b01


# =============================================================================
# Netlist
# =============================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
COMMENT = re.compile(r'/\*.*?\*/|//[^\n]*', re.S)
CONSTANT_NETS = ("1'b0", "1'b1")


# Escaped names keep their brackets escaped in the layout database.
def layout_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


class Instance:
    __slots__ = ('name', 'master', 'pins', 'escaped')

    def __init__(self, name, master, escaped):
        self.name = name
        self.master = master
        self.pins = {}
        self.escaped = escaped


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_bits = {}
        self.ranges = {}
        self.instances = {}
        self.escaped_nets = set()
        self.aliases = {}

    # Bits, most significant first
    def expand(self, expression):
        bits = []
        for kind, text, select in expression:
            if kind == 'constant':
                width, value = text.split("'")
                base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[value[0].lower()]
                number = int(value[1:].replace('_', ''), base)
                bits.extend(CONSTANT_NETS[(number >> index) & 1] for index in reversed(range(int(width))))
                continue
            if select is None:
                select = self.ranges.get(text)
            if select is None:
                bits.append(text)
                continue
            first, last = select
            step = 1 if last >= first else -1
            bits.extend('%s[%d]' % (text, index) for index in range(first, last + step, step))
        return bits

    def net(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit

    def layout_net(self, net):
        return layout_name(net) if net in self.escaped_nets else net

    def layout_instance(self, name):
        instance = self.instances.get(name)
        return layout_name(name) if instance is None or instance.escaped else name


# The register's inferred type ends its synthesized name ($_DFF_P_,
# $_SDFFE_PP0P_ and so on), and a small change of the RTL can change the
# type. A register of the new netlist whose full name the routed one lacks
# takes the routed name of the same RTL register.
REGISTER_SUFFIX = re.compile(r'\$_\w+$')


def match_register_names(routed, revised, cells):
    def registers(netlist):
        return [name for name, instance in netlist.instances.items()
                if instance.master in cells and cells[instance.master].kind == 'register']

    routed_by_rtl = defaultdict(list)
    for name in registers(routed):
        routed_by_rtl[REGISTER_SUFFIX.sub('', name)].append(name)
    revised_names = set(registers(revised))
    renamed = {}
    for name in sorted(revised_names):
        if name in routed.instances:
            continue
        candidates = [other for other in routed_by_rtl.get(REGISTER_SUFFIX.sub('', name), [])
                      if other not in revised_names]
        if len(candidates) == 1:
            renamed[name] = candidates[0]
    for old_name, new_name in renamed.items():
        instance = revised.instances.pop(old_name)
        instance.name = new_name
        revised.instances[new_name] = instance
    return renamed


def tokenize(path):
    with open(path) as stream:
        text = COMMENT.sub(' ', stream.read())
    tokens = []
    for escaped, name, constant, number, symbol in TOKEN.findall(text):
        if escaped:
            tokens.append(('escaped', escaped))
        elif name:
            tokens.append(('name', name))
        elif constant:
            tokens.append(('constant', constant))
        elif number:
            tokens.append(('number', number))
        else:
            tokens.append(('symbol', symbol))
    return tokens


def read_netlist(path, cells):
    netlist = Netlist(path)
    tokens = tokenize(path)
    position = 0

    def expect(symbol):
        nonlocal position
        if tokens[position] != ('symbol', symbol):
            raise ValueError('%s: expected %r at token %d, found %r' % (path, symbol, position, tokens[position]))
        position += 1

    def read_range():
        nonlocal position
        if tokens[position] != ('symbol', '['):
            return None
        first = int(tokens[position + 1][1])
        if tokens[position + 2] == ('symbol', ':'):
            last = int(tokens[position + 3][1])
            position += 5
        else:
            last = first
            position += 3
        return (first, last)

    def read_expression():
        nonlocal position
        kind, text = tokens[position]
        position += 1
        if (kind, text) == ('symbol', '{'):
            parts = []
            while tokens[position] != ('symbol', '}'):
                parts.extend(read_expression())
                if tokens[position] == ('symbol', ','):
                    position += 1
            position += 1
            return parts
        if kind == 'constant':
            return [('constant', text, None)]
        if kind == 'escaped':
            netlist.escaped_nets.add(text)
        return [('net', text, read_range())]

    while position < len(tokens):
        word = tokens[position][1]
        if word == 'module':
            while tokens[position] != ('symbol', ';'):
                position += 1
            position += 1
        elif word == 'endmodule':
            position += 1
        elif word in ('input', 'output', 'inout', 'wire'):
            position += 1
            select = read_range()
            while True:
                name = tokens[position][1]
                position += 1
                if select:
                    netlist.ranges[name] = select
                if word != 'wire':
                    netlist.ports[name] = word
                if tokens[position] != ('symbol', ','):
                    break
                position += 1
            expect(';')
        elif word == 'assign':
            position += 1
            left = netlist.expand(read_expression())
            expect('=')
            right = netlist.expand(read_expression())
            expect(';')
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        else:
            position += 1
            if tokens[position] == ('symbol', '#'):
                depth = 0
                while True:
                    position += 1
                    if tokens[position] == ('symbol', '('):
                        depth += 1
                    elif tokens[position] == ('symbol', ')'):
                        depth -= 1
                        if depth == 0:
                            position += 1
                            break
            kind, name = tokens[position]
            position += 1
            instance = Instance(name, word, kind == 'escaped')
            cell = cells.get(word)
            expect('(')
            while tokens[position] != ('symbol', ')'):
                expect('.')
                pin = tokens[position][1]
                position += 1
                expect('(')
                bits = []
                if tokens[position] != ('symbol', ')'):
                    bits = netlist.expand(read_expression())
                expect(')')
                if cell and pin in cell.buses:
                    names = cell.buses[pin]
                elif len(bits) > 1:
                    names = ['%s[%d]' % (pin, index) for index in reversed(range(len(bits)))]
                else:
                    names = [pin]
                instance.pins.update(zip(names, bits))
                if tokens[position] == ('symbol', ','):
                    position += 1
            expect(')')
            expect(';')
            if instance.pins:
                netlist.instances[name] = instance

    for name, direction in netlist.ports.items():
        for bit in netlist.expand([('net', name, None)]):
            netlist.port_bits[bit] = direction
    for instance in netlist.instances.values():
        for pin, bit in instance.pins.items():
            instance.pins[pin] = netlist.net(bit)
    return netlist


# =============================================================================
# Simulation
# =============================================================================

class Stimulus:
    def __init__(self, patterns, seed):
        self.patterns = patterns
        self.seed = seed
        self.mask = (1 << patterns) - 1
        band = patterns // 4
        self.bands = [((1 << band) - 1) << (band * index) for index in range(4)]
        self.bands[3] |= self.mask & ~((1 << (band * 4)) - 1)
        self.cache = {}

    # The word of a free variable follows from its name alone, so that a
    # register or port gets the same word in every netlist.
    def word(self, name):
        if name in self.cache:
            return self.cache[name]
        size = (self.patterns + 7) // 8
        digest = hashlib.shake_256(('%s/%s' % (self.seed, name)).encode()).digest(size * 3)
        first, second, third = (int.from_bytes(digest[part * size:(part + 1) * size], 'little') & self.mask
                                for part in range(3))
        # Densities 1/2, 1/2, 1/8 and 7/8, so that wide conditions and resets
        # are seen both taken and not taken.
        value = (first & (self.bands[0] | self.bands[1])) \
            | (first & second & third & self.bands[2]) \
            | ((first | second | third) & self.bands[3])
        self.cache[name] = value
        return value


# Variable numbers shared by every netlist
VARIABLES = {}


def variable_bit(name):
    if name not in VARIABLES:
        VARIABLES[name] = len(VARIABLES)
    return 1 << VARIABLES[name]


class Model:
    def __init__(self, netlist, cells, held_low):
        self.netlist = netlist
        self.cells = cells
        self.held_low = set(held_low)
        self.driver = {}
        self.loads = defaultdict(list)
        self.groups = {'register': {}, 'clock gate': {}, 'macro': {}, 'logic': {}}
        self.registers = self.groups['register']
        self.clock_gates = self.groups['clock gate']
        self.macros = self.groups['macro']
        self.logic = self.groups['logic']
        self.inputs = {}
        self.outputs = {}
        for bit, direction in netlist.port_bits.items():
            net = netlist.net(bit)
            if direction == 'input':
                self.inputs[bit] = net
                self.driver[net] = ('port', bit)
            elif direction == 'output':
                self.outputs[bit] = net
        for net in CONSTANT_NETS:
            self.driver[net] = ('constant', net)

        unknown = Counter()
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                unknown[instance.master] += 1
                continue
            if cell.kind == 'physical':
                continue
            self.groups[cell.kind][instance.name] = instance
            for pin, net in instance.pins.items():
                if pin in cell.outputs:
                    self.driver[net] = ('cell', instance.name, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((instance.name, pin))
        for bit, net in self.outputs.items():
            self.loads[net].append(('port', bit))
        if unknown:
            raise ValueError('%s: cells without a Liberty view: %s' % (netlist.path, dict(unknown)))
        self.find_clock_nets()

    def instance(self, name):
        return self.netlist.instances[name]

    # Buffer or inverter pins
    def repeater(self, instance):
        cell = self.cells[instance.master]
        if cell.kind != 'logic' or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        function = cell.functions[cell.outputs[0]].replace(' ', '')
        pin = cell.inputs[0]
        if function in (pin, '(%s)' % pin):
            return (pin, cell.outputs[0], False)
        if function in ('!' + pin, '(!%s)' % pin, '!(%s)' % pin):
            return (pin, cell.outputs[0], True)
        return None

    # Clock nets, never simulated as data
    def find_clock_nets(self):
        self.clock_nets = set()
        pending = []
        for group in (self.registers, self.clock_gates, self.macros):
            for instance in group.values():
                cell = self.cells[instance.master]
                pending.extend(instance.pins[pin] for pin in cell.clock_pins if pin in instance.pins)
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            driver = self.driver.get(net)
            if not driver or driver[0] != 'cell':
                continue
            instance = self.instance(driver[1])
            cell = self.cells[instance.master]
            if cell.kind == 'clock gate':
                pending.extend(instance.pins[pin] for pin in cell.clock_pins if pin in instance.pins)
            elif self.repeater(instance):
                pending.append(instance.pins[cell.inputs[0]])

    # Clock gate or port behind a pin
    def clock_source(self, net):
        inverted = False
        for _ in range(256):
            driver = self.driver.get(net)
            if driver is None:
                return ('undriven:' + net, inverted)
            if driver[0] != 'cell':
                return (driver[1], inverted)
            instance = self.instance(driver[1])
            if self.cells[instance.master].kind == 'clock gate':
                return (instance.name, inverted)
            repeater = self.repeater(instance)
            if not repeater:
                return ('%s:%s' % (instance.master, instance.name), inverted)
            inverted ^= repeater[2]
            net = instance.pins.get(repeater[0])
        return ('deep:' + net, inverted)

    def register_clocks(self):
        clocks = {}
        for name, instance in self.registers.items():
            cell = self.cells[instance.master]
            pins = [pin for pin in sorted(cell.clock_pins) if pin in instance.pins]
            clocks[name] = self.clock_source(instance.pins[pins[0]]) if pins else ('open', False)
        return clocks

    # Free variables
    def simulate(self, stimulus):
        mask = stimulus.mask
        values = {"1'b0": 0, "1'b1": mask}
        self.free = {}

        def free(net, name):
            values[net] = stimulus.word(name)
            self.free[net] = name

        for bit, net in self.inputs.items():
            if net in self.clock_nets:
                continue
            free(net, 'port ' + bit)
            if bit in self.held_low:
                values[net] = 0
        for name, instance in self.registers.items():
            cell = self.cells[instance.master]
            state = stimulus.word('register ' + name)
            stored = state ^ mask if cell.inverted_state else state
            arguments = {cell.state[1][0]: stored}
            if len(cell.state[1]) > 1:
                arguments[cell.state[1][1]] = stored ^ mask
            names = sorted(arguments)
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is not None:
                    values[net] = compiled(cell.functions[pin], names)(*[arguments[key] for key in names], mask)
                    self.free[net] = 'register ' + name
        for name, instance in self.macros.items():
            for pin in self.cells[instance.master].outputs:
                net = instance.pins.get(pin)
                if net is not None:
                    free(net, 'macro %s %s' % (name, pin))
        for net in self.clock_nets:
            source, inverted = self.clock_source(net)
            values[net] = stimulus.word('clock %s %d' % (source, inverted))

        # Open and undriven inputs of logic
        for name, instance in self.logic.items():
            for pin in self.cells[instance.master].inputs:
                net = instance.pins.get(pin)
                if net is None:
                    instance.pins[pin] = net = 'open %s %s' % (name, pin)
                if net not in values and net not in self.driver:
                    free(net, 'undriven ' + net)

        # Logic in input order
        waiting = {}
        ready = []
        for name, instance in self.logic.items():
            missing = sum(1 for pin in self.cells[instance.master].inputs if instance.pins[pin] not in values)
            waiting[name] = missing
            if missing == 0:
                ready.append(name)
        self.order = []
        while ready:
            name = ready.pop()
            self.order.append(name)
            instance = self.instance(name)
            cell = self.cells[instance.master]
            arguments = [values[instance.pins[pin]] for pin in cell.inputs]
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is None or net in values:
                    continue
                values[net] = compiled(cell.functions[pin], cell.inputs)(*arguments, mask)
                for load, _pin in self.loads.get(net, ()):
                    if load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(self.order) != len(self.logic):
            raise ValueError('%s: combinational loop through %d cells'
                             % (self.netlist.path, len(self.logic) - len(self.order)))
        self.values = values
        return values

    # Structural supports
    def find_supports(self):
        support = self.support = {}
        for net, name in self.free.items():
            held = name.startswith('port ') and name[5:] in self.held_low
            support[net] = 0 if held else variable_bit(name)
        for name in self.order:
            instance = self.instance(name)
            cell = self.cells[instance.master]
            combined = 0
            for pin in cell.inputs:
                combined |= support.get(instance.pins[pin], 0)
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is not None and net not in support:
                    support[net] = combined

    def variables(self):
        known = 0
        for name in self.free.values():
            known |= variable_bit(name)
        return known

    # Endpoint key: kind, instance or port, pin
    def endpoints(self):
        points = {}
        for kind in ('register', 'clock gate', 'macro'):
            for name, instance in self.groups[kind].items():
                for pin in self.cells[instance.master].endpoint_pins:
                    points[(kind, name, pin)] = instance.pins.get(pin)
        for bit, net in self.outputs.items():
            points[('output', bit, '')] = net
        return points


# =============================================================================
# Comparison
# =============================================================================

def compare(base, revised, scan_outputs):
    def kept(key):
        return not (key[0] == 'output' and key[1].split('[')[0] in scan_outputs)

    base_points = base.endpoints()
    revised_points = revised.endpoints()
    unknown = ~base.variables()
    changed = []
    unchanged = 0
    for key in sorted(filter(kept, revised_points)):
        net = revised_points[key]
        if key not in base_points:
            changed.append((key, 'new'))
            continue
        old = base_points[key]
        if revised.values.get(net) != base.values.get(old) or \
                revised.check_values.get(net) != base.check_values.get(old):
            changed.append((key, 'changed'))
        elif revised.support.get(net, 0) & unknown:
            # Equal words, but the cone reads a register that the routed
            # netlist lacks. Such a difference can be too rare for the
            # patterns to show, so the endpoint is rebuilt.
            changed.append((key, 'new cone'))
        else:
            unchanged += 1
    removed = [key for key in sorted(filter(kept, base_points)) if key not in revised_points]

    base_clocks = base.register_clocks()
    revised_clocks = revised.register_clocks()
    reclocked = [(name, base_clocks[name], revised_clocks[name]) for name in sorted(revised_clocks)
                 if name in base_clocks and base_clocks[name] != revised_clocks[name]]
    return {'changed': changed, 'unchanged': unchanged, 'removed': removed, 'reclocked': reclocked,
            'new registers': sorted(set(revised.registers) - set(base.registers)),
            'removed registers': sorted(set(base.registers) - set(revised.registers)),
            'clocks': revised_clocks}


# =============================================================================
# Patch
# =============================================================================

class Patch:
    def __init__(self, base, revised, cells, scan_swap, mask):
        self.base = base
        self.revised = revised
        self.cells = cells
        self.scan_swap = scan_swap
        self.mask = mask
        self.mapped = {}
        self.new_cells = []
        self.new_nets = []
        self.new_registers = {}
        self.moves = []
        self.index_base()

    # Constant words are matched to tie cells alone, because a rare condition
    # can look constant over a few thousand patterns.
    def index_base(self):
        base = self.base
        ranked = defaultdict(list)
        self.ties = {}
        for net, value in base.values.items():
            driver = base.driver.get(net)
            if net in base.clock_nets or not driver or driver[0] == 'constant':
                continue
            if driver[0] == 'port':
                rank = (2, 0)
            else:
                instance = base.instance(driver[1])
                cell = self.cells[instance.master]
                repeater = base.repeater(instance) if cell.kind == 'logic' else None
                if cell.kind == 'logic' and not cell.inputs:
                    self.ties.setdefault(value, net)
                    continue
                rank = (1, self.repeater_depth(net)) if repeater and not repeater[2] else (0, 0)
            if value not in (0, self.mask):
                ranked[value].append((rank, net))
        self.index = dict(ranked)

    def repeater_depth(self, net):
        depth = 0
        while depth < 64:
            driver = self.base.driver.get(net)
            if not driver or driver[0] != 'cell':
                break
            repeater = self.base.repeater(self.base.instance(driver[1]))
            if not repeater or repeater[2]:
                break
            net = self.base.instance(driver[1]).pins.get(repeater[0])
            depth += 1
        return depth

    def structural_constant(self, net):
        driver = self.revised.driver.get(net)
        if not driver:
            return False
        if driver[0] == 'constant':
            return True
        return driver[0] == 'cell' and not self.cells[self.revised.instance(driver[1]).master].inputs

    # A routed net must read every variable of the revised one. Of those the
    # one that reads the fewest others wins, because (a & rare) matches a in
    # almost every pattern.
    def match(self, net):
        value = self.revised.values.get(net)
        if value in (0, self.mask):
            return self.ties.get(value) if self.structural_constant(net) else None
        needed = self.revised.support.get(net, 0)
        confirm = self.revised.check_values.get(net)
        best = None
        for rank, base_net in self.index.get(value, ()):
            support = self.base.support.get(base_net, 0)
            if needed & ~support or self.base.check_values.get(base_net) != confirm:
                continue
            key = ((support & ~needed).bit_count(), rank, base_net)
            if best is None or key < best:
                best = key
        return best[2] if best else None

    def new_net(self):
        name = 'c0_eco_net_%d' % (len(self.new_nets) + 1)
        self.new_nets.append(name)
        return name

    def new_cell_name(self):
        return 'c0_eco_%d' % (len(self.new_cells) + 1)

    # Cone copy
    def resolve(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.mapped:
                stack.pop()
                continue
            base_net = self.match(current)
            if base_net is not None:
                self.mapped[current] = base_net
                stack.pop()
                continue
            driver = self.revised.driver.get(current)
            if driver is None or current in self.revised.clock_nets:
                raise ValueError('revised net %s has no data driver to copy' % current)
            if driver[0] == 'constant':
                self.mapped[current] = self.add_tie(driver[1] == "1'b1")
                stack.pop()
                continue
            if driver[0] == 'port':
                if driver[1] not in self.base.inputs:
                    raise ValueError('input %s is missing from the routed netlist' % driver[1])
                self.mapped[current] = self.base.inputs[driver[1]]
                stack.pop()
                continue
            instance = self.revised.instance(driver[1])
            cell = self.cells[instance.master]
            if cell.kind == 'register':
                self.add_register(instance)
                stack.pop()
                continue
            if cell.kind != 'logic':
                raise ValueError('revised net %s is driven by %s %s' % (current, cell.kind, instance.name))
            pending = [instance.pins[pin] for pin in cell.inputs if instance.pins[pin] not in self.mapped]
            if pending:
                stack.extend(pending)
                continue
            self.add_logic(instance)
            stack.pop()
        return self.mapped[net]

    def add_logic(self, instance):
        cell = self.cells[instance.master]
        connections = [(pin, self.mapped[instance.pins[pin]]) for pin in cell.inputs]
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is not None and net not in self.mapped:
                self.mapped[net] = self.new_net()
                connections.append((pin, self.mapped[net]))
        self.new_cells.append((self.new_cell_name(), instance.master, connections))

    def add_tie(self, high):
        master = 'TIEHIx1_ASAP7_75t_L' if high else 'TIELOx1_ASAP7_75t_L'
        net = self.new_net()
        self.new_cells.append((self.new_cell_name(), master, [(self.cells[master].outputs[0], net)]))
        return net

    # New registers keep their RTL names and leave the clock pin to the
    # layout stage.
    def add_register(self, instance):
        if instance.name in self.new_registers:
            return
        master = self.scan_swap.get(instance.master, instance.master)
        if master not in self.cells:
            raise ValueError('register %s: no master %s' % (instance.name, master))
        connections = []
        for pin in self.cells[instance.master].outputs:
            net = instance.pins.get(pin)
            if net is not None:
                self.mapped[net] = self.new_net()
                connections.append((pin, self.mapped[net]))
        if 'SE' in self.cells[master].inputs:
            connections.append(('SE', self.scan_enable_net(instance.name)))
        self.new_registers[instance.name] = (master, connections)

    # Scan-enable leaf of the nearest name
    def scan_enable_net(self, name):
        best = None
        for other in sorted(self.base.registers):
            net = self.base.registers[other].pins.get('SE')
            if net is None:
                continue
            length = len(common_prefix(other, name))
            if best is None or length > best[0]:
                best = (length, net)
        return best[1]

    def build(self, changed):
        points = self.revised.endpoints()
        for (kind, name, pin), _status in changed:
            if kind == 'register' and name not in self.base.registers:
                self.add_register(self.revised.instance(name))
            net = points[(kind, name, pin)]
            if net is None:
                continue
            target = self.resolve(net)
            if name in self.new_registers:
                self.new_registers[name][1].append((pin, target))
            else:
                self.moves.append((kind, name, pin, target))

    # Dead gates
    def dead_gates(self):
        loads = {net: set(entries) for net, entries in self.base.loads.items()}
        for kind, name, pin, _target in self.moves:
            if kind == 'output':
                old, load = self.base.outputs.get(name), ('port', name)
            else:
                old, load = self.base.instance(name).pins.get(pin), (name, pin)
            if old in loads:
                loads[old].discard(load)
        used = set()
        for _name, _master, connections in self.new_cells:
            used.update(net for _pin, net in connections)
        for _master, connections in self.new_registers.values():
            used.update(net for _pin, net in connections)
        before = self.unloaded({net: set(entries) for net, entries in self.base.loads.items()}, set())
        return sorted(self.unloaded(loads, used) - before)

    def unloaded(self, loads, used):
        base = self.base
        dead = set()
        pending = list(base.logic)
        while pending:
            name = pending.pop()
            if name in dead:
                continue
            instance = base.instance(name)
            cell = self.cells[instance.master]
            outputs = [instance.pins[pin] for pin in cell.outputs if pin in instance.pins]
            if any(loads.get(net) or net in used or net in base.clock_nets for net in outputs):
                continue
            dead.add(name)
            for pin in cell.inputs:
                net = instance.pins[pin]
                if net in loads:
                    loads[net].discard((name, pin))
                    driver = base.driver.get(net)
                    if not loads[net] and driver and driver[0] == 'cell' and driver[1] in base.logic:
                        pending.append(driver[1])
        return dead

    # Clock tree cells whose every sink is a reclocked register. They lose
    # their loads only when the layout stage moves those clock pins.
    def freed_clock_cells(self, reclocked):
        base = self.base
        moving = {(name, pin) for name in reclocked
                  for pin in self.cells[base.registers[name].master].clock_pins}
        freed = {}

        def only_moving(name):
            if name not in freed:
                freed[name] = False
                instance = base.instance(name)
                result = True
                for pin in self.cells[instance.master].outputs:
                    for load in base.loads.get(instance.pins.get(pin), ()):
                        if load in moving:
                            continue
                        if load[0] in base.logic and base.repeater(base.instance(load[0])) \
                                and only_moving(load[0]):
                            continue
                        result = False
                freed[name] = result
            return freed[name]

        found = set()
        for net in base.clock_nets:
            driver = base.driver.get(net)
            if driver and driver[0] == 'cell' and driver[1] in base.logic and only_moving(driver[1]):
                found.add(driver[1])
        return sorted(found)


def common_prefix(first, second):
    length = 0
    for left, right in zip(first, second):
        if left != right:
            break
        length += 1
    return first[:length]


# =============================================================================
# Output
# =============================================================================

TCL_BANNER = '# ' + '=' * 77

TCL_PROCEDURES = '''set eco_block [ord::get_db_block]
set eco_db    [ord::get_db]

proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    error "c0 patch: no net $name"
  }
  return $net
}

proc eco_cell {master name connections} {
  set inst [odb::dbInst_create $::eco_block [$::eco_db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "c0 patch: cannot create $name"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [eco_net $net]
  }
}

# B0 froze the registers, clock gates and macros, so each is released for
# its own pin move and frozen again.
proc eco_move {inst_name pin net} {
  set inst [$::eco_block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "c0 patch: no pin $inst_name/$pin"
  }
  set iterm [$inst findITerm $pin]
  set frozen [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect [eco_net $net]
  $inst setDoNotTouch $frozen
}

proc eco_move_port {port net} {
  set bterm [$::eco_block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "c0 patch: no port $port"
  }
  $bterm disconnect
  $bterm connect [eco_net $net]
}
'''


def write_tcl(path, patch):
    netlist = patch.base.netlist
    new_nets = set(patch.new_nets)

    def net_name(net):
        return '{%s}' % (net if net in new_nets else netlist.layout_net(net))

    def pairs(connections):
        return ' '.join('%s %s' % (pin, net_name(net)) for pin, net in connections)

    lines = [TCL_BANNER, '# ' + path.rsplit('/', 1)[-1], '# Functional C0 patch of the routed partition',
             TCL_BANNER, '', TCL_PROCEDURES]

    lines += [TCL_BANNER, '# Nets', TCL_BANNER, '']
    lines += ['odb::dbNet_create $eco_block %s' % net for net in patch.new_nets]

    lines += ['', TCL_BANNER, '# Registers', TCL_BANNER, '']
    lines.append('# Clock pins stay open and scan inputs wait for the chains.')
    for name in sorted(patch.new_registers):
        master, connections = patch.new_registers[name]
        lines.append('eco_cell %s {%s} {%s}' % (master, layout_name(name), pairs(connections)))

    lines += ['', TCL_BANNER, '# Logic', TCL_BANNER, '']
    for name, master, connections in patch.new_cells:
        lines.append('eco_cell %s %s {%s}' % (master, name, pairs(connections)))

    lines += ['', TCL_BANNER, '# Endpoints', TCL_BANNER, '']
    for kind, name, pin, target in patch.moves:
        if kind == 'output':
            lines.append('eco_move_port {%s} %s' % (name, net_name(target)))
        else:
            lines.append('eco_move {%s} {%s} %s' % (netlist.layout_instance(name), pin, net_name(target)))

    lines += ['', 'puts "c0 patch: %d nets, %d registers, %d cells, %d endpoints moved"'
              % (len(patch.new_nets), len(patch.new_registers), len(patch.new_cells), len(patch.moves))]
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


def write_registers(path, patch, comparison):
    rows = []
    for name in sorted(patch.new_registers):
        rows.append((name, patch.new_registers[name][0], comparison['clocks'][name], 'new'))
    for name, _old, new in comparison['reclocked']:
        rows.append((name, patch.base.registers[name].master, new, 'reclocked'))
    width = max([len(row[0]) for row in rows] + [8])
    lines = ['# %-*s %-20s %-28s %-5s %s' % (width - 2, 'register', 'master', 'clock source', 'edge', 'reason')]
    for name, master, (source, inverted), reason in rows:
        lines.append('%-*s %-20s %-28s %-5s %s' % (width, name, master, source, 'fall' if inverted else 'rise', reason))
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


def write_lines(path, lines):
    with open(path, 'w') as stream:
        stream.write(''.join(line + '\n' for line in lines))


def rtl_group(name):
    return re.sub(r'\[\d+\]', '[*]', re.sub(r'\$_\w+$', '', name))


def heading(title):
    return [title, '-' * len(title)]


def comparison_lines(comparison):
    statuses = Counter(status for _key, status in comparison['changed'])
    rows = [('endpoints unchanged', comparison['unchanged']),
            ('endpoints changed', statuses['changed']),
            ('endpoints with new cones', statuses['new cone']),
            ('endpoints new', statuses['new']),
            ('endpoints removed', len(comparison['removed'])),
            ('registers new', len(comparison['new registers'])),
            ('registers removed', len(comparison['removed registers'])),
            ('registers reclocked', len(comparison['reclocked']))]
    return ['%-28s %8d' % row for row in rows]


def report_lines(self_test, comparison, patch, dead, freed, run_time):
    lines = []
    if self_test is not None:
        faults = [key for key, _status in self_test['changed']] + self_test['removed'] \
            + [entry[0] for entry in self_test['reclocked']]
        lines += heading('Self-test: released netlist against the routed one')
        lines += comparison_lines(self_test)
        lines.append('%-28s %8s' % ('result', 'fail' if faults else 'pass'))
        lines += ['  %s' % (fault,) for fault in faults[:50]]
        lines.append('')

    lines += heading('Revision against the routed netlist')
    lines += comparison_lines(comparison)
    lines.append('')

    lines += heading('Changed endpoints by RTL name')
    groups = Counter()
    for (kind, name, pin), status in comparison['changed']:
        groups[(kind, rtl_group(name), re.sub(r'\[\d+\]', '[*]', pin), status)] += 1
    lines.append('%-10s %-52s %-12s %-9s %6s' % ('kind', 'name', 'pin', 'status', 'count'))
    for (kind, name, pin, status), count in sorted(groups.items()):
        lines.append('%-10s %-52s %-12s %-9s %6d' % (kind, name, pin, status, count))
    lines.append('')

    if comparison['removed'] or comparison['removed registers']:
        lines += heading('Endpoints and registers missing from the revision')
        lines += ['  %s %s %s' % key for key in comparison['removed']]
        lines += ['  register %s' % name for name in comparison['removed registers']]
        lines.append('')

    lines += heading('Reclocked registers')
    moves = Counter((rtl_group(name), old[0], new[0]) for name, old, new in comparison['reclocked'])
    for (name, old, new), count in sorted(moves.items()):
        lines.append('%-44s %-28s %-12s %6d' % (name, old, new, count))
    lines.append('')

    lines += heading('Cells added by master')
    added = Counter(master for _name, master, _connections in patch.new_cells)
    added.update(master for master, _connections in patch.new_registers.values())
    lines += ['%-28s %6d' % item for item in sorted(added.items())]
    lines.append('%-28s %6d' % ('total', sum(added.values())))
    lines.append('%-28s %6d' % ('nets added', len(patch.new_nets)))
    lines.append('%-28s %6d' % ('endpoint pins moved', len(patch.moves)))
    lines.append('')

    lines += heading('Dead gates after the patch')
    masters = Counter(patch.base.instance(name).master for name in dead)
    lines += ['%-28s %6d' % item for item in sorted(masters.items())]
    lines.append('%-28s %6d' % ('total', len(dead)))
    lines += ['  %-24s %s' % (patch.base.instance(name).master, name) for name in dead]
    lines.append('')

    lines += heading('Clock tree cells freed by the reclocked registers')
    lines += ['  %-24s %s' % (patch.base.instance(name).master, name) for name in freed]
    lines.append('%-28s %6d' % ('total', len(freed)))
    lines.append('')
    lines.append('%-28s %6.0f s' % ('run time', run_time))
    return lines


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description='Functional patch of a routed netlist')
    parser.add_argument('--routed', required=True, help='netlist written from the routed database')
    parser.add_argument('--released', help='synthesis netlist of the released RTL, for the self-test')
    parser.add_argument('--revised', required=True, help='synthesis netlist of the new RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True, help='folder for the patch, register list and report')
    parser.add_argument('--held-low', nargs='*', default=['scan_enable', 'test_mode'])
    parser.add_argument('--scan-outputs', nargs='*', default=['scan_out'])
    parser.add_argument('--patterns', type=int, default=4096)
    parser.add_argument('--check-patterns', type=int, default=16384)
    parser.add_argument('--seed', default='c0')
    arguments = parser.parse_args()

    start = time.time()
    out = arguments.out.rstrip('/')
    scan_swap = {'DFFHQNx%d_ASAP7_75t_L' % drive: 'SDFHx%d_ASAP7_75t_L' % drive for drive in (1, 2, 3)}
    cells = read_liberty(arguments.liberty)
    print('liberty: %d cells' % len(cells))

    # A second, larger draw under another seed confirms every equal word.
    stimulus = Stimulus(arguments.patterns, arguments.seed)
    check = Stimulus(arguments.check_patterns, arguments.seed + '/check')
    netlists = {}
    for label, path in (('routed', arguments.routed), ('released', arguments.released),
                        ('revised', arguments.revised)):
        if path:
            netlists[label] = read_netlist(path, cells)
    renamed = {}
    for label in ('released', 'revised'):
        if label in netlists:
            renamed[label] = match_register_names(netlists['routed'], netlists[label], cells)

    models = {}
    for label in ('routed', 'released', 'revised'):
        if label in netlists:
            model = Model(netlists[label], cells, arguments.held_low)
            model.check_values = model.simulate(check)
            model.simulate(stimulus)
            model.find_supports()
            models[label] = model
            print('%s: %d registers, %d clock gates, %d macros, %d logic cells (%.0f s)'
                  % (label, len(model.registers), len(model.clock_gates), len(model.macros),
                     len(model.logic), time.time() - start))
    base = models['routed']

    self_test = None
    if 'released' in models:
        self_test = compare(base, models['released'], arguments.scan_outputs)
    comparison = compare(base, models['revised'], arguments.scan_outputs)

    patch = Patch(base, models['revised'], cells, scan_swap, stimulus.mask)
    patch.build(comparison['changed'])
    dead = patch.dead_gates()
    freed = patch.freed_clock_cells([entry[0] for entry in comparison['reclocked']])

    write_tcl(out + '/c0_patch.tcl', patch)
    write_registers(out + '/c0_registers.txt', patch, comparison)
    write_lines(out + '/c0_dead_gates.txt', [base.netlist.layout_instance(name) for name in dead])
    write_lines(out + '/c0_freed_clock_cells.txt', [base.netlist.layout_instance(name) for name in freed])
    report = report_lines(self_test, comparison, patch, dead, freed, time.time() - start)
    report += [''] + heading('Registers matched by RTL name')
    report += ['  %s -> %s' % pair for pair in sorted(renamed.get('revised', {}).items())] or ['  none']
    write_lines(out + '/c0_patch.rpt', report)
    print('\n'.join(line for line in report if not line.startswith('  ')))

    if self_test and (self_test['changed'] or self_test['removed'] or self_test['reclocked']):
        print('netlist_patch: the released netlist differs from the routed one', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
