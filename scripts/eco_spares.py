#!/usr/bin/env python3
"""Map a netlist patch onto the spare cells of a routed release netlist.

The patch names release nets and pins (see eco/largest_peak/netlist_patch.txt).
Each new gate and register goes onto the nearest free spare of its type, so
that the change is made in metal alone. The result is the patched netlist, for
the equivalence proof, a list of pin changes for the layout stage, and a report
of the spares used and left.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

SPARE_PREFIX = 'spare_'
OUTPUT_PINS = {'Y', 'X', 'Q', 'L_HI', 'L_LO'}
TILE_UM = 120.0


class PatchError(Exception):
    pass


def escape(name):
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name) else '\\' + name + ' '


# release netlist

class Netlist:
    """A flat structural netlist kept as text, with its instances' pins."""

    def __init__(self, path):
        self.text = Path(path).read_text()
        self.instances = {}
        self.spans = {}
        header_end = self.text.index(');') + 2
        pattern = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$', re.S | re.M)
        for match in pattern.finditer(self.text, header_end):
            name = match.group(2).lstrip('\\')
            pins = {}
            for pin in re.finditer(r'\.(\w+)\(\s*(\\\S+\s|[^\s\)]+)?\s*\)', match.group(3)):
                pins[pin.group(1)] = (pin.group(2) or '').strip().lstrip('\\')
            self.instances[name] = [match.group(1), pins]
            self.spans[name] = (match.start(), match.end())
        if not self.instances:
            raise PatchError(f'{path}: no instances read')
        self.nets = set()
        for _, pins in self.instances.values():
            self.nets.update(net for net in pins.values() if net)
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for name, (_, pins) in self.instances.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def write(self, path, new_nets, changed):
        pieces = []
        last = 0
        for name in sorted(changed, key=lambda item: self.spans[item][0]):
            start, end = self.spans[name]
            master, pins = self.instances[name]
            connections = ',\n    '.join(f'.{pin}({escape(net) if net else ""})' for pin, net in pins.items())
            pieces.append(self.text[last:start])
            pieces.append(f' {master} {escape(name)} ({connections});')
            last = end
        pieces.append(self.text[last:])
        text = ''.join(pieces)
        declarations = ''.join(f' wire {escape(net)};\n' for net in sorted(new_nets))
        header_end = text.index(');') + 2
        Path(path).write_text(text[:header_end] + '\n' + declarations + text[header_end:])


def read_placement(path):
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    places[match.group(1).replace('\\', '')] = (int(match.group(3)), int(match.group(4)))
    if not places:
        raise PatchError(f'{path}: no placed components read')
    return places


# patch description

Gate = collections.namedtuple('Gate', 'net kind pins line')
Register = collections.namedtuple('Register', 'net rtl d like line')
Move = collections.namedtuple('Move', 'instance pin net line')


def read_patch(path):
    gates, registers, moves = [], [], []
    weights = {}
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split('#', 1)[0].split()
        where = f'{path}:{number}'
        if not line:
            continue
        if line[0] == 'gate' and len(line) >= 5 and line[2] == '=':
            pins = dict(item.split('=', 1) for item in line[4:])
            weight = pins.pop('weight', '1')
            if not weight.isdigit() or int(weight) < 1:
                raise PatchError(f'{where}: weight must be a whole number from 1')
            weights[line[1]] = int(weight)
            gates.append(Gate(line[1], line[3], pins, where))
        elif line[0] == 'register' and len(line) == 6 and line[2] == '=':
            fields = dict(item.split('=', 1) for item in line[4:])
            if set(fields) != {'D', 'like'}:
                raise PatchError(f'{where}: a register needs D= and like=')
            registers.append(Register(line[1], line[3], fields['D'], fields['like'], where))
        elif line[0] == 'move' and len(line) == 4:
            moves.append(Move(line[1], line[2], line[3], where))
        else:
            raise PatchError(f'{where}: cannot read "{raw.strip()}"')
    return gates, registers, moves, weights


# spares

def spare_kind(master):
    match = re.fullmatch(r'sg13g2_(\w+?)_\d+', master)
    return match.group(1) if match else master


def free_spares(netlist):
    """Spare gates whose output drives nothing and whose inputs are all on tie
    nets, and spare flops whose D is on a tie net."""
    ties = {net for net, (name, _) in netlist.driver.items()
            if netlist.instances[name][0] in ('sg13g2_tielo', 'sg13g2_tiehi')}
    spares = collections.defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        if not name.startswith(SPARE_PREFIX) or master in ('sg13g2_tielo', 'sg13g2_tiehi'):
            continue
        kind = spare_kind(master)
        if kind == 'sdfrbpq':
            if pins.get('D') in ties:
                spares['flop'].append(name)
        elif kind.startswith('buf'):
            continue
        else:
            # A spare gate's output pin is left out of its instance, or empty.
            output = [pin for pin in pins if pin in OUTPUT_PINS]
            inputs = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
            if (not output or not pins[output[0]]) and inputs and all(net in ties for net in inputs):
                spares[kind].append(name)
    return spares


def clock_root(netlist, net):
    for _ in range(40):
        if net not in netlist.driver:
            return net
        name, _ = netlist.driver[net]
        master, pins = netlist.instances[name]
        if 'slgcp' in master:
            return name
        net = pins.get('A') or pins.get('CLK')
    raise PatchError(f'clock of {net} not traced')


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def build(args):
    netlist = Netlist(args.netlist)
    places = read_placement(args.def_file)
    gates, registers, moves, weights = read_patch(args.patch)

    # @D:FLOP names the net on a flop's D pin in the release
    def resolve(net, where):
        if net.startswith('@D:'):
            flop = net[3:]
            if flop not in netlist.instances:
                raise PatchError(f'{where}: no instance {flop}')
            return netlist.instances[flop][1]['D']
        return net

    new_nets = {gate.net for gate in gates} | {register.net for register in registers}
    for net in new_nets:
        if not net.startswith('eco_') or net in netlist.nets:
            raise PatchError(f'new net {net} must start with eco_ and be new')
    # A pin may name equal release nets, separated by '|' (a signal and its
    # buffered copies). The first stands for them while the spares are chosen,
    # and the pin then takes the one whose driver is nearest.
    used = set()
    choices = {}
    for gate in gates:
        for pin, net in gate.pins.items():
            names = [resolve(name, gate.line) for name in net.split('|')]
            for name in names:
                if name not in new_nets and name not in netlist.nets:
                    raise PatchError(f'{gate.line}: no net {name} in the release netlist')
                if len(names) > 1 and (name in new_nets or name not in netlist.driver):
                    raise PatchError(f'{gate.line}: {name} is no driven release net, so it has no alternatives')
            gate.pins[pin] = names[0]
            if len(names) > 1:
                choices[(gate.net, pin)] = names
            used.add(names[0])
    for register in registers:
        if register.d not in new_nets and register.d not in netlist.nets:
            raise PatchError(f'{register.line}: no net {register.d}')
        if register.like not in netlist.instances:
            raise PatchError(f'{register.line}: no instance {register.like}')
    for move in moves:
        if move.instance not in netlist.instances:
            raise PatchError(f'{move.line}: no instance {move.instance}')
        if move.pin not in netlist.instances[move.instance][1] or move.pin in OUTPUT_PINS:
            raise PatchError(f'{move.line}: {move.instance} has no input pin {move.pin}')
        if move.net not in new_nets and move.net not in netlist.nets:
            raise PatchError(f'{move.line}: no net {move.net}')
    undriven = used - {gate.net for gate in gates} - {register.net for register in registers} - set(netlist.driver)
    undriven -= {net for net in used if net in netlist.nets and net not in netlist.driver and not net.startswith('eco_')}
    if undriven:
        raise PatchError('nets read but driven by nothing: ' + ', '.join(sorted(undriven)))

    # places of the pins each new net and gate connects to
    def place_of(name):
        if name not in places:
            raise PatchError(f'{name} is not placed')
        return places[name]

    fixed_points = collections.defaultdict(list)
    for net in used | {move.net for move in moves}:
        if net in netlist.driver and not net.startswith('eco_'):
            fixed_points[net].append(place_of(netlist.driver[net][0]))
    for move in moves:
        fixed_points[move.net].append(place_of(move.instance))
    for register in registers:
        fixed_points[register.d].append(place_of(register.like))

    readers = collections.defaultdict(list)
    for gate in gates:
        for net in gate.pins.values():
            readers[net].append(gate.net)

    def target(net, estimate):
        points = list(fixed_points.get(net, []))
        gate = gate_by_net.get(net)
        if gate:
            points += [estimate[pin_net] for pin_net in gate.pins.values() if pin_net in estimate]
            points += [fixed_points[pin_net][0] for pin_net in gate.pins.values()
                       if pin_net not in estimate and fixed_points.get(pin_net)]
        points += [estimate[reader] for reader in readers.get(net, []) if reader in estimate]
        if not points:
            return None
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    gate_by_net = {gate.net: gate for gate in gates}
    estimate = {}
    for _ in range(20):
        for net in [gate.net for gate in gates] + [register.net for register in registers]:
            point = target(net, estimate)
            if point:
                estimate[net] = point

    # nearest free spare, hardest first: registers, then gates by kind scarcity
    spares = free_spares(netlist)
    taken = {}
    flop_root = {}
    for register in registers:
        root = clock_root(netlist, netlist.instances[register.like][1]['CLK'])
        candidates = [name for name in spares['flop'] if name not in taken.values()
                      and clock_root(netlist, netlist.instances[name][1]['CLK']) == root]
        if not candidates:
            raise PatchError(f'{register.line}: no free spare flop under {root}')
        choice = min(candidates, key=lambda name: distance(places[name], estimate.get(register.net, places[register.like])))
        taken[register.net] = choice
        flop_root[register.net] = root
    for gate in sorted(gates, key=lambda gate: len(spares.get(gate.kind, []))):
        candidates = [name for name in spares.get(gate.kind, []) if name not in taken.values()]
        if not candidates:
            raise PatchError(f'{gate.line}: no free spare {gate.kind}')
        taken[gate.net] = min(candidates, key=lambda name: distance(places[name], estimate[gate.net]))

    # Moves and swaps among spares of a type, while the wire estimate falls.
    # Each net is measured by the half perimeter of its new pins and its
    # release driver.
    net_points = collections.defaultdict(list)
    item_nets = collections.defaultdict(set)
    for gate in gates:
        item_nets[gate.net].add(gate.net)
        for net in gate.pins.values():
            item_nets[gate.net].add(net)
    for register in registers:
        item_nets[register.net].update((register.net, register.d))
    fixed = collections.defaultdict(list)
    for net, points in fixed_points.items():
        fixed[net] = list(points)
    members = collections.defaultdict(set)
    for item, nets in item_nets.items():
        for net in nets:
            members[net].add(item)

    # A gate's weight scales its output net, so that gates on tight paths
    # stand close to their loads.
    def net_cost(net):
        points = fixed[net] + [places[taken[item]] for item in members[net]]
        if len(points) < 2:
            return 0
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return (max(xs) - min(xs) + max(ys) - min(ys)) * weights.get(net, 1)

    def item_cost(*items):
        return sum(net_cost(net) for net in set().union(*(item_nets[item] for item in items)))

    kind_of = {gate.net: gate.kind for gate in gates}
    for register in registers:
        kind_of[register.net] = 'flop'
    for _ in range(10):
        improved = False
        for item in list(taken):
            kind = kind_of[item]
            pool = spares['flop'] if kind == 'flop' else spares[kind]
            if kind == 'flop':
                pool = [name for name in pool
                        if clock_root(netlist, netlist.instances[name][1]['CLK']) == flop_root[item]]
            owner = {spare: other for other, spare in taken.items()}
            for candidate in pool:
                if candidate == taken[item]:
                    continue
                other = owner.get(candidate)
                if other is not None and kind_of[other] != kind:
                    continue
                involved = (item,) if other is None else (item, other)
                before = item_cost(*involved)
                old = taken[item]
                taken[item] = candidate
                if other is not None:
                    taken[other] = old
                if item_cost(*involved) < before:
                    improved = True
                    owner = {spare: holder for holder, spare in taken.items()}
                else:
                    taken[item] = old
                    if other is not None:
                        taken[other] = candidate
        if not improved:
            break

    added = collections.Counter()
    for gate in gates:
        for pin, net in gate.pins.items():
            if (gate.net, pin) not in choices:
                added[net] += 1
    for (net, pin), names in sorted(choices.items()):
        spare = places[taken[net]]
        room = [name for name in names if len(netlist.loads[name]) + added[name] < args.max_fanout] or names
        choice = min(room, key=lambda name: distance(places[netlist.driver[name][0]], spare))
        gate_by_net[net].pins[pin] = choice
        added[choice] += 1

    # register outputs are the spare flops' Q nets, which stay on their scan chains
    rename = {register.net: netlist.instances[taken[register.net]][1]['Q'] for register in registers}
    for register in registers:
        if not rename[register.net]:
            raise PatchError(f'{taken[register.net]} has no Q net')

    def real(net):
        return rename.get(net, net)

    # reset of a register: that of the nearest release flop of the like flop's unit
    unit = lambda name: name.split('.', 1)[0]
    changes = []
    changed = set()
    # The nearest reset net of the unit that has a load to spare.
    reset_loads = collections.Counter()
    for register in registers:
        spare = taken[register.net]
        same_unit = [name for name, (master, pins) in netlist.instances.items()
                     if unit(name) == unit(register.like) and 'sdfrbpq' in master and pins.get('RESET_B')]
        for name in sorted(same_unit, key=lambda name: distance(places[name], places[spare])):
            net = netlist.instances[name][1]['RESET_B']
            if len(netlist.loads[net]) + reset_loads[net] < args.max_fanout:
                break
        else:
            raise PatchError(f'{register.line}: no reset net of {unit(register.like)} has a load to spare')
        reset_loads[net] += 1
        changes.append((spare, 'D', real(register.d)))
        changes.append((spare, 'RESET_B', net))
    for gate in gates:
        spare = taken[gate.net]
        master, pins = netlist.instances[spare]
        inputs = [pin for pin in pins if pin not in OUTPUT_PINS]
        if sorted(inputs) != sorted(gate.pins):
            raise PatchError(f'{gate.line}: {master} has pins {sorted(inputs)}')
        for pin, net in gate.pins.items():
            changes.append((spare, pin, real(net)))
        changes.append((spare, 'X' if gate.kind == 'xor2' else 'Y', gate.net))
    for move in moves:
        changes.append((move.instance, move.pin, real(move.net)))

    seen = set()
    for instance, pin, net in changes:
        if (instance, pin) in seen:
            raise PatchError(f'{instance}/{pin} is changed twice')
        seen.add((instance, pin))
        netlist.instances[instance][1][pin] = net
        changed.add(instance)

    # No net may drive more loads than the kit's fanout limit.
    loads = collections.Counter()
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net and pin not in OUTPUT_PINS:
                loads[net] += 1
    touched = {net for _, _, net in changes}
    over = sorted(f'{net} ({loads[net]})' for net in touched if loads[net] > args.max_fanout)
    if over:
        raise PatchError(f'nets over the fanout limit of {args.max_fanout}: ' + ', '.join(over))

    netlist.write(args.out_netlist, {gate.net for gate in gates}, changed)
    with open(args.out_changes, 'w') as handle:
        handle.write('# pin changes on release 1.2\'s routed database, made by scripts/eco_spares.py from '
                     f'{args.patch}\n')
        for instance, pin, net in changes:
            handle.write(f'connect {instance} {pin} {net}\n')

    # report: spares used by type and tile, wire estimates, spares left
    def tile(name):
        x, y = places[name]
        return (int(x / 1000 // TILE_UM * TILE_UM), int(y / 1000 // TILE_UM * TILE_UM))

    used_spares = sorted(taken.values())
    by_type = collections.Counter(spare_kind(netlist.instances[name][0]) for name in used_spares)
    by_tile = collections.Counter(tile(name) for name in used_spares)
    # New wire of each net: for a new net the half perimeter of its pins, for a
    # release net the distance from each new pin to the nearest release pin.
    new_wire = {}
    points_of = collections.defaultdict(list)
    for instance, pin, net in changes:
        points_of[net].append(places[instance])
    for net, points in points_of.items():
        if net in netlist.driver or net in netlist.loads:
            release = []
            if net in netlist.driver:
                release.append(places[netlist.driver[net][0]])
            release += [places[name] for name, _ in netlist.loads.get(net, []) if name not in changed]
            if release:
                new_wire[net] = max(min(distance(point, other) for other in release) for point in points) / 1000
                continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        new_wire[net] = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000
    spans = new_wire
    remaining = {kind: len(names) - by_type.get(kind if kind != 'flop' else 'sdfrbpq', 0) for kind, names in spares.items()}
    with open(args.report, 'w') as handle:
        handle.write('Release 1.3 netlist patch on spare cells\n\n')
        handle.write(f'{len(gates)} gates and {len(registers)} registers on spares, {len(moves)} release pins moved, '
                     f'{len(changes)} pin changes\n\n')
        handle.write('spare type       used   free before   left\n')
        for kind in sorted(spares):
            key = 'sdfrbpq' if kind == 'flop' else kind
            handle.write(f'{key:<16} {by_type.get(key, 0):>4} {len(spares[kind]):>13} {remaining[kind]:>6}\n')
        free_by_tile = collections.Counter(tile(name) for names in spares.values() for name in names)
        handle.write(f'\nspares used by tile of {TILE_UM:.0f} um (lower left corner, um), against the free spares '
                     'of the tile\n')
        handle.write('     x      y  used  free before\n')
        for (x, y), count in sorted(by_tile.items()):
            handle.write(f'{x:>6} {y:>6} {count:>5} {free_by_tile[(x, y)]:>12}\n')
        handle.write('\nregisters\n')
        for register in registers:
            spare = taken[register.net]
            handle.write(f'{register.rtl:<32} {spare:<20} {flop_root[register.net]:<18} Q net {rename[register.net]}\n')
        handle.write(f'\nnew wire, estimated: {sum(spans.values()):.0f} um in all; longest nets (um)\n')
        for net, span in sorted(spans.items(), key=lambda item: -item[1])[:10]:
            handle.write(f'{net:<40} {span:>8.1f}\n')
        handle.write('\ngate map\n')
        for gate in gates:
            spare = taken[gate.net]
            x, y = places[spare]
            handle.write(f'{gate.net:<32} {spare:<20} {x / 1000:>8.2f} {y / 1000:>8.2f}\n')
    print(f'{len(gates)} gates and {len(registers)} registers on spares, {len(changes)} pin changes, '
          f'longest net {max(spans.values()):.0f} um')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True, help='routed release netlist')
    parser.add_argument('--def', dest='def_file', required=True, help='routed release DEF, for the places')
    parser.add_argument('--patch', required=True, help='netlist patch description')
    parser.add_argument('--out-netlist', required=True)
    parser.add_argument('--out-changes', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--max-fanout', type=int, default=8, help='loads a net may drive')
    args = parser.parse_args()
    try:
        build(args)
    except PatchError as error:
        print(f'eco_spares: {error}', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
