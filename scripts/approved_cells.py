#!/usr/bin/env python3
"""Derive the yield-approved subset of the SG13G2 standard cells from the installed kit."""

import argparse
import itertools
import os
import re
import sys
from pathlib import Path


class KitError(Exception):
    pass


# Liberty reader

LIBERTY_TOKEN = re.compile(r'[ \t\r]*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|(\n)|([^\s(){}:;,"]+))')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        return self.attributes.get(name, default)


def liberty_tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    position = 0
    line = 1
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if not rest:
                break
            raise KitError(f'line {line}: cannot read "{rest[:40]}"')
        position = match.end()
        string, mark, newline, word = match.groups()
        if newline:
            line += 1
            tokens.append(('\n', '\n', line))
        elif string is not None:
            tokens.append(('word', string[1:-1], line))
        elif mark:
            tokens.append((mark, mark, line))
        elif word:
            tokens.append(('word', word, line))
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(Path(path).read_text())
    index = 0

    def peek(skip_newlines=True):
        nonlocal index
        while skip_newlines and index < len(tokens) and tokens[index][0] == '\n':
            index += 1
        return tokens[index] if index < len(tokens) else ('end', '', -1)

    def take(kind):
        token = peek()
        if token[0] != kind:
            raise KitError(f'{path}: line {token[2]}: expected "{kind}", found "{token[1]}"')
        nonlocal index
        index += 1
        return token

    def statements(group):
        nonlocal index
        while True:
            token = peek()
            if token[0] == '}' or token[0] == 'end':
                return
            name = take('word')[1]
            following = peek()
            if following[0] == ':':
                index += 1
                words = []
                while True:
                    token = peek(skip_newlines=False)
                    if token[0] in (';', '\n', '}', 'end'):
                        if token[0] in (';', '\n'):
                            index += 1
                        break
                    words.append(token[1])
                    index += 1
                group.attributes[name] = ' '.join(words)
            elif following[0] == '(':
                index += 1
                args = []
                while peek()[0] != ')':
                    token = peek()
                    if token[0] == ',':
                        index += 1
                        continue
                    args.append(token[1])
                    index += 1
                take(')')
                if peek()[0] == '{':
                    index += 1
                    child = Group(name, args)
                    statements(child)
                    take('}')
                    group.groups.append(child)
                else:
                    if peek()[0] == ';':
                        index += 1
                    group.attributes[name] = args
            else:
                raise KitError(f'{path}: line {following[2]}: unexpected "{following[1]}" after "{name}"')

    root = Group('root', [])
    statements(root)
    if peek()[0] != 'end':
        raise KitError(f'{path}: unbalanced braces near line {peek()[2]}')
    libraries = root.children('library')
    if len(libraries) != 1:
        raise KitError(f'{path}: expected one library group, found {len(libraries)}')
    return libraries[0]


# Boolean functions of Liberty

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        name, constant, mark = match.groups()
        if name:
            tokens.append(('name', name))
        elif constant:
            tokens.append(('const', int(constant)))
        elif mark and mark.strip():
            if mark not in "!'&*|+^()":
                raise KitError(f'function "{text}": unknown operator "{mark}"')
            tokens.append((mark, mark))
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else 'end'

    def advance():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in ('|', '+'):
            advance()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ('or', terms)

    def conjunction():
        terms = [exclusive()]
        while peek() in ('&', '*', 'name', 'const', '(', '!'):
            if peek() in ('&', '*'):
                advance()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ('and', terms)

    def exclusive():
        terms = [unary()]
        while peek() == '^':
            advance()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ('xor', terms)

    def unary():
        if peek() == '!':
            advance()
            node = ('not', [unary()])
        elif peek() == '(':
            advance()
            node = disjunction()
            if advance()[0] != ')':
                raise KitError(f'function "{text}": unbalanced parentheses')
        elif peek() == 'name':
            node = ('name', advance()[1])
        elif peek() == 'const':
            node = ('const', advance()[1])
        else:
            raise KitError(f'function "{text}": unexpected end')
        while peek() == "'":
            advance()
            node = ('not', [node])
        return node

    tree = disjunction()
    if position != len(tokens):
        raise KitError(f'function "{text}": trailing text')
    return tree


def evaluate(tree, values):
    kind, body = tree
    if kind == 'name':
        if body not in values:
            raise KitError(f'function refers to unknown pin {body}')
        return values[body]
    if kind == 'const':
        return body
    results = [evaluate(item, values) for item in body]
    if kind == 'not':
        return 1 - results[0]
    if kind == 'and':
        return int(all(results))
    if kind == 'or':
        return int(any(results))
    return sum(results) % 2


# Cell facts from Liberty

class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.area = float(group.value('area', 'nan'))
        self.pins = {}
        for pin in self.pin_groups(group):
            self.pins[pin.args[0]] = pin
        self.inputs = sorted(name for name, pin in self.pins.items() if pin.value('direction') == 'input')
        self.outputs = sorted(name for name, pin in self.pins.items() if pin.value('direction') == 'output')
        self.three_state = sorted(name for name, pin in self.pins.items() if pin.value('three_state'))
        self.latches = group.children('latch')
        self.flip_flops = group.children('ff')
        self.clock_gate = group.value('clock_gating_integrated_cell')

    @staticmethod
    def pin_groups(group):
        pins = list(group.children('pin'))
        for bus in group.children('bus') + group.children('bundle'):
            pins.extend(bus.children('pin'))
        return pins

    def function(self, output):
        text = self.pins[output].value('function')
        return parse_function(text) if text else None

    def truth_table(self, output):
        tree = self.function(output)
        if tree is None:
            return None
        table = []
        for bits in itertools.product((0, 1), repeat=len(self.inputs)):
            table.append(evaluate(tree, dict(zip(self.inputs, bits))))
        return table

    def first_delay(self, output):
        """Mean of rise and fall delay at the smallest slew and load of the first arc into the output."""
        for timing in self.pins[output].children('timing'):
            values = []
            for kind in ('cell_rise', 'cell_fall'):
                tables = timing.children(kind)
                if not tables:
                    break
                rows = tables[0].value('values')
                if not rows:
                    break
                values.append(float(rows[0].split(',')[0]))
            if len(values) == 2:
                return sum(values) / 2
        return None


def read_cells(liberty):
    library = parse_liberty(liberty)
    cells = {}
    for group in library.children('cell'):
        cell = Cell(group)
        cells[cell.name] = cell
    if not cells:
        raise KitError(f'{liberty}: no cells')
    return cells


# Transistor netlist

def read_netlist(path):
    subcircuits = {}
    current = None
    lines = []
    for raw in Path(path).read_text().splitlines():
        if raw.startswith('+') and lines:
            lines[-1] += ' ' + raw[1:]
        else:
            lines.append(raw)
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith('*'):
            continue
        keyword = words[0].upper()
        if keyword == '.SUBCKT':
            current = words[1]
            subcircuits[current] = {'ports': words[2:], 'devices': [], 'diodes': 0}
        elif keyword == '.ENDS':
            current = None
        elif current is None:
            raise KitError(f'{path}: line {number}: statement outside a subcircuit')
        elif keyword[0] in 'MX' and len(words) >= 6 and re.search(r'(nmos|pmos)', words[5]):
            kind = 'n' if 'nmos' in words[5] else 'p'
            drain, gate, source = words[1:4]
            subcircuits[current]['devices'].append((words[0], drain, gate, source, kind))
        elif keyword[0] == 'D':
            subcircuits[current]['diodes'] += 1
        else:
            raise KitError(f'{path}: line {number}: unknown element "{words[0]}"')
    return subcircuits


def tallest_stack(subcircuit, kind):
    """Longest chain of one channel type whose inner nodes join nothing but channels."""
    ports = set(subcircuit['ports'])
    gates = {device[2] for device in subcircuit['devices']}
    neighbours = {}
    for name, drain, _, source, device_kind in subcircuit['devices']:
        if device_kind != kind or drain == source:
            continue
        neighbours.setdefault(drain, []).append((source, name))
        neighbours.setdefault(source, []).append((drain, name))

    def inner(net):
        return net not in ports and net not in gates

    best = []

    def walk(net, visited, chain):
        nonlocal best
        for other, device in neighbours.get(net, []):
            if other in visited:
                continue
            if inner(other):
                walk(other, visited | {other}, chain + [device])
            elif len(chain) + 1 > len(best):
                best = chain + [device]

    for net in neighbours:
        if not inner(net):
            walk(net, {net}, [])
    return best


# Rules

def rule_wide_nand_nor(cells):
    found = {}
    for cell in cells.values():
        if len(cell.inputs) != 4 or len(cell.outputs) != 1:
            continue
        table = cell.truth_table(cell.outputs[0])
        if table is None:
            continue
        nand = [1] * 15 + [0]
        nor = [1] + [0] * 15
        if table == nand:
            found[cell.name] = 'four-input NAND by its Liberty function'
        elif table == nor:
            found[cell.name] = 'four-input NOR by its Liberty function'
    return found


def rule_four_high_stack(cells, netlist):
    found = {}
    for cell in cells.values():
        for kind, label in (('n', 'NMOS'), ('p', 'PMOS')):
            chain = tallest_stack(netlist[cell.name], kind)
            if len(chain) >= 4:
                found[cell.name] = f'{label} series stack of {len(chain)} ({" ".join(sorted(chain))})'
                break
    return found


def rule_four_input_mux(cells):
    found = {}
    for cell in cells.values():
        if len(cell.inputs) != 6 or len(cell.outputs) != 1:
            continue
        table = cell.truth_table(cell.outputs[0])
        if table is None:
            continue
        position = {name: index for index, name in enumerate(cell.inputs)}
        for first, second in itertools.permutations(cell.inputs, 2):
            data = [name for name in cell.inputs if name not in (first, second)]
            chosen = []
            for select in itertools.product((0, 1), repeat=2):
                followers = []
                for candidate in data:
                    follows = True
                    for bits in itertools.product((0, 1), repeat=6):
                        if bits[position[first]] != select[0] or bits[position[second]] != select[1]:
                            continue
                        row = int(''.join(map(str, bits)), 2)
                        if table[row] != bits[position[candidate]]:
                            follows = False
                            break
                    if follows:
                        followers.append(candidate)
                if len(followers) != 1:
                    break
                chosen.append(followers[0])
            if len(chosen) == 4 and len(set(chosen)) == 4:
                found[cell.name] = f'four-input multiplexer (select {first} {second}) by its Liberty function'
                break
    return found


def rule_three_state(cells):
    found = {}
    for cell in cells.values():
        if cell.three_state:
            pins = ' '.join(f'{name} enabled by {cell.pins[name].value("three_state")}' for name in cell.three_state)
            found[cell.name] = f'three-state output ({pins})'
    return found


def rule_latches(cells):
    found = {}
    for cell in cells.values():
        if cell.latches and not cell.clock_gate:
            found[cell.name] = 'latch group in Liberty, not an integrated clock gate'
    return found


def rule_smallest_delay_cell(cells):
    followers = {}
    for cell in cells.values():
        if len(cell.inputs) != 1 or len(cell.outputs) != 1 or cell.three_state:
            continue
        if cell.truth_table(cell.outputs[0]) != [0, 1]:
            continue
        delay = cell.first_delay(cell.outputs[0])
        if delay is not None:
            followers[cell.name] = delay
    if not followers:
        return {}
    fastest = min(followers.values())
    delay_cells = {name: delay for name, delay in followers.items() if delay > 2 * fastest}
    if not delay_cells:
        return {}
    smallest = min(delay_cells, key=lambda name: (delay_cells[name], cells[name].area, name))
    others = ', '.join(f'{name} {delay_cells[name]:.3f} ns' for name in sorted(delay_cells) if name != smallest)
    return {smallest: f'shortest of the delay cells at {delay_cells[smallest]:.3f} ns, area {cells[smallest].area:g} um2 '
                      f'(others: {others}; fastest buffer {fastest:.3f} ns)'}


RULES = [
    ('nand-nor-4', 'four-input NAND and NOR', lambda cells, netlist: rule_wide_nand_nor(cells)),
    ('stack-4', 'four-high series transistor stack', rule_four_high_stack),
    ('mux-4', 'four-input multiplexers', lambda cells, netlist: rule_four_input_mux(cells)),
    ('three-state', 'three-state buffers and inverters', lambda cells, netlist: rule_three_state(cells)),
    ('latch', 'latches other than the integrated clock gate', lambda cells, netlist: rule_latches(cells)),
    ('delay-smallest', 'smallest delay cell', lambda cells, netlist: rule_smallest_delay_cell(cells)),
]


def main():
    kit_default = Path(os.environ.get('PDK_ROOT', '/opt/pdk')) / 'ihp-sg13g2/libs.ref/sg13g2_stdcell'
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--kit', type=Path, default=kit_default, help='standard-cell folder of the kit')
    parser.add_argument('--liberty', default='sg13g2_stdcell_slow_1p08V_125C.lib', help='Liberty file that gives functions and delays')
    parser.add_argument('--out', type=Path, default=Path('build/cells'))
    args = parser.parse_args()

    try:
        liberty_files = sorted((args.kit / 'lib').glob('*.lib'))
        main_liberty = args.kit / 'lib' / args.liberty
        if main_liberty not in liberty_files:
            raise KitError(f'{main_liberty} not found')
        cells = read_cells(main_liberty)

        for other in liberty_files:
            if other == main_liberty:
                continue
            names = set(read_cells(other))
            if names != set(cells):
                difference = sorted(names.symmetric_difference(cells))
                raise KitError(f'{other.name} lists other cells than {main_liberty.name}: {" ".join(difference)}')

        netlists = sorted((args.kit / 'cdl').glob('*.cdl'))
        if len(netlists) != 1:
            raise KitError(f'expected one CDL netlist in {args.kit / "cdl"}, found {len(netlists)}')
        netlist = read_netlist(netlists[0])
        missing = sorted(name for name in cells if name not in netlist)
        if missing:
            raise KitError(f'no transistor netlist for {" ".join(missing)}')

        reasons = {}
        for key, title, rule in RULES:
            found = rule(cells, netlist)
            if not found:
                raise KitError(f'rule "{title}" matches no cell of the kit')
            for name, text in found.items():
                reasons.setdefault(name, []).append((key, text))
    except (KitError, OSError, ValueError) as error:
        print(f'approved_cells: {error}', file=sys.stderr)
        return 1

    approved = sorted(name for name in cells if name not in reasons)
    removed = sorted(reasons)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / 'approved.txt').write_text(''.join(f'{name}\n' for name in approved))
    (args.out / 'dont_use.txt').write_text(''.join(f'{name}\n' for name in removed))

    width = max(len(name) for name in removed)
    lines = [
        f'Approved cell list, written by scripts/approved_cells.py',
        f'Liberty: {main_liberty}',
        f'Netlist: {netlists[0]}',
        f'{len(cells)} cells in the kit, {len(approved)} approved, {len(removed)} removed',
        '',
    ]
    for name in removed:
        for number, (key, text) in enumerate(reasons[name]):
            label = name if number == 0 else ''
            lines.append(f'{label:<{width}}  {key:<14}  {text}')
    (args.out / 'report.txt').write_text('\n'.join(lines) + '\n')
    print(f'approved_cells: {len(approved)} approved, {len(removed)} removed ({args.out / "report.txt"})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
