#!/usr/bin/env python3
"""Write a copy of a block's GDS with one standard cell instance moved, a bad input of the GDS layer compare."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--gds', required=True, help='the block as released')
    parser.add_argument('--out', required=True)
    parser.add_argument('--cell', default='sg13g2_inv_1', help='the standard cell whose instance is moved')
    parser.add_argument('--dx', type=float, default=2.4, help='move in x (um)')
    parser.add_argument('--dy', type=float, default=0.0, help='move in y (um)')
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    cell = layout.cell(args.cell)
    if top is None or cell is None:
        sys.exit(f'{args.gds}: no single top cell or no cell {args.cell}')

    # the lowest, then leftmost instance, so that the copy is the same every time
    instances = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    if not instances:
        sys.exit(f'{args.gds}: {args.cell} is not placed in {top.name}')
    instance = min(instances, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
    before = instance.dcplx_trans
    instance.transform(db.DTrans(args.dx, args.dy))

    layout.write(args.out)
    print(f'{args.out}: {args.cell} at {before} moved to {instance.dcplx_trans}')


if __name__ == '__main__':
    main()
