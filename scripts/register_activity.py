#!/usr/bin/env python3
# Load duty of every register group of the RTL, measured from a value change dump
import argparse
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

UNITS = (
    "u_header_correlator",
    "u_pilot_estimator",
    "u_output_derotator",
    "u_slot_buffer",
    "u_input_derotator",
    "u_register_port",
    "u_frame_timing",
)
TOP_UNIT = "top"
TOP_INSTANCES = ("u_core_reset_sync", "u_reg_reset_sync")
SHARE_BOUNDS = (0.10, 0.50)
REPORT_MIN_BITS = 8


class ActivityError(Exception):
    pass


def fail(message):
    raise ActivityError(message)


# group rules
# A register in a generate block needs a rule, and a rule may also gather a
# stage spread over several names. Each rule gives the module, a pattern on the
# register's path inside its instance and the group that a match joins. The
# slot buffer's capture registers load from their own bank and its channel
# registers from their own channel, so each of those array elements is a group.
def cordic_stage(match):
    return "stage%d" % (int(match[1]) // 3 + 1)


def tree_depth(match):
    return "tree_depth%d" % (int(match[1]).bit_length() - 1)


GROUP_RULES = (
    ("cordic_vectoring", re.compile(r"start_[xyz]"), lambda match: "stage0"),
    ("cordic_vectoring", re.compile(r"g_iteration\[(\d+)\]\.g_stage\.[xyz]_stage"), cordic_stage),
    ("header_correlator", re.compile(r"g_node\[(\d+)\]\.g_sum\.g_register\.held_[iq]"), tree_depth),
    ("slot_buffer", re.compile(r"(capture|channel_\w+)\[\d+\]"), lambda match: match[0]),
)


# RTL tokens
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*|\$[A-Za-z_][A-Za-z0-9_$]*|\\\S+)
  | (?P<operator><<<=|>>>=|<<<|>>>|===|!==|<=|>=|==|!=|&&|\|\||<<|>>|\+:|-:|::|\*\*|->|\+\+|--|.)
""", re.S | re.X)

PROCEDURAL = {"always_comb", "always_latch", "always", "initial", "final"}
SKIPPED_BLOCKS = {"function": "endfunction", "task": "endtask"}
DECLARATIONS = {
    "logic", "wire", "reg", "bit", "int", "integer", "input", "output", "inout", "localparam",
    "parameter", "genvar", "assign", "typedef", "assert", "assume", "cover", "property",
    "sequence", "default", "generate", "endgenerate", "import", "export", "defparam",
}


class Source:
    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        self.tokens = []
        self.lines = []
        line = 1
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            kind = match.lastgroup
            if kind not in ("space", "comment"):
                self.tokens.append(match.group())
                self.lines.append(line)
            line += match.group().count("\n")
            position = match.end()
        self.tokens.append("")
        self.lines.append(line)

    def where(self, index):
        return "%s:%d" % (self.path, self.lines[min(index, len(self.lines) - 1)])


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.ports = []
        self.registers = []   # (generate scopes, name, clock, place)
        self.instances = []   # (generate scopes, module, instance, connections)


class RtlParser:
    def __init__(self, source):
        self.source = source
        self.tokens = source.tokens

    def error(self, index, message):
        fail("%s: %s" % (self.source.where(index), message))

    def expect(self, index, token):
        if self.tokens[index] != token:
            self.error(index, "expected '%s', found '%s'" % (token, self.tokens[index]))
        return index + 1

    def skip_group(self, index):
        opening = self.tokens[index]
        closing = {"(": ")", "[": "]", "{": "}"}[opening]
        depth = 0
        while True:
            token = self.tokens[index]
            if token == "":
                self.error(index, "unbalanced '%s'" % opening)
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return index + 1
            index += 1

    def skip_to_semicolon(self, index):
        while self.tokens[index] != ";":
            if self.tokens[index] == "":
                self.error(index, "statement without ';'")
            if self.tokens[index] in "([{":
                index = self.skip_group(index)
            else:
                index += 1
        return index + 1

    def modules(self):
        found = []
        index = 0
        while self.tokens[index] != "":
            if self.tokens[index] == "module":
                index = self.module(index + 1, found)
            else:
                index += 1
        return found

    def module(self, index, found):
        module = Module(self.tokens[index], self.source)
        index += 1
        if self.tokens[index] == "#":
            index = self.skip_group(index + 1)
        if self.tokens[index] == "(":
            end = self.skip_group(index)
            depth = 0
            for position in range(index + 1, end):
                token = self.tokens[position]
                if token in "([{":
                    depth += 1
                elif token in ")]}" and depth > 0:
                    depth -= 1
                elif token in (",", ")") and depth == 0:
                    module.ports.append(self.tokens[position - 1])
            index = end
        index = self.expect(index, ";")
        index = self.items(index, module, [], ("endmodule",))
        found.append(module)
        return index + 1

    # module items, down to the end of a generate block or the module
    def items(self, index, module, scopes, stops):
        while self.tokens[index] not in stops:
            index = self.item(index, module, scopes)
        return index

    def item(self, index, module, scopes):
        token = self.tokens[index]
        if token == "":
            self.error(index, "module %s has no end" % module.name)
        if token == "always_ff":
            return self.always_ff(index + 1, module, scopes)
        if token in PROCEDURAL:
            index += 1
            if self.tokens[index] == "@":
                index += 1
                index = self.skip_group(index) if self.tokens[index] == "(" else index + 1
            return self.statement(index, None)
        if token in SKIPPED_BLOCKS:
            end = SKIPPED_BLOCKS[token]
            while self.tokens[index] != end:
                if self.tokens[index] == "":
                    self.error(index, "'%s' without '%s'" % (token, end))
                index += 1
            return index + 1
        if token == "for":
            index = self.skip_group(index + 1)
            return self.generate_block(index, module, scopes, loop=True)
        if token == "if":
            index = self.skip_group(index + 1)
            index = self.generate_block(index, module, scopes, loop=False)
            while self.tokens[index] == "else":
                index += 1
                if self.tokens[index] == "if":
                    index = self.skip_group(index + 1)
                index = self.generate_block(index, module, scopes, loop=False)
            return index
        if token == "begin":
            return self.generate_block(index, module, scopes, loop=False)
        if token in ("generate", "endgenerate", ";"):
            return index + 1
        if token == "case":
            self.error(index, "generate case is not supported")
        if re.fullmatch(r"[A-Za-z_]\w*", token) and token not in DECLARATIONS:
            after = self.tokens[index + 1]
            if after == "#" or (re.fullmatch(r"[A-Za-z_]\w*", after) and self.tokens[index + 2] == "("):
                return self.instance(index, module, scopes)
        return self.skip_to_semicolon(index)

    def generate_block(self, index, module, scopes, loop):
        if self.tokens[index] != "begin":
            return self.item(index, module, scopes)
        index += 1
        label = None
        if self.tokens[index] == ":":
            label = self.tokens[index + 1]
            index += 2
        pattern = re.escape(label) if label else r"genblk\d+"
        if loop:
            pattern += r"\[\d+\]"
        index = self.items(index, module, scopes + [pattern], ("end",))
        index += 1
        if self.tokens[index] == ":":
            index += 2
        return index

    def instance(self, index, module, scopes):
        start = index
        kind = self.tokens[index]
        index += 1
        if self.tokens[index] == "#":
            index = self.skip_group(index + 1)
        name = self.tokens[index]
        index += 1
        if self.tokens[index] == "[":
            self.error(index, "instance arrays are not supported")
        end = self.skip_group(index)
        connections = {}
        position = index + 1
        while position < end - 1:
            if self.tokens[position] == ".":
                port = self.tokens[position + 1]
                close = self.skip_group(position + 2)
                connections[port] = " ".join(self.tokens[position + 3:close - 1])
                position = close
            else:
                position += 1
        if not connections and end - index > 2:
            self.error(start, "instance %s connects its ports by order" % name)
        module.instances.append((list(scopes), kind, name, connections))
        return self.expect(end, ";")

    def always_ff(self, index, module, scopes):
        start = index
        index = self.expect(index, "@")
        if self.tokens[index] != "(":
            self.error(index, "always_ff without an event list")
        close = self.skip_group(index)
        events = self.tokens[index + 1:close - 1]
        clocks = [events[k + 1] for k in range(len(events) - 1) if events[k] == "posedge"]
        if not clocks:
            self.error(start, "always_ff without a rising clock edge")
        targets = []
        index = self.statement(close, targets)
        if not targets:
            self.error(start, "always_ff assigns nothing")
        for name in dict.fromkeys(targets):
            module.registers.append((list(scopes), name, clocks[0], self.source.where(start)))
        return index

    # procedural statements, noting the targets of nonblocking assignments
    def statement(self, index, targets):
        token = self.tokens[index]
        if token == "":
            self.error(index, "statement without an end")
        if token == "begin":
            index += 1
            if self.tokens[index] == ":":
                index += 2
            while self.tokens[index] != "end":
                index = self.statement(index, targets)
            index += 1
            if self.tokens[index] == ":":
                index += 2
            return index
        if token in ("unique", "priority", "unique0"):
            return self.statement(index + 1, targets)
        if token == "if":
            index = self.statement(self.skip_group(index + 1), targets)
            if self.tokens[index] == "else":
                index = self.statement(index + 1, targets)
            return index
        if token in ("for", "while", "repeat"):
            return self.statement(self.skip_group(index + 1), targets)
        if token == "forever":
            return self.statement(index + 1, targets)
        if token in ("case", "casez", "casex"):
            index = self.skip_group(index + 1)
            while self.tokens[index] != "endcase":
                if self.tokens[index] == "":
                    self.error(index, "case without endcase")
                if self.tokens[index] == "default":
                    index += 1
                    if self.tokens[index] == ":":
                        index += 1
                else:
                    while self.tokens[index] != ":":
                        if self.tokens[index] in "([{":
                            index = self.skip_group(index)
                        elif self.tokens[index] in ("", ";", "endcase"):
                            self.error(index, "case item without ':'")
                        else:
                            index += 1
                    index += 1
                index = self.statement(index, targets)
            return index + 1
        if token == ";":
            return index + 1
        if token in ("assert", "assume", "cover"):
            return self.skip_to_semicolon(index)
        return self.simple_statement(index, targets)

    def simple_statement(self, index, targets):
        start = index
        end = self.skip_to_semicolon(index)
        position = start
        while position < end - 1:
            token = self.tokens[position]
            if token in "([{":
                position = self.skip_group(position)
                continue
            if token == "<=":
                if targets is not None:
                    targets.extend(self.lvalue_names(start, position))
                break
            if token == "=":
                break
            position += 1
        return end

    def lvalue_names(self, start, stop):
        tokens = self.tokens[start:stop]
        if tokens and tokens[0] == "{":
            parts = []
            depth = 0
            current = []
            for token in tokens[1:-1]:
                if token in "([{":
                    depth += 1
                elif token in ")]}":
                    depth -= 1
                if token == "," and depth == 0:
                    parts.append(current)
                    current = []
                else:
                    current.append(token)
            parts.append(current)
            names = []
            for part in parts:
                names.extend(self.lvalue_names_of(part, start))
            return names
        return self.lvalue_names_of(tokens, start)

    def lvalue_names_of(self, tokens, start):
        if not tokens or not re.fullmatch(r"[A-Za-z_]\w*", tokens[0]):
            self.error(start, "cannot read the target of an assignment: %s" % " ".join(tokens))
        rest = tokens[1:]
        depth = 0
        for token in rest:
            if token == "[":
                depth += 1
            elif token == "]":
                depth -= 1
            elif depth == 0:
                self.error(start, "cannot read the target of an assignment: %s" % " ".join(tokens))
        return [tokens[0]]


def read_rtl(files):
    modules = {}
    for path in files:
        if not Path(path).is_file():
            fail("RTL file %s not found" % path)
        for module in RtlParser(Source(path)).modules():
            if module.name in modules:
                fail("module %s is defined twice" % module.name)
            modules[module.name] = module
    return modules


# value change dump
class Dump:
    def __init__(self, path):
        self.path = path
        self.variables = {}    # full path -> (code, width)
        self.scopes = set()
        self.codes = {}        # code -> width
        self.timescale_ps = None
        self.header_lines = 0


def parse_timescale(text, where):
    match = re.fullmatch(r"\s*(1|10|100)\s*(s|ms|us|ns|ps|fs)\s*", text)
    if not match:
        fail("%s: cannot read the timescale '%s'" % (where, text.strip()))
    factor = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match[2]]
    return int(match[1]) * factor


def read_header(handle, dump):
    scope = []
    number = 0
    pending = []
    while True:
        line = handle.readline()
        number += 1
        if line == "":
            fail("%s ends inside its header, at line %d" % (dump.path, number))
        pending.extend(line.split())
        while "$end" in pending:
            cut = pending.index("$end")
            words = pending[:cut]
            pending = pending[cut + 1:]
            if not words:
                fail("%s line %d: cannot parse '$end' without a keyword" % (dump.path, number))
            keyword = words[0]
            where = "%s line %d" % (dump.path, number)
            if keyword == "$scope":
                if len(words) != 3:
                    fail("%s: cannot parse the scope '%s'" % (where, " ".join(words)))
                scope.append(words[2])
                dump.scopes.add(".".join(scope))
            elif keyword == "$upscope":
                if not scope:
                    fail("%s: $upscope outside any scope" % where)
                scope.pop()
            elif keyword == "$var":
                if len(words) < 5 or not words[2].isdigit():
                    fail("%s: cannot parse the variable '%s'" % (where, " ".join(words)))
                width = int(words[2])
                code = words[3]
                reference = words[4]
                if len(words) > 6 or (len(words) == 6 and not re.fullmatch(r"\[\d+(:\d+)?\]", words[5])):
                    fail("%s: cannot parse the variable '%s'" % (where, " ".join(words)))
                dump.variables[".".join(scope + [reference])] = (code, width)
                dump.codes[code] = width
            elif keyword == "$timescale":
                dump.timescale_ps = parse_timescale(" ".join(words[1:]), where)
            elif keyword == "$enddefinitions":
                if pending:
                    fail("%s: cannot parse '%s' after $enddefinitions" % (where, " ".join(pending)))
                if dump.timescale_ps is None:
                    fail("%s has no timescale" % dump.path)
                dump.header_lines = number
                return
            elif keyword in ("$version", "$date", "$comment"):
                pass
            else:
                fail("%s: cannot parse the header keyword '%s'" % (where, keyword))


def read_window(log):
    figures = {}
    for line in Path(log).read_text().splitlines():
        match = re.fullmatch(r"FIGURE (busy_start_ns|busy_end_ns) (-?[\d.]+)", line.strip())
        if match:
            if match[1] in figures:
                fail("%s gives %s twice" % (log, match[1]))
            figures[match[1]] = float(match[2])
    for name in ("busy_start_ns", "busy_end_ns"):
        if name not in figures:
            fail("%s has no FIGURE %s line" % (log, name))
    return figures["busy_start_ns"], figures["busy_end_ns"]


# registers of the elaborated RTL, found in the dump
class Register:
    def __init__(self, path, code, width, unit, group, domain, place):
        self.path = path
        self.code = code
        self.width = width
        self.unit = unit
        self.group = group
        self.domain = domain
        self.place = place


def scope_matches(dump, base, patterns):
    regex = re.compile(re.escape(base) + "".join(r"\." + pattern for pattern in patterns) + "$")
    return sorted(scope for scope in dump.scopes if regex.match(scope))


def index_variables(dump):
    by_scope = defaultdict(list)
    for path, (code, width) in dump.variables.items():
        scope, _, reference = path.rpartition(".")
        by_scope[(scope, re.sub(r"(\[\d+\])+$", "", reference))].append((path, code, width))
    return by_scope


# The chain holds each module from the top down with the connections of its instance.
def clock_domain(chain, clock):
    for depth in range(len(chain) - 1, 0, -1):
        connections = chain[depth][1]
        if clock not in connections:
            fail("clock %s of module %s is not connected by its instance" % (clock, chain[depth][0]))
        clock = connections[clock]
        if not re.fullmatch(r"[A-Za-z_]\w*", clock):
            fail("clock of module %s is driven by the expression '%s'" % (chain[depth][0], clock))
    return clock


def root_clock(modules, top, domain):
    ports = modules[top].ports
    if domain in ports:
        return domain
    for scopes, kind, name, connections in modules[top].instances:
        if kind == "clock_gate" and connections.get("gated_clk") == domain:
            source = connections.get("clk", "")
            if source in ports:
                return source
    fail("cannot find the clock that drives %s in %s" % (domain, top))


def group_name(module, inside, generated):
    for rule_module, pattern, name in GROUP_RULES:
        if rule_module == module:
            match = pattern.fullmatch(inside)
            if match:
                return name(match)
    if generated:
        return None
    return re.sub(r"(\[\d+\])+$", "", inside)


def find_registers(modules, top, dump, scope):
    if top not in modules:
        fail("top module %s is not in the RTL" % top)
    if scope not in dump.scopes:
        fail("scope %s is not in %s" % (scope, dump.path))
    by_scope = index_variables(dump)
    registers = []

    def visit(module_name, path, chain, unit, relative):
        module = modules[module_name]
        for scopes, name, clock, place in module.registers:
            found = []
            for depth in range(len(scopes), -1, -1):
                for declared in scope_matches(dump, path, scopes[:depth]):
                    found.extend(by_scope.get((declared, name), []))
                if found:
                    break
            if not found:
                fail("register %s of module %s (%s) is not in the dump under %s" % (name, module_name, place, path))
            domain = clock_domain(chain, clock)
            if unit is None:
                fail("cannot place register %s.%s in a unit" % (path, name))
            for full, code, width in found:
                inside = full[len(path) + 1:]
                group = group_name(module_name, inside, "." in inside)
                if group is None:
                    fail("cannot place register %s in a group: no rule for module %s" % (full, module_name))
                group = ".".join(relative + [group])
                registers.append(Register(full, code, width, unit, group, domain, place))
        for scopes, kind, name, connections in module.instances:
            if kind not in modules:
                continue
            paths = scope_matches(dump, path, scopes + [re.escape(name)])
            if not paths:
                fail("instance %s of module %s is not in the dump under %s" % (name, kind, path))
            for child in paths:
                if len(chain) > 1:
                    child_unit, child_relative = unit, relative + [child[len(path) + 1:]]
                elif name in UNITS:
                    child_unit, child_relative = name, []
                elif name in TOP_INSTANCES:
                    child_unit, child_relative = TOP_UNIT, [name]
                else:
                    child_unit, child_relative = None, []
                visit(kind, child, chain + [(kind, connections)], child_unit, child_relative)

    visit(top, scope, [(top, {})], TOP_UNIT, [])
    for register in registers:
        register.root = root_clock(modules, top, register.domain)
    ports = sorted({register.root for register in registers})
    for port in ports:
        if "%s.%s" % (scope, port) not in dump.variables:
            fail("clock %s is not in the dump under %s" % (port, scope))
    return registers, ports


# activity over the window
# Per-bit change counts are kept bit-sliced, so that one change of a wide
# register costs a few integer operations rather than one per bit.
class Counter:
    def __init__(self, width):
        self.width = width
        self.planes = []

    def add(self, changed):
        carry = changed
        for level in range(len(self.planes)):
            plane = self.planes[level]
            self.planes[level] = plane ^ carry
            carry &= plane
            if not carry:
                return
        if carry:
            self.planes.append(carry)

    def counts(self):
        return [sum(((plane >> bit) & 1) << level for level, plane in enumerate(self.planes))
                for bit in range(self.width)]


UNKNOWN = str.maketrans("xXzZ", "0000")


def value_bits(text, width):
    # The dump may leave out leading bits, which repeat the leftmost one when it
    # is x or z and are 0 otherwise. An unknown bit is kept apart from 0 and 1.
    if len(text) < width:
        fill = text[0] if text[0] in "xXzZ" else "0"
        text = fill * (width - len(text)) + text
    known = int(text.translate(UNKNOWN), 2)
    unknown = 0
    if text.strip("01"):
        unknown = int("".join("1" if c in "xXzZ" else "0" for c in text), 2)
    return known | (unknown << width)


def measure(handle, dump, registers, ports, scope, start_ps, end_ps):
    clocks = {port: dump.variables["%s.%s" % (scope, port)][0] for port in ports}
    clock_codes = {code: port for port, code in clocks.items()}
    watched = defaultdict(list)
    for number, register in enumerate(registers):
        watched[register.code].append(number)
    groups = sorted({(register.unit, register.group) for register in registers})
    group_number = {key: number for number, key in enumerate(groups)}
    register_group = [group_number[(register.unit, register.group)] for register in registers]
    counters = [Counter(register.width) for register in registers]
    loaded = [set() for _ in groups]
    edges = {port: 0 for port in ports}
    level = {port: None for port in ports}
    values = {}
    widths = dump.codes
    first_time = None
    last_time = None
    time = None
    changes = {}
    rising = set()

    def close_block():
        if time is None or not (start_ps < time < end_ps):
            return
        for port in rising:
            edges[port] += 1
        for code, before in changes.items():
            after = values[code]
            difference = before ^ after
            if not difference:
                continue
            for number in watched[code]:
                register = registers[number]
                if register.root not in rising:
                    fail("register %s changes at %.3f ns, off the rising edges of %s"
                         % (register.path, time / 1000.0, register.root))
                counters[number].add(difference)
                loaded[register_group[number]].add(edges[register.root])

    number = dump.header_lines
    in_comment = False
    for line in handle:
        number += 1
        text = line.strip()
        if not text:
            continue
        if in_comment:
            if text.endswith("$end"):
                in_comment = False
            continue
        first = text[0]
        if first == "#":
            if not text[1:].isdigit():
                fail("%s: cannot parse line %d: '%s'" % (dump.path, number, text))
            stamp = int(text[1:]) * dump.timescale_ps
            if time is not None and stamp < time:
                fail("%s: time goes back at line %d" % (dump.path, number))
            close_block()
            changes = {}
            rising = set()
            time = stamp
            if first_time is None:
                first_time = stamp
            last_time = stamp
            continue
        if first in "bB":
            parts = text[1:].split()
            if len(parts) != 2 or parts[0].strip("01xXzZ") or parts[1] not in widths:
                fail("%s: cannot parse line %d: '%s'" % (dump.path, number, text))
            value, code = parts
        elif first in "01xXzZ":
            value, code = first, text[1:]
            if code not in widths:
                fail("%s: cannot parse line %d: '%s'" % (dump.path, number, text))
        elif first in "rR":
            parts = text[1:].split()
            if len(parts) != 2 or parts[1] not in widths:
                fail("%s: cannot parse line %d: '%s'" % (dump.path, number, text))
            continue
        elif first == "$":
            keyword = text.split()[0]
            if keyword == "$comment":
                in_comment = not text.endswith("$end")
            elif keyword not in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"):
                fail("%s: cannot parse line %d: '%s'" % (dump.path, number, text))
            continue
        else:
            fail("%s: cannot parse line %d: '%s'" % (dump.path, number, text))
        if time is None:
            fail("%s: value before the first time at line %d" % (dump.path, number))
        if code in clock_codes:
            port = clock_codes[code]
            if value == "1" and level[port] == "0":
                rising.add(port)
            level[port] = value
        if code in watched:
            bits = value_bits(value, widths[code])
            if code not in changes:
                changes[code] = values.get(code, bits)
            values[code] = bits
    close_block()
    if in_comment:
        fail("%s ends inside a comment" % dump.path)
    if first_time is None:
        fail("%s has no value changes" % dump.path)
    if start_ps < first_time:
        fail("the window starts at %.3f ns, before the start of the dump at %.3f ns"
             % (start_ps / 1000.0, first_time / 1000.0))
    if end_ps > last_time:
        fail("the window ends at %.3f ns, after the end of the dump at %.3f ns"
             % (end_ps / 1000.0, last_time / 1000.0))
    for port in ports:
        if edges[port] == 0:
            fail("empty window: no rising edge of %s between %.3f and %.3f ns"
                 % (port, start_ps / 1000.0, end_ps / 1000.0))
    return groups, counters, loaded, edges


# tables
def summarize(registers, groups, counters, loaded, edges):
    rows = []
    members = defaultdict(list)
    for number, register in enumerate(registers):
        members[(register.unit, register.group)].append(number)
    bit_fractions = defaultdict(list)
    for key in groups:
        numbers = members[key]
        domains = {registers[n].domain for n in numbers}
        if len(domains) != 1:
            fail("group %s of %s mixes the clocks %s" % (key[1], key[0], ", ".join(sorted(domains))))
        domain = domains.pop()
        cycles = edges[registers[numbers[0]].root]
        fractions = []
        for n in numbers:
            fractions.extend(count / cycles for count in counters[n].counts())
        bit_fractions[key[0]].extend(fractions)
        rows.append({
            "unit": key[0],
            "group": key[1],
            "registers": len(numbers),
            "bits": len(fractions),
            "clock": domain,
            "cycles": cycles,
            "load_cycles": len(loaded[groups.index(key)]),
            "duty": len(loaded[groups.index(key)]) / cycles,
            "bit_mean": sum(fractions) / len(fractions),
        })
    units = []
    for unit in UNITS + (TOP_UNIT,):
        fractions = bit_fractions.get(unit, [])
        if not fractions:
            fail("unit %s has no registers in the dump" % unit)
        low, high = SHARE_BOUNDS
        units.append({
            "unit": unit,
            "bits": len(fractions),
            "below_10": sum(1 for f in fractions if f < low) / len(fractions),
            "from_10_to_50": sum(1 for f in fractions if low <= f <= high) / len(fractions),
            "above_50": sum(1 for f in fractions if f > high) / len(fractions),
        })
    return rows, units


def unit_order(unit):
    return (UNITS + (TOP_UNIT,)).index(unit)


def write_tsv(path, header, columns, rows):
    with open(path, "w") as handle:
        handle.write("# %s\n" % header)
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            cells = []
            for column in columns:
                value = row[column]
                cells.append("%.4f" % value if isinstance(value, float) else str(value))
            handle.write("\t".join(cells) + "\n")


def rst_table(columns, rows):
    widths = [max(len(column), *(len(row[k]) for row in rows)) for k, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_rst(path, header, rows, units, cycles, window):
    shown = sorted((row for row in rows if row["bits"] >= REPORT_MIN_BITS),
                   key=lambda row: (unit_order(row["unit"]), row["duty"], row["group"]))
    others = ", ".join("%d cycles of %s" % (cycles[port], port) for port in sorted(cycles) if port != "clk")
    text = ("The busy window of the workload run lasts from %.3f ns to %.3f ns, which is %d cycles of clk%s."
            " The duty of a group is the share of its clock's cycles on which any of its bits changes, and"
            " the bit mean is the mean share of cycles on which one of its bits changes. Groups of %d bits"
            " or more are listed, both figures in percent."
            % (window[0], window[1], cycles["clk"], " and %s" % others if others else "", REPORT_MIN_BITS))
    lines = [".. %s" % header, "", "Register activity in the workload run", "=" * 37, ""]
    lines += textwrap.wrap(text, 79) + [""]
    lines += rst_table(
        ("unit", "group", "bits", "clock", "duty", "bit mean"),
        [(row["unit"], row["group"], str(row["bits"]), row["clock"],
          "%.2f" % (100 * row["duty"]), "%.2f" % (100 * row["bit_mean"]))
         for row in shown])
    lines += [""] + textwrap.wrap("The register bits of each unit are shared out by the percentage of"
                                  " cycles on which a bit changes:", 79) + [""]
    lines += rst_table(
        ("unit", "bits", "below 10", "10 to 50", "above 50"),
        [(unit["unit"], str(unit["bits"]), "%.1f" % (100 * unit["below_10"]),
          "%.1f" % (100 * unit["from_10_to_50"]), "%.1f" % (100 * unit["above_50"]))
         for unit in units])
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Load duty of every register group, measured from a value change dump")
    parser.add_argument("--design", required=True, help="design description with the RTL files and the top")
    parser.add_argument("--dump", required=True, help="value change dump of the run")
    parser.add_argument("--log", required=True, help="bench log with the busy window's FIGURE lines")
    parser.add_argument("--scope", required=True, help="scope of the top module in the dump")
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.design).read_text())
        for key in ("top", "files"):
            if key not in design:
                fail("%s gives no %s" % (args.design, key))
        modules = read_rtl(design["files"])
        start_ns, end_ns = read_window(args.log)
        if end_ns <= start_ns:
            fail("empty window: busy_end_ns %.3f is not after busy_start_ns %.3f" % (end_ns, start_ns))
        dump = Dump(args.dump)
        with open(args.dump) as handle:
            read_header(handle, dump)
            registers, ports = find_registers(modules, design["top"], dump, args.scope)
            groups, counters, loaded, edges = measure(handle, dump, registers, ports, args.scope,
                                                      start_ns * 1000.0, end_ns * 1000.0)
        rows, units = summarize(registers, groups, counters, loaded, edges)
    except (ActivityError, OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        print("register_activity: FAIL %s" % error)
        return 1

    rows.sort(key=lambda row: (unit_order(row["unit"]), row["group"]))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = ("Generated by scripts/register_activity.py from %s, window %.3f to %.3f ns from %s"
              % (args.dump, start_ns, end_ns, args.log))
    write_tsv(out / "register_activity.tsv", header,
              ("unit", "group", "registers", "bits", "clock", "cycles", "load_cycles", "duty", "bit_mean"), rows)
    write_tsv(out / "register_activity_units.tsv", header,
              ("unit", "bits", "below_10", "from_10_to_50", "above_50"), units)
    write_rst(out / "register_activity.rst", header, rows, units, edges, (start_ns, end_ns))
    print("register_activity: %d registers, %d bits in %d groups, %d clk cycles in the window, tables in %s"
          % (len(registers), sum(r.width for r in registers), len(rows), edges["clk"], out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
