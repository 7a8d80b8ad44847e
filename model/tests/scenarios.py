"""Cached streams and runs shared by the tests."""

import functools

from model.carrier_recovery_model import CarrierRecoveryModel
from model.transmitter import Transmitter, full_rate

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
