#!/usr/bin/env python3
"""Power of a layout stage on the bench's workload, with placement-estimated or extracted wires, by instance."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

import check_idle_power
import simulation

OPENROAD_THREADS = 3


class StageError(Exception):
    pass


def netlist_of(layout, out):
    """The stage's netlist, written from its DEF with every cell the database holds."""
    netlist = out / 'stage.v'
    script = out / 'netlist.tcl'
    platform = Path(os.environ['FLOW_HOME']) / 'platforms/ihp-sg13g2/lef'
    script.write_text('\n'.join([
        f'read_lef {platform}/sg13g2_tech.lef',
        f'read_lef {platform}/sg13g2_stdcell.lef',
        f'read_lef {platform}/{simulation.SRAM}.lef',
        f'read_def {layout}',
        f'write_verilog {netlist}',
        '']))
    log = out / 'netlist.log'
    with open(log, 'w') as stream:
        status = subprocess.run(['openroad', '-no_init', '-threads', str(OPENROAD_THREADS), '-exit', str(script)],
                                cwd=simulation.ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not netlist.is_file():
        raise StageError(f'no netlist from {layout} (log {log})')
    return netlist


def instances(name, layout, spef, saif, out):
    table = out / f'{name}_instances.tsv'
    table.unlink(missing_ok=True)
    log = out / f'{name}_instances.log'
    environment = dict(os.environ, POWER_DEF=str(layout), POWER_SAIF=str(saif), POWER_SCOPE=check_idle_power.SCOPE,
                       POWER_INSTANCES=str(table))
    if spef:
        environment['POWER_SPEF'] = str(spef)
    with open(log, 'w') as stream:
        subprocess.run(['openroad', '-no_init', '-threads', str(OPENROAD_THREADS), '-exit', 'scripts/stage_power.tcl'],
                       cwd=simulation.ROOT, stdout=stream, stderr=subprocess.STDOUT, env=environment)
    if not table.is_file() or 'POWER instances written' not in Path(log).read_text(errors='replace'):
        raise StageError(f'no instance table from the {name} run (log {log})')
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='layout', type=Path, required=True)
    parser.add_argument('--netlist', type=Path, help="the stage's netlist; default: written from the DEF")
    parser.add_argument('--spef', type=Path, help='parasitics of the routed layout')
    parser.add_argument('--out', type=Path, required=True)
    args = parser.parse_args()

    name = 'workload'
    try:
        for path in (args.layout, args.netlist, args.spef):
            if path and not path.is_file():
                raise StageError(f'missing {path}')
        args.out.mkdir(parents=True, exist_ok=True)
        layout, *rest = simulation.snapshot([args.layout, *([args.spef] if args.spef else [])], args.out / 'inputs')
        spef = rest[0].resolve() if rest else None
        netlist = args.netlist.resolve() if args.netlist else netlist_of(layout.resolve(), args.out)
        span = check_idle_power.window(name, netlist, args.out)
        saif = check_idle_power.activity(name, netlist, span, args.out)
        result = check_idle_power.power(name, layout.resolve(), spef, saif.resolve(), args.out)
        table = instances(name, layout.resolve(), spef, saif.resolve(), args.out)
    except (StageError, check_idle_power.PowerError, simulation.SimulationError, OSError, ValueError, KeyError) as error:
        print(f'stage power: FAIL, cannot run: {error}')
        return 1
    total = 1e3 * result['groups']['Total']
    print(f'stage power: {total:.3f} mW on the workload from {span[0]:.3f} to {span[1]:.3f} ns (standard cells '
          f'{result["cells_mw"]:.3f} mW, clock {1e3 * result["groups"]["Clock"]:.3f}, SRAMs {result["macros_mw"]:.3f}), '
          f'{result["annotated_pct"]:.1f}% of pins annotated, wires {result["wires"]}; instances in {table}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
