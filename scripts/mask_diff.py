#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

ROUTING = re.compile(r'[MV][1-9]')
MASK_PURPOSE = 'drawing'
WINDOW_PIECES = 5000


def stop(message):
    print(f'mask-diff: {message}', file=sys.stderr)
    sys.exit(1)


def read_layer_map(path):
    try:
        technology = ElementTree.parse(path).getroot()
        properties_file = os.path.join(os.path.dirname(path), technology.findtext('layer-properties_file') or '')
        properties = ElementTree.parse(properties_file)
    except (OSError, ElementTree.ParseError) as error:
        stop(f'cannot read the layer map of {path}: {error}')
    names = {}
    for node in properties.iter('properties'):
        source = re.fullmatch(r'(\d+)/(\d+)(@\d+)?', (node.findtext('source') or '').strip())
        label = re.fullmatch(r'\s*\d+\s*/\s*\d+\s+(\S.*?)\s*', node.findtext('name') or '')
        if source and label:
            names[(int(source[1]), int(source[2]))] = label[1]

    # the DEF reader's own names cover layers that the display properties leave out
    for mapping in technology.iter('layer-map'):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", mapping.text or ''):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        stop(f'no layer names in {path}')
    return names


def read_layout(path):
    if not os.path.isfile(path):
        stop(f'cannot read {path}: no such file')
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f'cannot read {path}: {error}')
    if len(layout.top_cells()) != 1:
        stop(f'{path} has {len(layout.top_cells())} top cells, expected one')
    return layout


def layer_index(layout, key):
    index = layout.find_layer(*key)
    return None if index is None or index < 0 else index


def cell_keys(layout, cell):
    keys = []
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            keys.append((info.layer, info.datatype))
    return keys


def polygons(layout, cell, key):
    index = layer_index(layout, key)
    region = db.Region() if index is None else db.Region(cell.shapes(index))
    region.remove_properties()
    region.merged_semantics = False
    return region


def labels(layout, cell, key):
    index = layer_index(layout, key)
    if index is None:
        return Counter()
    return Counter((shape.text_string, str(shape.text_trans)) for shape in cell.shapes(index).each(db.Shapes.STexts))


def placement(instance, names):
    name = names[instance.cell_index]
    if instance.is_complex() or instance.is_regular_array():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
        return (name, str(instance.cplx_trans)) + array
    trans = instance.trans
    return (name, trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y)


def placements(layout, cell):
    names = {index: layout.cell(index).name for index in range(layout.cells())}
    return Counter(placement(instance, names) for instance in cell.each_inst())


def placement_box(layout, key):
    cell = layout.cell(key[0])
    if len(key) == 5:
        array = db.CellInstArray(cell.cell_index(), db.Trans(key[1], key[2], key[3], key[4]))
    elif len(key) == 2:
        array = db.CellInstArray(cell.cell_index(), db.ICplxTrans.from_s(key[1]))
    else:
        array = db.CellInstArray(cell.cell_index(), db.ICplxTrans.from_s(key[1]), db.Vector.from_s(key[2]),
                                 db.Vector.from_s(key[3]), key[4], key[5])
    return array.bbox(layout)


def where(key, dbu):
    if len(key) == 5:
        return f'({key[3] * dbu:.3f},{key[4] * dbu:.3f})'
    return key[1]


def shape_differences(start, start_cell, final, final_cell, keys):
    differences = {}
    for key in keys:
        polygons_start = polygons(start, start_cell, key)
        polygons_final = polygons(final, final_cell, key)
        only_start = polygons_start.not_in(polygons_final)
        only_final = polygons_final.not_in(polygons_start)
        labels_start = labels(start, start_cell, key)
        labels_final = labels(final, final_cell, key)
        labels_changed = sum(((labels_start - labels_final) + (labels_final - labels_start)).values())
        if not only_start.is_empty() or not only_final.is_empty() or labels_changed:
            differences[key] = (only_start, only_final, labels_changed)
    return differences


def clip(layout, cell, key, window):
    index = layer_index(layout, key)
    if index is None or window.is_empty():
        return db.Region()

    # A window of many pieces costs more to search than the whole layer, so such a layer is read whole.
    if window.count() > WINDOW_PIECES:
        region = db.Region(cell.begin_shapes_rec(index))
        region.remove_properties()
        return region
    window = window.merged()
    region = db.Region(db.RecursiveShapeIterator(layout, cell, index, window, False))
    region.remove_properties()
    return region & window


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--allowed', nargs='+', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--tech', help='KLayout technology file of the kit, with its layer properties beside it')
    args = parser.parse_args()
    began = time.monotonic()

    if args.tech is None:
        if 'FLOW_HOME' not in os.environ:
            stop('no --tech given and FLOW_HOME is not set')
        args.tech = os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/KLayout/asap7.lyt')
    layer_names = read_layer_map(args.tech)

    def layer_name(key):
        return f'{layer_names.get(key, "unmapped")} ({key[0]}/{key[1]})'

    def mask_of(key):
        return layer_names.get(key, '').split(' ')[0]

    allowed = set()
    for token in args.allowed:
        number = re.fullmatch(r'(\d+)/(\d+)', token)
        matched = {key for key in layer_names if mask_of(key) == token}
        if number:
            matched.add((int(number[1]), int(number[2])))
        if not matched:
            stop(f'allowed layer {token} is not in the layer map of {args.tech}')
        allowed |= matched

    start = read_layout(args.start)
    final = read_layout(args.final)
    if start.dbu != final.dbu:
        stop(f'database units differ: {start.dbu} in start, {final.dbu} in final')
    start_top = start.top_cell()
    final_top = final.top_cell()
    if start_top.name != final_top.name:
        stop(f'top cells differ: {start_top.name} in start, {final_top.name} in final')
    keys = sorted({(info.layer, info.datatype) for layout in (start, final)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    faults = []

    # via cells
    def via_keys(layout, cell):
        if cell.child_instances():
            return None
        used = cell_keys(layout, cell)
        masks = {mask_of(key) for key in used}
        if not used or not all(ROUTING.fullmatch(mask) for mask in masks):
            return None
        if not any(mask.startswith('V') for mask in masks):
            return None
        return used

    # child cells, each once
    start_cells = {cell.name: cell for cell in start.each_cell() if cell.cell_index() != start_top.cell_index()}
    final_cells = {cell.name: cell for cell in final.each_cell() if cell.cell_index() != final_top.cell_index()}
    changed_cells = set()
    lone_vias = {}
    for name in sorted(set(start_cells) | set(final_cells)):
        if name not in start_cells or name not in final_cells:
            side, layout, cell = ('final', final, final_cells[name]) if name in final_cells else \
                ('start', start, start_cells[name])
            used = via_keys(layout, cell)
            parents = set(cell.each_parent_cell())
            if used is not None and set(used) <= allowed and parents <= {layout.top_cell().cell_index()}:
                lone_vias[name] = side
            else:
                faults.append(f'cell {name} is only in the {side} layout')
            changed_cells.add(name)
            continue
        start_cell = start_cells[name]
        final_cell = final_cells[name]
        layers = set(cell_keys(start, start_cell)) | set(cell_keys(final, final_cell))
        differences = shape_differences(start, start_cell, final, final_cell, sorted(layers))
        instances_differ = placements(start, start_cell) != placements(final, final_cell)
        if differences or instances_differ:
            what = [layer_name(key) for key in differences] + (['its instances'] if instances_differ else [])
            faults.append(f'cell {name} differs on {", ".join(what)}')
            changed_cells.add(name)

    # top cell instances
    start_placements = placements(start, start_top)
    final_placements = placements(final, final_top)
    removed = start_placements - final_placements
    added = final_placements - start_placements
    if changed_cells:
        for placements_of, changes in ((start_placements, removed), (final_placements, added)):
            for key, count in placements_of.items():
                if key[0] in changed_cells:
                    changes[key] = count

    # placements that differ, by cell
    counts = {}
    footprints = {}
    for side, layout, changes in ((0, start, removed), (1, final, added)):
        for key, count in changes.items():
            entry = counts.setdefault(key[0], [0, 0, key])
            entry[side] += count
            footprint = footprints.setdefault((side, key[0]), db.Region())
            footprint.insert(placement_box(layout, key))
    instance_lines = []
    for name in sorted(counts):
        count_removed, count_added, first = counts[name]
        line = f'{name}: {count_added} added, {count_removed} removed, first at {where(first, start.dbu)}'
        instance_lines.append(line)
        if name in changed_cells and name not in lone_vias:
            continue
        used = via_keys(final, final_cells[name]) if name in final_cells else via_keys(start, start_cells[name])
        if used is None:
            faults.append(f'placements of {name} differ, and it is not a via cell ({line})')
        elif not set(used) <= allowed:
            outside = ' '.join(sorted({mask_of(key) for key in used if key not in allowed}))
            faults.append(f'via placements of {name} differ, and it draws on {outside} outside the allowed layers '
                          f'({line})')

    # top cell shapes, and the masks inside the changed window
    shapes = shape_differences(start, start_top, final, final_top, keys)
    rows = []
    masks_changed = []
    for key in keys:
        window = db.Region()
        only_start, only_final, labels_changed = shapes.get(key, (db.Region(), db.Region(), 0))
        window += only_start
        window += only_final
        for (side, name), footprint in footprints.items():
            layout, cells = (start, start_cells) if side == 0 else (final, final_cells)
            index = layer_index(layout, key)
            if index is not None and not cells[name].bbox_per_layer(index).empty():
                window += footprint
        xor = clip(start, start_top, key, window) ^ clip(final, final_top, key, window)
        area = xor.area() * start.dbu * start.dbu
        if not xor.is_empty():
            box = xor.bbox().to_dtype(start.dbu)
            status = 'differs'
            extent = f'({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})'
        elif key in shapes:
            status = 'labels' if only_start.is_empty() and only_final.is_empty() else 'shapes'
            extent = '-'
        else:
            status = 'same'
            extent = '-'
        rows.append((layer_name(key), status, f'{area:.6f}', extent, str(only_start.count()),
                     str(only_final.count()), str(labels_changed), 'yes' if key in allowed else 'no'))
        if status == 'differs' and ROUTING.fullmatch(mask_of(key)) and layer_names[key].endswith(MASK_PURPOSE):
            masks_changed.append(mask_of(key))
        if status != 'same' and key not in allowed:
            detail = {'differs': f'XOR {area:.6f} um2 in {extent}',
                      'shapes': 'shapes differ with an empty XOR',
                      'labels': f'{labels_changed} labels differ'}[status]
            faults.append(f'{layer_name(key)} differs outside the allowed layers: {detail}')

    # report
    elapsed = time.monotonic() - began
    header = ('layer', 'status', 'xor_um2', 'xor_bbox_um', 'shapes_start_only', 'shapes_final_only', 'labels',
              'allowed')
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = [f'start: {args.start}', f'final: {args.final}', f'layer names: {args.tech}',
             f'allowed: {" ".join(args.allowed)}',
             f'cells: {len(start_cells)} child cells in start, {len(final_cells)} in final, '
             f'{len(changed_cells)} differ', f'top instances: {sum(start_placements.values())} in start, '
             f'{sum(final_placements.values())} in final', '']
    lines += ['  '.join(field.ljust(width) for field, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines += ['', 'placements that differ:'] + [f'  {line}' for line in instance_lines or ['none']]
    if lone_vias:
        lines += ['via cells in one layout only:'] + [f'  {name} ({side} only)' for name, side in lone_vias.items()]
    lines += ['', f'masks changed: {len(masks_changed)} ({" ".join(masks_changed) or "none"})']
    lines += [f'fault: {fault}' for fault in faults]
    lines += [f'result: {"FAIL" if faults else "pass"} in {elapsed:.1f} s']
    report = '\n'.join(lines) + '\n'
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, 'w') as handle:
        handle.write(report)
    sys.stdout.write(report)
    for fault in faults:
        print(f'mask-diff: {fault}', file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
