#!/usr/bin/env python3
"""Utilization of a layout against its outline, and the area that hold repair added."""

import argparse
import os
import sys
from pathlib import Path

from check_floorplan import NOT_COUNTED, CheckError, Design, read_lef

SRAM = 'RM_IHPSG13_1P_512x64_c2_bm_bist'
START_TARGET_PCT = 53.0
START_TOLERANCE_PCT = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
HOLD_LIMIT_PCT = 8.0


def areas(design):
    cells = macros = 0.0
    for inst in design.insts.values():
        width, height = design.size(inst['master'])
        if design.cells[inst['master']]['block']:
            macros += width * height
        elif not inst['master'].startswith(NOT_COUNTED):
            cells += width * height
    return cells, macros


def core_area(design):
    x1, y1, x2, y2 = design.core
    return (x2 - x1) * (y2 - y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='layout', type=Path, required=True, help='the layout measured')
    parser.add_argument('--start', type=Path, required=True,
                        help='the scan-inserted netlist on the floorplan, before any repair')
    parser.add_argument('--before-hold', type=Path, required=True, help='the layout just before hold repair')
    parser.add_argument('--hold-prefix', default='hold', help='name prefix of the cells that hold repair adds')
    args = parser.parse_args()

    platform = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms/ihp-sg13g2/lef'
    failures = []
    try:
        for path in (args.layout, args.start, args.before_hold):
            if not path.is_file():
                raise CheckError(f'missing {path}')
        cells, sites = read_lef([platform / 'sg13g2_stdcell.lef', platform / f'{SRAM}.lef'])
        design = Design(args.layout, cells, sites)
        start = Design(args.start, cells, sites)

        # outline
        x1, y1, x2, y2 = design.core
        aspect = (x2 - x1) / (y2 - y1)
        if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
            failures.append(f'core {x2 - x1:.2f} x {y2 - y1:.2f} um is {aspect:.3f}:1, not {ASPECT}:1')
        if design.core != start.core or design.die != start.die:
            failures.append(f'the outline differs from that of {args.start}')

        # utilization
        start_cells, start_macros = areas(start)
        start_pct = 100 * (start_cells + start_macros) / core_area(start)
        if abs(start_pct - START_TARGET_PCT) > START_TOLERANCE_PCT:
            failures.append(f'starting utilization {start_pct:.1f}%, not {START_TARGET_PCT:g}%')
        cell_area, macro_area = areas(design)
        now_pct = 100 * (cell_area + macro_area) / core_area(design)

        # hold repair
        hold = None
        if args.layout.resolve() != args.before_hold.resolve():
            before = Design(args.before_hold, cells, sites)
            hold = [name for name in design.insts
                    if name.startswith(args.hold_prefix) and name not in before.insts]
            hold_area = sum(design.size(design.insts[name]['master'])[0] *
                            design.size(design.insts[name]['master'])[1] for name in hold)
            hold_pct = 100 * hold_area / cell_area
            if hold_pct > HOLD_LIMIT_PCT:
                failures.append(f'hold repair added {hold_pct:.2f}% of the cell area, over {HOLD_LIMIT_PCT:g}%')
        else:
            failures.append(f'no hold repair to measure: {args.layout} is the layout before it')
    except (CheckError, OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        for failure in failures:
            print(f'FAIL {failure}')
        print(f'area: FAIL, cannot run: {error}')
        return 1

    for failure in failures:
        print(f'FAIL {failure}')
    if hold is None:
        hold_text = 'hold repair not measured'
    else:
        hold_text = (f'hold repair {len(hold)} cells of {hold_area:.0f} um2, {hold_pct:.2f}% of {cell_area:.0f} um2 '
                     f'of cells (limit {HOLD_LIMIT_PCT:g}%)')
    print(f'area: {"FAIL" if failures else "PASS"}, core {x2 - x1:.2f} x {y2 - y1:.2f} um ({aspect:.3f}:1), '
          f'utilization {start_pct:.1f}% at the start (target {START_TARGET_PCT:g}%) and {now_pct:.1f}% now, '
          f'{hold_text} ({args.layout})')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
