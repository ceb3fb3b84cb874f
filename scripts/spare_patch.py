#!/usr/bin/env python3
"""Maps a gate patch onto spare cells of a routed DEF and writes it as database edits.

The patch file names start nets by a pin on each, cuts start pins onto new nets and lists gates by spare kind. Each
gate takes an unused spare of its kind; of the nearest candidates to its start nets, the set whose touched nets have
the least total half-perimeter is taken. The Tcl output makes the connections, and the report lists each spare with
its place and distance to the other cells on its nets."""
import argparse
import itertools
import math
import re
import sys

import def_nets

SPARE = re.compile(r'spare_g(\d+)_([a-z0-9]+)$')
CANDIDATES = 5


def fail(message):
    print(f'spare-patch: {message}', file=sys.stderr)
    sys.exit(1)


def read_patch(path):
    nets, cuts, gates = {}, {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split('#', 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if words[0] in ('net', 'cut') and len(words) == 3 and '/' in words[2]:
                instance, pin = words[2].rsplit('/', 1)
                (nets if words[0] == 'net' else cuts)[words[1]] = (instance, pin)
            elif words[0] == 'gate' and len(words) >= 4:
                pins = {}
                for item in words[3:]:
                    if '=' not in item:
                        fail(f'{path}:{number}: {item} is not PIN=NET')
                    pin, net = item.split('=', 1)
                    pins[pin] = net
                gates.append((words[1], words[2], pins))
            else:
                fail(f'{path}:{number}: cannot read "{line}"')
    return nets, cuts, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--touched', required=True)
    args = parser.parse_args()

    design = def_nets.Def(args.def_path)
    units = design.units
    net_of = {}
    for name, net in design.nets.items():
        for instance, pin in net.pins:
            net_of[(instance, pin)] = name
    nets, cuts, gates = read_patch(args.patch)

    # start nets and cuts
    start = {}
    for name, (instance, pin) in nets.items():
        if (instance, pin) not in net_of:
            fail(f'net {name}: {instance}/{pin} is on no net of the start')
        start[name] = net_of[(instance, pin)]
    for name, (instance, pin) in cuts.items():
        if (instance, pin) not in net_of:
            fail(f'cut {name}: {instance}/{pin} is on no net of the start')
        start[name + '.start'] = net_of[(instance, pin)]
    new_nets = set(cuts) | {net for _, _, pins in gates for pin, net in pins.items() if pin == 'Y'}
    for name, kind, pins in gates:
        for pin, net in pins.items():
            if net not in start and net not in new_nets:
                fail(f'gate {name}: {pin}={net} is neither a start net nor a net of the patch')

    # unused spares by kind
    pins_of = {}
    for (cell, pin), net in net_of.items():
        pins_of.setdefault(cell, {})[pin] = net
    spares = {}
    for instance, (master, x, y, _) in design.cells.items():
        match = SPARE.match(instance)
        if not match or match.group(2) == 'tie':
            continue
        tie = f'spare_g{match.group(1)}_low'
        if all(net == tie for net in pins_of.get(instance, {}).values()):
            spares.setdefault(master.split('_ASAP7')[0], []).append(instance)

    def centre(instance):
        master, x, y, _ = design.cells[instance]
        return x, y

    # each gate's anchor is the middle of the start cells on its start nets
    def start_points(net):
        if net in start:
            return [centre(cell) for cell, _ in design.nets[start[net]].pins if cell in design.cells]
        if net in cuts:
            return [centre(cuts[net][0])]
        return []

    # a gate on patch nets alone takes the middle of the gates that it shares them with
    anchors = {}
    for name, kind, pins in gates:
        points = [point for net in pins.values() for point in start_points(net)]
        if points:
            anchors[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    while len(anchors) < len(gates):
        found = False
        for name, kind, pins in gates:
            if name in anchors:
                continue
            points = [anchors[other] for other, _, other_pins in gates if other in anchors
                      and set(other_pins.values()) & set(pins.values())]
            if points:
                anchors[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                found = True
        if not found:
            fail('some gates reach no start net: ' + ' '.join(name for name, _, _ in gates if name not in anchors))
    candidates = []
    for name, kind, pins in gates:
        anchor = anchors[name]
        pool = spares.get(kind, [])
        if not pool:
            fail(f'gate {name}: no unused spare {kind}')
        pool = sorted(pool, key=lambda spare: math.dist(centre(spare), anchor))[:CANDIDATES]
        candidates.append(pool)

    # pins of every touched net for a choice of spares
    def touched_pins(choice):
        pins = {}
        for name in start.values():
            pins.setdefault(name, [centre(cell) for cell, _ in design.nets[name].pins if cell in design.cells])
        for name, (instance, _) in cuts.items():
            pins.setdefault(name, []).append(centre(instance))
        for (name, kind, gate_pins), spare in zip(gates, choice):
            for pin, net in gate_pins.items():
                pins.setdefault(start.get(net, net), []).append(centre(spare))
        return pins

    def length(choice):
        total = 0
        for points in touched_pins(choice).values():
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            total += max(xs) - min(xs) + max(ys) - min(ys)
        return total

    best = None
    for choice in itertools.product(*candidates):
        if len(set(choice)) != len(choice):
            continue
        total = length(choice)
        if best is None or total < best[0]:
            best = (total, choice)
    if best is None:
        fail('no choice of distinct spares')
    total, choice = best

    # the edits
    lines = ['set block [ord::get_db_block]']
    lines.append('proc patch_net {name} {')
    lines.append('  set net [$::block findNet $name]')
    lines.append('  if {$net eq "NULL"} {')
    lines.append('    set net [odb::dbNet_create $::block $name]')
    lines.append('    $net setSigType SIGNAL')
    lines.append('  }')
    lines.append('  return $net')
    lines.append('}')
    lines.append('proc patch_pin {instance pin net} {')
    lines.append('  set inst [$::block findInst $instance]')
    lines.append('  if {$inst eq "NULL"} { error "spare patch: no instance $instance" }')
    lines.append('  set term [$inst findITerm $pin]')
    lines.append('  if {$term eq "NULL"} { error "spare patch: no pin $instance/$pin" }')
    lines.append('  set kept [$inst isDoNotTouch]')
    lines.append('  $inst setDoNotTouch 0')
    lines.append('  set old [$term getNet]')
    lines.append('  set old_kept [expr {$old ne "NULL" && [$old isDoNotTouch]}]')
    lines.append('  if {$old_kept} { $old setDoNotTouch 0 }')
    lines.append('  $term disconnect')
    lines.append('  $term connect [patch_net $net]')
    lines.append('  if {$old_kept} { $old setDoNotTouch 1 }')
    lines.append('  $inst setDoNotTouch $kept')
    lines.append('}')
    net_name = {net: f'revision_{net}' for net in new_nets}
    for name, (instance, pin) in cuts.items():
        lines.append(f'patch_pin {{{instance}}} {pin} {net_name[name]}')
    for (name, kind, pins), spare in zip(gates, choice):
        for pin, net in pins.items():
            lines.append(f'patch_pin {spare} {pin} {{{start.get(net, net_name.get(net))}}}')
    with open(args.tcl, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    # touched nets: start nets that gain or lose pins, the used groups' ties and the new nets
    touched = set(start.values()) | set(net_name.values())
    for spare in choice:
        touched.add(re.sub(r'_[a-z0-9]+$', '_low', spare))
    with open(args.touched, 'w') as handle:
        handle.write('\n'.join(sorted(touched)) + '\n')

    # report
    final_pins = touched_pins(choice)
    with open(args.report, 'w') as handle:
        handle.write(f'# spares of the patch {args.patch} on {args.def_path}\n')
        handle.write('gate\tspare\tkind\tx_um\ty_um\tfarthest_um\tmean_um\n')
        for (name, kind, pins), spare in zip(gates, choice):
            x, y = centre(spare)
            others = []
            for pin, net in pins.items():
                real = start.get(net, net)
                for point in final_pins[real]:
                    if point != (x, y):
                        others.append(math.dist(point, (x, y)) / units)
            handle.write(f'{name}\t{spare}\t{kind}\t{x / units:.3f}\t{y / units:.3f}\t{max(others):.1f}\t'
                         f'{sum(others) / len(others):.1f}\n')
        handle.write(f'# total half-perimeter of the touched nets {total / units:.1f} um\n')
        handle.write('# start nets\n')
        for name in sorted(start):
            net = design.nets[start[name]]
            handle.write(f'{name}\t{start[name]}\t{len(net.pins)} pins\t{",".join(net.layers())}\n')
    print(open(args.report).read(), end='')


if __name__ == '__main__':
    main()
