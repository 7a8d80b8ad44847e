#!/usr/bin/env python3
"""Compare frame_timing with the model: pilot flags, data starts, frame events, lock and acquiring.

Cases, each with the gate opened by the unit alone and with another unit of the
branch opening it at random:

* frames: a generated stream with gaps and two NCO_FREQ writes run through the
  whole model; the model's peak decisions are replayed as the correlator's.
* synthetic: random gaps, peaks near and off the expected headers, missed
  headers, slot counts and miss limits that change, and NCO_FREQ writes, checked
  with the model's frame timing.
* long: the longest frame, 1023 slots, past several wraps of the position count.
"""
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "frame_timing")
sys.path.insert(0, ROOT)

from model.carrier_recovery_model import (POSITION_MODULUS, CarrierRecoveryModel,  # noqa: E402
                                          FrameTiming, frame_length, effective_slots)
from model.transmitter import Transmitter, random_gaps  # noqa: E402

TERMS = 40
DEROTATED_LATENCY = 5
DECISION_DELAY = 2


class Line:
    def __init__(self):
        self.derotated = 0
        self.peak = 0
        self.position = 0
        self.slots = 360
        self.miss_limit = 3
        self.acquire = 0


def schedule(derotated_edges, length):
    """Decision edge of each symbol that has a successor."""
    lines = [Line() for _ in range(length)]
    for edge in derotated_edges:
        lines[edge].derotated = 1
    decisions = {}
    for n in range(len(derotated_edges) - 1):
        decisions[derotated_edges[n + 1] + DECISION_DELAY] = n
    return lines, decisions


def reference(lines, decisions, derotated_edges, peaks, write_edges):
    """The model's frame timing, edge by edge as in its run loop."""
    timing = FrameTiming(TERMS, lines[0].slots, lines[0].miss_limit)
    derotated_at = {edge: index for index, edge in enumerate(derotated_edges)}
    expected = []
    for edge, line in enumerate(lines):
        timing.slots_register = line.slots
        timing.miss_limit = line.miss_limit
        if edge in write_edges:
            if timing.locked:
                expected.append(("L", edge, 0))
            timing.acquire()
        n = decisions.get(edge)
        if n is not None and edge not in write_edges:
            peak = n in peaks
            if peak:
                expected.append(("A", edge, int(not timing.locked)))
            started = timing.decide(n, peak)
            if started is not None:
                kind, start = started
                if kind == "lost":
                    expected.append(("L", edge + 1, 0))
                else:
                    expected.append(("E", edge + 1, start % POSITION_MODULUS, timing.slots))
                    if kind == "acquired":
                        expected.append(("L", edge + 1, 1))
        m = derotated_at.get(edge)
        if m is not None:
            pilot, data_start = timing.classify(m)
            if pilot is not None:
                expected.append(("P", edge + 1, pilot[0]))
            if data_start:
                expected.append(("S", edge + 1))
    return expected


def apply_peaks(lines, decisions, peaks, write_edges):
    for edge, n in decisions.items():
        if n in peaks and edge not in write_edges:
            lines[edge].peak = 1
            lines[edge].position = n % POSITION_MODULUS


def frames_case():
    transmitter = Transmitter(slots=40, offset=1e-4, phase=0.3, esn0_db=10, seed=5)
    signal = transmitter.stream(frames=6, lead_in=700, tail=300)
    stimulus = random_gaps(signal.samples, 0.15, seed=6)
    writes = [(len(stimulus) // 2, 0)]
    result = CarrierRecoveryModel(frame_slots=40, miss_limit=1, nco_freq_writes=writes).run(stimulus)
    derotated_edges = [edge + DEROTATED_LATENCY for edge in result.sample_edges]
    lines, decisions = schedule(derotated_edges, result.edges + 20)
    for line in lines:
        line.slots = 40
        line.miss_limit = 1
    write_edges = {edge for edge, _ in writes}
    for edge in write_edges:
        lines[edge - 1].acquire = 1
    peak_symbols = set()
    by_edge = {edge: n for edge, n in decisions.items()}
    for peak in result.peaks:
        peak_symbols.add(by_edge[peak.edge])
    apply_peaks(lines, decisions, peak_symbols, write_edges)
    expected = reference(lines, decisions, derotated_edges, peak_symbols, write_edges)

    # the model's own traces agree with the replay
    model_events = [("E", event.edge, event.position, event.slots) for event in result.frame_events]
    replay_events = [item for item in expected if item[0] == "E"]
    if model_events != replay_events:
        raise SystemExit("frames: replay of the model's frame timing differs from its frame events")
    model_pilots = [("P", pilot.edge + DEROTATED_LATENCY + 1, pilot.index) for pilot in result.pilots]
    replay_pilots = [item for item in expected if item[0] == "P"]
    if model_pilots != replay_pilots:
        raise SystemExit("frames: replay of the model's frame timing differs from its pilots")
    return lines, expected


def synthetic_case(seed, symbols, slot_choices, gap, long_frames=False):
    rng = random.Random(seed)
    derotated_edges = []
    edge = 10
    for _ in range(symbols):
        while rng.random() < gap:
            edge += 1 + (rng.randint(0, 30) if rng.random() < 0.02 else 0)
        derotated_edges.append(edge)
        edge += 1
    lines, decisions = schedule(derotated_edges, edge + 40)

    # register values, changed now and then
    slots = rng.choice(slot_choices)
    miss_limit = rng.randint(0, 3)
    for index, line in enumerate(lines):
        if rng.random() < 0.0005:
            slots = rng.choice(slot_choices)
        if rng.random() < 0.0003:
            miss_limit = rng.randint(0, 4)
        line.slots = slots
        line.miss_limit = miss_limit

    # headers about every frame length, with jitter, misses and false peaks
    peaks = set()
    n = rng.randint(100, 3000)
    while n < symbols - 10:
        shown = rng.random()
        if shown < 0.7:
            peaks.add(n + rng.choice((-2, -1, 0, 0, 0, 0, 1, 2)))
        elif shown < 0.8:
            peaks.add(n + rng.choice((-3, 3, -4, 4)))
        if rng.random() < 0.05:
            peaks.add(n + rng.randint(200, 2000))
        length = frame_length(effective_slots(rng.choice(slot_choices) if rng.random() < 0.2 else slots))
        n += length
    peaks = {p for p in peaks if 0 < p < symbols - 2}
    # the correlator never decides two neighbours as peaks
    peaks = {p for p in peaks if p - 1 not in peaks}

    write_edges = set()
    if not long_frames:
        for _ in range(3):
            write_edges.add(rng.randint(1000, edge))
        # one write on the edge that flags the last pilot of a block, which
        # still belongs to its frame
        first = min(write_edges)
        before = reference(lines, decisions, derotated_edges, peaks, set())
        last_pilots = [item[1] for item in before if item[0] == "P" and item[2] == 35 and item[1] < first]
        if last_pilots:
            write_edges.add(rng.choice(last_pilots))
    for w in write_edges:
        lines[w - 1].acquire = 1
    apply_peaks(lines, decisions, peaks, write_edges)
    expected = reference(lines, decisions, derotated_edges, peaks, write_edges)
    return lines, expected


def write_stimulus(path, lines, other_share, seed):
    rng = random.Random(seed)
    with open(path, "w") as stream:
        for index, line in enumerate(lines):
            other = int(rng.random() < other_share)
            following = int(index + 1 < len(lines) and lines[index + 1].peak)
            fields = (line.derotated, line.peak, line.position, line.slots & 0x3FF,
                      line.miss_limit, line.acquire, other, following)
            stream.write(" ".join("%x" % field for field in fields) + "\n")


def compare(name, output, expected):
    seen = []
    ended = False
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue
        if "BENCH FAIL" in line or "Assertion failed" in line or "%Error" in line:
            print(name, line)
            return False
        if words[0] in ("P", "S", "E", "L", "A", "C"):
            seen.append((words[0],) + tuple(int(word) for word in words[1:]))
        elif words[0] == "END":
            ended = True
    counts = [item for item in seen if item[0] == "C"]
    seen = [item for item in seen if item[0] != "C"]
    starts = [item for item in expected if item[0] == "E"]
    good = ended
    order = {"L": 0, "E": 1, "P": 2, "S": 3, "A": 4}
    seen.sort(key=lambda item: (item[1], order[item[0]]))
    wanted = sorted(expected, key=lambda item: (item[1], order[item[0]]))
    if seen != wanted:
        good = False
        for index, (a, b) in enumerate(zip(seen, wanted)):
            if a != b:
                print("%s: line %d is %s, expected %s" % (name, index, a, b))
                break
        if len(seen) != len(wanted):
            print("%s: %d lines, expected %d" % (name, len(seen), len(wanted)))
    if [item[1] for item in counts] != [item[1] for item in starts] or \
            [item[2] for item in counts] != [(k + 1) & 0xFFFF for k in range(len(starts))]:
        good = False
        print("%s: frame count does not follow the frame starts" % name)
    kinds = {}
    for item in wanted:
        kinds[item[0]] = kinds.get(item[0], 0) + 1
    print("%s: %s, %s" % (name, ", ".join("%s %d" % (key, kinds[key]) for key in sorted(kinds)),
                          "pass" if good else "FAIL"))
    return good


def main():
    rtl = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "rtl", "frame_timing.sv")
    os.makedirs(BUILD, exist_ok=True)
    subprocess.run(["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal",
                    "--top-module", "frame_timing_tb", "-Mdir", os.path.join(BUILD, "obj"),
                    rtl, os.path.join(ROOT, "tests", "unit", "frame_timing_tb.sv")],
                   check=True, stdout=subprocess.DEVNULL)
    cases = (
        ("frames", frames_case),
        ("synthetic", lambda: synthetic_case(21, 120000, [1, 2, 16, 17, 33, 40, 0], 0.2)),
        ("dense", lambda: synthetic_case(22, 60000, [1, 16, 17, 18], 0.02)),
        ("long", lambda: synthetic_case(23, 300000, [1023], 0.05, long_frames=True)),
    )
    passed = failed = 0
    for case_name, case in cases:
        lines, expected = case()
        for gate_name, share in (("own gate", 0.0), ("shared gate", 0.3)):
            name = "%s, %s" % (case_name, gate_name)
            path = os.path.join(BUILD, "%s_%d.txt" % (case_name, int(share * 10)))
            write_stimulus(path, lines, share, 7)
            run = subprocess.run([os.path.join(BUILD, "obj", "Vframe_timing_tb"), "+stimulus=" + path],
                                 capture_output=True, text=True)
            if run.returncode == 0 and compare(name, run.stdout + run.stderr, expected):
                passed += 1
            else:
                if run.returncode != 0:
                    print(name, "simulator exit", run.returncode, (run.stdout + run.stderr)[-400:])
                failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
