#!/usr/bin/env python3
"""Compares two timing models of the block port by port (doc/integration.rst, Release 1.2): for each pin, the
largest change of any value in its tables, in the model's time unit.

Usage: compare_models.py OLD.lib NEW.lib
"""
import re
import sys


def pins(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        start = match.end()
        depth = 1
        end = start
        while depth and end < len(text):
            depth += {'{': 1, '}': -1}.get(text[end], 0)
            end += 1
        numbers = [float(x) for values in re.findall(r'values\s*\(([^)]*)\)', text[start:end])
                   for x in re.findall(r'-?\d+\.?\d*(?:e-?\d+)?', values)]
        found[match.group(1)] = numbers
    if not found:
        print(f'compare-models: {path}: no pins read')
        sys.exit(1)
    return found


def main():
    old, new = pins(sys.argv[1]), pins(sys.argv[2])
    if set(old) != set(new):
        print(f'compare-models: the pins differ: {sorted(set(old) ^ set(new))[:5]}')
        sys.exit(1)
    changes = []
    reshaped = []
    for pin in sorted(new):
        if len(old[pin]) != len(new[pin]):
            reshaped.append(pin)
            continue
        changes.append((max([abs(a - b) for a, b in zip(old[pin], new[pin])] or [0.0]), pin))
    changes.sort(reverse=True)
    print(f'compare-models: {len(new)} pins, {len(reshaped)} with tables of another size: {" ".join(reshaped)}')
    for limit in (0.5, 1, 2, 5):
        print(f'compare-models: pins changed by more than {limit}: {sum(1 for c, _ in changes if c > limit)}')
    print('compare-models: largest: ' + ', '.join(f'{pin} {change:.1f}' for change, pin in changes[:8]))


if __name__ == '__main__':
    main()
