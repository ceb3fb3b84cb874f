#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
# cells that drive nothing by design: taps, fill, decaps and ties that the layout leaves unused
ASIDE = ('TAPCELL', 'FILLER', 'DECAP', 'TIEHI', 'TIELO')


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith('\\') else name


def main():
    parser = argparse.ArgumentParser(description='count the cells of a netlist whose outputs drive nothing')
    parser.add_argument('--netlist', required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r'^module\s+\w+\s*\((.*?)\);', text, re.M | re.S)
    if not header:
        print(f'loadless-cells: FAIL, {args.netlist} has no module header')
        return 1
    body = text[header.end():]
    outputs = set()
    for width, names in re.findall(r'^\s*output\s+(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.split(','):
            name = unescape(name)
            if width:
                high, low = map(int, width[1:-1].split(':'))
                outputs.update(f'{name}[{i}]' for i in range(min(high, low), max(high, low) + 1))
            else:
                outputs.add(name)

    drivers = {}
    loads = {}
    spares = set()
    cells = 0
    for master, name, connections in re.findall(r'^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);', body, re.M | re.S):
        if master in ('input', 'output', 'wire', 'inout', 'module'):
            continue
        cells += 1
        if unescape(name).startswith('spare_'):
            spares.add(unescape(name))
        macro = master.startswith(('fakeram', 'fakeregfile'))
        for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', connections):
            nets = [unescape(n) for n in net.strip('{} \n').split(',') if n.strip()]
            output = pin in OUTPUT_PINS or (macro and pin == 'rd_out')
            for one in nets:
                if output:
                    drivers.setdefault((unescape(name), master), []).append(one)
                else:
                    loads[one] = loads.get(one, 0) + 1
    if not cells:
        print(f'loadless-cells: FAIL, {args.netlist} has no cells')
        return 1

    # Spare cells keep their outputs open until a metal-only change takes them, so they are known by name alone.
    loadless = []
    for (name, master), nets in sorted(drivers.items()):
        if master.startswith(ASIDE) or name in spares:
            continue
        if all(not loads.get(net) and net not in outputs for net in nets):
            loadless.append((name, master))
    print(f'loadless-cells: {len(spares)} spare cells exempted by name')
    for name, master in loadless[:20]:
        print(f'loadless-cells: {name} ({master}) drives nothing')
    if loadless:
        print(f'loadless-cells: FAIL, {len(loadless)} of {cells} cells drive nothing')
        return 1
    print(f'loadless-cells: PASS, every one of {cells} cells drives a load or a port')
    return 0


if __name__ == '__main__':
    sys.exit(main())
