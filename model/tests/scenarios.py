"""Cached streams and runs shared by the tests."""

import cmath
import functools
import math
import random

from model.carrier_recovery_model import CarrierRecoveryModel
from model.transmitter import Transmitter, full_rate, quantize

UNIT = 2.0 ** 32


@functools.lru_cache(maxsize=None)
def stream(slots, frames, offset=0.0, phase=0.0, esn0_db=None, seed=1, lead_in=30):
    transmitter = Transmitter(slots=slots, offset=offset, phase=phase, esn0_db=esn0_db, seed=seed)
    return transmitter.stream(frames=frames, lead_in=lead_in)


@functools.lru_cache(maxsize=None)
def full_rate_run(slots, frames, offset=0.0, phase=0.0, esn0_db=None, seed=1, lead_in=30, **registers):
    signal = stream(slots, frames, offset, phase, esn0_db, seed, lead_in)
    model = CarrierRecoveryModel(frame_slots=slots, **registers)
    return signal, model.run(full_rate(signal.samples))


def frequency_error(value, offset):
    """Signed error of a frequency word against an offset, in cycles per symbol."""
    error = (value - offset * UNIT) % UNIT
    if error >= UNIT / 2:
        error -= UNIT
    return error / UNIT


def seed_angle(result):
    seeds = [write for write in result.f_writes if write.kind == "seed"]
    value = seeds[0].value >> 16
    return value - 65536 if value >= 32768 else value


def carrier(units, frequency, phase=0.0, esn0_db=None, seed=1, amplitude=256.0):
    """Samples of unit symbols on a carrier whose frequency (cycles per symbol)
    is a function of the symbol index, and the carrier phase of each, in turns."""
    rng = random.Random(seed)
    sigma = None if esn0_db is None else amplitude / math.sqrt(2 * 10 ** (esn0_db / 10))
    samples = []
    turns = []
    turn = phase
    for n, unit in enumerate(units):
        value = unit * amplitude * cmath.exp(2j * math.pi * turn)
        if sigma is not None:
            value += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
        samples.append((quantize(value.real), quantize(value.imag)))
        turns.append(turn)
        turn += frequency(n)
    return samples, turns


def seeded_residual(slots, frames, offset, residual, esn0_db, seed, lead_in=30, **registers):
    """A stream whose carrier sits at `residual` from the seeded frequency from
    the first data symbol on, and the model's run of it. The header alone makes
    the seed, so a first run on the plain carrier gives it."""
    transmitter = Transmitter(slots=slots, seed=seed)
    units = transmitter.filler(lead_in)
    for _ in range(frames):
        units.extend(transmitter.frame()[0])
    model = CarrierRecoveryModel(frame_slots=slots, **registers)
    plain, _ = carrier(units, lambda n: offset, 0.3, esn0_db, seed + 1)
    seeded = [w.value for w in model.run(full_rate(plain)).f_writes if w.kind == "seed"][0] / UNIT
    data_start = lead_in + 90
    samples, turns = carrier(units, lambda n: offset if n < data_start - 1 else seeded + residual,
                             0.3, esn0_db, seed + 1)
    return samples, turns, model.run(full_rate(samples))
