#!/usr/bin/env python3
"""Compare input_derotator with the model: derotated symbols with their phase, and every change of F.

Two stimuli, each with the gate opened by the unit alone and with another unit
of the branch opening it at random:

* frames: a generated stream with gaps run through the whole model; the seeds
  and updates the model applied or dropped on a shared edge are replayed as
  strobes.
* writers: random symbols with idle stretches and dense random strobes of
  all three writers, checked with the model's derotation and the priority of
  the writers.

The writers stimulus runs once more after a core reset in the middle of the
frames traffic, and must give the same result as from the first reset.

Lint runs first, and any warning fails.
"""
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "input_derotator")
sys.path.insert(0, ROOT)

from model.carrier_recovery_model import MASK32, CarrierRecoveryModel, derotate  # noqa: E402
from model.transmitter import Transmitter, random_gaps  # noqa: E402

LATENCY = 5


class Edge:
    """What the top registers on one edge."""

    def __init__(self, valid=0, i=0, q=0):
        self.valid, self.i, self.q = valid, i, q
        self.write = None
        self.seed = None
        self.update = None
        self.other = 0
        self.reset = 0


def frames_case():
    transmitter = Transmitter(slots=20, offset=2e-4, phase=0.1, esn0_db=8, seed=3)
    signal = transmitter.stream(frames=8, lead_in=400, tail=200)
    stimulus = random_gaps(signal.samples, 0.2, seed=4)
    writes = [(6000, 0x00010000), (9000, 0)]
    model = CarrierRecoveryModel(frame_slots=20, update_blocks=1, nco_freq_writes=writes)
    result = model.run(stimulus)

    edges = [Edge(*cycle) for cycle in stimulus]
    edges += [Edge() for _ in range(40)]
    write_edges = {edge for edge, _ in writes}
    for edge, value in writes:
        edges[edge - 1].write = value

    # replay the writers that reached the derotator
    frequency = 0
    for write in result.f_writes:
        if write.kind == "seed":
            edges[write.edge - 1].seed = write.value
        elif write.kind == "update":
            edges[write.edge - 1].update = (write.value - frequency) & MASK32
        frequency = write.value
    seed_edges = {write.edge for write in result.f_writes if write.kind == "seed"}
    for dropped in result.f_dropped:
        shared = dropped.edge in write_edges or (dropped.kind == "update" and dropped.edge in seed_edges)
        if not shared:
            continue
        if dropped.kind == "seed":
            edges[dropped.edge - 1].seed = dropped.value
        else:
            edges[dropped.edge - 1].update = dropped.value

    expected_symbols = [(edge + LATENCY, i, q, phase >> 16)
                        for edge, (i, q), phase in zip(result.sample_edges, result.derotated, result.nco_phase)]
    expected_frequency = []
    last = 0
    for write in result.f_writes:
        if write.value != last:
            expected_frequency.append((write.edge, write.value))
            last = write.value
    return edges, expected_symbols, expected_frequency


def writers_case():
    rng = random.Random(11)
    edges = []
    idle = 0
    for _ in range(12000):
        if rng.random() < 0.01:
            idle = rng.randint(5, 40)
        idle = max(idle - 1, 0)
        edge = Edge(int(not idle and rng.random() < 0.7), rng.randint(-512, 511), rng.randint(-512, 511))
        if rng.random() < 0.05:
            edge.i, edge.q = rng.choice((-512, 511)), rng.choice((-512, 511))
        if rng.random() < 0.04:
            edge.write = rng.getrandbits(32)
        if rng.random() < 0.06:
            edge.seed = rng.getrandbits(16) << 16
        if rng.random() < 0.15:
            edge.update = rng.getrandbits(32) if rng.random() < 0.3 else rng.randint(-(1 << 22), 1 << 22) & MASK32
        edges.append(edge)
    edges += [Edge() for _ in range(40)]

    # the specification's rules, edge by edge
    phase = 0
    frequency = 0
    symbols = []
    changes = []
    for index, edge in enumerate(edges):
        if index:
            before = edges[index - 1]
            old = frequency
            if before.write is not None:
                frequency = before.write
            elif before.seed is not None:
                frequency = before.seed
            elif before.update is not None:
                frequency = (frequency + before.update) & MASK32
            if frequency != old:
                changes.append((index, frequency))
        if edge.valid:
            i, q = derotate(edge.i, edge.q, phase)
            symbols.append((index + LATENCY, i, q, phase >> 16))
            phase = (phase + frequency) & MASK32
    return edges, symbols, changes


def write_stimulus(path, edges, other_share, seed):
    rng = random.Random(seed)
    with open(path, "w") as stream:
        for edge in edges:
            other = int(rng.random() < other_share)
            fields = (edge.valid | edge.reset << 1, edge.i & 0x3FF, edge.q & 0x3FF,
                      int(edge.write is not None), edge.write or 0,
                      int(edge.seed is not None), edge.seed or 0,
                      int(edge.update is not None), edge.update or 0, other)
            stream.write(" ".join("%x" % field for field in fields) + "\n")


def compare(name, output, expected_symbols, expected_frequency):
    symbols = []
    changes = []
    ended = False
    lines = output.splitlines()
    if "RESET" in lines:
        lines = lines[len(lines) - lines[::-1].index("RESET"):]
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "D":
            symbols.append(tuple(int(word) for word in words[1:]))
        elif words[0] == "F":
            changes.append((int(words[1]), int(words[2], 16)))
        elif words[0] == "END":
            ended = True
        elif "BENCH FAIL" in line:
            print(name, line)
            return False
    good = ended
    for label, seen, wanted in (("symbol", symbols, expected_symbols), ("frequency", changes, expected_frequency)):
        if seen != wanted:
            good = False
            for index, (a, b) in enumerate(zip(seen, wanted)):
                if a != b:
                    print("%s: %s %d is %s, expected %s" % (name, label, index, a, b))
                    break
            if len(seen) != len(wanted):
                print("%s: %d %s lines, expected %d" % (name, len(seen), label, len(wanted)))
    print("%s: %d symbols, %d changes of F, %s" % (name, len(symbols), len(changes), "pass" if good else "FAIL"))
    return good


def lint(rtl):
    run = subprocess.run(["verilator", "--lint-only", "-Wall", "--top-module", "input_derotator",
                          os.path.join(ROOT, "rtl", "sincos_table.sv"), rtl],
                         capture_output=True, text=True)
    found = set(re.findall(r"%Warning-(\w+): [^\n]*?'(\w+)'", run.stderr))
    errors = re.findall(r"%Error(?!: Exiting due to)[^\n]*", run.stderr)
    for code, name in sorted(found):
        print("lint: %s on %s" % (code, name))
    for line in errors:
        print("lint: %s" % line)
    return not found and not errors


def main():
    rtl = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "rtl", "input_derotator.sv")
    os.makedirs(BUILD, exist_ok=True)
    subprocess.run(["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal",
                    "--top-module", "input_derotator_tb", "-Mdir", os.path.join(BUILD, "obj"),
                    os.path.join(ROOT, "rtl", "sincos_table.sv"), rtl,
                    os.path.join(ROOT, "tests", "unit", "input_derotator_tb.sv")],
                   check=True, stdout=subprocess.DEVNULL)
    passed = failed = 0
    if lint(rtl):
        passed += 1
    else:
        failed += 1
    frames = frames_case()
    writers = writers_case()
    reset = Edge()
    reset.reset = 1
    after_reset = (frames[0][:3000] + [reset] + writers[0], writers[1], writers[2])
    runs = [("frames", frames, (0.0, 0.3)), ("writers", writers, (0.0, 0.3)),
            ("writers after a reset in traffic", after_reset, (0.0,))]
    for case_name, (edges, symbols, changes), shares in runs:
        for share in shares:
            gate_name = "shared gate" if share else "own gate"
            name = "%s, %s" % (case_name, gate_name)
            path = os.path.join(BUILD, "%s_%d.txt" % (case_name.replace(" ", "_"), int(share * 10)))
            write_stimulus(path, edges, share, 5)
            run = subprocess.run([os.path.join(BUILD, "obj", "Vinput_derotator_tb"), "+stimulus=" + path],
                                 capture_output=True, text=True)
            if run.returncode != 0:
                errors = [line for line in (run.stdout + run.stderr).splitlines() if "Error" in line]
                print("%s: stopped, %s" % (name, errors[0] if errors else "exit code %d" % run.returncode))
                failed += 1
            elif compare(name, run.stdout, symbols, changes):
                passed += 1
            else:
                failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
