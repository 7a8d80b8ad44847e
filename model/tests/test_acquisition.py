"""Header correlator, seeds and frame timing."""

from model.carrier_recovery_model import (POSITION_MODULUS, CarrierRecoveryModel, FrameTiming,
                                          frame_length, symbol_kind)
from model.transmitter import Transmitter, full_rate

from .scenarios import full_rate_run, seed_angle, stream

SLOTS = 20
LENGTH = frame_length(SLOTS)
TERMS = 40


def test_clean_frame_at_zero_offset_seeds_zero():
    signal, result = full_rate_run(SLOTS, 1)
    assert [p.position for p in result.peaks] == [30 + TERMS]
    assert abs(seed_angle(result)) <= 4
    signal, result = full_rate_run(SLOTS, 1, phase=0.37, seed=4)
    assert abs(seed_angle(result)) <= 4


def test_seed_error_at_offsets():
    # a clean frame leaves the floor of the differential products, within 24 units of 2^-16 turn
    for offset in (0.0, 0.001, -0.15):
        for seed in range(3):
            signal, result = full_rate_run(SLOTS, 1, offset=offset, phase=0.1 * seed, seed=seed)
            assert result.peaks[0].position == 30 + TERMS
            assert abs(seed_angle(result) - offset * 65536) <= 24, (offset, seed, seed_angle(result))


def test_seed_error_with_noise():
    # at 15 dB the 40 terms leave about 70 units rms (40 seeds), so 250 units is over three deviations
    for offset in (0.0, 0.001, -0.15):
        for seed in range(3):
            signal, result = full_rate_run(SLOTS, 1, offset=offset, phase=0.2, esn0_db=15.0, seed=seed)
            assert result.peaks[0].acquiring
            assert abs(seed_angle(result) - offset * 65536) <= 250, (offset, seed, seed_angle(result))


def test_decision_seed_and_frame_event_edges():
    signal, result = full_rate_run(SLOTS, 3, offset=0.001)
    first = result.peaks[0]
    peak_index = first.position
    assert first.edge == result.sample_edges[peak_index + 1] + 7
    seed = [w for w in result.f_writes if w.kind == "seed"][0]
    assert seed.edge == result.sample_edges[peak_index + 1] + 15
    assert seed.value == (first.angle & 0xFFFF) << 16
    starts = [(event.position, event.slots, event.kind) for event in result.frame_events]
    assert starts == [(30, SLOTS, "acquired"), (30 + LENGTH, SLOTS, "retimed"),
                      (30 + 2 * LENGTH, SLOTS, "retimed")]
    assert [event.edge for event in result.frame_events] == [p.edge + 1 for p in result.peaks]
    assert [p.acquiring for p in result.peaks] == [True, False, False]
    assert [w.kind for w in result.f_writes].count("seed") == 1


def _stream_with_edits(frames, remove_headers=(), shift=None, seed=2):
    transmitter = Transmitter(slots=SLOTS, offset=0.0004, phase=0.3, seed=seed)
    signal = transmitter.stream(frames=frames, lead_in=30)
    samples = list(signal.samples)
    for frame in remove_headers:
        start = signal.frame_starts[frame]
        samples[start:start + 90] = [(0, 0)] * 90
    if shift is not None:
        frame, extra = shift
        start = signal.frame_starts[frame]
        if extra > 0:
            samples[start:start] = [(181, -181)] * extra
        else:
            del samples[start + extra:start]
    return signal, samples


def test_flywheel_over_a_missing_header():
    signal, samples = _stream_with_edits(5, remove_headers=(2,))
    result = CarrierRecoveryModel(frame_slots=SLOTS).run(full_rate(samples))
    kinds = [(e.position, e.kind) for e in result.frame_events]
    assert kinds == [(30 + n * LENGTH, kind) for n, kind in
                     enumerate(("acquired", "retimed", "flywheel", "retimed", "retimed"))]
    flywheel = result.frame_events[2]
    expected = 30 + 2 * LENGTH
    assert flywheel.edge == result.sample_edges[expected + TERMS + 3] + 7 + 1


def test_miss_limit_returns_to_acquisition_and_seeds_again():
    signal, samples = _stream_with_edits(6, remove_headers=(2, 3))
    result = CarrierRecoveryModel(frame_slots=SLOTS, miss_limit=1).run(full_rate(samples))
    kinds = [(e.position, e.kind) for e in result.frame_events]
    assert kinds == [(30, "acquired"), (30 + LENGTH, "retimed"), (30 + 2 * LENGTH, "flywheel"),
                     (30 + 4 * LENGTH, "acquired"), (30 + 5 * LENGTH, "retimed")]
    assert [w.kind for w in result.f_writes if w.kind == "seed"] == ["seed", "seed"]
    assert [c.locked for c in result.lock] == [True, False, True]
    lost = result.lock[1].edge
    assert lost == result.sample_edges[30 + 3 * LENGTH + TERMS + 3] + 7


def test_window_retimes_by_two_and_ignores_three():
    for extra, kind in ((2, "retimed"), (-2, "retimed"), (3, "flywheel"), (-3, "flywheel")):
        signal, samples = _stream_with_edits(4, shift=(2, extra))
        result = CarrierRecoveryModel(frame_slots=SLOTS).run(full_rate(samples))
        third = result.frame_events[2]
        assert third.kind == kind, (extra, result.frame_events)
        if kind == "retimed":
            assert third.position == 30 + 2 * LENGTH + extra
        else:
            assert third.position == 30 + 2 * LENGTH
            assert result.frame_events[3].kind == "flywheel"


def test_first_peak_in_the_window_wins():
    timing = FrameTiming(TERMS, SLOTS, 3)
    assert timing.decide(100, True) == ("acquired", 60)
    target = 60 + LENGTH + TERMS
    assert timing.decide(target - 3, True) is None
    assert timing.decide(target - 1, True) == ("retimed", 60 + LENGTH - 1)
    assert timing.decide(target + 1, True) is None
    assert timing.decide(target + 2, False) is None


def test_slots_register_below_17_acts_as_17():
    for register, slots in ((0, 17), (1, 17), (16, 17), (17, 17), (18, 18), (1023, 1023), (1024, 17)):
        timing = FrameTiming(TERMS, register, 3)
        timing.decide(100, True)
        assert (timing.slots, timing.length) == (slots, frame_length(slots)), register


def test_short_frames_run_as_17_slots():
    signal = Transmitter(slots=17, offset=0.002, phase=0.3, esn0_db=12.0, seed=6).stream(frames=6, lead_in=30)
    reference = CarrierRecoveryModel(frame_slots=17).run(full_rate(signal.samples))
    for register in (0, 1, 16):
        result = CarrierRecoveryModel(frame_slots=register).run(full_rate(signal.samples))
        assert [tuple(e) for e in result.frame_events] == [tuple(e) for e in reference.frame_events]
        assert [e.kind for e in result.frame_events] == ["acquired"] + ["retimed"] * 5
        assert {e.slots for e in result.frame_events} == {17}
        assert result.outputs == reference.outputs


def test_reset_values_of_gain_and_correlator_length():
    model = CarrierRecoveryModel()
    assert (model.correlator_terms, model.loop_gain) == (40, 3277)
    # reference bits at and above the correlator length read 0
    assert model.header_ref == 0x3F8F2D910F
    assert CarrierRecoveryModel(correlator_terms=80).header_ref == 0x132415C22F3F8F2D910F


def test_slots_register_reads_back_what_was_written():
    signal = Transmitter(slots=17, offset=0.002, phase=0.3, esn0_db=12.0, seed=6).stream(frames=4, lead_in=30)
    reference = CarrierRecoveryModel(frame_slots=17).run(full_rate(signal.samples))
    write_edge = 30 + LENGTH
    model = CarrierRecoveryModel(frame_slots=17, register_writes=[(write_edge, "frame_slots", 5)])
    result = model.run(full_rate(signal.samples))
    assert result.registers(write_edge - 1)["FRAME_SLOTS"] == 17
    assert result.registers(write_edge)["FRAME_SLOTS"] == 5
    assert result.frame_events == reference.frame_events


def test_peak_threshold_is_read_at_the_decision():
    signal = stream(SLOTS, 3)
    decision = 30 + LENGTH + TERMS + 1 + 7
    for write_edge, position in ((decision, 30 + LENGTH), (decision + 1, 30 + 2 * LENGTH)):
        model = CarrierRecoveryModel(frame_slots=SLOTS, peak_threshold=0x3FFFF,
                                     register_writes=[(write_edge, "peak_threshold", 2048)])
        result = model.run(full_rate(signal.samples))
        assert [(e.position, e.kind) for e in result.frame_events][:1] == [(position, "acquired")]


def _unwrapped_start(result, event):
    """Stream index of a frame event's start, from the symbols sampled by its push."""
    sampled = sum(1 for edge in result.sample_edges if edge <= event.edge)
    return sampled - (sampled - event.position) % POSITION_MODULUS


def test_stream_starting_inside_a_header_locks_at_the_next_one():
    # A stream cut 1 to 89 symbols into a header has no peak there, as its
    # window would reach back before symbol 0. Cut at 0, the header is whole.
    signal = Transmitter(slots=SLOTS, offset=0.001, phase=0.2, esn0_db=15.0, seed=9).stream(frames=8)
    for cut in (0, 1, 7, 45, 89):
        result = CarrierRecoveryModel(frame_slots=SLOTS).run(full_rate(signal.samples[cut:]))
        first = 0 if cut == 0 else LENGTH - cut
        starts = [_unwrapped_start(result, event) for event in result.frame_events]
        assert starts == [first + n * LENGTH for n in range(len(starts))], (cut, starts)
        assert [event.kind for event in result.frame_events] == ["acquired"] + ["retimed"] * (len(starts) - 1)
        assert [peak.position for peak in result.peaks] == [(start + TERMS) % POSITION_MODULUS for start in starts]
        assert [change.locked for change in result.lock] == [True]
        assert [write.kind for write in result.f_writes].count("seed") == 1

        # flags clear up to the first whole header and in step with the frames after it
        flags = [(o.slot_start, o.pilot, o.header) for o in result.outputs]
        assert len(flags) > first + 2 * LENGTH
        for index, flag in enumerate(flags):
            if index < first:
                expected = (0, 0, 0)
            else:
                slot_start, pilot, header, _ = symbol_kind((index + cut) % LENGTH, SLOTS)
                expected = (int(slot_start), int(pilot), int(header))
            assert flag == expected, (cut, index, flag, expected)


def _copy_header_start(samples, source, target):
    """Put the header's first TERMS + 1 symbols, all that the correlator's
    products see, at another place in the stream."""
    samples[target:target + TERMS + 1] = samples[source:source + TERMS + 1]


def test_header_copies_in_locked_frames_are_ignored():
    signal = Transmitter(slots=SLOTS, offset=0.0004, phase=0.3, esn0_db=10.0, seed=2).stream(frames=5, lead_in=30)
    reference = CarrierRecoveryModel(frame_slots=SLOTS).run(full_rate(signal.samples))
    starts = signal.frame_starts
    samples = list(signal.samples)
    # mid slot, right after a header, and with its peak 20 symbols before a window
    copies = (starts[1] + 300, starts[2] + 95, starts[2] + 1000, starts[3] - TERMS - 20)
    for target in copies:
        _copy_header_start(samples, starts[1], target)
    result = CarrierRecoveryModel(frame_slots=SLOTS).run(full_rate(samples))

    ignored = [(p.position, p.acquiring) for p in result.peaks if p.position - TERMS in copies]
    assert ignored == [(target + TERMS, False) for target in copies]
    assert min(p.magnitude for p in result.peaks if p.position - TERMS in copies) > 2048
    assert result.frame_events == reference.frame_events
    assert [e.kind for e in result.frame_events] == ["acquired"] + ["retimed"] * 4
    assert [(o.slot_start, o.pilot, o.header) for o in result.outputs] == \
        [(o.slot_start, o.pilot, o.header) for o in reference.outputs]


def test_header_copy_in_place_of_a_header_retimes_within_two():
    # The copy replaces the start of header 2, so only its own peak can fall
    # in the window. At two symbols off it retimes the frame, at three it is
    # ignored and the frame flywheels. Header 3 is then found where it is.
    signal = Transmitter(slots=SLOTS, offset=0.0004, phase=0.3, esn0_db=10.0, seed=2).stream(frames=5, lead_in=30)
    starts = signal.frame_starts
    for offset, kind in ((2, "retimed"), (-2, "retimed"), (3, "flywheel"), (-3, "flywheel")):
        samples = list(signal.samples)
        _copy_header_start(samples, starts[1], starts[2] + offset)
        result = CarrierRecoveryModel(frame_slots=SLOTS).run(full_rate(samples))
        assert starts[2] + offset + TERMS in [p.position for p in result.peaks if not p.acquiring], offset
        events = [(e.position, e.kind) for e in result.frame_events]
        start = starts[2] + offset if kind == "retimed" else starts[2]
        assert events[2:4] == [(start, kind), (starts[3], "retimed")], (offset, events)
        assert [c.locked for c in result.lock] == [True]
