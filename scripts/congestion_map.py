#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="the global router's over-capacity edges on a coarse map of the die")
    parser.add_argument("--report", required=True, help="the router's congestion report")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed design, for the die and macros")
    parser.add_argument("--step-um", type=float, default=10.0)
    arguments = parser.parse_args()

    with open(arguments.def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    boxes = []
    with open(arguments.report) as report:
        for line in report:
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                boxes.append(tuple(float(value) for value in match.groups()))
            elif "violation type" not in line and "srcs:" not in line and "comment:" not in line and line.strip():
                sys.exit(f"congestion-map: line not understood: {line.strip()}")

    step = arguments.step_um
    columns = int((die[2] - die[0]) / step) + 1
    rows = int((die[3] - die[1]) / step) + 1
    counts = [[0] * columns for _ in range(rows)]
    for x0, y0, x1, y1 in boxes:
        counts[int(((y0 + y1) / 2 - die[1]) / step)][int(((x0 + x1) / 2 - die[0]) / step)] += 1

    print(f"congestion-map: {len(boxes)} edges over capacity, counted in squares of {step:g} um, north at the top, "
          f"columns and rows by their lower edge in um")
    print("        " + "".join(f"{int(die[0] + column * step):<6d}" for column in range(0, columns, 3)))
    for row in reversed(range(rows)):
        cells = "".join(" ." if not counts[row][column] else f"{min(counts[row][column], 99):2d}"
                        for column in range(columns))
        print(f"{die[1] + row * step:6.0f}  {cells}")


if __name__ == "__main__":
    main()
