#!/usr/bin/env python3
"""Compare header_correlator with the model: every magnitude, every peak decision and every seed.

* frames: a generated stream with noise and gaps run through the whole model,
  with register writes of the frequency placed before a peak, while its seed is
  in flight, on the edge the seed lands and on a decision edge. Frame timing's
  state is replayed from the model's lock changes.
* random: random symbols with full-scale stretches, random gaps and idle
  stretches, a low threshold, random acquisition state and random writes,
  checked with the model's correlator, peak rule and arctangent, for 40, 64
  and 80 terms.
* extremes: constant full-scale symbols against an all-zero and an all-one
  reference, which give the largest sums.
* start inside a header: the frames stream entered 6 symbols into its first
  header, whose peak would name a frame start before the first symbol. The
  first peak must be the second header's.
* threshold: clean headers whose peak magnitudes are 2,049, 2,047 and exactly
  2,048, with the threshold at 2,048. The peak on the threshold is taken and
  the one just below it is not.

In every case no peak may be decided before symbol CORRELATOR_TERMS, counted
from 0 after reset, which is checked apart from the model.

Each stimulus runs once with the gate opened by the unit alone and once with
another unit of the branch opening it at random. The frames stimulus runs once
more after a core reset in the middle of random traffic, and must give the
same result as from the first reset. Lint runs first, and any
warning beyond the reviewed ones below fails.
"""
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "header_correlator")
sys.path.insert(0, ROOT)

from model.carrier_recovery_model import (POSITION_MODULUS, CarrierRecoveryModel,  # noqa: E402
                                          HeaderCorrelator, cordic_angle, header_reference)
from model.transmitter import Transmitter, random_gaps  # noqa: E402

# reviewed lint warnings: reference bits above the used terms are ignored, the
# reference keeps the plan's name, and reset_n also qualifies the assertion on
# the seed's CORDIC, which lint counts as a synchronous use
REVIEWED = {("UNUSEDSIGNAL", "reference"), ("SYMRSVDWORD", "reference"), ("SYNCASYNCNET", "reset_n")}

MAGNITUDE_LATENCY = 6
PEAK_LATENCY = 7
SEED_LATENCY = 14


class Edge:
    """What the top and the other units register on one edge."""

    def __init__(self, valid=0, i=0, q=0):
        self.valid, self.i, self.q = valid, i, q
        self.acquiring = 0
        self.cancel = 0
        self.reset = 0


def magnitudes(edges, terms, reference):
    sampled = [(index, edge) for index, edge in enumerate(edges) if edge.valid]
    correlator = HeaderCorrelator(terms, reference, 0)
    correlation = correlator.correlate([(edge.i, edge.q) for _, edge in sampled])
    return [(index + MAGNITUDE_LATENCY, value[0]) for (index, _), value in zip(sampled, correlation)]


def earliest_decision(edges, terms):
    """Edge deciding symbol terms, the first one that can be a peak."""
    sampled = [index for index, edge in enumerate(edges) if edge.valid]
    return sampled[terms + 1] + PEAK_LATENCY


def frames_case(skip=0):
    terms = 40
    reference = header_reference() & ((1 << terms) - 1)
    transmitter = Transmitter(slots=20, offset=3e-4, phase=0.3, esn0_db=4, seed=7)
    signal = transmitter.stream(frames=9, lead_in=0 if skip else 300, tail=200)
    stimulus = random_gaps(signal.samples[skip:], 0.15, seed=8)

    first = CarrierRecoveryModel(frame_slots=20, correlator_terms=terms).run(stimulus)
    decided = [peak.edge for peak in first.peaks]
    writes = [(decided[2] - 5, 0x1000), (decided[2] + 3, 0x2000), (decided[3] + 8, 0x3000),
              (decided[5], 0x4000), (decided[6] + 7, 0x5000)]
    result = CarrierRecoveryModel(frame_slots=20, correlator_terms=terms, nco_freq_writes=writes).run(stimulus)

    edges = [Edge(*cycle) for cycle in stimulus] + [Edge() for _ in range(60)]
    write_edges = {edge for edge, _ in writes}
    for edge in write_edges:
        edges[edge - 1].cancel = 1
    changes = {change.edge: change.locked for change in result.lock}
    locked = False
    for index, edge in enumerate(edges):
        locked = changes.get(index, locked)
        edge.acquiring = int(not locked)

    peaks = [(peak.edge, peak.position) for peak in result.peaks]
    seeds = [(write.edge - 1, write.value) for write in result.f_writes if write.kind == "seed"]
    seeds += [(drop.edge - 1, drop.value) for drop in result.f_dropped
              if drop.kind == "seed" and drop.edge in write_edges]
    expected = {"M": magnitudes(edges, terms, reference), "P": peaks, "S": sorted(seeds),
                "earliest": earliest_decision(edges, terms)}
    if skip:
        expected["first"] = signal.frame_starts[1] - skip + terms
    return edges, terms, reference, 2048, expected


def decisions(edges, terms, reference, threshold):
    """Peaks and seeds by the model's peak rule and the cancelling of seeds."""
    sampled = [index for index, edge in enumerate(edges) if edge.valid]
    correlator = HeaderCorrelator(terms, reference, threshold)
    correlation = correlator.correlate([(edges[index].i, edges[index].q) for index in sampled])
    write_edges = {index + 1 for index, edge in enumerate(edges) if edge.cancel}
    peaks = []
    seeds = []
    for count in range(1, len(sampled)):
        decided = sampled[count] + PEAK_LATENCY
        if decided in write_edges:
            continue
        peak, _, a, b = correlator.decision(correlation, count - 1)
        if not peak:
            continue
        peaks.append((decided, (count - 1) % POSITION_MODULUS))
        if not edges[decided - 1].acquiring:
            continue
        if any(edge in write_edges for edge in range(decided + 1, decided + 8)):
            continue
        seeds.append((decided + SEED_LATENCY - PEAK_LATENCY, (cordic_angle(a, b) & 0xFFFF) << 16))
    return peaks, seeds


def random_case(terms, seed):
    rng = random.Random(seed)
    reference = rng.getrandbits(80)
    edges = []
    level = 0
    idle = 0
    while len(edges) < 14000:
        if rng.random() < 0.01:
            level = rng.choice((0, 0, 1))
        if rng.random() < 0.01:
            idle = rng.randint(5, 40)
        idle = max(idle - 1, 0)
        edge = Edge(int(not idle and rng.random() < 0.75))
        if level:
            edge.i, edge.q = rng.choice((-512, 511)), rng.choice((-512, 511))
        else:
            edge.i, edge.q = rng.randint(-512, 511), rng.randint(-512, 511)
        edge.acquiring = int(rng.random() < 0.6)
        edge.cancel = int(rng.random() < 0.01)
        edges.append(edge)
    edges += [Edge() for _ in range(60)]
    threshold = 600
    peaks, seeds = decisions(edges, terms, reference, threshold)
    expected = {"M": magnitudes(edges, terms, reference), "P": peaks, "S": seeds,
                "earliest": earliest_decision(edges, terms)}
    return edges, terms, reference, threshold, expected


def extremes_case(terms, reference):
    rng = random.Random(terms)
    edges = []
    for _ in range(600):
        corner = rng.choice((-512, 511))
        for _ in range(rng.randint(terms, 2 * terms)):
            edge = Edge(1, corner, corner)
            edge.acquiring = 1
            edges.append(edge)
        for _ in range(rng.randint(1, 5)):
            edge = Edge(1, rng.choice((-512, 511)), rng.choice((-512, 511)))
            edge.acquiring = 1
            edges.append(edge)
        if len(edges) > 9000:
            break
    edges += [Edge() for _ in range(60)]
    threshold = 0
    peaks, seeds = decisions(edges, terms, reference, threshold)
    expected = {"M": magnitudes(edges, terms, reference), "P": peaks, "S": seeds,
                "earliest": earliest_decision(edges, terms)}
    return edges, terms, reference, threshold, expected


def threshold_case(threshold):
    """The headers of tests/cases/header_threshold_symbols.txt, with gaps. Their
    peaks must put one magnitude exactly on the threshold and one just below."""
    rng = random.Random(threshold)
    edges = []
    with open(os.path.join(ROOT, "tests", "cases", "header_threshold_symbols.txt")) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            while rng.random() < 0.15:
                edges.append(Edge())
            edges.append(Edge(1, *map(int, line.split())))
    edges += [Edge() for _ in range(60)]
    for edge in edges:
        edge.acquiring = 1
    terms = 40
    reference = header_reference() & ((1 << terms) - 1)

    candidates = HeaderCorrelator(terms, reference, 0)
    correlation = candidates.correlate([(edge.i, edge.q) for edge in edges if edge.valid])
    found = {correlation[index][0] for index in range(terms, len(correlation) - 1)
             if candidates.decision(correlation, index)[0]}
    if not {threshold, threshold - 1} <= found:
        raise SystemExit("the threshold case has no candidate of magnitude %d and %d" % (threshold, threshold - 1))

    peaks, seeds = decisions(edges, terms, reference, threshold)
    expected = {"M": magnitudes(edges, terms, reference), "P": peaks, "S": seeds,
                "earliest": earliest_decision(edges, terms)}
    return edges, terms, reference, threshold, expected


def after_reset():
    traffic = random_case(40, 4)[0][:4000]
    reset = Edge()
    reset.reset = 1
    edges, terms, reference, threshold, expected = frames_case()
    return traffic + [reset] + edges, terms, reference, threshold, expected


def write_stimulus(path, edges, other_share, seed):
    rng = random.Random(seed)
    with open(path, "w") as stream:
        for edge in edges:
            other = int(rng.random() < other_share)
            fields = (edge.valid | edge.reset << 1, edge.i & 0x3FF, edge.q & 0x3FF, edge.acquiring, edge.cancel, other)
            stream.write(" ".join("%x" % field for field in fields) + "\n")


def compare(name, output, expected):
    seen = {"M": [], "P": [], "S": []}
    ended = False
    lines = output.splitlines()
    if "RESET" in lines:
        lines = lines[len(lines) - lines[::-1].index("RESET"):]
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("M", "P"):
            seen[words[0]].append((int(words[1]), int(words[2])))
        elif words[0] == "S":
            seen["S"].append((int(words[1]), int(words[2], 16)))
        elif words[0] == "END":
            ended = True
        elif "BENCH FAIL" in line or "Assertion failed" in line:
            print(name, line)
            return False
    good = ended
    early = [edge for edge, _ in seen["P"] if edge < expected["earliest"]]
    if early:
        good = False
        print("%s: %d peaks decided before the window was full, the first on edge %d" % (
            name, len(early), early[0]))
    first = [position for _, position in seen["P"][:1]]
    if "first" in expected and first != [expected["first"]]:
        good = False
        print("%s: first peak on symbol %s, expected %d" % (name, first, expected["first"]))
    labels = {"M": "magnitude", "P": "peak", "S": "seed"}
    for key, label in labels.items():
        if seen[key] != expected[key]:
            good = False
            for index, (a, b) in enumerate(zip(seen[key], expected[key])):
                if a != b:
                    print("%s: %s %d is %s, expected %s" % (name, label, index, a, b))
                    break
            if len(seen[key]) != len(expected[key]):
                print("%s: %d %s lines, expected %d" % (name, len(seen[key]), label, len(expected[key])))
    print("%s: %d magnitudes, %d peaks, %d seeds, %s" % (
        name, len(seen["M"]), len(seen["P"]), len(seen["S"]), "pass" if good else "FAIL"))
    return good


def lint(rtl, terms):
    run = subprocess.run(["verilator", "--lint-only", "-Wall", "-GCORRELATOR_TERMS=%d" % terms,
                          "--top-module", "header_correlator",
                          os.path.join(ROOT, "rtl", "cordic_vectoring.sv"), rtl],
                         capture_output=True, text=True)
    found = set(re.findall(r"%Warning-(\w+): [^\n]*?'(\w+)'", run.stderr))
    errors = re.findall(r"%Error(?!: Exiting due to)[^\n]*", run.stderr)
    unexpected = found - REVIEWED
    for code, name in sorted(unexpected):
        print("lint, %d terms: %s on %s" % (terms, code, name))
    for line in errors:
        print("lint, %d terms: %s" % (terms, line))
    return not unexpected and not errors


def build(rtl, terms):
    folder = os.path.join(BUILD, "obj_%d" % terms)
    subprocess.run(["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal",
                    "--top-module", "header_correlator_tb", "-GCORRELATOR_TERMS=%d" % terms,
                    "-Mdir", folder,
                    os.path.join(ROOT, "rtl", "cordic_vectoring.sv"), rtl,
                    os.path.join(ROOT, "tests", "unit", "header_correlator_tb.sv")],
                   check=True, stdout=subprocess.DEVNULL)
    return os.path.join(folder, "Vheader_correlator_tb")


def main():
    rtl = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "rtl", "header_correlator.sv")
    os.makedirs(BUILD, exist_ok=True)
    cases = [
        ("frames", frames_case),
        ("random 40 terms", lambda: random_case(40, 1)),
        ("random 64 terms", lambda: random_case(64, 2)),
        ("random 80 terms", lambda: random_case(80, 3)),
        ("extremes, zero reference", lambda: extremes_case(40, 0)),
        ("extremes, one reference", lambda: extremes_case(80, (1 << 80) - 1)),
        ("frames after a reset in traffic", after_reset),
        ("start inside a header", lambda: frames_case(skip=6)),
        ("peaks on and one below the threshold", lambda: threshold_case(2048)),
    ]
    binaries = {}
    passed = failed = 0
    for terms in (40, 64, 80):
        if lint(rtl, terms):
            passed += 1
        else:
            failed += 1
    for number, (case_name, case) in enumerate(cases):
        edges, terms, reference, threshold, expected = case()
        if terms not in binaries:
            binaries[terms] = build(rtl, terms)
        for gate_name, share in (("own gate", 0.0), ("shared gate", 0.3)):
            name = "%s, %s" % (case_name, gate_name)
            path = os.path.join(BUILD, "case_%d_%d.txt" % (number, int(share * 10)))
            write_stimulus(path, edges, share, number)
            run = subprocess.run([binaries[terms], "+stimulus=" + path,
                                  "+reference=%x" % reference, "+threshold=%x" % threshold],
                                 capture_output=True, text=True)
            if run.returncode != 0:
                errors = [line for line in (run.stdout + run.stderr).splitlines() if "Error" in line]
                print("%s: stopped, %s" % (name, errors[0] if errors else "exit code %d" % run.returncode))
                failed += 1
            elif compare(name, run.stdout, expected):
                passed += 1
            else:
                failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
