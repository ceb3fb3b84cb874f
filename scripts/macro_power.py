#!/usr/bin/env python3
import argparse
import csv
import sys

KINDS = {"fakeram_256x128": ("bank", 8), "fakeregfile_64x64": ("staging", 10)}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"macro-power: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instance table of sign-off's power check")
    parser.add_argument("--bank-max-mw", type=float, required=True)
    args = parser.parse_args()

    try:
        with open(args.instances, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {args.instances}: {error.strerror}")
    if not rows or rows[0] != COLUMNS:
        fail(f"{args.instances} has no instance table header")

    power = {kind: [] for kind, _ in KINDS.values()}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(COLUMNS):
            fail(f"{args.instances} line {number} has {len(row)} fields, not {len(COLUMNS)}")
        if row[1] not in KINDS:
            continue
        try:
            internal, switching, leakage, total = (float(value) for value in row[2:])
        except ValueError:
            fail(f"{args.instances} line {number} is not a power row: {' '.join(row)}")
        if abs(internal + switching + leakage - total) > 1e-3 * total + 1e-12:
            fail(f"{args.instances} line {number}: the parts of {row[0]} do not add up to its total")
        power[KINDS[row[1]][0]].append((row[0], total * 1e3, internal * 1e3))

    for kind, count in KINDS.values():
        if len(power[kind]) != count:
            fail(f"{args.instances} has {len(power[kind])} {kind} macros, not {count}")
        total = sum(mw for _, mw, _ in power[kind])
        print(f"macro-power: {kind} macros {total:.3f} mW in {count} "
              f"({min(mw for _, mw, _ in power[kind]):.3f} to {max(mw for _, mw, _ in power[kind]):.3f} mW each), "
              f"internal {sum(mw for _, _, mw in power[kind]):.3f} mW")

    bank = sum(mw for _, mw, _ in power["bank"])
    if bank > args.bank_max_mw:
        fail(f"bank macros draw {bank:.3f} mW from their Liberty models, over {args.bank_max_mw:.1f} mW")
    print(f"macro-power: PASS, bank macros {bank:.3f} mW, at most {args.bank_max_mw:.1f} mW")


if __name__ == "__main__":
    main()
