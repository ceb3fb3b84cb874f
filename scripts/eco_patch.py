#!/usr/bin/env python3
"""Gate-level patch of the functional ECO of release 1.2 (doc/plan.rst, Functional ECO), found by comparing the
start netlist with a synthesis of the 1.2 RTL, written as Tcl for the layout tool with a report.

Both netlists are simulated on the same states: every register, memory output and input port takes the same
value in both by name, scan_en is 0, and each net gets a signature of SAMPLES bits. The states are drawn in
classes (CLASSES): uniform, sparse, dense, and by group, where all registers of a group are 0 or 1 together, so
that the compares of two tables match often; the index registers are always uniform. A compare point is a
register's data pin, a clock gate's enable, a memory's input pin or an output port. The patch has two steps.

1. Gating at the read: a start net that gives what a net of the synthesis gives wherever a read's index is in
   range, and differs past its end, where the synthesis net is constant, is gated there (AND with the in-range
   flag, or OR with its inverse) and all its loads move to the gated copy. Only the first such nets along each
   path are gated in a round, and rounds go on until no candidate is left; a round that makes a compare point
   apart that was equal before is undone for the nets behind that point.
2. Cone copy: a start net is untrusted if it lies behind a read past an end that step 1 did not gate: the cells
   that first bring an index and its table together give untrusted nets, and so does every cell with an
   untrusted input, while a gated read gives a trusted net. Every compare point that is still apart in the
   simulation, or whose net is untrusted, takes its function from a copy of the synthesis's cells, back to
   trusted start nets that stand in for a synthesis net: the same signature, the same registers, memories and
   ports behind them, and exercised (at least EXERCISED ones and zeros).

No start cell is removed or resized. The signatures only choose the patch; the register-paired proof of the
final netlist against the synthesis (make equivalence-eco) decides.

Usage: eco_patch.py --netlist START.v --reference SYNTH.v --liberty LIB... --tcl PATCH.tcl --report REPORT.txt
       [--map MAP.json]
"""
import argparse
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
    return pin in OUTPUT_PINS or (is_macro(master) and pin.startswith('rd_out['))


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
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--map', help='where to write which start net stands in for which synthesis net (JSON)')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    global SAMPLES, MASK
    MASK = (1 << SAMPLES) - 1
    report = []

    functions = read_liberty(args.liberty)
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
    if missing:
        fail(f'{len(missing)} compare points of the synthesis are not in the start netlist, such as {missing[0]}')

    def apart(sim):
        result = []
        for point in common:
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

    flags = {}

    def flag(site, kind):
        """the in-range flag of an index (an OR of its high bits' QN outputs), or its inverse"""
        if (site, kind) in flags:
            return flags[(site, kind)]
        _, index, size, _ = next(s for s in SITES if s[0] == site)
        high = [j for j in range(len(index)) if all((v >> j) & 1 for v in range(size, 2 ** len(index)))]
        if any(all((v >> j) & 1 for j in high) != (v >= size) for v in range(2 ** len(index))):
            fail(f'{site}: the indexes past the end are not those whose bits {high} are all high')
        qn = [start.cells[index[j]][1]['QN'] for j in high]
        master = {2: 'OR2x2_ASAP7_75t_R', 4: 'OR4x1_ASAP7_75t_R'}[len(qn)]
        _, inside = new_cell(master, dict(zip('ABCD', qn)))
        _, outside = new_cell('INVx1_ASAP7_75t_R', {'A': inside})
        flags[(site, 'in')] = inside
        flags[(site, 'out')] = outside
        return flags[(site, kind)]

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

    current, sim = start, one
    gated = {}
    banned = set()
    equal_before = set(common) - set(before)
    for round_ in range(8):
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
        if not candidates:
            break
        # only the first candidates along each path: a candidate behind another waits for a later round
        behind = {}
        for name in current.order():
            master, pins = current.cells[name]
            reach = any(behind.get(n) or n in candidates for p, n in pins.items() if p not in OUTPUT_PINS)
            for p, n in pins.items():
                if p in OUTPUT_PINS:
                    behind[n] = reach
        first = sorted(n for n in candidates if not behind.get(n))
        added = []
        for net in first:
            site, kind, reference = candidates[net]
            loads = list(current.loads.get(net, []))
            master = 'AND2x2_ASAP7_75t_R' if kind == 'and' else 'OR2x2_ASAP7_75t_R'
            _, new = new_cell(master, {'A': net, 'B': flag(site, 'in' if kind == 'and' else 'out')})
            gated[net] = (new, site, kind, loads, reference)
            for cell, pin in loads:
                rewires.append((cell, pin, new))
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
                new, site, kind, loads, reference = gated.pop(net)
                banned.add(net)
                rewires[:] = [r for r in rewires if r[2] != new]
                cells_new[:] = [c for c in cells_new if new not in c[3].values()]
            current, sim = patched_simulation()
            now = apart(sim)
            print(f'eco-patch: {len(undo)} gates undone, {len(now)} points apart', flush=True)
    after_gating = apart(sim)
    report.append(f'step 1: {len(gated)} start nets gated at the read, {len(after_gating)} points still apart')

    # --- step 2: cone copy from the synthesis ---

    # A start net is trusted to stand in for a synthesis net unless it lies behind a read past an end that the
    # patch has not gated: the cells that first bring an index and its table together (the read's legs) give
    # untrusted nets, and so does every cell with an untrusted input, but a gated read gives a trusted net.
    def sites_of(support):
        return {site for site, (i, t, _) in site_masks.items() if support & i and support & t}

    gated_outputs = {v[0] for v in gated.values()}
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
    point_names = {p: ':'.join(p[1:]) for p in common}
    # every point still apart in the simulation, and every point behind an ungated read, takes a copy
    behind_read = {p for p in common if not trusted.get(point_net(current, p), True)}
    todo_points = sorted(set(after_gating) | behind_read, key=str)
    report.append(f'compare points behind an ungated read: {len(behind_read)}, of them apart in the simulation '
                  f'{len(behind_read & set(after_gating))}; apart and not behind one: '
                  f'{len(set(after_gating) - behind_read)}')
    index = defaultdict(list)
    for net, value in sim.sig.items():
        if net in ("1'b0", "1'b1") or not exercised(value) or not trusted.get(net, True):
            continue
        index[(value, sim.support[net])].append(net)
    for key in index:
        index[key].sort(key=lambda n: (len(current.loads.get(n, [])), n))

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
                result = start.cells[leaf[1]][1]['QN']
            elif leaf[0] == 'port':
                result = leaf[1]
            elif leaf[0] == 'macro':
                result = start.cells[leaf[1]][1][leaf[2]]
            else:
                fail(f'synthesis net {net} comes from a clock gate')
            realized[key] = result
            return result
        value, support = two.sig[net], two.support[net]
        if exercised(value):
            for candidate in index.get((value, support), []):
                realized[key] = candidate
                return candidate
        name, pin = synth.driver[net]
        master, pins = synth.cells[name]
        inputs = {p: realize(n) for p, n in pins.items() if p not in OUTPUT_PINS}
        outputs = {p: None for p in pins if p in OUTPUT_PINS}
        counter[0] += 1
        copy = f'eco_{counter[0]}'
        for p in outputs:
            outputs[p] = f'eco_n{counter[0]}_{p}'
        cells_new.append((copy, master, inputs, outputs))
        copied[0] += 1
        for p, n in pins.items():
            if p in OUTPUT_PINS:
                realized[n] = outputs[p]
        return realized[key]

    port_rewires = 0
    for point in todo_points:
        target = realize(synth.point_net(points_two[point]))
        cell, pin = points_one[point]
        if cell is None:
            # an output port: its buffer beside the pin takes the new function
            found_driver = current.driver.get(pin)
            if not found_driver or not current.cells[found_driver[0]][0].startswith(('BUF', 'HB')):
                fail(f'output {pin} is not driven by a buffer')
            cell, pin = found_driver[0], 'A'
            port_rewires += 1
        rewires.append((cell, pin, target))
    current, sim = patched_simulation()
    final = apart(sim)
    report.append(f'step 2: {len(todo_points)} compare points take a copy of the synthesis, '
                  f'{copied[0]} cells copied ({port_rewires} output ports)')
    report.append(f'after the patch: {len(final)} compare points apart in the simulation')
    if final:
        report.append('apart: ' + ', '.join(point_names[p] for p in final[:10]))

    # --- the Tcl ---
    new_nets = set()
    for name, master, inputs, outputs in cells_new:
        new_nets.update(outputs.values())
    lines = ['# generated by scripts/eco_patch.py: the functional ECO of release 1.2 (doc/plan.rst, Functional ECO)',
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
    for name, master, inputs, outputs in cells_new:
        lines.append(f'set c [eco_cell {name} {master}]')
        lines.append('lappend eco_cells $c')
        for pin, net in list(inputs.items()) + list(outputs.items()):
            lines.append(f'[$c findITerm {pin}] connect [old_net {{{net}}}]')
    for cell, pin, net in rewires:
        lines.append(f'set t [pin_of {{{cell}}} {pin}]')
        lines.append('lappend eco_rewired [[$t getNet] getName]')
        lines.append('$t disconnect')
        lines.append(f'$t connect [old_net {{{net}}}]')
    lines.append(f'puts "eco: patch of {len(cells_new)} cells and {len(rewires)} moved pins"')
    open(args.tcl, 'w').write('\n'.join(lines) + '\n')
    if args.map:
        import json
        json.dump({'realized': [[k, v] for k, v in realized.items()],
                   'gated': {k: list(v[:3]) + [v[4]] for k, v in gated.items()}}, open(args.map, 'w'))

    report.append(f'new cells {len(cells_new)}: flags {len(flags)}, read gates {len(gated)}, '
                  f'copied {copied[0]}, ties {len(constants)}')
    report.append(f'start pins moved {len(rewires)}')
    open(args.report, 'w').write('\n'.join(report) + '\n')
    print('\n'.join(f'eco-patch: {line}' for line in report))
    if final:
        fail(f'{len(final)} compare points are still apart in the simulation')


if __name__ == '__main__':
    main()
