#!/usr/bin/env python3
"""Applies a spare-gate patch to a gate-level Verilog netlist: the same start nets, cuts and gates as on the
layout, with each gate as a new cell of its kind and its unused inputs tied low. Release 2.1 applies it to release
2.0's synthesized netlist, which gives the netlist that the layout's patch is proved against."""
import argparse
import re
import sys

from spare_patch import read_patch

LIBRARY = '_ASAP7_75t_R'
INSTANCE = re.compile(r'^  (\S+) (\\\S+ |\S+)\s*\($')
PIN = re.compile(r'^    \.(\w+)\((.*?)\)(,?)$')
INPUTS = {'INVx2': 'A', 'BUFx4': 'A', 'NAND2x1': 'A B', 'NOR2x1': 'A B', 'AOI22x1': 'A1 A2 B1 B2',
          'OAI22x1': 'A1 A2 B1 B2', 'AO22x1': 'A1 A2 B1 B2', 'XOR2x1': 'A B'}


def fail(message):
    print(f'netlist-patch: {message}', file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    lines = open(args.netlist).read().split('\n')
    nets, cuts, gates = read_patch(args.patch)

    # each instance's pins and the line that holds each
    where = {}
    instance = None
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match:
            instance = match.group(2).strip().lstrip('\\')
            continue
        match = PIN.match(line)
        if match and instance:
            where[(instance, match.group(1))] = (number, match.group(2))
        if line.strip() == ');':
            instance = None

    start = {}
    for name, pin in nets.items():
        if pin not in where:
            fail(f'net {name}: {pin[0]}/{pin[1]} is not in {args.netlist}')
        start[name] = where[pin][1]
    new_nets = [f'revision_{name}' for name in cuts]
    for name, pin in cuts.items():
        if pin not in where:
            fail(f'cut {name}: {pin[0]}/{pin[1]} is not in {args.netlist}')
        number, old = where[pin]
        start[name + '.start'] = old
        start[name] = f'revision_{name}'
        lines[number] = PIN.sub(lambda match: f'    .{match.group(1)}(revision_{name}){match.group(3)}', lines[number])
    for name, kind, pins in gates:
        if kind not in INPUTS:
            fail(f'gate {name}: {kind} is not a spare kind')
        output = pins.get('Y')
        if output and output not in start:
            start[output] = f'revision_{output}'
            new_nets.append(f'revision_{output}')

    cells = []
    for name, kind, pins in gates:
        connections = []
        for pin in INPUTS[kind].split() + ['Y']:
            net = pins.get(pin)
            if net is None:
                connections.append(f'    .{pin}(1\'b0)' if pin != 'Y' else f'    .{pin}()')
            elif net not in start:
                fail(f'gate {name}: {pin}={net} is neither a start net nor a net of the patch')
            else:
                connections.append(f'    .{pin}({start[net]})')
        cells.append(f'  {kind}{LIBRARY} {name}_gate (\n' + ',\n'.join(connections) + '\n  );')

    end = max(number for number, line in enumerate(lines) if line.strip() == 'endmodule')
    first_cell = min(number for number, line in enumerate(lines) if INSTANCE.match(line))
    lines[end:end] = cells
    lines[first_cell:first_cell] = [f'  wire {net};' for net in sorted(set(new_nets))]
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines))
    print(f'netlist-patch: {len(cuts)} pins cut and {len(gates)} gates added to {args.netlist}, written to {args.out}')


if __name__ == '__main__':
    main()
