#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

BANK_MACRO = "fakeram_256x128"
STAGING_MACRO = "fakeregfile_64x64"
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def cell_sizes():
    sizes = {}
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    components = text[start:text.index("END COMPONENTS", start)]
    cells = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", components, re.M | re.S):
        name, master, rest = match.groups()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if not placed:
            continue
        if master not in sizes:
            sys.exit(f"region-density: no size for {master}")
        width, height = sizes[master]
        if placed.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
        cells.append((master, x, y, x + width, y + height))
    return die, cells


def overlap(low, high, other_low, other_high):
    return max(0.0, min(high, other_high) - max(low, other_low))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--margin-um", type=float, default=2.16, help="core inset from the die")
    arguments = parser.parse_args()

    die, cells = read_def(arguments.def_path, cell_sizes())
    core = (die[0] + arguments.margin_um, die[1] + arguments.margin_um, die[2] - arguments.margin_um,
            die[3] - arguments.margin_um)
    macros = [cell for cell in cells if cell[0] in (BANK_MACRO, STAGING_MACRO)]
    logic = [cell for cell in cells if cell not in macros and not cell[0].startswith(SKIPPED)]
    banks = sorted((cell for cell in macros if cell[0] == BANK_MACRO), key=lambda cell: (cell[2], cell[1]))
    staging = [cell for cell in macros if cell[0] == STAGING_MACRO]
    if len(banks) != 8 or len(staging) != 10:
        sys.exit(f"region-density: {len(banks)} bank and {len(staging)} staging macros, not 8 and 10")

    # columns from the bank row's macro edges and the staging columns, rows from the bank rows
    south = sorted(banks[:4], key=lambda cell: cell[1])
    north = sorted(banks[4:], key=lambda cell: cell[1])
    staging_west = min(cell[1] for cell in staging)
    staging_east = max(cell[3] for cell in staging)
    staging_middle = sorted({cell[1] for cell in staging})
    south_top = max(cell[4] for cell in south)
    north_bottom = min(cell[2] for cell in north)
    columns = [("ingress strip", core[0], south[0][1]),
               ("bank 0/2 channel", south[0][3], south[1][1]),
               ("bank gap", south[1][3], south[2][1]),
               ("bank 1/3 channel", south[2][3], south[3][1]),
               ("staging gap", south[3][3], staging_west),
               ("staging channel", min(cell[3] for cell in staging), staging_middle[1]),
               ("egress strip", staging_east, core[2])]
    rows = [("bank rows", [(core[1], south_top), (north_bottom, core[3])]), ("centre band", [(south_top, north_bottom)])]

    def measure(boxes):
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
        blocked = sum(overlap(x0, x1, m[1], m[3]) * overlap(y0, y1, m[2], m[4]) for x0, y0, x1, y1 in boxes for m in macros)
        used = sum(overlap(x0, x1, c[1], c[3]) * overlap(y0, y1, c[2], c[4]) for x0, y0, x1, y1 in boxes for c in logic)
        return area - blocked, used

    print("region,rows,width_um,free_um2,cells_um2,density")
    total_free = total_used = 0.0
    for name, left, right in columns:
        for row_name, spans in rows:
            boxes = [(left, low, right, high) for low, high in spans]
            free, used = measure(boxes)
            total_free += free
            total_used += used
            print(f"{name},{row_name},{right - left:.2f},{free:.0f},{used:.0f},{used / free if free > 0 else 0:.2f}")
    # the centre band between the ingress strip and the staging gap, macros excluded, as one region
    band = [(south[0][1], south_top, staging_west, north_bottom)]
    free, used = measure(band)
    print(f"centre band under the banks' columns,centre band,{staging_west - south[0][1]:.2f},{free:.0f},{used:.0f},"
          f"{used / free:.2f}")
    core_free, core_used = measure([core])
    print(f"core,all,{core[2] - core[0]:.2f},{core_free:.0f},{core_used:.0f},{core_used / core_free:.2f}")


if __name__ == "__main__":
    main()
