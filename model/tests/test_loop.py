"""Pilot estimator, frequency updates and the corrected output."""

import cmath
import math

from model import carrier_recovery_model
from model.carrier_recovery_model import (LAG_WEIGHTS, CarrierRecoveryModel, PilotEstimator,
                                          cordic_angle, frame_length, normalize)
from model.transmitter import full_rate

from .scenarios import UNIT, frequency_error, full_rate_run, seeded_residual, stream

LENGTH = frame_length(360)


def _updates(result):
    return [write for write in result.f_writes if write.kind == "update"]


def test_clean_pilots_descramble_to_one_point():
    # the seed leaves 2 units of 2^-16 turn, so the point turns slowly from block to block
    signal, result = full_rate_run(20, 3)
    assert len(result.pilots) == 3 * 36
    for n in range(0, len(result.pilots), 36):
        points = {(p.z_i, p.z_q) for p in result.pilots[n:n + 36]}
        assert len(points) == 1
        z_i, z_q = points.pop()
        assert 10 <= math.hypot(z_i, z_q) <= 12
    assert (result.pilots[0].z_i, result.pilots[0].z_q) == (11, -3)
    assert [p.index for p in result.pilots] == list(range(36)) * 3
    assert [p.edge for p in result.pilots[:36]] == list(range(30 + 1530, 30 + 1566))


def test_updates_match_the_lag_sums_of_the_pilots():
    signal, result = full_rate_run(20, 8, offset=0.002, phase=0.4, esn0_db=10.0, update_blocks=3)
    blocks = [result.pilots[n:n + 36] for n in range(0, len(result.pilots), 36)]
    frequency = [w for w in result.f_writes if w.kind == "seed"][0].value
    updates = _updates(result)
    expected = []
    sums = [[0, 0] for _ in LAG_WEIGHTS]
    for number, block in enumerate(blocks, 1):
        z = [(p.z_i, p.z_q) for p in block]
        for m in range(1, 10):
            for k in range(m, 36):
                sums[m - 1][0] += z[k][0] * z[k - m][0] + z[k][1] * z[k - m][1]
                sums[m - 1][1] += z[k][1] * z[k - m][0] - z[k][0] * z[k - m][1]
        if number % 3 == 0:
            beta = cordic_angle(*normalize(sum(w * s[0] for w, s in zip(LAG_WEIGHTS, sums)),
                                           sum(w * s[1] for w, s in zip(LAG_WEIGHTS, sums))))
            frequency = (frequency + beta * 3277) & 0xFFFFFFFF
            expected.append((block[-1].edge + 22, frequency))
            sums = [[0, 0] for _ in LAG_WEIGHTS]
    assert [(w.edge, w.value) for w in updates] == expected
    assert len(expected) == 2


def test_update_blocks_zero_stops_updates():
    signal, result = full_rate_run(20, 6, offset=0.001, update_blocks=0)
    assert [w.kind for w in result.f_writes] == ["seed"]
    assert len(result.pilots) == 6 * 36


def _blocks(result):
    return [result.pilots[n:n + 36] for n in range(0, len(result.pilots), 36)]


def _update_angle(blocks):
    """Angle of the weighted lag sums over the given blocks of pilots."""
    weighted = [0, 0]
    for block in blocks:
        z = [(p.z_i, p.z_q) for p in block]
        for m, weight in enumerate(LAG_WEIGHTS, 1):
            for k in range(m, 36):
                weighted[0] += weight * (z[k][0] * z[k - m][0] + z[k][1] * z[k - m][1])
                weighted[1] += weight * (z[k][1] * z[k - m][0] - z[k][0] * z[k - m][1])
    return cordic_angle(*normalize(*weighted))


def _run_with_writes(signal, writes, **registers):
    model = CarrierRecoveryModel(frame_slots=20, register_writes=writes, **registers)
    return model.run(full_rate(signal.samples))


LOOP_SETTINGS = dict(offset=0.002, phase=0.4, esn0_db=10.0, seed=3)


def test_update_blocks_zero_restarts_the_sums_at_every_block():
    signal = stream(20, 8, **LOOP_SETTINGS)
    reference = _run_with_writes(signal, [], update_blocks=0)
    ends = [block[-1].edge for block in _blocks(reference)]
    result = _run_with_writes(signal, [(ends[2] + 100, "update_blocks", 2)], update_blocks=0)
    blocks = _blocks(result)
    updates = _updates(result)
    assert [w.edge for w in updates] == [ends[4] + 22, ends[6] + 22]
    for update, first in zip(updates, (3, 5)):
        before = result.registers(update.edge - 1)["NCO_FREQ"]
        beta = _update_angle(blocks[first:first + 2])
        assert update.value == (before + beta * 3277) & 0xFFFFFFFF
    # sums kept from reset would have given another angle
    assert _update_angle(blocks[:5]) != _update_angle(blocks[3:5])


def test_update_blocks_is_read_when_a_block_completes():
    signal = stream(20, 8, **LOOP_SETTINGS)
    reference = _run_with_writes(signal, [])
    ends = [block[-1].edge for block in _blocks(reference)]
    # blocks complete on edge t + 5, and a count above UPDATE_BLOCKS updates at once
    for write_edge, last in ((ends[1] + 5, 1), (ends[1] + 6, 2)):
        result = _run_with_writes(signal, [(write_edge, "update_blocks", 1)])
        update = _updates(result)[0]
        assert update.edge == ends[last] + 22
        before = result.registers(update.edge - 1)["NCO_FREQ"]
        beta = _update_angle(_blocks(result)[:last + 1])
        assert update.value == (before + beta * 3277) & 0xFFFFFFFF


def test_loop_gain_is_read_when_the_increment_is_formed():
    signal = stream(20, 8, **LOOP_SETTINGS)
    reference = _run_with_writes(signal, [], update_blocks=1)
    land = _updates(reference)[1].edge
    for write_edge, gain in ((land - 1, 13107), (land, 3277)):
        result = _run_with_writes(signal, [(write_edge, "loop_gain", 13107)], update_blocks=1)
        update = _updates(result)[1]
        before = result.registers(update.edge - 1)["NCO_FREQ"]
        beta = _update_angle(_blocks(result)[1:2])
        assert update.value == (before + beta * gain) & 0xFFFFFFFF
        assert result.registers(write_edge - 1)["LOOP_GAIN"] == 3277
        assert result.registers(write_edge)["LOOP_GAIN"] == 13107


def test_loop_converges_at_8_db():
    # a quarter of the full gain averages the noise of single estimates
    for seed in (0, 2):
        signal, result = full_rate_run(360, 2, offset=-0.15, phase=0.2, esn0_db=8.0, seed=seed)
        seed_error = abs(frequency_error(result.f_writes[0].value, -0.15))
        errors = [abs(frequency_error(w.value, -0.15)) for w in _updates(result)]
        assert seed_error > 8e-4
        assert len(errors) == 11
        assert sum(errors[-4:]) / 4 < min(4e-4, seed_error / 3), (seed_error, errors)


def test_loop_holds_a_clean_stream():
    # the 6-bit pilots of a clean stream leave a dead zone of about 1.6e-4 cycles per symbol
    for offset in (0.001, -0.15):
        signal, result = full_rate_run(360, 2, offset=offset, phase=0.2, seed=7)
        errors = [frequency_error(w.value, offset) for w in _updates(result)]
        assert len(errors) == 11
        assert max(abs(e) for e in errors) < 2e-4, errors


def _phase_errors(signal, result, first, last):
    errors = []
    for out in result.outputs:
        k = (out.index - 30) % LENGTH
        if out.index < 30 + LENGTH or not first <= k <= last:
            continue
        clean = signal.clean[out.index]
        received = complex(out.i, out.q)
        errors.append((abs(cmath.phase(received / clean)) / (2 * math.pi),
                       abs(received - clean) / abs(clean)))
    return errors


def test_output_follows_the_constellation_after_lock():
    for offset in (0.001, -0.15):
        signal, result = full_rate_run(360, 3, offset=offset, phase=0.2, seed=7)
        errors = _phase_errors(signal, result, 0, LENGTH - 1)
        assert len(errors) == 2 * LENGTH - 8846
        assert max(e[0] for e in errors) < 0.01
        assert math.sqrt(sum(e[1] ** 2 for e in errors) / len(errors)) < 0.03


def test_output_between_nodes_without_updates():
    # with a constant frequency the phase line between nodes whose smoothing stays
    # within the frame is exact to the table
    signal, result = full_rate_run(360, 3, offset=0.001, phase=0.2, seed=7, update_blocks=0)
    errors = _phase_errors(signal, result, 90 + 1476 + 1458, 90 + 20 * 1476 + 1458)
    assert max(e[0] for e in errors) < 0.01
    assert max(e[1] for e in errors) < 0.05


def _node_indices(signal):
    nodes = []
    run = 0
    for n, kind in enumerate(signal.kinds):
        if kind == "pilot":
            if run == 18:
                nodes.append(n)
            run += 1
        else:
            run = 0
    return nodes


def _errors_by_span(signal, result):
    """Worst output phase error, in turns, between nodes spanning a header, an
    update or neither (a span beside one with an update counts as an update span)."""
    nodes = _node_indices(signal)
    edges = result.sample_edges
    firsts = [next(n for n, e in enumerate(edges) if e > w.edge) for w in _updates(result)]
    spans = list(zip(nodes[1:], nodes[2:]))
    updated = [any(a < n <= b for n in firsts) for a, b in spans]
    outputs = {out.index: out for out in result.outputs}
    worst = {"header": [], "update": [], "other": []}
    for k, (a, b) in enumerate(spans):
        if b - 1 not in outputs:
            break
        if any(a < h < b for h in signal.frame_starts):
            kind = "header"
        elif any(updated[max(k - 1, 0):k + 2]):
            kind = "update"
        else:
            kind = "other"
        for n in range(a, b):
            received = complex(outputs[n].i, outputs[n].q)
            worst[kind].append(abs(cmath.phase(received / signal.clean[n])) / (2 * math.pi))
    return {kind: (max(errors), len(errors)) for kind, errors in worst.items() if errors}


def test_output_phase_across_headers_and_updates():
    # A clean stream leaves the table and rounding, under 0.008 turn. Interpolating
    # at 1,476 symbols across headers and smoothing the residual through updates
    # gave 0.02 to 0.08 turn on these streams.
    cases = ((33, 10, dict(offset=0.0123, phase=0.31, seed=11), {}),
             (50, 8, dict(offset=0.0003, phase=0.45, seed=5), dict(update_blocks=1)))
    for slots, frames, channel, registers in cases:
        signal, result = full_rate_run(slots, frames, **channel, **registers)
        worst = _errors_by_span(signal, result)
        assert worst["header"][1] > 8000 and worst["update"][1] > 8000, worst
        assert max(error for error, _ in worst.values()) < 0.01, worst


def _increments(result):
    frequency = [w for w in result.f_writes if w.kind == "seed"][0].value
    increments = []
    for update in _updates(result):
        step = (update.value - frequency) & 0xFFFFFFFF
        increments.append((step - (1 << 32) if step >= 1 << 31 else step) / UNIT)
        frequency = update.value
    return increments


def _settles_after_one_update(increments):
    return all(abs(later) < 0.15 * abs(increments[0]) for later in increments[1:])


class KeptSums(PilotEstimator):
    """The estimator with lag sums that nothing clears."""

    @property
    def sums(self):
        return self._sums

    @sums.setter
    def sums(self, value):
        if not hasattr(self, "_sums"):
            self._sums = value


def test_update_clears_the_lag_sums(monkeypatch):
    # At full gain one update removes the residual of 0.004 cycles per symbol.
    # Sums kept past it would give half the first increment again.
    residual = 4e-3
    settings = dict(update_blocks=1, loop_gain=13107)
    samples, _, result = seeded_residual(33, 3, -0.0071, residual, 25.0, 7, **settings)
    increments = _increments(result)
    assert len(increments) == 6
    assert abs(increments[0] - residual) < 0.1 * residual
    assert _settles_after_one_update(increments), increments

    monkeypatch.setattr(carrier_recovery_model, "PilotEstimator", KeptSums)
    kept = _increments(CarrierRecoveryModel(frame_slots=33, **settings).run(full_rate(samples)))
    assert kept[0] == increments[0]
    assert not _settles_after_one_update(kept)
    assert 0.4 < kept[1] / kept[0] < 0.6, kept
