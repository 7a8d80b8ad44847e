#!/usr/bin/env python3
"""Estimated power saved by each planned leaf clock gate, from a release's power table and the workload's activity."""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

# A gate cell drives at most this many flops, and release 1.1's leaves drove
# 5,474 flops from 764 leaf buffers.
GATE_LOADS = 7
LEAF_LOADS = 5474 / 764

# Typical corner at 8.695 ns. A closed gate's clock pin and input load, an
# open gate's output net with seven flop clock pins and its wire, and release
# 1.1's mean leaf buffer with its net, from its power table.
GATE_CLOSED_UW = 2.5
GATE_NET_UW = 5.0
LEAF_UW = 11.5

FLOP = re.compile(r'sg13g2_sdfrbpq_\d+$')


class PlanError(Exception):
    pass


def read_tsv(path, columns):
    rows = []
    header = None
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if header is None:
                header = fields
                missing = [name for name in columns if name not in header]
                if missing:
                    raise PlanError(f'{path}: no column {missing[0]}')
                continue
            if len(fields) != len(header):
                raise PlanError(f'{path}:{number}: {len(fields)} fields, expected {len(header)}')
            rows.append(dict(zip(header, fields), line=number))
    if header is None or not rows:
        raise PlanError(f'{path}: no rows')
    return rows


def flops_by_unit(instances):
    found = {}
    with open(instances) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        if header[:2] != ['instance', 'cell'] or header[-1] != 'total_w':
            raise PlanError(f'{instances}: not a power table')
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                raise PlanError(f'{instances}:{number}: {len(fields)} fields')
            if FLOP.match(fields[1]) and '.' in fields[0]:
                unit, rest = fields[0].split('.', 1)
                try:
                    found.setdefault(unit, []).append((rest, float(fields[-1])))
                except ValueError:
                    raise PlanError(f'{instances}:{number}: total is not a number') from None
    return found


def split(count, parts):
    return [count // parts + (1 if index < count % parts else 0) for index in range(parts)]


def estimate(plan, activity, flops):
    groups = {}
    for row in activity:
        groups.setdefault(row['unit'], {})[row['group']] = row
    taken = {}
    results = []
    for row in plan:
        unit = row['unit']
        names = [name.strip() for name in row['groups'].split(',')]
        chosen = []
        for name in names:
            matches = [group for group in groups.get(unit, {}) if fnmatch.fnmatchcase(group, name)]
            if not matches:
                raise PlanError(f"gate {row['gate']}: no activity group {unit} {name}")
            chosen += [group for group in matches if group not in chosen]
        duty = max(float(groups[unit][group]['duty']) for group in chosen)
        if row['duty']:
            try:
                duty = float(row['duty'])
            except ValueError:
                if row['duty'] not in groups.get(unit, {}):
                    raise PlanError(f"gate {row['gate']}: no activity group {unit} {row['duty']} for its duty") from None
                duty = float(groups[unit][row['duty']]['duty'])
        bits = sum(int(groups[unit][group]['bits']) for group in chosen)
        pattern = re.compile(row['flops'])
        members = [(name, power) for name, power in flops.get(unit, []) if pattern.match(name)]
        if not members:
            raise PlanError(f"gate {row['gate']}: no flop of {unit} matches {row['flops']}")
        for name, _ in members:
            if (unit, name) in taken:
                raise PlanError(f"gate {row['gate']}: {unit}.{name} is also under {taken[(unit, name)]}")
            taken[(unit, name)] = row['gate']
        power = sum(power for _, power in members) * 1e6
        cells = math.ceil(len(members) / GATE_LOADS)
        try:
            gates = int(row['gates'])
        except ValueError:
            raise PlanError(f"gate {row['gate']}: gates is not a number") from None
        cells = sum(math.ceil(part / GATE_LOADS) for part in split(len(members), gates))
        flop_saving = power * (1.0 - duty)
        leaf_saving = len(members) / LEAF_LOADS * LEAF_UW
        gate_cost = cells * (GATE_CLOSED_UW + duty * GATE_NET_UW)
        results.append({
            'gate': row['gate'], 'unit': unit, 'clock': row['clock'], 'gates': gates, 'bits': bits, 'flops': len(members),
            'duty': duty, 'power_uw': power, 'cells': cells,
            'saving_uw': flop_saving + leaf_saving - gate_cost,
        })
    return results


def write_rst(results, sources, path):
    header = ['gate', 'unit', 'gates', 'flops', 'duty %', 'release 1.1 uW', 'gate cells', 'saving uW']
    rows = [[r['gate'], r['unit'].removeprefix('u_').replace('_', ' '), str(r['gates']), f"{r['flops']:,}", f"{100 * r['duty']:.2f}",
             f"{r['power_uw']:,.0f}", str(r['cells']), f"{r['saving_uw']:,.0f}"] for r in results]
    rows.append(['all', '', str(sum(r['gates'] for r in results)), f"{sum(r['flops'] for r in results):,}", '',
                 f"{sum(r['power_uw'] for r in results):,.0f}", str(sum(r['cells'] for r in results)),
                 f"{sum(r['saving_uw'] for r in results):,.0f}"])
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [f'.. generated by scripts/gating_estimate.py from {", ".join(sources)}; do not edit', '', rule,
             '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, '']
    path.write_text('\n'.join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--plan', type=Path, required=True)
    parser.add_argument('--activity', type=Path, required=True, help="register_activity.py's group table")
    parser.add_argument('--instances', type=Path, required=True, help="sign-off's power/instances.tsv")
    parser.add_argument('--rst', type=Path, required=True)
    args = parser.parse_args()
    try:
        plan = read_tsv(args.plan, ['gate', 'unit', 'clock', 'gates', 'groups', 'flops', 'duty', 'enable'])
        activity = read_tsv(args.activity, ['unit', 'group', 'bits', 'duty'])
        results = estimate(plan, activity, flops_by_unit(args.instances))
    except (PlanError, OSError, ValueError) as error:
        print(f'gating_estimate: FAIL: {error}', file=sys.stderr)
        return 1
    write_rst(results, [str(args.plan), str(args.activity), str(args.instances)], args.rst)
    total = sum(r['saving_uw'] for r in results) / 1e3
    print(f"gating_estimate: {len(results)} gates over {sum(r['flops'] for r in results)} flops, "
          f"{sum(r['cells'] for r in results)} gate cells, {total:.2f} mW saved")
    return 0


if __name__ == '__main__':
    sys.exit(main())
