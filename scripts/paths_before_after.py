#!/usr/bin/env python3
"""The ten worst setup paths at SS before and after the functional ECO, with the touched nets on each
(runs/release_1.2.rst). A net is touched where its pins in the final netlist differ from the start netlist's.

Usage: paths_before_after.py --before START.rpt --after FINAL.rpt --start-netlist START.v --final-netlist FINAL.v
Each report comes from scripts/worst_setup.tcl on its layout. Writes an RST table to stdout.
"""
import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f'paths-before-after: {message}')
    sys.exit(1)


def net_pins(path):
    text = open(path).read()
    pins = defaultdict(set)
    cells = set()
    for match in re.finditer(r'^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);', text, re.M | re.S):
        master, name, connections = match.groups()
        if master in ('input', 'output', 'wire', 'module'):
            continue
        name = name.lstrip('\\')
        cells.add(name)
        for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', connections):
            for part in net.strip('{} \n').split(','):
                part = part.strip().lstrip('\\').strip()
                if part:
                    pins[part].add(f'{name}/{pin}')
    if not pins:
        fail(f'{path}: no nets read')
    return pins, cells


def read_paths(path):
    """startpoint, endpoint, slack and data path nets of each path of an OpenSTA report with the net field"""
    paths = []
    current = None
    for line in open(path):
        words = line.split()
        if line.startswith('Startpoint:'):
            current = {'start': words[1], 'nets': []}
        elif line.startswith('Endpoint:') and current is not None:
            current['end'] = words[1]
        elif current is not None and words[-1:] == ['(net)']:
            current['nets'].append(words[-2])
        elif current is not None and line.strip().endswith(('slack (MET)', 'slack (VIOLATED)')):
            current['slack'] = float(words[0])
            paths.append(current)
            current = None
    if not paths:
        fail(f'{path}: no paths')
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--start-netlist', required=True)
    parser.add_argument('--final-netlist', required=True)
    parser.add_argument('--count', type=int, default=10)
    args = parser.parse_args()
    (start, start_cells), (final, final_cells) = net_pins(args.start_netlist), net_pins(args.final_netlist)
    touched = {n for n in final if start.get(n) != final[n]}
    new_cells = final_cells - start_cells
    before = read_paths(args.before)
    after = read_paths(args.after)
    by_end_before = {p['end']: p for p in before}
    by_end_after = {p['end']: p for p in after}
    rows = []
    for p in before[:args.count]:
        rows.append(p['end'])
    for p in after[:args.count]:
        if p['end'] not in rows:
            rows.append(p['end'])
    print('.. list-table::\n   :header-rows: 1\n')
    print('   * - Startpoint (after, or before where not among the after list)\n     - Endpoint\n'
          '     - Slack 1.1 (ps)\n     - Slack 1.2 (ps)\n     - Touched nets on the 1.2 path\n'
          '     - Of them on a new cell')
    for end in rows:
        b, a = by_end_before.get(end), by_end_after.get(end)
        p = a or b
        nets = [n for n in (a['nets'] if a else []) if n in touched]
        new = [n for n in nets if any(pin.split('/')[0] in new_cells for pin in final[n])]
        print(f"   * - ``{p['start'].split('$')[0]}``\n     - ``{end.split('$')[0]}``")
        print(f"     - {b['slack']:+.1f}" if b else '     - not among the listed')
        print(f"     - {a['slack']:+.1f}" if a else '     - not among the listed')
        print(f"     - {len(nets)}" if a else '     - ')
        print(f"     - {len(new)}" if a else '     - ')
    print(f'\n{len(touched)} nets touched in all; the lists hold the {len(before)} and {len(after)} worst '
          f'endpoints of each layout.')


if __name__ == '__main__':
    main()
