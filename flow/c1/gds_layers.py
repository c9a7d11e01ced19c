#!/usr/bin/env python3
# =============================================================================
# gds_layers.py
# GDS layers whose shapes differ between two layouts
# =============================================================================

import argparse
import re
import sys

import klayout.db as db


# Layer names from the kit's layer properties, by "layer/datatype"
def layer_names(path):
    text = open(path).read()
    names = {}
    for name, source in re.findall(r'<name>([^<]*)</name>\s*<source>([^<@]*)@', text):
        names[source.strip()] = ' '.join(name.split()[3:]) or name.strip()
    return names


def main():
    parser = argparse.ArgumentParser(description='Per layer, the shapes that differ between two GDS files')
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--layers', required=True, help='the kit layer properties (.lyp)')
    parser.add_argument('--out', required=True)
    parser.add_argument('--held', nargs='*', default=[], help='layer names that must not differ')
    arguments = parser.parse_args()

    names = layer_names(arguments.layers)
    before = db.Layout()
    before.read(arguments.before)
    after = db.Layout()
    after.read(arguments.after)

    lines = ['%-10s %-16s %10s %10s %10s' % ('layer', 'name', 'removed', 'added', 'cells')]
    faults = []
    before_cells = {cell.name for cell in before.each_cell()}
    after_cells = {cell.name for cell in after.each_cell()}
    if before_cells != after_cells:
        faults.append('cells differ: %s' % sorted(before_cells ^ after_cells)[:20])

    keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    changed = []
    for layer, datatype in keys:
        index_before = before.find_layer(layer, datatype)
        index_after = after.find_layer(layer, datatype)
        removed = 0
        added = 0
        cells = 0
        for name in sorted(before_cells & after_cells):
            old = db.Region()
            new = db.Region()
            if index_before is not None:
                old = db.Region(before.cell(name).shapes(index_before))
            if index_after is not None:
                new = db.Region(after.cell(name).shapes(index_after))
            gone = (old - new).count()
            come = (new - old).count()
            if gone or come:
                removed += gone
                added += come
                cells += 1
        # Cell placements differ only if a cell moved, which the base layers show.
        if removed or added:
            key = '%d/%d' % (layer, datatype)
            name = names.get(key, '')
            changed.append(name)
            lines.append('%-10s %-16s %10d %10d %10d' % (key, name, removed, added, cells))
    # Vias are placements of via cells: a changed placement of one counts on
    # the via cell's cut layer. Any other changed placement is a moved,
    # added or removed cell.
    for cell in sorted(before_cells & after_cells):
        old = {}
        new = {}
        for layout, table in ((before, old), (after, new)):
            for instance in layout.cell(cell).each_inst():
                key = '%s %s' % (instance.cell.name, instance.trans)
                table[key] = table.get(key, 0) + 1
        differing = {}
        for key in set(old) | set(new):
            if old.get(key, 0) != new.get(key, 0):
                master = key.split()[0]
                removed_count = max(0, old.get(key, 0) - new.get(key, 0))
                added_count = max(0, new.get(key, 0) - old.get(key, 0))
                entry = differing.setdefault(master, [0, 0])
                entry[0] += removed_count
                entry[1] += added_count
        for master, (removed_count, added_count) in sorted(differing.items()):
            via = after.cell(master) if after.cell(master) is not None else before.cell(master)
            cuts = sorted({names.get('%d/%d' % (info.layer, info.datatype), '')
                           for index, info in zip(via.layout().layer_indexes(), via.layout().layer_infos())
                           if not via.shapes(index).is_empty()
                           and not names.get('%d/%d' % (info.layer, info.datatype), 'M').startswith('M')})
            if master.upper().startswith('VIA') and cuts:
                for cut in cuts:
                    changed.append(cut)
                    lines.append('%-10s %-16s %10d %10d %10s' % ('via', cut + ' (' + master + ')', removed_count,
                                                                added_count, cell))
            else:
                faults.append('placements of %s in %s differ: %d removed, %d added'
                              % (master, cell, removed_count, added_count))
    for name in changed:
        if name.split()[0] in arguments.held:
            faults.append('held layer %s differs' % name)
    lines.append('')
    lines.append('layers that differ: %s' % (', '.join(sorted(set(changed))) or 'none'))
    lines.extend('fault: %s' % fault for fault in faults)
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
