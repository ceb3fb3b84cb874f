#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = r"([0-9.]+e[-+][0-9]+)"
ROW = re.compile(r"^(\w+)\s+" + r"\s+".join([NUMBER] * 4) + r"\s+([0-9.]+)%$")
HEADER = [
    re.compile(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total$"),
    re.compile(r"^Power\s+Power\s+Power\s+Power \(Watts\)$"),
]
RULE = re.compile(r"^-+$")
SHARES = re.compile(r"^([0-9.]+%\s*){3}$")
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
STANDARD_CELLS = [("Clock", "clock network"), ("Sequential", "registers"), ("Combinational", "logic")]


def fail(message):
    print(f"idle-ratio: FAIL, {message}")
    sys.exit(1)


def read_report(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    groups = {}
    header = 0
    for number, line in enumerate(lines, 1):
        if header < len(HEADER) and HEADER[header].match(line):
            header += 1
            continue
        if RULE.match(line) or SHARES.match(line):
            continue
        match = ROW.match(line)
        if not match or match.group(1) not in GROUPS:
            fail(f"{path} line {number} is not a power report line: {line}")
        if match.group(1) in groups:
            fail(f"{path} gives {match.group(1)} twice")
        internal, switching, leakage, total = (float(value) for value in match.groups()[1:5])
        if abs(internal + switching + leakage - total) > 1e-3 * total + 1e-9:
            fail(f"{path}: the {match.group(1)} parts do not add up to its total")
        groups[match.group(1)] = total
    if header < len(HEADER):
        fail(f"{path} has no power report header")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{path} has no {', '.join(missing)} power")
    parts = sum(groups[group] for group in GROUPS[:-1])
    if abs(parts - groups["Total"]) > 1e-3 * groups["Total"] + 1e-9:
        fail(f"{path}: the groups do not add up to the total")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sustained", required=True, help="power report of the sustained window")
    parser.add_argument("--idle", required=True, help="power report of the idle window")
    parser.add_argument("--limit", type=float, default=15.0, help="highest idle share of the sustained power, percent")
    args = parser.parse_args()

    sustained = read_report(args.sustained)
    idle = read_report(args.idle)
    sustained_cells = sum(sustained[group] for group, _ in STANDARD_CELLS)
    idle_cells = sum(idle[group] for group, _ in STANDARD_CELLS)
    if sustained_cells <= 0:
        fail(f"{args.sustained} gives no standard-cell power")

    print("idle-ratio: standard-cell power by group, mW")
    print(f"{'group':<20} {'sustained':>10} {'idle':>10}")
    for group, label in STANDARD_CELLS:
        print(f"{label:<20} {sustained[group] * 1e3:>10.3f} {idle[group] * 1e3:>10.3f}")
    print(f"{'standard cells':<20} {sustained_cells * 1e3:>10.3f} {idle_cells * 1e3:>10.3f}")
    print(f"{'macros, left out':<20} {sustained['Macro'] * 1e3:>10.3f} {idle['Macro'] * 1e3:>10.3f}")

    ratio = 100.0 * idle_cells / sustained_cells
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"idle-ratio: {verdict}, idle standard-cell power {ratio:.1f}% of the sustained, limit {args.limit:.0f}%")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
