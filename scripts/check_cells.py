#!/usr/bin/env python3
"""Report every instance in a Verilog netlist or a DEF whose master is not an approved cell."""

import argparse
import re
import sys
from pathlib import Path

MEMORY = 'RM_IHPSG13_1P_512x64_c2_bm_bist'


class CheckError(Exception):
    pass


# Verilog netlist

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<mark>\(\*|\*\)|[()\[\]{},;:.#=@*+\-~!&|^?'`<>/%])
""", re.X)

DECLARATIONS = {'input', 'output', 'inout', 'wire', 'reg', 'logic', 'tri', 'tri0', 'tri1', 'wand', 'wor',
                'supply0', 'supply1', 'assign', 'parameter', 'localparam', 'defparam', 'genvar'}
BEHAVIOUR = {'always', 'always_ff', 'always_comb', 'always_latch', 'initial', 'generate', 'function', 'task',
             'begin', 'end', 'if', 'case', 'for', 'specify'}


def verilog_tokens(text, path):
    text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group(0).count('\n'), text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise CheckError(f'{path}:{line}: cannot read "{text[position:position + 30].strip()}"')
        kind = match.lastgroup
        value = match.group(kind)
        if kind == 'space':
            line += value.count('\n')
        elif kind == 'mark' and value == '`':
            end = text.find('\n', position)
            directive = text[position:end if end >= 0 else len(text)]
            if not re.match(r'`(timescale|default_nettype|celldefine|endcelldefine)\b', directive):
                raise CheckError(f'{path}:{line}: unexpected directive "{directive.strip()}"')
            position = end if end >= 0 else len(text)
            continue
        else:
            if kind == 'escaped':
                value = value[1:]
                kind = 'name'
            tokens.append((kind, value, line))
        position = match.end()
    return tokens


def verilog_instances(path):
    tokens = verilog_tokens(Path(path).read_text(), path)
    index = 0
    instances = []
    modules = set()

    def peek(offset=0):
        where = index + offset
        return tokens[where] if where < len(tokens) else ('end', '', tokens[-1][2] if tokens else 0)

    def fail(message):
        raise CheckError(f'{path}:{peek()[2]}: {message}')

    def skip_attributes():
        nonlocal index
        while peek()[1] == '(*':
            while peek()[1] != '*)':
                if peek()[0] == 'end':
                    fail('attribute is not closed')
                index += 1
            index += 1

    def skip_balanced(opening, closing):
        nonlocal index
        if peek()[1] != opening:
            fail(f'expected "{opening}"')
        depth = 0
        while True:
            token = peek()
            if token[0] == 'end':
                fail(f'"{opening}" is not closed')
            index += 1
            if token[1] == opening:
                depth += 1
            elif token[1] == closing:
                depth -= 1
                if depth == 0:
                    return

    def skip_statement():
        nonlocal index
        while peek()[1] != ';':
            if peek()[0] == 'end':
                fail('statement is not closed')
            index += 1
        index += 1

    current = None
    while peek()[0] != 'end':
        skip_attributes()
        token = peek()
        if token[0] == 'end':
            break
        word = token[1]
        if current is None:
            if word not in ('module', 'macromodule'):
                fail(f'expected a module, found "{word}"')
            index += 1
            if peek()[0] != 'name':
                fail('module without a name')
            current = peek()[1]
            modules.add(current)
            index += 1
            skip_statement()
            continue
        if word == 'endmodule':
            current = None
            index += 1
            continue
        if word in DECLARATIONS:
            skip_statement()
            continue
        if word in BEHAVIOUR or token[0] != 'name':
            fail(f'not a structural netlist: "{word}"')
        master = word
        index += 1
        if peek()[1] == '#':
            index += 1
            skip_balanced('(', ')')
        while True:
            skip_attributes()
            if peek()[0] != 'name':
                fail(f'instance of {master} without a name')
            name = peek()[1]
            index += 1
            if peek()[1] == '[':
                skip_balanced('[', ']')
            skip_balanced('(', ')')
            instances.append((current, name, master))
            if peek()[1] == ',':
                index += 1
                continue
            if peek()[1] != ';':
                fail(f'instance {name} is not closed by ";"')
            index += 1
            break
    if current is not None:
        fail(f'module {current} is not closed')
    if not modules:
        raise CheckError(f'{path}: no module')
    return [(module, name, master) for module, name, master in instances if master not in modules]


# DEF

def def_instances(path):
    text = Path(path).read_text()
    section = re.search(r'^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b', text, flags=re.S | re.M)
    if not section:
        raise CheckError(f'{path}: no COMPONENTS section')
    declared = int(section.group(1))
    instances = []
    for statement in section.group(2).split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] != '-' or len(words) < 3:
            raise CheckError(f'{path}: cannot read component "{" ".join(words[:6])}"')
        instances.append(('', words[1].replace('\\', ''), words[2]))
    if len(instances) != declared:
        raise CheckError(f'{path}: COMPONENTS declares {declared}, found {len(instances)}')
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('design', type=Path, help='Verilog netlist (.v) or DEF (.def)')
    parser.add_argument('--approved', type=Path, default=Path('build/cells/approved.txt'))
    parser.add_argument('--macro', action='append', default=[MEMORY], help='macro master allowed beside the cells')
    args = parser.parse_args()

    try:
        if not args.approved.is_file():
            raise CheckError(f'{args.approved}: approved list not found')
        approved = {line.strip() for line in args.approved.read_text().splitlines() if line.strip()}
        if not approved:
            raise CheckError(f'{args.approved}: approved list is empty')
        if not args.design.is_file():
            raise CheckError(f'{args.design}: not found')
        suffix = args.design.suffix.lower()
        if suffix == '.def':
            instances = def_instances(args.design)
        elif suffix in ('.v', '.vg', '.sv'):
            instances = verilog_instances(args.design)
        else:
            raise CheckError(f'{args.design}: expected a .v or .def file')
        if not instances:
            raise CheckError(f'{args.design}: no instances')
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f'check_cells: {error}', file=sys.stderr)
        return 1

    allowed = approved | set(args.macro)
    exceptions = [(module, name, master) for module, name, master in instances if master not in allowed]
    for module, name, master in exceptions:
        place = f'{module}/' if module else ''
        print(f'{place}{name}  {master}')
    masters = sorted({master for _, _, master in exceptions})
    summary = f'check_cells: {args.design}: {len(instances)} instances, {len(exceptions)} not approved'
    if masters:
        summary += f' ({" ".join(masters)})'
    print(summary)
    return 1 if exceptions else 0


if __name__ == '__main__':
    sys.exit(main())
