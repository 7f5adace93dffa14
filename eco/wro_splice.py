#!/usr/bin/env python3
"""Routed DEF of the change: release 2.0's DEF with the changed nets taken
from the routing session, every other line as it was.

usage: wro_splice.py BASE.def ROUTED.def CHANGED_NETS.txt OUT.def
"""
import re
import sys


def nets_section(lines):
    start = next(i for i, line in enumerate(lines) if re.match(r'NETS \d+ ;', line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith('END NETS'))
    entries = []
    current = None
    for i in range(start + 1, end):
        if lines[i].startswith('    - '):
            current = [lines[i].split()[1], i, i]
            entries.append(current)
        current[2] = i
    return start, end, entries


def main():
    base_path, routed_path, names_path, out_path = sys.argv[1:]
    base = open(base_path).read().split('\n')
    routed = open(routed_path).read().split('\n')
    changed = set(open(names_path).read().split())
    start, end, base_entries = nets_section(base)
    _, _, routed_entries = nets_section(routed)
    routed_text = {name: routed[first:last + 1] for name, first, last in routed_entries}
    missing = changed - set(routed_text)
    if missing:
        raise SystemExit('splice: the routing session has no net %s' % ', '.join(sorted(missing)))
    # A held net stands in the session's NETS without wiring, its shapes in
    # SPECIALNETS. Its pins must be release 2.0's.
    base_text = {name: base[first:last + 1] for name, first, last in base_entries}
    pins = re.compile(r'\( \S+ \S+ \)')
    for name, text in routed_text.items():
        if name in changed:
            continue
        if any('+ ROUTED' in line for line in text):
            raise SystemExit('splice: the routing session routed the held net %s' % name)
        if name not in base_text or pins.findall(text[0]) != pins.findall(base_text[name][0]):
            raise SystemExit('splice: the held net %s has other pins than in release 2.0' % name)
    for name in changed:
        text = ' '.join(routed_text[name])
        if '+ ROUTED' not in text and len(re.findall(r'\( \S+ \S+ \)', text.split('+')[0])) > 1:
            raise SystemExit('splice: net %s has pins and no wiring' % name)

    out = base[:start + 1]
    kept = set()
    for name, first, last in base_entries:
        if name in changed:
            out += routed_text[name]
            kept.add(name)
        else:
            out += base[first:last + 1]
    added = sorted(changed - kept)
    for name in added:
        out += routed_text[name]
    out += base[end:]
    out[start] = 'NETS %d ;' % (len(base_entries) + len(added))
    open(out_path, 'w').write('\n'.join(out))
    print('splice: %d nets replaced, %d added, %d kept as in release 2.0' %
          (len(kept), len(added), len(base_entries) - len(kept)))


if __name__ == '__main__':
    main()
