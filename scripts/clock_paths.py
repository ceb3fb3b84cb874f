#!/usr/bin/env python3
import argparse
import re
import sys

EDGE = re.compile(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)\s*$')
POINT = re.compile(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$')
CREDIT = re.compile(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism\s*$')
SLACK = re.compile(r'^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$')

# the report gives one decimal, so three rounded figures can differ by this much
ROUNDING_PS = 0.2


def fail(message):
    sys.exit(f'clock-paths: {message}')


def blocks(path):
    block = None
    for line in open(path):
        if line.startswith('Startpoint:'):
            block = [line]
        elif block is not None:
            block.append(line)
            if SLACK.match(line):
                yield block
                block = None
    if block is not None:
        fail(f'{path}: the last path has no slack')


def clock_path(points, instance, label):
    """pins and arrivals from the clock edge up to the instance's clock pin"""
    edge = None
    pins = []
    for line in points:
        if (match := EDGE.match(line)):
            edge = float(match.group(2))
        elif edge is not None and (match := POINT.match(line)):
            pin, cell = match.group(3), match.group(4)
            pins.append((pin, cell, float(match.group(2)) - edge))
            if pin.startswith(instance + '/'):
                return pins
    fail(f'{label}: no clock path to {instance} could be read')


def parse(block, label):
    start = block[0].split()[1]
    end = next((line.split()[1] for line in block if line.startswith('Endpoint:')), None)
    if end is None:
        fail(f'{label}: a path without an endpoint')
    label = f'{label}, {start} to {end}'
    arrival = next((index for index, line in enumerate(block) if 'data arrival time' in line), None)
    credits = [float(match.group(1)) for line in block if (match := CREDIT.match(line))]
    if arrival is None or len(credits) != 1:
        fail(f'{label}: no data arrival time or reconvergence credit')
    launch = clock_path(block[:arrival], start, f'{label} launch')
    capture = clock_path(block[arrival + 1:], end, f'{label} capture')

    shared = 0
    while shared < min(len(launch), len(capture)) and launch[shared][0] == capture[shared][0]:
        shared += 1
    if not shared:
        fail(f'{label}: the clock paths have no common point')
    common = launch[shared - 1]
    credit = common[2] - capture[shared - 1][2]
    if abs(credit - credits[0]) > ROUNDING_PS:
        fail(f'{label}: a credit of {credit:.1f} ps at {common[0]} but {credits[0]:.1f} ps in the report')
    return {
        'start': start,
        'end': end,
        'slack': float(SLACK.match(block[-1]).group(1)),
        'launch': launch[-1][2],
        'capture': capture[-1][2],
        'common': common[0],
        'common_arrival': common[2],
        'credit': credits[0],
        'gates': [len([pin for pin in side if pin[1].startswith('ICG')]) for side in (launch, capture)],
    }


def read(path):
    paths = {}
    for number, block in enumerate(blocks(path), start=1):
        found = parse(block, f'{path} path {number}')
        key = found['start'], found['end']
        if key in paths:
            fail(f'{path}: {key[0]} to {key[1]} is reported twice')
        paths[key] = found
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('derated', help='report of scripts/clock_paths.tcl')
    parser.add_argument('plain', help='the same paths without derate')
    parser.add_argument('--count', type=int, default=10)
    parser.add_argument('--label')
    parser.add_argument('--csv', action='store_true', help='tab-separated rows instead of an RST table')
    arguments = parser.parse_args()

    try:
        derated = read(arguments.derated)
        plain = read(arguments.plain)
    except OSError as error:
        fail(error)
    for key in derated.keys() ^ plain.keys():
        fail(f'{key[0]} to {key[1]} is in only one of {arguments.derated} and {arguments.plain}')
    if len(derated) < arguments.count:
        fail(f'{len(derated)} paths found, {arguments.count} asked for')

    header = ['Startpoint', 'Endpoint', 'Slack (ps)', 'Launch clock (ps)', 'Capture clock (ps)', 'Common point',
              'Common arrival (ps)', 'Skew (ps)', 'Reconvergence credit (ps)', 'Skew without derate (ps)',
              'Clock gates on launch / capture path']
    rows = []
    for key, path in list(derated.items())[:arguments.count]:
        other = plain[key]
        rows.append([
            path['start'].split('$')[0],
            path['end'].split('$')[0],
            f"{path['slack']:+.1f}",
            f"{path['launch']:.1f}",
            f"{path['capture']:.1f}",
            path['common'],
            f"{path['common_arrival']:.1f}",
            f"{path['launch'] - path['capture']:+.1f}",
            f"{path['credit']:.1f}",
            f"{other['launch'] - other['capture']:+.1f}",
            f"{path['gates'][0]} / {path['gates'][1]}",
        ])
    if arguments.label is not None:
        header.insert(0, 'Layout')
        for row in rows:
            row.insert(0, arguments.label)

    if arguments.csv:
        for row in [header] + rows:
            print('\t'.join(row))
        return
    print('.. list-table::\n   :header-rows: 1\n')
    names = [header.index(title) for title in ('Startpoint', 'Endpoint', 'Common point')]
    for row in [header] + [[f'``{text}``' if index in names else text for index, text in enumerate(row)]
                           for row in rows]:
        print('\n'.join(f"   {'*' if index == 0 else ' '} - {text}" for index, text in enumerate(row)))


if __name__ == '__main__':
    main()
