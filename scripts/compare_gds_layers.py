#!/usr/bin/env python3
"""Layers that differ between two GDS files of one block, with a failure when a base layer differs."""

import argparse
import collections
import concurrent.futures
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# metal and via layers of SG13G2, every datatype
METAL_LAYERS = {
    8: 'Metal1',
    19: 'Via1',
    10: 'Metal2',
    29: 'Via2',
    30: 'Metal3',
    49: 'Via3',
    50: 'Metal4',
    66: 'Via4',
    67: 'Metal5',
    125: 'TopVia1',
    126: 'TopMetal1',
    133: 'TopVia2',
    134: 'TopMetal2',
}

GDS_HEADER = b'\x00\x06\x00\x02'
EXAMPLES = 10


class CompareError(Exception):
    pass


def read_layer_names(path):
    names = {}
    bases = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f'layer properties {path}: {error}')
    for entry in root.iter('properties'):
        name = entry.findtext('name') or ''
        match = re.match(r'\s*(\d+)/(\d+)', entry.findtext('source') or '')
        if not match or not name:
            continue
        number, datatype = int(match.group(1)), int(match.group(2))
        names[(number, datatype)] = name
        bases.setdefault(number, name.split('.')[0])
    if not names:
        raise CompareError(f'layer properties {path}: no layers')

    # The table above must agree with the kit in both directions.
    for number, name in METAL_LAYERS.items():
        if bases.get(number) != name:
            raise CompareError(f'layer {number} is {bases.get(number)} in {path}, not {name}')
    for (number, datatype), name in names.items():
        if name.split('.')[0] in METAL_LAYERS.values() and number not in METAL_LAYERS:
            raise CompareError(f'{name} is layer {number}/{datatype} in {path}, not in the metal table')
    return names, bases


def layer_name(layer, names, bases):
    if layer in names:
        return names[layer]
    if layer[0] in bases:
        return f'{bases[layer[0]]}/{layer[1]}'
    return 'unknown'


def shape_key(shape):
    if shape.is_text():
        text = shape.text
        return f'text {text.string!r} {text.trans} {text.size}'
    polygon = shape.polygon
    if polygon is not None:
        return f'polygon {polygon}'
    return f'other {shape}'


def placement(instance):
    if instance.cell_inst.size() > 1 and not instance.is_regular_array():
        raise CompareError(f'irregular array of {instance.cell.name}')
    key = str(instance.cplx_trans) if instance.is_complex() else str(instance.trans)
    if instance.is_regular_array():
        key += f' array {instance.a} {instance.b} {instance.na} {instance.nb}'
    return key


def check_header(path):
    try:
        with open(path, 'rb') as stream:
            header = stream.read(4)
    except OSError as error:
        raise CompareError(f'{path}: {error}')
    if header != GDS_HEADER:
        raise CompareError(f'{path}: not a GDS file')


def read_gds(path, top_name):
    """Per layer, the top cell's elements and a digest of its flattened content."""
    check_header(path)
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CompareError(f'{path}: {error}')

    # top cell
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CompareError(f'{path}: no cell {top_name}')
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f'{path}: {len(tops)} top cells, name one with --top')
        top = tops[0]
    used = set(top.called_cells()) | {top.cell_index()}

    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}

    # Digests bottom up. A cell's digest on a layer covers its own shapes and
    # the placements of the children that hold the layer, by their digest and
    # not by name, so it stands for the cell's flattened geometry.
    digests = {}
    top_elements = {}
    top_placements = collections.defaultdict(list)
    for index in layout.each_cell_bottom_up():
        if index not in used:
            continue
        cell = layout.cell(index)
        if cell.is_ghost_cell():
            raise CompareError(f'{path}: cell {cell.name} is referenced but not defined')
        elements = collections.defaultdict(list)
        for layer_index, layer in layers.items():
            shapes = cell.shapes(layer_index)
            if not shapes.is_empty():
                elements[layer] = [shape_key(shape) for shape in shapes.each()]
        for instance in cell.each_inst():
            child = digests[instance.cell_index]
            if not child:
                continue
            where = placement(instance)
            if index == top.cell_index():
                top_placements[where].append(instance.cell.name)
            for layer, digest in child.items():
                elements[layer].append(f'cell {digest} {where}')
        cell_digests = {}
        for layer, keys in elements.items():
            keys.sort()
            cell_digests[layer] = hashlib.blake2b('\n'.join(keys).encode(), digest_size=16).hexdigest()
        digests[index] = cell_digests
        if index == top.cell_index():
            top_elements = dict(elements)

    return {
        'path': str(path),
        'top': top.name,
        'dbu': layout.dbu,
        'digests': digests[top.cell_index()],
        'elements': top_elements,
        'placements': dict(top_placements),
        'cell_digests': {layout.cell(index).name: digests[index] for index in used},
    }


def describe(element, layer, gds):
    dbu = gds['dbu']
    kind, rest = element.split(' ', 1)
    if kind == 'cell':
        digest, where = rest.split(' ', 1)
        cells = sorted({name for name in gds['placements'][where] if gds['cell_digests'][name].get(layer) == digest})
        trans = where.split(' array ')[0]
        micron = db.CplxTrans(dbu) * db.ICplxTrans.from_s(trans) * db.VCplxTrans(1 / dbu)
        where = str(micron) + where[len(trans):]
        return f'{" or ".join(cells)} at {where}'
    if kind == 'polygon':
        box = db.Polygon.from_s(rest).bbox().to_dtype(dbu)
        return f'shape of the top cell in {box}'
    return f'{kind} of the top cell {rest}'


def compare(before, after, names, bases):
    rows = []
    removed = collections.Counter()
    added = collections.Counter()
    for layer in sorted(set(before['digests']) | set(after['digests'])):
        name = layer_name(layer, names, bases)
        kind = 'metal/via' if layer[0] in METAL_LAYERS else 'base'
        old = before['digests'].get(layer)
        new = after['digests'].get(layer)
        if old == new:
            rows.append((layer, name, kind, 'equal'))
            continue
        if old is None:
            rows.append((layer, name, kind, 'differs, after only'))
        elif new is None:
            rows.append((layer, name, kind, 'differs, before only'))
        else:
            old_elements = collections.Counter(before['elements'].get(layer, []))
            new_elements = collections.Counter(after['elements'].get(layer, []))
            gone = old_elements - new_elements
            new_ones = new_elements - old_elements
            counts = []
            for counter in (gone, new_ones):
                cells = sum(count for element, count in counter.items() if element.startswith('cell '))
                counts.append((cells, sum(counter.values()) - cells))
            rows.append((layer, name, kind, f'differs (instances -{counts[0][0]} +{counts[1][0]}, '
                                            f'shapes -{counts[0][1]} +{counts[1][1]})'))
            for element in gone:
                removed[describe(element, layer, before)] += 1
            for element in new_ones:
                added[describe(element, layer, after)] += 1
    return rows, removed, added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--before', required=True, help='GDS of the released block')
    parser.add_argument('--after', required=True, help='GDS of the changed block')
    parser.add_argument('--top', help='top cell (default: the single top cell of each file)')
    parser.add_argument('--report', type=Path, help='file for the full report')
    parser.add_argument('--layers', help="layer properties with the layer names (default: the kit's sg13g2.lyp)")
    args = parser.parse_args()

    start = time.monotonic()
    lines = []
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.unlink(missing_ok=True)

    try:
        if args.layers:
            properties = args.layers
        elif os.environ.get('PDK_ROOT'):
            properties = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp')
        else:
            raise CompareError('PDK_ROOT is not set and no --layers given')
        names, bases = read_layer_names(properties)

        # The two files are read side by side.
        for path in (args.before, args.after):
            check_header(path)
        with concurrent.futures.ProcessPoolExecutor(max_workers=2) as pool:
            jobs = [pool.submit(read_gds, path, args.top) for path in (args.before, args.after)]
            before, after = (job.result() for job in jobs)
        if before['top'] != after['top']:
            raise CompareError(f'top cells differ: {before["top"]} and {after["top"]}')
        if before['dbu'] != after['dbu']:
            raise CompareError(f'database units differ: {before["dbu"]} and {after["dbu"]} um')
        rows, removed, added = compare(before, after, names, bases)
    except Exception as error:
        lines.append(f'compare_gds_layers: FAIL, cannot compare: {error} ({time.monotonic() - start:.1f} s)')
        print('\n'.join(lines))
        if args.report:
            args.report.write_text('\n'.join(lines) + '\n')
        return 2

    # table
    lines.append(f'before: {args.before}')
    lines.append(f'after:  {args.after}')
    lines.append(f'top cell {before["top"]}, {len(rows)} layers')
    lines.append('')
    lines.append(f'{"layer":<8} {"name":<20} {"kind":<10} result')
    for layer, name, kind, result in rows:
        number = f'{layer[0]}/{layer[1]}'
        lines.append(f'{number:<8} {name:<20} {kind:<10} {result}')

    # placements only in one file
    for label, counter in (('before', removed), ('after', added)):
        if counter:
            lines.append('')
            lines.append(f'top cell elements only {label} ({len(counter)}):')
            for text, _ in sorted(counter.items())[:EXAMPLES]:
                lines.append(f'  {text}')
            if len(counter) > EXAMPLES:
                lines.append(f'  ... {len(counter) - EXAMPLES} more')

    differ = [row for row in rows if row[3] != 'equal']
    masks = sorted({row[1].split('.')[0].split('/')[0] for row in differ})
    base = [f'{name} ({layer[0]}/{layer[1]})' for layer, name, kind, _ in differ if kind == 'base']
    lines.append('')
    lines.append(f'layers that differ: {", ".join(masks) if masks else "none"}')
    elapsed = time.monotonic() - start
    if base:
        lines.append(f'compare_gds_layers: FAIL, base layers differ: {", ".join(base)} ({elapsed:.1f} s)')
    else:
        lines.append(f'compare_gds_layers: PASS, {len(rows)} layers, {len(differ)} differ, '
                     f'no base layer ({elapsed:.1f} s)')
    print('\n'.join(lines))
    if args.report:
        args.report.write_text('\n'.join(lines) + '\n')
    return 1 if base else 0


if __name__ == '__main__':
    sys.exit(main())
