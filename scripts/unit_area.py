#!/usr/bin/env python3
"""Count cells and area of a flat netlist by top-level unit, from the instance paths."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

from approved_cells import KitError, read_cells
from check_cells import MEMORY, CheckError, verilog_instances


def is_buffer(cell):
    if cell.flip_flops or cell.latches or cell.clock_gate or cell.three_state:
        return False
    if len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return False
    return cell.truth_table(cell.outputs[0]) == [0, 1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', type=Path)
    parser.add_argument('--liberty', type=Path, action='append', required=True)
    parser.add_argument('--separator', default='.')
    parser.add_argument('--macro', action='append', default=[MEMORY])
    args = parser.parse_args()

    try:
        cells = {}
        for liberty in args.liberty:
            cells.update(read_cells(liberty))
        instances = verilog_instances(args.netlist)
    except (KitError, CheckError, OSError) as error:
        print(f'unit_area: {error}', file=sys.stderr)
        return 1

    unknown = sorted({master for _, _, master in instances if master not in cells})
    if unknown:
        print(f'unit_area: no Liberty for {" ".join(unknown)}', file=sys.stderr)
        return 1

    columns = ('cells', 'buffers', 'registers', 'macros', 'area_um2', 'unbuffered_um2')
    totals = defaultdict(lambda: dict.fromkeys(columns, 0))
    for _, name, master in instances:
        cell = cells[master]
        unit = name.split(args.separator)[0] if args.separator in name else '(top)'
        buffer = is_buffer(cell)
        row = totals[unit]
        row['cells'] += 1
        row['buffers'] += buffer
        row['registers'] += bool(cell.flip_flops)
        row['macros'] += master in args.macro
        row['area_um2'] += cell.area
        row['unbuffered_um2'] += 0 if buffer else cell.area

    width = max(len(unit) for unit in list(totals) + ['total']) + 2
    header = f'{"unit":<{width}}' + ''.join(f'{column:>16}' for column in columns)
    print(header)
    grand = dict.fromkeys(columns, 0)
    for unit in sorted(totals, key=lambda unit: -totals[unit]['area_um2']):
        row = totals[unit]
        print(f'{unit:<{width}}' + ''.join(f'{row[column]:>16,.0f}' if column.endswith('um2') else f'{row[column]:>16,}' for column in columns))
        for column in columns:
            grand[column] += row[column]
    print(f'{"total":<{width}}' + ''.join(f'{grand[column]:>16,.0f}' if column.endswith('um2') else f'{grand[column]:>16,}' for column in columns))
    return 0


if __name__ == '__main__':
    sys.exit(main())
