#!/usr/bin/env python3
"""Compare a new synthesized netlist with the release one endpoint by endpoint, and patch the release database's netlist.

Synthesis keeps the names of registers, ports and macro pins but not of gates
and nets, and it restructures units whose RTL did not change. Endpoints are
therefore compared by function: the netlists become one graph of AND and XOR
nodes over the named points, simulation sorts the nodes into classes, and a
SAT solver proves or refutes each candidate pair and merges the equal ones.
"""

import argparse
import fnmatch
import heapq
import random
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

from approved_cells import KitError, read_cells
from check_cells import CheckError, verilog_tokens
from check_floorplan import read_lef

REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')
TOP_UNIT = '(top)'

# proof effort
SIMULATION_WIDTH = 1024
REFINE_AFTER = 64
CANDIDATES = 3
NODE_CONFLICTS = 200
ENDPOINT_CONFLICTS = 20000


class EcoError(Exception):
    pass


def register_key(name):
    return REGISTER_SUFFIX.sub('', name)


def unit_of(name):
    return name.split('.', 1)[0] if '.' in name else TOP_UNIT


# structural netlist

class Netlist:
    """A flat netlist: instances with pin-to-net maps, and the top's ports."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = []
        self.read(verilog_tokens(Path(path).read_text(), path))

    def read(self, tokens):
        index = 0
        ranges = {}
        aliases = {}

        def fail(message):
            line = tokens[min(index, len(tokens) - 1)][2]
            raise CheckError(f'{self.path}:{line}: {message}')

        def word():
            nonlocal index
            index += 1
            return tokens[index - 1][1]

        def expect(mark):
            if word() != mark:
                fail(f'expected "{mark}"')

        def bits():
            nonlocal index
            kind, value, _ = tokens[index]
            index += 1
            if value == '{':
                found = []
                while tokens[index][1] != '}':
                    if tokens[index][1] == ',':
                        index += 1
                        continue
                    found.extend(bits())
                index += 1
                return found
            if kind == 'number':
                width, digits = value.split("'")
                base = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[digits[0].lower()]
                number = int(digits[1:].replace('_', ''), base)
                return [f'CONST{(number >> k) & 1}' for k in reversed(range(int(width)))]
            if kind != 'name':
                fail(f'unexpected "{value}" in a connection')
            if tokens[index][1] == '[':
                index += 1
                bit = word()
                expect(']')
                return [f'{value}[{bit}]']
            if value in ranges:
                high, low = ranges[value]
                step = -1 if high >= low else 1
                return [f'{value}[{k}]' for k in range(high, low + step, step)]
            return [value]

        while index < len(tokens):
            keyword = word()
            if keyword == 'module':
                while word() != ';':
                    pass
            elif keyword == 'endmodule':
                pass
            elif keyword in ('input', 'output', 'inout', 'wire'):
                span = None
                if tokens[index][1] == '[':
                    index += 1
                    high = int(word())
                    expect(':')
                    low = int(word())
                    expect(']')
                    span = (high, low)
                while True:
                    name = word()
                    if span:
                        ranges[name] = span
                    if keyword != 'wire':
                        self.ports[name] = (keyword, span)
                    if word() == ';':
                        break
            elif keyword == 'assign':
                left = bits()
                expect('=')
                right = bits()
                expect(';')
                if len(left) != len(right):
                    fail('assignment of unequal widths')
                aliases.update(zip(left, right))
            else:
                master, name = keyword, word()
                expect('(')
                pins = {}
                while tokens[index][1] != ')':
                    if word() == ',':
                        continue
                    pin = word()
                    expect('(')
                    if tokens[index][1] == ')':
                        index += 1
                        continue
                    found = bits()
                    expect(')')
                    if len(found) == 1:
                        pins[pin] = found[0]
                    else:
                        for k, net in enumerate(found):
                            pins[f'{pin}[{len(found) - 1 - k}]'] = net
                index += 1
                expect(';')
                self.instances.append((name, master, pins))

        def resolve(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            return net
        if aliases:
            self.instances = [(name, master, {pin: resolve(net) for pin, net in pins.items()})
                              for name, master, pins in self.instances]
        self.aliases = {net: resolve(net) for net in aliases}

    def port_bits(self, direction=None):
        found = []
        for port, (kind, span) in sorted(self.ports.items()):
            if direction and kind != direction:
                continue
            if span:
                found.extend(f'{port}[{k}]' for k in range(min(span), max(span) + 1))
            else:
                found.append(port)
        return found

    def port_net(self, bit):
        return self.aliases.get(bit, bit)


class Library:
    """What the comparison needs of each master: kind, pins and output functions."""

    def __init__(self, liberty_paths, lef_paths):
        self.cells = {}
        for path in liberty_paths:
            self.cells.update(read_cells(path))
        self.blocks = {name: cell for name, cell in read_lef(lef_paths)[0].items() if cell['block']}

    def kind(self, master):
        cell = self.cells.get(master)
        if cell is None:
            if master in self.blocks:
                return 'macro'
            raise EcoError(f'no Liberty or block LEF for {master}')
        if cell.clock_gate or cell.latches:
            return 'state'
        if cell.flip_flops:
            return 'register'
        return 'logic' if cell.outputs else 'passive'

    def outputs(self, master):
        cell = self.cells.get(master)
        if cell is None:
            return [pin for pin, direction in self.blocks[master]['pins'].items() if direction == 'OUTPUT']
        return cell.outputs

    def smallest(self, approved, function):
        """The smallest approved combinational cell whose one output has the given truth table."""
        found = []
        for name in approved:
            cell = self.cells.get(name)
            if cell and len(cell.outputs) == 1 and not cell.flip_flops and not cell.latches \
                    and cell.truth_table(cell.outputs[0]) == function:
                found.append((cell.area, name))
        if not found:
            raise EcoError(f'no approved cell with truth table {function}')
        name = min(found)[1]
        return name, self.cells[name].inputs, self.cells[name].outputs[0]


# graph of AND and XOR nodes
# A literal is twice the node plus its complement bit. Node 0 is the constant
# false, so literals 0 and 1 are the constants.

class Graph:
    def __init__(self):
        self.op = [0]
        self.a = [0]
        self.b = [0]
        self.names = {}
        self.table = {}

    def leaf(self, name):
        if name not in self.names:
            self.op.append(1)
            self.a.append(0)
            self.b.append(0)
            self.names[name] = 2 * (len(self.op) - 1)
        return self.names[name]

    def node(self, op, a, b):
        key = (op, a, b)
        found = self.table.get(key)
        if found is None:
            self.op.append(op)
            self.a.append(a)
            self.b.append(b)
            found = len(self.op) - 1
            self.table[key] = found
        return 2 * found

    def conjunction(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a ^ 1 == b:
            return 0
        if a == 1 or a == b:
            return b
        return self.node(2, a, b)

    def exclusive(self, a, b):
        flip = (a ^ b) & 1
        a &= ~1
        b &= ~1
        if a > b:
            a, b = b, a
        if a == b:
            return flip
        if a == 0:
            return b ^ flip
        return self.node(3, a, b) ^ flip

    def function(self, tree, pins):
        kind, body = tree
        if kind == 'name':
            return pins[body]
        if kind == 'const':
            return body
        terms = [self.function(item, pins) for item in body]
        if kind == 'not':
            return terms[0] ^ 1
        result = terms[0]
        for term in terms[1:]:
            if kind == 'and':
                result = self.conjunction(result, term)
            elif kind == 'or':
                result = self.conjunction(result ^ 1, term ^ 1) ^ 1
            else:
                result = self.exclusive(result, term)
        return result


class Design:
    """A netlist laid into the shared graph: a literal for each net, and its endpoints."""

    def __init__(self, netlist, library, graph):
        self.netlist = netlist
        self.library = library
        self.graph = graph
        self.first_node = len(graph.op)
        self.kinds = {}
        self.masters = {name: master for name, master, _ in netlist.instances}
        self.pins = {name: pins for name, _, pins in netlist.instances}
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        functions = {}
        for index, (name, master, pins) in enumerate(netlist.instances):
            kind = library.kind(master)
            self.kinds[name] = kind
            outputs = library.outputs(master)
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        raise EcoError(f'{netlist.path}: net {net} has two drivers')
                    self.driver[net] = (index, pin)
                else:
                    self.loads[net].append((index, pin))
            if kind == 'register':
                key = register_key(name)
                if key in self.registers:
                    raise EcoError(f'{netlist.path}: registers {self.registers[key]} and {name} share the name {key}')
                self.registers[key] = name
            if kind == 'logic':
                cell = library.cells[master]
                for pin in cell.outputs:
                    if (master, pin) not in functions:
                        tree = cell.function(pin)
                        if tree is None:
                            raise EcoError(f'{master}/{pin} has no function')
                        functions[(master, pin)] = tree
        self.functions = functions
        self.literals = {}
        for net in list(self.driver) + list(self.loads):
            self.literal(net)
        self.end_node = len(graph.op)

    def point(self, index, pin):
        name, master, _ = self.netlist.instances[index]
        kind = self.kinds[name]
        if kind == 'register':
            return f'register {register_key(name)}/{pin}'
        return f'{kind} {name}/{pin}'

    def literal(self, net):
        literals = self.literals
        stack = [net]
        while stack:
            current = stack[-1]
            if current in literals:
                stack.pop()
                continue
            if current in ('CONST0', 'CONST1'):
                literals[current] = int(current[-1])
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                base = re.sub(r'\[\d+\]$', '', current)
                if base not in self.netlist.ports or self.netlist.ports[base][0] == 'output':
                    raise EcoError(f'{self.netlist.path}: net {current} has no driver')
                literals[current] = self.graph.leaf(f'port {current}')
                stack.pop()
                continue
            index, pin = driver
            name, master, pins = self.netlist.instances[index]
            if self.kinds[name] != 'logic':
                literals[current] = self.graph.leaf(self.point(index, pin))
                stack.pop()
                continue
            inputs = self.library.cells[master].inputs
            waiting = [pins[p] for p in inputs if p in pins and pins[p] not in literals]
            if waiting:
                stack.extend(waiting)
                continue
            missing = [p for p in inputs if p not in pins]
            if missing:
                raise EcoError(f'{self.netlist.path}: {name} leaves input {missing[0]} open')
            literals[current] = self.graph.function(self.functions[(master, pin)],
                                                    {p: literals[pins[p]] for p in inputs})
            stack.pop()
        return literals[net]

    def endpoints(self, ignored_ports=()):
        """Endpoint name to net: inputs of registers, state cells and macros, and output port bits."""
        found = {}
        for index, (name, master, pins) in enumerate(self.netlist.instances):
            if self.kinds[name] not in ('register', 'state', 'macro'):
                continue
            outputs = self.library.outputs(master)
            for pin, net in pins.items():
                if pin not in outputs:
                    found[self.point(index, pin)] = net
        for bit in self.netlist.port_bits('output'):
            if re.sub(r'\[\d+\]$', '', bit) not in ignored_ports:
                found[f'port {bit}'] = self.netlist.port_net(bit)
        return found

    def net_nodes(self):
        return {literal >> 1 for literal in self.literals.values()}


# SAT solver over the graph's literals, conflict-driven with clause learning

class Solver:
    def __init__(self, graph):
        self.graph = graph
        self.value = []
        self.level = []
        self.reason = []
        self.watches = []
        self.activity = []
        self.saved = []
        self.loaded = bytearray()
        self.trail = []
        self.limits = []
        self.head = 0
        self.heap = []
        self.focus = set()
        self.bump_by = 1.0
        self.grow()
        self.enqueue(1, None)
        self.loaded[0] = 1

    def grow(self):
        more = len(self.graph.op) - len(self.level)
        if more > 0:
            self.value.extend([-1] * (2 * more))
            self.level.extend([0] * more)
            self.reason.extend([None] * more)
            self.watches.extend([] for _ in range(2 * more))
            self.activity.extend([0.0] * more)
            self.saved.extend([1] * more)
            self.loaded.extend(bytes(more))

    def enqueue(self, literal, reason):
        self.value[literal] = 1
        self.value[literal ^ 1] = 0
        node = literal >> 1
        self.level[node] = len(self.limits)
        self.reason[node] = reason
        self.trail.append(literal)

    def add_clause(self, literals):
        kept = []
        for literal in literals:
            state = self.value[literal]
            if state == 1 or literal ^ 1 in kept:
                return
            if state == -1 and literal not in kept:
                kept.append(literal)
        if not kept:
            raise EcoError('the graph contradicts itself')
        if len(kept) == 1:
            self.enqueue(kept[0], None)
            if self.propagate() is not None:
                raise EcoError('the graph contradicts itself')
            return
        self.watches[kept[0]].append(kept)
        self.watches[kept[1]].append(kept)

    def equate(self, a, b):
        self.add_clause([a ^ 1, b])
        self.add_clause([a, b ^ 1])

    def load(self, literal, representative):
        """Clauses of every node in the literal's cone, with merged nodes read through their representatives."""
        graph = self.graph
        self.grow()
        stack = [literal >> 1]
        while stack:
            node = stack.pop()
            if self.loaded[node]:
                continue
            self.loaded[node] = 1
            if graph.op[node] == 1:
                continue
            a = representative(graph.a[node])
            b = representative(graph.b[node])
            out = 2 * node
            if graph.op[node] == 2:
                self.add_clause([out ^ 1, a])
                self.add_clause([out ^ 1, b])
                self.add_clause([out, a ^ 1, b ^ 1])
            else:
                self.add_clause([out ^ 1, a, b])
                self.add_clause([out ^ 1, a ^ 1, b ^ 1])
                self.add_clause([out, a ^ 1, b])
                self.add_clause([out, a, b ^ 1])
            stack.append(a >> 1)
            stack.append(b >> 1)

    def propagate(self):
        value = self.value
        watches = self.watches
        trail = self.trail
        while self.head < len(trail):
            false = trail[self.head] ^ 1
            self.head += 1
            watching = watches[false]
            kept = []
            count = len(watching)
            position = 0
            while position < count:
                clause = watching[position]
                position += 1
                if clause[0] == false:
                    clause[0], clause[1] = clause[1], false
                first = clause[0]
                if value[first] == 1:
                    kept.append(clause)
                    continue
                for k in range(2, len(clause)):
                    if value[clause[k]] != 0:
                        clause[1], clause[k] = clause[k], false
                        watches[clause[1]].append(clause)
                        break
                else:
                    kept.append(clause)
                    if value[first] == 0:
                        kept.extend(watching[position:])
                        watches[false] = kept
                        return clause
                    self.enqueue(first, clause)
            watches[false] = kept
        return None

    def bump(self, node):
        self.activity[node] += self.bump_by
        if self.activity[node] > 1e100:
            self.activity = [value * 1e-100 for value in self.activity]
            self.bump_by *= 1e-100
        if node in self.focus:
            heapq.heappush(self.heap, (-self.activity[node], node))

    def analyze(self, conflict):
        seen = set()
        learnt = [0]
        open_paths = 0
        top = len(self.limits)
        position = len(self.trail) - 1
        literal = None
        clause = conflict
        while True:
            for other in (clause if literal is None else clause[1:]):
                node = other >> 1
                if node not in seen and self.level[node] > 0:
                    seen.add(node)
                    self.bump(node)
                    if self.level[node] >= top:
                        open_paths += 1
                    else:
                        learnt.append(other)
            while (self.trail[position] >> 1) not in seen:
                position -= 1
            literal = self.trail[position]
            position -= 1
            seen.discard(literal >> 1)
            clause = self.reason[literal >> 1]
            open_paths -= 1
            if open_paths == 0:
                break
        learnt[0] = literal ^ 1
        back = 0
        if len(learnt) > 1:
            deepest = max(range(1, len(learnt)), key=lambda k: self.level[learnt[k] >> 1])
            learnt[1], learnt[deepest] = learnt[deepest], learnt[1]
            back = self.level[learnt[1] >> 1]
        return learnt, back

    def cancel(self, depth):
        if len(self.limits) <= depth:
            return
        start = self.limits[depth]
        for literal in self.trail[start:]:
            node = literal >> 1
            self.value[literal] = -1
            self.value[literal ^ 1] = -1
            self.reason[node] = None
            self.saved[node] = literal & 1
            if node in self.focus:
                heapq.heappush(self.heap, (-self.activity[node], node))
        del self.trail[start:]
        del self.limits[depth:]
        self.head = len(self.trail)

    def solve(self, assumptions, budget, focus):
        """True with a model, False, or None once the conflict budget is spent.

        Decisions are taken on the focus nodes alone, the cone of the
        assumptions: once they are all assigned without a conflict, they are a
        consistent evaluation of that cone.
        """
        self.focus = focus
        self.heap = [(-self.activity[node], node) for node in focus]
        heapq.heapify(self.heap)
        conflicts = 0
        while True:
            conflict = self.propagate()
            if conflict is not None:
                if not self.limits:
                    return False
                learnt, back = self.analyze(conflict)
                self.cancel(back)
                if len(learnt) == 1:
                    self.enqueue(learnt[0], None)
                else:
                    self.watches[learnt[0]].append(learnt)
                    self.watches[learnt[1]].append(learnt)
                    self.enqueue(learnt[0], learnt)
                self.bump_by *= 1.05
                conflicts += 1
                if conflicts > budget:
                    self.cancel(0)
                    return None
                continue
            depth = len(self.limits)
            if depth < len(assumptions):
                literal = assumptions[depth]
                if self.value[literal] == 0:
                    self.cancel(0)
                    return False
                self.limits.append(len(self.trail))
                if self.value[literal] == -1:
                    self.enqueue(literal, None)
                continue
            node = None
            while self.heap:
                _, candidate = heapq.heappop(self.heap)
                if self.value[2 * candidate] == -1:
                    node = candidate
                    break
            if node is None:
                self.model = {n: self.value[2 * n] for n in focus if self.graph.op[n] == 1}
                self.cancel(0)
                return True
            self.limits.append(len(self.trail))
            self.enqueue(2 * node + self.saved[node], None)


# sweeping: simulation classes, proofs and merges

class Sweep:
    def __init__(self, graph, seed=1):
        self.graph = graph
        self.count = len(graph.op)
        self.random = random.Random(seed)
        self.width = SIMULATION_WIDTH
        self.leaves = [node for node in range(self.count) if graph.op[node] == 1]
        self.signature = self.simulate({node: self.random.getrandbits(self.width) for node in self.leaves}, self.width)
        self.representative = list(range(0, 2 * self.count, 2))
        self.solver = Solver(graph)
        self.counterexamples = []
        self.figures = Counter()

    def rep(self, literal):
        return self.representative[literal >> 1] ^ (literal & 1)

    def simulate(self, leaf_values, width):
        mask = (1 << width) - 1
        graph = self.graph
        values = [0] * self.count
        for node, value in leaf_values.items():
            values[node] = value
        for node in range(1, self.count):
            op = graph.op[node]
            if op == 1:
                continue
            a, b = graph.a[node], graph.b[node]
            x = values[a >> 1] ^ (mask if a & 1 else 0)
            y = values[b >> 1] ^ (mask if b & 1 else 0)
            values[node] = x & y if op == 2 else x ^ y
        return values

    def value(self, literal):
        mask = (1 << self.width) - 1
        return self.signature[literal >> 1] ^ (mask if literal & 1 else 0)

    def refine(self):
        """Counterexamples of failed proofs join the simulation, which splits their classes."""
        width = len(self.counterexamples)
        values = {node: 0 for node in self.leaves}
        for bit, model in enumerate(self.counterexamples):
            for node, value in model.items():
                if value == 1:
                    values[node] |= 1 << bit
        added = self.simulate(values, width)
        self.signature = [(old << width) | new for old, new in zip(self.signature, added)]
        self.width += width
        self.counterexamples = []
        self.figures['refinements'] += 1

    def cone(self, literals):
        graph = self.graph
        seen = set()
        stack = [literal >> 1 for literal in literals]
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if node and graph.op[node] != 1:
                stack.append(self.rep(graph.a[node]) >> 1)
                stack.append(self.rep(graph.b[node]) >> 1)
        return seen

    def prove(self, x, y, budget):
        """True if the literals are equal, False with a counterexample kept, None if undecided."""
        self.solver.load(x, self.rep)
        self.solver.load(y, self.rep)
        focus = self.cone([x, y])
        for assumptions in ([x, y ^ 1], [x ^ 1, y]):
            answer = self.solver.solve(assumptions, budget, focus)
            if answer is None:
                self.figures['undecided proofs'] += 1
                return None
            if answer:
                self.counterexamples.append(self.solver.model)
                self.figures['disproved'] += 1
                return False
        self.figures['proved'] += 1
        return True

    def merge(self, node, literal):
        self.representative[node] = literal
        if self.solver.loaded[node]:
            self.solver.equate(2 * node, literal)

    def run(self, nodes, may_represent):
        """Merge each node, in order, into an earlier node of its class that may_represent allows."""
        nodes = sorted(nodes)
        candidates = sorted(node for node in range(self.count) if may_represent(node, None))
        mask = (1 << self.width) - 1
        classes = self.classes(candidates)
        for node in nodes:
            signature = self.signature[node]
            phase = signature & 1
            tried = 0
            for other in classes.get(signature ^ mask if phase else signature, []):
                if other >= node or tried == CANDIDATES:
                    break
                if self.representative[other] != 2 * other or not may_represent(other, node):
                    continue
                target = 2 * other ^ phase ^ (self.signature[other] & 1)
                tried += 1
                if self.prove(2 * node, target, NODE_CONFLICTS):
                    self.merge(node, target)
                    break
            if len(self.counterexamples) >= REFINE_AFTER:
                self.refine()
                mask = (1 << self.width) - 1
                classes = self.classes(candidates)
        if self.counterexamples:
            self.refine()

    def classes(self, candidates):
        mask = (1 << self.width) - 1
        found = {}
        for node in candidates:
            signature = self.signature[node]
            found.setdefault(signature ^ mask if signature & 1 else signature, []).append(node)
        return found

    def compare(self, x, y):
        """'same', 'different' or 'undecided' for two literals of the graph."""
        x, y = self.rep(x), self.rep(y)
        if x == y:
            return 'same'
        if self.value(x) != self.value(y):
            return 'different'
        answer = self.prove(x, y, ENDPOINT_CONFLICTS)
        if len(self.counterexamples) >= REFINE_AFTER:
            self.refine()
        if answer is None:
            return 'undecided'
        return 'same' if answer else 'different'


def sweep_designs(graph, designs, swept):
    """Merge the nodes of the swept designs into the nets of earlier designs and their own."""
    started = time.time()
    anchors = bytearray(len(graph.op))
    region = [0] * len(graph.op)
    for number, design in enumerate(designs):
        for node in design.net_nodes():
            anchors[node] = 1
        for node in range(design.first_node, design.end_node):
            region[node] = number
    anchors[0] = 1
    sweep = Sweep(graph)
    first_swept = designs.index(swept[0])
    nodes = [node for node in range(designs[first_swept].first_node, len(graph.op))
             if anchors[node] and graph.op[node] != 1]

    # A node may stand for a later one of its own design or of the first
    # design, never of a design between, so that every representative of a
    # new node is a database net or a net of the new netlist.
    def may_represent(node, later):
        if not anchors[node]:
            return False
        if later is None:
            return True
        return region[node] == 0 or region[node] == region[later]

    sweep.run(nodes, may_represent)
    print(f'eco_cones: sweep in {time.time() - started:.0f} s, ' + ', '.join(f'{k} {v}' for k, v in sweep.figures.items()))
    return sweep


# patch of the database

class Patch:
    def __init__(self, library, approved, database, new, sweep, hold_pattern):
        self.library = library
        self.approved = approved
        self.database = database
        self.new = new
        self.sweep = sweep
        self.hold_pattern = hold_pattern
        self.records = []
        self.cells = []
        # Cells and nets share one set of names, since the sign-off's netlist
        # reader refuses a cell named as a net.
        self.taken = {name for name, _, _ in database.netlist.instances} | set(database.driver) | set(database.loads)
        self.port_bits = set(database.netlist.port_bits())
        self.realized = {}
        self.handed = set()
        self.stale = set()
        self.repurposed = {}
        self.connections = []
        self.inverted = {}
        self.ties = {}
        self.copied = {}
        self.active = set()
        self.inverter = library.smallest(approved, [1, 0])
        self.tie = {0: library.smallest(approved, [0]), 1: library.smallest(approved, [1])}

        self.database_nets = defaultdict(list)
        for net, literal in database.literals.items():
            self.database_nets[sweep.rep(literal)].append(net)

        self.new_registers = {key: name for key, name in new.registers.items() if key not in database.registers}
        for name in self.new_registers.values():
            if name in self.taken:
                raise EcoError(f'new register {name} is named as a cell or net of the database')
            self.taken.add(name)
        self.new_register_leaf = {}
        for key, name in self.new_registers.items():
            for pin in library.outputs(new.masters[name]):
                leaf = new.graph.names.get(f'register {key}/{pin}')
                if leaf is not None:
                    self.new_register_leaf[leaf >> 1] = (name, pin)
        self.register_outputs = {}

        # The cell that computes each node of the new netlist outside the
        # database: its output is that node itself, not a merge into it, so a
        # copy's inputs are always earlier nodes. Buffers and inverters define
        # nothing.
        self.definitions = {}
        for index, (name, master, pins) in enumerate(new.netlist.instances):
            if new.kinds[name] != 'logic':
                continue
            cell = library.cells[master]
            inputs = {sweep.rep(new.literals[pins[p]]) >> 1 for p in cell.inputs}
            for pin in cell.outputs:
                if pin not in pins:
                    continue
                literal = new.literals[pins[pin]]
                node = literal >> 1
                if node and sweep.rep(literal) == literal and node not in inputs:
                    self.definitions.setdefault(node, (index, pin, literal & 1))

    @staticmethod
    def unique(candidate, names):
        chosen = candidate
        number = 0
        while chosen in names:
            number += 1
            chosen = f'{candidate}_{number}'
        names.add(chosen)
        return chosen

    @staticmethod
    def eco_name(name, unit=None):
        """eco before the last part of a name of the new netlist, or a name for the unit."""
        if unit is not None:
            return f'eco_{name}' if unit == TOP_UNIT else f'{unit}.eco_{name}'
        head, dot, tail = name.rpartition('.')
        return f'{head}{dot}eco{tail}' if tail.startswith('_') else f'{head}{dot}eco_{tail}'

    def new_net(self, candidate):
        chosen = self.unique(candidate, self.taken)
        self.records.append(['net', chosen])
        return chosen

    def add_cell(self, name, master, pins):
        if master not in self.approved:
            raise EcoError(f'{master} of {name} is not an approved cell')
        self.cells.append((name, master))
        self.records.append(['cell', name, master] + [item for pin in sorted(pins) for item in (pin, pins[pin])])

    def choose(self, nets, unit):
        """The database net for a new load in the unit: no hold cell's output, most loads in the unit."""
        def score(net):
            driver = self.database.driver.get(net)
            held = driver is not None and fnmatch.fnmatchcase(self.database.netlist.instances[driver[0]][0], self.hold_pattern)
            local = sum(1 for index, _ in self.database.loads.get(net, [])
                        if unit_of(self.database.netlist.instances[index][0]) == unit)
            return (held, -local, net in self.port_bits, net)
        return min(nets, key=score)

    def complement(self, literal, unit, slot):
        """The complement of a literal: a slot's inverter rewired to read it, or a new inverter."""
        if slot and self.is_inverter(slot[0]):
            name, master, pins = self.database.netlist.instances[slot[0]]
            pin = self.library.cells[master].inputs[0]
            below = self.slot_of(pins[pin])
            net = self.realize(literal, unit, below)
            if net in self.inverted:
                return self.inverted[net]
            self.repurposed[slot[0]] = (name, master)
            self.stale.update(slot[1])
            self.attach(name, pin, pins[pin], net, below)
            self.inverted[net] = slot[1][-1]
            return slot[1][-1]
        net = self.realize(literal, unit, slot)
        if net not in self.inverted:
            master, inputs, output = self.inverter
            name = self.unique(self.eco_name('inverter', unit), self.taken)
            out = self.new_net(f'{name}_out')
            self.add_cell(name, master, {inputs[0]: net, output: out})
            self.inverted[net] = out
        return self.inverted[net]

    def is_inverter(self, index):
        cell = self.library.cells[self.database.netlist.instances[index][1]]
        return len(cell.inputs) == 1 and cell.truth_table(cell.outputs[0]) == [1, 0]

    def constant(self, value, unit):
        if (value, unit) not in self.ties:
            master, _, output = self.tie[value]
            name = self.unique(self.eco_name(f'tie{value}', unit), self.taken)
            out = self.new_net(f'{name}_out')
            self.add_cell(name, master, {output: out})
            self.ties[(value, unit)] = out
        return self.ties[(value, unit)]

    def realize(self, literal, unit, slot=None):
        """A database net, existing or new, that carries the literal, for a load in the unit.

        A slot is a database gate that feeds only the load being connected,
        which computes the literal in place when its function matches.
        """
        literal = self.sweep.rep(literal)
        if (literal, unit) in self.realized:
            return self.realized[(literal, unit)]
        if (literal, unit) in self.active:
            raise EcoError(f'the cone of literal {literal} loops through itself')
        self.active.add((literal, unit))
        node = literal >> 1
        same = [net for net in self.database_nets.get(literal, []) if net not in self.stale]
        complement = [net for net in self.database_nets.get(literal ^ 1, []) if net not in self.stale]
        if literal <= 1:
            net = self.constant(literal, unit)
        elif same:
            net = self.choose(same, unit)
            self.handed.add(net)
        elif complement or (node in self.new_register_leaf and literal & 1) or \
                (node in self.definitions and self.definitions[node][2] != literal & 1):
            net = self.complement(literal ^ 1, unit, slot)
        elif node in self.new_register_leaf:
            net = self.register_output(*self.new_register_leaf[node])
        elif node in self.definitions:
            index, pin, _ = self.definitions[node]
            if slot and index not in self.copied and self.same_function(slot[0], index):
                net = self.repurpose(slot, index, unit)
            else:
                net = self.copy(index)[pin]
        else:
            raise EcoError(f'no cell of the new netlist drives literal {literal}')
        self.active.discard((literal, unit))
        self.realized[(literal, unit)] = net
        return net

    def register_output(self, name, pin):
        if (name, pin) not in self.register_outputs:
            wanted = self.new.pins[name].get(pin, f'{name}_{pin}')
            if wanted in self.taken:
                wanted = self.eco_name(wanted)
            self.register_outputs[(name, pin)] = self.new_net(wanted)
        return self.register_outputs[(name, pin)]

    def copy(self, index):
        """A copy of a cell of the new netlist, its inputs realized in turn; its output nets by pin."""
        if index in self.copied:
            return self.copied[index]
        name, master, pins = self.new.netlist.instances[index]
        cell = self.library.cells[master]
        unit = unit_of(name)
        outputs = {pin: self.new_net(self.eco_name(pins[pin])) for pin in cell.outputs if pin in pins}
        self.copied[index] = outputs
        connections = dict(outputs)
        for pin in cell.inputs:
            connections[pin] = self.realize(self.new.literals[pins[pin]], unit)
        self.add_cell(self.unique(self.eco_name(name), self.taken), master, connections)
        return outputs

    # gates rewired in place
    # A gate of the old cone that feeds nothing but the one load being
    # connected may compute the new function itself: no other endpoint reads
    # it. Its output net then carries the new function, so it is never handed
    # out for its old one, nor rewired once handed out.

    def slot_of(self, net):
        """The database gate behind a net, and buffers between, that feed nothing but the one load of the net."""
        chain = []
        database = self.database
        while True:
            if len(database.loads.get(net, [])) != 1 or net in self.port_bits or net in self.handed \
                    or net in self.stale:
                return None
            driver = database.driver.get(net)
            if driver is None:
                return None
            index, pin = driver
            name, master, pins = database.netlist.instances[index]
            cell = self.library.cells.get(master)
            if database.kinds[name] != 'logic' or len(cell.outputs) != 1 or index in self.repurposed:
                return None
            chain.append(net)
            if len(cell.inputs) == 1 and cell.truth_table(pin) == [0, 1]:
                net = pins[cell.inputs[0]]
                continue
            return index, chain

    def same_function(self, database_index, new_index):
        old = self.library.cells[self.database.netlist.instances[database_index][1]]
        new = self.library.cells[self.new.netlist.instances[new_index][1]]
        return old.inputs == new.inputs and old.outputs == new.outputs and \
            old.truth_table(old.outputs[0]) == new.truth_table(new.outputs[0])

    def repurpose(self, slot, new_index, unit):
        """The slot's gate takes the inputs of a new cell of the same function; its output net."""
        index, chain = slot
        name, master, pins = self.database.netlist.instances[index]
        self.repurposed[index] = (name, master)
        self.stale.update(chain)
        self.copied[new_index] = {self.library.cells[master].outputs[0]: chain[-1]}
        new_pins = self.new.netlist.instances[new_index][2]
        for pin in self.library.cells[master].inputs:
            current = pins[pin]
            literal = self.sweep.rep(self.new.literals[new_pins[pin]])
            if current not in self.stale and self.sweep.rep(self.database.literals[current]) == literal:
                continue
            below = self.slot_of(current)
            net = self.realize(literal, unit, below)
            self.attach(name, pin, current, net, below)
        return chain[-1]

    def attach(self, name, pin, current, net, slot):
        """Connects the pin to the net, unless it already reads it through the slot's buffers."""
        if net != current and not (slot and net == slot[1][-1]):
            self.connections.append(('pin', name, pin, net))

    def database_pin(self, endpoint):
        """The database instance and pin, or the port, that an endpoint names."""
        kind, _, point = endpoint.partition(' ')
        if kind == 'port':
            # Port buffers stay: the new cone drives the input of the last
            # buffer in a chain that feeds nothing but the port.
            net = self.database.netlist.port_net(point)
            found = ('port', point, None)
            came_from = None
            while self.database.loads.get(net, []) == ([] if came_from is None else [came_from]):
                driver = self.database.driver.get(net)
                if driver is None:
                    break
                index, pin = driver
                name, master, pins = self.database.netlist.instances[index]
                cell = self.library.cells.get(master)
                if cell is None or len(cell.inputs) != 1 or cell.truth_table(pin) != [0, 1]:
                    break
                found = ('pin', name, cell.inputs[0])
                came_from = (index, cell.inputs[0])
                net = pins[cell.inputs[0]]
            return found
        owner, _, pin = point.rpartition('/')
        if kind == 'register':
            name = self.database.registers.get(owner)
        else:
            name = owner if owner in self.database.kinds else None
        if name is None:
            raise EcoError(f'the database has no {kind} {owner}')
        return ('pin', name, pin)

    def scan_enable(self, clock_net, unit):
        """The scan enable net of a database register on the same clock net, else of the unit."""
        found = []
        for name, master, pins in self.database.netlist.instances:
            if self.database.kinds[name] == 'register' and 'SCE' in pins:
                found.append((pins.get('CLK') != clock_net, unit_of(name) != unit, name, pins['SCE']))
        if not found:
            raise EcoError('no scan register in the database')
        return min(found)[3]


def endpoint_unit(endpoint):
    return unit_of(endpoint.partition(' ')[2].rpartition('/')[0])


def read_list(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith('#')]


def patch(args):
    library = Library(args.liberty, args.lef)
    approved = set(read_list(args.approved))
    graph = Graph()
    started = time.time()
    database = Design(Netlist(args.database), library, graph)
    release = Design(Netlist(args.release), library, graph)
    new = Design(Netlist(args.new), library, graph)
    print(f'eco_cones: {len(graph.op)} nodes from the database, release and new netlists in {time.time() - started:.0f} s')
    sweep = sweep_designs(graph, [database, release, new], [release, new])

    # endpoints
    old_points = release.endpoints()
    new_points = new.endpoints()
    verdicts = {}
    for endpoint in sorted(new_points):
        if endpoint not in old_points:
            verdicts[endpoint] = 'new'
        else:
            verdicts[endpoint] = sweep.compare(release.literals[old_points[endpoint]], new.literals[new_points[endpoint]])
    gone = sorted(set(old_points) - set(new_points))
    for endpoint in gone:
        if not endpoint.startswith('register '):
            raise EcoError(f'{endpoint} of the release has no counterpart in the new netlist')
    for key in sorted(set(release.registers) & set(new.registers)):
        masters = [re.sub(r'_\d+$', '', design.masters[design.registers[key]]) for design in (release, new)]
        if masters[0] != masters[1]:
            raise EcoError(f'register {key} changes from {masters[0]} to {masters[1]}')
    changed = [endpoint for endpoint, verdict in verdicts.items() if verdict != 'same']
    for endpoint in changed:
        kind, _, point = endpoint.partition(' ')
        if verdicts[endpoint] == 'new' and (kind != 'register' or point.rpartition('/')[0] in release.registers):
            raise EcoError(f'{endpoint} is new, and only new registers are added')

    # patch
    work = Patch(library, approved, database, new, sweep, args.hold_pattern)
    for endpoint in changed:
        if verdicts[endpoint] == 'new':
            continue
        kind, name, pin = work.database_pin(endpoint)
        if kind == 'port':
            net = work.realize(new.literals[new_points[endpoint]], TOP_UNIT)
            work.connections.append(('port', name, None, net))
            continue
        current = database.pins[name][pin]
        slot = work.slot_of(current)
        net = work.realize(new.literals[new_points[endpoint]], endpoint_unit(endpoint), slot)
        work.attach(name, pin, current, net, slot)
    connections = work.connections
    registers = []
    for key, name in sorted(work.new_registers.items()):
        master = new.masters[name]
        pins = new.pins[name]
        connections_of = {}
        for pin, net in pins.items():
            if pin in library.outputs(master):
                connections_of[pin] = work.register_output(name, pin)
            else:
                connections_of[pin] = work.realize(new.literals[net], unit_of(name))
        if 'CLK' not in connections_of:
            raise EcoError(f'new register {name} has no clock')
        connections_of['SCE'] = work.scan_enable(connections_of['CLK'], unit_of(name))
        registers.append((name, master, connections_of))
    removed = sorted(database.registers[key] for key in set(database.registers) - set(new.registers))

    with open(args.patch, 'w') as stream:
        for record in work.records:
            print('\t'.join(record), file=stream)
        for name, master, pins in registers:
            print('\t'.join(['register', name, master] + [item for pin in sorted(pins) for item in (pin, pins[pin])]),
                  file=stream)
        for kind, name, pin, net in connections:
            print('\t'.join(['connect', name, pin, net] if kind == 'pin' else ['port', name, net]), file=stream)
        for name in removed:
            print('\t'.join(['remove', name]), file=stream)

    # report
    by_register = defaultdict(list)
    others = []
    for endpoint in changed:
        kind, _, point = endpoint.partition(' ')
        owner, _, pin = point.rpartition('/')
        if kind == 'register':
            by_register[owner].append(f'{pin} {verdicts[endpoint]}')
        else:
            others.append(f'{endpoint} {verdicts[endpoint]}')
    units = Counter(unit_of(key) for key in by_register)
    undecided = sum(1 for verdict in verdicts.values() if verdict == 'undecided')
    with open(args.report, 'w') as stream:
        print(f'endpoints compared: {len(new_points)}, changed: {len(changed)}, '
              f'of which undecided and taken as changed: {undecided}', file=stream)
        print(f'changed registers: {len(by_register)} '
              f'({len([k for k in by_register if k in work.new_registers])} new), by unit: '
              + ', '.join(f'{unit} {count}' for unit, count in sorted(units.items())), file=stream)
        for key in sorted(by_register):
            tag = 'new' if key in work.new_registers else 'changed'
            print(f'  {tag:8} {key}: {", ".join(sorted(by_register[key]))}', file=stream)
        print(f'other changed endpoints: {len(others)}', file=stream)
        for line in others:
            print(f'  {line}', file=stream)
        print(f'registers of the release without a counterpart: {len(removed)}', file=stream)
        for name in removed:
            print(f'  {name}', file=stream)
        print(f'database gates rewired in place: {len(work.repurposed)}', file=stream)
        for name, master in sorted(work.repurposed.values()):
            print(f'  {name} {master}', file=stream)
        print(f'sweep: {", ".join(f"{k} {v}" for k, v in sweep.figures.items())}', file=stream)
    print(f'eco_cones: {len(by_register)} changed registers ({len(work.new_registers)} new), '
          f'{len(others)} other changed endpoints, {undecided} undecided, {len(removed)} removed; '
          f'{len(work.cells)} cells to add, {len(work.repurposed)} to rewire in place, '
          f'{len(connections)} pins to reconnect')
    return 0


def check(args):
    library = Library(args.liberty, args.lef)
    graph = Graph()
    database = Design(Netlist(args.database), library, graph)
    new = Design(Netlist(args.new), library, graph)
    sweep = sweep_designs(graph, [database, new], [new])
    failures = []
    nets = set(database.driver) | set(database.loads)
    for name in sorted(name for name in database.masters if name in nets):
        failures.append(f'cell {name} is named as a net, which the sign-off netlist reader refuses')
    for key in sorted(set(new.registers) ^ set(database.registers)):
        side = 'the new netlist' if key in new.registers else 'the database'
        failures.append(f'register {key} only in {side}')
    old_points = database.endpoints(args.ignore_port)
    new_points = new.endpoints(args.ignore_port)
    verdicts = Counter()
    for endpoint in sorted(new_points):
        if endpoint not in old_points:
            failures.append(f'{endpoint}: not in the database')
            continue
        verdict = sweep.compare(database.literals[old_points[endpoint]], new.literals[new_points[endpoint]])
        verdicts[verdict] += 1
        if verdict != 'same':
            failures.append(f'{endpoint}: {verdict}')
    print(f'eco_cones: {len(new_points)} endpoints of the new netlist: '
          + ', '.join(f'{verdict} {count}' for verdict, count in sorted(verdicts.items())))
    for line in failures[:40]:
        print(f'FAIL {line}')
    if failures:
        print(f'eco_cones: {len(failures)} faults against the new netlist')
        return 1
    print('eco_cones: every endpoint of the database equals the new netlist')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--liberty', type=Path, action='append', required=True)
    parser.add_argument('--lef', type=Path, action='append', required=True)
    commands = parser.add_subparsers(dest='command', required=True)
    first = commands.add_parser('patch', help='list the changed endpoints and write the patch of the database')
    first.add_argument('--release', type=Path, required=True)
    first.add_argument('--new', type=Path, required=True)
    first.add_argument('--database', type=Path, required=True)
    first.add_argument('--approved', type=Path, required=True)
    first.add_argument('--hold-pattern', default='hold*')
    first.add_argument('--patch', type=Path, required=True)
    first.add_argument('--report', type=Path, required=True)
    second = commands.add_parser('check', help='prove the patched database equal to the new netlist')
    second.add_argument('--new', type=Path, required=True)
    second.add_argument('--database', type=Path, required=True)
    second.add_argument('--ignore-port', action='append', default=[])
    args = parser.parse_args()
    sys.setrecursionlimit(20000)
    try:
        return patch(args) if args.command == 'patch' else check(args)
    except (EcoError, KitError, CheckError, OSError) as error:
        print(f'eco_cones: {error}', file=sys.stderr)
        return 1


if __name__ == '__main__':
    sys.exit(main())
