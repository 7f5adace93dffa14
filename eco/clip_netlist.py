#!/usr/bin/env python3
# Target netlist of the clipping ECO: the routed netlist with the new
# registers, their fan-in cones copied from the patched RTL's netlist, and the
# new flops clocked and stitched beside their neighbours.
import re
import sys
from collections import defaultdict

synth_path, routed_path, def_path, chains_path, target_path, chains_out = sys.argv[1:7]
lef_paths = sys.argv[7:]

outputs = defaultdict(set)
for path in lef_paths:
    macro = pin = None
    for line in open(path):
        words = line.split()
        if words[:1] == ['MACRO']:
            macro = words[1]
        elif words[:1] == ['PIN']:
            pin = words[1]
        elif words[:2] == ['DIRECTION', 'OUTPUT']:
            outputs[macro].add(pin)

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name

def read_netlist(path):
    cells = {}
    for master, name, pins in INSTANCE.findall(open(path).read()):
        if master not in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            cells[plain(name)] = (master, {pin: plain(net) for pin, net in PIN.findall(pins)})
    return cells

def sequential(master):
    return master.startswith(('DFF', 'SDF', 'ICG', 'fakeram'))

def verilog(name):
    return name if re.fullmatch(r'[A-Za-z_][\w$]*', name) else '\\' + name + ' '

synth = read_netlist(synth_path)
routed = read_netlist(routed_path)

drivers = {}
for name, (master, pins) in synth.items():
    for pin, net in pins.items():
        if pin in outputs[master]:
            drivers[net] = (name, pin)

# Placement of the routed cells, in DEF units
place = {}
in_components = False
for line in open(def_path):
    if line.startswith('COMPONENTS'):
        in_components = True
    elif line.startswith('END COMPONENTS'):
        break
    elif in_components and line.lstrip().startswith('-'):
        match = re.search(r'-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
        if match:
            place[match.group(1).replace('\\', '')] = (int(match.group(2)), int(match.group(3)))

# New registers and their cones
added = sorted(n for n, (m, _) in synth.items() if m.startswith('DFF') and n not in routed)
new_net = {}
cone_cells = []
cone_seen = set()
leaf_places = defaultdict(list)

def eco_name(name):
    return 'eco_clip_' + re.sub(r'[^\w]', '_', name).strip('_')

def mapped(net, register):
    if net in new_net:
        return new_net[net]
    if net not in drivers:
        return net
    cell, pin = drivers[net]
    master, pins = synth[cell]
    if sequential(master):
        if cell in added:
            new_net[net] = eco_name(cell) + '_' + pin
        else:
            new_net[net] = routed[cell][1][pin]
            if cell in place:
                leaf_places[register].append(place[cell])
        return new_net[net]
    new_net[net] = eco_name(net)
    if cell not in cone_seen:
        cone_seen.add(cell)
        connections = {}
        for p, n in pins.items():
            connections[p] = mapped(n, register) if p not in outputs[master] else None
        connections = {p: (n if n is not None else eco_name(pins[p])) for p, n in connections.items()}
        cone_cells.append((eco_name(cell), master, connections))
    return new_net[net]

for register in added:
    mapped(synth[register][1]['D'], register)
    mapped(synth[register][1]['QN'], register)

# READ of STICKY
# The register return of the READ engine gets bits 5 and 6 of the job's own
# copy at address 0x0003, where both read zero before. The new term is ORed
# onto the old data input, so every gate of the old return stays in service.
def qn(register):
    if register in added:
        return eco_name(register) + '_QN'
    return routed[register][1]['QN']

def cell(name, master, **pins):
    cone_cells.append(('eco_clip_sticky_read_' + name, master, pins))
    return pins.get('Y')

address = [qn(f'u_control.u_reader.job_addr[0][{bit}]$_SDFFE_PP0P_') for bit in range(16)]
upper = [cell(f'zero{group}', 'AND4x1_ASAP7_75t_L', A=address[4 * group + 4], B=address[4 * group + 5],
              C=address[4 * group + 6], D=address[4 * group + 7], Y=f'eco_clip_sticky_read_zero{group}')
         for group in range(3)]
low = cell('low', 'NOR2x1_ASAP7_75t_L', A=address[0], B=address[1], Y='eco_clip_sticky_read_low')
bottom = cell('bottom', 'AND3x1_ASAP7_75t_L', A=address[2], B=address[3], C=low, Y='eco_clip_sticky_read_bottom')
select = cell('select', 'AND4x1_ASAP7_75t_L', A=upper[0], B=upper[1], C=upper[2], D=bottom,
              Y='eco_clip_sticky_read_select')
blocked = cell('blocked', 'NAND2x1_ASAP7_75t_L', A=select, B=qn('u_reset.rst_ctrl$_DFF_P_'),
               Y='eco_clip_sticky_read_blocked')
rewired = {}
for bit in (5, 6):
    register = f'u_control.u_reader.reg_word[{bit}]$_SDFF_PP0_'
    term = cell(f'term{bit}', 'NOR2x1_ASAP7_75t_L', A=blocked,
                B=qn(f'u_control.u_reader.job_sticky[0][{bit}]$_SDFFE_PP0P_'), Y=f'eco_clip_sticky_read_term{bit}')
    rewired[register] = cell(f'merge{bit}', 'OR2x2_ASAP7_75t_L', A=routed[register][1]['D'], B=term,
                             Y=f'eco_clip_sticky_read_data{bit}')

# Chains of the routed layout
chains = []
for line in open(chains_path):
    words = line.split()
    chains.append([w.replace('\\', '') for w in words[3:]])
successor = {}
for chain in chains:
    for first, second in zip(chain, chain[1:]):
        successor[first] = second

# Sibling of each new flop: same clock in the patched netlist, a chain link
# to a neighbour on the same leaf, nearest the cone's registers
used = set()
inserted = {}
for register in added:
    clock = synth[register][1]['CLK']
    siblings = [n for n, (m, p) in synth.items() if m.startswith('DFF') and p.get('CLK') == clock and n in routed]
    # Near the other bits of the same register where it has some, else
    # near the registers that feed it
    base = re.sub(r'(\[\d+\])?\$.*$', '', register)
    points = [place[n] for n in routed if n in place and re.sub(r'(\[\d+\])?\$.*$', '', n) == base]
    points = points or leaf_places[register] or [place[s] for s in siblings if s in place]
    cx = sum(x for x, _ in points) / len(points)
    cy = sum(y for _, y in points) / len(points)
    best = None
    for sibling in siblings:
        after = successor.get(sibling)
        if after is None or sibling in used or after in used or 'u_sync.first_stage' in sibling:
            continue
        if routed[after][1].get('SI') != routed[sibling][1].get('QN'):
            continue
        if routed[after][1].get('CLK') != routed[sibling][1].get('CLK'):
            continue
        x, y = place[sibling]
        distance = abs(x - cx) + abs(y - cy)
        if best is None or distance < best[0]:
            best = (distance, sibling, after)
    if best is None:
        sys.exit(f'no chain link beside {register}')
    _, sibling, after = best
    used.update((sibling, after))
    inserted[register] = (sibling, after)
    print(f'{register}: clock {routed[sibling][1]["CLK"]}, after {sibling}, before {after}, '
          f'{best[0] / 1000:.1f} um from its cone')

# Target netlist
text = open(routed_path).read()
for register, (sibling, after) in inserted.items():
    pattern = re.compile(r'(\s' + re.escape(verilog(after).strip()) + r'\s*\((?:[^;])*?\.SI\()([^)]*)(\))', re.S)
    text, count = pattern.subn(lambda m: m.group(1) + verilog(eco_name(register) + '_QN') + m.group(3), text, count=1)
    if count != 1:
        sys.exit(f'scan input of {after} not found')

for register, net in rewired.items():
    pattern = re.compile(r'(\s' + re.escape(verilog(register).strip()) + r'\s*\((?:[^;])*?\.D\()([^)]*)(\))', re.S)
    text, count = pattern.subn(lambda m: m.group(1) + verilog(net) + m.group(3), text, count=1)
    if count != 1:
        sys.exit(f'data input of {register} not found')

declared = set()
lines = []
for name, master, pins in cone_cells:
    for net in pins.values():
        if net.startswith('eco_clip_') and net not in declared:
            declared.add(net)
            lines.append(f' wire {verilog(net)};')
for register in added:
    net = eco_name(register) + '_QN'
    if net not in declared:
        declared.add(net)
        lines.append(f' wire {verilog(net)};')
for name, master, pins in cone_cells:
    body = ',\n    '.join(f'.{p}({verilog(n)})' for p, n in sorted(pins.items()))
    lines.append(f' {master} {verilog(name)} ({body});')
for register in added:
    sibling, after = inserted[register]
    pins = routed[sibling][1]
    connections = {'CLK': pins['CLK'], 'SE': pins['SE'], 'SI': pins['QN'],
                   'D': mapped(synth[register][1]['D'], register), 'QN': eco_name(register) + '_QN'}
    body = ',\n    '.join(f'.{p}({verilog(n)})' for p, n in connections.items())
    lines.append(f' SDFHx1_ASAP7_75t_L {verilog(register)} ({body});')
text = text.replace('endmodule', '\n'.join(lines) + '\nendmodule', 1)
open(target_path, 'w').write(text)

with open(chains_out, 'w') as report:
    for index, chain in enumerate(chains):
        order = []
        for flop in chain:
            order.append(flop)
            for register, (sibling, after) in inserted.items():
                if sibling == flop:
                    order.append(register)
        escaped = [re.sub(r'([\[\]])', r'\\\1', flop) for flop in order]
        report.write(f'chain {index} {len(order)} {" ".join(escaped)}\n')

print(f'{len(added)} registers added, {len(cone_cells)} cone cells copied')
