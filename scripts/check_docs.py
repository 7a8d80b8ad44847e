#!/usr/bin/env python3
"""Report every docutils warning and error in the reStructuredText documents given."""

import argparse
import io
import sys
from pathlib import Path

from docutils import nodes
from docutils.core import publish_doctree

WARNING_LEVEL = 2


def documents(paths):
    found = []
    for path in paths:
        if path.is_dir():
            found.extend(sorted(path.rglob('*.rst')))
        elif path.is_file():
            found.append(path)
        else:
            raise FileNotFoundError(f'{path}: no such file or folder')
    return found


# The parser's messages stand in the tree where they arose, and those of the
# transforms (unknown or duplicate targets, for example) are kept beside it,
# as no writer runs to move them in. Info messages are left out.
def messages(path):
    settings = {
        'report_level': WARNING_LEVEL,
        'halt_level': 5,
        'warning_stream': io.StringIO(),
        'input_encoding': 'utf-8',
    }
    tree = publish_doctree(path.read_text(encoding='utf-8'), source_path=str(path),
                           settings_overrides=settings)
    found = list(tree.findall(nodes.system_message)) + list(tree.transform_messages)
    for message in sorted(found, key=lambda message: message.get('line') or 0):
        if message['level'] < WARNING_LEVEL:
            continue
        text = message.children[0].astext() if message.children else ''
        yield message.get('line'), message['type'], ' '.join(text.split())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('paths', nargs='+', type=Path, help='documents, or folders searched for *.rst')
    args = parser.parse_args()

    try:
        files = documents(args.paths)
    except FileNotFoundError as error:
        print(f'check_docs: {error}')
        return 1
    if not files:
        print('check_docs: FAIL, no documents found in ' + ' '.join(map(str, args.paths)))
        return 1

    count = 0
    failed_files = 0
    for path in files:
        try:
            found = list(messages(path))
        except Exception as error:
            print(f'{path}: cannot parse: {error}')
            count += 1
            failed_files += 1
            continue
        for line, kind, text in found:
            print(f'{path}:{line if line is not None else "?"}: {kind}: {text}')
        count += len(found)
        failed_files += bool(found)

    verdict = 'PASS' if count == 0 else 'FAIL'
    noun = 'message' if count == 1 else 'messages'
    print(f'check_docs: {verdict}, {count} {noun} in {failed_files} of {len(files)} documents')
    return 0 if count == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
