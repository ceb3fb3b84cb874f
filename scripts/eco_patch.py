#!/usr/bin/env python3
"""Gate-level patch of the functional ECO of release 1.2, found on the start netlist (doc/plan.rst, Functional
ECO), written as Tcl for the layout tool with a report.

Usage: eco_patch.py --netlist START.v --reference SYNTH.v --liberty LIB... --tcl PATCH.tcl --report REPORT.txt
"""
import argparse
import itertools
import os
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = ('SDF', 'DFF', 'ICG', 'fake')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN'}
SAMPLES = 48


def fail(message):
    print(f'eco-patch: {message}')
    sys.exit(1)


# the reads past an end, as the plan lists them: name, entry registers of bit b and entry k, index registers,
# table size and width
def sites():
    ingress = 'u_ingress.g_in_entry[{k}].entry_{field}[{b}]$_DFF_P_'
    in_rd = ['u_ingress.in_rd[0]$_DFFE_PP_', 'u_ingress.in_rd[1]$_DFFE_PP_']
    own_rd = ['u_ingress.own_rd[0]$_DFFE_PP_', 'u_ingress.own_rd[1]$_DFFE_PP_']
    queue_rd = [f'u_tracker.queue_rd[{j}]$_DFFE_PP_' for j in range(6)]
    head_idx = [f'u_tracker.head_idx_q[{j}]$_DFFE_PP_' for j in range(6)]
    table = []
    for field, width in (('data', 512), ('check', 64), ('byte_en', 64), ('header', 48)):
        table.append((f'in_head_{field}', lambda k, b, f=field: ingress.format(k=k, field=f, b=b), in_rd, 3, width))
    table.append(('own_head', lambda k, b: f'u_ingress.g_own_entry[{k}].entry_request[{b}]$_DFF_P_', own_rd, 3, 51))
    table.append(('queue_head', lambda k, b: f'u_tracker.queue_slot[{k}][{b}]$_DFFE_PP_', queue_rd, 60, 6))
    table.append(('head_writer', lambda k, b: f'u_tracker.g_entry[{k}].entry_writer[{b}]$_DFF_P_', head_idx, 60, 3))
    table.append(('head_status', lambda k, b: f'u_tracker.status[{k}][{b}]$_DFFE_PP_', head_idx, 60, 2))
    table.append(('head_home_tag', lambda k, b: f'u_tracker.g_entry[{k}].entry_home_tag[{b}]$_DFF_P_', head_idx, 60, 8))
    return table


def read_liberty(paths):
    functions = {}
    for path in paths:
        text = (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)).read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for n, match in enumerate(starts):
            body = text[match.end():starts[n + 1].start() if n + 1 < len(starts) else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                if function:
                    functions.setdefault(match.group(1), {})[pin.group(1)] = compile_function(function.group(1))
    return functions


def compile_function(text):
    expression = re.sub(r'(\w+)\s*\'', r'(not \1)', text)
    expression = expression.replace('!', ' not ').replace('*', ' and ').replace('&', ' and ')
    expression = expression.replace('+', ' or ').replace('|', ' or ').replace('^', ' != ')
    return compile(expression.strip(), text, 'eval')


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(');', text.index('module ')) + 2:]
    cells = {}
    for match in re.finditer(r'^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);', body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ('input', 'output', 'wire', 'assign', 'inout'):
            continue
        pins = {pin: net.strip().lstrip('\\').strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', connections)}
        cells[name.lstrip('\\')] = (master, pins)
    return cells


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def register_output(self, name):
        if name not in self.cells:
            fail(f'register {name} is not in the start netlist')
        master, pins = self.cells[name]
        if 'QN' in pins:
            return pins['QN'], True
        fail(f'register {name} ({master}) has no QN output')

    def is_stage(self, master):
        return master.startswith(('BUF', 'INV', 'HB'))

    def leaves(self, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        found = self.driver.get(net)
        if found is None or self.cells[found[0]][0].startswith(SEQUENTIAL):
            result = frozenset([net])
        else:
            master, pins = self.cells[found[0]]
            result = frozenset().union(*[self.leaves(v, memo) for k, v in pins.items() if k not in OUTPUT_PINS])
        memo[net] = result
        return result

    def value(self, net, env, memo, draw):
        if net in env:
            return env[net]
        if net in memo:
            return memo[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return 1
        found = self.driver.get(net)
        if found is None or self.cells[found[0]][0].startswith(SEQUENTIAL):
            result = draw(net)
        else:
            name, pin = found
            master, pins = self.cells[name]
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                fail(f'no Liberty function for {master} pin {pin}')
            inputs = {k: bool(self.value(v, env, memo, draw)) for k, v in pins.items() if k not in OUTPUT_PINS}
            result = int(eval(function, {}, inputs))
        memo[net] = result
        return result

    def stage_loads(self, net):
        """loads of a net through buffers and inverters, with the inversion on the way"""
        found = []
        todo = [(net, False)]
        while todo:
            current, inverted = todo.pop()
            for name, pin in self.loads.get(current, []):
                master, pins = self.cells[name]
                if self.is_stage(master) and not master.startswith(SEQUENTIAL):
                    todo.append((pins['Y'], inverted != master.startswith('INV')))
                elif not master.startswith(SEQUENTIAL):
                    found.append((name, pin, current, inverted))
        return found


class Site:
    def __init__(self, netlist, name, entry, index, size, width):
        self.netlist = netlist
        self.name = name
        self.size = size
        self.width = width
        self.index = [netlist.register_output(r) for r in index]
        self.entries = [[netlist.register_output(entry(k, b)) for k in range(size)] for b in range(width)]
        self.out_of_range = list(range(size, 2 ** len(index)))
        self.index_nets = {net for net, _ in self.index}

    def index_env(self, value):
        return {net: (1 - ((value >> j) & 1)) if inverted else ((value >> j) & 1)
                for j, (net, inverted) in enumerate(self.index)}

    def zero_env(self, bit):
        return {net: 1 if inverted else 0 for net, inverted in self.entries[bit]}


def random_draw(rng):
    cache = {}

    def draw(net):
        if net not in cache:
            cache[net] = rng.randint(0, 1)
        return cache[net]
    return draw


def leg_cells(netlist, site, bit, memo):
    """cells that take an entry bit of this read and a net that hangs on the index"""
    legs = {}
    for entry_net, _ in site.entries[bit]:
        for name, pin, net, inverted in netlist.stage_loads(entry_net):
            master, pins = netlist.cells[name]
            selects = [p for p, n in pins.items() if p not in OUTPUT_PINS and n
                       and netlist.leaves(n, memo) & site.index_nets]
            if selects:
                legs[name] = selects
    return legs


def cell_output(netlist, name):
    master, pins = netlist.cells[name]
    outs = [n for p, n in pins.items() if p in OUTPUT_PINS]
    return outs[0]


def leg_wrong(netlist, site, bit, name, forced, rng):
    """whether the leg, with pins forced at the out-of-range indexes, still passes an entry there"""
    master, pins = netlist.cells[name]
    output = cell_output(netlist, name)
    for index in site.out_of_range:
        for _ in range(SAMPLES):
            draw = random_draw(rng)
            env = site.index_env(index)
            values = []
            for zero in (False, True):
                local = dict(env)
                if zero:
                    local.update(site.zero_env(bit))
                memo = {}
                # The forced pins stand for their gated copies, on the patched side alone: the leg must give what
                # the unpatched leg gives when every entry holds zero.
                inputs = {}
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS or not net:
                        continue
                    if pin in forced and not zero:
                        inputs[pin] = forced[pin]
                    else:
                        inputs[pin] = netlist.value(net, local, memo, draw)
                function = netlist.functions[master][[p for p in pins if p in OUTPUT_PINS][0]]
                values.append(int(eval(function, {}, {k: bool(v) for k, v in inputs.items()})))
            if values[0] != values[1]:
                return True
    return False


def read_outputs(netlist, site, bit, memo):
    """nets whose cone holds every entry of the bit and nothing but entries and the index"""
    allowed = {net for net, _ in site.entries[bit]} | site.index_nets
    entries = {net for net, _ in site.entries[bit]}
    good = []
    frontier = [site.entries[bit][0][0]]
    seen = set(frontier)
    for _ in range(16):
        following = []
        for net in frontier:
            for name, pin in netlist.loads.get(net, []):
                master, pins = netlist.cells[name]
                if master.startswith(SEQUENTIAL):
                    continue
                out = cell_output(netlist, name)
                if out in seen:
                    continue
                seen.add(out)
                cone = netlist.leaves(out, memo)
                if cone <= allowed:
                    following.append(out)
                    if entries <= cone:
                        good.append(out)
        frontier = following
    # the last such net on the way, which reads the others
    return good[-1] if good else None


def output_polarity(netlist, site, bit, net, rng):
    seen = set()
    for index in range(site.size):
        for _ in range(8):
            draw = random_draw(rng)
            env = site.index_env(index)
            values = []
            for k, (entry, inverted) in enumerate(site.entries[bit]):
                env[entry] = draw(entry)
            picked, inverted = site.entries[bit][index]
            entry_value = (1 - env[picked]) if inverted else env[picked]
            seen.add('true' if netlist.value(net, env, {}, draw) == entry_value else 'inverse')
    if len(seen) != 1:
        return None
    return seen.pop()


class Oracle:
    """registers' next state in the patched start netlist against the synthesis of the new RTL, by name"""
    def __init__(self, start, reference, index_regs, rng, other_indexes=()):
        self.other_indexes = [(regs, size) for regs, size in other_indexes if regs != index_regs]
        self.start = start
        self.reference = reference
        self.rng = rng
        self.index_regs = index_regs
        self.start_leaves = self.leaf_names(start)
        self.reference_leaves = self.leaf_names(reference)
        memo = {}
        index_nets = {start.register_output(r)[0] for r in index_regs}
        self.targets = []
        for name, (master, pins) in start.cells.items():
            if name not in reference.cells:
                continue
            pin = 'D' if master.startswith(('SDF', 'DFF')) else 'ENA' if master.startswith('ICG') else None
            if pin and pins.get(pin) and start.leaves(pins[pin], memo) & index_nets:
                if pin not in reference.cells[name][1]:
                    fail(f'{name} has no pin {pin} in the reference netlist')
                self.targets.append((name, pin))

    @staticmethod
    def leaf_names(netlist):
        names = {}
        for name, (master, pins) in netlist.cells.items():
            if master.startswith(SEQUENTIAL):
                for pin, net in pins.items():
                    if pin in ('QN', 'Q', 'GCLK') and net:
                        names[net] = (name, pin)
        return names

    def differing(self, targets, values, trials):
        """the targets whose value differs in some trial; a trial draws one state for all of them"""
        found = set()
        self.misses = 0
        for trial in range(trials):
            state = {'scan_en': 0}
            for j, register in enumerate(self.index_regs):
                state[register] = (values[trial % len(values)] >> j) & 1
            # the other indexes stay in range, so that only this one's reads are judged
            for regs, size in self.other_indexes:
                value = self.rng.randrange(size)
                for j, register in enumerate(regs):
                    state[register] = (value >> j) & 1

            def drawer(leaves):
                def draw(net):
                    key = leaves.get(net, (net, None))
                    if key[0] not in state:
                        state[key[0]] = self.rng.randint(0, 1)
                    return 1 - state[key[0]] if key[1] == 'QN' else state[key[0]]
                return draw
            ours_memo, theirs_memo = {}, {}
            ours_draw, theirs_draw = drawer(self.start_leaves), drawer(self.reference_leaves)
            for name, pin in targets:
                ours = self.start.value(self.start.cells[name][1][pin], {}, ours_memo, ours_draw)
                theirs = self.reference.value(self.reference.cells[name][1][pin], {}, theirs_memo, theirs_draw)
                if ours != theirs:
                    found.add((name, pin))
                    self.misses += 1
        return [t for t in targets if t in found]

    def mismatches(self, targets, values, trials):
        """the number of targets and trials that differ, which falls as a mend that needs several gates comes on"""
        self.misses = 0
        self.rng.seed(7)
        self.differing(targets, values, trials)
        return self.misses


def forced_pins(netlist, overlay, group):
    """replaces the net of each pin gated by this index by the level that its gate gives past the end; the gates of
    other indexes pass their nets, since those indexes stay in range; returns the old nets"""
    old = {}
    for (cell, pin), (kind, index) in overlay.items():
        if index != group:
            continue
        old[(cell, pin)] = netlist.cells[cell][1][pin]
        netlist.cells[cell][1][pin] = "1'b1" if kind == 'or' else "1'b0"
    return old


def restore_pins(netlist, old):
    for (cell, pin), net in old.items():
        netlist.cells[cell][1][pin] = net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--reference', required=True)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    netlist = Netlist(read_netlist(args.netlist), read_liberty(args.liberty))
    memo = {}
    report = []
    gates = {}           # (net, kind, flag) -> new net; kind 'or' takes the out-of-range flag, 'and' the in-range one
    rewires = []         # (cell, pin, new net key)
    output_gates = []    # (site, bit, net, kind)
    flags_needed = set()
    counts = defaultdict(lambda: defaultdict(int))
    for name, entry, index, size, width in sites():
        site = Site(netlist, name, entry, index, size, width)
        for bit in range(width):
            legs = leg_cells(netlist, site, bit, memo)
            wrong = [leg for leg in sorted(legs) if leg_wrong(netlist, site, bit, leg, {}, rng)]
            if not wrong:
                counts[name]['right'] += 1
                continue
            mends = []
            for leg in wrong:
                found = None
                for size_ in range(1, min(3, len(legs[leg])) + 1):
                    for chosen in itertools.combinations(legs[leg], size_):
                        for kinds in itertools.product(('or', 'and'), repeat=size_):
                            forced = {pin: 1 if kind == 'or' else 0 for pin, kind in zip(chosen, kinds)}
                            if not leg_wrong(netlist, site, bit, leg, forced, rng):
                                found = list(zip(chosen, kinds))
                                break
                        if found:
                            break
                    if found:
                        break
                if found is None:
                    mends = None
                    break
                mends += [(leg, pin, kind) for pin, kind in found]
            if mends is not None:
                for leg, pin, kind in mends:
                    net = netlist.cells[leg][1][pin]
                    gates.setdefault((net, kind, name), None)
                    rewires.append((leg, pin, (net, kind, name)))
                flags_needed.add(name)
                counts[name]['legs'] += 1
                counts[name]['legs mended'] += len(mends)
                continue
            out = read_outputs(netlist, site, bit, memo)
            if out is None:
                counts[name]['left to the reference'] += 1
                continue
            polarity = output_polarity(netlist, site, bit, out, rng)
            if polarity is None:
                fail(f'{name} bit {bit}: the read net {out} is neither the entry nor its inverse')
            output_gates.append((name, bit, out, 'and' if polarity == 'true' else 'or'))
            flags_needed.add(name)
            counts[name]['outputs'] += 1
        report.append(f'{name}: {width} bits, ' + ', '.join(f'{k} {v}' for k, v in sorted(counts[name].items())))

    # The registers that each index reaches are compared with the synthesis of the new RTL, with the index past
    # the end and the leg mends above in force. Where some still differ (the set interlock picks, whose entries are
    # compares and not registers), a select pin in their cones whose gated copy removes differences is added, the
    # one that removes most first, until none is left.
    reference = Netlist(read_netlist(args.reference), netlist.functions)
    group_of = {name: tuple(index) for name, entry, index, size, width in sites()}
    overlay = {(leg, pin): (key[1], group_of[key[2]]) for leg, pin, key in rewires}
    index_sets = []
    for name, entry, index, size, width in sites():
        if index not in [i for i, _, _ in index_sets]:
            index_sets.append((index, size, name))
    extra = []
    for index, size, name in index_sets:
        group = tuple(index)
        oracle = Oracle(netlist, reference, index, rng, [(i, z) for i, z, _ in index_sets])
        values = list(range(size, 2 ** len(index)))
        old = forced_pins(netlist, overlay, group)
        left = oracle.differing(oracle.targets, values, 48)
        restore_pins(netlist, old)
        report.append(f'{name} index: {len(oracle.targets)} registers and gates reached, {len(left)} differ '
                      f'from the reference after the leg mends')
        index_nets = {netlist.register_output(r)[0] for r in index}
        cone_size = {}

        def size_of(target):
            if target not in cone_size:
                cone_size[target] = len(netlist.leaves(netlist.cells[target[0]][1][target[1]], memo))
            return cone_size[target]
        def pair_mend(first):
            near = []
            frontier = [netlist.cells[first[0]][1][first[1]]]
            for _ in range(4):
                following = []
                for net in frontier:
                    found = netlist.driver.get(net)
                    if found is None or netlist.cells[found[0]][0].startswith(SEQUENTIAL):
                        continue
                    for k, v in netlist.cells[found[0]][1].items():
                        if k in OUTPUT_PINS or not v or v.startswith("1'b") or v in near:
                            continue
                        if netlist.leaves(v, memo) & index_nets:
                            near.append(v)
                        following.append(v)
                frontier = following
            near = near[:12]
            for a, b in itertools.combinations(near, 2):
                for kinds in itertools.product(('or', 'and'), repeat=2):
                    trial = dict(overlay)
                    for net, kind in zip((a, b), kinds):
                        trial.update({(cell, pin): (kind, group) for cell, pin in netlist.loads[net]})
                    old = forced_pins(netlist, trial, group)
                    fixed = not oracle.differing([first], values, 16)
                    after = oracle.differing(oracle.targets, values, 24) if fixed else None
                    restore_pins(netlist, old)
                    if fixed and len(after) < len(left):
                        return (trial, after, [(a, kinds[0]), (b, kinds[1])])
            return None

        rejected = set()
        old = forced_pins(netlist, overlay, group)
        all_misses = oracle.mismatches(oracle.targets, values, 24)
        restore_pins(netlist, old)
        while left:
            # the registers with the smallest cones first, where a pick's control is found before the data it steers
            probe = sorted(left, key=size_of)[:16]
            candidates = set()
            for cell, pin in probe:
                stack = [netlist.cells[cell][1][pin]]
                seen = set()
                while stack:
                    net = stack.pop()
                    if net in seen:
                        continue
                    seen.add(net)
                    found = netlist.driver.get(net)
                    if found is None or netlist.cells[found[0]][0].startswith(SEQUENTIAL):
                        continue
                    master, pins = netlist.cells[found[0]]
                    inputs = [(k, v) for k, v in pins.items() if k not in OUTPUT_PINS and v and not v.startswith("1'b")]
                    # a cell that takes the index is a leg of a read, and each of its inputs may take the gate
                    if not netlist.is_stage(master) and any(netlist.leaves(v, memo) & index_nets for k, v in inputs):
                        candidates |= {(found[0], k) for k, v in inputs if (found[0], k) not in overlay}
                    stack += [v for k, v in inputs]
            scored = []
            probe_misses = oracle.mismatches(probe, values, 16)
            # a gate on one pin; gates on whole nets come in pairs below
            moves = sorted(((cell, pin),) for cell, pin in candidates)
            for move in moves:
                for kind in ('or', 'and'):
                    if (move, kind) in rejected:
                        continue
                    old = forced_pins(netlist, {**overlay, **{load: (kind, group) for load in move}}, group)
                    oracle.rng.seed(7)
                    remaining = len(oracle.differing(probe, values, 16))
                    misses = oracle.misses
                    restore_pins(netlist, old)
                    if (remaining, misses) < (len(probe), probe_misses):
                        scored.append((remaining, misses, len(move), move, kind))
            accepted = False
            # a gate that mends whole registers comes first; one that only lowers the mismatches comes where none
            # does, as a mend that needs two gates shows
            for remaining, misses, _, move, kind in sorted(scored)[:8]:
                old = forced_pins(netlist, {**overlay, **{load: (kind, group) for load in move}}, group)
                misses = oracle.mismatches(oracle.targets, values, 24)
                after = oracle.differing(oracle.targets, values, 48)
                restore_pins(netlist, old)
                if len(after) <= len(left) and (len(after), misses) < (len(left), all_misses):
                    accepted = True
                    all_misses = misses
                    break
                rejected.add((move, kind))
            if not accepted:
                # two select nets at once, each gated for all its loads: the nets near the first register left
                pair = None
                ordered = sorted(left, key=size_of)
                for first in [ordered[-1], ordered[len(ordered) // 2], ordered[0]]:
                    pair = pair or pair_mend(first)
                if pair:
                    trial, after, nets = pair
                    for net, kind in nets:
                        for cell, pin in netlist.loads[net]:
                            if (cell, pin) not in overlay:
                                overlay[(cell, pin)] = (kind, group)
                                gates.setdefault((net, kind, name), None)
                                rewires.append((cell, pin, (net, kind, name)))
                        extra.append(f'net {net} ({kind})')
                    flags_needed.add(name)
                    print(f'eco-patch: {name} index: {len(left)} differ, nets {nets} gated, {len(after)} left', flush=True)
                    old = forced_pins(netlist, overlay, group)
                    all_misses = oracle.mismatches(oracle.targets, values, 24)
                    restore_pins(netlist, old)
                    left = after
                    continue
                if os.environ.get('ECO_PATCH_DEBUG'):
                    print(f'eco-patch: {name} index: {len(left)} registers still differ, written anyway', flush=True)
                    break
                fail(f'{name} index: {len(left)} registers still differ, such as {left[0][0]}, and no gated pin '
                     'in their cones lowers that count')
            print(f'eco-patch: {name} index: {len(left)} differ, {len(move)} pins from {move[0][0]}/{move[0][1]} '
                  f'gated ({kind}), {len(after)} left', flush=True)
            for cell, pin in move:
                overlay[(cell, pin)] = (kind, group)
                net = netlist.cells[cell][1][pin]
                gates.setdefault((net, kind, name), None)
                rewires.append((cell, pin, (net, kind, name)))
            flags_needed.add(name)
            extra.append(f'{move[0][0]}/{move[0][1]} and {len(move) - 1} more ({kind})')
            left = after
        old = forced_pins(netlist, overlay, group)
        check = oracle.differing(oracle.targets, values, 64)
        restore_pins(netlist, old)
        if check and os.environ.get('ECO_PATCH_DEBUG'):
            print(f'eco-patch: {name} index: {len(check)} registers differ after the patch, such as {check[0][0]}')
        elif check:
            fail(f'{name} index: {len(check)} registers differ from the reference after the patch, such as {check[0][0]}')
    report.append('pins mended against the reference: ' + (', '.join(extra) if extra else 'none'))

    # flags: the in-range flag is the OR of the inverted outputs of the index bits that are all high past the end,
    # and the out-of-range flag its inverse
    lines = ['# generated by scripts/eco_patch.py from the start netlist; do not edit',
             'set block [ord::get_db_block]', 'set db [ord::get_db]',
             'proc eco_cell {name master} {',
             '  set m [$::db findMaster $master]',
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
    count = 0

    def cell(master, inputs, output_name):
        nonlocal count
        count += 1
        name = f'eco_{count}'
        lines.append(f'set c [eco_cell {name} {master}]')
        lines.append(f'lappend eco_cells $c')
        for pin, net in inputs.items():
            lines.append(f'[$c findITerm {pin}] connect {net}')
        lines.append(f'set n [eco_net {output_name}]')
        lines.append(f'lappend eco_nets $n')
        lines.append(f'[$c findITerm Y] connect $n')
        return output_name

    flag_nets = {}
    for name, entry, index, size, width in sites():
        if name not in flags_needed:
            continue
        site = Site(netlist, name, entry, index, size, width)
        high = [j for j in range(len(index)) if all((v >> j) & 1 for v in site.out_of_range)]
        # a range past the end of this kind ends at the top of the index, so it is the bits that are all high there
        if any(all((v >> j) & 1 for j in high) != (v >= size) for v in range(2 ** len(index))):
            fail(f'{name}: the indexes past the end are not those whose bits {high} are all high')
        qn = [site.index[j][0] for j in high]
        base = index[0].split('[')[0].replace('.', '_')
        if base in flag_nets:
            flag_nets[name] = flag_nets[base]
            continue
        master = {2: 'OR2x2_ASAP7_75t_R', 4: 'OR4x1_ASAP7_75t_R'}[len(qn)]
        pins = dict(zip(['A', 'B', 'C', 'D'], [f'[old_net {{{n}}}]' for n in qn]))
        inside = cell(master, pins, f'eco_{base}_in_range')
        outside = cell('INVx1_ASAP7_75t_R', {'A': f'[$block findNet {inside}]'}, f'eco_{base}_past_end')
        flag_nets[base] = (inside, outside)
        flag_nets[name] = flag_nets[base]

    gated = {}
    for (net, kind, name) in sorted(gates):
        inside, outside = flag_nets[name]
        master = 'OR2x2_ASAP7_75t_R' if kind == 'or' else 'AND2x2_ASAP7_75t_R'
        flag = outside if kind == 'or' else inside
        gated[(net, kind, name)] = cell(master, {'A': f'[old_net {{{net}}}]', 'B': f'[$block findNet {flag}]'},
                                       f'eco_gated_{len(gated) + 1}')
    for leg, pin, key in rewires:
        lines.append(f'set t [pin_of {{{leg}}} {pin}]')
        lines.append('lappend eco_rewired [[$t getNet] getName]')
        lines.append(f'$t disconnect')
        lines.append(f'$t connect [$block findNet {gated[key]}]')
    for name, bit, net, kind in output_gates:
        inside, outside = flag_nets[name]
        master = 'OR2x2_ASAP7_75t_R' if kind == 'or' else 'AND2x2_ASAP7_75t_R'
        flag = outside if kind == 'or' else inside
        loads = list(netlist.loads.get(net, []))
        new = cell(master, {'A': f'[old_net {{{net}}}]', 'B': f'[$block findNet {flag}]'}, f'eco_read_{name}_{bit}')
        for leg, pin in loads:
            lines.append(f'set t [pin_of {{{leg}}} {pin}]')
            lines.append('lappend eco_rewired [[$t getNet] getName]')
            lines.append('$t disconnect')
            lines.append(f'$t connect [$block findNet {new}]')
    lines.append(f'puts "eco: patch of {count} cells, {len(rewires)} leg pins and {len(output_gates)} read outputs"')
    open(args.tcl, 'w').write('\n'.join(lines) + '\n')

    report.append(f'new cells {count}: flags {2 * len(set(v for v in flag_nets.values()))}, '
                  f'gated select nets {len(gated)}, gated read outputs {len(output_gates)}')
    report.append(f'leg pins moved to gated nets {len(rewires)}')
    open(args.report, 'w').write('\n'.join(report) + '\n')
    print('\n'.join(f'eco-patch: {line}' for line in report))


if __name__ == '__main__':
    main()
