#!/usr/bin/env python3
"""Turn outputs of a netlist's top module into inner wires, for an equivalence job that leaves them out."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist', type=Path)
    parser.add_argument('output', type=Path)
    parser.add_argument('--top', required=True)
    parser.add_argument('--port', action='append', required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(r'\bmodule\s+' + re.escape(args.top) + r'\s*\((.*?)\)\s*;', text, flags=re.S)
    if not header:
        print(f'drop_outputs: module {args.top} not found in {args.netlist}', file=sys.stderr)
        return 1
    ports = [name.strip() for name in header.group(1).split(',')]
    if any(re.match(r'(input|output|inout)\b', name) for name in ports):
        print(f'drop_outputs: {args.netlist} declares ports in the header, which this script does not edit', file=sys.stderr)
        return 1
    kept = [name for name in ports if name not in args.port]
    missing = sorted(set(args.port) - set(ports))
    if missing:
        print(f'drop_outputs: {args.netlist} has no port {" ".join(missing)}', file=sys.stderr)
        return 1

    body_start = header.end()
    end = re.compile(r'\bendmodule\b').search(text, body_start)
    body = text[body_start:end.start()]
    for port in args.port:
        declaration = re.compile(r'^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;', flags=re.M)
        body, count = declaration.subn(lambda match: f'{match.group(1)}wire{match.group(2)}{port};', body)
        if count != 1:
            print(f'drop_outputs: expected one output declaration of {port}, found {count}', file=sys.stderr)
            return 1

    new_header = f'module {args.top}({", ".join(kept)});'
    args.output.write_text(text[:header.start()] + new_header + body + text[end.start():])
    return 0


if __name__ == '__main__':
    sys.exit(main())
