#!/usr/bin/env python3
"""Power by class and by unit from sign-off's per-instance power tables."""

import argparse
import json
import re
import sys
from pathlib import Path

HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']

# cell classes, in the order of the table
CLASSES = [
    ('flops', 'scan flops'),
    ('enable_flops', 'of them with a load enable'),
    ('clock_buffers', 'clock tree buffers'),
    ('clock_gates', 'clock gates'),
    ('logic', 'other logic'),
    ('srams', 'SRAMs'),
    ('spares', 'spare cells'),
    ('physical', 'ties, fill and antenna cells'),
]

UNITS = [
    ('u_header_correlator', 'header correlator'),
    ('u_pilot_estimator', 'pilot estimator'),
    ('u_output_derotator', 'output derotator'),
    ('u_slot_buffer', 'slot buffer'),
    ('u_input_derotator', 'input derotator'),
    ('u_register_port', 'register port'),
    ('u_frame_timing', 'frame timing'),
    ('top', 'top: port registers, synchronizers, repair'),
]

FLOP = re.compile(r'sg13g2_sdfrbpq_\d+$')
GATE = re.compile(r'sg13g2_slgcp_\d+$')
SRAM = re.compile(r'RM_IHPSG13_1P_\w+$')
PHYSICAL = re.compile(r'sg13g2_(fill_\d+|decap_\d+|tiehi|tielo|antennanp)$')
LOGIC = re.compile(r'sg13g2_(a21o|a21oi|a221oi|a22oi|and2|and3|buf|dlygate4sd[123]|inv|mux2|nand2|nand2b|nand3|'
                   r'nand3b|nor2|nor2b|nor3|o21ai|or2|or3|xnor2|xor2)_\d+$')
BUFFER = re.compile(r'sg13g2_buf_\d+$')

# Names that the clock tree stages give their buffers.
CLOCK_NAME = re.compile(r'(clkbuf_|clock_(branch|region|delay|split|leaf)|sram_clock_root_|leaf_gate_)')
SPARE_NAME = re.compile(r'spare_')
ENABLE_FLOP = re.compile(r'\$_[SD]*DFFE_')


class TableError(Exception):
    pass


def classify(instance, cell):
    if SPARE_NAME.match(instance):
        if not (FLOP.match(cell) or GATE.match(cell) or LOGIC.match(cell) or PHYSICAL.match(cell)):
            raise TableError(f'spare {instance} is a cell of no known class ({cell})')
        return 'spares'
    if FLOP.match(cell):
        return 'flops'
    if GATE.match(cell):
        return 'clock_gates'
    if SRAM.match(cell):
        return 'srams'
    if PHYSICAL.match(cell):
        return 'physical'
    if BUFFER.match(cell) and CLOCK_NAME.match(instance):
        return 'clock_buffers'
    if LOGIC.match(cell):
        if CLOCK_NAME.match(instance):
            raise TableError(f'{instance} has a clock tree name but is a {cell}')
        return 'logic'
    raise TableError(f'{instance}: cell {cell} belongs to no class')


def unit_of(instance):
    first = instance.split('.', 1)[0]
    for name, _ in UNITS:
        if first == name:
            return name
    return 'top'


def read_table(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        if header != HEADER:
            raise TableError(f'{path}: header is {header}, expected {HEADER}')
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(HEADER):
                raise TableError(f'{path}:{number}: {len(fields)} fields, expected {len(HEADER)}: {line.strip()}')
            instance, cell = fields[0], fields[1]
            if not instance or not cell:
                raise TableError(f'{path}:{number}: empty instance or cell name')
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise TableError(f'{path}:{number}: a power column is not a number: {line.strip()}') from None
            # Liberty's internal energy may be slightly negative, so only a
            # value that is no number at all is refused.
            if any(value != value or abs(value) == float('inf') for value in (internal, switching, leakage, total)):
                raise TableError(f'{path}:{number}: a power column is not a finite number: {line.strip()}')
            if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-9) + 1e-12:
                raise TableError(f'{path}:{number}: total is not the sum of its parts: {line.strip()}')
            rows.append((instance, cell, total))
    if not rows:
        raise TableError(f'{path}: no instance rows')
    return rows


def summarize(rows):
    classes = {key: [0.0, 0] for key, _ in CLASSES}
    units = {key: {'flops': [0.0, 0], 'other': [0.0, 0]} for key, _ in UNITS}
    flop_least = None
    cells = {}
    for instance, cell, total in rows:
        group = classify(instance, cell)
        classes[group][0] += total
        classes[group][1] += 1
        if group == 'flops' and ENABLE_FLOP.search(instance):
            classes['enable_flops'][0] += total
            classes['enable_flops'][1] += 1
        if group == 'flops':
            flop_least = total if flop_least is None else min(flop_least, total)
        if group == 'clock_buffers':
            cells[cell] = cells.get(cell, 0) + 1
        if group in ('flops', 'logic', 'clock_gates'):
            slot = 'flops' if group == 'flops' else 'other'
            units[unit_of(instance)][slot][0] += total
            units[unit_of(instance)][slot][1] += 1
    all_power = sum(total for _, _, total in rows)
    return {'all': all_power, 'classes': classes, 'units': units, 'flop_least': flop_least, 'clock_cells': cells}


def check_report(summary, report, label):
    figures = json.loads(Path(report).read_text()).get('figures', {})
    if 'power_mw' not in figures:
        raise TableError(f'{report}: no power_mw figure')
    recorded = float(figures['power_mw'])
    summed = summary['all'] * 1e3
    if abs(summed - recorded) > 0.001 * recorded + 0.01:
        raise TableError(f'{label}: the instances add up to {summed:.3f} mW, the report says {recorded:.3f} mW')


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def milliwatts(value):
    return f'{value * 1e3:.2f}'


def write_rst(summaries, labels, sources, out):
    lines = [f'.. generated by scripts/power_breakdown.py from {", ".join(sources)}; do not edit', '']
    header = ['class'] + [f'{label} mW' for label in labels] + [f'{label} cells' for label in labels]
    rows = [['all'] + [milliwatts(summary['all']) for summary in summaries] + [''] * len(summaries)]
    for key, title in CLASSES:
        power = [milliwatts(summary['classes'][key][0]) for summary in summaries]
        count = [f"{summary['classes'][key][1]:,}" for summary in summaries]
        rows.append([title] + power + count)
    lines += [rst_table(header, rows), '']
    header = ['unit'] + [f'{label} flops mW' for label in labels] + [f'{label} flops' for label in labels] \
        + [f'{label} logic mW' for label in labels]
    rows = []
    for key, title in UNITS:
        rows.append([title]
                    + [milliwatts(summary['units'][key]['flops'][0]) for summary in summaries]
                    + [f"{summary['units'][key]['flops'][1]:,}" for summary in summaries]
                    + [milliwatts(summary['units'][key]['other'][0]) for summary in summaries])
    lines += [rst_table(header, rows), '']
    out.write_text('\n'.join(lines))


def write_tsv(summaries, labels, out):
    lines = ['# generated by scripts/power_breakdown.py', '\t'.join(['group', 'name'] + labels)]
    lines.append('\t'.join(['all', 'power_mw'] + [milliwatts(summary['all']) for summary in summaries]))
    for key, _ in CLASSES:
        lines.append('\t'.join(['class', f'{key}_mw'] + [milliwatts(s['classes'][key][0]) for s in summaries]))
        lines.append('\t'.join(['class', f'{key}_cells'] + [str(s['classes'][key][1]) for s in summaries]))
    for key, _ in UNITS:
        lines.append('\t'.join(['unit', f'{key}_flops_mw'] + [milliwatts(s['units'][key]['flops'][0]) for s in summaries]))
        lines.append('\t'.join(['unit', f'{key}_flops'] + [str(s['units'][key]['flops'][1]) for s in summaries]))
        lines.append('\t'.join(['unit', f'{key}_logic_mw'] + [milliwatts(s['units'][key]['other'][0]) for s in summaries]))
    for summary, label in zip(summaries, labels):
        least = summary['flop_least']
        lines.append('\t'.join(['flops', f'least_uw_{label}', f'{least * 1e6:.2f}' if least is not None else 'none']))
        for cell, count in sorted(summary['clock_cells'].items()):
            lines.append('\t'.join(['clock_cells', f'{cell}_{label}', str(count)]))
    out.write_text('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--table', action='append', required=True, metavar='LABEL=INSTANCES.TSV[:REPORT.JSON]',
                        help="a release's label, its power/instances.tsv and optionally the run's report.json")
    parser.add_argument('--rst', type=Path, required=True)
    parser.add_argument('--tsv', type=Path, required=True)
    args = parser.parse_args()

    labels, summaries, sources = [], [], []
    try:
        for item in args.table:
            label, _, paths = item.partition('=')
            if not label or not paths:
                raise TableError(f'--table {item}: expected LABEL=INSTANCES.TSV[:REPORT.JSON]')
            table, _, report = paths.partition(':')
            summary = summarize(read_table(table))
            if report:
                check_report(summary, report, label)
            labels.append(label)
            summaries.append(summary)
            sources.append(f'{label}: {table}')
    except (TableError, OSError) as error:
        print(f'power_breakdown: FAIL: {error}', file=sys.stderr)
        return 1
    args.rst.parent.mkdir(parents=True, exist_ok=True)
    write_rst(summaries, labels, sources, args.rst)
    write_tsv(summaries, labels, args.tsv)
    for summary, label in zip(summaries, labels):
        flops = summary['classes']['flops']
        print(f"power_breakdown {label}: {summary['all'] * 1e3:.2f} mW, flops {flops[0] * 1e3:.2f} mW in {flops[1]}, "
              f"clock buffers {summary['classes']['clock_buffers'][0] * 1e3:.2f} mW in "
              f"{summary['classes']['clock_buffers'][1]}, least flop {summary['flop_least'] * 1e6:.2f} uW")
    return 0


if __name__ == '__main__':
    sys.exit(main())
