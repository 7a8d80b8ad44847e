#!/usr/bin/env python3
"""Compare output_derotator with the model's read side, on model runs and on event schedules
made to reach its corner cases."""
import argparse
import collections
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model.carrier_recovery_model import (CarrierRecoveryModel, OUTPUT_LATENCY,  # noqa: E402
                                          POSITION_MODULUS, QUEUE_DEPTH, READ_TAKE_LATENCY, ReadSide,
                                          frame_length)
from model.transmitter import Transmitter, idle_periods, random_gaps  # noqa: E402

BUILD = os.path.join(ROOT, "build", "unit", "output_derotator")
LATENCY = OUTPUT_LATENCY - READ_TAKE_LATENCY
STEP_LIMIT = 1 << 21


class CountingReadSide(ReadSide):
    """The model's read side, counting the corner cases that a schedule reaches."""

    def __init__(self, counts):
        super().__init__()
        self.counts = counts
        self.last_node = None

    def take(self, edge, index, x, y):
        position = index % POSITION_MODULUS
        for name, queue in (("frame", self.frames), ("node", self.phases)):
            if queue and queue[0][1][0] == position:
                if queue[0][0] >= edge:
                    self.counts[name + " not yet visible"] += 1
                elif queue[0][0] == edge - 1:
                    self.counts[name + " pushed on the edge before"] += 1
        if self.frames and self.frames[0][1][0] == position and self.frames[0][0] < edge and self.k < self.length:
            self.counts["frame cut short"] += 1
        if self.phases and self.phases[0][1][0] == position and self.phases[0][0] < edge:
            step = self.phases[0][1][2]
            self.counts["node with a %s step" % ("negative" if step < 0 else "positive" if step else "zero")] += 1
            if abs(step) >= STEP_LIMIT - 1:
                self.counts["node with a step at the end of its range"] += 1
            if self.last_node == index - 1:
                self.counts["node on the symbol after a node"] += 1
            self.last_node = index
        length = self.length
        before = self.k
        out = super().take(edge, index, x, y)
        if before == length - 1:
            self.counts["frame end"] += 1
        return out


class Schedule:
    """Per-edge inputs of the unit and the outputs expected from it."""

    def __init__(self):
        self.reads = {}
        self.frames = {}
        self.phases = {}
        self.outputs = []
        self.dropped = 0
        self.counts = collections.Counter()

    def edges(self):
        last = max(list(self.reads) + list(self.frames) + list(self.phases))
        return last + 1


def from_model(cycles, slots):
    result = CarrierRecoveryModel(frame_slots=slots).run(cycles)
    schedule = Schedule()
    for out in result.outputs:
        x, y = result.derotated[out.index]
        schedule.reads[out.edge - LATENCY] = (x, y, out.index % POSITION_MODULUS)
        schedule.outputs.append((out.edge, out.i, out.q, out.slot_start, out.pilot, out.header))
    for event in result.frame_events:
        schedule.frames[event.edge] = (event.position, event.slots)
    for event in result.phase_events:
        schedule.phases[event.edge] = (event.position, event.phase, event.step)
        sign = "negative" if event.step < 0 else "positive" if event.step else "zero"
        schedule.counts["phase event with a %s step" % sign] += 1
    schedule.dropped = len(result.dropped_events)
    return schedule


def plan_pushes(rng, targets, take_edge, previous_edge):
    """Push edges of events with the given target symbols, in order.

    Most events are pushed well ahead of their target. Some are pushed on the edge
    before their own take, or one or two edges before the previous event's take,
    or on that take's edge. The last one is pushed on its own take's edge, where
    it is not yet visible and has to wait for the next wrap of the position."""
    pushes = []
    for k, target in enumerate(targets):
        mode = rng.random()
        if k == len(targets) - 1:
            edge = take_edge(target)
        elif mode < 0.1:
            edge = take_edge(target) - 1
        elif mode < 0.3 and k:
            edge = take_edge(targets[k - 1]) - rng.choice((0, 1, 2))
        else:
            edge = take_edge(target) - rng.randint(30, 7000)
        edge = max(edge, previous_edge + 1)
        pushes.append(edge)
        previous_edge = edge
    return pushes


def slope(phase, following, distance):
    """The estimator's step from one node to the next, truncated toward zero."""
    difference = (following - phase + 32768) % 65536 - 32768
    magnitude = abs(difference) * 65536 // distance
    return -magnitude if difference < 0 else magnitude


def random_steps(rng, targets, phases):
    """Steps of both signs and zero, the ends of the 22-bit range, and the slope to the next node
    where that is at least a pilot period away, as the estimator forms it."""
    steps = []
    for k, phase in enumerate(phases):
        mode = rng.random()
        if mode < 0.15:
            step = 0
        elif mode < 0.25:
            step = rng.choice((-STEP_LIMIT, STEP_LIMIT - 1, -1, 1))
        elif mode < 0.6 and k + 1 < len(phases) and targets[k + 1] - targets[k] >= 1476:
            step = slope(phase, phases[k + 1], targets[k + 1] - targets[k])
        else:
            step = rng.randint(-1454925, 1454925)
        steps.append(step)
    return steps


def synthetic(seed, edges, first_index):
    """Random reads and events, with the model's read side giving the outputs."""
    rng = random.Random(seed)
    take_edges = []
    take_probability = 0.8
    for edge in range(edges):
        if edge % 3000 == 0:
            take_probability = rng.choice((0.05, 0.3, 0.8, 1.0, 1.0))
        if rng.random() < take_probability:
            take_edges.append(edge)
    last_index = first_index + len(take_edges) - 1

    def take_edge(index):
        return take_edges[index - first_index]

    # frames back to back, retimed, apart, cut short, and in bursts that fill the queue
    frame_targets = []
    frame_slots = []
    target = first_index + rng.randint(0, 300)
    slots = 17
    while target <= last_index - 100:
        frame_targets.append(target)
        frame_slots.append(slots)
        length = frame_length(slots)
        slots = rng.choice((17, 17, 18, 31, 32, 33, 33, 40, 40, rng.randint(17, 1023)))
        shape = rng.random()
        if shape < 0.4:
            target += length + rng.randint(-2, 2)
        elif shape < 0.6:
            target += length + rng.randint(3, 3000)
        elif shape < 0.8:
            target += rng.randint(1, min(length, 3000))
        elif shape < 0.95:
            target += rng.randint(1, 40)
        else:
            for _ in range(10):
                frame_targets.append(target)
                frame_slots.append(slots)
                target += rng.randint(1, 30)

    # pilot nodes a period apart, some closer or further, and in bursts
    phase_targets = []
    target = first_index + rng.randint(0, 300)
    while target <= last_index - 100:
        phase_targets.append(target)
        shape = rng.random()
        if shape < 0.6:
            target += 1476
        elif shape < 0.85:
            target += rng.randint(36, 3000)
        elif shape < 0.95:
            target += rng.randint(1, 30)
        else:
            for _ in range(10):
                phase_targets.append(target)
                target += rng.randint(1, 30)

    frame_slots = [slots for target, slots in zip(frame_targets, frame_slots) if target <= last_index]
    frame_targets = frame_targets[:len(frame_slots)]
    phase_targets = [target for target in phase_targets if target <= last_index]

    schedule = Schedule()
    for edge, target, slots in zip(plan_pushes(rng, frame_targets, take_edge, -1), frame_targets, frame_slots):
        schedule.frames[edge] = (target % POSITION_MODULUS, slots)
    phases = [rng.randrange(65536) for _ in phase_targets]
    steps = random_steps(rng, phase_targets, phases)
    for edge, target, phase, step in zip(plan_pushes(rng, phase_targets, take_edge, -1), phase_targets,
                                         phases, steps):
        schedule.phases[edge] = (target % POSITION_MODULUS, phase, step)

    side = CountingReadSide(schedule.counts)
    index = first_index
    takes = set(take_edges)
    for edge in range(edges):
        if edge in schedule.frames and not side.push(side.frames, edge, schedule.frames[edge]):
            schedule.dropped += 1
        if edge in schedule.phases and not side.push(side.phases, edge, schedule.phases[edge]):
            schedule.dropped += 1
        if edge in takes:
            x = rng.choice((rng.randint(-512, 511), -512, 511, 0))
            y = rng.choice((rng.randint(-512, 511), -512, 511, 0))
            schedule.reads[edge] = (x, y, index % POSITION_MODULUS)
            schedule.outputs.append((edge + LATENCY,) + side.take(edge, index, x, y))
            index += 1
    return schedule


def stimulus(name):
    if name == "frames":
        signal = Transmitter(slots=40, offset=2.5e-4, phase=0.3, esn0_db=10, seed=11).stream(
            frames=9, lead_in=700, tail=9000)
        half = len(signal.samples) // 2
        cycles = random_gaps(signal.samples[:half], 0.25, seed=12)
        cycles += idle_periods(signal.samples[half:], 150, 40, seed=13)
        return from_model(cycles, 40)
    if name == "long_frames":
        signal = Transmitter(slots=360, offset=-1.5e-4, phase=0.7, esn0_db=8, seed=14).stream(
            frames=3, lead_in=100, tail=9000)
        return from_model([(1, i, q) for i, q in signal.samples], 360)
    if name == "short_frames":
        signal = Transmitter(slots=17, offset=1e-4, esn0_db=15, seed=15).stream(frames=20, tail=9000)
        return from_model(random_gaps(signal.samples, 0.1, seed=16), 17)
    if name.startswith("events"):
        return synthetic(int(name[6:] or 21), 120000, 11000)
    raise ValueError(name)


def write_cycles(path, schedule):
    edges = schedule.edges()
    with open(path, "w") as handle:
        for edge in range(edges):
            word = 0
            if edge in schedule.reads:
                x, y, position = schedule.reads[edge]
                word |= (1 << 112) | ((x & 0x3FF) << 102) | ((y & 0x3FF) << 92) | (position << 78)
            if edge in schedule.frames:
                position, slots = schedule.frames[edge]
                word |= (1 << 77) | (position << 63) | (slots << 53)
            if edge in schedule.phases:
                position, phase, step = schedule.phases[edge]
                assert -STEP_LIMIT <= step < STEP_LIMIT, "step %d does not fit the port" % step
                word |= (1 << 52) | (position << 38) | (phase << 22) | (step & 0x3FFFFF)
            handle.write("%029x\n" % word)
    return edges


def build():
    """Lint the unit with every warning, then build the testbench."""
    design = [os.path.join(ROOT, "rtl", name) for name in
              ("output_derotator.sv", "event_queue.sv", "sincos_table.sv")]
    # Lint counts the reset that disables the unit's assertion as a synchronous
    # use of reset_n, so that warning alone is waived on reset_n.
    waiver = os.path.join(BUILD, "assertion_reset.vlt")
    with open(waiver, "w") as handle:
        handle.write('`verilator_config\nlint_off -rule SYNCASYNCNET -file "*rtl/output_derotator.sv" '
                     '-match "*\'reset_n\'"\n')
    subprocess.run(["verilator", "--lint-only", "-Wall", "--top-module", "output_derotator", waiver] + design,
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run(["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint",
                    "--top-module", "output_derotator_tb", "-Mdir", os.path.join(BUILD, "obj")]
                   + design + [os.path.join(ROOT, "tests", "unit", "output_derotator_tb.sv")],
                   check=True, stdout=subprocess.DEVNULL)


def run_case(name, corrupt, short_frame):
    schedule = stimulus(name)
    expected = list(schedule.outputs)
    if corrupt:
        edge, i, q, slot_start, pilot, header = expected[len(expected) // 2]
        expected[len(expected) // 2] = (edge, i, q, slot_start, pilot ^ 1, header)
    if short_frame:
        edge = sorted(schedule.frames)[len(schedule.frames) // 2]
        schedule.frames[edge] = (schedule.frames[edge][0], 16)
    path = os.path.join(BUILD, name + ".hex")
    edges = write_cycles(path, schedule)
    cut = edges // 2
    run = subprocess.run([os.path.join(BUILD, "obj", "Voutput_derotator_tb"), "+cycles=" + path,
                          "+count=%d" % edges, "+cut=%d" % cut],
                         capture_output=True, text=True, timeout=600)
    seen = {0: [], 1: []}
    failures = []
    passed = False
    open_edges = None
    for line in run.stdout.splitlines():
        fields = line.split()
        if line.startswith("OUT"):
            seen[int(fields[1])].append(tuple(int(v) for v in fields[2:]))
        elif line.startswith("GATE"):
            open_edges = int(fields[1])
        elif "BENCH FAIL" in line:
            failures.append(line)
        elif line.strip() == "BENCH PASS":
            passed = True
    if run.returncode != 0:
        failures.append("simulation exit code %d" % run.returncode)
    failures += [line for line in (run.stdout + run.stderr).splitlines() if "Assertion failed" in line]

    # The first pass ends in a reset, so it is compared up to the cut.
    first = [out for out in expected if out[0] < cut]
    for index, wanted in ((0, first), (1, expected)):
        if seen[index] != wanted:
            mismatch = next((k for k, (a, b) in enumerate(zip(seen[index], wanted)) if a != b),
                            min(len(seen[index]), len(wanted)))
            failures.append("pass %d: %d outputs, expected %d, first difference at output %d: %s against %s" % (
                index, len(seen[index]), len(wanted), mismatch,
                seen[index][mismatch] if mismatch < len(seen[index]) else None,
                wanted[mismatch] if mismatch < len(wanted) else None))

    if name.startswith("events"):
        for sign in ("negative", "zero", "positive"):
            if not schedule.counts["node with a %s step" % sign]:
                failures.append("no node with a %s step" % sign)

    flags = [sum(out[k] for out in expected) for k in (3, 4, 5)]
    print("%s: %d edges, %d outputs (%d slot starts, %d pilots, %d header), %d frame and %d phase events, "
          "%d dropped, gate open on %s edges of the full pass and the cut one, %s" % (
              name, edges, len(expected), flags[0], flags[1], flags[2], len(schedule.frames),
              len(schedule.phases), schedule.dropped, open_edges,
              "PASS" if not failures and passed else "FAIL"))
    for key in sorted(schedule.counts):
        print("  %s: %d" % (key, schedule.counts[key]))
    for line in failures[:10]:
        print("  " + line)
    return not failures and passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected flag, to see the comparison fail")
    parser.add_argument("--short-frame", action="store_true",
                        help="give one frame event 16 slots, to see the slot count assertion fail")
    parser.add_argument("cases", nargs="*", default=["frames", "long_frames", "short_frames", "events21", "events22", "events23"])
    args = parser.parse_args()
    assert QUEUE_DEPTH == 8
    os.makedirs(BUILD, exist_ok=True)
    build()
    ok = all([run_case(name, args.corrupt, args.short_frame) for name in args.cases])
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
