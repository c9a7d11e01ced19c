#!/usr/bin/env python3
# =============================================================================
# patch_picture.py
# Placement picture with patch cells and spares marked
# =============================================================================

import argparse
import fnmatch
import re
import struct
import zlib

import numpy

COLOURS = {
    'background': (16, 16, 24),
    'cell': (70, 74, 86),
    'macro': (120, 126, 140),
    'patch': (235, 50, 40),
    'spare': (60, 170, 255),
}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == 'MACRO':
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == 'SIZE':
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


# Components with their master and lower-left corner, in microns
def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(value) / units for value in re.search(
        r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    components = []
    for match in re.finditer(r'- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', section):
        name, master, x, y, orient = match.groups()
        components.append((name.replace('\\', ''), master, float(x) / units, float(y) / units, orient))
    return die, components


def write_png(path, image):
    height, width, _ = image.shape
    rows = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as stream:
        stream.write(b'\x89PNG\r\n\x1a\n')
        stream.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        stream.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description='Placement picture with patch cells and spares marked')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--patch', nargs='+', required=True, help='name patterns of the patch cells')
    parser.add_argument('--spare', default='spare_*')
    parser.add_argument('--skip', nargs='*', default=['FILLER*', 'DECAP*', 'TAPCELL*'])
    parser.add_argument('--width', type=int, default=1400)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, components = read_def(arguments.def_file)
    scale = arguments.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.zeros((height, arguments.width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS['background']

    # Ordinary cells first, marked cells last and at least 3 pixels wide
    layers = {'cell': [], 'macro': [], 'patch': [], 'spare': []}
    for name, master, x, y, orient in components:
        if any(fnmatch.fnmatch(master, pattern) for pattern in arguments.skip) or master not in sizes:
            continue
        width, tall = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, tall = tall, width
        if fnmatch.fnmatch(name, arguments.spare):
            kind = 'spare'
        elif any(fnmatch.fnmatch(name, pattern) for pattern in arguments.patch):
            kind = 'patch'
        elif width > 10 and tall > 10:
            kind = 'macro'
        else:
            kind = 'cell'
        layers[kind].append((x, y, width, tall))
    for kind in ('macro', 'cell', 'spare', 'patch'):
        least = 3 if kind in ('patch', 'spare') else 1
        for x, y, width, tall in layers[kind]:
            left = int((x - die[0]) * scale)
            right = max(left + least, int((x + width - die[0]) * scale))
            top = height - max(int((y + tall - die[1]) * scale), int((y - die[1]) * scale) + least)
            bottom = height - int((y - die[1]) * scale)
            image[max(0, top):max(0, bottom), max(0, left):min(arguments.width, right)] = COLOURS[kind]
    write_png(arguments.out, image)
    print('%s: %d cells, %d patch cells, %d spares' % (arguments.out, len(layers['cell']), len(layers['patch']),
                                                     len(layers['spare'])))


if __name__ == '__main__':
    main()
