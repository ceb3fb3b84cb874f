#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys
from collections import defaultdict

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "ring_clk")
KINDS = ("register", "macro", "gate", "buffer")

# the kit's clock slew limit at register and macro clock pins, at the typical corner
SINK_SLEW_PS = 60.0
SINK_SLEW_CORNER = "TT"

# Liberty's transition limit on every other pin of the tree
TREE_SLEW_PS = 320.0


def fail(message):
    print(f"clock-report: {message}")
    return 1


def read(paths):
    rows = []
    for path in paths:
        with open(path) as source:
            reader = csv.DictReader(source, delimiter="\t")
            if reader.fieldnames != ["corner", "clock", "kind", "pin", "slew_ps", "arrival_ps"]:
                raise ValueError(f"{path}: not a clock report")
            for number, row in enumerate(reader, start=2):
                try:
                    row["slew_ps"] = float(row["slew_ps"])
                    row["arrival_ps"] = float(row["arrival_ps"])
                except (TypeError, ValueError):
                    raise ValueError(f"{path}:{number}: line not understood")
                if row["kind"] not in KINDS:
                    raise ValueError(f"{path}:{number}: unknown kind {row['kind']}")
                rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="one clock report for each corner")
    arguments = parser.parse_args()

    try:
        rows = read(arguments.reports)
    except (OSError, ValueError) as error:
        return fail(f"FAIL, {error}")

    groups = defaultdict(list)
    for row in rows:
        groups[row["corner"], row["clock"], row["kind"]].append(row)

    faults = []
    print("corner clock     registers  insertion min/mean/max ps   skew ps  worst sink slew ps  worst tree slew ps")
    for corner in CORNERS:
        for clock in CLOCKS:
            registers = groups.get((corner, clock, "register"), [])
            if not registers:
                faults.append(f"{corner} {clock}: no register clock pins in the reports")
                continue
            arrivals = [row["arrival_ps"] for row in registers]
            sinks = registers + groups.get((corner, clock, "macro"), [])
            tree = groups.get((corner, clock, "gate"), []) + groups.get((corner, clock, "buffer"), [])
            worst_sink = max(sinks, key=lambda row: row["slew_ps"])
            worst_tree = max(tree, key=lambda row: row["slew_ps"]) if tree else None
            print(f"{corner:6} {clock:9} {len(registers):9}  {min(arrivals):7.1f} {statistics.mean(arrivals):7.1f} "
                  f"{max(arrivals):7.1f}   {max(arrivals) - min(arrivals):7.1f}  {worst_sink['slew_ps']:18.1f}  "
                  f"{worst_tree['slew_ps'] if worst_tree else 0.0:18.1f}")
            if corner == SINK_SLEW_CORNER and worst_sink["slew_ps"] > SINK_SLEW_PS:
                over = sum(row["slew_ps"] > SINK_SLEW_PS for row in sinks)
                faults.append(f"{corner} {clock}: {over} sink clock pins over {SINK_SLEW_PS:.0f} ps, worst "
                              f"{worst_sink['pin']} at {worst_sink['slew_ps']:.1f} ps")
            if worst_tree and worst_tree["slew_ps"] > TREE_SLEW_PS:
                faults.append(f"{corner} {clock}: tree pin {worst_tree['pin']} at {worst_tree['slew_ps']:.1f} ps, "
                              f"over {TREE_SLEW_PS:.0f} ps")

    for fault in faults:
        print(f"clock-report: {fault}")
    if faults:
        return fail("FAIL")
    print("clock-report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
