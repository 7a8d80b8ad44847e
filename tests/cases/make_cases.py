#!/usr/bin/env python3
"""Stimulus and expected outputs of the top-level testbench, from the reference model."""

import argparse
import bisect
import cmath
import inspect
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, ROOT)

from model import carrier_recovery_model as crm  # noqa: E402
from model import transmitter as tx  # noqa: E402

COMMAND = "python3 tests/cases/make_cases.py"

# correlator terms the model builds by default, as the design does
TERMS = inspect.signature(crm.CarrierRecoveryModel).parameters["correlator_terms"].default

# register map
STATUS = 0x01
NCO_FREQ = 0x02
FRAME_SLOTS = 0x03
PEAK_THRESHOLD = 0x04
LOOP_GAIN = 0x05
UPDATE_BLOCKS = 0x06
MISS_LIMIT = 0x07
BLOCK_PHASE = 0x08
HEADER_REF0 = 0x10
HEADER_REF1 = 0x11

MODEL_ARGUMENT = {
    FRAME_SLOTS: "frame_slots",
    PEAK_THRESHOLD: "peak_threshold",
    LOOP_GAIN: "loop_gain",
    UPDATE_BLOCKS: "update_blocks",
    MISS_LIMIT: "miss_limit",
}

# control operations, as the testbench decodes them
OP_IDLE = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_MARK = 0x04
OP_WAIT = 0x05
OP_START = 0x06
OP_UPDATE_CHECK = 0x07

MARK_WINDOW_START = 1
MARK_WINDOW_END = 2
MARK_LATENCY = 3
MARK_IDLE_START = 4
MARK_IDLE_END = 5
MARK_QUIET_START = 6
MARK_QUIET_END = 7

# A read in traffic returns a value from somewhere in this many cycles after
# it is issued. The testbench fails an access that takes longer.
READ_WINDOW = 160


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# channel

def channel(units, frequency, phase=0.0, esn0_db=None, seed=1, amplitude=256.0):
    """Turn unit symbols by a carrier whose frequency (turn per symbol) may vary by index."""
    rng = random.Random(seed)
    sigma = None
    if esn0_db is not None:
        sigma = amplitude / math.sqrt(2 * 10 ** (esn0_db / 10))
    samples = []
    turn = phase
    for n, unit in enumerate(units):
        value = unit * amplitude * cmath.exp(2j * math.pi * turn)
        if sigma is not None:
            value += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
        samples.append((tx.quantize(value.real), tx.quantize(value.imag)))
        turn += frequency(n)
    return samples


def frames(source, slot_counts):
    """Unit symbols of frames with the given slot counts, and the frame starts."""
    units = []
    starts = []
    for slots in slot_counts:
        source.slots = slots
        symbols, _ = source.frame()
        starts.append(len(units))
        units.extend(symbols)
    return units, starts


def last_pilot(frame_start, slots, block):
    """Stream index of the last pilot of a block."""
    assert block < crm.pilot_blocks(slots)
    return frame_start + crm.HEADER_LENGTH + block * crm.PILOT_PERIOD + 1475


# segments

class Segment:
    """One stream played by the testbench after a core reset, with its checks."""

    def __init__(self, name, registers):
        self.name = name
        self.registers = dict(registers)
        self.cycles = []
        self.symbols = []
        self.operations = []
        self.nco_writes = []
        self.register_writes = []
        self.resolvers = []
        self.quiet_windows = []
        self.result = None
        for address, value in sorted(self.registers.items()):
            self.operation(OP_WRITE, address, value)
            self.operation(OP_WAIT)
        self.operation(OP_START)

    def operation(self, code, address=0, a=0, b=0, c=0):
        self.operations.append([len(self.symbols), code, address, a, b, c])
        return self.operations[-1]

    @property
    def edge(self):
        return len(self.cycles)

    def send(self, samples):
        for i, q in samples:
            self.symbols.append((i, q))
            self.cycles.append((1, i, q))

    def idle(self, count):
        if count <= 0:
            return
        self.operation(OP_IDLE, a=count)
        self.cycles.extend([(0, 0, 0)] * count)

    def play(self, cycles):
        """A cycle list from the frame source's gap patterns."""
        run = 0
        for valid, i, q in cycles:
            if valid:
                self.idle(run)
                run = 0
                self.send([(i, q)])
            else:
                run += 1
        self.idle(run)

    def mark(self, kind, value=0, second=0):
        self.operation(OP_MARK, kind, value, second)

    def quiet(self, cycles, accesses=()):
        """An idle stretch that the testbench checks at the pins: no symbol in,
        no symbol out once the pipeline has drained, and each access issued in
        it done before it ends. An access is (address, value, expect), with
        expect None for a write."""
        start = self.edge
        self.mark(MARK_QUIET_START, cycles, len(accesses))
        spent = 0
        for address, value, expect in accesses:
            self.idle(40)
            if expect is None:
                self.write(address, value)
            else:
                self.read(address, expect)
            self.idle(READ_WINDOW)
            spent += 40 + READ_WINDOW
        self.idle(max(cycles - spent, 0))
        self.mark(MARK_QUIET_END)
        self.quiet_windows.append((start, self.edge))

    def write(self, address, value, land=10):
        """A register write issued now, which the model applies `land` cycles later."""
        self.operation(OP_WRITE, address, to_unsigned(value, 32))
        if address == NCO_FREQ:
            self.nco_writes.append((self.edge + land, to_unsigned(value, 32)))
        else:
            self.register_writes.append((self.edge + land, MODEL_ARGUMENT[address], value))

    def read(self, address, expect):
        """A register read issued now; `expect(result, edge)` gives the value at an
        edge, or a list of the values that may be read."""
        entry = self.operation(OP_READ, address)
        self.resolvers.append((entry, self.edge, address, expect))

    def read_value(self, address, value):
        self.read(address, lambda result, edge: value)

    def update_check(self, pilot, count):
        self.operation(OP_UPDATE_CHECK, a=pilot, b=count)

    def run(self, nco_writes=None):
        arguments = {MODEL_ARGUMENT[a]: v for a, v in self.registers.items() if a in MODEL_ARGUMENT}
        if HEADER_REF0 in self.registers or HEADER_REF1 in self.registers:
            reference = crm.HEADER_REF_RESET
            low = self.registers.get(HEADER_REF0, reference & crm.MASK32)
            high = self.registers.get(HEADER_REF1, (reference >> 32) & crm.MASK32)
            arguments["header_ref"] = high << 32 | low
        writes = self.nco_writes if nco_writes is None else nco_writes
        arguments["nco_freq_writes"] = writes
        arguments["register_writes"] = self.register_writes
        if self.registers.get(NCO_FREQ):
            raise ValueError("set NCO_FREQ in traffic with write()")
        return crm.CarrierRecoveryModel(**arguments).run(self.cycles)

    def simulate(self):
        self.result = self.run()
        for entry, edge, address, expect in self.resolvers:
            values = expect(self.result, edge)
            if isinstance(values, int):
                values = sorted({expect(self.result, e) for e in range(edge, edge + READ_WINDOW)})
            if not 1 <= len(values) <= 3:
                raise ValueError("%s: read of 0x%02x at edge %d sees %d values"
                                 % (self.name, address, edge, len(values)))
            entry[3:6] = (list(values) * 3)[:3]
        outputs = self.result.outputs
        assert [o.index for o in outputs] == list(range(len(outputs)))
        return self.result

    def write_files(self, folder):
        header = "// Generated by %s from the reference model; do not edit.\n" % COMMAND
        with open(os.path.join(folder, self.name + "_symbols.hex"), "w") as out:
            out.write(header)
            out.write("%05x\n" % len(self.symbols))
            for i, q in self.symbols:
                out.write("%05x\n" % (to_unsigned(i, 10) << 10 | to_unsigned(q, 10)))
        with open(os.path.join(folder, self.name + "_control.hex"), "w") as out:
            out.write(header)
            out.write("%034x\n" % len(self.operations))
            for index, code, address, a, b, c in self.operations:
                word = (index << 112) | (code << 104) | (address << 96) | (a << 64) | (b << 32) | c
                out.write("%034x\n" % word)
        with open(os.path.join(folder, self.name + "_expected.hex"), "w") as out:
            out.write(header)
            out.write("%06x\n" % len(self.result.outputs))
            for o in self.result.outputs:
                flags = o.header << 2 | o.pilot << 1 | o.slot_start
                out.write("%06x\n" % (flags << 20 | to_unsigned(o.i, 10) << 10 | to_unsigned(o.q, 10)))


# register values the model predicts

def frequency_at(result, edge):
    return result.registers(edge)["NCO_FREQ"]


def status_at(result, edge):
    return result.registers(edge)["STATUS"]


def block_phase_at(result, edge):
    return result.registers(edge)["BLOCK_PHASE"]


def read_state(segment):
    """Reads of the state registers, issued in an idle stretch."""
    segment.read(NCO_FREQ, frequency_at)
    segment.idle(READ_WINDOW)
    segment.read(STATUS, status_at)
    segment.idle(READ_WINDOW)
    segment.read(BLOCK_PHASE, block_phase_at)
    segment.idle(READ_WINDOW)


def settle(segment):
    """Idle long enough for every pipeline to drain, with the last reads done."""
    segment.idle(READ_WINDOW)


# the runs' segments

def workload():
    """Full rate over four frames of 65 slots, so that the middle blocks of each
    frame are smoothed, with the register port reading the NCO and the block
    phase."""
    segment = Segment("workload", {FRAME_SLOTS: 65})
    source = tx.Transmitter(seed=11)
    units = source.filler(37)
    body, starts = frames(source, [65] * 4)
    units += body
    samples = channel(units, lambda n: 0.0123, phase=0.31, esn0_db=6.0, seed=12)

    segment.mark(MARK_LATENCY, 10000)
    segment.mark(MARK_WINDOW_START, 0)
    total = len(samples)
    segment.mark(MARK_WINDOW_END, total - crm.READ_DELAY - 1)
    position = 0
    for number, target in enumerate(range(2500, total, 1050)):
        segment.send(samples[position:target])
        position = target
        if number % 2:
            segment.read(BLOCK_PHASE, block_phase_at)
        else:
            segment.read(NCO_FREQ, frequency_at)
    segment.send(samples[position:])
    settle(segment)
    read_state(segment)
    return segment


def acquisition(name, offset, esn0_db, seed, frames_after=0, registers=None, amplitude=256.0):
    """Acquire on the first header at a given offset and read the seeded frequency."""
    segment = Segment(name, {FRAME_SLOTS: 17, **(registers or {})})
    source = tx.Transmitter(seed=seed)
    units = source.filler(53)
    body, starts = frames(source, [17] * (1 + frames_after))
    units += body
    samples = channel(units, lambda n: offset, phase=0.77, esn0_db=esn0_db, seed=seed + 1,
                      amplitude=amplitude)
    split = 53 + crm.HEADER_LENGTH + 40
    segment.send(samples[:split])
    segment.idle(60)
    segment.read(NCO_FREQ, frequency_at)
    segment.idle(READ_WINDOW)
    segment.read(STATUS, status_at)
    segment.idle(READ_WINDOW)
    if frames_after:
        segment.send(samples[split:])
        settle(segment)
        read_state(segment)
    return segment


def acquisition_collision():
    """NCO_FREQ written just as a seed is pending: either the seed or the write
    stands, whatever the edge on which the write lands."""
    segment = Segment("acquire_collision", {FRAME_SLOTS: 17})
    source = tx.Transmitter(seed=79)
    lead = 41
    units = source.filler(lead)
    body, _ = frames(source, [17])
    units += body
    samples = channel(units, lambda n: -0.043, phase=0.3, esn0_db=None, seed=80)
    # stop on the symbol after the peak, whose sampling edge starts the decision
    segment.send(samples[:lead + TERMS + 2])
    decided = segment.edge - 1
    value = 0x7654_3210
    segment.write(NCO_FREQ, value, land=10)
    segment.idle(250)
    outcomes = {}
    segment.read(NCO_FREQ, lambda result, edge: outcomes["NCO_FREQ"])
    segment.idle(READ_WINDOW)
    segment.read(STATUS, lambda result, edge: outcomes["STATUS"])
    segment.idle(READ_WINDOW)
    for name in ("NCO_FREQ", "STATUS"):
        outcomes[name] = set()
    for land in range(decided + 1, decided + 40):
        result = segment.run(nco_writes=[(land, value)])
        registers = result.registers(segment.edge)
        for name in outcomes:
            outcomes[name].add(registers[name])
    for name in outcomes:
        outcomes[name] = sorted(outcomes[name])
    seed = [f for f in outcomes["NCO_FREQ"] if f != value]
    assert len(seed) == 1 and abs(signed32(seed[0]) / 2.0 ** 32 + 0.043) < 0.002, outcomes
    return segment


def peak_size(amplitude):
    """Correlation magnitude of a clean header at a given amplitude."""
    return TERMS * int(amplitude * amplitude) // 1024


def full_scale():
    """Clean symbols at the corners of the input range, with no offset, so that
    the descrambled pilots exceed the 6-bit range at both ends and are limited.
    The threshold is high, as random data correlates far above 2,048 here."""
    segment = Segment("full_scale", {FRAME_SLOTS: 17, UPDATE_BLOCKS: 1,
                                     PEAK_THRESHOLD: peak_size(720) * 3 // 4})
    source = tx.Transmitter(seed=97)
    units = source.filler(10)
    body, _ = frames(source, [17] * 2)
    units += body
    # half a turn between the two pilot blocks, so both limits are reached
    samples = channel(units, lambda n: 0.5 if n == 1650 else 0.0, esn0_db=None, amplitude=720.0)
    segment.send(samples)
    settle(segment)
    read_state(segment)
    result = segment.simulate()
    assert {p.z_i for p in result.pilots} == {31, -31}, result.pilots[:3]
    return segment


PARTIAL_CUT = 7


def partial_header():
    """A stream that starts 7 symbols into a header. That header gives no peak,
    as its window would reach back before symbol 0, so the first read finds the
    block still acquiring, and frame timing locks at the next header."""
    # The threshold lies above the 2,069 that data reaches before the second
    # header and below the cut header's 33 products, so a design that still
    # took the cut header would lock on it.
    segment = Segment("partial_header", {FRAME_SLOTS: 17, PEAK_THRESHOLD: 2400})
    source = tx.Transmitter(seed=95)
    body, _ = frames(source, [17] * 7)
    units = body[PARTIAL_CUT:]
    samples = channel(units, lambda n: 0.0129, phase=0.66, esn0_db=15.0, seed=96, amplitude=300.0)
    locked = crm.frame_length(17) - PARTIAL_CUT + crm.HEADER_LENGTH
    for split in (150, locked):
        segment.send(samples[len(segment.symbols):split])
        segment.idle(60)
        segment.read(NCO_FREQ, frequency_at)
        segment.idle(READ_WINDOW)
        segment.read(STATUS, status_at)
        segment.idle(READ_WINDOW)
    segment.send(samples[locked:])
    settle(segment)
    read_state(segment)
    return segment


def tracking():
    """Several locked frames on a drifting carrier, the NCO read after every update."""
    segment = Segment("tracking", {FRAME_SLOTS: 17, UPDATE_BLOCKS: 1, LOOP_GAIN: 9830})
    source = tx.Transmitter(seed=21)
    units = source.filler(29)
    body, starts = frames(source, [17] * 7)
    units += body
    drift = 2.0e-7
    samples = channel(units, lambda n: -0.0371 + drift * n, phase=0.05, esn0_db=8.0, seed=22)
    position = 0
    for start in starts:
        target = 29 + start + crm.HEADER_LENGTH + 1476 + 400
        if target >= len(samples):
            break
        segment.send(samples[position:target])
        position = target
        segment.read(NCO_FREQ, frequency_at)
    segment.send(samples[position:])
    settle(segment)
    read_state(segment)
    return segment


def whole_periods():
    """Frames of 32 slots, whose last pilot period holds 16 whole slots, so each
    frame ends where a pilot block would start if another slot followed, and
    the next header comes at once. With an update after every block, a header
    taken for pilots would move the frequency word."""
    segment = Segment("whole_periods", {FRAME_SLOTS: 32, UPDATE_BLOCKS: 1})
    source = tx.Transmitter(seed=25)
    lead = 23
    units = source.filler(lead)
    body, starts = frames(source, [32] * 4)
    units += body
    samples = channel(units, lambda n: 0.0057, phase=0.45, esn0_db=9.0, seed=26)
    position = 0
    for start in starts[1:]:
        target = lead + start + crm.HEADER_LENGTH + 200
        segment.send(samples[position:target])
        position = target
        segment.read(NCO_FREQ, frequency_at)
    segment.send(samples[position:])
    settle(segment)
    read_state(segment)
    return segment


def gaps():
    """Random gaps until the write side has passed every bank with the read side
    running. Two headers are lost, so frame timing flywheels once and then
    returns to acquisition, and later headers come early or late."""
    segment = Segment("gaps", {FRAME_SLOTS: 33, MISS_LIMIT: 1})
    source = tx.Transmitter(seed=31)
    units = source.filler(20)
    shifts = {4: -2, 5: 2, 6: 1}
    for frame in range(7):
        body, _ = frames(source, [33])
        if frame in (1, 2):
            body[:crm.HEADER_LENGTH] = source.filler(crm.HEADER_LENGTH)
        shift = shifts.get(frame, 0)
        if shift < 0:
            del units[shift:]
        units += source.filler(max(shift, 0)) + body
    samples = channel(units, lambda n: 0.0071, phase=0.6, esn0_db=8.0, seed=32)
    assert len(samples) >= crm.READ_DELAY + 8 * crm.PILOT_PERIOD
    segment.play(tx.random_gaps(samples, 0.25, seed=33))
    settle(segment)
    read_state(segment)
    return segment


def idle():
    """Bursts with idle periods longer than any pipeline, and one long idle window."""
    segment = Segment("idle", {FRAME_SLOTS: 17})
    source = tx.Transmitter(seed=41)
    units = source.filler(61)
    body, starts = frames(source, [17] * 7)
    units += body
    samples = channel(units, lambda n: -0.0042, phase=0.2, esn0_db=7.0, seed=42)
    rng = random.Random(43)

    # idle stretches at chosen stream positions: right after pilot blocks,
    # inside headers, on slot starts and elsewhere
    cuts = set()
    for start in starts:
        base = 61 + start
        cuts.add(base + 45)
        cuts.add(base + crm.HEADER_LENGTH)
        cuts.add(base + crm.HEADER_LENGTH + 1476)
        cuts.add(base + crm.HEADER_LENGTH + 1476 - 18)
        cuts.add(base + crm.HEADER_LENGTH + 7 * 90)
    cuts.update(rng.randrange(200, len(samples) - 100) for _ in range(6))
    long_cut = crm.READ_DELAY + 1500
    cuts.discard(long_cut)
    position = 0
    for cut in sorted(cuts) + [len(samples)]:
        if cut > long_cut >= position:
            segment.send(samples[position:long_cut])
            position = long_cut
            # long idle window with the register port live
            segment.idle(40)
            segment.mark(MARK_IDLE_START)
            for _ in range(8):
                segment.read(NCO_FREQ, frequency_at)
                segment.idle(READ_WINDOW)
                segment.read(STATUS, status_at)
                segment.idle(READ_WINDOW)
            segment.mark(MARK_IDLE_END)
            segment.idle(20)
        segment.send(samples[position:cut])
        position = cut
        if cut < len(samples):
            segment.idle(rng.choice((33, 47, 64, 100, 151, 300)))
    settle(segment)
    read_state(segment)
    return segment


def frequency_loop():
    """Updates after gaps and idle, the NCO register written during updates, and a
    full-rate stretch where the update time shows in the output phases."""
    registers = {FRAME_SLOTS: 17, UPDATE_BLOCKS: 1, LOOP_GAIN: 13107}
    segment = Segment("frequency_loop", registers)
    source = tx.Transmitter(seed=51)
    lead = 44
    units = source.filler(lead)
    body, starts = frames(source, [17] * 6)
    units += body
    # The carrier steps up after the first header, so the first update is
    # large and its edge shows clearly in the output phase.
    first_data = lead + starts[0] + crm.HEADER_LENGTH

    def frequency(n):
        return 0.0021 + (0.02 if n >= first_data else 0.0)

    samples = channel(units, frequency, phase=0.4, esn0_db=None, seed=52)
    ends = [lead + last_pilot(start, 17, 0) for start in starts]
    position = 0

    def upto(index):
        nonlocal position
        segment.send(samples[position:index + 1])
        position = index + 1

    # frame 0: full rate through the update, checked from the output phases
    upto(ends[0])
    segment.update_check(ends[0], 100)
    # frame 1: short gaps right after the last pilot
    upto(ends[1])
    rng = random.Random(53)
    for _ in range(12):
        segment.idle(rng.randint(1, 4))
        upto(position)
    # frame 2: idle right after the last pilot, through the update
    upto(ends[2])
    segment.idle(300)
    # frames 3 to 5: NCO_FREQ written at three offsets into the update window
    writes = []
    for frame, (delay, value) in zip((3, 4, 5), ((5, 0x01234567), (9, 0x02345678), (13, 0x00F00F00))):
        upto(ends[frame])
        segment.idle(delay)
        land = segment.edge
        segment.write(NCO_FREQ, value, land=10)
        writes.append((land, value))
        segment.idle(240)
        segment.read_value(NCO_FREQ, value)
        segment.idle(READ_WINDOW)
    segment.send(samples[position:])
    # flush the buffer with filler, so that every checked symbol leaves
    segment.send(channel(source.filler(crm.READ_DELAY), lambda n: 0.0, seed=54))
    settle(segment)
    read_state(segment)

    result = segment.simulate()
    # the update the check looks at is the first one
    first = [w for w in result.f_writes if w.kind == "update"][0]
    t_edge = result.sample_edges[ends[0]]
    assert first.edge == t_edge + crm.UPDATE_LATENCY, (first, t_edge)
    before = frequency_at(result, first.edge - 1)
    step = crm.wrap16((first.value - before) >> 16)
    assert abs(step) > 0.012 * 65536, step
    # every write falls where it cancels or overwrites the update, and where
    # it lands in the idle stretch does not change the outputs
    for land, value in writes:
        edges = [p.edge for p in result.pilots if p.edge < land]
        assert edges and land - edges[-1] <= 25
    base = [tuple(o) for o in result.outputs]
    for shift in (5, 10, 20, 40, 200):
        moved = [(edge - 10 + shift, value) for edge, value in segment.nco_writes]
        other = segment.run(nco_writes=moved)
        assert [tuple(o) for o in other.outputs] == base, shift
    return segment


# false peaks, idle stretches and the loop's own updates

def frame_flags(result, starts, slots):
    """Check the output flags against frames of a given slot count at the given
    stream indices, with the flags clear before the first."""
    length = crm.frame_length(slots)
    for out in result.outputs:
        flags = (0, 0, 0)
        begun = [start for start in starts if start <= out.index]
        if begun and out.index - begun[-1] < length:
            slot_start, pilot, header, _ = crm.symbol_kind(out.index - begun[-1], slots)
            flags = (int(slot_start), int(pilot), int(header))
        assert (out.slot_start, out.pilot, out.header) == flags, (out, flags)


def copy_header_start(samples, source, target):
    """Put a header's first TERMS + 1 symbols, all that the correlator's
    products see, at another place in the stream."""
    samples[target:target + TERMS + 1] = samples[source:source + TERMS + 1]


def false_peaks():
    """Copies of a header's first 41 symbols in the data of locked frames: in a
    slot, before and after a pilot block, right after a header and with the
    peak 20 symbols before a window. All are ignored. Copies in place of
    headers 3, 4 and 5 put a peak three symbols late, three early and two late.
    The first two are ignored and the frames flywheel, the third retimes its
    frame, and header 6 then retimes the next one back."""
    slots = 33
    segment = Segment("false_peaks", {FRAME_SLOTS: slots})
    source = tx.Transmitter(seed=101)
    lead = 25
    units = source.filler(lead)
    body, starts = frames(source, [slots] * 7)
    units += body + source.filler(crm.READ_DELAY)
    samples = channel(units, lambda n: 0.0093, phase=0.5, esn0_db=8.0, seed=102)
    heads = [lead + start for start in starts]
    first_pilot = crm.HEADER_LENGTH + 1440
    copies = [heads[1] + 300, heads[1] + first_pilot - TERMS - 1, heads[1] + first_pilot + 36,
              heads[2] - TERMS - 20, heads[2] + crm.HEADER_LENGTH, heads[6] + 1000]
    moved = [(3, 3), (4, -3), (5, 2)]
    copies += [heads[frame] + offset for frame, offset in moved]
    for target in copies:
        copy_header_start(samples, heads[1], target)
    segment.send(samples)
    settle(segment)
    read_state(segment)

    result = segment.simulate()
    peaks = {stream_index(result, p.edge, p.position): p for p in result.peaks}
    for target in copies:
        assert not peaks[target + TERMS].acquiring and peaks[target + TERMS].magnitude > 2048, target
    expected = heads[:5] + [heads[5] + 2, heads[6]]
    events = [(stream_index(result, e.edge, e.position), e.kind) for e in result.frame_events][:7]
    assert events == list(zip(expected, ["acquired", "retimed", "retimed", "flywheel", "flywheel",
                                         "retimed", "retimed"])), events
    assert [change.locked for change in result.lock] == [True]
    frame_flags(result, expected, slots)
    return segment


def false_peaks_noisy():
    """After a first frame at 12 dB, the rest at -3 dB with the threshold near
    the mean correlation of a header there. Eight of the twelve later headers
    are missed, and the data crosses the threshold more than 200 times while
    frame timing is locked, which ignores them all."""
    slots = 17
    segment = Segment("false_peaks_noisy", {FRAME_SLOTS: slots, PEAK_THRESHOLD: 2400, MISS_LIMIT: 15})
    source = tx.Transmitter(seed=4)
    lead = 20
    units = source.filler(lead)
    body, starts = frames(source, [slots] * 13)
    units += body + source.filler(crm.READ_DELAY)
    length = crm.frame_length(slots)
    offset = 0.0071
    samples = channel(units[:lead + length], lambda n: offset, phase=0.3, esn0_db=12.0, seed=5)
    samples += channel(units[lead + length:], lambda n: offset, phase=0.3 + offset * (lead + length),
                       esn0_db=-3.0, seed=6)
    segment.send(samples)
    settle(segment)
    read_state(segment)

    result = segment.simulate()
    heads = [lead + start for start in starts]
    events = [(stream_index(result, e.edge, e.position), e.kind) for e in result.frame_events]
    assert [start for start, _ in events[:len(heads)]] == heads, events
    kinds = "".join(kind[0] for _, kind in events[:len(heads)])
    assert kinds.count("f") >= 4 and kinds.count("r") >= 4, kinds
    assert [change.locked for change in result.lock] == [True]
    windows = set()
    for head in heads:
        windows.update(range(head + TERMS - 2, head + TERMS + 3))
    ignored = [p for p in result.peaks
               if not p.acquiring and stream_index(result, p.edge, p.position) not in windows]
    assert len(ignored) > 200, len(ignored)
    frame_flags(result, heads, slots)
    return segment


def within(windows, edge):
    return any(start <= edge < end for start, end in windows)


def idle_clear():
    """NCO_FREQ written while the input is idle with three blocks summed, and
    the seed of the next lock landing in another idle. Each clears the lag sums
    and the block count, so the first update after the lock comes with the
    fourth new block. Sums or a count kept past the idle would update earlier."""
    slots = 33
    segment = Segment("idle_clear", {FRAME_SLOTS: slots})
    source = tx.Transmitter(seed=111)
    lead = 37
    units = source.filler(lead)
    body, starts = frames(source, [slots] * 6)
    units += body + source.filler(crm.READ_DELAY)
    samples = channel(units, lambda n: 0.0093, phase=0.2, esn0_db=8.0, seed=112)
    heads = [lead + start for start in starts]

    value = 0x0123_4567
    cut = last_pilot(heads[1], slots, 0) + 200
    segment.send(samples[:cut])
    segment.quiet(700, [(NCO_FREQ, value, None), (NCO_FREQ, 0, frequency_at), (STATUS, 0, status_at)])
    resume = heads[2] + TERMS + 2
    segment.send(samples[cut:resume])
    segment.quiet(400, [(NCO_FREQ, 0, frequency_at)])
    segment.send(samples[resume:])
    settle(segment)
    read_state(segment)

    result = segment.simulate()
    (land, _), = segment.nco_writes
    first, second = segment.quiet_windows
    assert first[0] < land < first[1] - 300
    assert len([p for p in result.pilots if p.edge < land]) == 3 * crm.PILOTS_PER_BLOCK
    assert not [w for w in result.f_writes if w.kind == "update" and w.edge < land]
    seeds = [w for w in result.f_writes if w.kind == "seed"]
    assert len(seeds) == 2 and within([second], seeds[1].edge), seeds
    updates = [w for w in result.f_writes if w.kind == "update"]
    assert updates[0].edge == result.sample_edges[last_pilot(heads[3], slots, 1)] + crm.UPDATE_LATENCY
    events = [(stream_index(result, e.edge, e.position), e.kind) for e in result.frame_events]
    assert events[2:4] == [(heads[2], "acquired"), (heads[3], "retimed")], events

    # where the write lands in the idle does not change the outputs
    base = [tuple(o) for o in result.outputs]
    for shift in (5, 60, 250):
        other = segment.run(nco_writes=[(land - 10 + shift, value)])
        assert [tuple(o) for o in other.outputs] == base, shift
    return segment


def idle_events():
    """The input stops right after the last pilot of a block for 400 cycles, so
    the block's update lands while the input is idle, and with the third and
    fourth blocks of the lock the phase event of the block two before is formed
    and pushed then too. It also stops right after the symbol that follows a
    header's peak, so the frame event is pushed while idle. The carrier steps
    before the first and the third block, so that their updates show in the
    output phase."""
    slots = 33
    registers = {FRAME_SLOTS: slots, UPDATE_BLOCKS: 1, LOOP_GAIN: 13107}
    segment = Segment("idle_events", registers)
    source = tx.Transmitter(seed=121)
    lead = 44
    units = source.filler(lead)
    body, starts = frames(source, [slots] * 6)
    units += body + source.filler(crm.READ_DELAY)
    heads = [lead + start for start in starts]
    ends = [last_pilot(head, slots, block) for head in heads for block in (0, 1)]

    def frequency(n):
        step = 0.02 if n >= heads[0] + crm.HEADER_LENGTH else 0.0
        if n >= ends[1] + 200:
            step -= 0.015
        return 0.0021 + step

    samples = channel(units, frequency, phase=0.4, esn0_db=None)
    stops = [ends[0], heads[1] + TERMS + 1, ends[2], ends[3], heads[2] + TERMS + 1]
    position = 0
    for stop in stops:
        segment.send(samples[position:stop + 1])
        position = stop + 1
        if stop in (ends[0], ends[2]):
            segment.update_check(stop, 100)
        segment.quiet(400)
    segment.send(samples[position:])
    settle(segment)
    read_state(segment)

    result = segment.simulate()
    updates = [w.edge for w in result.f_writes if w.kind == "update"]
    pushes = [e.edge for e in result.phase_events]
    frames_pushed = [e.edge for e in result.frame_events]
    windows = segment.quiet_windows
    for number, window in enumerate(windows):
        seen = ([edge for edge in updates if within([window], edge)],
                [edge for edge in pushes if within([window], edge)],
                [edge for edge in frames_pushed if within([window], edge)])
        expected = {0: (1, 0, 0), 1: (0, 0, 1), 2: (1, 1, 0), 3: (1, 1, 0), 4: (0, 0, 1)}[number]
        assert tuple(len(edges) for edges in seen) == expected, (number, seen)
    for stop in (ends[0], ends[2]):
        update = [w for w in result.f_writes if w.edge == result.sample_edges[stop] + crm.UPDATE_LATENCY][0]
        step = crm.wrap16((update.value - frequency_at(result, update.edge - 1)) >> 16)
        assert abs(step) > 0.012 * 65536, step
    return segment


def loop_smoothing():
    """Frames of 81 slots, with five pilot blocks each, and an update after every
    block at full gain. The three middle blocks of each frame are smoothed
    across the updates around them. The carrier steps after the first header,
    so the first update is large, and the sums cleared by each update leave the
    later ones small."""
    slots = 81
    segment = Segment("loop_smoothing", {FRAME_SLOTS: slots, UPDATE_BLOCKS: 1, LOOP_GAIN: 13107})
    source = tx.Transmitter(seed=131)
    lead = 28
    units = source.filler(lead)
    body, starts = frames(source, [slots] * 3)
    units += body + source.filler(crm.READ_DELAY)
    heads = [lead + start for start in starts]
    samples = channel(units, lambda n: -0.0047 + (0.004 if n >= heads[0] + crm.HEADER_LENGTH else 0.0),
                      phase=0.7, esn0_db=20.0, seed=132)
    segment.send(samples)
    settle(segment)
    read_state(segment)

    result = segment.simulate()
    # the flywheeled frames in the filler after the third frame update too
    updates = [w for w in result.f_writes if w.kind == "update"][:15]
    assert updates[-1].edge < result.sample_edges[heads[2] + crm.frame_length(slots)]
    increments = []
    frequency = [w for w in result.f_writes if w.kind == "seed"][0].value
    for update in updates:
        increments.append(crm.wrap16((update.value - frequency) >> 16))
        frequency = update.value
    assert all(abs(later) < 0.15 * abs(increments[0]) for later in increments[1:]), increments

    # smoothing on the carrier's phase, and what the residual alone would give
    nodes = [head + crm.HEADER_LENGTH + q * crm.PILOT_PERIOD + 1458 for head in heads for q in range(5)]
    theta = [b.theta for b in result.block_phases]
    carrier = [(t + result.derotated_phase[n]) & 0xFFFF for t, n in zip(theta, nodes)]
    smoothed = {e.position: e.phase for e in result.phase_events}
    apart = 0
    for k in range(1, len(nodes) - 1):
        if k % 5 in (0, 4) or nodes[k] % crm.POSITION_MODULUS not in smoothed:
            continue
        right = (theta[k] + (crm.wrap16(carrier[k - 1] - 2 * carrier[k] + carrier[k + 1]) >> 2)) & 0xFFFF
        wrong = (theta[k] + (crm.wrap16(theta[k - 1] - 2 * theta[k] + theta[k + 1]) >> 2)) & 0xFFFF
        assert smoothed[nodes[k] % crm.POSITION_MODULUS] == right
        apart += abs(crm.wrap16(right - wrong)) > 364
    assert apart >= 3, apart
    return segment


def registers():
    """Registers written in the middle of frames. The frame after the third slot
    count write loses its header, so a flywheeled frame takes the new count, and
    counts below 17 act as 17."""
    segment = Segment("registers", {FRAME_SLOTS: 17})
    source = tx.Transmitter(seed=61)
    lead = 71
    counts = [17, 33, 17, 49, 17, 17, 17]
    units = source.filler(lead)
    body, starts = frames(source, counts)
    lost = starts[3]
    body[lost:lost + crm.HEADER_LENGTH] = source.filler(crm.HEADER_LENGTH)
    units += body
    units += source.filler(crm.READ_DELAY - 800)
    samples = channel(units, lambda n: 0.0151, phase=0.9, esn0_db=9.0, seed=62)
    writes = (
        (0, 700, FRAME_SLOTS, 33),
        (1, 300, UPDATE_BLOCKS, 1),
        (1, 1600, FRAME_SLOTS, 17),
        (2, 300, LOOP_GAIN, 9000),
        (2, 900, FRAME_SLOTS, 49),
        (3, 2000, FRAME_SLOTS, 5),
        (4, 700, FRAME_SLOTS, 0),
        (5, 700, FRAME_SLOTS, 17),
    )
    position = 0
    for frame, offset, address, value in writes:
        index = lead + starts[frame] + offset
        segment.send(samples[position:index])
        position = index
        segment.write(address, value)
        if value < 17 and address == FRAME_SLOTS:
            segment.send(samples[position:position + READ_WINDOW])
            position += READ_WINDOW
            segment.read_value(FRAME_SLOTS, value)
    segment.send(samples[position:])
    settle(segment)
    read_state(segment)
    segment.read_value(FRAME_SLOTS, 17)
    segment.idle(READ_WINDOW)
    return segment


def plain_stream(name, slots, frame_count, offset, seed, registers=None):
    segment = Segment(name, {FRAME_SLOTS: slots, **(registers or {})})
    source = tx.Transmitter(seed=seed)
    units = source.filler(17)
    body, _ = frames(source, [slots] * frame_count)
    units += body
    samples = channel(units, lambda n: offset, phase=0.15, esn0_db=8.0, seed=seed + 1)
    segment.send(samples)
    settle(segment)
    read_state(segment)
    return segment


SEGMENTS = {
    "workload": workload,
    "acquire_zero": lambda: acquisition("acquire_zero", 0.0, None, 71),
    "acquire_small": lambda: acquisition("acquire_small", 0.001, None, 73),
    "acquire_large": lambda: acquisition("acquire_large", -0.15, 10.0, 75, frames_after=6),
    "acquire_high": lambda: acquisition("acquire_high", 0.31, 10.0, 77),
    "acquire_collision": acquisition_collision,
    # the reference inverted turns the peak by half a turn
    "acquire_inverted": lambda: acquisition(
        "acquire_inverted", 0.02, None, 85,
        registers={HEADER_REF0: ~crm.HEADER_REF_RESET & crm.MASK32,
                   HEADER_REF1: ~(crm.HEADER_REF_RESET >> 32) & ((1 << (TERMS - 32)) - 1)}),
    # a threshold over the clean peak finds no header
    "acquire_threshold": lambda: acquisition("acquire_threshold", 0.02, None, 87,
                                             registers={PEAK_THRESHOLD: 6000}),
    # near full scale, with a threshold only the large peak passes
    "acquire_strong": lambda: acquisition("acquire_strong", 0.047, 20.0, 89, frames_after=6,
                                          registers={PEAK_THRESHOLD: peak_size(500) * 4 // 5},
                                          amplitude=500.0),
    "partial_header": partial_header,
    "full_scale": full_scale,
    "tracking": tracking,
    "whole_periods": whole_periods,
    "gaps": gaps,
    "idle": idle,
    "frequency_loop": frequency_loop,
    "loop_smoothing": loop_smoothing,
    "false_peaks": false_peaks,
    "false_peaks_noisy": false_peaks_noisy,
    "idle_clear": idle_clear,
    "idle_events": idle_events,
    "registers": registers,
    "core_reset": lambda: plain_stream("core_reset", 17, 8, 0.0093, 81),
    "port_reset": lambda: plain_stream("port_reset", 17, 7, -0.0212, 83, {UPDATE_BLOCKS: 0}),
}


def signed32(value):
    value &= crm.MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def stream_index(result, edge, position):
    """Symbol number of a position that lies less than one buffer ring before
    the symbols sampled by an edge."""
    sampled = bisect.bisect_right(result.sample_edges, edge)
    return sampled - (sampled - position) % crm.POSITION_MODULUS


def check(segment, result):
    """Sanity of each case: lock where it is expected, no dropped events, and
    checks that would see the faults they are meant for."""
    assert not result.dropped_events, (segment.name, result.dropped_events[:3])
    kinds = [event.kind for event in result.frame_events]
    starts = [stream_index(result, event.edge, event.position) for event in result.frame_events]
    assert all(start >= 0 for start in starts), (segment.name, starts[:3])
    if segment.name == "acquire_threshold":
        assert not kinds and not result.f_writes, kinds
        return
    assert kinds and kinds[0] == "acquired", (segment.name, kinds)
    if segment.name == "registers":
        assert [(e.kind[0], e.slots) for e in result.frame_events][:7] == [
            ("a", 17), ("r", 33), ("r", 17), ("f", 49), ("r", 17), ("r", 17), ("r", 17)], result.frame_events
    if segment.name == "whole_periods":
        # one block per frame, and every header after the first found in its window
        assert kinds == ["acquired", "retimed", "retimed", "retimed"], kinds
        assert len(result.pilots) == 4 * crm.PILOTS_PER_BLOCK, len(result.pilots)
    if segment.name == "gaps":
        assert "".join(kind[0] for kind in kinds) == "afarrr", kinds
    if segment.name == "partial_header":
        # no peak from the cut header, a lock at the next one and flags in step from there
        length = crm.frame_length(17)
        first = length - PARTIAL_CUT
        peaks = [stream_index(result, peak.edge, peak.position) for peak in result.peaks]
        assert peaks and min(peaks) == first + TERMS, peaks[:3]
        assert starts == [first + n * length for n in range(len(starts))], starts
        assert "".join(kind[0] for kind in kinds) == "a" + "r" * (len(kinds) - 1), kinds
        assert [change.locked for change in result.lock] == [True], result.lock
        assert len(result.outputs) > first + crm.HEADER_LENGTH
        for out in result.outputs:
            flags = (0, 0, 0)
            if out.index >= first:
                slot_start, pilot, header, _ = crm.symbol_kind((out.index - first) % length, 17)
                flags = (int(slot_start), int(pilot), int(header))
            assert (out.slot_start, out.pilot, out.header) == flags, (out, flags)
    seeds = [w for w in result.f_writes if w.kind == "seed"]
    if segment.name.startswith("acquire") and segment.name != "acquire_collision":
        # a seed a quarter turn off would read far from the carrier
        offset = {"acquire_zero": 0.0, "acquire_small": 0.001, "acquire_large": -0.15,
                  "acquire_high": 0.31, "acquire_inverted": 0.52, "acquire_strong": 0.047}[segment.name]
        error = (seeds[0].value / 2.0 ** 32 - offset + 0.5) % 1.0 - 0.5
        assert abs(error) < 0.002, seeds
    if segment.name == "tracking":
        # a seed from every header would move the frequency word visibly
        moved = 0
        for peak in result.peaks:
            if not peak.acquiring:
                reseed = (peak.angle & 0xFFFF) << 16
                if abs(signed32(reseed - frequency_at(result, peak.edge))) > 0.0005 * 2 ** 32:
                    moved += 1
        assert moved >= 4, moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="segments to write (default: all)")
    parser.add_argument("--out", default=HERE)
    parser.add_argument("--summary", action="store_true")
    options = parser.parse_args()
    for name in options.names or SEGMENTS:
        segment = SEGMENTS[name]()
        result = segment.result or segment.simulate()
        check(segment, result)
        segment.write_files(options.out)
        if options.summary:
            updates = [w for w in result.f_writes if w.kind == "update"]
            print("%-16s symbols %6d cycles %6d outputs %6d frames %s updates %d"
                  % (name, len(segment.symbols), len(segment.cycles), len(result.outputs),
                     "".join(e.kind[0] for e in result.frame_events), len(updates)))


if __name__ == "__main__":
    main()
