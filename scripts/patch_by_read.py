#!/usr/bin/env python3
import argparse
import json
import re
import sys

OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK'}
SITE_REGISTERS = {
    'in_rd': re.compile(r'^u_ingress\.in_rd\[\d+\]'),
    'own_rd': re.compile(r'^u_ingress\.own_rd\[\d+\]'),
    'queue_rd': re.compile(r'^u_tracker\.queue_rd\[\d+\]'),
    'head_idx': re.compile(r'^u_tracker\.head_idx_q\[\d+\]'),
}


def fail(message):
    sys.exit(f'patch-by-read: {message}')


def read_netlist(path):
    """cell name -> {pin: net} of a flat netlist in the layout's form"""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', body))
        cells[name.lstrip('\\')] = {p: n.strip().lstrip('\\') for p, n in pins.items()}
    if not cells:
        fail(f'{path}: no cell read')
    return cells


def read_patch(path):
    """new cells (name -> master, {pin: net}) and rewires (cell, pin, net) of a patch script"""
    cells, rewires = {}, []
    current, target = None, None
    for line in open(path):
        line = line.strip()
        if m := re.match(r'set c \[eco_cell (\S+) (\S+)\]$', line):
            current = m.group(1)
            cells[current] = (m.group(2), {})
        elif m := re.match(r'\[\$c findITerm (\w+)\] connect \[old_net \{(\S+)\}\]$', line):
            cells[current][1][m.group(1)] = m.group(2)
        elif m := re.match(r'set t \[pin_of \{(\S+)\} (\w+)\]$', line):
            target = (m.group(1), m.group(2))
        elif m := re.match(r'\$t connect \[old_net \{(\S+)\}\]$', line):
            if target is None:
                fail(f'{path}: a connect without its pin: {line}')
            rewires.append((target[0], target[1], m.group(1)))
            target = None
    if not cells:
        fail(f'{path}: no new cell read')
    return cells, rewires


def main():
    parser = argparse.ArgumentParser(description='the cells of an ECO patch, counted by the table read they gate')
    parser.add_argument('--netlist', required=True, help="the start's final netlist")
    parser.add_argument('--patch', required=True, help='the patch script (patch.tcl)')
    parser.add_argument('--map', required=True, help="the patch script's map (map.json)")
    parser.add_argument('--label', required=True)
    args = parser.parse_args()

    start = read_netlist(args.netlist)
    new, rewires = read_patch(args.patch)
    gated = json.load(open(args.map))['gated']

    # the index registers' output nets, by site
    site_of_net = {}
    for name, pins in start.items():
        for site, pattern in SITE_REGISTERS.items():
            if pattern.match(name):
                for pin in ('Q', 'QN'):
                    if pin in pins:
                        site_of_net[pins[pin]] = site
    if set(site_of_net.values()) != set(SITE_REGISTERS):
        fail(f'index registers not found for every site: {sorted(set(site_of_net.values()))}')

    driver = {}
    for name, (master, pins) in new.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    start_driver = {}
    for name, pins in start.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                start_driver[net] = name

    # flags and index-bit cells: new cells whose inputs all come from one site's index or from such cells
    source_site = {}
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in new.items():
            if name in source_site:
                continue
            inputs = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
            sites = {site_of_net.get(net) or source_site.get(driver.get(net)) for net in inputs}
            if inputs and len(sites) == 1 and None not in sites:
                source_site[name] = sites.pop()
                changed = True

    # read gates: at a read's output (the entry names the gate's output net, or the patch drives the read's loads
    # from a gate on the read net), or at the legs of the read cell (rewires of the read cell's pins)
    counts = {site: {'reads': 0, 'output': 0, 'legs': 0, 'gates': set(), 'sources': 0} for site in SITE_REGISTERS}
    read_cells = {}
    for net, entry in gated.items():
        if entry[0] == 'legs':
            where, site = 'legs', entry[2]
            if net not in start_driver:
                fail(f'gated read {net} has no driver in the start')
            read_cells[start_driver[net]] = site
        elif entry[0] == 'output':
            where, site = 'output', entry[2]
            gate = driver.get(entry[1])
            if gate is None:
                fail(f'output gate of {net} not in the patch')
            counts[site]['gates'].add(gate)
        else:
            where, site = 'output', entry[1]
            gate = driver.get(entry[0])
            if gate is None:
                fail(f'gate of {net} not in the patch')
            counts[site]['gates'].add(gate)
        if site not in counts:
            fail(f'gated read {net}: unknown site {site}')
        counts[site]['reads'] += 1
        counts[site][where] += 1
    for cell, pin, net in rewires:
        if cell in read_cells and net in driver and driver[net] not in source_site:
            counts[read_cells[cell]]['gates'].add(driver[net])

    gates = set().union(*(c['gates'] for c in counts.values()))
    # of the cells on an index alone, those that feed a read gate, directly or through each other, are its flags
    # and bit buffers; the rest are buffers and copies that read the index
    feeding = set()
    todo = [net for g in gates for pin, net in new[g][1].items() if pin not in OUTPUT_PINS]
    while todo:
        cell = driver.get(todo.pop())
        if cell in source_site and cell not in feeding:
            feeding.add(cell)
            todo.extend(net for pin, net in new[cell][1].items() if pin not in OUTPUT_PINS)
    for name in feeding:
        counts[source_site[name]]['sources'] += 1
    if len(gates) != sum(len(c['gates']) for c in counts.values()):
        fail('a gate counted for two sites')
    print(f'patch-by-read: {args.label}: {len(new)} new cells')
    print('site\treads gated\tat output\tat legs\tgate cells\tflag and bit cells')
    for site, c in counts.items():
        print(f"{site}\t{c['reads']}\t{c['output']}\t{c['legs']}\t{len(c['gates'])}\t{c['sources']}")
    others = len(new) - len(gates) - len(feeding)
    print(f'not by read (copies, clones, buffers)\t\t\t\t{others}')
    if not gates:
        fail('no read gate found')


if __name__ == '__main__':
    main()
