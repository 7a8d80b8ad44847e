"""DVB-S2 style frame source and input gap patterns for the model and testbench.

``Transmitter(slots, amplitude, offset, phase, esn0_db, seed).stream(frames,
lead_in, tail)`` returns a ``Signal`` with one entry per symbol in ``samples``
(10-bit ``(i, q)``), ``clean`` (the scrambled point before offset and noise),
``kinds`` and the ``frame_starts`` indices. Offset is in cycles per symbol and
phase in turns. ``full_rate``, ``random_gaps`` and ``idle_periods`` turn samples
into per-cycle ``(valid, i, q)``.
"""

import cmath
import math
import random

from .carrier_recovery_model import (HEADER_LENGTH, PILOTS_PER_BLOCK, PILOT_PERIOD,
                                     SLOT_LENGTH, header_bits, pilot_blocks,
                                     scrambling_values)

QUARTER_TURNS = (1, 1j, -1, -1j)
PILOT = (1 + 1j) / math.sqrt(2)


def header_symbols():
    """The 90 pi/2-BPSK header symbols of unit magnitude."""
    symbols = []
    for index, bit in enumerate(header_bits()):
        base = (1 + 1j) if index % 2 == 0 else (-1 + 1j)
        symbols.append(base * (1 - 2 * bit) / math.sqrt(2))
    return symbols


def quantize(value):
    return max(-512, min(511, int(math.floor(value + 0.5))))


class Signal:
    """Symbols of a generated stream, one entry per symbol."""

    def __init__(self):
        self.samples = []
        self.clean = []
        self.kinds = []
        self.frame_starts = []

    def __len__(self):
        return len(self.samples)


class Transmitter:
    def __init__(self, slots=360, amplitude=256.0, offset=0.0, phase=0.0,
                 esn0_db=None, seed=1):
        self.slots = slots
        self.amplitude = amplitude
        self.offset = offset
        self.phase = phase
        self.esn0_db = esn0_db
        self.random = random.Random(seed)

    def frame(self):
        """One frame of unit symbols and their kinds, before the channel."""
        symbols = header_symbols()
        kinds = ["header"] * HEADER_LENGTH
        scrambling = scrambling_values()
        blocks = pilot_blocks(self.slots)
        plain = []
        plain_kinds = []
        for slot in range(self.slots):
            for _ in range(SLOT_LENGTH):
                point = complex(self.random.choice((-1, 1)), self.random.choice((-1, 1)))
                plain.append(point / math.sqrt(2))
                plain_kinds.append("data")
            if slot % 16 == 15 and slot // 16 < blocks:
                plain.extend([PILOT] * PILOTS_PER_BLOCK)
                plain_kinds.extend(["pilot"] * PILOTS_PER_BLOCK)
        for j, point in enumerate(plain):
            symbols.append(point * QUARTER_TURNS[scrambling[j]])
        kinds.extend(plain_kinds)
        assert len(symbols) == HEADER_LENGTH + SLOT_LENGTH * self.slots + PILOTS_PER_BLOCK * blocks
        return symbols, kinds

    def filler(self, count):
        """Random QPSK symbols with no frame structure."""
        symbols = []
        for _ in range(count):
            point = complex(self.random.choice((-1, 1)), self.random.choice((-1, 1)))
            symbols.append(point / math.sqrt(2))
        return symbols

    def stream(self, frames, lead_in=0, tail=0):
        """A stream of lead-in filler, whole frames and tail filler."""
        signal = Signal()
        units = []
        lead = self.filler(lead_in)
        units.extend(lead)
        signal.kinds.extend(["filler"] * lead_in)
        for _ in range(frames):
            signal.frame_starts.append(len(units))
            symbols, kinds = self.frame()
            units.extend(symbols)
            signal.kinds.extend(kinds)
        units.extend(self.filler(tail))
        signal.kinds.extend(["filler"] * tail)
        self.apply_channel(units, signal)
        return signal

    def apply_channel(self, units, signal):
        sigma = None
        if self.esn0_db is not None:
            sigma = self.amplitude / math.sqrt(2 * 10 ** (self.esn0_db / 10))
        for n, unit in enumerate(units):
            clean = unit * self.amplitude
            turned = clean * cmath.exp(2j * math.pi * (self.offset * n + self.phase))
            if sigma is not None:
                turned += complex(self.random.gauss(0, sigma), self.random.gauss(0, sigma))
            signal.clean.append(clean)
            signal.samples.append((quantize(turned.real), quantize(turned.imag)))


# gap patterns

def full_rate(samples):
    return [(1, i, q) for i, q in samples]


def random_gaps(samples, probability, seed=1, junk=True):
    """Each symbol is preceded by idle cycles, each with the given probability."""
    rng = random.Random(seed)
    cycles = []
    for i, q in samples:
        while rng.random() < probability:
            cycles.append(_idle(rng, junk))
        cycles.append((1, i, q))
    return cycles


def idle_periods(samples, burst, idle, seed=1, junk=True):
    """Bursts of `burst` symbols at full rate separated by `idle` idle cycles."""
    rng = random.Random(seed)
    cycles = []
    for n, (i, q) in enumerate(samples):
        if n and n % burst == 0:
            cycles.extend(_idle(rng, junk) for _ in range(idle))
        cycles.append((1, i, q))
    return cycles


def _idle(rng, junk):
    if junk:
        return (0, rng.randint(-512, 511), rng.randint(-512, 511))
    return (0, 0, 0)
