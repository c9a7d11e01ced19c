#!/usr/bin/env python3
# =============================================================================
# metal_picture.py
# Picture of the C1 window: used spares and new wires
# =============================================================================

import argparse
import fnmatch
import json
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'c0'))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import patch_picture as picture  # noqa: E402
import def_wires as wires  # noqa: E402

COLOURS = {
    'background': (16, 16, 24),
    'cell': (70, 74, 86),
    'macro': (38, 42, 54),
    'spare': (60, 170, 255),
    'used': (235, 50, 40),
    'register': (250, 190, 60),
    'M2': (90, 230, 110),
    'M3': (240, 240, 240),
}


def main():
    parser = argparse.ArgumentParser(description='Picture of the C1 change')
    parser.add_argument('--def', dest='def_file', required=True, help='merged C1 DEF')
    parser.add_argument('--routed', required=True, help='the routing copy after routing')
    parser.add_argument('--mapping', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--window', nargs=4, type=float, required=True, help='x1 y1 x2 y2 in microns')
    parser.add_argument('--skip', nargs='*', default=['FILLER*', 'DECAP*', 'TAPCELL*'])
    parser.add_argument('--width', type=int, default=1600)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    mapping = json.load(open(arguments.mapping))
    used = {name for name, _pins in mapping['cells'] if name.startswith('spare_')}
    registers = {name for name, _pins in mapping['cells'] if not name.startswith('spare_')}
    sizes = picture.read_sizes(arguments.lef)
    die, components = picture.read_def(arguments.def_file)
    x1, y1, x2, y2 = arguments.window
    x1, y1, x2, y2 = max(x1, die[0]), max(y1, die[1]), min(x2, die[2]), min(y2, die[3])
    scale = arguments.width / (x2 - x1)
    height = int(round((y2 - y1) * scale))
    image = numpy.zeros((height, arguments.width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS['background']

    def box(left_um, bottom_um, right_um, top_um, colour, least=1):
        left = int((left_um - x1) * scale)
        right = max(left + least, int((right_um - x1) * scale))
        bottom = height - int((bottom_um - y1) * scale)
        top = min(bottom - least, height - int((top_um - y1) * scale))
        image[max(0, top):max(0, bottom), max(0, left):min(arguments.width, right)] = colour

    # Cells and spares under the new wires, the cells of the change above them
    layers = {'macro': [], 'cell': [], 'spare': [], 'register': [], 'used': []}
    for name, master, x, y, _orient in components:
        if any(fnmatch.fnmatch(master, pattern) for pattern in arguments.skip) or master not in sizes:
            continue
        width, tall = sizes[master]
        if x + width < x1 or x > x2 or y + tall < y1 or y > y2:
            continue
        kind = 'used' if name in used else 'register' if name in registers else \
            'spare' if name.startswith('spare_') else 'macro' if width > 10 and tall > 10 else 'cell'
        layers[kind].append((x, y, width, tall))
    def cells(kinds):
        for kind in kinds:
            for x, y, width, tall in layers[kind]:
                inset = 0.02
                box(x + inset, y + inset, x + width - inset, y + tall - inset, COLOURS[kind], 2)

    cells(('macro', 'cell', 'spare'))

    # New wiring: every statement of the routing copy
    routed = wires.read_def(arguments.routed)
    segments = 0
    for name, lines in routed.net_lines.items():
        net = wires.parse_net(name, lines)
        for kind, layer, start, other in net.statements:
            if kind != 'segment' or layer not in COLOURS:
                continue
            ax, ay = start[0] / routed.scale, start[1] / routed.scale
            bx, by = other[0] / routed.scale, other[1] / routed.scale
            half = 0.03
            box(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half, COLOURS[layer], 2)
            segments += 1
    cells(('register', 'used'))
    picture.write_png(arguments.out, image)
    print('%s: %d cells, %d spares, %d used spares, %d new wire segments'
          % (arguments.out, len(layers['cell']), len(layers['spare']), len(layers['used']), segments))


if __name__ == '__main__':
    main()
