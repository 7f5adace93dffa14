#!/usr/bin/env python3
"""WRO sticky bit and ID revision on the spare cells of release 2.0.

We read release 2.0's routed netlist and DEF, find the nets that the new logic
reuses (by the bit-6 twins of the new registers, and by simulating address
decodes), take the nearest free spares, and write the connections as a Tcl
list for the layout step. The result is simulated against the netlist of the
changed RTL before anything is written.

usage: wro_netlist.py BASE.v BASE.def CHANGED.v EDITS.txt REGISTERS.txt REPORT.txt LIB...
"""
import gzip
import random
import re
import sys

PATTERNS = 16384
SEED = 2101


# Liberty cell functions
def read_functions(paths):
    functions = {}
    for path in paths:
        text = (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)).read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for k, m in enumerate(starts):
            end = starts[k + 1].start() if k + 1 < len(starts) else len(text)
            body = text[m.end():end]
            outputs = {}
            pins = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
            for i, pm in enumerate(pins):
                segment = body[pm.end():pins[i + 1].start() if i + 1 < len(pins) else len(body)]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', segment)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', segment)
                if direction and direction.group(1) == 'output' and function:
                    outputs[pm.group(1)] = function.group(1)
            sequential = re.search(r'\b(ff|latch|clock_gating_integrated_cell)\s*\(', body) is not None
            functions[m.group(1)] = (outputs, sequential)
    return functions


class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"\w+|[!()&*|+^']", text)
        self.position = 0
        self.tree = self.parse_or()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        left = self.parse_xor()
        while self.peek() in ('|', '+'):
            self.take()
            left = ('|', left, self.parse_xor())
        return left

    def parse_xor(self):
        left = self.parse_and()
        while self.peek() == '^':
            self.take()
            left = ('^', left, self.parse_and())
        return left

    def parse_and(self):
        left = self.parse_unary()
        while self.peek() not in (None, ')', '|', '+', '^', "'"):
            if self.peek() in ('&', '*'):
                self.take()
            left = ('&', left, self.parse_unary())
        return left

    def parse_unary(self):
        token = self.take()
        if token == '!':
            node = ('!', self.parse_unary())
        elif token == '(':
            node = self.parse_or()
            self.take()
        else:
            node = ('v', token)
        while self.peek() == "'":
            self.take()
            node = ('!', node)
        return node

    def inputs(self, node=None):
        node = self.tree if node is None else node
        if node[0] == 'v':
            return set() if node[1] in ('0', '1') else {node[1]}
        return set().union(*[self.inputs(child) for child in node[1:]])

    def evaluate(self, values, mask, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == 'v':
            return mask if node[1] == '1' else 0 if node[1] == '0' else values[node[1]]
        if kind == '!':
            return mask ^ self.evaluate(values, mask, node[1])
        left = self.evaluate(values, mask, node[1])
        right = self.evaluate(values, mask, node[2])
        return left & right if kind == '&' else left | right if kind == '|' else left ^ right


def plain(name):
    return name.strip().lstrip('\\').strip()


class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        header, body = text.split(');', 1)
        self.functions = functions
        self.cells = {}
        self.inputs = []
        for m in re.finditer(r'^\s*input\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;', body, re.M):
            if m.group(1):
                self.inputs += ['%s[%d]' % (m.group(2), bit) for bit in range(int(m.group(1)) + 1)]
            else:
                self.inputs.append(m.group(2))
        self.assigns = {plain(m.group(1)): plain(m.group(2))
                        for m in re.finditer(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body, re.M)}
        cell_pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w\[\].$]+)\s*\((.*?)\);', re.M | re.S)
        for m in cell_pattern.finditer(body):
            if m.group(1) in ('wire', 'input', 'output', 'assign', 'inout', 'module'):
                continue
            pins = {}
            for pm in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', m.group(3)):
                value = pm.group(2).strip()
                pins[pm.group(1)] = [plain(v) for v in value[1:-1].split(',')] if value.startswith('{') else plain(value)
            self.cells[plain(m.group(2))] = [m.group(1), pins]
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            outputs = self.functions.get(master, ({}, True))[0]
            for pin, net in pins.items():
                for single in (net if isinstance(net, list) else [net]):
                    if not single:
                        continue
                    if pin in outputs or pin in ('QN', 'GCLK', 'H', 'L') or (master.startswith('fakeram') and pin == 'rd_out'):
                        self.driver[single] = (name, pin)
                    else:
                        self.loads.setdefault(single, []).append((name, pin))

    def is_register(self, name):
        return self.cells[name][0].startswith(('SDFH', 'DFFH'))

    def registers(self):
        return [name for name in self.cells if self.is_register(name)]

    def output_net(self, name):
        return self.cells[name][1]['QN']

    def simulate(self, register_values, inputs, mask):
        self.mask = mask
        self.values = dict(inputs)
        for name, (master, pins) in self.cells.items():
            if self.is_register(name):
                self.values[pins['QN']] = mask ^ register_values[name]
        for net in list(self.driver):
            self.value(net)

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in self.assigns:
                source = self.assigns[top]
                if source in self.values:
                    self.values[top] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = self.driver.get(top)
            master = self.cells[driver[0]][0] if driver else None
            if driver is None or self.functions.get(master, ({}, True))[1] or driver[1] not in self.functions[master][0]:
                self.values[top] = random.Random(top).getrandbits(PATTERNS) if driver else 0
                stack.pop()
                continue
            pins = self.cells[driver[0]][1]
            expression = Expression(self.functions[master][0][driver[1]])
            missing = [pins[i] for i in expression.inputs() if pins[i] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[top] = expression.evaluate({i: self.values[pins[i]] for i in expression.inputs()}, self.mask)
            stack.pop()
        return self.values[net]


def main():
    base_path, def_path, changed_path, edits_path, registers_path, report_path = sys.argv[1:7]
    functions = read_functions(sys.argv[7:])
    base = Netlist(base_path, functions)
    changed = Netlist(changed_path, functions)
    report = open(report_path, 'w')

    def say(text):
        print(text)
        report.write(text + '\n')

    # Places of the cells, in um
    places = {}
    text = open(def_path).read()
    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for m in re.finditer(r'- (\S+) (\S+)\s*(?:\+ \w+ )*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', components):
        places[plain(m.group(1).replace('\\', ''))] = (int(m.group(3)) / 1000.0, int(m.group(4)) / 1000.0)

    # Layers of each net's wiring in release 2.0. A net that reaches above M4
    # is never reused: a branch to it would change the masks above M4, and
    # routed again on M2 to M4 it would lose its upper wiring. Its signal is
    # taken from another net or rebuilt from its driver's inputs.
    layers = {}
    net_name = None
    nets_text = text[text.index('\nNETS '):text.index('END NETS')]
    for line in nets_text.split('\n')[1:]:
        if line.startswith('    - '):
            net_name = plain(line.split()[1].replace('\\', ''))
            layers[net_name] = set()
        for m in re.finditer(r'(?:ROUTED|NEW) M(\d)', line):
            layers[net_name].add(int(m.group(1)))

    def low(net):
        return max(layers.get(net, {0}) or {0}) <= 4

    def register(name):
        matches = [r for r in base.registers() if r.split('$')[0] == name]
        if len(matches) != 1:
            raise SystemExit('eco: %d registers named %s' % (len(matches), name))
        return matches[0]

    # Patterns: registers of one bus take a random, small, zero, all-ones or
    # one-hot value, so that address decodes are exercised.
    rng = random.Random(SEED)
    mask = (1 << PATTERNS) - 1
    buses = {}
    for name in set(base.registers()) | set(changed.registers()):
        m = re.match(r'(.*)\[(\d+)\]\$', name)
        bus, bit = (m.group(1), int(m.group(2))) if m else (name.split('$')[0], 0)
        buses.setdefault(bus, []).append((bit, name))
    register_values = {}
    for bus, bits in sorted(buses.items()):
        modes = [rng.randrange(6) for _ in range(PATTERNS)]
        width = max(bit for bit, _ in bits) + 1
        hot = [rng.randrange(width) for _ in range(PATTERNS)]
        masks = [0] * 6
        for p, mode in enumerate(modes):
            masks[mode] |= 1 << p
        for bit, name in sorted(bits):
            one_hot = 0
            for p in range(PATTERNS):
                if modes[p] == 4 and hot[p] == bit:
                    one_hot |= 1 << p
            register_values[name] = (rng.getrandbits(PATTERNS) & masks[0]) | masks[3] | one_hot \
                | ((rng.getrandbits(PATTERNS) & masks[1]) if bit < 3 else 0) \
                | ((rng.getrandbits(PATTERNS) & masks[5]) if bit < 1 else 0)
    inputs = {net: rng.getrandbits(PATTERNS) for net in base.inputs}
    inputs['scan_en'] = 0
    base.simulate(register_values, inputs, mask)
    by_value = {}
    for net, value in base.values.items():
        by_value.setdefault(value, []).append(net)

    def value_of(name):
        return register_values[name]

    def near(point, nets):
        def distance(net):
            driver = base.driver.get(net)
            x, y = places.get(driver[0], (1e9, 1e9)) if driver else (1e9, 1e9)
            return abs(x - point[0]) + abs(y - point[1]), net
        return sorted(nets, key=distance)

    def existing(label, value, point, polarity=True):
        nets = by_value.get(value if polarity else mask ^ value, [])
        nets = [n for n in nets if not n.startswith('spare_') and low(n)]
        if not nets:
            raise SystemExit('eco: no net of release 2.0 on M1 to M4 carries %s' % label)
        # A copy behind a repeater comes first: a register's own output or a
        # gate's may start a critical path, which a new load would slow.
        repeated = [n for n in nets if n in base.driver and
                    base.cells[base.driver[n][0]][0].startswith(('BUF', 'INV', 'HB'))]
        chosen = near(point, repeated or nets)[0]
        say('reuse %-26s %-12s (%d nets carry it)' % (label, chosen, len(nets)))
        return chosen

    def through_buffers(net):
        while True:
            name, pin = base.driver[net]
            master, pins = base.cells[name]
            if not master.startswith(('BUF', 'HB')):
                return name
            net = pins['A']

    def pin_of(cell, net):
        pins = base.cells[cell][1]
        found = [pin for pin, n in pins.items() if n == net]
        if len(found) != 1:
            raise SystemExit('eco: %s does not take %s once' % (cell, net))
        return found[0]

    def partner(cell, net):
        # the other input of the pair (A1/A2, B1/B2) that takes net
        pin = pin_of(cell, net)
        other = pin[0] + ('2' if pin[1] == '1' else '1')
        return base.cells[cell][1][other]

    def clock_gate_enable(flop):
        net = base.cells[flop][1]['CLK']
        while True:
            name, pin = base.driver[net]
            master, pins = base.cells[name]
            if master.startswith('ICG'):
                return pins['ENA']
            if not master.startswith(('BUF', 'INV', 'CKINV', 'HB')):
                raise SystemExit('eco: no clock gate above %s' % flop)
            net = pins['A']

    def ungated(flop):
        net = base.cells[flop][1]['CLK']
        while True:
            if net in base.inputs or base.assigns.get(net) in base.inputs:
                return True
            if net not in base.driver:
                return False
            name, pin = base.driver[net]
            master, pins = base.cells[name]
            if master.startswith('ICG'):
                return False
            net = pins['A']

    # Registers of release 2.0 that the change touches
    sticky = [register('u_control.u_registers.sticky[%d]' % bit) for bit in range(7)]
    job = [register('u_control.u_reader.job_sticky[%d][6]' % j) for j in range(3)]
    word7 = register('u_control.u_reader.reg_word[7]')
    word16 = register('u_control.u_reader.reg_word[16]')
    word6 = register('u_control.u_reader.reg_word[6]')
    address = [value_of(register('u_control.address[%d]' % bit)) for bit in range(16)]
    head_address = [value_of(register('u_control.u_reader.job_addr[0][%d]' % bit)) for bit in range(16)]
    data7 = value_of(register('u_input.word_q[7]'))
    reset = value_of(register('u_reset.rst_ctrl'))

    def centre(names):
        return (sum(places[n][0] for n in names) / len(names), sum(places[n][1] for n in names) / len(names))

    def all_low(bits, low, high):
        value = mask
        for bit in range(low, high + 1):
            value &= mask ^ bits[bit]
        return value

    home_sticky = centre(sticky)

    # Spare flops on the ungated clock, nearest first
    free = {}
    for name, (master, pins) in base.cells.items():
        m = re.match(r'spare_(\d+)_(\w+?)_(\d+)$', name)
        if m and m.group(2) not in ('tie', 'tiehi'):
            free.setdefault(m.group(2), []).append(name)
    flops = [f for f in free['flop'] if ungated(f)]
    say('spare flops on the ungated clock: %d' % len(flops))

    def take(kind, point):
        def distance(name):
            x, y = places[name]
            return abs(x - point[0]) + abs(y - point[1]), name
        pool = flops if kind == 'flop' else free[kind]
        chosen = sorted(pool, key=distance)[0]
        pool.remove(chosen)
        if kind == 'flop' and chosen in free['flop']:
            free['flop'].remove(chosen)
        return chosen

    new_sticky = take('flop', home_sticky)
    new_job = [take('flop', places[job[j]]) for j in range(3)]
    say('sticky[7] on %s, job_sticky[0..2][7] on %s' % (new_sticky, ', '.join(new_job)))

    # Nets of release 2.0
    # The reset from the control unit's reset register, through its buffers
    reset_register = register('u_reset.rst_ctrl')
    reset_tree = {base.output_net(reset_register): False}
    todo = [base.output_net(reset_register)]
    while todo:
        net = todo.pop()
        for cell, pin in base.loads.get(net, []):
            master, pins = base.cells[cell]
            if master.startswith(('BUF', 'HB', 'INV')) and pin == 'A':
                reset_tree[pins['Y']] = reset_tree[net] != master.startswith('INV')
                todo.append(pins['Y'])
    candidates = [n for n, true in reset_tree.items() if true and low(n)]
    if not candidates:
        raise SystemExit('eco: no copy of the reset on M1 to M4')
    reset_net = near(centre(job), candidates)[0]
    say('reuse %-26s %-12s (%d copies on M1 to M4)' % ('reset', reset_net, len(candidates)))

    # The STICKY write strobe shared by the clears of bits 6:0 gives the
    # register write: its terms that do not come from the address alone.
    strobe = set.intersection(*[set(cone_nets(base, s, 3)) for s in sticky])
    strobe = [n for n in strobe if base.values[n] not in (reset, mask ^ reset) and n not in base.inputs]
    feeding = set(v for n in strobe for p, v in base.cells[base.driver[n][0]][1].items() if p != base.driver[n][1])
    strobe = [n for n in strobe if n not in feeding]
    if len(strobe) != 1:
        raise SystemExit('eco: the sticky bits share %d nets besides the reset: %s' % (len(strobe), strobe))
    strobe = strobe[0]
    strobe_gate = base.driver[strobe][0]
    strobe_terms = [n for p, n in base.cells[strobe_gate][1].items() if p != 'Y']
    address_leaves = set(base.output_net(register('u_control.address[%d]' % bit)) for bit in range(16))
    write_terms = [n for n in strobe_terms if not set(register_leaves(base, n)) <= address_leaves]
    write = mask
    for n in write_terms:
        write &= base.values[n]
    not_write = existing('register write (inverse)', write, home_sticky, polarity=False)
    address_32 = existing('address 3:2 not zero', address[2] | address[3], home_sticky)
    high_8 = existing('address 15:8 zero', all_low(address, 8, 15), home_sticky)
    high_4 = existing('address 7:4 zero', all_low(address, 4, 7), home_sticky)
    address_0 = existing('address bit 0', address[0], home_sticky)
    address_1 = existing('address bit 1', address[1], home_sticky)
    data_7_n = existing('data word bit 7 (inverse)', data7, home_sticky, polarity=False)
    selects = []
    for j in (0, 1):
        gate = through_buffers(base.cells[job[j]][1]['D'])
        if not base.cells[gate][0].startswith('OAI22'):
            raise SystemExit('eco: bit 6 of copy %d is not an OAI22' % j)
        neighbour = base.output_net(job[j + 1])
        selects.append((gate, partner(gate, neighbour), partner(gate, base.output_net(sticky[6])),
                        pin_of(gate, neighbour)))
        say('reuse copy %d selects %s %s (from %s)' % (j, selects[j][1], selects[j][2], gate))
    # Enables of the copies' clock gates, or the inputs of their OR2 where
    # the enable's net reaches above M4
    enables = []
    for j in range(3):
        enable = clock_gate_enable(job[j])
        if low(enable):
            enables.append(('net', enable))
            say('reuse copy %d enable %s' % (j, enable))
            continue
        gate, pin = base.driver[enable]
        master, pins = base.cells[gate]
        if not master.startswith('OR2'):
            raise SystemExit('eco: the enable %s of copy %d reaches above M4 and is no OR2' % (enable, j))
        terms = []
        for p in ('A', 'B'):
            term = pins[p]
            if not low(term):
                if term not in reset_tree or not reset_tree[term]:
                    raise SystemExit('eco: the enable %s of copy %d has the term %s above M4' % (enable, j, term))
                term = reset_net
            terms.append(term)
        enables.append(('terms', terms))
        say('rebuild copy %d enable %s from %s' % (j, enable, ' '.join(terms)))
    return_gate = through_buffers(base.cells[word6][1]['D'])
    return_gate = base.cells[return_gate][1]['A'] if base.cells[return_gate][0].startswith('INV') else None
    or_gate = base.driver[return_gate][0]
    sticky_select = partner_group(base, or_gate, base.output_net(job[0]))
    say('reuse %-26s %-12s (from %s)' % ('head STICKY select', sticky_select, or_gate))
    id_select = existing('head address not 0x0000', mask ^ all_low(head_address, 0, 15), places[word16])
    outputs = {}
    for flop in (word7, word16):
        inverter = base.driver[base.cells[flop][1]['D']][0]
        if not base.cells[inverter][0].startswith('INV'):
            raise SystemExit('eco: %s is not driven by an inverter' % flop)
        outputs[flop] = (inverter, base.cells[inverter][1]['A'])
        say('reuse %s term %s in front of %s' % (flop.split('$')[0], outputs[flop][1], inverter))

    for label, net in [('copy 0 select', selects[0][1]), ('copy 0 select', selects[0][2]),
                       ('copy 1 select', selects[1][1]), ('copy 1 select', selects[1][2]),
                       ('head STICKY select', sticky_select)] + \
                      [('return term', outputs[flop][1]) for flop in outputs]:
        if not low(net):
            raise SystemExit('eco: the %s %s reaches above M4' % (label, net))

    # New logic: (name, kind, inputs, output net, home)
    q = {'sticky': base.output_net(new_sticky)}
    q.update({j: base.output_net(new_job[j]) for j in range(3)})
    # STICKY bit 7: set by a write to 0x0000 to 0x0002, cleared by a write
    # of 1 to 0x0003 unless set in the same cycle, reset first
    logic = [
        ('wro', 'inv', [q['sticky']], 'eco_wro', home_sticky),
        ('write_low', 'nor2', [not_write, address_32], 'eco_wro_write_low', home_sticky),
        ('high_zero', 'and2', [high_8, high_4], 'eco_wro_high_zero', home_sticky),
        ('page_zero', 'and2', ['eco_wro_write_low', 'eco_wro_high_zero'], 'eco_wro_page_zero', home_sticky),
        ('not_three', 'nand2', [address_0, address_1], 'eco_wro_not_three', home_sticky),
        ('three_data', 'nor2', ['eco_wro_not_three', data_7_n], 'eco_wro_three_data', home_sticky),
        ('clear_n', 'nand2', ['eco_wro_page_zero', 'eco_wro_three_data'], 'eco_wro_clear_n', home_sticky),
        ('keep_n', 'aoi22', ['eco_wro_page_zero', 'eco_wro_not_three', 'eco_wro', 'eco_wro_clear_n'], 'eco_wro_keep_n', home_sticky),
        ('next', 'nor2', [reset_net, 'eco_wro_keep_n'], 'eco_wro_next', home_sticky),
    ]
    for j in range(3):
        home = places[new_job[j]]
        if j < 2:
            gate, select_a, select_b, pin = selects[j]
            # same pairs as bit 6: the neighbour's data with select_a, STICKY's with select_b
            logic.append(('load%d' % j, 'oai22', [select_a, q[j + 1], select_b, q['sticky']], 'eco_job%d_load' % j, home))
        else:
            logic.append(('load2', 'nor2', [q['sticky'], reset_net], 'eco_job2_load', home))
        logic.append(('load%d_n' % j, 'inv', ['eco_job%d_load' % j], 'eco_job%d_load_n' % j, home))
        kind, enable = enables[j]
        if kind == 'net':
            logic.append(('hold%d' % j, 'inv', [enable], 'eco_job%d_hold' % j, home))
        else:
            logic.append(('hold%d' % j, 'nor2', enable, 'eco_job%d_hold' % j, home))
            logic.append(('enable%d' % j, 'inv', ['eco_job%d_hold' % j], 'eco_job%d_enable' % j, home))
            enable = 'eco_job%d_enable' % j
        logic.append(('next%d' % j, 'aoi22', [enable, 'eco_job%d_load_n' % j, 'eco_job%d_hold' % j, q[j]], 'eco_job%d_next' % j, home))
    logic += [
        ('word7', 'ao22', [outputs[word7][1], sticky_select, outputs[word7][1], q[0]], 'eco_word7', places[word7]),
        ('word16', 'ao22', [outputs[word16][1], reset_net, outputs[word16][1], id_select], 'eco_word16', places[word16]),
    ]

    # Spares for the gates: the cell itself, or an and-or cell with both pairs
    # on the same nets
    stand_ins = {'nand2': ['nand2', 'aoi22'], 'nor2': ['nor2', 'oai22'], 'and2': ['ao22'],
                 'inv': ['inv1', 'inv2'], 'aoi22': ['aoi22'], 'oai22': ['oai22'], 'ao22': ['ao22']}
    pins_of = {'nand2': ['A', 'B'], 'nor2': ['A', 'B'], 'inv1': ['A'], 'inv2': ['A'],
               'aoi22': ['A1', 'A2', 'B1', 'B2'], 'oai22': ['A1', 'A2', 'B1', 'B2'], 'ao22': ['A1', 'A2', 'B1', 'B2']}
    edits = []
    used = {}
    for name, kind, nets, output, home in logic:
        def distance(cell):
            x, y = places[cell]
            return abs(x - home[0]) + abs(y - home[1]), cell
        options = [(distance(cell), cell, spare_kind) for spare_kind in stand_ins[kind] for cell in free[spare_kind]]
        _, cell, spare_kind = min(options)
        free[spare_kind].remove(cell)
        pins = pins_of[spare_kind]
        wired = nets if len(nets) == len(pins) else nets * 2
        if spare_kind == 'ao22' and kind == 'and2':
            wired = nets * 2
        for pin, net in zip(pins, wired):
            edits.append((cell, pin, net))
        edits.append((cell, 'Y', output))
        used[cell] = (name, kind, spare_kind)
    for j, flop in [('sticky', new_sticky)] + list(enumerate(new_job)):
        edits.append((flop, 'D', 'eco_wro_next' if j == 'sticky' else 'eco_job%d_next' % j))
    for flop in (word7, word16):
        edits.append((outputs[flop][0], 'A', 'eco_word7' if flop == word7 else 'eco_word16'))

    # Tie nets keep a load each
    moved = set((cell, pin) for cell, pin, net in edits)
    for net, loads in base.loads.items():
        if re.match(r'spare_\d+_tied_\d+$', net):
            left = [l for l in loads if l not in moved]
            if not left:
                raise SystemExit('eco: tie net %s would keep no load' % net)

    # Simulation of the result against the changed RTL's netlist
    edited = Netlist.__new__(Netlist)
    edited.functions = functions
    edited.inputs = base.inputs
    edited.assigns = base.assigns
    edited.cells = {name: [master, dict(pins)] for name, (master, pins) in base.cells.items()}
    for cell, pin, net in edits:
        edited.cells[cell][1][pin] = net
    edited.index()
    pairs = {'u_control.u_registers.sticky[7]': new_sticky}
    pairs.update({'u_control.u_reader.job_sticky[%d][7]' % j: new_job[j] for j in range(3)})
    values = dict(register_values)
    changed_names = {r.split('$')[0]: r for r in changed.registers()}
    for rtl_name, flop in pairs.items():
        values[flop] = register_values[changed_names[rtl_name]]
    edited.simulate(values, inputs, mask)
    changed.simulate(register_values, inputs, mask)
    failures = 0
    checked = list(pairs.items()) + [(w.split('$')[0], w) for w in (word7, word16)]
    for rtl_name, flop in checked:
        golden = changed_names[rtl_name]
        d = changed.values[changed.cells[golden][1]['D']]
        clock = changed.cells[golden][1]['CLK']
        driver = changed.driver.get(clock)
        if driver and changed.cells[driver[0]][0].startswith('ICG'):
            enable = changed.values[changed.cells[driver[0]][1]['ENA']]
            d = (enable & d) | (~enable & mask & register_values[golden])
        mine = edited.values[edited.cells[flop][1]['D']]
        differ = bin((d ^ mine) & mask).count('1')
        say('simulated %-40s on %-16s %5d of %d patterns differ' % (rtl_name, flop, differ, PATTERNS))
        failures += differ > 0
    if failures:
        raise SystemExit('eco: the mapped logic differs from the changed RTL')

    with open(edits_path, 'w') as out:
        out.write('# generated by eco/wro_netlist.py from release 2.0\n')
        for cell, pin, net in edits:
            out.write('%s %s %s\n' % (cell, pin, net))
    with open(registers_path, 'w') as out:
        out.write('# generated by eco/wro_netlist.py: spare flop and the register of the changed RTL that it holds\n')
        for rtl_name, flop in sorted(pairs.items()):
            out.write('%s %s\n' % (flop, changed_names[rtl_name]))
    for cell, (name, kind, spare_kind) in sorted(used.items()):
        say('spare %-20s %-6s as %-7s %s' % (cell, spare_kind, kind, name))
    say('used %d spare gates and %d spare flops' % (len(used), 4))


def cone_nets(netlist, flop, depth):
    nets = []
    todo = [(netlist.cells[flop][1]['D'], 0)]
    while todo:
        net, level = todo.pop()
        if net in nets:
            continue
        nets.append(net)
        driver = netlist.driver.get(net)
        if not driver or level >= depth or netlist.is_register(driver[0]):
            continue
        master, pins = netlist.cells[driver[0]]
        for pin, value in pins.items():
            if pin != driver[1] and isinstance(value, str):
                todo.append((value, level + 1))
    return nets[1:]


def register_leaves(netlist, net, limit=200):
    leaves = []
    todo = [net]
    seen = set()
    while todo and len(seen) < limit:
        n = todo.pop()
        if n in seen:
            continue
        seen.add(n)
        driver = netlist.driver.get(n)
        if not driver:
            continue
        if netlist.is_register(driver[0]):
            leaves.append(n)
            continue
        master, pins = netlist.cells[driver[0]]
        todo += [v for p, v in pins.items() if p != driver[1] and isinstance(v, str)]
    return leaves


def partner_group(netlist, cell, net):
    # the other inputs of the OR group (A*, B* or C*) of an and-or cell that takes net
    pins = netlist.cells[cell][1]
    pin = [p for p, n in pins.items() if n == net][0]
    others = set(n for p, n in pins.items() if p[0] == pin[0] and p != pin and p != 'Y')
    if len(others) != 1:
        raise SystemExit('eco: %s pairs %s with %d nets' % (cell, net, len(others)))
    return others.pop()


if __name__ == '__main__':
    main()
