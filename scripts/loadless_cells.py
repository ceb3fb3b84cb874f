#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
# cells that drive nothing by design: taps, fill, decaps and ties that the layout leaves unused
ASIDE = ('TAPCELL', 'FILLER', 'DECAP', 'TIEHI', 'TIELO')
SPARE_TIE = re.compile(r'spare_g\d+_low')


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
    used = set()
    cells = 0
    for master, name, connections in re.findall(r'^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);', body, re.M | re.S):
        if master in ('input', 'output', 'wire', 'inout', 'module'):
            continue
        cells += 1
        instance = unescape(name)
        macro = master.startswith(('fakeram', 'fakeregfile'))
        inputs = []
        for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', connections):
            nets = [unescape(n) for n in net.strip('{} \n').split(',') if n.strip()]
            output = pin in OUTPUT_PINS or (macro and pin == 'rd_out')
            for one in nets:
                if output:
                    drivers.setdefault((instance, master), []).append(one)
                else:
                    inputs.append(one)
                    loads[one] = loads.get(one, 0) + 1

        # The netlist leaves out an open output, so a used spare without one is entered with no net to drive.
        if instance.startswith('spare_'):
            if all(SPARE_TIE.fullmatch(net) for net in inputs):
                spares.add(instance)
            else:
                used.add(instance)
                drivers.setdefault((instance, master), [])
    if not cells:
        print(f'loadless-cells: FAIL, {args.netlist} has no cells')
        return 1

    # Spare cells keep their outputs open until a metal-only change takes them, so the unused ones are known by name
    # and by their inputs on a spare tie net.
    loadless = []
    for (name, master), nets in sorted(drivers.items()):
        if master.startswith(ASIDE) or name in spares:
            continue
        if all(not loads.get(net) and net not in outputs for net in nets):
            loadless.append((name, master))
    print(f'loadless-cells: {len(spares)} unused spare cells exempted by name, {len(used)} used ones checked too')
    for name, master in loadless[:20]:
        print(f'loadless-cells: {name} ({master}) drives nothing')
    if loadless:
        print(f'loadless-cells: FAIL, {len(loadless)} of {cells} cells drive nothing')
        return 1
    print(f'loadless-cells: PASS, every one of {cells} cells drives a load or a port')
    return 0


if __name__ == '__main__':
    sys.exit(main())
