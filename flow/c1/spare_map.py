#!/usr/bin/env python3
# =============================================================================
# spare_map.py
# Mapping of the C1 change onto the top's spare cells
# =============================================================================

import argparse
import json
import math
import os
import random
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from itertools import combinations

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'c0'))
import netlist_patch as patching  # noqa: E402
import def_wires as wires  # noqa: E402

# Spare kinds as the C0 stage placed them, with their pins
SPARE_PINS = {
    'and':  (('A', 'B'), 'Y'),
    'mux':  (('A1', 'A2', 'B1', 'B2'), 'Y'),
    'nand': (('A', 'B'), 'Y'),
    'inv':  (('A',), 'Y'),
    'nor':  (('A', 'B'), 'Y'),
}


# =============================================================================
# Stimulus
# =============================================================================

# A random 16-bit address meets a register once in 65,536 patterns, so half
# of the patterns hold an access in its access phase to an address of the
# register map, with the other named inputs and registers at the values
# that the access needs.
class AccessStimulus(patching.Stimulus):
    def __init__(self, patterns, seed, bus, addresses, fixed):
        super().__init__(patterns, seed)
        draw = random.Random(seed)
        self.access = sum(1 << bit for bit in range(patterns) if draw.random() < 0.5)
        self.bus = bus
        self.fixed = fixed
        self.address_words = defaultdict(int)
        for bit in range(patterns):
            address = draw.choice(addresses)
            for index in range(16):
                if (address >> index) & 1:
                    self.address_words[index] |= 1 << bit

    def word(self, name):
        if name in self.cache:
            return self.cache[name]
        value = super().word(name)
        prefix = 'port %s[' % self.bus
        if name.startswith(prefix):
            index = int(name[len(prefix):-1])
            value = (value & ~self.access) | (self.address_words[index] & self.access)
        for pattern, level in self.fixed.items():
            if name.startswith(pattern):
                value = (value | self.access) if level else (value & ~self.access)
        value &= self.mask
        self.cache[name] = value
        return value


def simulate(netlist, cells, held_low, stimulus, check):
    model = patching.Model(netlist, cells, held_low)
    model.check_values = model.simulate(check)
    model.simulate(stimulus)
    model.find_supports()
    return model


# =============================================================================
# Term search
# =============================================================================

# Nets with a cell within the radius of a point, with the distance of their
# nearest such cell. A net that reaches a port of the top is left out: its
# wiring runs up to the pin on the die's edge, so a branch could only join
# it on the held layers.
def nearby_nets(model, design, centre, radius_dbu):
    port_nets = set(model.inputs.values()) | set(model.outputs.values())
    distance = {}
    for name, instance in model.netlist.instances.items():
        placed = design.components.get(name)
        if placed is None:
            continue
        gap = math.hypot(placed[1][0] - centre[0], placed[1][1] - centre[1])
        if gap > radius_dbu:
            continue
        for net in instance.pins.values():
            if net in model.clock_nets or net in patching.CONSTANT_NETS or net.startswith('spare_tie') \
                    or net in port_nets:
                continue
            distance[net] = min(distance.get(net, gap), gap)
    return distance


# ANDs of nearby nets of the given sizes equal to the term in both
# draws, smallest first and nearest first within a size
def find_factors(model, term, check_term, distance, sizes):
    mask_values = set(model.values.get(net) for net in ("1'b1",))
    supersets = [net for net in distance
                 if model.values.get(net, 0) & term == term
                 and model.check_values.get(net, 0) & check_term == check_term
                 and model.values.get(net) not in mask_values]
    supersets.sort(key=lambda net: (distance[net], net))

    def equal(nets):
        value = model.values[nets[0]]
        check = model.check_values[nets[0]]
        for net in nets[1:]:
            value &= model.values[net]
            check &= model.check_values[net]
        return value == term and check == check_term

    candidates = []
    for size in sizes:
        found = [nets for nets in combinations(supersets, size) if equal(nets)]
        found.sort(key=lambda nets: (sum(distance[net] for net in nets), nets))
        candidates.extend(list(nets) for nets in found)
    return candidates, len(supersets)


# =============================================================================
# Spares
# =============================================================================

class Spares:
    def __init__(self, design, netlist, radius):
        self.radius = radius
        self.free = defaultdict(list)
        self.tie = {}
        for name, (master, origin, _orient) in design.components.items():
            if not name.startswith('spare_') or name.startswith('spare_tie'):
                continue
            kind = name.split('_')[1]
            if kind not in SPARE_PINS:
                continue
            instance = netlist.instances[name]
            self.tie[name] = sorted(set(net for net in instance.pins.values() if net.startswith('spare_tie')))
            self.free[kind].append((name, origin))
        self.used = []

    # The nearest free spare of a kind within the radius of a point
    def nearest(self, kind, near):
        choices = sorted(self.free[kind], key=lambda entry: (math.hypot(entry[1][0] - near[0], entry[1][1] - near[1]),
                                                             entry[0]))
        choices = [entry for entry in choices
                   if math.hypot(entry[1][0] - near[0], entry[1][1] - near[1]) <= self.radius]
        return choices[0] if choices else None

    def take(self, kind, near):
        choice = self.nearest(kind, near)
        if choice is None:
            raise LookupError('no free spare of kind %s within %d nm' % (kind, self.radius))
        choices = [choice]
        name, origin = choices[0]
        self.free[kind].remove(choices[0])
        self.used.append(name)
        return name, origin


# =============================================================================
# Mapping
# =============================================================================

def location(design, name):
    return design.components[name][1]


def centroid(points):
    return (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))


# Cells of the change: (spare, {pin: net}). The term is ANDed from its
# factors by a chain of AND2, each near the one before, down to two nets,
# then ORed into each changed D input: by an AO22 where one is free (A1 =
# A2 = old D, B1 and B2 the last two nets), else by NAND(INV(old D),
# NAND(last two nets)).
def build_cells(endpoints, factors, spares, design, old_inputs):
    cells = []
    flops = [location(design, flop) for flop, _pin in endpoints]
    middle = centroid(flops)
    pair = list(factors)
    near = middle
    while len(pair) > 2:
        net = 'c1_status_select' if len(cells) == 0 else 'c1_status_select_%d' % (len(cells) + 1)
        name, near = spares.take('and', near)
        cells.append((name, {'A': pair[0], 'B': pair[1], 'Y': net}))
        pair = [net] + pair[2:]
    if len(pair) == 1:
        pair = pair * 2
    inverted_term = None
    for flop, pin in endpoints:
        bit = flop.split('[')[1].split(']')[0]
        near = location(design, flop)
        old = old_inputs[(flop, pin)]
        new = 'c1_prdata_%s_next' % bit
        if spares.nearest('mux', near):
            name, _origin = spares.take('mux', near)
            cells.append((name, {'A1': old, 'A2': old, 'B1': pair[0], 'B2': pair[1], 'Y': new}))
        else:
            if inverted_term is None:
                inverted_term = 'c1_status_read_n'
                name, _origin = spares.take('nand', middle)
                cells.append((name, {'A': pair[0], 'B': pair[1], 'Y': inverted_term}))
            name, _origin = spares.take('inv', near)
            cells.append((name, {'A': old, 'Y': 'c1_prdata_%s_n' % bit}))
            name, _origin = spares.take('nand', near)
            cells.append((name, {'A': 'c1_prdata_%s_n' % bit, 'B': inverted_term, 'Y': new}))
        cells.append((flop, {pin: new}))
    return cells


# Net changes: pins gained and lost by existing nets, and the new nets
def net_changes(netlist, cells):
    gained = defaultdict(list)
    lost = defaultdict(list)
    new = defaultdict(list)
    existing = set()
    for instance in netlist.instances.values():
        existing.update(instance.pins.values())
    for name, pins in cells:
        instance = netlist.instances[name]
        for pin, net in pins.items():
            old = instance.pins.get(pin)
            if old == net:
                continue
            if old is not None:
                lost[old].append((name, pin))
            (gained if net in existing else new)[net].append((name, pin))
    return gained, lost, new


def apply_cells(netlist, cells):
    for name, pins in cells:
        netlist.instances[name].pins.update(pins)


# =============================================================================
# Proof
# =============================================================================

# The proof compares the next states of the changed registers as two
# combinational modules. Their inputs are the cut points of the cones,
# named as the simulation names its free variables, so that a register,
# port, macro pin or clock is one input of both. A register input reads its
# state, so one whose cell stores the complement is read through the
# complement. Ports held low in the simulation are tied low here too.
CONE_MODULE = 'c1_cone'


def register_output(model, name, pin):
    cell = model.cells[model.registers[name].master]
    arguments = sorted(set(cell.state[1]))
    levels = []
    for state in (0, 1):
        stored = state ^ int(cell.inverted_state)
        values = {cell.state[1][0]: stored}
        if len(cell.state[1]) > 1:
            values[cell.state[1][1]] = stored ^ 1
        levels.append(patching.compiled(cell.functions[pin], arguments)(*[values[key] for key in arguments], 1))
    return {(0, 1): 'state', (1, 0): 'complement', (0, 0): "1'b0", (1, 1): "1'b1"}[tuple(levels)]


# Logic instances behind the roots, and each cut net with its source
def cone(model, roots):
    instances = []
    cuts = {}
    seen = set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = model.driver.get(net)
        if net in patching.CONSTANT_NETS:
            cuts[net] = (net, None)
        elif net in model.clock_nets:
            cuts[net] = ('clock %s %d' % model.clock_source(net), 'state')
        elif driver is None:
            cuts[net] = ('undriven ' + net, 'state')
        elif driver[0] == 'port':
            cuts[net] = ("1'b0", None) if driver[1] in model.held_low else ('port ' + driver[1], 'state')
        elif driver[0] == 'constant':
            cuts[net] = (driver[1], None)
        elif driver[1] in model.registers:
            cuts[net] = ('register ' + driver[1], register_output(model, driver[1], driver[2]))
        elif driver[1] in model.logic:
            instance = model.instance(driver[1])
            instances.append(instance)
            for pin in model.cells[instance.master].inputs:
                if instance.pins.get(pin) is None:
                    raise SystemExit('spare_map: open input %s/%s in the cone' % (instance.name, pin))
                pending.append(instance.pins[pin])
        else:
            cuts[net] = ('macro %s %s' % (driver[1], driver[2]), 'state')
    return instances, cuts


def identifier(name):
    return '\\%s ' % re.sub(r'\s', '/', name)


def port_names(variables):
    names = {}
    taken = set()
    for variable in sorted(variables):
        base = re.sub(r'\W+', '_', variable).strip('_')
        name = base
        index = 1
        while name in taken:
            index += 1
            name = '%s_%d' % (base, index)
        taken.add(name)
        names[variable] = name
    return names


def cone_lines(model, roots, instances, cuts, ports):
    outputs = ['next_' + re.sub(r'\W+', '_', name).strip('_') for name in roots]
    lines = ['module %s (' % CONE_MODULE]
    lines.append(',\n'.join('  ' + name for name in list(ports.values()) + outputs))
    lines.append(');')
    lines.extend('  input %s;' % name for name in ports.values())
    lines.extend('  output %s;' % name for name in outputs)
    nets = set(cuts) | set(roots.values())
    for instance in instances:
        nets.update(instance.pins.values())
    lines.extend('  wire %s;' % identifier(net) for net in sorted(nets) if net not in patching.CONSTANT_NETS)
    for net, (source, sense) in sorted(cuts.items()):
        if net in patching.CONSTANT_NETS:
            continue
        value = source if sense is None else ports[source]
        if sense == 'complement':
            value = '~' + value
        elif sense in ("1'b0", "1'b1"):
            value = sense
        lines.append('  assign %s = %s;' % (identifier(net), value))
    for instance in sorted(instances, key=lambda item: item.name):
        cell = model.cells[instance.master]
        pins = ', '.join('.%s(%s)' % (pin, net if net in patching.CONSTANT_NETS else identifier(net))
                         for pin, net in sorted(instance.pins.items())
                         if pin in cell.inputs or pin in cell.outputs)
        lines.append('  %s %s (%s);' % (instance.master, identifier(instance.name), pins))
    for output, net in zip(outputs, roots.values()):
        lines.append('  assign %s = %s;' % (output, net if net in patching.CONSTANT_NETS else identifier(net)))
    lines.append('endmodule')
    return lines


# Runs the proof command in a folder of its own, with the C1 synthesis cone
# as in/golden.v and the mapped one as in/candidate.v. The checker refuses
# a path through a link, so the folder is given by its real path.
def prove(command, folder, golden, candidate):
    folder = os.path.realpath(folder)
    os.makedirs(os.path.join(folder, 'in'), exist_ok=True)
    cones = {}
    for name, (model, roots) in (('golden', golden), ('candidate', candidate)):
        cones[name] = cone(model, list(roots.values()))
    variables = set()
    for _instances, cuts in cones.values():
        variables.update(source for source, sense in cuts.values() if sense is not None)
    ports = port_names(variables)
    for name, (model, roots) in (('golden', golden), ('candidate', candidate)):
        with open(os.path.join(folder, 'in', name + '.v'), 'w') as handle:
            handle.write('\n'.join(cone_lines(model, roots, *cones[name], ports)) + '\n')
    start = time.time()
    with open(os.path.join(folder, 'run.log'), 'w') as handle:
        try:
            finished = subprocess.run(shlex.split(command), cwd=folder, stdout=handle, stderr=subprocess.STDOUT)
            status = finished.returncode
        except OSError as error:
            handle.write('%s\n' % error)
            status = None
    return {'status': status, 'seconds': time.time() - start, 'folder': folder, 'inputs': len(ports),
            'golden_cells': len(cones['golden'][0]), 'candidate_cells': len(cones['candidate'][0])}


# =============================================================================
# Wiring
# =============================================================================

def layout_pin(netlist, pin):
    return (netlist.layout_instance(pin[0]).replace('\\', ''), pin[1])


# C0 wiring of every existing net that the change touches: its layers, the
# stub that a lost pin leaves, and the kept pin nearest to the new pins,
# where the new branch joins. A statement that the stub ends inside is cut
# there, and the cut nodes are recorded so that the DEF edit cuts it alike.
def wiring(design, technology, macros, netlist, gained, lost):
    held = wires.held_layers(technology)
    records = {}
    for net in sorted(set(gained) | set(lost)):
        name = netlist.layout_net(net)
        parsed = wires.parse_net(net, design.net_lines[net])
        statements = len(parsed.statements)
        graph = wires.Graph(parsed, technology)
        rects = wires.pin_rects(design, macros, parsed.pins)
        lost_pins = {layout_pin(netlist, pin) for pin in lost.get(net, ())}
        stub = set()
        cuts = []
        ends = set()
        patches = []
        if lost_pins:
            removed, ends = wires.stub_edges(graph, rects, lost_pins, held)
            cuts = wires.cut_nodes(graph, removed)
            if cuts:
                parsed = wires.cut_net(parsed, cuts)
                graph = wires.Graph(parsed, technology)
            stub = wires.stub_statements(graph, rects, lost_pins, held)
            patches = wires.end_patches(parsed, stub, ends, technology, design.scale)
        layers = wires.statement_layers(parsed, range(len(parsed.statements)), technology)
        stub_layers = wires.statement_layers(parsed, stub, technology)
        kept = [pin for pin in parsed.pins if pin not in lost_pins]
        join = None
        candidates = []
        if net in gained:
            targets = [location(design, layout_pin(netlist, pin)[0]) for pin in gained[net]]
            middle = centroid(targets)
            # A port's pin lies on the die's edge, so the branch joins at a cell
            cells = [pin for pin in kept if pin[0] != 'PIN']
            candidates = sorted(cells, key=lambda pin: (abs(location(design, pin[0])[0] - middle[0])
                                                      + abs(location(design, pin[0])[1] - middle[1]), pin))
            join = candidates[0]
        records[net] = {
            'layout_name': name,
            'layers': sorted(layers, key=technology.order.index),
            'statements': statements,
            'cuts': [list(node) for node in cuts],
            'stub': sorted(stub),
            'stub_layers': sorted(stub_layers, key=technology.order.index),
            'stub_ends': [list(node) for node in sorted(ends)],
            'patches': [list(patch) for patch in patches],
            'stub_only': len(stub) == len(parsed.statements),
            'join': list(join) if join else None,
            'join_candidates': [list(pin) for pin in candidates],
            'join_point': list(location(design, join[0])) if join else None,
        }
    return records


# =============================================================================
# Report
# =============================================================================

def microns(point, scale):
    return '(%.3f, %.3f)' % (point[0] / scale, point[1] / scale)


def report_lines(result, design):
    scale = design.scale
    lines = ['C1 spare mapping of the top', '']
    lines.append('Changed endpoints (C0 netlist against the C1 synthesis)')
    for flop, pin in result['endpoints']:
        lines.append('  %s %s' % (flop, pin))
    lines.append('')
    lines.append('STATUS read term: AND of %s (%d factorizations found among %d nearby nets)'
                 % (', '.join(result['factors']), result['factorizations'], result['nearby']))
    lines.append('')
    lines.append('Candidates tried, smallest and nearest first')
    for entry in result['tried']:
        figures = ''
        if 'seconds' in entry:
            figures = ' (%.1f s, cones of %d and %d cells on %d inputs)' % (
                entry['seconds'], entry['golden_cells'], entry['candidate_cells'], entry['inputs'])
        lines.append('  AND of %-40s %s%s' % (', '.join(entry['factors']), entry['result'], figures))
    lines.append('')
    proof = result['tried'][-1]
    lines.append('Proof of the next states against the C1 synthesis, every assignment of register states, ports and'
                 ' partition outputs with %s low: %s in %.1f s' % (' and '.join(result['held_low']), proof['result'],
                                                                   proof['seconds']))
    lines.append('')
    lines.append('Spares used')
    for name, pins in result['cells']:
        if not name.startswith('spare_'):
            continue
        master, origin, _orient = design.components[name]
        lines.append('  %-16s %-22s %-20s tie %-18s %s' % (name, master, microns(origin, scale),
                     ','.join(result['ties'][name]), ' '.join('%s=%s' % item for item in sorted(pins.items()))))
    lines.append('')
    lines.append('Register inputs moved')
    for name, pins in result['cells']:
        if not name.startswith('spare_'):
            lines.append('  %s %s' % (name, ' '.join('%s=%s' % item for item in sorted(pins.items()))))
    lines.append('')
    lines.append('Existing nets')
    for net, record in sorted(result['wiring'].items()):
        gained = result['gained'].get(net, [])
        lost = result['lost'].get(net, [])
        lines.append('  %s: C0 layers %s' % (record['layout_name'], ' '.join(record['layers'])))
        if gained:
            lines.append('    gains %s' % ', '.join('%s/%s' % pin for pin in gained))
            lines.append('    branch joins at pin %s/%s %s' % (record['join'][0], record['join'][1],
                                                              microns(record['join_point'], scale)))
        if lost:
            lines.append('    loses %s: stub of %d of %d wiring statements on %s%s'
                         % (', '.join('%s/%s' % pin for pin in lost), len(record['stub']), record['statements'],
                            ' '.join(record['stub_layers']) or 'no layer',
                            ' (the whole wire)' if record['stub_only'] else ''))
            if record['cuts']:
                lines.append('    C0 segments cut at %d nodes where the stub ends' % len(record['cuts']))
            for layer, x, y in record['stub_ends']:
                lines.append('    stub ends below the held wiring at %s %s, which stays on the net'
                             % (layer, microns((x, y), scale)))
            for layer, x, y, x1, y1, x2, y2 in record['patches']:
                lines.append('    %s patch of %d x %d nm at %s keeps the held via\'s pad at the minimum area'
                             % (layer, x2 - x1, y2 - y1, microns((x, y), scale)))
    lines.append('')
    lines.append('New nets')
    for net, pins in sorted(result['new'].items()):
        lines.append('  %s: %s' % (net, ', '.join('%s/%s' % pin for pin in pins)))
    lines.append('')
    lines.append('Nets to route: %d (%d existing, %d new)' % (len(result['routed_nets']),
                 len(result['wiring']), len(result['new'])))
    lines.append('')
    lines.append('Check against the C1 synthesis: %d endpoints differ after the mapping (%d patterns and %d more)'
                 % (len(result['differences']), result['patterns'], result['check_patterns']))
    lines.append('')
    lines.append('Free spares left, by kind')
    for kind, count in sorted(result['free'].items()):
        lines.append('  %-5s %d' % (kind, count))
    return lines


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description='Map the C1 change onto spare cells')
    parser.add_argument('--routed', required=True, help='netlist of the routed C0 top')
    parser.add_argument('--revised', required=True, help='synthesis netlist of the C1 RTL')
    parser.add_argument('--def', dest='def_file', required=True, help='routed C0 DEF of the top')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--cell-lef', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--radius-um', type=float, default=25.0, help='reach of the term search')
    parser.add_argument('--spare-radius-um', type=float, default=12.0, help='reach of the spare choice')
    parser.add_argument('--bus', default='apb_paddr')
    parser.add_argument('--addresses', nargs='+', required=True, help='register map addresses, hex')
    parser.add_argument('--fixed', nargs='*', default=[], help='NAME=0|1 during the access, NAME a prefix')
    parser.add_argument('--held-low', nargs='*', default=['scan_enable', 'test_mode'])
    parser.add_argument('--patterns', type=int, default=8192)
    parser.add_argument('--check-patterns', type=int, default=16384)
    parser.add_argument('--seed', default='c1')
    parser.add_argument('--prove', required=True, help='command that proves in/candidate.v equal to in/golden.v')
    parser.add_argument('--prove-differs', type=int, required=True, help='exit status of a proof that finds a difference')
    arguments = parser.parse_args()

    start = time.time()
    cells = patching.read_liberty(arguments.liberty)
    addresses = [int(value, 16) for value in arguments.addresses]
    fixed = {}
    for item in arguments.fixed:
        name, level = item.rsplit('=', 1)
        fixed[name] = int(level)
    stimulus = AccessStimulus(arguments.patterns, arguments.seed, arguments.bus, addresses, fixed)
    check = AccessStimulus(arguments.check_patterns, arguments.seed + '/check', arguments.bus, addresses, fixed)

    routed = patching.read_netlist(arguments.routed, cells)
    revised = patching.read_netlist(arguments.revised, cells)
    patching.match_register_names(routed, revised, cells)
    base = simulate(routed, cells, arguments.held_low, stimulus, check)
    target = simulate(revised, cells, arguments.held_low, stimulus, check)
    comparison = patching.compare(base, target, ['scan_out'])
    comparison['removed'] = [key for key in comparison['removed'] if not key[1].startswith('spare_')]
    if comparison['removed'] or comparison['reclocked'] or comparison['new registers']:
        raise SystemExit('spare_map: the C1 synthesis adds, removes or re-clocks registers; no metal-only change\n'
                         'removed %s\nreclocked %s\nnew %s' % (comparison['removed'][:10], comparison['reclocked'][:10],
                                                              comparison['new registers'][:10]))

    # Each changed register input must only gain ones, by one common term
    base_points = base.endpoints()
    target_points = target.endpoints()
    endpoints = []
    term = None
    check_term = None
    old_inputs = {}
    for key, kind in comparison['changed']:
        if key[0] != 'register' or kind != 'changed':
            raise SystemExit('spare_map: endpoint %s %s is not a changed register input' % (key, kind))
        old = base_points[key]
        new = target_points[key]
        added = target.values[new] & ~base.values[old]
        dropped = base.values[old] & ~target.values[new]
        check_added = target.check_values[new] & ~base.check_values[old]
        check_dropped = base.check_values[old] & ~target.check_values[new]
        if dropped or check_dropped:
            raise SystemExit('spare_map: %s loses ones as well' % (key,))
        if term is None:
            term, check_term = added, check_added
        elif (term, check_term) != (added, check_added):
            raise SystemExit('spare_map: %s gains another term' % (key,))
        endpoints.append((key[1], key[2]))
        old_inputs[(key[1], key[2])] = old
    if not endpoints:
        raise SystemExit('spare_map: no endpoint differs')

    technology = wires.read_technology(arguments.tech_lef)
    design = wires.read_def(arguments.def_file)
    flops = [location(design, routed.layout_instance(flop).replace('\\', '')) for flop, _pin in endpoints]
    middle = centroid(flops)
    distance = nearby_nets(base, design, middle, arguments.radius_um * design.scale)
    layout_endpoints = [(routed.layout_instance(flop).replace('\\', ''), pin) for flop, pin in endpoints]
    layout_inputs = {(routed.layout_instance(flop).replace('\\', ''), pin): old_inputs[(flop, pin)]
                     for flop, pin in endpoints}
    by_layout = {routed.layout_instance(name).replace('\\', ''): name for name in routed.instances}
    golden = (target, {flop: target_points[('register', flop, pin)] for flop, pin in endpoints})

    # Candidates in order until one is proven, with ANDs of four only when
    # no smaller one is
    tried = []
    chosen = None
    factorizations = 0
    for sizes in ((1, 2, 3), (4,)):
        candidates, supersets = find_factors(base, term, check_term, distance, sizes)
        factorizations += len(candidates)
        print('spare_map: %d ANDs of %s nets among %d nearby nets that cover the term'
              % (len(candidates), ' or '.join(map(str, sizes)), supersets))
        for factors in candidates:
            entry = {'factors': [routed.layout_net(net) for net in factors]}
            tried.append(entry)
            spares = Spares(design, routed, arguments.spare_radius_um * design.scale)
            try:
                planned = build_cells(layout_endpoints, factors, spares, design, layout_inputs)
            except LookupError as error:
                entry['result'] = str(error)
                continue
            cells_change = [(by_layout[name], pins) for name, pins in planned]
            gained, lost, new = net_changes(routed, cells_change)
            saved = {name: dict(routed.instances[name].pins) for name, _pins in cells_change}
            apply_cells(routed, cells_change)
            model = patching.Model(routed, cells, arguments.held_low)
            roots = {flop: routed.instances[flop].pins[pin] for flop, pin in endpoints}
            proof = prove(arguments.prove, os.path.join(arguments.out, 'proof', '%02d' % len(tried)),
                          golden, (model, roots))
            entry.update(proof)
            print('spare_map: AND of %s: proof exit %s in %.1f s' % (', '.join(entry['factors']), proof['status'],
                                                                   proof['seconds']))
            if proof['status'] == 0:
                entry['result'] = 'proved'
                chosen = factors
                break
            for name, pins in saved.items():
                routed.instances[name].pins = pins
            if proof['status'] != arguments.prove_differs:
                entry['result'] = 'no answer'
                outcome = 'could not run' if proof['status'] is None else 'ended with exit %d' % proof['status']
                raise SystemExit('spare_map: the proof of AND of %s %s, see %s'
                                 % (', '.join(entry['factors']), outcome, proof['folder']))
            entry['result'] = 'differs'
        if chosen:
            break
    if not chosen:
        for entry in tried:
            print('  AND of %s: %s' % (', '.join(entry['factors']), entry['result']), file=sys.stderr)
        raise SystemExit('spare_map: no AND of up to four nets within %.0f um is proven to give the term'
                         % arguments.radius_um)
    factors = chosen
    for name in spares.used:
        for net in spares.tie[name]:
            lost[net].extend((name, pin) for pin, tied in saved[name].items() if tied == net
                             and not any(pin in pins for cell, pins in cells_change if cell == name))

    # The mapped netlist must also equal the C1 synthesis on the patterns.
    mapped = simulate(routed, cells, arguments.held_low, stimulus, check)
    differences = patching.compare(mapped, target, ['scan_out'])['changed']
    differences = [entry for entry in differences if not entry[0][1].startswith('spare_')]

    macros = wires.read_macros(arguments.cell_lef, {design.components[name][0] for name in design.components
                                                   if name.startswith(('spare_', 'u_apb', '_'))}
                               | {master for master, _origin, _orient in design.components.values()})
    records = wiring(design, technology, macros, routed, gained, lost)
    bad = {net: record['stub_layers'] for net, record in records.items()
           if not set(record['stub_layers']) <= wires.CHANGED_LAYERS}
    result = {
        'endpoints': layout_endpoints,
        'factors': [routed.layout_net(net) for net in factors],
        'factorizations': factorizations,
        'tried': tried,
        'held_low': arguments.held_low,
        'nearby': len(distance),
        'cells': [(routed.layout_instance(name).replace('\\', ''),
                   {pin: routed.layout_net(net) for pin, net in pins.items()}) for name, pins in cells_change],
        'ties': {name: spares.tie[name] for name in spares.used},
        'gained': {net: [layout_pin(routed, pin) for pin in pins] for net, pins in gained.items()},
        'lost': {net: [layout_pin(routed, pin) for pin in pins] for net, pins in lost.items()},
        'new': {net: [layout_pin(routed, pin) for pin in pins] for net, pins in new.items()},
        'wiring': records,
        'routed_nets': sorted([records[net]['layout_name'] for net in records] + list(new)),
        'differences': [str(key) for key, _kind in differences],
        'patterns': arguments.patterns,
        'check_patterns': arguments.check_patterns,
        'free': {kind: len(entries) for kind, entries in spares.free.items()},
        'blocked': bad,
    }
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, 'c1_mapping.json'), 'w') as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    lines = report_lines(result, design)
    lines.append('')
    lines.append('Run time %.0f s' % (time.time() - start))
    with open(os.path.join(arguments.out, 'c1_mapping.rpt'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))

    if differences:
        print('spare_map: the mapped netlist differs from the C1 synthesis', file=sys.stderr)
        return 1
    if bad:
        print('spare_map: a stub lies on a held layer: %s' % bad, file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
