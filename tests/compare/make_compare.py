# Generates renamed copies of release 1.1's and the grade's RTL, and their file list, for the compare bench
#
# Every module and package of each set gets the set's suffix (_release,
# _grade), so that both tops elaborate side by side in one simulation. The kit's
# cells and macros keep their names and are shared by both sets.
import argparse
import json
import os
import re
import sys

SETS = (("release", "_release"), ("grade", "_grade"))

DECLARATION = re.compile(r"^\s*(?:module|macromodule|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\s*\(|\w+\s*\()", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

# words that open a statement followed by a name, never an instance
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "logic", "wire", "reg", "bit", "int", "integer",
    "localparam", "parameter", "function", "task", "assign", "always", "always_ff", "always_comb",
    "always_latch", "initial", "for", "if", "else", "case", "return", "genvar", "typedef", "begin",
    "end", "package", "import", "signed", "unsigned", "automatic", "static", "assert", "property",
    "generate", "endgenerate", "default", "while", "repeat", "forever", "foreach", "string", "real",
    "longint", "shortint", "byte", "time", "enum", "struct", "union", "virtual", "interface", "modport",
}


def fail(message):
    print("make_compare: " + message, file=sys.stderr)
    sys.exit(1)


def design_files(design):
    """The RTL files of a design folder, in the order of its description."""
    description = os.path.join(design, "design.json")
    if not os.path.isfile(description):
        fail("no design description %s" % description)
    with open(description) as handle:
        data = json.load(handle)
    files = data.get("files") or []
    if not files:
        fail("%s lists no RTL files" % description)
    if data.get("inc"):
        fail("%s has include folders, whose files would not be renamed" % description)
    top = data.get("top")
    if top != "carrier_recovery":
        fail("%s names the top %r, the bench instantiates carrier_recovery" % (description, top))
    inside = os.path.normpath(design) + os.sep
    for name in files:
        if not os.path.normpath(name).startswith(inside):
            fail("%s lists %s, outside %s" % (description, name, design))
        if not os.path.isfile(name):
            fail("%s lists %s, which does not exist" % (description, name))
    return top, files


def substitute_code(text, change):
    """`change` applied to the code of `text`, with its comments left as they are."""
    pieces = []
    position = 0
    for comment in COMMENT.finditer(text):
        pieces.append(change(text[position:comment.start()]))
        pieces.append(comment.group(0))
        position = comment.end()
    pieces.append(change(text[position:]))
    return "".join(pieces)


def rename(sources, suffix, known_cells):
    """Suffixed copies of the sources, with a check that every renamed name was
    found and every instantiated module is either renamed or a kit cell."""
    declared = {}
    for path, text in sources:
        for name in DECLARATION.findall(COMMENT.sub("", text)):
            if name in declared:
                fail("%s declares %s, already declared in %s" % (path, name, declared[name]))
            if name in known_cells:
                fail("%s declares %s, which is also a kit cell" % (path, name))
            declared[name] = path
    if not declared:
        fail("no module found in %s" % ", ".join(path for path, _ in sources))

    pattern = re.compile(r"\b(%s)\b" % "|".join(sorted(map(re.escape, declared), key=len, reverse=True)))
    renamed = []
    for path, text in sources:
        code = COMMENT.sub("", text)
        for name in INSTANCE.findall(code):
            if name in KEYWORDS or name in declared or name in known_cells:
                continue
            fail("%s instantiates %s, which is neither in the set nor a kit cell" % (path, name))
        copy = substitute_code(text, lambda part: pattern.sub(lambda match: match.group(1) + suffix, part))
        renamed.append((path, copy))

    # each declaration must come out renamed
    for name, path in declared.items():
        text = dict(renamed)[path]
        if not re.search(r"^\s*(?:module|macromodule|package|interface)\s+(?:automatic\s+|static\s+)?%s\b"
                         % re.escape(name + suffix), COMMENT.sub("", text), re.M):
            fail("%s: %s not found after renaming" % (path, name + suffix))
    return declared, renamed


def main():
    parser = argparse.ArgumentParser(description="Renamed copies of both RTL sets for the compare bench")
    parser.add_argument("--release", required=True, help="release 1.1's design folder")
    parser.add_argument("--grade", required=True, help="the grade's design folder")
    parser.add_argument("--bench", required=True, help="the compare bench")
    parser.add_argument("--model", action="append", default=[], help="a kit simulation model, in order")
    parser.add_argument("--out", required=True, help="folder for the copies and files.f")
    arguments = parser.parse_args()

    if not arguments.model:
        fail("no kit models given")
    kit_cells = set()
    for path in arguments.model + [arguments.bench]:
        if not os.path.isfile(path):
            fail("missing %s" % path)
    for path in arguments.model:
        with open(path, errors="replace") as handle:
            kit_cells.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))

    # both sets renamed and checked before anything is written
    prepared = []
    for label, suffix in SETS:
        design = getattr(arguments, label)
        top, files = design_files(design)
        sources = []
        for name in files:
            with open(name) as handle:
                sources.append((name, handle.read()))
        declared, renamed = rename(sources, suffix, kit_cells)
        if top not in declared:
            fail("top %s is not declared in %s" % (top, design))
        names = [os.path.basename(path) for path, _ in renamed]
        if len(set(names)) != len(names):
            fail("two RTL files of %s share a name" % design)
        prepared.append((label, suffix, renamed, declared))

    listed = []
    for label, suffix, renamed, declared in prepared:
        folder = os.path.join(arguments.out, label)
        os.makedirs(folder, exist_ok=True)
        for stale in os.listdir(folder):
            os.remove(os.path.join(folder, stale))
        for path, text in renamed:
            target = os.path.join(folder, os.path.basename(path))
            with open(target, "w") as handle:
                handle.write("// Generated by tests/compare/make_compare.py from %s; do not edit.\n" % path)
                handle.write(text)
            listed.append(target)
        print("%s: %d files, %d modules renamed with %s" % (label, len(renamed), len(declared), suffix))

    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        for path in listed + [arguments.bench] + arguments.model:
            handle.write(path + "\n")


if __name__ == "__main__":
    main()
