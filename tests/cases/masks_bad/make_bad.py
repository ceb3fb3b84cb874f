#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

M5 = (50, 0)
V4 = (45, 0)
SHIFT_UM = 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gds', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    shift = int(round(SHIFT_UM / layout.dbu))

    # one signal wire of M5 moved by 1 um in x
    index = layout.find_layer(*M5)
    wires = [shape for shape in top.shapes(index).each() if shape.property(1) not in ('VDD', 'VSS')]
    if not wires:
        sys.exit(f'make-bad: no signal wire on M5 in {args.gds}')
    wire = min(wires, key=lambda shape: (shape.bbox().bottom, shape.bbox().left, shape.bbox().right,
                                          shape.bbox().top))
    before = wire.bbox().to_dtype(layout.dbu)
    wire.transform(db.Trans(shift, 0))
    print(f'm5_moved.gds: M5 wire of {wire.property(1)} at {before} moved by {SHIFT_UM} um in x')
    layout.write(os.path.join(args.out, 'm5_moved.gds'))
    wire.transform(db.Trans(-shift, 0))

    # one more V4 via on a free spot to the right of an existing one
    via = layout.cell('VIA_VIA45')
    if via is None:
        sys.exit(f'make-bad: no VIA_VIA45 cell in {args.gds}')
    placed = min((parent.child_inst().trans for parent in via.each_parent_inst()
                  if parent.parent_cell_index() == top.cell_index()),
                 key=lambda trans: (trans.disp.y, trans.disp.x), default=None)
    if placed is None:
        sys.exit(f'make-bad: VIA_VIA45 is not placed in {top.name}')
    cut = layout.find_layer(*V4)
    for step in range(1, 21):
        added = db.Trans(placed.disp.x + step * shift, placed.disp.y)
        footprint = db.Region(via.bbox_per_layer(cut).transformed(added).enlarged(shift // 10))
        if db.Region(db.RecursiveShapeIterator(layout, top, cut, footprint, False)).is_empty():
            break
    else:
        sys.exit(f'make-bad: no free spot for a V4 via beside {placed}')
    top.insert(db.CellInstArray(via.cell_index(), added))
    print(f'v4_added.gds: VIA_VIA45 added at {added.disp.to_dtype(layout.dbu)}')
    layout.write(os.path.join(args.out, 'v4_added.gds'))


if __name__ == '__main__':
    main()
