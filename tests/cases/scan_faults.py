#!/usr/bin/env python3
"""Write netlist copies with a broken scan chain, the bad inputs of the scan shift check."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / 'scripts'))

from check_floorplan import CheckError, Design, read_lef  # noqa: E402
from check_scan import trace_chains  # noqa: E402
from simulation import SRAM  # noqa: E402

# chain and position of the first flop of the two links
CHAIN = 3
POSITION = 100


def statement(text, def_name):
    """Span of the instance statement of a DEF instance name in a written netlist."""
    plain = def_name.replace('\\', '')
    for name in (f'\\{plain} ', plain):
        found = re.search(rf'^\s*\w+\s+{re.escape(name)}\s*\(.*?\);', text, re.S | re.M)
        if found:
            return found.span()
    raise CheckError(f'no instance {plain} in the netlist')


def scan_input(text, span):
    found = re.search(r'\.SCD\(([^()]*)\)', text[span[0]:span[1]])
    if not found:
        raise CheckError('instance has no SCD connection')
    return span[0] + found.start(1), span[0] + found.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='layout', type=Path, required=True)
    parser.add_argument('--netlist', type=Path, required=True)
    parser.add_argument('--out', type=Path, required=True)
    args = parser.parse_args()

    platform = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms/ihp-sg13g2/lef'
    cells, sites = read_lef([platform / 'sg13g2_stdcell.lef', platform / f'{SRAM}.lef'])
    chain = trace_chains(Design(args.layout, cells, sites))[CHAIN]
    first, second = chain[POSITION], chain[POSITION + 1]
    text = args.netlist.read_text()
    first_input = scan_input(text, statement(text, first))
    second_input = scan_input(text, statement(text, second))
    args.out.mkdir(parents=True, exist_ok=True)

    # cut: the first flop's scan input left open
    start, end = first_input
    (args.out / 'scan_cut.v').write_text(text[:start] + text[end:])
    print(f'scan_cut.v: scan input of {first} (chain {CHAIN}, flop {POSITION + 1}) left open')

    # swapped: the two flops take each other's scan input
    low, high = sorted([first_input, second_input])
    swapped = (text[:low[0]] + text[high[0]:high[1]] + text[low[1]:high[0]] + text[low[0]:low[1]]
               + text[high[1]:])
    (args.out / 'scan_swap.v').write_text(swapped)
    print(f'scan_swap.v: scan inputs of {first} and {second} (chain {CHAIN}, flops {POSITION + 1} and '
          f'{POSITION + 2}) swapped')
    return 0


if __name__ == '__main__':
    sys.exit(main())
