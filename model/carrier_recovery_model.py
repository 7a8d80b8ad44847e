"""Bit-exact, cycle-accurate reference model of carrier_recovery.

Usage::

    model = CarrierRecoveryModel(frame_slots=360, peak_threshold=2048,
                                 loop_gain=3277, update_blocks=4, miss_limit=3,
                                 header_ref=HEADER_REF_RESET, correlator_terms=40,
                                 nco_freq_writes=[(edge, value), ...],
                                 register_writes=[(edge, "loop_gain", value), ...])
    result = model.run(stimulus)

``stimulus[e]`` is the ``(valid, i, q)`` present at the input port on rising
edge ``e``, with edge 0 the first edge after the core leaves reset. Register
values apply from reset. ``nco_freq_writes`` lists register writes of NCO_FREQ
as the edge on which ``F`` takes the value. ``register_writes`` changes
``frame_slots``, ``peak_threshold``, ``loop_gain``, ``update_blocks`` or
``miss_limit`` from the given edge on. The run continues past the stimulus with
the input idle until nothing is left in flight.

``run`` returns a ``Result`` whose lists hold named tuples:

* ``outputs``: ``Output(edge, i, q, slot_start, pilot, header, index)`` for
  every cycle with out_valid high (``edge`` registers the outputs, ``index`` is
  the symbol number since reset)
* ``f_writes``: ``FrequencyWrite(edge, kind, value)``, kind ``register``,
  ``seed`` or ``update``, value the new ``F``
* ``f_dropped``: ``DroppedWrite(edge, kind, value, reason)``, a seed or update
  dropped on a shared edge or cancelled in flight (edge is where it would land)
* ``peaks``: ``Peak(edge, position, magnitude, angle, acquiring)`` for every
  symbol decided to be a peak, edge the decision edge (the block needs the
  angle only while acquiring)
* ``frame_events``: ``FrameEvent(edge, position, slots, kind)``, kind
  ``acquired``, ``retimed`` or ``flywheel``, edge the push edge
* ``phase_events``: ``PhaseEvent(edge, position, phase, step)``, the smoothed
  block phase pushed for the node at ``position`` and the signed step per symbol
  to the next node
* ``block_phases``: ``BlockPhase(edge, node, theta)``, raw block phases, edge
  the one on which the phase is known
* ``pilots``: ``Pilot(edge, position, index, z_i, z_q)``, descrambled 6-bit
  pilots, edge the sampling edge of the pilot
* ``dropped_events``: ``DroppedEvent(edge, queue, position, value)``
* ``lock``: ``LockChange(edge, locked)``
* ``sample_edges``, ``nco_phase``, ``derotated``, ``derotated_phase``: per
  symbol since reset, the sampling edge, the NCO phase ``P``, the derotated
  ``(i, q)`` and ``P[31:16]``

``Result.registers(edge)`` gives NCO_FREQ, STATUS, BLOCK_PHASE and the five
written registers after an edge. STATUS counts a frame start from its push edge
and reports the output running from the first out_valid.

Positions are symbol counts modulo 11,808. Latencies the specification leaves
open are fixed here: a frame event is pushed one edge after the peak decision
that starts the frame, and the read side takes events for symbol ``n`` on edge
``t + 5`` after symbol ``n + 8846`` was sampled on ``t``. An event is visible to
the read side from the edge after its push, and a push finds its queue full if
it held eight entries before that edge. FRAME_SLOTS, PEAK_THRESHOLD and
MISS_LIMIT are read on the decision edge, UPDATE_BLOCKS on edge ``t + 5`` after
the block's last pilot was sampled on ``t``, and LOOP_GAIN on edge ``t + 21``. A
block count at or above UPDATE_BLOCKS gives an update, so lowering it below the
count updates on the next block.

The step of block ``k`` needs ``s_(k+1)``, and that needs ``theta_(k+2)`` when
block ``k + 1`` is smoothed, so the event of block ``k`` is pushed on edge
``t + 22`` after the last pilot of block ``k + 2`` was sampled on ``t``. When
frame timing leaves lock on edge ``e``, the two blocks still waiting are pushed
on edge ``e + 1``, or on the edge their phase is known if that is later: the
older with its smoothed phase and the step to the newer, whose ``s`` is then
``theta``, and the newer with ``theta`` and step 0. The first block after a
loss of lock has no predecessor.

A register write of NCO_FREQ on edge ``w`` wins over everything else on ``w``:
it drops a peak decision made on ``w``, keeps every symbol sampled from
``w - 5`` on out of the estimator, and clears the lag sums, the block count and
a partly received block. A frame started before ``w`` is still pushed. The seed
clears the same estimator state on its own edge, but not the blocks waiting for
their events. The CORDIC's two extra bits are headroom. The estimator normalizes
both of its arctangent inputs to 18 bits, and the correlator's sum goes in
unscaled.
"""

import bisect
import math
import operator
from collections import deque, namedtuple

MASK32 = 0xFFFFFFFF
POSITION_MODULUS = 11808
READ_DELAY = 8846
PILOT_PERIOD = 1476
HEADER_LENGTH = 90
SLOT_LENGTH = 90
PILOTS_PER_BLOCK = 36
NODE_INDEX = 18
QUEUE_DEPTH = 8
MIN_SLOTS = 17
NORMALIZED_LIMIT = 1 << 17

HEADER_REF_RESET = 0x132415C22F3F8F2D910F
START_OF_FRAME = 0x18D2E82
PLS_CODE = 0x719D83C953422DFA

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1)
LAG_WEIGHTS = (49, 51, 52, 54, 56, 58, 60, 62, 64)

DEROTATED_LATENCY = 5
PEAK_LATENCY = 7
SEED_LATENCY = 15
UPDATE_LATENCY = 22
PHASE_EVENT_LATENCY = 22
FRAME_EVENT_LATENCY = PEAK_LATENCY + 1
READ_TAKE_LATENCY = 5
OUTPUT_LATENCY = 10

Output = namedtuple("Output", "edge i q slot_start pilot header index")
FrequencyWrite = namedtuple("FrequencyWrite", "edge kind value")
DroppedWrite = namedtuple("DroppedWrite", "edge kind value reason")
Peak = namedtuple("Peak", "edge position magnitude angle acquiring")
FrameEvent = namedtuple("FrameEvent", "edge position slots kind")
PhaseEvent = namedtuple("PhaseEvent", "edge position phase step")
BlockPhase = namedtuple("BlockPhase", "edge node theta")
Pilot = namedtuple("Pilot", "edge position index z_i z_q")
DroppedEvent = namedtuple("DroppedEvent", "edge queue position value")
LockChange = namedtuple("LockChange", "edge locked")


# sine and cosine table

def _quarter_sine():
    return [int(round(511 * math.sin(math.pi * k / 512))) for k in range(257)]


def _build_tables():
    quarter = _quarter_sine()
    sine = []
    for a in range(1024):
        quadrant, r = a >> 8, a & 255
        if quadrant == 0:
            value = quarter[r]
        elif quadrant == 1:
            value = quarter[256 - r]
        elif quadrant == 2:
            value = -quarter[r]
        else:
            value = -quarter[256 - r]
        sine.append(value)
    cosine = [sine[(a + 256) & 1023] for a in range(1024)]
    return sine, cosine


SINE, COSINE = _build_tables()


def clamp10(value):
    if value > 511:
        return 511
    if value < -512:
        return -512
    return value


def derotate(x, y, phase):
    """Turn (x, y) by minus the top ten bits of a 32-bit phase."""
    a = (phase >> 22) & 1023
    c = COSINE[a]
    s = SINE[a]
    u = x * c + y * s
    v = y * c - x * s
    return clamp10((u + 256) >> 9), clamp10((v + 256) >> 9)


# arctangent

def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def normalize(x, y):
    """Scale (x, y) by the largest power of two that keeps both within 18 bits."""
    if x == 0 and y == 0:
        return x, y
    shift = 0
    while _fits(x << (shift + 1), y << (shift + 1)):
        shift += 1
    if shift:
        return x << shift, y << shift
    while not _fits(x >> shift, y >> shift):
        shift += 1
    return x >> shift, y >> shift


def _fits(x, y):
    return -NORMALIZED_LIMIT <= x < NORMALIZED_LIMIT and -NORMALIZED_LIMIT <= y < NORMALIZED_LIMIT


def cordic_angle(x, y):
    """Angle of (x, y) in 2^-16 turn, signed, by the vectoring CORDIC."""
    if x == 0 and y == 0:
        return 0
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return wrap16(z)


# header and scrambling sequence

def header_bits():
    sof = [(START_OF_FRAME >> (25 - i)) & 1 for i in range(26)]
    pls = [(PLS_CODE >> (63 - i)) & 1 for i in range(64)]
    return sof + pls


def header_reference(bits=None):
    """Reference word: bit k set where header product k is -j."""
    bits = header_bits() if bits is None else bits
    reference = 0
    for k in range(80):
        if bits[k] ^ bits[k + 1] ^ (k & 1):
            reference |= 1 << k
    return reference


_SCRAMBLING = []
SCRAMBLING_LENGTH = 90 * 1023 + 36 * 63


def scrambling_values():
    """R(i) of code 0 for i = 0 up to the longest frame."""
    if not _SCRAMBLING:
        length = SCRAMBLING_LENGTH + 131072
        x = [1] + [0] * 17
        y = [1] * 18
        for i in range(length - 18):
            x.append(x[i + 7] ^ x[i])
            y.append(y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i])
        z = [a ^ b for a, b in zip(x, y)]
        _SCRAMBLING.extend(2 * z[i + 131072] + z[i] for i in range(SCRAMBLING_LENGTH))
    return _SCRAMBLING


# frame geometry

def pilot_blocks(slots):
    return (slots - 1) // 16


def frame_length(slots):
    return HEADER_LENGTH + SLOT_LENGTH * slots + PILOTS_PER_BLOCK * pilot_blocks(slots)


def symbol_kind(k, slots):
    """(slot_start, pilot, header, pilot_index) of symbol k of a frame."""
    if k < HEADER_LENGTH:
        return (k == 0), False, True, None
    q, r = divmod(k - HEADER_LENGTH, PILOT_PERIOD)
    if r >= 1440 and q < pilot_blocks(slots):
        return False, True, False, r - 1440
    return (r % SLOT_LENGTH == 0), False, False, None


def effective_slots(register):
    return max(register & 0x3FF, MIN_SLOTS)


# units

class HeaderCorrelator:
    """Correlator over the raw valid symbols, which no feedback reaches."""

    def __init__(self, terms, reference, threshold):
        self.terms = terms
        self.signs = [-1 if (reference >> k) & 1 else 1 for k in range(terms)]
        self.threshold = threshold

    def correlate(self, symbols):
        """Magnitude and turned correlation (m, A, B) of every symbol."""
        count = len(symbols)
        products_i = []
        products_q = []
        px, py = 0, 0
        for x, y in symbols:
            products_i.append((x * px + y * py) >> 10)
            products_q.append((y * px - x * py) >> 10)
            px, py = x, y

        padding = [0] * (self.terms - 1)
        padded_i = padding + products_i
        padded_q = padding + products_q
        total_i = [0] * count
        total_q = [0] * count
        for k, sign in enumerate(self.signs):
            combine = operator.add if sign > 0 else operator.sub
            total_i = list(map(combine, total_i, padded_i[k:k + count]))
            total_q = list(map(combine, total_q, padded_q[k:k + count]))

        result = []
        for ci, cq in zip(total_i, total_q):
            a, b = cq, -ci
            magnitude = max(abs(a), abs(b)) + (min(abs(a), abs(b)) >> 1)
            result.append((magnitude, a, b))
        return result

    def decision(self, correlation, index):
        """Peak decision on symbol index, made once index + 1 is sampled. A symbol
        before the correlator's length is never a peak, because its window
        still holds a product from before the first symbol."""
        magnitude, a, b = correlation[index]
        before = correlation[index - 1][0] if index else 0
        after = correlation[index + 1][0]
        peak = (index >= self.terms and magnitude >= self.threshold
                and magnitude > before and magnitude >= after)
        return peak, magnitude, a, b


class FrameTiming:
    def __init__(self, terms, slots_register, miss_limit):
        self.terms = terms
        self.slots_register = slots_register
        self.miss_limit = miss_limit
        self.locked = False
        self.start = 0
        self.slots = 0
        self.length = 0
        self.misses = 0

    def acquire(self):
        self.locked = False

    def _begin(self, start):
        self.start = start
        self.slots = effective_slots(self.slots_register)
        self.length = frame_length(self.slots)

    def decide(self, index, peak):
        """Return (kind, start) when a frame starts on this decision."""
        if not self.locked:
            if peak:
                self._begin(index - self.terms)
                self.locked = True
                self.misses = 0
                return "acquired", self.start
            return None
        target = self.start + self.length + self.terms
        if peak and target - 2 <= index <= target + 2:
            self._begin(index - self.terms)
            self.misses = 0
            return "retimed", self.start
        if index == target + 2:
            self.misses += 1
            if self.misses > self.miss_limit:
                self.locked = False
                return "lost", None
            self._begin(self.start + self.length)
            return "flywheel", self.start
        return None

    def classify(self, index):
        """Pilot index of a derotated symbol, or None; and the data start strobe."""
        if not self.locked:
            return None, False
        k = index - self.start
        if k < 0 or k >= self.length:
            return None, False
        if k == HEADER_LENGTH:
            return None, True
        if k < HEADER_LENGTH:
            return None, False
        q, r = divmod(k - HEADER_LENGTH, PILOT_PERIOD)
        if r >= 1440 and q < pilot_blocks(self.slots):
            return (r - 1440, k - HEADER_LENGTH), False
        return None, False


class PilotEstimator:
    def __init__(self, loop_gain, update_blocks):
        self.loop_gain = loop_gain
        self.update_blocks = update_blocks
        self.scrambling = scrambling_values()
        self.sums = [[0, 0] for _ in LAG_WEIGHTS]
        self.blocks = 0
        self.block = None
        self.node = 0
        self.node_phase = 0
        self.waiting = []

    def clear(self):
        self.sums = [[0, 0] for _ in LAG_WEIGHTS]
        self.blocks = 0
        self.block = None

    def pilot(self, index, scrambling_index, position, x, y, phase=0):
        """Take one derotated pilot and the top 16 bits of the NCO phase that
        derotated it; return (z, update angle, block result)."""
        r = self.scrambling[scrambling_index]
        if r == 1:
            x, y = y, -x
        elif r == 2:
            x, y = -x, -y
        elif r == 3:
            x, y = -y, x
        zi = max(-31, min(31, (x + y + 16) >> 5))
        zq = max(-31, min(31, (y - x + 16) >> 5))

        if index == 0:
            self.block = []
        if self.block is None:
            return (zi, zq), None, None
        self.block.append((zi, zq))
        if index == NODE_INDEX:
            self.node = position
            self.node_phase = phase
        if index != PILOTS_PER_BLOCK - 1:
            return (zi, zq), None, None

        block, self.block = self.block, None
        for m in range(1, len(LAG_WEIGHTS) + 1):
            real = 0
            imag = 0
            for k in range(m, PILOTS_PER_BLOCK):
                ai, aq = block[k]
                bi, bq = block[k - m]
                real += ai * bi + aq * bq
                imag += aq * bi - ai * bq
            self.sums[m - 1][0] += real
            self.sums[m - 1][1] += imag
        self.blocks += 1

        beta = None
        if self.blocks >= self.update_blocks:
            if self.update_blocks:
                weighted_i = sum(w * s[0] for w, s in zip(LAG_WEIGHTS, self.sums))
                weighted_q = sum(w * s[1] for w, s in zip(LAG_WEIGHTS, self.sums))
                beta = cordic_angle(*normalize(weighted_i, weighted_q))
            self.sums = [[0, 0] for _ in LAG_WEIGHTS]
            self.blocks = 0

        theta = cordic_angle(*normalize(sum(z[0] for z in block), sum(z[1] for z in block)))
        return (zi, zq), beta, (self.node, theta, self._complete(theta))

    def _complete(self, theta):
        """Smooth the block before this one and push the event of the one before that."""
        waiting = self.waiting
        waiting.append(BlockNode(self.node, theta, (theta + self.node_phase) & 0xFFFF))
        if len(waiting) >= 2:
            before = waiting[-3] if len(waiting) == 3 else None
            waiting[-2].smoothed = smooth(before, waiting[-2], waiting[-1])
        if len(waiting) < 3:
            return None
        first = waiting.pop(0)
        return first.node, first.smoothed, slope(first, waiting[0])

    def flush(self):
        """Events of the blocks left waiting when frame timing leaves lock."""
        events = []
        waiting = self.waiting
        if waiting:
            last = waiting[-1]
            last.smoothed = last.theta
            if len(waiting) == 2:
                events.append((waiting[0].node, waiting[0].smoothed, slope(waiting[0], last)))
            events.append((last.node, last.theta, 0))
        self.waiting = []
        return events


class BlockNode:
    def __init__(self, node, theta, carrier):
        self.node = node
        self.theta = theta & 0xFFFF
        self.carrier = carrier
        self.smoothed = None


def smooth(before, block, after):
    """s_k from psi at three nodes 1,476 symbols apart; theta_k elsewhere."""
    if before is None:
        return block.theta
    if (block.node - before.node) % POSITION_MODULUS != PILOT_PERIOD:
        return block.theta
    if (after.node - block.node) % POSITION_MODULUS != PILOT_PERIOD:
        return block.theta
    bend = wrap16(before.carrier - 2 * block.carrier + after.carrier) >> 2
    return (block.theta + bend) & 0xFFFF


STEP_LIMIT = (1 << 21) - 1


def slope(block, following):
    """Phase step per symbol from one node to the next, in 2^-32 turn, truncated."""
    distance = (following.node - block.node) % POSITION_MODULUS
    difference = wrap16(following.smoothed - block.smoothed)
    # The step port is 22 bits, so a node pair closer than a pilot period
    # (never seen while locked) saturates, as the RTL does.
    if distance == 0:
        step = STEP_LIMIT
    else:
        step = min(abs(difference) * 65536 // distance, STEP_LIMIT)
    return step if difference >= 0 else -step


class ReadSide:
    def __init__(self):
        self.frames = deque()
        self.phases = deque()
        self.phi = 0
        self.step = 0
        self.slots = 0
        self.length = 0
        self.k = 0

    @staticmethod
    def push(queue, edge, entry):
        if len(queue) >= QUEUE_DEPTH:
            return False
        queue.append((edge, entry))
        return True

    def take(self, edge, index, x, y):
        position = index % POSITION_MODULUS

        frames = self.frames
        if frames and frames[0][0] < edge and frames[0][1][0] == position:
            _, (_, slots) = frames.popleft()
            self.slots = slots
            self.length = frame_length(slots)
            self.k = 0
        if self.k < self.length:
            slot_start, pilot, header, _ = symbol_kind(self.k, self.slots)
            self.k += 1
        else:
            slot_start = pilot = header = False

        phases = self.phases
        if phases and phases[0][0] < edge and phases[0][1][0] == position:
            _, (_, phase, step) = phases.popleft()
            self.phi = phase << 16
            self.step = step
        else:
            self.phi = (self.phi + self.step) & MASK32

        out_i, out_q = derotate(x, y, self.phi)
        return out_i, out_q, int(slot_start), int(pilot), int(header)


class Result:
    def __init__(self, settings=None):
        self.settings = settings or {}
        self.outputs = []
        self.f_writes = []
        self.f_dropped = []
        self.peaks = []
        self.frame_events = []
        self.phase_events = []
        self.block_phases = []
        self.pilots = []
        self.dropped_events = []
        self.lock = []
        self.sample_edges = []
        self.nco_phase = []
        self.derotated = []
        self.derotated_phase = []
        self.edges = 0

    def registers(self, edge):
        """NCO_FREQ, STATUS, BLOCK_PHASE and the written registers as they stand
        after edge."""
        frequency = 0
        for write in self.f_writes:
            if write.edge > edge:
                break
            frequency = write.value
        locked = 0
        for change in self.lock:
            if change.edge > edge:
                break
            locked = int(change.locked)
        starts = sum(1 for event in self.frame_events if event.edge <= edge)
        running = int(bool(self.outputs) and self.outputs[0].edge <= edge)
        block_phase = 0
        for event in self.phase_events:
            if event.edge > edge:
                break
            block_phase = event.phase
        status = locked | (running << 1) | ((starts & 0xFFFF) << 16)
        values = {"NCO_FREQ": frequency, "STATUS": status, "BLOCK_PHASE": block_phase}
        for name, history in self.settings.items():
            values[REGISTER_NAMES[name]] = setting_at(history, edge)
        return values


REGISTER_MASKS = {
    "frame_slots": 0x3FF,
    "peak_threshold": 0x3FFFF,
    "loop_gain": 0xFFFF,
    "update_blocks": 0xF,
    "miss_limit": 0xF,
}
REGISTER_NAMES = {
    "frame_slots": "FRAME_SLOTS",
    "peak_threshold": "PEAK_THRESHOLD",
    "loop_gain": "LOOP_GAIN",
    "update_blocks": "UPDATE_BLOCKS",
    "miss_limit": "MISS_LIMIT",
}


def setting_at(history, edge):
    """Value of a register on an edge, from its (edge, value) writes in order."""
    return history[bisect.bisect_right(history, (edge, MASK32)) - 1][1]


class CarrierRecoveryModel:
    def __init__(self, frame_slots=360, peak_threshold=2048, loop_gain=3277,
                 update_blocks=4, miss_limit=3, header_ref=HEADER_REF_RESET,
                 correlator_terms=40, nco_freq_writes=(), register_writes=()):
        if not 40 <= correlator_terms <= 80:
            raise ValueError("correlator_terms must be 40 to 80")
        self.correlator_terms = correlator_terms
        self.frame_slots = frame_slots & 0x3FF
        self.peak_threshold = peak_threshold & 0x3FFFF
        self.loop_gain = loop_gain & 0xFFFF
        self.update_blocks = update_blocks & 0xF
        self.miss_limit = miss_limit & 0xF
        self.header_ref = header_ref & ((1 << correlator_terms) - 1)
        writes = {}
        for edge, value in nco_freq_writes:
            if edge in writes:
                raise ValueError("two NCO_FREQ writes on edge %d" % edge)
            writes[int(edge)] = value & MASK32
        self.nco_freq_writes = writes
        self.settings = {name: [(-1, getattr(self, name))] for name in REGISTER_MASKS}
        for edge, name, value in sorted(register_writes, key=lambda write: write[0]):
            if name not in REGISTER_MASKS:
                raise ValueError("no register %r in the model's schedule" % name)
            if edge <= self.settings[name][-1][0]:
                raise ValueError("two %s writes on edge %d" % (name, edge))
            self.settings[name].append((int(edge), value & REGISTER_MASKS[name]))

    def run(self, stimulus):
        result = Result(self.settings)
        terms = self.correlator_terms
        correlator = HeaderCorrelator(terms, self.header_ref, self.peak_threshold)
        timing = FrameTiming(terms, self.frame_slots, self.miss_limit)
        estimator = PilotEstimator(self.loop_gain, self.update_blocks)
        read = ReadSide()
        register_writes = self.nco_freq_writes
        settings = self.settings
        setting_edges = {}
        for name, history in settings.items():
            for write_edge, value in history[1:]:
                setting_edges.setdefault(write_edge, []).append((name, value))
        last_write = max(list(register_writes) + list(setting_edges) + [-1])

        phase = 0
        frequency = 0
        count = 0
        block_ready = 0

        decisions = deque()
        derotated_queue = deque()
        reads = deque()
        seeds = deque()
        updates = deque()
        frame_pushes = deque()
        phase_pushes = deque()
        pending = (decisions, derotated_queue, reads, seeds, updates, frame_pushes, phase_pushes)

        sample_edges = result.sample_edges
        nco_phase = result.nco_phase
        derotated = result.derotated
        derotated_phase = result.derotated_phase
        outputs = result.outputs

        stimulus = list(stimulus)
        length = len(stimulus)
        correlation = correlator.correlate([(x, y) for valid, x, y in stimulus if valid])
        edge = 0
        while edge < length or edge <= last_write or any(pending):
            # register writes other than NCO_FREQ
            for name, value in setting_edges.get(edge, ()):
                if name == "frame_slots":
                    timing.slots_register = value
                elif name == "peak_threshold":
                    correlator.threshold = value
                elif name == "miss_limit":
                    timing.miss_limit = value
                elif name == "update_blocks":
                    estimator.update_blocks = value

            # frequency writers
            register = register_writes.get(edge)
            seed = seeds.popleft()[1] if seeds and seeds[0][0] == edge else None
            update = updates.popleft()[1] if updates and updates[0][0] == edge else None
            if register is not None:
                frequency = register
                result.f_writes.append(FrequencyWrite(edge, "register", frequency))
                for kind, item in (("seed", seed), ("update", update)):
                    if item is not None:
                        result.f_dropped.append(DroppedWrite(edge, kind, item, "register"))
                for land, value in seeds:
                    result.f_dropped.append(DroppedWrite(land, "seed", value, "register"))
                for land, value in updates:
                    result.f_dropped.append(DroppedWrite(land, "update", value, "register"))
                seeds.clear()
                updates.clear()
                estimator.clear()
                if timing.locked:
                    result.lock.append(LockChange(edge, False))
                    flush_edge = max(edge + 1, block_ready)
                    phase_pushes.extend((flush_edge,) + event for event in estimator.flush())
                timing.acquire()
            elif seed is not None:
                frequency = seed
                result.f_writes.append(FrequencyWrite(edge, "seed", frequency))
                if update is not None:
                    result.f_dropped.append(DroppedWrite(edge, "update", update, "seed"))
                for land, value in updates:
                    result.f_dropped.append(DroppedWrite(land, "update", value, "seed"))
                updates.clear()
                estimator.clear()
            elif update is not None:
                frequency = (frequency + update) & MASK32
                result.f_writes.append(FrequencyWrite(edge, "update", frequency))

            # input port, derotator and correlator
            if edge < length:
                valid, x, y = stimulus[edge]
            else:
                valid = 0
            if valid:
                if not (-512 <= x <= 511 and -512 <= y <= 511):
                    raise ValueError("sample out of range on edge %d" % edge)
                sample_edges.append(edge)
                nco_phase.append(phase)
                rotated = derotate(x, y, phase)
                derotated.append(rotated)
                derotated_phase.append(phase >> 16)
                derotated_queue.append((edge + DEROTATED_LATENCY, count, rotated, phase >> 16))
                phase = (phase + frequency) & MASK32
                if count:
                    decisions.append((edge + PEAK_LATENCY, count - 1))
                if count >= READ_DELAY:
                    reads.append((edge + READ_TAKE_LATENCY, count - READ_DELAY))
                count += 1

            # peak decisions and frame timing
            while decisions and decisions[0][0] == edge:
                _, index = decisions.popleft()
                if register is not None:
                    continue
                peak, magnitude, a, b = correlator.decision(correlation, index)
                acquiring = not timing.locked
                if peak:
                    angle = cordic_angle(a, b)
                    result.peaks.append(Peak(edge, index % POSITION_MODULUS, magnitude, angle, acquiring))
                started = timing.decide(index, peak)
                if started is None:
                    continue
                kind, start = started
                if kind == "lost":
                    result.lock.append(LockChange(edge, False))
                    flush_edge = max(edge + 1, block_ready)
                    phase_pushes.extend((flush_edge,) + event for event in estimator.flush())
                    continue
                if kind == "acquired":
                    result.lock.append(LockChange(edge, True))
                    seeds.append((edge + SEED_LATENCY - PEAK_LATENCY, ((angle & 0xFFFF) << 16)))
                frame_pushes.append((edge + 1, start % POSITION_MODULUS, timing.slots, kind))

            # frame geometry and estimator on the derotated stream
            while derotated_queue and derotated_queue[0][0] == edge:
                _, index, (x, y), node_phase = derotated_queue.popleft()
                pilot, _ = timing.classify(index)
                if pilot is None:
                    continue
                pilot_index, scrambling_index = pilot
                sampled = edge - DEROTATED_LATENCY
                position = index % POSITION_MODULUS
                z, beta, block = estimator.pilot(pilot_index, scrambling_index, position, x, y, node_phase)
                result.pilots.append(Pilot(sampled, position, pilot_index, z[0], z[1]))
                if beta is not None:
                    land = sampled + UPDATE_LATENCY
                    updates.append((land, (beta * setting_at(settings["loop_gain"], land - 1)) & MASK32))
                if block is not None:
                    node, theta, event = block
                    block_ready = sampled + PHASE_EVENT_LATENCY
                    result.block_phases.append(BlockPhase(block_ready, node, theta))
                    if event is not None:
                        phase_pushes.append((block_ready,) + event)

            # event queues
            while frame_pushes and frame_pushes[0][0] == edge:
                _, start, slots, kind = frame_pushes.popleft()
                result.frame_events.append(FrameEvent(edge, start, slots, kind))
                if not read.push(read.frames, edge, (start, slots)):
                    result.dropped_events.append(DroppedEvent(edge, "frame", start, slots))
            while phase_pushes and phase_pushes[0][0] == edge:
                _, node, smoothed, step = phase_pushes.popleft()
                result.phase_events.append(PhaseEvent(edge, node, smoothed, step))
                if not read.push(read.phases, edge, (node, smoothed, step)):
                    result.dropped_events.append(DroppedEvent(edge, "phase", node, smoothed))

            # read side and output derotator
            while reads and reads[0][0] == edge:
                _, index = reads.popleft()
                x, y = derotated[index]
                out = read.take(edge, index, x, y)
                outputs.append(Output(edge + OUTPUT_LATENCY - READ_TAKE_LATENCY, *out, index))

            edge += 1

        result.edges = edge + OUTPUT_LATENCY
        return result
