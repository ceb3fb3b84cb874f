#!/usr/bin/env python3
import argparse
import re
import sys

# limits of the specification, in cycles
LIMITS = {
    "lookup_latency_cycles": 6,
    "lookup_pipeline_cycles": 6,
    "staging_read_latency_cycles": 5,
}
REPORTED = ["lookup_latency_loaded_cycles"]
FIGURE = re.compile(r"^FIGURE (\S+) (-?\d+)$")


def read_log(path):
    figures = {}
    faults = []
    passed = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                passed = True
            if not line.startswith("FIGURE"):
                continue
            match = FIGURE.match(line)
            if not match:
                faults.append(f"{path}:{number}: FIGURE line not understood: {line!r}")
            elif match.group(1) in figures:
                faults.append(f"{path}:{number}: {match.group(1)} given twice")
            else:
                figures[match.group(1)] = int(match.group(2))
    if not passed:
        faults.append(f"{path}: the run did not end with BENCH PASS")
    return figures, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="simulator output of runs with the latency monitor bound in")
    args = parser.parse_args()

    names = list(LIMITS) + REPORTED
    rows = []
    faults = []
    for path in args.logs:
        try:
            figures, read_faults = read_log(path)
        except OSError as error:
            faults.append(f"{path}: {error.strerror}")
            continue
        faults += read_faults
        rows.append((path, figures))
        for name in names:
            if name not in figures:
                faults.append(f"{path}: {name} missing")
            elif name in LIMITS and figures[name] > LIMITS[name]:
                faults.append(f"{path}: {name} {figures[name]} over the limit of {LIMITS[name]}")

    width = max([len(path) for path, _ in rows] + [3])
    print(f"{'run':{width}s}  " + "  ".join(names))
    for path, figures in rows:
        cells = [f"{str(figures.get(name, '-')):>{len(name)}s}" for name in names]
        print(f"{path:{width}s}  " + "  ".join(cells))
    print(f"{'limit':{width}s}  " + "  ".join(f"{str(LIMITS.get(name, '-')):>{len(name)}s}" for name in names))

    for fault in faults:
        print(f"latency: {fault}")
    print("latency:", "FAIL" if faults else "pass")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
