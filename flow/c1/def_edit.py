#!/usr/bin/env python3
# =============================================================================
# def_edit.py
# Routing copy and final DEF of the C1 metal change
# =============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wires as wires  # noqa: E402

# =============================================================================
# DEF text
# =============================================================================

# The DEF as three parts: text before NETS, the net blocks by name, and the
# text after them
class Text:
    def __init__(self, path):
        self.before = []
        self.blocks = {}
        self.order = []
        self.after = []
        part = self.before
        current = None
        for line in open(path):
            stripped = line.strip()
            if part is self.before and stripped.startswith('NETS '):
                part = None
                continue
            if part is None:
                if stripped == 'END NETS':
                    part = self.after
                    continue
                if stripped.startswith('- '):
                    current = wires.unescape(stripped.split()[1])
                    self.order.append(current)
                    self.blocks[current] = []
                self.blocks[current].append(line)
                continue
            part.append(line)


def pin_text(pins, escaped):
    names = []
    for instance, pin in pins:
        names.append('( %s %s )' % (escaped.get(instance, instance), pin))
    return ' '.join(names)


# Instance names as the DEF writes them
def escaped_names(text):
    names = {}
    for line in text.before:
        match = re.match(r'^\s*- (\S+) \S+', line)
        if match and '\\' in match.group(1):
            names[wires.unescape(match.group(1))] = match.group(1)
    return names


def net_name(block):
    return block[0].strip().split()[1]


def regular_block(name, pins, head_tail, statements, escaped):
    lines = ['    - %s %s%s\n' % (name, pin_text(pins, escaped), head_tail)]
    for number, text in enumerate(statements):
        lines.append('      %s %s\n' % ('+ ROUTED' if number == 0 else 'NEW', text))
    lines[-1] = lines[-1].rstrip('\n') + ' ;\n'
    return lines


# Attributes of a net's head after its pins (+ USE SIGNAL and such)
def head_tail(net):
    tail = net.head.split(')')[-1].strip() if ')' in net.head else ''
    return ' ' + tail if tail else ''


# =============================================================================
# Routing copy
# =============================================================================

# Regular wiring written as special wiring, so that the router keeps it
def special_block(name, pins, net, indices, technology, escaped):
    routed = []
    rects = []
    for index in indices:
        kind, layer, start, other = net.statements[index]
        if kind == 'segment':
            width = round(technology.widths[layer] * 1000)
            routed.append('%s %d ( %d %d ) ( %d %d )' % (layer, width, start[0], start[1], other[0], other[1]))
        elif kind == 'via':
            routed.append('%s 0 ( %d %d ) %s' % (layer, start[0], start[1], other))
        elif kind == 'patch':
            x1, y1, x2, y2 = other
            rects.append('+ RECT %s ( %d %d ) ( %d %d )' % (layer, start[0] + x1, start[1] + y1,
                                                            start[0] + x2, start[1] + y2))
    lines = ['    - %s %s + USE SIGNAL\n' % (name, pin_text(pins, escaped))]
    for number, text in enumerate(routed):
        lines.append('      %s %s\n' % ('+ ROUTED' if number == 0 else 'NEW', text))
    for text in rects:
        lines.append('      %s\n' % text)
    lines[-1] = lines[-1].rstrip('\n') + ' ;\n'
    return lines


def near_window(net, window):
    x1, y1, x2, y2 = window
    points = [statement[2] for statement in net.statements]
    return any(x1 <= x <= x2 and y1 <= y <= y2 for x, y in points)


# Statements of a net whose wiring touches a pin
def contact_statements(graph, rects, pin):
    touching = wires.pin_nodes(graph, {pin: rects[pin]})
    indices = set()
    for node in touching.get(pin, ()):
        for number in graph.adjacent[node]:
            indices.add(graph.edges[number][2])
    return indices


def write_scratch(arguments, mapping, technology, macros):
    text = Text(arguments.def_file)
    escaped = escaped_names(text)
    design = wires.Design()
    for line in text.before:
        match = wires.COMPONENT.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            design.components[wires.unescape(name)] = (master, (int(x), int(y)), orient)

    points = [tuple(design.components[name][1]) for name, _pins in mapping['cells']]
    margin = round(arguments.margin_um * 1000)
    window = (min(x for x, _y in points) - margin, min(y for _x, y in points) - margin,
              max(x for x, _y in points) + margin, max(y for _x, y in points) + margin)

    changes = mapping['wiring']
    gained = {net: [tuple(pin) for pin in pins] for net, pins in mapping['gained'].items()}
    lost = {net: [tuple(pin) for pin in pins] for net, pins in mapping['lost'].items()}
    skipped = set()
    if arguments.skip and os.path.exists(arguments.skip):
        skipped = {tuple(line.split()) for line in open(arguments.skip) if line.strip()}
    joins = {}
    routed_blocks = []
    held_blocks = []
    held = 0
    for name in text.order:
        block = text.blocks[name]
        if name in changes:
            record = changes[name]
            net = wires.cut_net(wires.parse_net(name, block), record['cuts'], record['patches'])
            graph = wires.Graph(net, technology)
            rects = wires.pin_rects(design, macros, net.pins)
            removed = set(record['stub'])
            kept = [pin for pin in net.pins if pin not in lost.get(name, [])]
            hold_pins = kept
            if name in gained:
                # The wiring that serves only the join pin is left out of the
                # copy, so that the branch can reach the pin by the tracks that
                # C0 used. The final DEF keeps it. A pin that the router found
                # no access to is passed over for the next nearest. Held
                # wiring that a stub left on the net stays in the copy, because
                # its M3 pads lie beside the lost pin, where new nets go.
                choices = [tuple(pin) for pin in record['join_candidates'] if tuple(pin) not in skipped]
                if not choices:
                    raise SystemExit('def_edit: no pin of %s is left to join' % name)
                join = choices[0]
                joins[name] = list(join)
                kept_rects = {key: shapes for key, shapes in rects.items() if key in kept}
                removed |= contact_statements(graph, rects, join)
                removed |= wires.stub_statements(graph, kept_rects, {join}, wires.held_layers(technology), removed)
                hold_pins = [pin for pin in kept if pin != join]
                routed_blocks += regular_block(net_name(block), [join] + gained[name], head_tail(net), [], escaped)
            remaining = [index for index in range(len(net.statements)) if index not in removed]
            if remaining or hold_pins:
                held_blocks += special_block('c1_hold_%s' % re.sub(r'\W', '_', name), hold_pins, net, remaining,
                                             technology, escaped)
                held += 1
            continue
        net = wires.parse_net(name, block)
        if not net.statements or not near_window(net, window):
            continue
        held_blocks += special_block(net_name(block), net.pins, net, range(len(net.statements)), technology, escaped)
        held += 1
    for name, pins in sorted(mapping['new'].items()):
        routed_blocks += regular_block(name, [tuple(pin) for pin in pins], ' + USE SIGNAL', [], escaped)

    routed_count = sum(1 for line in routed_blocks if line.startswith('    - '))
    with open(arguments.out, 'w') as handle:
        special_seen = False
        for line in text.before:
            if line.startswith('SPECIALNETS '):
                count = int(line.split()[1])
                handle.write('SPECIALNETS %d ;\n' % (count + held))
                special_seen = True
                continue
            if line.strip() == 'END SPECIALNETS':
                handle.writelines(held_blocks)
            handle.write(line)
        if not special_seen:
            raise SystemExit('def_edit: %s has no SPECIALNETS section' % arguments.def_file)
        handle.write('NETS %d ;\n' % routed_count)
        handle.writelines(routed_blocks)
        handle.write('END NETS\n')
        handle.writelines(text.after)
    with open(arguments.joins, 'w') as handle:
        json.dump(joins, handle, indent=1, sort_keys=True)
    with open(os.path.join(os.path.dirname(arguments.joins), 'window.txt'), 'w') as handle:
        handle.write('%.3f %.3f %.3f %.3f\n' % tuple(value / 1000 for value in window))
    print('routing copy: %d nets to route, %d held as special wiring in a window of %.1f x %.1f um'
          % (routed_count, held, (window[2] - window[0]) / 1000, (window[3] - window[1]) / 1000))


# =============================================================================
# Final DEF
# =============================================================================

# The C0 DEF with the new pins, the stubs taken out, each changed net's new
# branch added to its C0 wiring, and the new nets with their wiring
# Points where a wiring statement ends or has a via, by layer
def nodes_of(statements, technology):
    nodes = set()
    for kind, layer, start, other in statements:
        if kind == 'segment':
            nodes.add((layer,) + start)
            nodes.add((layer,) + other)
        elif kind == 'via':
            bottom, top, _cut = technology.vias[other]
            nodes.add((bottom,) + start)
            nodes.add((top,) + start)
    return nodes


# Where the branch reaches the join pin at another access point than C0's
# wiring, the extractor sees two wires that meet only inside the cell. An M1
# strap along the pin, inside its rectangle, joins them.
def pin_strap(design, macros, technology, kept, routed, join):
    if not kept.statements:
        return []
    merged = wires.Net(kept.name)
    merged.statements = kept.statements + routed.statements
    graph = wires.Graph(merged, technology)
    find = wires.components(graph, set())
    first = graph.edges[0][0]
    last = graph.edges[-1][0]
    if find(first) == find(last) and len({find(node) for node in graph.adjacent}) == 1:
        return []
    rects = wires.pin_rects(design, macros, [join])[join]
    old_nodes = wires.pin_nodes(wires.Graph(kept, technology), {join: [(layer, rect) for layer, rect in rects]})
    new_nodes = wires.pin_nodes(wires.Graph(routed, technology), {join: [(layer, rect) for layer, rect in rects]})
    old_nodes = old_nodes.get(join, set())
    new_nodes = new_nodes.get(join, set())
    if not old_nodes or not new_nodes:
        raise SystemExit('def_edit: %s does not reach %s/%s on both sides' % (kept.name, *join))
    if old_nodes & new_nodes:
        return []
    half = round(technology.widths['M1'] * 1000) // 2
    shapes = [rect for layer, rect in rects if layer == 'M1']

    def inside(start, end):
        (ax, ay), (bx, by) = sorted((start, end))
        return any(rect[0] <= ax - half and bx + half <= rect[2] and rect[1] <= ay - half and by + half <= rect[3]
                   for rect in shapes)

    # The shortest path on the centre lines of the pin's rectangles, each leg
    # inside one rectangle
    xs = set()
    ys = set()
    for rect in shapes:
        xs.add((rect[0] + rect[2]) // 2)
        ys.add((rect[1] + rect[3]) // 2)
    ends = [node for node in old_nodes | new_nodes if node[0] == 'M1']
    xs.update(node[1] for node in ends)
    ys.update(node[2] for node in ends)
    points = [(x, y) for x in sorted(xs) for y in sorted(ys) if inside((x, y), (x, y))]
    neighbours = {point: [] for point in points}
    for point in points:
        for other in points:
            if other != point and (other[0] == point[0] or other[1] == point[1]) and inside(point, other):
                neighbours[point].append(other)
    best = None
    for old in old_nodes:
        for new in new_nodes:
            if old[0] != 'M1' or new[0] != 'M1':
                continue
            start, end = (old[1], old[2]), (new[1], new[2])
            if start not in neighbours or end not in neighbours:
                continue
            distance = {start: 0}
            previous = {}
            queue = [(0, start)]
            while queue:
                queue.sort()
                length, point = queue.pop(0)
                if point == end:
                    break
                for other in neighbours[point]:
                    step = length + abs(other[0] - point[0]) + abs(other[1] - point[1])
                    if step < distance.get(other, step + 1):
                        distance[other] = step
                        previous[other] = point
                        queue.append((step, other))
            if end in distance and (best is None or distance[end] < best[0]):
                path = [end]
                while path[-1] != start:
                    path.append(previous[path[-1]])
                best = (distance[end], path[::-1])
    if best is None:
        raise SystemExit('def_edit: no M1 strap inside %s/%s joins the branch of %s' % (join[0], join[1], kept.name))
    path = best[1]
    return ['M1 ( %d %d ) ( %d %d )' % (a[0], a[1], b[0], b[1]) for a, b in zip(path, path[1:])]


# A lost pin must touch no shape of its old net's final wiring on any
# layer. The stub walk follows wire centre lines, so this is read again from
# the drawn shapes.
def lost_pins_clear(net, lost, design, macros, technology):
    shapes = wires.pin_shapes(design, macros, lost)
    for pin in lost:
        touching = wires.touching_statements(net.statements, technology, design.scale, shapes.get(pin, []))
        if touching:
            raise SystemExit('def_edit: %s/%s, which %s loses, still touches its wiring: %s'
                             % (pin[0], pin[1], net.name, ', '.join('%s on %s' % (net.texts[index], layer)
                                                                   for index, layer in touching)))
    return len(lost)


def write_final(arguments, mapping, technology):
    text = Text(arguments.def_file)
    design = wires.read_def(arguments.def_file, set())
    masters = {master for master, _origin, _orient in design.components.values()}
    macros = wires.read_macros(arguments.cell_lef, masters)
    joins = json.load(open(arguments.joins))
    escaped = escaped_names(text)
    scratch = Text(arguments.routed)
    changes = mapping['wiring']
    gained = {net: [tuple(pin) for pin in pins] for net, pins in mapping['gained'].items()}
    lost = {net: [tuple(pin) for pin in pins] for net, pins in mapping['lost'].items()}
    report = []
    blocks = []
    for name in text.order:
        block = text.blocks[name]
        if name not in changes:
            blocks += block
            continue
        record = changes[name]
        net = wires.cut_net(wires.parse_net(name, block), record['cuts'], record['patches'])
        stub = set(record['stub'])
        kept = [pin for pin in net.pins if pin not in lost.get(name, [])]
        statements = [net.texts[index] for index in range(len(net.statements)) if index not in stub]
        branch = []
        strap = []
        repeated = []
        split = 0
        if name in gained:
            if name not in scratch.blocks:
                raise SystemExit('def_edit: %s is missing from the routed copy' % name)
            routed = wires.parse_net(name, scratch.blocks[name])
            branch = routed.texts
            if not branch:
                raise SystemExit('def_edit: %s has no new branch in the routed copy' % name)
            kept_statements = [net.statements[index] for index in range(len(net.statements)) if index not in stub]
            kept_texts = [net.texts[index] for index in range(len(net.statements)) if index not in stub]

            # Junctions lie at segment ends, as the router writes them: a C0
            # segment that a branch node falls inside is written as two
            # pieces with the same shape, and so is a branch segment. A
            # branch statement that repeats a C0 one, such as the via of the
            # same access, is dropped, so that the extractor sees one.
            kept_statements, kept_texts, split = wires.split_segments(kept_statements, kept_texts,
                                                                      nodes_of(routed.statements, technology))
            routed.statements, routed.texts, _count = wires.split_segments(routed.statements, routed.texts,
                                                                           nodes_of(kept_statements, technology))
            existing = set(kept_statements)
            repeated = [index for index, statement in enumerate(routed.statements) if statement in existing]
            routed.statements = [statement for index, statement in enumerate(routed.statements) if index not in repeated]
            routed.texts = [text for index, text in enumerate(routed.texts) if index not in repeated]
            statements = kept_texts
            kept_net = wires.Net(name)
            kept_net.statements = kept_statements
            strap = pin_strap(design, macros, technology, kept_net, routed, tuple(joins[name]))
            branch = routed.texts + strap
        pins = kept + [pin for pin in gained.get(name, []) if pin not in kept]
        final = regular_block(net_name(block), pins, head_tail(net), statements + branch, escaped)
        clear = lost_pins_clear(wires.parse_net(name, final), lost.get(name, []), design, macros, technology)
        blocks += final
        straps = len(strap)
        report.append('%s: %d C0 statements kept, %d stub statements removed, %d branch statements added%s%s'
                      % (name, len(statements), len(stub), len(branch),
                         ', %d of them an M1 strap along the join pin' % straps if straps else '',
                         ', %d repeated statements dropped' % len(repeated) if repeated else '')
                      + (', %d C0 segments written in two pieces at a junction' % split if split else '')
                      + (', C0 segments cut at %d nodes where the stub ends' % len(record['cuts'])
                         if record['cuts'] else '')
                      + (', patches at %d held vias' % len(record['patches']) if record['patches'] else '')
                      + (', %d lost pins clear of the wiring' % clear if clear else ''))
    for name, pins in sorted(mapping['new'].items()):
        if name not in scratch.blocks:
            raise SystemExit('def_edit: new net %s is missing from the routed copy' % name)
        net = wires.parse_net(name, scratch.blocks[name])
        if not net.texts:
            raise SystemExit('def_edit: new net %s was not routed' % name)
        blocks += regular_block(name, [tuple(pin) for pin in pins], ' + USE SIGNAL', net.texts, escaped)
        report.append('%s: new, %d statements' % (name, len(net.texts)))

    count = sum(1 for line in blocks if line.startswith('    - '))
    with open(arguments.out, 'w') as handle:
        handle.writelines(text.before)
        handle.write('NETS %d ;\n' % count)
        handle.writelines(blocks)
        handle.write('END NETS\n')
        handle.writelines(text.after)
    print('\n'.join(report))


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description='Routing copy and final DEF of the C1 change')
    parser.add_argument('step', choices=['scratch', 'final'])
    parser.add_argument('--def', dest='def_file', required=True, help='routed C0 DEF of the top')
    parser.add_argument('--mapping', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--cell-lef', nargs='*', default=[])
    parser.add_argument('--routed', help='the routing copy after routing (final step)')
    parser.add_argument('--margin-um', type=float, default=20.0)
    parser.add_argument('--skip', help='join pins without access, one "instance pin" a line')
    parser.add_argument('--joins', help='the join pins chosen (scratch step)')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    mapping = json.load(open(arguments.mapping))
    technology = wires.read_technology(arguments.tech_lef)
    if arguments.step == 'scratch':
        design = wires.read_def(arguments.def_file, set())
        masters = {master for master, _origin, _orient in design.components.values()}
        macros = wires.read_macros(arguments.cell_lef, masters)
        write_scratch(arguments, mapping, technology, macros)
    else:
        write_final(arguments, mapping, technology)
    return 0


if __name__ == '__main__':
    sys.exit(main())
