#!/usr/bin/env python3
"""Moves one component of a DEF along x, in place, by the given database units.

usage: spare_moved.py LAYOUT.def INSTANCE DX
"""
import re
import sys

path, instance, dx = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(path).read()
pattern = re.compile(r'(\n\s*- %s \S+\s*\+ \w+ \( )(-?\d+)( -?\d+ \))' % re.escape(instance))
text, count = pattern.subn(lambda m: m.group(1) + str(int(m.group(2)) + dx) + m.group(3), text, count=1)
if count != 1:
    raise SystemExit('spare_moved: no component %s in %s' % (instance, path))
open(path, 'w').write(text)
print('moved %s by %d database units along x in %s' % (instance, dx, path))
