"""Latency, input gaps, output flags, register writes and event queues."""

import random

from model.carrier_recovery_model import CarrierRecoveryModel, frame_length
from model.transmitter import full_rate, idle_periods, random_gaps

from .scenarios import full_rate_run, stream

SLOTS = 20
LENGTH = frame_length(SLOTS)
SETTINGS = dict(offset=0.001, phase=0.3, esn0_db=12.0, seed=3)


def _frequency_at(result, edge):
    value = 0
    for write in result.f_writes:
        if write.edge > edge:
            break
        value = write.value
    return value


def test_latency_at_full_rate():
    signal, result = full_rate_run(SLOTS, 10, update_blocks=1, **SETTINGS)
    assert len(result.outputs) == len(signal) - 8846
    assert result.outputs[0].edge == 8856
    assert all(out.edge == out.index + 8856 for out in result.outputs)
    assert [out.index for out in result.outputs] == list(range(len(signal) - 8846))


def test_random_gaps_keep_the_output_in_step():
    signal = stream(SLOTS, 6, **SETTINGS)
    cycles = random_gaps(signal.samples, 0.3, seed=5)
    result = CarrierRecoveryModel(frame_slots=SLOTS, update_blocks=1).run(cycles)
    edges = result.sample_edges
    assert [out.edge for out in result.outputs] == [edges[n + 8846] + 10 for n in range(len(signal) - 8846)]
    valid_edges = [edge for edge, (valid, _, _) in enumerate(cycles) if valid]
    assert edges == valid_edges


def _protected_gaps(signal, reference, pattern):
    # no idle cycle before symbols that lie between a write's cause and its first effect
    protected = set()
    for write in reference.f_writes:
        protected.update(range(write.edge - 25, write.edge + 3))
    rng = random.Random(11)
    cycles = []
    for n, (i, q) in enumerate(signal.samples):
        if n not in protected:
            cycles.extend((0, rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(pattern(n, rng)))
        cycles.append((1, i, q))
    return cycles


def test_gaps_give_the_same_output_symbols():
    signal, reference = full_rate_run(SLOTS, 10, update_blocks=1, **SETTINGS)
    patterns = (
        lambda n, rng: rng.choice((0, 0, 0, 1, 2, 5)),
        lambda n, rng: 4000 if n % 2500 == 0 else 0,
        lambda n, rng: 1 if n % 2 else 0,
    )
    for pattern in patterns:
        cycles = _protected_gaps(signal, reference, pattern)
        assert len(cycles) > len(signal)
        result = CarrierRecoveryModel(frame_slots=SLOTS, update_blocks=1).run(cycles)
        assert [w.value for w in result.f_writes] == [w.value for w in reference.f_writes]
        assert result.nco_phase == reference.nco_phase
        assert result.derotated == reference.derotated
        assert [e[1:] for e in result.phase_events] == [e[1:] for e in reference.phase_events]
        assert [e[1:] for e in result.frame_events] == [e[1:] for e in reference.frame_events]
        assert [o[1:] for o in result.outputs] == [o[1:] for o in reference.outputs]
        edges = result.sample_edges
        assert all(o.edge == edges[o.index + 8846] + 10 for o in result.outputs)


def test_output_pauses_with_the_input():
    signal = stream(SLOTS, 6, **SETTINGS)
    cycles = idle_periods(signal.samples, 3000, 700, seed=2)
    result = CarrierRecoveryModel(frame_slots=SLOTS).run(cycles)
    input_edges = set(result.sample_edges)
    output_edges = [out.edge for out in result.outputs]
    assert all(edge - 10 in input_edges for edge in output_edges)
    assert len(output_edges) == len(signal) - 8846


def test_frequency_takes_effect_after_the_write_edge():
    signal = stream(SLOTS, 6, **SETTINGS)
    cycles = random_gaps(signal.samples, 0.2, seed=9)
    writes = [(5, 0x01000000), (400, 0x00123456)]
    result = CarrierRecoveryModel(frame_slots=SLOTS, update_blocks=1, nco_freq_writes=writes).run(cycles)
    assert [(w.edge, w.value) for w in result.f_writes if w.kind == "register"] == writes
    assert len(result.f_writes) > 6
    phases = result.nco_phase
    for n in range(len(phases) - 1):
        frequency = _frequency_at(result, result.sample_edges[n])
        assert phases[n + 1] == (phases[n] + frequency) & 0xFFFFFFFF


def test_update_and_seed_edges():
    signal, result = full_rate_run(SLOTS, 6, update_blocks=1, **SETTINGS)
    updates = [w for w in result.f_writes if w.kind == "update"]
    last_pilots = [p for p in result.pilots if p.index == 35]
    assert [w.edge for w in updates] == [p.edge + 22 for p in last_pilots]
    assert len(updates) == 6


def test_flags_follow_the_frames():
    signal, result = full_rate_run(SLOTS, 10, **SETTINGS)
    kinds = signal.kinds
    slot_starts = set(signal.frame_starts)
    run = 0
    for n, kind in enumerate(kinds):
        if kind == "data" and n >= signal.frame_starts[0]:
            if run % 90 == 0:
                slot_starts.add(n)
            run += 1
        else:
            run = 0
    for out in result.outputs:
        framed = out.index >= signal.frame_starts[0]
        assert out.header == int(framed and kinds[out.index] == "header")
        assert out.pilot == int(framed and kinds[out.index] == "pilot")
        assert out.slot_start == int(out.index in slot_starts), out
    assert sum(out.slot_start for out in result.outputs) > 50


def test_register_write_cancels_an_update_and_restarts_acquisition():
    signal, reference = full_rate_run(SLOTS, 6, update_blocks=1, **SETTINGS)
    update = [w for w in reference.f_writes if w.kind == "update"][2]
    for write_edge in (update.edge - 5, update.edge):
        model = CarrierRecoveryModel(frame_slots=SLOTS, update_blocks=1,
                                     nco_freq_writes=[(write_edge, 0x00ABCDEF)])
        result = model.run(full_rate(signal.samples))
        assert ("update", update.edge, "register") in [(d.kind, d.edge, d.reason) for d in result.f_dropped]
        assert (write_edge, "register", 0x00ABCDEF) in [tuple(w) for w in result.f_writes]
        assert result.lock[-2:][0].edge == write_edge and not result.lock[-2].locked
        later = [p for p in result.peaks if p.edge > write_edge]
        assert later[0].acquiring
        seed = [w for w in result.f_writes if w.edge > write_edge][0]
        assert seed.kind == "seed" and seed.edge == later[0].edge + 8
        assert _frequency_at(result, seed.edge - 1) == 0x00ABCDEF
        restart = [e for e in result.frame_events if e.edge > write_edge][0]
        assert restart.kind == "acquired"
        blocked = [p for p in result.pilots if write_edge - 5 <= p.edge < restart.position + 1530]
        assert blocked == []


def test_frame_queue_holds_the_shortest_frames():
    # 17 slots is the shortest frame, and at most six of them wait for the read side
    signal = stream(17, 24000 // frame_length(17))
    for register in (17, 1):
        result = CarrierRecoveryModel(frame_slots=register).run(full_rate(signal.samples))
        assert len(result.frame_events) == 14
        assert result.dropped_events == []


def test_status_and_block_phase_registers():
    signal, result = full_rate_run(SLOTS, 6, **SETTINGS)
    assert result.registers(0) == {"NCO_FREQ": 0, "STATUS": 0, "BLOCK_PHASE": 0, "FRAME_SLOTS": SLOTS,
                                   "PEAK_THRESHOLD": 2048, "LOOP_GAIN": 3277, "UPDATE_BLOCKS": 4,
                                   "MISS_LIMIT": 3}
    seed = result.f_writes[0]
    assert result.registers(seed.edge)["NCO_FREQ"] == seed.value
    last = result.registers(result.edges)
    assert last["STATUS"] == 1 | 2 | (6 << 16)
    assert last["BLOCK_PHASE"] == result.phase_events[-1].phase
    assert result.registers(result.outputs[0].edge - 1)["STATUS"] & 2 == 0
