#!/usr/bin/env python3
"""Shapes added and removed on each layer between two GDS files.

The top cell's own shapes are compared layer by layer: a shape counts as added
or removed when no identical polygon stands in the other file. Its instances
(cells and vias) are compared by cell and placement, and every shape of an
instance that stands in one file only counts on its layer. Layers outside the
allowed list must not differ.

usage: compare_masks.py OLD.gds NEW.gds LAYERS.lyp ALLOWED_LAYER...
"""
import re
import sys
from collections import Counter

import klayout.db as db


def layer_names(path):
    names = {}
    for m in re.finditer(r'<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+([^<]*?)\s*</name>', open(path).read()):
        names[(int(m.group(1)), int(m.group(2)))] = (m.group(3), m.group(4))
    return names


def cell_shapes(layout, cell_index, cache):
    # shapes and area of a cell, flat, by layer
    if cell_index not in cache:
        counts = Counter()
        areas = Counter()
        cell = layout.cell(cell_index)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            shapes = cell.begin_shapes_rec(index)
            while not shapes.at_end():
                polygon = shapes.shape().polygon
                if polygon is not None:
                    counts[(info.layer, info.datatype)] += 1
                    areas[(info.layer, info.datatype)] += polygon.transformed(shapes.trans()).area()
                shapes.next()
        cache[cell_index] = (counts, areas)
    return cache[cell_index]


def main():
    old_path, new_path, lyp_path = sys.argv[1:4]
    allowed = set(sys.argv[4:])
    names = layer_names(lyp_path)
    layouts = []
    for path in (old_path, new_path):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    dbu = layouts[0].dbu

    added = Counter()
    removed = Counter()
    area = Counter()
    keys = set()

    # own shapes of the top cell
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    for key in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(db.LayerInfo(*key))
            regions.append(db.Region(layout.top_cell().shapes(index)) if index is not None else db.Region())
        old, new = regions
        gained = new.not_in(old)
        lost = old.not_in(new)
        added[key] += gained.count()
        removed[key] += lost.count()
        area[key] += gained.area() + lost.area()

    # instances of the top cell
    placed = []
    for layout in layouts:
        instances = Counter()
        for instance in layout.top_cell().each_inst():
            instances[(layout.cell(instance.cell_index).name, str(instance.dcplx_trans))] += 1
        placed.append(instances)
    instance_changes = 0
    for side, difference in (('added', placed[1] - placed[0]), ('removed', placed[0] - placed[1])):
        layout = layouts[1] if side == 'added' else layouts[0]
        cache = {}
        for (cell_name, trans), count in difference.items():
            instance_changes += count
            counts, areas = cell_shapes(layout, layout.cell_by_name(cell_name), cache)
            for key, shapes in counts.items():
                keys.add(key)
                (added if side == 'added' else removed)[key] += shapes * count
                area[key] += areas[key] * count

    failures = 0
    changed = 0
    print('%-6s %-10s %10s %10s %16s' % ('layer', 'purpose', 'added', 'removed', 'area moved um2'))
    for key in sorted(keys):
        if added[key] == 0 and removed[key] == 0:
            continue
        changed += 1
        name, purpose = names.get(key, ('%d/%d' % key, '-'))
        line = '%-6s %-10s %10d %10d %16.4f' % (name, purpose, added[key], removed[key], area[key] * dbu * dbu)
        if name in allowed:
            print(line)
        else:
            print('masks FAIL ' + line)
            failures += 1
    print('masks %d layers and purposes compared, %d differ (%d instances of cells or vias differ), '
          'allowed to differ: %s' % (len(keys), changed, instance_changes, ' '.join(sorted(allowed))))
    if failures:
        print('masks FAIL %d layers outside the allowed ones differ' % failures)
        sys.exit(1)
    print('masks PASS every other layer is unchanged')


if __name__ == '__main__':
    main()
