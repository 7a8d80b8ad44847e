"""Block phases, smoothing, phase events and the interpolated output phase."""

from model.carrier_recovery_model import (BlockNode, CarrierRecoveryModel, PilotEstimator,
                                          cordic_angle, derotate, frame_length, normalize,
                                          scrambling_values, slope, smooth, wrap16)
from model.transmitter import Transmitter, full_rate

from .scenarios import UNIT, full_rate_run, seeded_residual

SLOTS = 50
LENGTH = frame_length(SLOTS)
SETTINGS = dict(offset=0.0003, phase=0.45, esn0_db=9.0, seed=5)


def _signed(value):
    value &= 0xFFFF
    return value - 0x10000 if value >= 0x8000 else value


def _expected_events(result):
    """Smoothed phases and steps from the block phases and the NCO phase trace."""
    nodes = [p.edge for p in result.pilots if p.index == 18]
    blocks = result.block_phases
    thetas = [b.theta & 0xFFFF for b in blocks]
    carrier = [(theta + result.derotated_phase[n]) & 0xFFFF for theta, n in zip(thetas, nodes)]
    smoothed = []
    for k, theta in enumerate(thetas):
        inside = 0 < k < len(thetas) - 1 and nodes[k] - nodes[k - 1] == nodes[k + 1] - nodes[k] == 1476
        if inside:
            bend = _signed(carrier[k - 1] - 2 * carrier[k] + carrier[k + 1]) >> 2
            smoothed.append((theta + bend) & 0xFFFF)
        else:
            smoothed.append(theta)
    events = []
    for k in range(len(thetas) - 2):
        difference = _signed(smoothed[k + 1] - smoothed[k])
        step = int(difference * 65536 / (nodes[k + 1] - nodes[k]))
        events.append((blocks[k + 2].edge, nodes[k] % 11808, smoothed[k], step))
    return events, smoothed, thetas


def test_smoothed_phases_and_event_edges():
    signal, result = full_rate_run(SLOTS, 8, **SETTINGS)
    events, smoothed, thetas = _expected_events(result)
    assert len(result.block_phases) == 24
    assert [tuple(e) for e in result.phase_events] == events
    # the middle block of each frame is smoothed, the two beside the header are not
    changed = [k for k in range(len(thetas)) if smoothed[k] != thetas[k]]
    assert 5 <= len(changed) and all(k % 3 == 1 for k in changed), changed
    assert max(abs(e.step) for e in result.phase_events) < 1 << 21
    nodes = [p.edge for p in result.pilots if p.index == 18]
    assert result.derotated_phase == [phase >> 16 for phase in result.nco_phase]
    assert [b.node for b in result.block_phases] == [n % 11808 for n in nodes]
    last_pilots = [p.edge for p in result.pilots if p.index == 35]
    assert [b.edge for b in result.block_phases] == [edge + 22 for edge in last_pilots]


def test_output_phase_follows_the_event_steps():
    signal, result = full_rate_run(SLOTS, 8, **SETTINGS)
    nodes = [p.edge for p in result.pilots if p.index == 18]
    events = result.phase_events
    phase_of = {}
    for k, event in enumerate(events):
        end = nodes[k + 1] if k + 1 < len(events) else len(signal)
        for n in range(nodes[k], end):
            phase_of[n] = ((event.phase << 16) + (n - nodes[k]) * event.step) & 0xFFFFFFFF
    checked = 0
    for out in result.outputs:
        expected = derotate(*result.derotated[out.index], phase_of.get(out.index, 0))
        assert (out.i, out.q) == expected, out
        checked += out.index in phase_of
    assert checked > 20000


def test_last_two_blocks_wait_for_their_successors():
    signal, result = full_rate_run(SLOTS, 8, **SETTINGS)
    positions = [e.position for e in result.phase_events]
    assert positions == [b.node for b in result.block_phases[:-2]]
    assert result.dropped_events == []


def _node(position, theta, carrier):
    return BlockNode(position, theta, carrier)


def test_smoothing_needs_both_neighbours_1476_apart():
    before, block, after = _node(11000, 100, 40000), _node(668, 200, 40100), _node(2144, 300, 40000)
    # second difference of the carrier phase is -200, a quarter of it -50
    assert smooth(before, block, after) == 150
    assert smooth(None, block, after) == 200
    assert smooth(_node(10999, 100, 40000), block, after) == 200
    assert smooth(before, block, _node(2145, 300, 40000)) == 200
    # the second difference is wrapped as a whole, then shifted with its sign
    assert smooth(_node(0, 0, 0x7000), _node(1476, 5, 0), _node(2952, 0, 0x7000)) == 5 - 2048 + 65536
    assert smooth(_node(0, 0, 0), _node(1476, 5, 0), _node(2952, 0, 0xFFFD)) == 4


def _three_blocks(carrier_line):
    """Blocks 1,476 apart whose residual bends, under NCO phases that put the
    carrier phase at the node on the given three values."""
    estimator = PilotEstimator(3277, 0)
    index = scrambling_values().index(0)
    points = ((20, 0), (14, 14), (-14, 14))
    thetas = []
    for k, (a, b) in enumerate(points):
        theta = cordic_angle(*normalize(36 * a, 36 * b)) & 0xFFFF
        thetas.append(theta)
        node_phase = (carrier_line[k] - theta) & 0xFFFF
        for i in range(36):
            _, _, block = estimator.pilot(i, index, 1476 * k + 100 + i, 16 * (a - b), 16 * (a + b), node_phase)
        assert block[1] & 0xFFFF == theta
    return thetas, block[2]


def test_smoothing_ignores_a_bend_from_the_nco():
    # the residual bends by a quarter turn, the carrier phase is straight
    thetas, event = _three_blocks((1000, 4000, 7000))
    assert _signed(thetas[0] - 2 * thetas[1] + thetas[2]) > 8000
    step = int(_signed(thetas[1] - thetas[0]) * 65536 / 1476)
    assert event == (118, thetas[0], step)
    # a bend of the carrier phase itself is smoothed by a quarter
    thetas, event = _three_blocks((1000, 4000, 7400))
    step = int(_signed(thetas[1] + 100 - thetas[0]) * 65536 / 1476)
    assert event == (118, thetas[0], step)


def test_step_truncates_toward_zero():
    for difference, distance, step in ((1, 1476, 44), (-1, 1476, -44), (-32768, 1476, -1454934),
                                      (32767, 1476, 1454890), (-3, 2286, -86), (0, 1654, 0)):
        block = _node(11000, 0, 0)
        block.smoothed = 40000
        following = _node((11000 + distance) % 11808, 0, 0)
        following.smoothed = (40000 + difference) & 0xFFFF
        assert slope(block, following) == step, (difference, distance)


def test_loss_of_lock_pushes_the_waiting_blocks():
    # headers 2 and 3 removed: frame 2 flywheels, the window of frame 3 loses lock
    slots = 20
    length = frame_length(slots)
    signal = Transmitter(slots=slots, offset=0.0004, phase=0.3, seed=2).stream(frames=10, lead_in=30)
    samples = list(signal.samples)
    for frame in (2, 3):
        start = signal.frame_starts[frame]
        samples[start:start + 90] = [(0, 0)] * 90
    model = CarrierRecoveryModel(frame_slots=slots, miss_limit=1)
    result = model.run(full_rate(samples))
    lost = result.lock[1]
    assert not lost.locked and lost.edge == 30 + 3 * length + model.correlator_terms + 3 + 7
    blocks = result.block_phases
    assert [b.node for b in blocks[:6]] == [(30 + n * length + 1548) % 11808 for n in (0, 1, 2, 4, 5, 6)]
    events = result.phase_events
    assert [e.position for e in events[:4]] == [b.node for b in blocks[:4]]
    flushed = events[1:3]
    assert [e.edge for e in flushed] == [lost.edge + 1] * 2
    first, last = blocks[1].theta & 0xFFFF, blocks[2].theta & 0xFFFF
    assert flushed[0].phase == first
    assert flushed[0].step == int(_signed(last - first) * 65536 / length)
    assert (flushed[1].phase, flushed[1].step) == (last, 0)
    # the first block after lock returns is not smoothed with those before
    assert events[3].phase == blocks[3].theta & 0xFFFF
    # the output phase stays at the last flushed block until the next node
    held = [out for out in result.outputs if 30 + 2 * length + 1548 <= out.index < 30 + 4 * length + 1548]
    assert len(held) == 2 * length
    for out in held:
        assert (out.i, out.q) == derotate(*result.derotated[out.index], last << 16)


def test_register_write_pushes_the_waiting_blocks():
    signal, reference = full_rate_run(SLOTS, 3, **SETTINGS)
    ready = reference.block_phases[4].edge
    # before the block's phase is ready, the push waits for it
    for write_edge, push_edge in ((ready - 10, ready), (ready - 1, ready), (ready, ready + 1),
                                  (ready + 300, ready + 301)):
        model = CarrierRecoveryModel(frame_slots=SLOTS, nco_freq_writes=[(write_edge, 0x00ABCDEF)])
        result = model.run(full_rate(signal.samples))
        assert result.lock[-2].edge == write_edge and not result.lock[-2].locked
        assert result.block_phases[:5] == reference.block_phases[:5]
        assert result.phase_events[:3] == reference.phase_events[:3]
        flushed = result.phase_events[3:]
        assert [e.position for e in flushed[:2]] == [b.node for b in reference.block_phases[3:5]]
        assert [e.edge for e in flushed[:2]] == [push_edge] * 2
        assert flushed[1].step == 0 and flushed[1].phase == reference.block_phases[4].theta & 0xFFFF


def _degrees(units):
    return wrap16(units) * 360 / 65536


def test_smoothing_spans_the_estimators_own_update():
    # A residual of 1.3e-4 cycles per symbol turns the carrier by 69 degrees a
    # pilot period. The update after block 2 removes it, so the residual phase
    # bends at node 2, while the carrier's own phase does not.
    residual = 1.3e-4
    samples, turns, result = seeded_residual(81, 2, 0.0123, residual, 25.0, 2, update_blocks=3, loop_gain=13107)
    nodes = [30 + 90 + q * 1476 + 1458 for q in range(5)]
    seed = [w for w in result.f_writes if w.kind == "seed"][0]
    update = [w for w in result.f_writes if w.kind == "update"][0]
    assert result.sample_edges[nodes[2]] < update.edge < result.sample_edges[nodes[3]]
    assert abs(((update.value - seed.value) & 0xFFFFFFFF) / UNIT - residual) < 0.3 * residual

    # true residual phase at the node, against the phase that derotated it
    truth = {}
    for n in nodes:
        phase = turns[n] - (result.nco_phase[n] >> 22) / 1024
        truth[n] = round(phase * 65536)
    smoothed = {e.position: e.phase for e in result.phase_events}
    theta = {b.node: b.theta for b in result.block_phases}

    def wrong(k):
        before, block, after = (theta[n] for n in nodes[k - 1:k + 2])
        return (block + (wrap16(before - 2 * block + after) >> 2)) & 0xFFFF

    errors = [abs(_degrees(smoothed[nodes[k]] - truth[nodes[k]])) for k in (1, 2, 3)]
    assert max(errors) < 2.0, errors

    # smoothing the residual itself puts a quarter of the bend into block 2
    wrong_errors = [abs(_degrees(wrong(k) - truth[nodes[k]])) for k in (1, 2, 3)]
    assert max(wrong_errors) >= 2.0
    assert 14.0 < wrong_errors[1] < 19.0, wrong_errors
