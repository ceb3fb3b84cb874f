#!/usr/bin/env python3
import argparse
from itertools import combinations, product
import gzip
import random
import re
import sys

sys.setrecursionlimit(100000)
from collections import defaultdict

SAMPLES = 16384
# classes of samples: (first sample, last sample + 1, AND or OR of how many uniform draws); a sparse or dense
# class makes compares match and priority chains reach their far ends, which uniform draws almost never do
CLASSES = [(0, 2048, 'and', 1), (2048, 4096, 'and', 4), (4096, 6144, 'or', 4), (6144, 7168, 'and', 6),
           (7168, 8192, 'or', 6), (8192, 16384, 'group', None)]
# In the group class, the registers of a group (one name but for its last index) are all 0 in a quarter of the
# samples and all 1 in another quarter, drawn anew for each group, so that compares of two groups match often.
EXERCISED = 24
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
MACROS = ('fakeram', 'fakeregfile')
PHYSICAL = ('FILLER', 'TAPCELL', 'DECAP')
CONSTANTS = {'scan_en': 0}
# cost model of a read gate, ps: one gate's delay, and the delay of the in-range flag (its gate and buffer tree) and
# of a buffered index bit behind the index register's output
GATE_PS = 30.0
FLAG_PS = 130.0
BIT_PS = 100.0
# the legs of an index bit that cost most, below this, are driven by a buffer of their own without a tree
FAST_SINKS = 16
FAST_BELOW_PS = 60.0
# a copied cone never loads a start net with less slack than this, ps; it reads a clone of the net's driver
CLONE_BELOW_PS = 150.0
# a copy that drives this many pins or more takes the next drive of its function
SIZE_FANOUT = 3
SCAN_LIMIT = 400
SCAN_PATH_CELLS = ('BUF', 'HB', 'INV', 'CKINVDC')


def fail(message):
    print(f'eco-patch: {message}')
    sys.exit(1)


def is_register(master):
    return master.startswith(('DFF', 'SDF'))


def is_gate(master):
    return master.startswith('ICG')


def is_macro(master):
    return master.startswith(MACROS)


def is_output(master, pin):
    return pin in OUTPUT_PINS or (is_macro(master) and pin.startswith(('rd_out[', 'rdata_out[')))


# the reads past an end, as the plan lists them: index registers, table size and the table's registers
SITES = [
    ('in_rd', [f'u_ingress.in_rd[{j}]$_DFFE_PP_' for j in range(2)], 3, re.compile(r'u_ingress\.g_in_entry\[')),
    ('own_rd', [f'u_ingress.own_rd[{j}]$_DFFE_PP_' for j in range(2)], 3, re.compile(r'u_ingress\.g_own_entry\[')),
    ('queue_rd', [f'u_tracker.queue_rd[{j}]$_DFFE_PP_' for j in range(6)], 60,
     re.compile(r'u_tracker\.queue_slot\[')),
    ('head_idx', [f'u_tracker.head_idx_q[{j}]$_DFFE_PP_' for j in range(6)], 60,
     re.compile(r'u_tracker\.(g_entry\[\d+\]\.entry_(writer|home_tag)|status)\[')),
]


def read_liberty(paths):
    functions = {}
    for path in paths:
        text = (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)).read()
        starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text))
        for n, match in enumerate(starts):
            body = text[match.end():starts[n + 1].start() if n + 1 < len(starts) else len(text)]
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                if function:
                    functions.setdefault(match.group(1), {})[pin.group(1)] = compile_function(function.group(1))
    return functions


def compile_function(text):
    if text.strip() in ('0', '1'):
        value = -1 if text.strip() == '1' else 0
        return compile(str(value), text, 'eval')
    expression = re.sub(r'(\w+)\s*\'', r'(~\1)', text)
    expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    if re.search(r'\w\s+\w', expression):
        fail(f'Liberty function with an implicit AND: {text}')
    return compile(expression.strip(), text, 'eval')


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith('\\') else name


def read_netlist(path):
    text = open(path).read()
    header_end = text.index(');', text.index('module ')) + 2
    body = text[header_end:]
    inputs, outputs = [], []
    for kind, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.split(','):
            name = unescape(name)
            if width:
                high, low = map(int, width[1:-1].split(':'))
                bits = [f'{name}[{i}]' for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == 'input' else outputs).extend(bits)
    cells = {}
    for match in re.finditer(r'^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);', body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ('input', 'output', 'wire', 'assign', 'inout', 'module') or master.startswith(PHYSICAL):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', connections):
            net = net.strip()
            if net.startswith('{'):
                parts = [unescape(n) for n in net.strip('{} \n').split(',')]
                for i, part in enumerate(reversed(parts)):
                    if part:
                        pins[f'{pin}[{i}]'] = part
            elif net:
                pins[pin] = unescape(net)
        cells[unescape(name)] = (master, pins)
    if re.search(r'^\s*assign\b', body, re.M):
        fail(f'{path}: assign statements are not read')
    return inputs, outputs, cells


class Netlist:
    def __init__(self, path, functions):
        self.inputs, self.outputs, self.cells = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def leaf_key(self, net):
        """the name under which a net that no logic drives takes its value, the same in both netlists"""
        if net in ("1'b0", "1'b1"):
            return None
        found = self.driver.get(net)
        if found is None:
            return ('port', net)
        name, pin = found
        master = self.cells[name][0]
        if is_register(master):
            return ('reg', name)
        if is_macro(master):
            return ('macro', name, pin)
        if is_gate(master):
            return ('gclk', name)
        return None

    def order(self):
        """combinational cells in an order in which every cell comes after the drivers of its inputs"""
        pending = {}
        users = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            if is_register(master) or is_macro(master) or is_gate(master):
                continue
            count = 0
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                if self.leaf_key(net) is None and net not in ("1'b0", "1'b1"):
                    count += 1
                    users[net].append(name)
            pending[name] = count
        ready = sorted(n for n, c in pending.items() if c == 0)
        result = []
        while ready:
            name = ready.pop()
            result.append(name)
            master, pins = self.cells[name]
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    for user in users.get(net, []):
                        pending[user] -= 1
                        if pending[user] == 0:
                            ready.append(user)
        if len(result) != len(pending):
            fail(f'{len(pending) - len(result)} cells are on a combinational loop or undriven net')
        return result

    def points(self):
        """compare points: (kind, name) -> (cell, pin) or port net"""
        found = {}
        for name, (master, pins) in self.cells.items():
            if is_register(master) and 'D' in pins:
                found[('reg', name)] = (name, 'D')
            elif is_gate(master) and 'ENA' in pins:
                found[('gate', name)] = (name, 'ENA')
            elif is_macro(master):
                for pin, net in pins.items():
                    if not is_output(master, pin) and pin != 'clk':
                        found[('macro', name, pin)] = (name, pin)
        for port in self.outputs:
            if not port.startswith('scan_out'):
                found[('out', port)] = (None, port)
        return found

    def point_net(self, point):
        cell, pin = point
        if cell is None:
            return pin
        return self.cells[cell][1].get(pin)


class Simulation:
    """signatures of every net, and the leaves that lie behind each"""

    def __init__(self, netlist, leaf_values, leaf_bits):
        self.netlist = netlist
        self.sig = {"1'b0": 0, "1'b1": MASK}
        self.support = {"1'b0": 0, "1'b1": 0}
        for net in list(netlist.driver) + list(netlist.loads) + netlist.inputs:
            key = netlist.leaf_key(net)
            if key is not None and net not in self.sig:
                self.sig[net] = leaf_values(key)
                self.support[net] = leaf_bits(key)
        self.order = netlist.order()
        self.evaluate(self.order)

    def evaluate(self, order):
        netlist = self.netlist
        for name in order:
            master, pins = netlist.cells[name]
            if master.startswith(('TIEHI', 'TIELO')):
                for pin, net in pins.items():
                    self.sig[net] = MASK if master.startswith('TIEHI') else 0
                    self.support[net] = 0
                continue
            functions = netlist.functions.get(master)
            if functions is None:
                fail(f'no Liberty function for {master}')
            env = {}
            support = 0
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    if net not in self.sig:
                        fail(f'{name}/{pin}: net {net} has no value')
                    env[pin] = self.sig[net]
                    support |= self.support[net]
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    if pin not in functions:
                        fail(f'no Liberty function for {master} pin {pin}')
                    self.sig[net] = eval(functions[pin], {}, env) & MASK
                    self.support[net] = support


MASK = (1 << SAMPLES) - 1


def popcount(value):
    return bin(value).count('1')


def exercised(value):
    ones = popcount(value)
    return ones >= EXERCISED and SAMPLES - ones >= EXERCISED


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--reference', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--timing', required=True, help='arrival, required time and slack of the start\'s pins (TSV)')
    parser.add_argument('--removed', help='where to write the start cells that the patch removes, one a line')
    parser.add_argument('--added', help='where to write the registers that the patch adds, one a line')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--map', help='where to write which start net stands in for which synthesis net (JSON)')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    global SAMPLES, MASK
    MASK = (1 << SAMPLES) - 1
    report = []

    functions = read_liberty(args.liberty)
    timing = {}
    with open(args.timing) as table:
        if next(table).split('\t')[0] != 'pin':
            fail(f'{args.timing}: no header line')
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4:
                fail(f'{args.timing}: line not understood: {line.strip()}')
            timing[fields[0].replace('\\[', '[').replace('\\]', ']')] = tuple(float(f) for f in fields[1:])
    if not timing:
        fail(f'{args.timing}: no pins')
    start = Netlist(args.netlist, functions)
    synth = Netlist(args.reference, functions)
    print(f'eco-patch: start {len(start.cells)} cells, synthesis {len(synth.cells)} cells', flush=True)

    rng = random.Random(args.seed)
    index_registers = {r for _, index, _, _ in SITES for r in index}
    group_modes = {}
    values = {}
    bits = {}

    def leaf_values(key):
        if key[0] == 'port' and key[1] in CONSTANTS:
            return MASK if CONSTANTS[key[1]] else 0
        if key not in values:
            uniform = key[0] == 'reg' and key[1] in index_registers
            value = 0
            for first, last, kind, draws in CLASSES:
                width = last - first
                part = rng.getrandbits(width)
                if kind == 'group' and not uniform:
                    if key[0] == 'reg':
                        group = ('reg', re.sub(r'\[\d+\](\$\w+)?$', '', key[1]))
                    elif key[0] == 'port':
                        group = ('port', re.sub(r'\[\d+\]$', '', key[1]))
                    else:
                        group = key[:2]
                    if group not in group_modes:
                        group_modes[group] = (rng.getrandbits(width), rng.getrandbits(width))
                    level, constant = group_modes[group]
                    value |= ((part & ~constant) | (level & constant)) << first
                    continue
                for _ in range(0 if uniform else draws - 1):
                    part = (part & rng.getrandbits(width)) if kind == 'and' else (part | rng.getrandbits(width))
                value |= part << first
            values[key] = value
        return values[key]

    def leaf_bits(key):
        if key not in bits:
            bits[key] = 1 << len(bits)
        return bits[key]

    # a register's value is its state, and its QN output the inverse
    def start_leaf(key):
        value = leaf_values(key)
        return (~value & MASK) if key[0] == 'reg' else value

    # the leaves are keyed the same in both netlists; registers give their QN pin
    for key in sorted({k for nl in (start, synth) for n in list(nl.driver) + nl.inputs
                       for k in [nl.leaf_key(n)] if k is not None}, key=str):
        leaf_values(key)
        leaf_bits(key)

    one = Simulation(start, start_leaf, leaf_bits)
    two = Simulation(synth, start_leaf, leaf_bits)

    # index and table masks, and the samples in which each index is in range
    site_masks = {}
    for site, index, size, table in SITES:
        index_bits = 0
        in_range = 0
        for j, register in enumerate(index):
            if ('reg', register) not in bits:
                fail(f'index register {register} is in neither netlist')
            index_bits |= bits[('reg', register)]
        states = [values[('reg', r)] for r in index]
        for sample in range(SAMPLES):
            v = sum(((states[j] >> sample) & 1) << j for j in range(len(index)))
            if v < size:
                in_range |= 1 << sample
        table_bits = 0
        for key, bit in bits.items():
            if key[0] == 'reg' and table.match(key[1]):
                table_bits |= bit
        if not table_bits:
            fail(f'{site}: no table register matches')
        site_masks[site] = (index_bits, table_bits, in_range)
        report.append(f'{site}: index past its end in {SAMPLES - popcount(in_range)} of {SAMPLES} samples')

    points_one = start.points()
    points_two = synth.points()
    common = sorted(set(points_one) & set(points_two), key=str)
    missing = sorted(set(points_two) - set(points_one), key=str)
    added_points = [p for p in missing if p[0] == 'reg' and p[1] not in start.cells]
    if len(added_points) != len(missing):
        other = next(p for p in missing if p not in added_points)
        fail(f'{len(missing) - len(added_points)} compare points of the synthesis are not in the start netlist, '
             f'such as {other}')
    for point in added_points:
        points_one[point] = (point[1], 'D')

    def apart(sim, points=None):
        result = []
        for point in common if points is None else points:
            a = sim.sig[point_net(sim.netlist, point)]
            b = two.sig[synth.point_net(points_two[point])]
            if a != b:
                result.append(point)
        return result

    def point_net(netlist, point):
        cell, pin = points_one[point]
        if cell is None:
            return pin
        return netlist.cells[cell][1].get(pin)

    before = apart(one)
    report.append(f'compare points {len(common)}, apart in the start netlist {len(before)}')
    print(f'eco-patch: {report[-1]}', flush=True)

    # --- step 1: gating at the read ---
    cells_new = []          # (name, master, {pin: net}, output pin, output net)
    rewires = []            # (cell, pin, new net)
    counter = [0]

    def new_cell(master, inputs, output_pin='Y'):
        counter[0] += 1
        name = f'eco_{counter[0]}'
        net = f'eco_n{counter[0]}'
        cells_new.append((name, master, dict(inputs), {output_pin: net}))
        return name, net

    # --- new registers of the reference ---
    # The start's scan chains, traced from each scan input through buffers and inverters: the chain of each flop
    # and the loads that lead from its output to the next scan input or scan output.
    def scan_step(net):
        found = []
        stack = [(net, [])]
        seen = set()
        while stack:
            here, path = stack.pop()
            if here in seen:
                continue
            seen.add(here)
            if here.startswith('scan_out['):
                found.append((None, path))
            for cell, pin in start.loads.get(here, []):
                master, pins = start.cells[cell]
                if pin == 'SI' and is_register(master):
                    found.append((cell, path + [(cell, pin)]))
                elif pin == 'A' and master.startswith(SCAN_PATH_CELLS) and 'Y' in pins:
                    stack.append((pins['Y'], path + [(cell, pin)]))
        return found

    chain_of = {}
    chain_length = {}
    scan_next = {}
    for port in sorted((p for p in start.inputs if p.startswith('scan_in[')), key=lambda p: int(p[8:-1])):
        chain = int(port[8:-1])
        net, flop, length = port, None, 0
        while True:
            found = scan_step(net)
            if len(found) != 1:
                fail(f'scan chain {chain} branches or ends nowhere after {flop or port}')
            target, path = found[0]
            if flop is not None:
                scan_next[flop] = path
            if target is None:
                break
            chain_of[target] = chain
            length += 1
            flop, net = target, start.cells[target][1]['QN']
        chain_length[chain] = length

    # The load on a flop's scan path that moves to a new flop behind it: the first one from which the path serves
    # the scan chain alone, so that no buffer of the start is left without load.
    def scan_cut(flop):
        path = scan_next.get(flop, [])
        for first in range(len(path)):
            alone = True
            for step in range(first, len(path) - 1):
                cell = path[step][0]
                output = start.cells[cell][1]['Y']
                if start.loads.get(output, []) != [path[step + 1]] or output in start.outputs:
                    alone = False
                    break
            if alone:
                return path[first]
        return None

    # Each new register is a scan flop of its sibling's master on its sibling's clock net and scan enable, and
    # is stitched into the chain right behind that sibling. A sibling is a start register of the same group whose
    # reference clock net is the new register's, nearest in index, on a chain with room.
    group_name = re.compile(r'^(.*)\[(\d+)\](\$\w+)?$')
    groups = defaultdict(list)
    for name, (master, pins) in start.cells.items():
        match = group_name.match(name)
        if is_register(master) and match:
            groups[(match.group(1), match.group(3))].append((int(match.group(2)), name))
    new_registers = {}
    behind = defaultdict(list)
    for point in added_points:
        name = point[1]
        match = group_name.match(name)
        if not match:
            fail(f'new register {name} belongs to no group')
        clock = synth.cells[name][1]['CLK']
        place = int(match.group(2))
        sibling = None
        for _, other in sorted(groups.get((match.group(1), match.group(3)), []),
                               key=lambda item: (abs(item[0] - place), -item[0])):
            if other not in chain_of or synth.cells.get(other, (None, {}))[1].get('CLK') != clock:
                continue
            if chain_length[chain_of[other]] >= SCAN_LIMIT or scan_cut(other) is None:
                continue
            sibling = other
            break
        if sibling is None:
            fail(f'new register {name} has no sibling in the start on its clock and on a chain with room')
        master = synth.cells[name][0]
        if not re.match(r'^DFFHQNx\d_ASAP7_75t_(R|L|SL)$', master) or not start.cells[sibling][0].startswith('SDFH'):
            fail(f'new register {name} is a {master} beside a {start.cells[sibling][0]}, not a flop with a scan twin')
        chain_length[chain_of[sibling]] += 1
        sibling_pins = start.cells[sibling][1]
        new_registers[name] = (sibling, start.cells[sibling][0])
        behind[sibling].append(name)
        cells_new.append((name, start.cells[sibling][0],
                          {'CLK': sibling_pins['CLK'], 'SE': sibling_pins['SE']}, {'QN': f'eco_q{len(new_registers)}'}))
    new_outputs = {c[0]: c[3]['QN'] for c in cells_new if c[0] in new_registers}
    for sibling, names in sorted(behind.items()):
        previous = start.cells[sibling][1]['QN']
        for name in sorted(names):
            next(c for c in cells_new if c[0] == name)[2]['SI'] = previous
            previous = new_outputs[name]
        cell, pin = scan_cut(sibling)
        rewires.append((cell, pin, previous))
    scan_rewires = list(rewires)
    if new_registers:
        report.append(f'new registers {len(new_registers)}, behind {len(behind)} siblings on '
                      f'{len({chain_of[s] for s in behind})} chains, longest chain now {max(chain_length.values())}')
        print(f'eco-patch: {report[-1]}', flush=True)

    flags = {}

    def flag(site, kind):
        """the in-range flag of an index (an OR of its high bits' QN outputs), or its inverse behind it"""
        if (site, kind) in flags:
            return flags[(site, kind)]
        _, index, size, _ = next(s for s in SITES if s[0] == site)
        high = [j for j in range(len(index)) if all((v >> j) & 1 for v in range(size, 2 ** len(index)))]
        if any(all((v >> j) & 1 for j in high) != (v >= size) for v in range(2 ** len(index))):
            fail(f'{site}: the indexes past the end are not those whose bits {high} are all high')
        qn = [start.cells[index[j]][1]['QN'] for j in high]
        if kind == 'in':
            master = {2: 'OR2x2_ASAP7_75t_SL', 4: 'OR4x1_ASAP7_75t_SL'}[len(qn)]
            _, flags[(site, kind)] = new_cell(master, dict(zip('ABCD', qn)))
        else:
            _, flags[(site, kind)] = new_cell('INVx2_ASAP7_75t_SL', {'A': flag(site, 'in')})
        return flags[(site, kind)]

    def pin_timing(cell, pin):
        return timing.get(f'{cell}/{pin}')

    def net_slack(net):
        found = start.driver.get(net)
        if found is None:
            return float('inf')
        found = pin_timing(*found)
        return found[2] if found else float('inf')

    def net_arrival(net):
        found = start.driver.get(net)
        if found is None:
            return 0.0 if net in start.inputs else float('inf')
        found = pin_timing(*found)
        return found[0] if found else float('inf')

    # the flag's arrival: the latest index register output plus the flag's gate and tree
    flag_arrival = {}
    for site, index, _, _ in SITES:
        arrivals = [pin_timing(register, 'QN') for register in index]
        if None in arrivals:
            fail(f'{site}: an index register has no timing')
        flag_arrival[site] = max(a[0] for a in arrivals) + FLAG_PS

    # the start netlist as patched so far: a copy of its cells with the patch's cells and moved pins
    def patched_simulation():
        net_list = Netlist.__new__(Netlist)
        net_list.inputs, net_list.outputs = start.inputs, start.outputs
        net_list.functions = functions
        net_list.cells = {n: (m, dict(p)) for n, (m, p) in start.cells.items()}
        for cell, pin, net in rewires:
            net_list.cells[cell][1][pin] = net
        for name, master, inputs, outputs in cells_new:
            pins = dict(inputs)
            pins.update(outputs)
            net_list.cells[name] = (master, pins)
        net_list.driver = {}
        net_list.loads = defaultdict(list)
        for name, (master, pins) in net_list.cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    net_list.driver[net] = (name, pin)
                else:
                    net_list.loads[net].append((name, pin))
        return net_list, Simulation(net_list, start_leaf, leaf_bits)

    # The cheapest point to give a read output its constant past the end: None for the output itself, or the legs
    # of its driver, each with the value that it is forced to there. Legs come from the table alone and selects
    # from the index alone; the forced legs must give the constant in every sample past the end.
    leg_gates = {}

    def gating_point(net, site, kind):
        index_bits, table_bits, in_range = site_masks[site]
        outside = ~in_range & MASK
        cell, output = current.driver[net]
        master, pins = current.cells[cell]
        if cell not in start.cells or not functions.get(master) or len(functions[master]) != 1:
            return None
        legs = []
        for pin, leg in pins.items():
            if pin in OUTPUT_PINS:
                continue
            support = sim.support[leg]
            if support & index_bits and support & table_bits:
                return None
            if support & table_bits:
                legs.append(pin)
        output_timing = pin_timing(cell, output)
        if not legs or output_timing is None:
            return None
        want = (sim.sig[net] & in_range) | (outside if kind == 'or' else 0)
        env = {p: sim.sig[n] for p, n in pins.items() if p not in OUTPUT_PINS}
        # A leg is forced by an AND or an OR with the in-range flag or its inverse, or with one bit of the index
        # where the cell's own selects already set the other indexes apart: a bit is a buffered register output,
        # and arrives before the flag.
        index = next(s[1] for s in SITES if s[0] == site)
        options = [('and', ('flag', 'in'), in_range), ('or', ('flag', 'out'), outside)]
        for bit in range(len(index)):
            low = one.sig[start.cells[index[bit]][1]['QN']]
            for high, value in ((0, low), (1, ~low & MASK)):
                options += [('and', ('bit', bit, high), value), ('or', ('bit', bit, high), value)]
        best = None
        for size in range(1, min(2, len(legs)) + 1):
            for chosen in combinations(legs, size):
                for picks in product(options, repeat=size):
                    trial = dict(env)
                    for pin, (operation, source, value) in zip(chosen, picks):
                        trial[pin] = (env[pin] & value) if operation == 'and' else (env[pin] | value)
                    if eval(functions[master][output], {}, trial) & MASK != want:
                        continue
                    costs = []
                    for pin, (operation, source, value) in zip(chosen, picks):
                        found = pin_timing(cell, pin)
                        if found is None:
                            break
                        arrival, required, _ = found
                        costs.append(required - max(arrival, source_arrival(site, source)) - GATE_PS)
                    else:
                        if best is None or min(costs) > best[0]:
                            best = (min(costs), [(pin, pick[0], pick[1]) for pin, pick in zip(chosen, picks)])
            if best is not None:
                break
        if best is None or best[0] <= output_timing[2] - GATE_PS:
            return None
        return best[1]

    def source_arrival(site, source):
        if source[0] == 'flag':
            return flag_arrival[site]
        index = next(s[1] for s in SITES if s[0] == site)
        return pin_timing(index[source[1]], 'QN')[0] + BIT_PS

    bits_buffered = {}
    index_fast = set()

    def source_net(site, source):
        """the flag, or one index bit (high) or its inverse through a buffer of its own"""
        if source[0] == 'flag':
            return flag(site, source[1])
        if (site, source) not in bits_buffered:
            index = next(s[1] for s in SITES if s[0] == site)
            qn = start.cells[index[source[1]]][1]['QN']
            master = 'INVx4_ASAP7_75t_SL' if source[2] else 'BUFx4_ASAP7_75t_SL'
            bits_buffered[(site, source)] = new_cell(master, {'A': qn})[1]
        return bits_buffered[(site, source)]

    def drop_unread_gates():
        while True:
            read = {r[2] for r in rewires} | {n for c in cells_new for n in c[2].values()}
            keep = [c for c in cells_new if c[0] in new_registers or any(n in read for n in c[3].values())
                    or c[3] in [{'Y': f} for f in flags.values()]]
            if len(keep) == len(cells_new):
                break
            cells_new[:] = keep
        produced = {n for c in cells_new for n in c[3].values()}
        for cache in (leg_gates, bits_buffered):
            for key, net in list(cache.items()):
                if net is not None and net not in start.driver and net not in produced:
                    del cache[key]

    current, sim = start, one
    gated = {}
    banned = set()
    equal_before = set(common) - set(before)
    def read_outputs():
        """the read outputs still wrong past the end, first along each path: net -> (site, kind, reference)"""
        # start nets that the index makes wrong past the end only, keyed by what they give in range
        found = []
        by_site = {}
        for site, (index_bits, table_bits, in_range) in site_masks.items():
            table = defaultdict(list)
            for net, support in sim.support.items():
                if net in gated or net in banned or not (support & index_bits and support & table_bits):
                    continue
                value = sim.sig[net]
                if value & ~in_range & MASK and exercised(value & in_range):
                    table[(value & in_range, support)].append(net)
            by_site[site] = table
        for net, value in two.sig.items():
            support = two.support[net]
            for site, (index_bits, table_bits, in_range) in site_masks.items():
                outside = value & ~in_range & MASK
                if outside not in (0, ~in_range & MASK) or not support & index_bits:
                    continue
                for candidate in by_site[site].get((value & in_range, support), []):
                    if sim.sig[candidate] == value:
                        continue
                    found.append((candidate, site, 'and' if outside == 0 else 'or', net))
        candidates = {}
        for net, site, kind, reference in found:
            candidates.setdefault(net, (site, kind, reference))
        # only the first candidates along each path: a candidate behind another waits for a later round
        behind = {}
        for name in current.order():
            master, pins = current.cells[name]
            reach = any(behind.get(n) or n in candidates for p, n in pins.items() if p not in OUTPUT_PINS)
            for p, n in pins.items():
                if p in OUTPUT_PINS:
                    behind[n] = reach
        return {n: candidates[n] for n in candidates if not behind.get(n)}

    for round_ in range(8):
        candidates = read_outputs()
        if not candidates:
            break
        first = sorted(candidates)
        added = []
        for net in first:
            site, kind, reference = candidates[net]
            point = gating_point(net, site, kind)
            if point is None:
                loads = list(current.loads.get(net, []))
                master = 'AND2x2_ASAP7_75t_SL' if kind == 'and' else 'OR2x2_ASAP7_75t_SL'
                _, new = new_cell(master, {'A': net, 'B': flag(site, 'in' if kind == 'and' else 'out')})
                made = [(cell, pin, new) for cell, pin in loads]
                gated[net] = ('output', new, site, kind, made, reference)
            else:
                made = []
                for pin, operation, source in point:
                    leg = current.cells[current.driver[net][0]][1][pin]
                    key = (leg, operation, site, source)
                    if key not in leg_gates:
                        master = 'AND2x2_ASAP7_75t_SL' if operation == 'and' else 'OR2x2_ASAP7_75t_SL'
                        leg_gates[key] = new_cell(master, {'A': leg, 'B': source_net(site, source)})[1]
                    made.append((current.driver[net][0], pin, leg_gates[key]))
                gated[net] = ('legs', net, site, kind, made, reference)
            rewires.extend(made)
            added.append(net)
        current, sim = patched_simulation()
        now = apart(sim)
        worse = [p for p in now if p in equal_before]
        print(f'eco-patch: gating round {round_ + 1}: {len(first)} nets gated, {len(now)} points apart, '
              f'{len(worse)} made apart', flush=True)
        if worse:
            # undo the gates behind the points made apart, and keep those nets from gating
            cone = set()
            points_now = current.points()
            todo = [current.point_net(points_now[p]) for p in worse]
            while todo:
                net = todo.pop()
                if net in cone:
                    continue
                cone.add(net)
                found_driver = current.driver.get(net)
                if found_driver and current.leaf_key(net) is None:
                    master, pins = current.cells[found_driver[0]]
                    todo.extend(n for p, n in pins.items() if p not in OUTPUT_PINS)
            undo = [n for n in added if n in cone]
            for net in undo:
                made = gated.pop(net)[4]
                banned.add(net)
                rewires[:] = [r for r in rewires if r not in made]
            drop_unread_gates()
            current, sim = patched_simulation()
            now = apart(sim)
            print(f'eco-patch: {len(undo)} gates undone, {len(now)} points apart', flush=True)
    # The legs where a gate costs the most (up to FAST_SINKS of them for each index bit) take the bit from a
    # buffer of their own, which drives them without a tree.
    fast_bits = 0
    for (site, source), bit_net in sorted(bits_buffered.items()):
        index = next(s[1] for s in SITES if s[0] == site)
        costs = []
        for number, (name, master, inputs, outputs) in enumerate(cells_new):
            if inputs.get('B') != bit_net:
                continue
            reads = [(c, p) for c, p, n in rewires if n == outputs['Y']]
            found = [pin_timing(c, p) for c, p in reads]
            if not found or None in found:
                continue
            costs.append((min(r - max(a, source_arrival(site, source)) - GATE_PS for a, r, _ in found), number))
        urgent = [number for cost, number in sorted(costs)[:FAST_SINKS] if cost < FAST_BELOW_PS]
        if not urgent:
            continue
        qn = start.cells[index[source[1]]][1]['QN']
        master = 'INVx4_ASAP7_75t_SL' if source[2] else 'BUFx4_ASAP7_75t_SL'
        _, fast_net = new_cell(master, {'A': qn})
        for number in urgent:
            cells_new[number][2]['B'] = fast_net
        fast_bits += 1
        index_fast.add(fast_net)
    if fast_bits:
        current, sim = patched_simulation()
    after_gating = apart(sim)
    at_output = sum(1 for v in gated.values() if v[0] == 'output')
    report.append(f'step 1: {len(gated)} read outputs gated, {at_output} at the output and {len(gated) - at_output} '
                  f'at {len(leg_gates)} legs of their cells, {len(after_gating)} points still apart')
    report.append(f'{fast_bits} index bits drive their most critical legs from a second buffer')

    # --- step 2: cone copy from the synthesis ---

    # A start net is trusted to stand in for a synthesis net unless it lies behind a read past an end that the
    # patch has not gated: the cells that first bring an index and its table together (the read's legs) give
    # untrusted nets, and so does every cell with an untrusted input, but a gated read gives a trusted net.
    def sites_of(support):
        return {site for site, (i, t, _) in site_masks.items() if support & i and support & t}

    gated_outputs = {v[1] for v in gated.values()}
    trusted = {}
    for name in current.order():
        master, pins = current.cells[name]
        inputs = [n for p, n in pins.items() if p not in OUTPUT_PINS]
        before_sites = set().union(*[sites_of(sim.support[n]) for n in inputs]) if inputs else set()
        inputs_trusted = all(trusted.get(n, True) for n in inputs)
        for p, n in pins.items():
            if p in OUTPUT_PINS:
                here = sites_of(sim.support[n])
                trusted[n] = (not here or n in gated_outputs
                              or (inputs_trusted and here <= before_sites))
    report.append(f'start nets behind an ungated read, not taken: {sum(1 for v in trusted.values() if not v)}')
    point_names = {p: ':'.join(p[1:]) for p in common + added_points}
    # every point still apart in the simulation, and every point behind an ungated read, takes a copy
    behind_read = {p for p in common if not trusted.get(point_net(current, p), True)}
    todo_points = sorted(set(after_gating) | behind_read, key=str) + added_points
    report.append(f'compare points behind an ungated read: {len(behind_read)}, of them apart in the simulation '
                  f'{len(behind_read & set(after_gating))}; apart and not behind one: '
                  f'{len(set(after_gating) - behind_read)}')
    index = defaultdict(list)
    for net, value in sim.sig.items():
        if net in ("1'b0", "1'b1") or net in start.inputs or not exercised(value) or not trusted.get(net, True):
            continue
        index[(value, sim.support[net])].append(net)
    for key in index:
        index[key].sort(key=lambda n: (net_arrival(n), len(current.loads.get(n, [])), n))

    # Copies and clones take the fastest flavour of their cell, since they stand on paths that the start was
    # timed without, away from the cells that they read.
    def fast(master):
        return re.sub(r'_ASAP7_75t_[RL]$', '_ASAP7_75t_SL', master)

    # A start net with little slack is read through a clone of its driver, on the same inputs, so that its own
    # loads and timing stay as they were.
    clones = {}

    def read_start(net):
        found = current.driver.get(net)
        if net_slack(net) >= CLONE_BELOW_PS or found is None or found[0] not in start.cells:
            return net
        cell, pin = found
        master, pins = current.cells[cell]
        if is_register(master) or is_macro(master) or is_gate(master) or len(functions.get(master, {})) != 1:
            return net
        if net not in clones:
            inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
            clones[net] = new_cell(fast(master), inputs, pin)[1]
        return clones[net]

    realized = {}
    copied = [0]
    constants = {}

    def constant(value):
        if value not in constants:
            master = 'TIEHIx1_ASAP7_75t_R' if value else 'TIELOx1_ASAP7_75t_R'
            _, constants[value] = new_cell(master, {}, 'H' if value else 'L')
        return constants[value]

    def realize(net):
        key = net
        if key in realized:
            return realized[key]
        if net in ("1'b0", "1'b1"):
            return constant(net == "1'b1")
        leaf = synth.leaf_key(net)
        if leaf is not None:
            if leaf[0] == 'reg':
                result = new_outputs[leaf[1]] if leaf[1] in new_registers else start.cells[leaf[1]][1]['QN']
            elif leaf[0] == 'port':
                # an input is read behind its port buffer, never on the pin's own net
                loads = start.loads.get(leaf[1], [])
                result = leaf[1]
                if len(loads) == 1 and start.cells[loads[0][0]][0].startswith('BUF'):
                    result = start.cells[loads[0][0]][1]['Y']
            elif leaf[0] == 'macro':
                result = start.cells[leaf[1]][1][leaf[2]]
            else:
                fail(f'synthesis net {net} comes from a clock gate')
            realized[key] = result
            return result
        value, support = two.sig[net], two.support[net]
        if exercised(value):
            for candidate in index.get((value, support), []):
                realized[key] = read_start(candidate)
                return realized[key]
        name, pin = synth.driver[net]
        master, pins = synth.cells[name]
        inputs = {p: realize(n) for p, n in pins.items() if p not in OUTPUT_PINS}
        outputs = {p: None for p in pins if p in OUTPUT_PINS}
        counter[0] += 1
        copy = f'eco_{counter[0]}'
        for p in outputs:
            outputs[p] = f'eco_n{counter[0]}_{p}'
        cells_new.append((copy, fast(master), inputs, outputs))
        copies.add(copy)
        copied[0] += 1
        for p, n in pins.items():
            if p in OUTPUT_PINS:
                realized[n] = outputs[p]
        return realized[key]

    copies = set()
    port_rewires = 0
    for point in todo_points:
        target = realize(synth.point_net(points_two[point]))
        cell, pin = points_one[point]
        if cell in new_registers:
            next(c for c in cells_new if c[0] == cell)[2][pin] = target
            continue
        if cell is None:
            # an output port: its buffer beside the pin takes the new function
            found_driver = current.driver.get(pin)
            if not found_driver or not current.cells[found_driver[0]][0].startswith(('BUF', 'HB')):
                fail(f'output {pin} is not driven by a buffer')
            cell, pin = found_driver[0], 'A'
            port_rewires += 1
        rewires.append((cell, pin, target))

    # A copy that drives three pins or more takes the next drive of its function, since the reference was sized
    # without wires: the copied grant cone of the inbound and ownership heads kept its INVx1 on seven loads.
    fanout = defaultdict(int)
    for name, master, inputs, outputs in cells_new:
        for net in inputs.values():
            fanout[net] += 1
    for cell, pin, net in rewires:
        fanout[net] += 1
    drives = defaultdict(list)
    for master in functions:
        match = re.match(r'^(\w+?)x(\d+)_ASAP7_75t_SL$', master)
        if match:
            drives[match.group(1)].append(int(match.group(2)))
    upsized = 0
    for number, (name, master, inputs, outputs) in enumerate(cells_new):
        match = re.match(r'^(\w+?)x(\d+)_ASAP7_75t_SL$', master)
        if name not in copies or not match or max(fanout[n] for n in outputs.values()) < SIZE_FANOUT:
            continue
        stronger = sorted(d for d in drives[match.group(1)] if d > int(match.group(2)))
        if stronger:
            cells_new[number] = (name, f'{match.group(1)}x{stronger[0]}_ASAP7_75t_SL', inputs, outputs)
            upsized += 1

    current, sim = patched_simulation()
    final = apart(sim, common + added_points)
    report.append(f'step 2: {len(todo_points)} compare points take a copy of the synthesis, '
                  f'{copied[0]} cells copied ({port_rewires} output ports), {upsized} of them a drive up')
    report.append(f'after the patch: {len(final)} compare points apart in the simulation')
    if final:
        report.append('apart: ' + ', '.join(point_names[p] for p in final[:10]))
    print(f'eco-patch: {report[-1]}', flush=True)

    # A start net that the patch reads in more than one pin is read through one buffer, so that every start net
    # gains one load at most.
    # The flags and the buffered index bits read the index registers themselves, since they start the patch's
    # earliest paths.
    start_nets = set(start.driver) | set(start.inputs)
    readers = defaultdict(list)
    index_sources = set(flags.values()) | set(bits_buffered.values()) | index_fast
    for number, (name, master, inputs, outputs) in enumerate(cells_new):
        if set(outputs.values()) & index_sources:
            continue
        for pin, net in inputs.items():
            # a new register's clock and scan enable join the sibling's nets themselves
            if name in new_registers and pin in ('CLK', 'SE'):
                continue
            if net in start_nets:
                readers[net].append((number, pin))
    taps = 0
    for net, found in sorted(readers.items()):
        if len(found) < 2:
            continue
        _, tap = new_cell('BUFx2_ASAP7_75t_SL', {'A': net})
        for number, pin in found:
            cells_new[number][2][pin] = tap
        taps += 1
    current, sim = patched_simulation()
    if apart(sim, common + added_points):
        fail('the buffers on start nets changed the function')
    report.append(f'{taps} start nets that the patch reads more than once are read through a buffer')

    # --- step 3: removal of the start cells that drive nothing after the patch, in turn ---
    ports = set(current.outputs)
    dead = set()
    while True:
        found = []
        for name, (master, pins) in current.cells.items():
            if name in dead or name not in start.cells or is_macro(master) or master.startswith(('TIEHI', 'TIELO')):
                continue
            outputs = [n for p, n in pins.items() if is_output(master, p)]
            if outputs and all(n not in ports and all(load[0] in dead for load in current.loads.get(n, []))
                               for n in outputs):
                found.append(name)
        if not found:
            break
        dead.update(found)
    removed = sorted(dead)
    kinds = defaultdict(int)
    for name in removed:
        master = current.cells[name][0]
        kinds['registers' if is_register(master) else 'clock gates' if is_gate(master) else 'logic'] += 1
    report.append(f'step 3: {len(removed)} start cells drive nothing after the patch and are removed ('
                  + ', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())) + ')')
    if args.removed:
        open(args.removed, 'w').write(''.join(f'{name}\n' for name in removed))
    if args.added:
        open(args.added, 'w').write(''.join(f'{name}\n' for name in sorted(new_registers)))

    # --- the Tcl ---
    new_nets = set()
    for name, master, inputs, outputs in cells_new:
        new_nets.update(outputs.values())
    lines = ['# generated by scripts/eco_patch.py: the patch of the functional ECO (doc/plan.rst, Functional ECO)',
             'set block [ord::get_db_block]',
             'proc eco_cell {name master} {',
             '  set m [[ord::get_db] findMaster $master]',
             '  if {$m eq "NULL"} { error "eco: no master $master" }',
             '  return [odb::dbInst_create $::block $m $name]',
             '}',
             'proc eco_net {name} {',
             '  set net [odb::dbNet_create $::block $name]',
             '  $net setSigType SIGNAL',
             '  return $net',
             '}',
             'proc old_net {name} {',
             '  set net [$::block findNet $name]',
             '  if {$net eq "NULL"} { error "eco: no net $name" }',
             '  return $net',
             '}',
             'proc pin_of {inst pin} {',
             '  set i [$::block findInst $inst]',
             '  if {$i eq "NULL"} { error "eco: no instance $inst" }',
             '  set term [$i findITerm $pin]',
             '  if {$term eq "NULL"} { error "eco: no pin $pin on $inst" }',
             '  return $term',
             '}',
             'set eco_cells {}', 'set eco_nets {}', 'set eco_rewired {}']
    for name, master, inputs, outputs in cells_new:
        for net in outputs.values():
            lines.append(f'lappend eco_nets [eco_net {{{net}}}]')
    # A new register takes its reference name with the brackets escaped, as the database holds its siblings, so
    # that the DEF, the netlist and the parasitics all give it one name.
    def db_name(name):
        return name.replace('[', '\\[').replace(']', '\\]') if name in new_registers else name

    for name, master, inputs, outputs in cells_new:
        lines.append(f'set c [eco_cell {{{db_name(name)}}} {master}]')
        lines.append('lappend eco_cells $c')
        for pin, net in list(inputs.items()) + list(outputs.items()):
            lines.append(f'[$c findITerm {pin}] connect [old_net {{{net}}}]')
    for cell, pin, net in rewires:
        lines.append(f'set t [pin_of {{{cell}}} {pin}]')
        lines.append('lappend eco_rewired [[$t getNet] getName]')
        lines.append('$t disconnect')
        lines.append(f'$t connect [old_net {{{net}}}]')
    lines.append('set eco_removed {' + ' '.join('{' + name + '}' for name in removed) + '}')
    lines.append('set eco_registers {' + ' '.join(f'{{{{{db_name(name)}}} {{{sibling}}}}}' for name, (sibling, _)
                                                   in sorted(new_registers.items())) + '}')
    lines.append(f'puts "eco: patch of {len(cells_new)} cells and {len(rewires)} moved pins, '
                 f'{len(removed)} start cells to remove"')
    open(args.tcl, 'w').write('\n'.join(lines) + '\n')
    if args.map:
        import json
        json.dump({'realized': [[k, v] for k, v in realized.items()],
                   'gated': {k: [v[0], v[1], v[2], v[3], v[5]] for k, v in gated.items()}}, open(args.map, 'w'))

    report.append(f'new cells {len(cells_new)}: registers {len(new_registers)}, flags {len(flags)}, index bits {len(bits_buffered) + fast_bits}, read gates '
                  f'{at_output + len(leg_gates)}, copied {copied[0]}, clones {len(clones)}, buffers {taps}, '
                  f'ties {len(constants)}')
    report.append(f'start pins moved {len(rewires)}, {len(scan_rewires)} of them on scan chains')
    open(args.report, 'w').write('\n'.join(report) + '\n')
    print('\n'.join(f'eco-patch: {line}' for line in report))
    if final:
        fail(f'{len(final)} compare points are still apart in the simulation')


if __name__ == '__main__':
    main()
