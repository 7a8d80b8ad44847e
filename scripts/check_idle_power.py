#!/usr/bin/env python3
"""Standard-cell power of the idle window against full load, from netlist runs of the testbench."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import simulation

LIMIT_PCT = 15.0
OPENROAD_THREADS = 3
SCOPE = 'carrier_recovery_tb.dut'

# Full load is the workload run while symbols leave at full rate, idle the idle
# run's window with the input stopped and the register port live.
WINDOWS = {
    'workload': ('+test=workload', 'busy_start_ns', 'busy_end_ns'),
    'idle': ('+test=idle', 'idle_start_ns', 'idle_end_ns'),
}


class PowerError(Exception):
    pass


def figures(log):
    found = {}
    for line in simulation.lines(log):
        words = line.split()
        if len(words) == 3 and words[0] == 'FIGURE':
            found[words[1]] = float(words[2])
    return found


def bench_passed(log):
    text = simulation.lines(log)
    return 'BENCH PASS' in text and not any(line.startswith('BENCH FAIL') for line in text)


def window(name, netlist, out):
    """The run's window, from a run of the netlist without the activity dump."""
    plusargs, start, end = WINDOWS[name]
    files = simulation.write_list(out / 'netlist.f', [netlist.resolve(), *simulation.bench_files(),
                                                      *simulation.kit_models()])
    log = out / f'{name}_window.log'
    status = simulation.run(files, simulation.design()['bench']['top'], log,
                            [plusargs, f'+period_ns={simulation.clock_period_ns()}'], netlist=True)
    found = figures(log)
    if status != 0 or not bench_passed(log):
        raise PowerError(f'the {name} run fails on the netlist (log {log})')
    if start not in found or end not in found:
        raise PowerError(f'the {name} run gives no {start} and {end} (log {log})')
    return found[start], found[end]


def activity(name, netlist, span, out):
    plusargs, start, end = WINDOWS[name]
    files = simulation.write_list(out / 'netlist.f', [netlist.resolve(), *simulation.bench_files(),
                                                      *simulation.kit_models()])
    log = out / f'{name}_netlist.log'
    saif = out / f'{name}.saif'
    saif.unlink(missing_ok=True)
    first, last = (round(value * 1000) for value in span)
    # The run ends at the window's end, where the simulator exits 1 by itself.
    status = simulation.run(files, simulation.design()['bench']['top'], log,
                            [plusargs, f'+period_ns={simulation.clock_period_ns()}'], netlist=True,
                            activity=(saif.resolve(), SCOPE, first, last))
    found = figures(log)
    text = simulation.lines(log)
    if status not in (0, 1) or any(line.startswith('BENCH FAIL') for line in text):
        raise PowerError(f'the {name} run on the netlist failed (log {log})')
    if found.get(start) != span[0] or found.get(end) != span[1]:
        raise PowerError(f'the {name} run with the activity dump does not reach its window {span[0]} to '
                         f'{span[1]} ns as before (log {log})')
    if not saif.is_file():
        raise PowerError(f'no activity from the {name} run (log {log})')
    duration = re.search(r'\(DURATION (\d+)\)', saif.read_text()[:2000])
    if not duration or int(duration.group(1)) != last - first:
        raise PowerError(f'{saif} does not cover the window of {last - first} ps')
    return saif


def power(name, layout, spef, saif, out):
    log = out / f'{name}_power.log'
    environment = dict(os.environ, POWER_DEF=str(layout), POWER_SAIF=str(saif), POWER_SCOPE=SCOPE)
    if spef:
        environment['POWER_SPEF'] = str(spef)
    with open(log, 'w') as stream:
        subprocess.run(['openroad', '-no_init', '-threads', str(OPENROAD_THREADS), '-exit', 'scripts/power.tcl'],
                       cwd=simulation.ROOT, stdout=stream, stderr=subprocess.STDOUT, env=environment)
    result = {'groups': {}, 'origins': {}}
    for line in simulation.lines(log):
        words = line.split()
        if line.startswith('POWER cannot run'):
            raise PowerError(f'{line[6:]} (log {log})')
        if words[:2] == ['POWER', 'nets']:
            result['nets'], result['signal_nets'], result['unknown'] = int(words[2]), int(words[4]), int(words[8])
        elif words[:2] == ['POWER', 'wires']:
            result['wires'] = ' '.join(words[2:])
        elif len(words) == 2 and re.fullmatch(r'[a-z]+', words[0]) and words[1].isdigit():
            result['origins'][words[0]] = int(words[1])
        elif len(words) >= 5 and words[0] in ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total'):
            result['groups'][words[0]] = float(words[4])
    missing = [group for group in ('Sequential', 'Combinational', 'Clock', 'Macro', 'Total')
               if group not in result['groups']]
    if 'nets' not in result or 'wires' not in result or missing or 'unannotated' not in result['origins']:
        raise PowerError(f'the power report of the {name} run is incomplete (log {log})')
    if result['unknown'] or result['nets'] < 0.99 * result['signal_nets']:
        raise PowerError(f'{name}: activity for {result["nets"]} of {result["signal_nets"]} nets, '
                         f'{result["unknown"]} names unknown (log {log})')
    pins = sum(result['origins'].values())
    result['annotated_pct'] = 100.0 * (pins - result['origins']['unannotated']) / pins
    groups = result['groups']
    result['cells_mw'] = 1e3 * (groups['Sequential'] + groups['Combinational'] + groups['Clock'])
    result['macros_mw'] = 1e3 * groups['Macro']
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='layout', type=Path, required=True)
    parser.add_argument('--netlist', type=Path, required=True)
    parser.add_argument('--spef', type=Path, help='parasitics of the routed layout')
    parser.add_argument('--out', type=Path, default=Path('build/checks/idle_power'))
    args = parser.parse_args()

    results = {}
    try:
        for path in (args.layout, args.netlist, args.spef):
            if path and not path.is_file():
                raise PowerError(f'missing {path}')
        # The runs take minutes, so they work on copies that a layout run
        # writing the same files meanwhile cannot mix.
        layout, netlist, *spef = simulation.snapshot(
            [args.layout, args.netlist, *([args.spef] if args.spef else [])], args.out / 'inputs')
        spef = spef[0].resolve() if spef else None
        for name in WINDOWS:
            span = window(name, netlist, args.out)
            saif = activity(name, netlist, span, args.out)
            results[name] = power(name, layout.resolve(), spef, saif.resolve(), args.out)
            result = results[name]
            print(f'{name}: {span[0]:.3f} to {span[1]:.3f} ns, standard cells {result["cells_mw"]:.3f} mW '
                  f'(sequential {1e3 * result["groups"]["Sequential"]:.3f}, combinational '
                  f'{1e3 * result["groups"]["Combinational"]:.3f}, clock {1e3 * result["groups"]["Clock"]:.3f}), '
                  f'SRAMs {result["macros_mw"]:.3f} mW, {result["annotated_pct"]:.1f}% of pins annotated')
    except (PowerError, simulation.SimulationError, OSError, ValueError) as error:
        print(f'idle power: FAIL, cannot run: {error}')
        return 1

    idle, full = results['idle']['cells_mw'], results['workload']['cells_mw']
    if full <= 0:
        print('idle power: FAIL, cannot run: no power at full load')
        return 1
    ratio = 100.0 * idle / full
    verdict = 'PASS' if ratio <= LIMIT_PCT else 'FAIL'
    wires = results['workload']['wires'].replace(str(spef), str(args.spef)) if spef else results['workload']['wires']
    estimate = ', an estimate' if 'estimated' in wires else ''
    print(f'idle power: {verdict}, standard cells {idle:.3f} mW idle against {full:.3f} mW at full load, '
          f'{ratio:.1f}% against {LIMIT_PCT:g}% (typical corner, wires {wires}{estimate}; {args.netlist})')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
