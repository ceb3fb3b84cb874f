#!/usr/bin/env python3
import argparse
import sys


def read_slacks(path, mode):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[1] != mode:
                continue
            if len(fields) < 7:
                raise SystemExit(f'worst-endpoints: {path}: slack line not understood: {line.strip()}')
            endpoint, start = fields[5], fields[6]
            value = float(fields[4])
            if endpoint not in slacks or value < slacks[endpoint][0]:
                slacks[endpoint] = (value, start)
    if not slacks:
        raise SystemExit(f'worst-endpoints: {path} has no {mode} slack lines')
    return slacks


def main():
    parser = argparse.ArgumentParser(description='the worst endpoints of several timing tables side by side, as a '
                                                 'reStructuredText table')
    parser.add_argument('tables', nargs='+', help='LABEL=sta.tsv of a sign-off run, one for each layout')
    parser.add_argument('--count', type=int, default=10)
    parser.add_argument('--mode', default='max')
    args = parser.parse_args()

    labels = []
    runs = []
    for item in args.tables:
        label, _, path = item.partition('=')
        if not path:
            raise SystemExit(f'worst-endpoints: {item} is not LABEL=PATH')
        labels.append(label)
        runs.append(read_slacks(path, args.mode))
    chosen = []
    for slacks in runs:
        for endpoint in sorted(slacks, key=lambda e: slacks[e][0])[:args.count]:
            if endpoint not in chosen:
                chosen.append(endpoint)
    chosen.sort(key=lambda e: runs[-1].get(e, (float('inf'),))[0])
    print('.. list-table::')
    print('   :header-rows: 1\n')
    print('   * - Endpoint')
    print(f'     - Startpoint ({labels[-1]})')
    for label in labels:
        print(f'     - {label} (ps)')
    for endpoint in chosen:
        start = runs[-1].get(endpoint, (0, ''))[1]
        print(f'   * - ``{endpoint.split("/")[0]}``')
        print(f'     - ``{start.split("/")[0]}``')
        for slacks in runs:
            value = slacks.get(endpoint)
            print(f'     - {value[0] * 1000:+.1f}' if value else '     - not timed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
