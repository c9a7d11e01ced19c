#!/usr/bin/env python3
# =============================================================================
# def_wires.py
# Net wiring, pins and stubs read from a routed DEF
# =============================================================================

import gzip
import re
from collections import defaultdict

# =============================================================================
# LEF
# =============================================================================

def open_text(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


# Layers that a metal-only change of C1 may redraw
CHANGED_LAYERS = {'M1', 'V1', 'M2', 'V2', 'M3'}


class Technology:
    def __init__(self):
        self.widths = {}
        self.areas = {}
        self.vias = {}
        self.via_rects = {}
        self.order = []


# Routing layer widths, and the layers and shapes of each fixed via
def read_technology(path):
    technology = Technology()
    layer = None
    via = None
    via_layers = []
    via_layer = None
    for line in open_text(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'LAYER' and len(fields) == 2 and via is None:
            layer = fields[1]
            technology.order.append(layer)
        elif fields[0] == 'WIDTH' and layer is not None and layer not in technology.widths:
            technology.widths[layer] = float(fields[1])
        elif fields[0] == 'AREA' and layer is not None:
            technology.areas[layer] = float(fields[1])
        elif fields[0] == 'END' and len(fields) == 2 and fields[1] == layer:
            layer = None
        elif fields[0] == 'VIA' and len(fields) >= 2:
            via = fields[1]
            via_layers = []
            technology.via_rects[via] = []
        elif via is not None and fields[0] == 'LAYER':
            via_layer = fields[1].rstrip(';')
            via_layers.append(via_layer)
        elif via is not None and fields[0] == 'RECT':
            rect = tuple(float(value) for value in fields[1:5])
            technology.via_rects[via].append((via_layer, rect))
        elif via is not None and fields[0] == 'END' and fields[1] == via:
            metals = [name for name in via_layers if name.startswith('M')]
            cuts = [name for name in via_layers if not name.startswith('M')]
            technology.vias[via] = (metals[0], metals[-1], cuts[0] if cuts else None)
            via = None
    return technology


def held_layers(technology):
    return {layer for layer in technology.order if layer not in CHANGED_LAYERS}


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.pins = defaultdict(list)


# Pin shapes of the named masters, in microns
def read_macros(paths, wanted):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in open_text(path):
            fields = line.replace(';', ' ;').split()
            if not fields:
                continue
            if fields[0] == 'MACRO':
                macro = Macro(fields[1]) if fields[1] in wanted else None
                if macro:
                    macros[macro.name] = macro
            elif macro is None:
                continue
            elif fields[0] == 'SIZE':
                macro.size = (float(fields[1]), float(fields[3]))
            elif fields[0] == 'PIN':
                pin = fields[1]
            elif fields[0] == 'LAYER' and pin:
                layer = fields[1]
            elif fields[0] == 'RECT' and pin and layer:
                macro.pins[pin].append((layer, tuple(float(value) for value in fields[1:5])))
            elif fields[0] == 'END' and len(fields) > 1 and fields[1] == pin:
                pin = None
                layer = None
            elif fields[0] == 'END' and len(fields) > 1 and fields[1] == macro.name:
                macro = None
    return macros


# A master's rectangle placed at origin with orientation, in DEF units
def place_rect(rect, size, origin, orient, scale):
    x1, y1, x2, y2 = rect
    width, height = size
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == 'N':
            point = (x, y)
        elif orient == 'S':
            point = (width - x, height - y)
        elif orient == 'FN':
            point = (width - x, y)
        elif orient == 'FS':
            point = (x, height - y)
        else:
            raise ValueError('orientation %s is not a row orientation' % orient)
        corners.append(point)
    (ax, ay), (bx, by) = corners
    return (origin[0] + round(min(ax, bx) * scale), origin[1] + round(min(ay, by) * scale),
            origin[0] + round(max(ax, bx) * scale), origin[1] + round(max(ay, by) * scale))


# =============================================================================
# DEF
# =============================================================================

class Design:
    def __init__(self):
        self.scale = 1000
        self.components = {}
        self.nets = {}
        self.net_lines = {}


COMPONENT = re.compile(r'^\s*- (\S+) (\S+)(?: .*)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)')
PIN_PAIR = re.compile(r'\( (\S+) (\S+) \)')


def unescape(name):
    return name.replace('\\', '')


# Components, and the text of the nets asked for (None reads every net)
def read_def(path, nets=None):
    design = Design()
    section = None
    current = None
    lines = []
    for line in open_text(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            design.scale = int(line.split()[3])
        stripped = line.strip()
        if stripped.startswith(('COMPONENTS ', 'NETS ', 'SPECIALNETS ', 'PINS ')):
            section = stripped.split()[0]
            continue
        if stripped.startswith('END '):
            section = None
            continue
        if section == 'COMPONENTS':
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                design.components[unescape(name)] = (master, (int(x), int(y)), orient)
        elif section == 'NETS':
            if stripped.startswith('- '):
                name = unescape(stripped.split()[1])
                current = name if nets is None or name in nets else None
                lines = []
            if current is not None:
                lines.append(line)
                if stripped.endswith(';'):
                    design.net_lines[current] = lines
                    current = None
    return design


class Net:
    def __init__(self, name):
        self.name = name
        self.head = ''
        self.pins = []
        self.statements = []
        self.texts = []


# A wiring statement: index, layer, kind (segment, via, patch) and geometry
STATEMENT = re.compile(r'^(?:\+ ROUTED|NEW) (\S+)(?: \S+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \)(.*)$')


def parse_net(name, lines):
    net = Net(name)
    text = ' '.join(line.strip() for line in lines)
    head = text.split('+ ROUTED')[0] if '+ ROUTED' in text else text
    net.head = head.strip()
    net.pins = [(unescape(instance), pin) for instance, pin in PIN_PAIR.findall(head)]
    body = text[len(head):]
    parts = re.split(r'(?=\+ ROUTED |NEW )', body)
    for part in parts:
        part = part.strip().rstrip(';').strip()
        if not part.startswith(('+ ROUTED', 'NEW')):
            continue
        tail = part
        for marker in (' + USE', ' + SOURCE', ' + WEIGHT'):
            tail = tail.split(marker)[0]
        match = STATEMENT.match(tail)
        if not match:
            raise ValueError('net %s: unread wiring "%s"' % (name, part))
        layer, x, y, rest = match.groups()
        x, y = int(x), int(y)
        statement_text = tail.split(' ', 2 if tail.startswith('+') else 1)[-1].strip()
        rest = rest.strip()
        if rest.startswith('RECT'):
            numbers = [int(value) for value in re.findall(r'-?\d+', rest)]
            net.statements.append(('patch', layer, (x, y), tuple(numbers)))
        elif rest.startswith('('):
            end = re.match(r'\( (\S+) (\S+)(?: -?\d+)? \)(?: (\S+))?', rest)
            x2 = x if end.group(1) == '*' else int(end.group(1))
            y2 = y if end.group(2) == '*' else int(end.group(2))
            net.statements.append(('segment', layer, (x, y), (x2, y2)))
            # A segment that ends in a via is read as two statements, so that
            # the via, which can lie on a held layer, is kept or removed alone.
            if end.group(3):
                net.texts.append(statement_text[:statement_text.rindex(' ' + end.group(3))])
                net.statements.append(('via', layer, (x2, y2), end.group(3)))
                net.texts.append('%s ( %d %d ) %s' % (layer, x2, y2, end.group(3)))
                continue
        elif rest:
            net.statements.append(('via', layer, (x, y), rest.split()[0]))
        else:
            net.statements.append(('point', layer, (x, y), None))
        net.texts.append(statement_text)
    return net


# =============================================================================
# Connectivity
# =============================================================================

# Nodes are (layer, x, y). Segments split where a node of the same layer
# lies inside them, vias join their two metal layers, and a patch hangs on
# the node at its origin. Each edge keeps the index of its statement.
class Graph:
    def __init__(self, net, technology):
        self.net = net
        self.technology = technology
        self.edges = []
        self.adjacent = defaultdict(set)
        points = defaultdict(set)
        for index, (kind, layer, start, other) in enumerate(net.statements):
            if kind == 'segment':
                points[layer].update((start, other))
            elif kind == 'via':
                bottom, top, _cut = technology.vias[other]
                points[bottom].add(start)
                points[top].add(start)
            else:
                points[layer].add(start)
        for index, (kind, layer, start, other) in enumerate(net.statements):
            if kind == 'segment':
                (x1, y1), (x2, y2) = sorted((start, other))
                inner = sorted(point for point in points[layer]
                               if x1 <= point[0] <= x2 and y1 <= point[1] <= y2
                               and (x1 == x2 == point[0] or y1 == y2 == point[1]))
                for first, second in zip(inner, inner[1:]):
                    self.add((layer,) + first, (layer,) + second, index)
            elif kind == 'via':
                bottom, top, _cut = technology.vias[other]
                self.add((bottom,) + start, (top,) + start, index)
            else:
                self.add((layer,) + start, (layer,) + start, index)

    def add(self, first, second, index):
        number = len(self.edges)
        self.edges.append((first, second, index))
        self.adjacent[first].add(number)
        self.adjacent[second].add(number)

    # The mask layer of an edge: a via's cut, else its metal
    def layer(self, number):
        kind, layer, _start, other = self.net.statements[self.edges[number][2]]
        return self.technology.vias[other][2] if kind == 'via' else layer


def rect_contains(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


# Pin shapes of each (instance, pin) of a net on every layer, in DEF units
def pin_shapes(design, macros, pins):
    shapes = {}
    for instance, pin in pins:
        if instance == 'PIN':
            continue
        master, origin, orient = design.components[instance]
        macro = macros[master]
        shapes[(instance, pin)] = [(layer, place_rect(rect, macro.size, origin, orient, design.scale))
                                   for layer, rect in macro.pins[pin]]
    return shapes


# Metal pin rectangles only. Some flops carry their D pin on M2.
def pin_rects(design, macros, pins):
    return {key: [(layer, rect) for layer, rect in shapes if layer.startswith('M')]
            for key, shapes in pin_shapes(design, macros, pins).items()}


# Nodes of the graph that lie inside a pin rectangle of their layer
def pin_nodes(graph, rects):
    touching = defaultdict(set)
    for node in graph.adjacent:
        for key, shapes in rects.items():
            if any(layer == node[0] and rect_contains(rect, node[1], node[2]) for layer, rect in shapes):
                touching[key].add(node)
    return touching


def components(graph, removed_edges):
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for number, (first, second, _index) in enumerate(graph.edges):
        if number not in removed_edges:
            parent[find(first)] = find(second)
    return find


# The wiring that only serves the lost pins: the wiring that touches a lost
# pin, and then every edge that ends in a node left with one edge and no
# remaining pin, walked back from the lost pins. The walk stops short of a
# held layer, so a stub that C0 routed partly on M4 loses only its part
# below V3, and the held part stays on the net as a dangling tail. Edges of
# the statements in gone count as removed before the walk. Returns the
# removed edges and the nodes where the walk met a held layer.
def stub_edges(graph, rects, lost, held=frozenset(), gone=frozenset()):
    touching = pin_nodes(graph, rects)
    kept_nodes = set()
    for key, nodes in touching.items():
        if key not in lost:
            kept_nodes |= nodes
    removed = {number for number, edge in enumerate(graph.edges) if edge[2] in gone}
    ends = set()
    frontier = []
    for key in lost:
        for node in touching.get(key, ()):
            if node in kept_nodes:
                raise ValueError('%s: %s %s shares its wiring node with a kept pin' % (graph.net.name, *key))
            for number in graph.adjacent[node]:
                if graph.layer(number) in held:
                    raise ValueError('%s: %s %s is wired on the held layer %s'
                                     % (graph.net.name, key[0], key[1], graph.layer(number)))
                removed.add(number)
                frontier.extend(graph.edges[number][:2])
    while frontier:
        node = frontier.pop()
        if node in kept_nodes:
            continue
        live = [number for number in graph.adjacent[node] if number not in removed]
        links = [number for number in live if graph.edges[number][0] != graph.edges[number][1]]
        if len(links) > 1:
            continue
        if any(graph.layer(number) in held for number in live):
            ends.add(node)
            continue
        for number in live:
            removed.add(number)
            frontier.extend(graph.edges[number][:2])

    find = components(graph, removed)
    roots = {find(node) for key, nodes in touching.items() if key not in lost for node in nodes}
    remaining = [key for key in rects if key not in lost]
    if len(remaining) > 1 and len(roots) > 1:
        raise ValueError('%s: removing the stub would split the net' % graph.net.name)
    return removed, ends


# Nodes where a statement has both removed and kept pieces. Cutting the
# statement there makes the stub a set of whole statements.
def cut_nodes(graph, removed):
    pieces = defaultdict(lambda: (set(), set()))
    for number, (first, second, index) in enumerate(graph.edges):
        pieces[index][number in removed].update((first, second))
    return sorted(node for kept, gone in pieces.values() for node in kept & gone)


# The statements of the stub. A statement goes only if every piece of it
# goes, and one that the stub ends inside must be cut first (cut_net).
def stub_statements(graph, rects, lost, held=frozenset(), gone=frozenset()):
    removed, _ends = stub_edges(graph, rects, lost, held, gone)
    pieces = defaultdict(set)
    for number, (_first, _second, index) in enumerate(graph.edges):
        pieces[index].add(number)
    statements = {index for index, numbers in pieces.items() if numbers <= removed}
    partial = {index for index, numbers in pieces.items() if numbers & removed and not numbers <= removed}
    if partial:
        raise ValueError('%s: the stub ends inside a wire statement (%s)' % (graph.net.name, sorted(partial)))
    return statements


# Segments cut at the given nodes that fall strictly inside them, each
# piece a statement of its own with the same shape
def split_segments(statements, texts, nodes):
    result = []
    result_texts = []
    count = 0
    for statement, text in zip(statements, texts):
        kind, layer, start, other = statement
        if kind != 'segment':
            result.append(statement)
            result_texts.append(text)
            continue
        (x1, y1), (x2, y2) = sorted((start, other))
        inner = sorted((x, y) for node_layer, x, y in nodes if node_layer == layer
                       and ((x1 == x2 == x and y1 < y < y2) or (y1 == y2 == y and x1 < x < x2)))
        if not inner:
            result.append(statement)
            result_texts.append(text)
            continue
        if re.search(r'\( -?\d+ -?\d+ -?\d+ \)', text):
            raise ValueError('a segment with its own extension cannot be cut: %s' % text)
        count += 1
        points = [(x1, y1)] + inner + [(x2, y2)]
        for first, second in zip(points, points[1:]):
            result.append(('segment', layer, first, second))
            result_texts.append('%s ( %d %d ) ( %d %d )' % (layer, first[0], first[1], second[0], second[1]))
    return result, result_texts, count


def cut_net(net, nodes, patches=()):
    cut = Net(net.name)
    cut.head = net.head
    cut.pins = net.pins
    cut.statements, cut.texts, _count = split_segments(net.statements, net.texts, [tuple(node) for node in nodes])
    for layer, x, y, *offsets in patches:
        cut.statements.append(('patch', layer, (x, y), tuple(offsets)))
        cut.texts.append('%s ( %d %d ) RECT ( %d %d %d %d )' % (layer, x, y, *offsets))
    return cut


def statement_layers(net, indices, technology):
    layers = set()
    for index in indices:
        kind, layer, _start, other = net.statements[index]
        if kind == 'via':
            bottom, top, cut = technology.vias[other]
            layers.add(cut)
        else:
            layers.add(layer)
    return layers


# =============================================================================
# Shapes
# =============================================================================

# The rectangles that a wiring statement draws, by layer, in DEF units. A
# segment extends by half its width past each end, as DEF draws it.
def statement_shapes(statement, technology, scale):
    kind, layer, start, other = statement
    if kind == 'segment':
        half = round(technology.widths[layer] * scale) // 2
        (x1, y1), (x2, y2) = sorted((start, other))
        return [(layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))]
    if kind == 'via':
        return [(name, (start[0] + round(rect[0] * scale), start[1] + round(rect[1] * scale),
                        start[0] + round(rect[2] * scale), start[1] + round(rect[3] * scale)))
                for name, rect in technology.via_rects[other]]
    if kind == 'patch':
        x1, y1, x2, y2 = other
        return [(layer, (start[0] + x1, start[1] + y1, start[0] + x2, start[1] + y2))]
    return []


def rects_touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


# Statements whose shapes touch or overlap a pin's shapes on the same layer
def touching_statements(statements, technology, scale, shapes):
    found = []
    for index, statement in enumerate(statements):
        for layer, rect in statement_shapes(statement, technology, scale):
            if any(layer == pin_layer and rects_touch(rect, pin_rect) for pin_layer, pin_rect in shapes):
                found.append((index, layer))
                break
    return found


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])})
    area = 0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if any(rect[0] <= x1 and x2 <= rect[2] and rect[1] <= y1 and y2 <= rect[3] for rect in rects):
                area += (x2 - x1) * (y2 - y1)
    return area


# Where a stub ends at a held via, the via's pad on the metal below can be
# left alone, under the layer's minimum area. A patch then restores C0's
# outline of that metal at the node, which only C0's own wiring of the net
# filled, so no spacing to other nets changes. Each patch is (layer, x, y,
# and the rectangle's offsets from the node).
def end_patches(net, stub, ends, technology, scale):
    patches = []
    for layer, x, y in sorted(ends):
        minimum = round(technology.areas.get(layer, 0) * scale * scale)
        kept = []
        gone = []
        for index, statement in enumerate(net.statements):
            for shape_layer, rect in statement_shapes(statement, technology, scale):
                if shape_layer == layer and rect_contains(rect, x, y):
                    (gone if index in stub else kept).append(rect)
        if union_area(kept) >= minimum:
            continue
        outline = (min(rect[0] for rect in kept + gone), min(rect[1] for rect in kept + gone),
                   max(rect[2] for rect in kept + gone), max(rect[3] for rect in kept + gone))
        if union_area(kept + [outline]) < minimum:
            raise ValueError('%s: the held via at %s (%d, %d) keeps less than the minimum area of %s'
                             % (net.name, layer, x, y, layer))
        patches.append((layer, x, y, outline[0] - x, outline[1] - y, outline[2] - x, outline[3] - y))
    return patches
