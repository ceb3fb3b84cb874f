#!/usr/bin/env python3
"""Lists the nets that a metal-only change rerouted, with their pins and the layers of their wires and vias in the
start and in the final layout, and the masks that those layers make up."""
import argparse
import sys

import def_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--touched', required=True)
    args = parser.parse_args()
    start = def_nets.Def(args.start)
    final = def_nets.Def(args.final)
    touched = open(args.touched).read().split()
    if not touched:
        sys.exit('metal-nets: no touched nets listed')
    masks = set()
    rows = []
    for name in touched:
        if name not in final.nets:
            sys.exit(f'metal-nets: {name} is not in {args.final}')
        after = final.nets[name]
        before = start.nets.get(name)
        if not after.routed:
            sys.exit(f'metal-nets: {name} has no wires in {args.final}')
        layers_before = before.layers() if before else []
        masks.update(layers_before)
        masks.update(after.layers())
        rows.append((name, len(before.pins) if before else 0, len(after.pins),
                     ','.join(layers_before) or 'new', ','.join(after.layers())))
    print('net\tpins_before\tpins_after\tlayers_before\tlayers_after')
    for row in rows:
        print('\t'.join(str(item) for item in row))
    ordered = sorted(masks, key=def_nets.layer_order)
    print(f'# {len(rows)} nets rerouted; their wires and vias lie on {len(ordered)} masks: {" ".join(ordered)}')


if __name__ == '__main__':
    main()
