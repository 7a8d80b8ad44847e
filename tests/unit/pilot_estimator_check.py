#!/usr/bin/env python3
"""Compare pilot_estimator with the model: rounded pilots, F updates, phase events and BLOCK_PHASE.

Cases, each with the gate opened by the unit alone and with another unit opening
it at random:

* frames: generated frames with a frequency offset, gaps, seeds and an NCO_FREQ
  write, run through the whole model. The derotated symbols with their NCO
  phase, the pilot flags and lock of the model's frame timing and the clears
  are replayed, and the model's own pilots, updates and phase events are
  checked against the replay first.
* synthetic: random symbols and NCO phases, whole and broken pilot blocks,
  blocks that follow each other at once and blocks one pilot period apart,
  data starts, clears placed around the ends of blocks, and losses of lock
  between blocks, inside a block and just after a block's last pilot,
  checked with the model's estimator. One run per update setting, among them
  UPDATE_BLOCKS = 0 and the largest sums (15 blocks of full-scale pilots).

Pilots and updates are compared on their edges. Phase events are compared in
order, with position, phase and step, and BLOCK_PHASE with the phase of each
event. An event must be pushed within 64 cycles after the last pilot of the
block after next was sampled, or after the later of the loss of lock and the
sampling of the last waiting block's last pilot. Where blocks follow each other
closer than the frame geometry allows, the model's step can exceed 22 bits;
the unit then gives the largest step of its sign, and that is what is expected.

The arithmetic case drives the normalizer and the divider inside the unit
directly: every shift of the normalizer with both signs and both orders of x
and y, the divider for every dividend at the node distances of a frame and
across headers, and for every divisor at the extreme dividends, each checked
with the model's normalize and slope.
"""
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "pilot_estimator")
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests", "unit"))

from model.carrier_recovery_model import (MASK32, POSITION_MODULUS, BlockNode,  # noqa: E402
                                          CarrierRecoveryModel, PilotEstimator, normalize,
                                          scrambling_values, slope)
from model.transmitter import Transmitter, random_gaps  # noqa: E402
import frame_timing_check  # noqa: E402

DEROTATED_LATENCY = 5
UPDATE_LATENCY = 22
EVENT_LIMIT = 64
LARGEST_STEP = (1 << 21) - 1


class Line:
    def __init__(self):
        self.valid = 0
        self.i = 0
        self.q = 0
        self.phase = 0
        self.pilot = 0
        self.index = 0
        self.start = 0
        self.gain = 3277
        self.blocks = 4
        self.clear = 0
        self.locked = 1


def held_step(step):
    """The step the unit gives: the model's, or the largest of its sign where that does not fit."""
    return max(-LARGEST_STEP, min(LARGEST_STEP, step))


def reference(symbols, flags, clear_edges, losses, gain, blocks):
    """The model's estimator, edge by edge.

    symbols are (derotated edge, x, y, NCO phase), losses the edges on which
    locked falls. Returns the pilots and updates on their edges, and the phase
    events in order with the latest edge each may be pushed on.
    """
    estimator = PilotEstimator(gain, blocks)
    at_edge = {edge: (m, x, y, phase) for m, (edge, x, y, phase) in enumerate(symbols)}
    last = max([edge for edge, _, _, _ in symbols] + [edge for edge in losses]) + 1
    expected = []
    events = []
    updates = []
    scrambling = None
    last_sampled = None
    thetas = {}
    for edge in range(last):
        if edge in clear_edges:
            estimator.clear()
            for update in updates:
                if update[0] > edge:
                    update[2] = False
        # A pilot derotated on this edge has its flag after a loss on the next.
        if edge + 1 in losses:
            limit = max(edge + 1, last_sampled if last_sampled is not None else 0) + EVENT_LIMIT
            for node, phase, step in estimator.flush():
                events.append((node, phase, held_step(step), limit))
        if edge not in at_edge:
            continue
        m, x, y, nco_phase = at_edge[edge]
        pilot_index, start = flags.get(m, (None, False))
        if start:
            scrambling = 0
        elif scrambling is not None:
            scrambling += 1
        if pilot_index is None:
            continue
        z, beta, block = estimator.pilot(pilot_index, scrambling, m % POSITION_MODULUS, x, y, nco_phase)
        sampled = edge - DEROTATED_LATENCY
        expected.append(("Z", sampled + 8, z[0], z[1]))
        if beta is not None:
            updates.append([sampled + UPDATE_LATENCY, (beta * gain) & MASK32, True])
        if block is not None:
            last_sampled = sampled
            thetas[block[0]] = block[1]
            if block[2] is not None:
                node, phase, step = block[2]
                events.append((node, phase, held_step(step), sampled + EVENT_LIMIT))
    for land, increment, alive in updates:
        if alive:
            expected.append(("U", land - 1, increment))
    smoothed = sum(1 for node, phase, _, _ in events if phase != thetas[node])
    return expected, events, smoothed


def lines_from(symbols, flags, clear_edges, lock, gain, blocks, length, locked=1):
    lines = [Line() for _ in range(length)]
    for line in lines:
        line.gain = gain
        line.blocks = blocks
    for m, (edge, x, y, phase) in enumerate(symbols):
        lines[edge].valid = 1
        lines[edge].i = x
        lines[edge].q = y
        lines[edge].phase = phase
        pilot_index, start = flags.get(m, (None, False))
        if pilot_index is not None:
            lines[edge + 1].pilot = 1
            lines[edge + 1].index = pilot_index
        if start:
            lines[edge + 1].start = 1
    for edge in clear_edges:
        lines[edge - 1].clear = 1
    changes = dict(lock)
    for edge, line in enumerate(lines):
        locked = changes.get(edge, locked)
        line.locked = locked
    return lines


def frames_case():
    transmitter = Transmitter(slots=48, offset=3e-4, phase=0.2, esn0_db=6, seed=8)
    signal = transmitter.stream(frames=7, lead_in=900, tail=400)
    stimulus = random_gaps(signal.samples, 0.1, seed=9)
    writes = [(int(len(stimulus) * 0.55), 0)]
    model = CarrierRecoveryModel(frame_slots=48, update_blocks=1, loop_gain=20000, nco_freq_writes=writes,
                                 correlator_terms=frame_timing_check.TERMS)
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
    lock = {}
    index_of = {edge: m for m, edge in enumerate(derotated_edges)}
    for item in timing:
        if item[0] == "P":
            flags[index_of[item[1] - 1]] = (item[2], flags.get(index_of[item[1] - 1], (None, False))[1])
        elif item[0] == "S":
            m = index_of[item[1] - 1]
            flags[m] = (flags.get(m, (None, False))[0], True)
        elif item[0] == "L":
            lock[item[1]] = item[2]
    losses = {edge for edge, locked in lock.items() if not locked}
    if not losses:
        raise SystemExit("frames: frame timing never left lock")

    symbols = [(edge, x, y, phase) for edge, (x, y), phase
               in zip(derotated_edges, result.derotated, result.derotated_phase)]
    seeds = {write.edge for write in result.f_writes if write.kind == "seed"}
    clear_edges = seeds | write_edges
    expected, events, smoothed = reference(symbols, flags, clear_edges, losses, 20000, 1)

    # the replay agrees with the model's own traces
    model_pilots = [("Z", pilot.edge + 8, pilot.z_i, pilot.z_q) for pilot in result.pilots]
    if model_pilots != [item for item in expected if item[0] == "Z"]:
        raise SystemExit("frames: replay differs from the model's pilots")
    model_events = [(event.position, event.phase, event.step) for event in result.phase_events]
    if model_events != [event[:3] for event in events]:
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

    lines = lines_from(symbols, flags, clear_edges, lock.items(), 20000, 1, result.edges + 40, locked=0)
    return lines, expected, events, smoothed


def synthetic_case(seed, blocks, gain, full_scale=False, count=60, clears=1.0, losses=0.15):
    rng = random.Random(seed)
    symbols = []
    flags = {}
    clear_edges = set()
    lock = {}
    edge = 20
    m = 0
    j = 0
    nco_phase = rng.getrandbits(16)
    nco_step = rng.randint(-300, 300)
    scrambling = scrambling_values()
    # pilots that descramble to (511, 511) or (-511, -511), the largest rounded
    # pilots, one of them for a whole block
    largest = (((511, 511), (-511, 511), (-511, -511), (511, -511)),
               ((-511, -511), (511, -511), (511, 511), (-511, 511)))
    sign = 0
    last_node = None

    def symbol(pilot_index=None, start=False):
        nonlocal edge, m, j, nco_phase, last_node
        while rng.random() < 0.15:
            edge += 1
        j = 0 if start else j + 1
        if full_scale and pilot_index is not None:
            x, y = largest[sign][scrambling[j]]
        else:
            x, y = rng.randint(-512, 511), rng.randint(-512, 511)
        symbols.append((edge, x, y, nco_phase))
        nco_phase = (nco_phase + nco_step) & 0xFFFF
        if pilot_index is not None or start:
            flags[m] = (pilot_index, start)
        if pilot_index == 18:
            last_node = m
        edge += 1
        m += 1

    def lose_lock(at):
        """Locked falls on edge at and rises again a little later, before the next pilot."""
        nonlocal edge
        lock[at] = 0
        again = at + rng.randint(30, 120)
        lock[again] = 1
        edge = max(edge, again + 1)

    for number in range(count):
        # some blocks follow the previous one at once, some a pilot period on
        close = number > 0 and rng.random() < 0.25
        spaced = not close and rng.random() < 0.3
        if not close or rng.random() < 0.5:
            symbol(start=True)
        gap = 0 if close else rng.randint(0, 40)
        if spaced and last_node is not None and last_node + 1476 - 18 - m >= 0:
            # the next node one pilot period after the last
            gap = last_node + 1476 - 18 - m
        for _ in range(gap):
            symbol()
        if rng.random() < 0.2:
            nco_step = rng.randint(-300, 300)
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
        cut = None
        if not full_scale and rng.random() < losses * 0.3:
            # lock lost inside the block, whose further pilots frame timing drops
            cut = rng.randint(1, 35)
            indices = indices[:cut]
        for index in indices:
            symbol(pilot_index=index)
        last_pilot_edge = symbols[-1][0]
        if cut is not None:
            lose_lock(last_pilot_edge + 2)
        elif not full_scale and rng.random() < losses:
            # just after the last pilot's flag, or later
            lose_lock(last_pilot_edge + (2 if rng.random() < 0.5 else rng.randint(3, 60)))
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
    losses_at = {at for at, locked in lock.items() if not locked}
    expected, events, smoothed = reference(symbols, flags, clear_edges, losses_at, gain, blocks)
    lines = lines_from(symbols, flags, clear_edges, lock.items(), gain, blocks, edge + 200)
    return lines, expected, events, smoothed


def write_stimulus(path, lines, other_share, seed):
    rng = random.Random(seed)
    with open(path, "w") as stream:
        for line in lines:
            other = int(rng.random() < other_share)
            fields = (line.valid, line.i & 0x3FF, line.q & 0x3FF, line.phase, line.pilot, line.index,
                      line.start, line.gain, line.blocks, line.clear, line.locked, other)
            stream.write(" ".join("%x" % field for field in fields) + "\n")


def compare(name, output, expected, events, smoothed):
    seen = []
    pushed = []
    changes = []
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
            pushed.append((int(words[2]), int(words[3], 16), int(words[4]), int(words[1])))
        elif words[0] == "B":
            changes.append(int(words[2], 16))
        elif words[0] == "END":
            ended = True
    order = {"Z": 0, "U": 1}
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

    # events in order, each before its limit
    if [event[:3] for event in pushed] != [event[:3] for event in events]:
        good = False
        for index, (a, b) in enumerate(zip(pushed, events)):
            if a[:3] != b[:3]:
                print("%s: event %d is %s, expected %s" % (name, index, a[:3], b[:3]))
                break
        if len(pushed) != len(events):
            print("%s: %d events, expected %d" % (name, len(pushed), len(events)))
    late = [(event, limit) for event, (_, _, _, limit) in zip(pushed, events) if event[3] > limit]
    if late:
        good = False
        print("%s: %d events late, the first pushed on edge %d, limit %d" % (
            name, len(late), late[0][0][3], late[0][1]))
    wanted_changes = []
    for _, phase, _, _ in events:
        if phase != (wanted_changes[-1] if wanted_changes else 0):
            wanted_changes.append(phase)
    if changes != wanted_changes:
        good = False
        print("%s: %d changes of BLOCK_PHASE, expected %d" % (name, len(changes), len(wanted_changes)))
    margin = min((limit - event[3] for event, (_, _, _, limit) in zip(pushed, events)), default=None)

    kinds = {}
    for item in wanted:
        kinds[item[0]] = kinds.get(item[0], 0) + 1
    kinds["V"] = len(events)
    steps = sum(1 for event in events if event[2] != 0)
    print("%s: %s, %d smoothed, %d steps not zero, least margin %s cycles, %s" % (
        name, ", ".join("%s %d" % (key, kinds[key]) for key in sorted(kinds)), smoothed, steps,
        margin, "pass" if good else "FAIL"))
    return good


# normalizer and divider

def arithmetic_vectors():
    """Normalizer inputs and divider inputs with their expected results."""
    rng = random.Random(5)
    normalizer = []
    for width_x in range(1, 31):
        for width_y in range(1, 31):
            for _ in range(2):
                values = []
                for width in (width_x, width_y):
                    # a number that needs exactly this many bits, of either sign
                    if width == 1:
                        value = rng.choice((0, -1))
                    elif rng.random() < 0.5:
                        value = rng.randint(1 << (width - 2), (1 << (width - 1)) - 1)
                    else:
                        value = -rng.randint((1 << (width - 2)) + 1, 1 << (width - 1))
                    values.append(value)
                normalizer.append(tuple(values))
    normalizer += [(0, 0), (-1, 0), (0, -1), (1, 0), ((1 << 29) - 1, -(1 << 29)), (-(1 << 29), -(1 << 29)),
                   ((1 << 17) - 1, 0), (-(1 << 17), 0), (1 << 17, 0), (-(1 << 17) - 1, 0)]
    expected_normal = [normalize(x, y) for x, y in normalizer]

    divider = []
    # every difference at the distances of a frame, of a short header gap and of the longest
    for distance in (1476, 1566, 1654, 11807):
        for difference in range(-32768, 32768):
            divider.append((difference, distance))
    # every distance at the extreme differences, and out of range down to 1
    for distance in range(1, 11808):
        for difference in (-32768, 32767, -1, 1, 0, rng.randint(-32768, 32767)):
            divider.append((difference, distance))
    expected_steps = []
    for difference, distance in divider:
        block = BlockNode(0, 0, 0)
        block.smoothed = 0
        following = BlockNode(distance, 0, 0)
        following.smoothed = difference & 0xFFFF
        expected_steps.append(held_step(slope(block, following)))
    return normalizer, expected_normal, divider, expected_steps


def arithmetic_case(binary):
    normalizer, expected_normal, divider, expected_steps = arithmetic_vectors()
    path = os.path.join(BUILD, "arithmetic.txt")
    with open(path, "w") as stream:
        stream.write("%d %d\n" % (len(normalizer), len(divider)))
        for x, y in normalizer:
            stream.write("%x %x\n" % (x & 0x3FFFFFFF, y & 0x3FFFFFFF))
        for difference, distance in divider:
            stream.write("%x %x\n" % (difference & 0xFFFF, distance))
    run = subprocess.run([binary, "+vectors=" + path], capture_output=True, text=True)
    output = run.stdout + run.stderr
    normal_seen = []
    steps_seen = []
    for line in output.splitlines():
        words = line.split()
        if words and words[0] == "N":
            normal_seen.append((signed(int(words[1], 16), 18), signed(int(words[2], 16), 18)))
        elif words and words[0] == "D":
            steps_seen.append(signed(int(words[1], 16), 22))
    good = run.returncode == 0 and "BENCH FAIL" not in output and "Assertion failed" not in output
    for label, seen, wanted, inputs in (("normalizer", normal_seen, expected_normal, normalizer),
                                        ("divider", steps_seen, expected_steps, divider)):
        wrong = [(given, a, b) for given, a, b in zip(inputs, seen, wanted) if a != b]
        if wrong or len(seen) != len(wanted):
            good = False
            if wrong:
                print("arithmetic: %s %s gives %s, expected %s" % (label, wrong[0][0], wrong[0][1], wrong[0][2]))
            print("arithmetic: %s %d results, %d wrong, expected %d" % (label, len(seen), len(wrong), len(wanted)))
    print("arithmetic: %d normalizer inputs, %d divisions, %s" % (
        len(normal_seen), len(steps_seen), "pass" if good else "FAIL"))
    return good


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def build(rtl, top, bench):
    folder = os.path.join(BUILD, "obj_" + top)
    subprocess.run(["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal",
                    "--top-module", top, "-Mdir", folder,
                    os.path.join(ROOT, "rtl", "cordic_vectoring.sv"), rtl,
                    os.path.join(ROOT, "tests", "unit", bench)],
                   check=True, stdout=subprocess.DEVNULL)
    return os.path.join(folder, "V" + top)


def main():
    rtl = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "rtl", "pilot_estimator.sv")
    os.makedirs(BUILD, exist_ok=True)
    binary = build(rtl, "pilot_estimator_tb", "pilot_estimator_tb.sv")
    arithmetic = build(rtl, "pilot_estimator_arithmetic_tb", "pilot_estimator_arithmetic_tb.sv")
    cases = (
        ("frames", frames_case),
        ("blocks 1", lambda: synthetic_case(31, 1, 13107)),
        ("blocks 3", lambda: synthetic_case(32, 3, 65535, clears=0.3)),
        ("blocks 0", lambda: synthetic_case(33, 0, 3277)),
        ("blocks 15, full scale", lambda: synthetic_case(34, 15, 40000, full_scale=True, count=40)),
        ("blocks 4, lock losses", lambda: synthetic_case(35, 4, 3277, clears=0.2, losses=0.5)),
    )
    passed = failed = 0
    for case_name, case in cases:
        lines, expected, events, smoothed = case()
        for gate_name, share in (("own gate", 0.0), ("shared gate", 0.3)):
            name = "%s, %s" % (case_name, gate_name)
            path = os.path.join(BUILD, "%s_%d.txt" % (case_name.replace(" ", "_").replace(",", ""), int(share * 10)))
            write_stimulus(path, lines, share, 7)
            run = subprocess.run([binary, "+stimulus=" + path], capture_output=True, text=True)
            if run.returncode == 0 and compare(name, run.stdout + run.stderr, expected, events, smoothed):
                passed += 1
            else:
                if run.returncode != 0:
                    print(name, "simulator exit", run.returncode, (run.stdout + run.stderr)[-400:])
                failed += 1
    if arithmetic_case(arithmetic):
        passed += 1
    else:
        failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
