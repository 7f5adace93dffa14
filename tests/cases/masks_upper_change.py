#!/usr/bin/env python3
"""Copy of a GDS with one box added on M5 (50/0) and one on V4 (45/0), in the
middle of the top cell.

usage: masks_upper_change.py IN.gds LAYERS.lyp OUT.gds
"""
import sys

import klayout.db as db

source, _, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
box = top.bbox()
x = box.center().x
y = box.center().y
top.shapes(layout.layer(50, 0)).insert(db.Box(x, y, x + 2000, y + 32))
top.shapes(layout.layer(45, 0)).insert(db.Box(x, y, x + 32, y + 32))
layout.write(target)
print('added an M5 box and a V4 box at (%.3f, %.3f) um' % (x * layout.dbu, y * layout.dbu))
