#!/usr/bin/env python3
import argparse
import re
import sys

MACROS = [f"u_lookup.g_bank[{bank}].u_bank.g_macro[{macro}]" for bank in range(4) for macro in range(2)]
WINDOWS = ["sustained", "idle"]
PINS = re.compile(r"^gating: macros (\d+) \((\d+) clock pins\), accesses (\d+), clock edges (\d+), "
                  r"gated-off cycles (\d+), unknown cycles (\d+)$")
GATES = re.compile(r"^gating: gates checked (\d+) of (\d+) \((\d+) under the root, (\d+) enabled in the run\), "
                   r"enabled gate cycles (\d+)$")
PARENTS = re.compile(r"^gating: parent gates (\d+) \((\d+) child gates\), clock edges (\d+), "
                     r"edges with unknown child enables (\d+)$")
SUMMARY = re.compile(r"^gating: summary, (\d+) cycles, (\d+) misses$")
FIGURE = re.compile(r"^FIGURE (\S+) (-?\d+)$")
TRACE = re.compile(r"^(\d+\.\d+) ([0-9a-f]{2})$")


def read_log(path):
    run = {}
    figures = {}
    faults = []
    passed = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                passed = True
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = int(match.group(2))
            if not line.startswith("gating:"):
                continue
            if line.startswith("gating: miss"):
                faults.append(f"{path}:{number}: {line[len('gating: '):]}")
                continue
            for key, pattern in (("pins", PINS), ("gates", GATES), ("parents", PARENTS), ("summary", SUMMARY)):
                match = pattern.match(line)
                if match:
                    if key in run:
                        faults.append(f"{path}:{number}: {key} line given twice")
                    run[key] = [int(value) for value in match.groups()]
                    break
            else:
                faults.append(f"{path}:{number}: line not understood: {line!r}")
    for key in ("pins", "gates", "parents", "summary"):
        if key not in run:
            faults.append(f"{path}: the run ended without its {key} line")
    if "summary" in run and run["summary"][1] != 0:
        faults.append(f"{path}: {run['summary'][1]} misses")
    if not passed:
        faults.append(f"{path}: the run did not end with BENCH PASS")
    return run, figures, faults


def read_trace(path):
    cycles = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = TRACE.match(line.rstrip("\n"))
            if not match:
                raise ValueError(f"{path}:{number}: line not understood: {line.rstrip()!r}")
            cycles.append((float(match.group(1)), int(match.group(2), 16)))
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="simulator output of runs with the gating monitor bound in")
    parser.add_argument("--trace", required=True, help="bank macro clocks by cycle, from the workload run")
    parser.add_argument("--workload", required=True, help="the workload run's output, which gives its windows")
    args = parser.parse_args()

    faults = []
    rows = []
    windows = {}
    for path in args.logs:
        try:
            run, figures, read_faults = read_log(path)
        except OSError as error:
            faults.append(f"{path}: {error.strerror}")
            continue
        faults += read_faults
        rows.append((path, run))
        if path == args.workload:
            windows = figures

    width = max([len(path) for path, _ in rows] + [3])
    print(f"{'run':{width}s}  {'cycles':>7s}  {'pins':>4s}  {'accesses':>8s}  {'edges':>8s}  {'gated off':>9s}  "
          f"{'gates':>5s}  {'enabled':>7s}  {'parent edges':>12s}  {'misses':>6s}")
    for path, run in rows:
        summary = run.get("summary", ["-", "-"])
        pins = run.get("pins", ["-"] * 6)
        gates = run.get("gates", ["-"] * 5)
        parents = run.get("parents", ["-"] * 4)
        print(f"{path:{width}s}  {summary[0]:>7}  {pins[1]:>4}  {pins[2]:>8}  {pins[3]:>8}  {pins[4]:>9}  "
              f"{gates[0]:>5}  {gates[4]:>7}  {parents[2]:>12}  {summary[1]:>6}")

    # share of cycles in which each bank macro's clock runs, over the workload's windows
    try:
        trace = read_trace(args.trace)
    except (OSError, ValueError) as error:
        trace = []
        faults.append(str(error))
    shares = {}
    for window in WINDOWS:
        start = windows.get(f"{window}_start_ns")
        end = windows.get(f"{window}_end_ns")
        if start is None or end is None:
            faults.append(f"{args.workload}: no {window} window")
            continue
        masks = [mask for time, mask in trace if start <= time < end]
        if not masks:
            faults.append(f"{args.trace}: no cycles in the {window} window, {start} to {end} ns")
            continue
        shares[window] = (start, end, len(masks), [sum((mask >> bit) & 1 for mask in masks) for bit in range(8)])
    if shares:
        name_width = max(len(name) for name in MACROS)
        print()
        for window, (start, end, count, _) in shares.items():
            print(f"{window} window: {start} to {end} ns, {count} cycles")
        print(f"{'bank macro clock runs in':{name_width}s}  " + "  ".join(f"{window:>21s}" for window in shares))
        for bit, name in enumerate(MACROS):
            cells = [f"{running[bit]:>6d} of {count:<5d}{100.0 * running[bit] / count:>5.1f}%"
                     for _, _, count, running in shares.values()]
            print(f"{name:{name_width}s}  " + "  ".join(cells))

    for fault in faults:
        print(f"check-gating: {fault}")
    print("check-gating:", "FAIL" if faults else "pass")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
