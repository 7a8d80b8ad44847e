"""Block phases, phase events and the interpolated output phase."""

from model.carrier_recovery_model import derotate, frame_length

from .scenarios import full_rate_run

SLOTS = 40
LENGTH = frame_length(SLOTS)


def _signed(value):
    value &= 0xFFFF
    return value - 0x10000 if value >= 0x8000 else value


def test_smoothed_phases_and_event_edges():
    signal, result = full_rate_run(SLOTS, 8, offset=0.0003, phase=0.45, esn0_db=9.0, seed=5)
    thetas = [b.theta for b in result.block_phases]
    events = result.phase_events
    assert len(thetas) == 16 and len(events) == 15
    for k, event in enumerate(events):
        before = thetas[k - 1] if k else thetas[k]
        smoothed = (thetas[k] + ((_signed(before - thetas[k]) + _signed(thetas[k + 1] - thetas[k])) >> 2)) & 0xFFFF
        assert event.phase == smoothed
        assert event.position == result.block_phases[k].node
        assert event.edge == result.block_phases[k + 1].edge
    nodes = [p.edge for p in result.pilots if p.index == 18]
    assert [b.node for b in result.block_phases] == [n % 11808 for n in nodes]
    last_pilots = [p.edge for p in result.pilots if p.index == 35]
    assert [b.edge for b in result.block_phases] == [edge + 22 for edge in last_pilots]


def test_output_phase_is_the_line_between_nodes():
    signal, result = full_rate_run(SLOTS, 8, offset=0.0003, phase=0.45, esn0_db=9.0, seed=5)
    nodes = [p.edge for p in result.pilots if p.index == 18]
    phases = [e.phase for e in result.phase_events]
    phase_of = {}
    for k, (node, value) in enumerate(zip(nodes, phases)):
        following = phases[k + 1] if k + 1 < len(phases) else value
        step = (_signed(following - value) * 45466) >> 10
        end = nodes[k + 1] if k + 1 < len(phases) else len(signal)
        for n in range(node, end):
            phase_of[n] = ((value << 16) + (n - node) * step) & 0xFFFFFFFF
    checked = 0
    for out in result.outputs:
        expected = derotate(*result.derotated[out.index], phase_of.get(out.index, 0))
        assert (out.i, out.q) == expected, out
        checked += out.index in phase_of
    assert checked > 15000


def test_last_event_waits_for_the_following_block():
    # the event of the stream's last block is never pushed, so its step stays zero
    signal, result = full_rate_run(SLOTS, 8, offset=0.0003, phase=0.45, esn0_db=9.0, seed=5)
    assert result.block_phases[-1].node not in [e.position for e in result.phase_events]
    assert result.dropped_events == []
