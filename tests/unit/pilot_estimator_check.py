#!/usr/bin/env python3
"""Compare pilot_estimator with the model: rounded pilots, F updates, phase events and BLOCK_PHASE.

Cases, each with the gate opened by the unit alone and with another unit opening
it at random:

* frames: generated frames with a frequency offset, gaps, seeds and an NCO_FREQ
  write, run through the whole model. The derotated symbols, the pilot flags of
  the model's frame timing and the clears are replayed, and the model's own
  pilots, updates and phase events are checked against the replay first.
* synthetic: random symbols, whole and broken pilot blocks, blocks that follow
  each other at once, data starts, and clears placed around the ends of blocks,
  checked with the model's estimator.
  One run per update setting, among them UPDATE_BLOCKS = 0 and the largest
  sums (15 blocks of full-scale pilots).
"""
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "pilot_estimator")
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests", "unit"))

from model.carrier_recovery_model import (MASK32, POSITION_MODULUS, CarrierRecoveryModel,  # noqa: E402
                                          PilotEstimator, scrambling_values)
from model.transmitter import Transmitter, random_gaps  # noqa: E402
import frame_timing_check  # noqa: E402

DEROTATED_LATENCY = 5
UPDATE_LATENCY = 22


class Line:
    def __init__(self):
        self.valid = 0
        self.i = 0
        self.q = 0
        self.pilot = 0
        self.index = 0
        self.start = 0
        self.gain = 13107
        self.blocks = 4
        self.clear = 0


def reference(symbols, flags, clear_edges, gain, blocks):
    """The model's estimator, edge by edge; symbols are (derotated edge, x, y)."""
    estimator = PilotEstimator(gain, blocks)
    at_edge = {edge: (m, x, y) for m, (edge, x, y) in enumerate(symbols)}
    last = max(edge for edge, _, _ in symbols) + 1
    expected = []
    updates = []
    scrambling = None
    block_phase = 0
    for edge in range(last):
        if edge in clear_edges:
            estimator.clear()
            for update in updates:
                if update[0] > edge:
                    update[2] = False
        if edge not in at_edge:
            continue
        m, x, y = at_edge[edge]
        pilot_index, start = flags.get(m, (None, False))
        if start:
            scrambling = 0
        elif scrambling is not None:
            scrambling += 1
        if pilot_index is None:
            continue
        z, increment, block = estimator.pilot(pilot_index, scrambling, m % POSITION_MODULUS, x, y)
        sampled = edge - DEROTATED_LATENCY
        expected.append(("Z", sampled + 8, z[0], z[1]))
        if increment is not None:
            updates.append([sampled + UPDATE_LATENCY, increment, True])
        if block is not None and block[2] is not None:
            node, phase = block[2]
            expected.append(("V", sampled + UPDATE_LATENCY, node, phase))
            if phase != block_phase:
                expected.append(("B", sampled + UPDATE_LATENCY, phase))
                block_phase = phase
    for land, increment, alive in updates:
        if alive:
            expected.append(("U", land - 1, increment))
    return expected


def lines_from(symbols, flags, clear_edges, gain, blocks, length):
    lines = [Line() for _ in range(length)]
    for line in lines:
        line.gain = gain
        line.blocks = blocks
    for m, (edge, x, y) in enumerate(symbols):
        lines[edge].valid = 1
        lines[edge].i = x
        lines[edge].q = y
        pilot_index, start = flags.get(m, (None, False))
        if pilot_index is not None:
            lines[edge + 1].pilot = 1
            lines[edge + 1].index = pilot_index
        if start:
            lines[edge + 1].start = 1
    for edge in clear_edges:
        lines[edge - 1].clear = 1
    return lines


def frames_case():
    transmitter = Transmitter(slots=48, offset=3e-4, phase=0.2, esn0_db=6, seed=8)
    signal = transmitter.stream(frames=7, lead_in=900, tail=400)
    stimulus = random_gaps(signal.samples, 0.1, seed=9)
    writes = [(int(len(stimulus) * 0.55), 0)]
    model = CarrierRecoveryModel(frame_slots=48, update_blocks=1, loop_gain=20000, nco_freq_writes=writes)
    result = model.run(stimulus)

    # frame timing from the model's peak decisions
    derotated_edges = [edge + DEROTATED_LATENCY for edge in result.sample_edges]
    timing_lines, decisions = frame_timing_check.schedule(derotated_edges, result.edges + 40)
    for line in timing_lines:
        line.slots = 48
    write_edges = {edge for edge, _ in writes}
    by_edge = dict(decisions)
    peaks = {by_edge[peak.edge] for peak in result.peaks}
    timing = frame_timing_check.reference(timing_lines, decisions, derotated_edges, peaks, write_edges)
    flags = {}
    index_of = {edge: m for m, edge in enumerate(derotated_edges)}
    for item in timing:
        if item[0] == "P":
            flags[index_of[item[1] - 1]] = (item[2], flags.get(index_of[item[1] - 1], (None, False))[1])
        elif item[0] == "S":
            m = index_of[item[1] - 1]
            flags[m] = (flags.get(m, (None, False))[0], True)

    symbols = [(edge, x, y) for edge, (x, y) in zip(derotated_edges, result.derotated)]
    seeds = {write.edge for write in result.f_writes if write.kind == "seed"}
    clear_edges = seeds | write_edges
    expected = reference(symbols, flags, clear_edges, 20000, 1)

    # the replay agrees with the model's own traces
    model_pilots = [("Z", pilot.edge + 8, pilot.z_i, pilot.z_q) for pilot in result.pilots]
    if model_pilots != [item for item in expected if item[0] == "Z"]:
        raise SystemExit("frames: replay differs from the model's pilots")
    model_events = [("V", event.edge, event.position, event.phase) for event in result.phase_events]
    if model_events != [item for item in expected if item[0] == "V"]:
        raise SystemExit("frames: replay differs from the model's phase events")
    applied = []
    frequency = 0
    for write in result.f_writes:
        if write.kind == "update":
            applied.append((write.edge - 1, (write.value - frequency) & MASK32))
        frequency = write.value
    shared = [(drop.edge - 1, drop.value) for drop in result.f_dropped
              if drop.kind == "update" and drop.edge in clear_edges]
    replay = sorted((item[1], item[2]) for item in expected if item[0] == "U")
    if sorted(applied + shared) != replay:
        raise SystemExit("frames: replay differs from the model's updates")
    if not applied:
        raise SystemExit("frames: no update reached F")

    lines = lines_from(symbols, flags, clear_edges, 20000, 1, result.edges + 40)
    return lines, expected


def synthetic_case(seed, blocks, gain, full_scale=False, count=60, clears=1.0):
    rng = random.Random(seed)
    symbols = []
    flags = {}
    clear_edges = set()
    edge = 20
    m = 0
    j = 0
    scrambling = scrambling_values()
    # pilots that descramble to (511, 511) or (-511, -511), the largest rounded
    # pilots, one of them for a whole block
    largest = (((511, 511), (-511, 511), (-511, -511), (511, -511)),
               ((-511, -511), (511, -511), (511, 511), (-511, 511)))
    sign = 0

    def symbol(pilot_index=None, start=False):
        nonlocal edge, m, j
        while rng.random() < 0.15:
            edge += 1
        j = 0 if start else j + 1
        if full_scale and pilot_index is not None:
            x, y = largest[sign][scrambling[j]]
        else:
            x, y = rng.randint(-512, 511), rng.randint(-512, 511)
        symbols.append((edge, x, y))
        if pilot_index is not None or start:
            flags[m] = (pilot_index, start)
        edge += 1
        m += 1

    for _ in range(count):
        # some blocks follow the previous one at once
        close = rng.random() < 0.25
        if not close or rng.random() < 0.5:
            symbol(start=True)
        for _ in range(0 if close else rng.randint(0, 40)):
            symbol()
        sign = rng.randint(0, 1)
        shape = 0.0 if full_scale else rng.random()
        if shape < 0.75:
            indices = list(range(36))
        elif shape < 0.85:
            indices = list(range(rng.randint(1, 35)))
        elif shape < 0.92:
            indices = list(range(rng.randint(5, 30), 36))
        else:
            indices = list(range(20)) + list(range(36))
        for index in indices:
            symbol(pilot_index=index)
        last_pilot_edge = symbols[-1][0]
        if not full_scale and rng.random() < clears:
            if rng.random() < 0.4:
                clear_edges.add(last_pilot_edge + rng.randint(-2, 3))
            elif rng.random() < 0.3:
                clear_edges.add(last_pilot_edge + rng.randint(4, 20))
            elif rng.random() < 0.1:
                clear_edges.add(last_pilot_edge - rng.randint(4, 30))
        for _ in range(rng.randint(0, 30) if rng.random() < 0.75 else 0):
            symbol()
    clear_edges = {s for s in clear_edges if s > 25}
    expected = reference(symbols, flags, clear_edges, gain, blocks)
    lines = lines_from(symbols, flags, clear_edges, gain, blocks, edge + 40)
    return lines, expected


def write_stimulus(path, lines, other_share, seed):
    rng = random.Random(seed)
    with open(path, "w") as stream:
        for line in lines:
            other = int(rng.random() < other_share)
            fields = (line.valid, line.i & 0x3FF, line.q & 0x3FF, line.pilot, line.index, line.start,
                      line.gain, line.blocks, line.clear, other)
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
        if words[0] == "Z":
            seen.append(("Z", int(words[1]), int(words[2]), int(words[3])))
        elif words[0] == "U":
            seen.append(("U", int(words[1]), int(words[2], 16)))
        elif words[0] == "V":
            seen.append(("V", int(words[1]), int(words[2]), int(words[3], 16)))
        elif words[0] == "B":
            seen.append(("B", int(words[1]), int(words[2], 16)))
        elif words[0] == "END":
            ended = True
    order = {"Z": 0, "U": 1, "V": 2, "B": 3}
    seen.sort(key=lambda item: (item[1], order[item[0]]))
    wanted = sorted(expected, key=lambda item: (item[1], order[item[0]]))
    good = ended and seen == wanted
    if seen != wanted:
        for index, (a, b) in enumerate(zip(seen, wanted)):
            if a != b:
                print("%s: line %d is %s, expected %s" % (name, index, a, b))
                break
        if len(seen) != len(wanted):
            print("%s: %d lines, expected %d" % (name, len(seen), len(wanted)))
    kinds = {}
    for item in wanted:
        kinds[item[0]] = kinds.get(item[0], 0) + 1
    print("%s: %s, %s" % (name, ", ".join("%s %d" % (key, kinds[key]) for key in sorted(kinds)),
                          "pass" if good else "FAIL"))
    return good


def main():
    rtl = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "rtl", "pilot_estimator.sv")
    os.makedirs(BUILD, exist_ok=True)
    subprocess.run(["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal",
                    "--top-module", "pilot_estimator_tb", "-Mdir", os.path.join(BUILD, "obj"),
                    os.path.join(ROOT, "rtl", "cordic_vectoring.sv"), rtl,
                    os.path.join(ROOT, "tests", "unit", "pilot_estimator_tb.sv")],
                   check=True, stdout=subprocess.DEVNULL)
    cases = (
        ("frames", frames_case),
        ("blocks 1", lambda: synthetic_case(31, 1, 13107)),
        ("blocks 3", lambda: synthetic_case(32, 3, 65535, clears=0.3)),
        ("blocks 0", lambda: synthetic_case(33, 0, 13107)),
        ("blocks 15, full scale", lambda: synthetic_case(34, 15, 40000, full_scale=True, count=40)),
    )
    passed = failed = 0
    for case_name, case in cases:
        lines, expected = case()
        for gate_name, share in (("own gate", 0.0), ("shared gate", 0.3)):
            name = "%s, %s" % (case_name, gate_name)
            path = os.path.join(BUILD, "%s_%d.txt" % (case_name.replace(" ", "_").replace(",", ""), int(share * 10)))
            write_stimulus(path, lines, share, 7)
            run = subprocess.run([os.path.join(BUILD, "obj", "Vpilot_estimator_tb"), "+stimulus=" + path],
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
