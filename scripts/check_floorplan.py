#!/usr/bin/env python3
"""Hold the placed design and the layout settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
import tomllib
from pathlib import Path

TOP = 'carrier_recovery'
SRAM = 'RM_IHPSG13_1P_512x64_c2_bm_bist'

# floorplan targets
START_UTILIZATION = (52.0, 54.0)
PLACED_UTILIZATION_MAX = 62.0
ASPECT = (1.58, 1.62)
# outline fixed at RTL freeze from the scan netlist at 53% (doc/plan.rst, Floorplan)
FROZEN_CORE_UM = (2391.36, 1496.88)
EAST_STRIP = (90.0, 110.0)
COLUMN_GAP = (35.0, 45.0)
CHANNEL = (300.0, 400.0)
PAIR_GAP_MIN = 1.8
PAIR_GAP_MAX = 8.0
HALO_PINS_MIN = 10.0
HALO_MIN = 2.0
CLOCK_FROM_MIDDLE = 0.02
SITE_WIDTH = 0.48
MANUFACTURING_GRID = 0.005

WEST = ['clk', 'rst_n', 'in_*', 'reg_*', 'test_mode', 'scan_en', 'scan_in*']
EAST = ['out_*', 'scan_out*']
ROUTING_LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']

CLK_CHAINS = 8
SCAN_TWIN = {
    'sg13g2_dfrbp_1': 'sg13g2_sdfrbp_1',
    'sg13g2_dfrbp_2': 'sg13g2_sdfrbp_2',
    'sg13g2_dfrbpq_1': 'sg13g2_sdfrbpq_1',
    'sg13g2_dfrbpq_2': 'sg13g2_sdfrbpq_2',
}
SCAN_OUT_GATE = 'sg13g2_and2_1'
CLOCK_GATE = 'sg13g2_slgcp_1'
NOT_COUNTED = ('sg13g2_fill_', 'sg13g2_decap_')


class CheckError(Exception):
    pass


def match(name, patterns):
    return any(re.fullmatch(re.escape(p).replace(r'\*', '.*'), name) for p in patterns)


# LEF: sizes and pin directions

def read_lef(paths):
    cells = {}
    sites = {}
    for path in paths:
        name = pin = site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == 'SITE' and not name:
                site = words[1]
            elif site and words[0] == 'SIZE':
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif line.startswith('MACRO '):
                name = words[1]
                cells[name] = {'size': None, 'pins': {}, 'block': False}
            elif name and words[0] == 'SIZE':
                cells[name]['size'] = (float(words[1]), float(words[3]))
            elif name and words[0] == 'CLASS' and words[1] == 'BLOCK':
                cells[name]['block'] = True
            elif name and words[0] == 'PIN':
                pin = words[1]
                cells[name]['pins'][pin] = 'INOUT'
            elif name and pin and words[0] == 'DIRECTION':
                cells[name]['pins'][pin] = words[1]
            elif name and words[:2] == ['END', name]:
                name = pin = None
    return cells, sites


# DEF: the sections that the checks read

def statements(text, section):
    found = re.search(rf'^\s*{section}\b[^;]*;(.*?)^\s*END {section}\b', text, re.S | re.M)
    if not found:
        return None
    body = re.sub(r'#[^\n]*', '', found.group(1))
    return [s.split() for s in re.split(r';\s*\n', body) if s.strip()]


def point(words, at):
    return float(words[at + 1]), float(words[at + 2])


class Design:
    def __init__(self, path, cells, sites):
        text = Path(path).read_text()
        self.path = path
        self.cells = cells
        units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
        if not units:
            raise CheckError(f'{path}: no UNITS')
        self.dbu = float(units.group(1))
        die = re.search(r'DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
        if not die:
            raise CheckError(f'{path}: no rectangular DIEAREA')
        self.die = [int(v) / self.dbu for v in die.groups()]

        self.rows = []
        for found in re.finditer(r'^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
            x, y = int(found.group(2)) / self.dbu, int(found.group(3)) / self.dbu
            count, step = int(found.group(5)), int(found.group(7)) / self.dbu
            if found.group(1) not in sites:
                raise CheckError(f'{path}: no LEF size for site {found.group(1)}')
            self.rows.append((x, y, x + count * step, y + sites[found.group(1)][1]))
        if not self.rows:
            raise CheckError(f'{path}: no rows')
        self.core = [min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                     max(r[2] for r in self.rows), max(r[3] for r in self.rows)]

        self.insts = {}
        for words in statements(text, 'COMPONENTS') or []:
            if words[0] != '-':
                continue
            name, master = words[1], words[2]
            place = None
            for status in ('PLACED', 'FIXED', 'COVER'):
                if status in words:
                    at = words.index(status)
                    place = (status, *point(words, at + 1), words[at + 5])
            self.insts[name] = {'master': master, 'place': place}

        self.pins = {}
        for words in statements(text, 'PINS') or []:
            if words[0] != '-':
                continue
            name = words[1]
            layers = [words[i + 1] for i, w in enumerate(words) if w == 'LAYER']
            places = [point(words, i + 1) for i, w in enumerate(words) if w in ('PLACED', 'FIXED')]
            direction = words[words.index('DIRECTION') + 1] if 'DIRECTION' in words else None
            self.pins[name] = {'layers': layers, 'places': places, 'special': 'SPECIAL' in words,
                               'direction': direction}

        self.blockages = []
        for words in statements(text, 'BLOCKAGES') or []:
            if words[:2] == ['-', 'PLACEMENT'] and 'RECT' in words:
                at = words.index('RECT')
                (x1, y1), (x2, y2) = point(words, at + 1), point(words, at + 5)
                self.blockages.append([v / self.dbu for v in (x1, y1, x2, y2)])

        self.nets = {}
        for words in statements(text, 'NETS') or []:
            if words[0] != '-':
                continue
            ends = words.index('+') if '+' in words else len(words)
            terms = []
            i = 2
            while i < ends:
                if words[i] == '(':
                    terms.append((words[i + 1], words[i + 2]))
                    i += 4
                else:
                    i += 1
            self.nets[words[1]] = terms
        self.routed_layers = set()
        nets = re.search(r'^NETS.*?^END NETS', text, re.S | re.M)
        for found in re.finditer(r'(?:ROUTED|NEW)\s+(\S+)', nets.group(0) if nets else ''):
            self.routed_layers.add(found.group(1))

        self.special_text = ''
        special = re.search(r'^SPECIALNETS.*?^END SPECIALNETS', text, re.S | re.M)
        if special:
            self.special_text = special.group(0)
        vias = re.search(r'^VIAS.*?^END VIAS', text, re.S | re.M)
        self.vias_text = vias.group(0) if vias else ''

        # net of each pin, and the pins of each net
        self.net_of = {}
        for net, terms in self.nets.items():
            for term in terms:
                self.net_of[term] = net

    def size(self, master):
        if master not in self.cells or not self.cells[master]['size']:
            raise CheckError(f'{self.path}: no LEF size for {master}')
        return self.cells[master]['size']

    def box(self, name):
        inst = self.insts[name]
        if not inst['place']:
            raise CheckError(f'{name} is not placed')
        _, x, y, orient = inst['place']
        w, h = self.size(inst['master'])
        if orient in ('E', 'W', 'FE', 'FW'):
            w, h = h, w
        return [x / self.dbu, y / self.dbu, x / self.dbu + w, y / self.dbu + h]

    def direction(self, inst, pin):
        if inst == 'PIN':
            # a port that is an input drives its net
            return 'OUTPUT' if self.pins.get(pin, {}).get('direction') == 'INPUT' else 'INPUT'
        return self.cells[self.insts[inst]['master']]['pins'].get(pin, 'INOUT')

    def loads(self, net):
        return [t for t in self.nets.get(net, []) if self.direction(*t) == 'INPUT']

    def driver(self, net):
        drivers = [t for t in self.nets.get(net, []) if self.direction(*t) == 'OUTPUT']
        return drivers[0] if len(drivers) == 1 else None

    def master(self, inst):
        return self.insts[inst]['master']


def is_buffer(master):
    return re.fullmatch(r'sg13g2_buf_\d+', master) is not None


def is_inverter(master):
    return re.fullmatch(r'sg13g2_inv_\d+', master) is not None


def through_buffers(design, net, inverted=False):
    """Loads of a net, looking through buffers and pairs of inverters."""
    found = []
    for inst, pin in design.loads(net):
        master = design.master(inst) if inst != 'PIN' else ''
        if is_buffer(master) or is_inverter(master):
            out = design.net_of.get((inst, 'X' if is_buffer(master) else 'Y'))
            if out:
                found += through_buffers(design, out, inverted != is_inverter(master))
        elif not inverted:
            found.append((inst, pin))
    return found


def source_of(design, net):
    """The port or cell pin that drives a net, looking back through buffers
    and pairs of inverters."""
    inverted = False
    for _ in range(100):
        driver = design.driver(net)
        if driver is None:
            return None
        inst, pin = driver
        master = design.master(inst) if inst != 'PIN' else ''
        if not (is_buffer(master) or is_inverter(master)):
            return None if inverted else driver
        inverted = inverted != is_inverter(master)
        net = design.net_of.get((inst, 'A'))
        if net is None:
            return None
    return None


# checks

def check_settings(settings_path, limits_path, failures):
    settings = {}
    for line in Path(settings_path).read_text().splitlines():
        found = re.match(r'\s*set (\w+) (\S+)\s*$', line)
        if found:
            settings[found.group(1)] = found.group(2)
    limits = tomllib.loads(Path(limits_path).read_text())
    top = limits.get('routing', {}).get('top_layer')
    if not top:
        failures.append(f'{limits_path}: no routing top_layer')
        return settings
    layers = settings.get('signal_layers', '')
    if not re.fullmatch(r'Metal\d-Metal\d', layers):
        failures.append(f'settings: signal_layers "{layers}" is no layer range')
    elif ROUTING_LAYERS.index(layers.split('-')[1]) > ROUTING_LAYERS.index(top):
        failures.append(f'settings: signals reach {layers.split("-")[1]}, above {top}')
    for name, want in (('core_utilization', 0.53), ('core_aspect', 1.6)):
        if name not in settings or abs(float(settings[name]) - want) > 1e-6:
            failures.append(f'settings: {name} is {settings.get(name)}, not {want}')
    return settings


def check_outline(design, start, failures, figures):
    x1, y1, x2, y2 = design.core
    width, height = x2 - x1, y2 - y1
    figures['core_um'] = f'{width:.2f} x {height:.2f}'
    if abs(width - FROZEN_CORE_UM[0]) > 1e-3 or abs(height - FROZEN_CORE_UM[1]) > 1e-3:
        failures.append(f'core {width:.2f} x {height:.2f} um is not the outline frozen at '
                        f'{FROZEN_CORE_UM[0]} x {FROZEN_CORE_UM[1]} um')
    aspect = width / height
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        failures.append(f'core aspect {aspect:.3f} outside {ASPECT[0]} to {ASPECT[1]}')
    die = design.die
    for side, margin in (('west', x1 - die[0]), ('south', y1 - die[1]), ('east', die[2] - x2), ('north', die[3] - y2)):
        if margin < 17.0:
            failures.append(f'{side} margin {margin:.2f} um leaves no room for the supply ring')

    cells = macros = 0.0
    for name, inst in design.insts.items():
        w, h = design.size(inst['master'])
        if design.cells[inst['master']]['block']:
            macros += w * h
        elif not inst['master'].startswith(NOT_COUNTED):
            cells += w * h
    placed = 100 * (cells + macros) / (width * height)
    figures['placed_utilization_pct'] = f'{placed:.1f}'
    if placed > PLACED_UTILIZATION_MAX:
        failures.append(f'placed utilization {placed:.1f}% over {PLACED_UTILIZATION_MAX}%')

    if start is not None:
        cells = 0.0
        for inst in start.insts.values():
            master = SCAN_TWIN.get(inst['master'], inst['master'])
            if not start.cells[master]['block']:
                w, h = start.size(master)
                cells += w * h
        w, h = start.size(SCAN_OUT_GATE)
        cells += (CLK_CHAINS + 1) * w * h
        utilization = 100 * (cells + macros) / (width * height)
        figures['start_utilization_pct'] = f'{utilization:.1f}'
        if not START_UTILIZATION[0] <= utilization <= START_UTILIZATION[1]:
            failures.append(f'starting utilization {utilization:.1f}% outside {START_UTILIZATION[0]} to {START_UTILIZATION[1]}%')


def check_macros(design, failures, figures):
    x1, y1, x2, y2 = design.core
    names = [n for n, i in design.insts.items() if i['master'] == SRAM]
    others = [n for n, i in design.insts.items() if design.cells[i['master']]['block'] and i['master'] != SRAM]
    if others:
        failures.append(f'unexpected blocks: {", ".join(others)}')
    if len(names) != 8:
        failures.append(f'{len(names)} macros of {SRAM}, not 8')
        return
    boxes = {n: design.box(n) for n in names}
    for name in names:
        status, x, y, _ = design.insts[name]['place']
        if status != 'FIXED':
            failures.append(f'{name} is {status}, not FIXED')
        bx1, by1, bx2, by2 = boxes[name]
        if bx1 < x1 - 1e-6 or by1 < y1 - 1e-6 or bx2 > x2 + 1e-6 or by2 > y2 + 1e-6:
            failures.append(f'{name} leaves the core')
        for value in (x, y):
            if round(value) % round(MANUFACTURING_GRID * design.dbu):
                failures.append(f'{name} is off the manufacturing grid')
        if round(x - x1 * design.dbu) % round(SITE_WIDTH * design.dbu):
            failures.append(f'{name} is off the site grid')

    columns = sorted({round(b[0], 3) for b in boxes.values()})
    if len(columns) != 2:
        failures.append(f'macros stand in {len(columns)} columns, not 2')
        return
    width = design.size(SRAM)[0]
    gap = columns[1] - columns[0] - width
    strip = x2 - (columns[1] + width)
    figures['column_gap_um'] = f'{gap:.2f}'
    figures['east_strip_um'] = f'{strip:.2f}'
    if not COLUMN_GAP[0] <= gap <= COLUMN_GAP[1]:
        failures.append(f'gap between the columns {gap:.2f} um outside {COLUMN_GAP[0]} to {COLUMN_GAP[1]}')
    if not EAST_STRIP[0] <= strip <= EAST_STRIP[1]:
        failures.append(f'east strip {strip:.2f} um outside {EAST_STRIP[0]} to {EAST_STRIP[1]}')

    channels = []
    for column in columns:
        stack = sorted((b[1], n) for n, b in boxes.items() if round(b[0], 3) == column)
        if len(stack) != 4:
            failures.append(f'column at x {column} holds {len(stack)} macros, not 4')
            continue
        for row, (_, name) in enumerate(stack):
            orient = design.insts[name]['place'][3]
            want = 'FS' if row % 2 == 0 else 'N'
            if orient != want:
                failures.append(f'{name} in row {row} is {orient}, not {want} (pins must face the channel)')
        rows = [boxes[n] for _, n in stack]
        if abs(rows[0][1] - y1) > 1e-3:
            failures.append(f'row 0 of column at x {column} is off the south core edge')
        if abs(rows[3][3] - y2) > 1e-3:
            failures.append(f'row 3 of column at x {column} is off the north core edge')
        pair = rows[2][1] - rows[1][3]
        if not PAIR_GAP_MIN <= pair <= PAIR_GAP_MAX:
            failures.append(f'rows 1 and 2 of column at x {column} are {pair:.2f} um apart, '
                            f'not back to back with {PAIR_GAP_MIN} um of PWell between their wells')
        for low, high in ((0, 1), (2, 3)):
            channels.append(rows[high][1] - rows[low][3])
    for channel in channels:
        if not CHANNEL[0] <= channel <= CHANNEL[1]:
            failures.append(f'channel of {channel:.2f} um outside {CHANNEL[0]} to {CHANNEL[1]}')
    if channels:
        figures['channels_um'] = ', '.join(f'{c:.2f}' for c in sorted(set(round(c, 2) for c in channels)))
    check_halos(design, boxes, failures)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_halos(design, boxes, failures):
    # pin side: bottom for N, top for FS
    for name, box in boxes.items():
        orient = design.insts[name]['place'][3]
        if orient == 'N':
            strip = [box[0], box[1] - HALO_PINS_MIN, box[2], box[1]]
        else:
            strip = [box[0], box[3], box[2], box[3] + HALO_PINS_MIN]
        covered = any(b[0] <= strip[0] + 1e-3 and b[2] >= strip[2] - 1e-3 and
                      b[1] <= strip[1] + 1e-3 and b[3] >= strip[3] - 1e-3 for b in design.blockages)
        if not covered:
            failures.append(f'{name}: no placement blockage {HALO_PINS_MIN} um deep on its pin side')
        keep_out = [box[0] - HALO_MIN, box[1] - HALO_MIN, box[2] + HALO_MIN, box[3] + HALO_MIN]
        crowding = []
        for other, inst in design.insts.items():
            if inst['master'] == SRAM or not inst['place']:
                continue
            cell = design.box(other)
            if overlap(cell, keep_out) or overlap(cell, strip):
                crowding.append(other)
        if crowding:
            failures.append(f'{name}: {len(crowding)} cells inside its halo, such as {crowding[0]}')


def check_pins(design, failures, figures):
    die = design.die
    height = die[3] - die[1]
    ports = {n: p for n, p in design.pins.items() if not p['special']}
    top = ROUTING_LAYERS.index('Metal5')
    for name, pin in ports.items():
        if not pin['places']:
            failures.append(f'port {name} is not placed')
            continue
        x, y = (v / design.dbu for v in pin['places'][0])
        base = name.split('[')[0]
        if match(base, WEST) or match(name, WEST):
            if abs(x - die[0]) > 1.0:
                failures.append(f'port {name} is not on the west edge (x {x:.2f})')
        elif match(base, EAST) or match(name, EAST):
            if abs(x - die[2]) > 1.0:
                failures.append(f'port {name} is not on the east edge (x {x:.2f})')
        else:
            failures.append(f'port {name} has no edge in the interface')
        for layer in pin['layers']:
            if layer not in ROUTING_LAYERS or ROUTING_LAYERS.index(layer) > top:
                failures.append(f'port {name} is on {layer}, above Metal5')
    clk = ports.get('clk')
    if clk and clk['places']:
        offset = abs(clk['places'][0][1] / design.dbu - (die[1] + height / 2)) / height
        figures['clk_from_middle_pct'] = f'{100 * offset:.2f}'
        if offset > CLOCK_FROM_MIDDLE:
            failures.append(f'clk is {100 * offset:.1f}% of the edge away from the middle of the west edge')
    for net in ('VDD', 'VSS'):
        pin = design.pins.get(net)
        if not pin or not pin['special']:
            failures.append(f'no supply pin {net}')
        elif set(pin['layers']) != {'TopMetal1'}:
            failures.append(f'supply pin {net} on {", ".join(sorted(set(pin["layers"])))}, not TopMetal1 alone')


def check_layers(design, failures):
    for text, what in ((design.special_text, 'supply wires'), (design.vias_text, 'vias')):
        if re.search(r'\bTop(Metal|Via)2\b', text):
            failures.append(f'{what} on TopMetal2, which is the chip\'s')
    for layer in design.routed_layers:
        if layer in ROUTING_LAYERS and ROUTING_LAYERS.index(layer) > ROUTING_LAYERS.index('Metal5'):
            failures.append(f'signal wires on {layer}')


def clock_domains(design):
    owner = {}
    for clock in ('clk', 'reg_clk'):
        net = design.net_of.get(('PIN', clock))
        if net is None:
            continue
        todo = [net]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in design.loads(net):
                if inst == 'PIN':
                    continue
                master = design.master(inst)
                out = None
                if is_buffer(master) and pin == 'A':
                    out = design.net_of.get((inst, 'X'))
                elif is_inverter(master) and pin == 'A':
                    out = design.net_of.get((inst, 'Y'))
                elif master == CLOCK_GATE and pin == 'CLK':
                    out = design.net_of.get((inst, 'GCLK'))
                elif pin == 'CLK':
                    owner.setdefault(inst, set()).add(clock)
                if out:
                    todo.append(out)
    return owner


def is_stage(design, inst):
    if 'first_stage' in inst:
        return True
    net = design.net_of.get((inst, 'Q'))
    if net is None:
        return False
    loads = [t for t in through_buffers(design, net) if t[1] != 'SCD']
    return len(loads) == 1 and loads[0][0] != 'PIN' and loads[0][1] == 'D'


def drives_scan_out(design, inst):
    if inst == 'PIN' or design.master(inst) != SCAN_OUT_GATE:
        return False
    out = design.net_of.get((inst, 'X'))
    return out is not None and any(t[0] == 'PIN' and t[1].startswith('scan_out[')
                                   for t in through_buffers(design, out))


def check_scan(design, failures, figures):
    scan = {n for n, i in design.insts.items() if i['master'] in SCAN_TWIN.values()}
    plain = [n for n, i in design.insts.items() if i['master'] in SCAN_TWIN]
    if plain:
        failures.append(f'{len(plain)} flops without scan, such as {plain[0]}')
    if not scan:
        failures.append('no scan flops')
        return
    owner = clock_domains(design)
    for name in scan:
        for pin, port in (('SCE', 'scan_en'),):
            net = design.net_of.get((name, pin))
            if net is None or source_of(design, net) != ('PIN', port):
                failures.append(f'{name}/{pin} is not driven by {port}')
                break
    for name, inst in design.insts.items():
        if inst['master'] == CLOCK_GATE:
            net = design.net_of.get((name, 'SCE'))
            if net is None or source_of(design, net) != ('PIN', 'test_mode'):
                failures.append(f'clock gate {name} has no test enable from test_mode')

    chained = {}
    lengths = []
    for k in range(CLK_CHAINS + 1):
        clock = 'clk' if k < CLK_CHAINS else 'reg_clk'
        net = design.net_of.get(('PIN', f'scan_in[{k}]'))
        chain = []
        while net is not None:
            loads = [t for t in through_buffers(design, net) if t[1] == 'SCD' or
                     drives_scan_out(design, t[0])]
            if len(loads) != 1:
                failures.append(f'chain {k}: {len(loads)} scan loads after {chain[-1] if chain else "scan_in"}')
                chain = None
                break
            inst, pin = loads[0]
            if pin != 'SCD':
                # the gate to scan_out
                out = design.net_of.get((inst, 'X'))
                other = design.net_of.get((inst, 'A' if pin == 'B' else 'B'))
                ends = [t for t in through_buffers(design, out)] if out else []
                if ends != [('PIN', f'scan_out[{k}]')]:
                    failures.append(f'chain {k} ends in {inst}, which does not drive scan_out[{k}] alone')
                if other is None or source_of(design, other) != ('PIN', 'test_mode'):
                    failures.append(f'chain {k}: the gate {inst} is not enabled by test_mode')
                break
            if inst in chained or inst in chain:
                failures.append(f'chain {k}: {inst} is stitched twice')
                chain = None
                break
            chain.append(inst)
            net = design.net_of.get((inst, 'Q'))
        else:
            failures.append(f'chain {k} is open')
            continue
        if chain is None:
            continue
        if not chain:
            failures.append(f'chain {k} holds no flop')
            continue
        for inst in chain:
            chained[inst] = k
            if owner.get(inst) != {clock}:
                failures.append(f'chain {k}: {inst} is clocked by {sorted(owner.get(inst, [])) or "nothing"}, not {clock}')
                break
        if is_stage(design, chain[-1]):
            failures.append(f'chain {k} ends on {chain[-1]}, a synchronizer stage')
        lengths.append(len(chain))
    missing = scan - set(chained)
    if missing:
        failures.append(f'{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}')
    if len(lengths) == CLK_CHAINS + 1:
        figures['chain_lengths'] = ' '.join(str(n) for n in lengths)
        clk_lengths = lengths[:CLK_CHAINS]
        if max(clk_lengths) - min(clk_lengths) > 1:
            failures.append(f'clk chains differ in length: {min(clk_lengths)} to {max(clk_lengths)} flops')


def main():
    platform = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms/ihp-sg13g2/lef'
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='placed', type=Path, default=Path('build/layout/detail_place.def'))
    parser.add_argument('--start', type=Path, default=Path('build/layout/floorplan.def'),
                        help='DEF of the floorplan stage, for the starting utilization')
    parser.add_argument('--settings', type=Path, default=Path('flow/settings.tcl'))
    parser.add_argument('--limits', type=Path, default=Path(f'signoff/{TOP}.limits.toml'))
    parser.add_argument('--lef', type=Path, nargs='*', default=[
        platform / 'sg13g2_stdcell.lef', platform / f'{SRAM}.lef'])
    args = parser.parse_args()

    failures = []
    figures = {}
    try:
        for path in [args.placed, args.start, args.settings, args.limits, *args.lef]:
            if not path.is_file():
                raise CheckError(f'missing {path}')
        cells, sites = read_lef(args.lef)
        design = Design(args.placed, cells, sites)
        start = Design(args.start, cells, sites)
        check_settings(args.settings, args.limits, failures)
        check_outline(design, start, failures, figures)
        check_macros(design, failures, figures)
        check_pins(design, failures, figures)
        check_layers(design, failures)
        check_scan(design, failures, figures)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f'check_floorplan: cannot check: {error}', file=sys.stderr)
        return 2

    for name, value in figures.items():
        print(f'{name}: {value}')
    for failure in failures:
        print(f'FAIL {failure}')
    print(f'floorplan check: {"FAIL" if failures else "PASS"} ({len(failures)} failures)')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
