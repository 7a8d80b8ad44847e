#!/usr/bin/env python3
"""Stop points of the release 1.3 compare, from the reference model under both window rules."""

import argparse
import inspect
import multiprocessing
import os
import shutil
import sys

COMMAND = "python3 tests/compare/metal_stop_points.py"

# control operations, as the benches decode them
OP_IDLE = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_MARK = 0x04
OP_WAIT = 0x05
OP_START = 0x06
OP_UPDATE_CHECK = 0x07
MARK_POINT = 10

# register map
STATUS = 0x01
NCO_FREQ = 0x02
MISS_LIMIT = 0x07
HEADER_REF0 = 0x10
HEADER_REF1 = 0x11
SETTINGS = {
    0x03: "frame_slots",
    0x04: "peak_threshold",
    0x05: "loop_gain",
    0x06: "update_blocks",
    0x07: "miss_limit",
}

# The case generator lets a register write act 10 edges after the edge it is
# issued before, and the expected files are made with that landing.
MODEL_LANDING = 10

# The edges on which the core performs an access, counted from the edge it is
# issued before. At 7.142 ns the request is raised on the next falling reg_clk
# edge, 0 to 25 ns on, and crosses in 37.5 ns plus two to three clk cycles. A
# write acts from the edge after, and a read returns the state after the edge
# before, so an access may act from FIRST - 1 to LAST + 1. The compare bench
# fails an access performed outside the range.
PERFORM_FIRST = 7
PERFORM_LAST = 11

# Streams whose points carry a write of MISS_LIMIT with the point's value, as the
# top-level testbench issues it after its register port resets there.
POINT_WRITES = {"acquire_port_reset": MISS_LIMIT}


def fail(message):
    print("metal_stop_points: " + message, file=sys.stderr)
    sys.exit(1)


# case files

def read_words(path):
    """The words of a hex file read as $readmemh reads it: the count first."""
    if not os.path.isfile(path):
        raise ValueError("missing %s" % path)
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//", 1)[0].strip()
            if line:
                words.extend(int(token, 16) for token in line.split())
    if not words or words[0] != len(words) - 1:
        raise ValueError("%s holds %d words after a count of %s" % (path, len(words) - 1, words[:1]))
    return words[1:]


def signed10(value):
    value &= 0x3FF
    return value - 0x400 if value & 0x200 else value


class Operation:
    def __init__(self, word):
        self.word = word
        self.index = word >> 112
        self.code = (word >> 104) & 0xFF
        self.address = (word >> 96) & 0xFF
        self.a = (word >> 64) & 0xFFFFFFFF
        self.b = (word >> 32) & 0xFFFFFFFF
        self.c = word & 0xFFFFFFFF

    def stimulus(self):
        """The operation as it acts on the stream, without the values a read expects."""
        if self.code == OP_READ:
            return (self.index, self.code, self.address)
        return (self.index, self.code, self.address, self.a, self.b, self.c)


class Access:
    def __init__(self, edge, write, address, value, operation=None):
        self.edge = edge
        self.write = write
        self.address = address
        self.value = value
        self.operation = operation

    def describe(self):
        kind = "write" if self.write else "read"
        return "%s of 0x%02x issued before edge %d" % (kind, self.address, self.edge)


class Stream:
    """A case stream played the way the benches play it: symbols and idle cycles
    from the start operation on, one per clk edge, with each access issued
    before the edge of the next cycle."""

    def __init__(self, name, folder):
        self.name = name
        base = os.path.join(folder, name)
        self.symbol_words = read_words(base + "_symbols.hex")
        self.control = [Operation(word) for word in read_words(base + "_control.hex")]
        self.expected = read_words(base + "_expected.hex")
        self.settings = {}
        self.cycles = []
        self.accesses = []
        started = False
        played = 0
        entry = 0
        while True:
            if entry < len(self.control) and self.control[entry].index <= played:
                operation = self.control[entry]
                entry += 1
                code = operation.code
                if code == OP_START:
                    started = True
                elif code == OP_IDLE:
                    if not started:
                        raise ValueError("%s: idle cycles before the start" % name)
                    self.cycles.extend([(0, 0, 0)] * operation.a)
                elif code == OP_WAIT:
                    if started:
                        raise ValueError("%s: a wait for the register port after the start" % name)
                elif code in (OP_WRITE, OP_READ):
                    if started:
                        self.accesses.append(Access(len(self.cycles), code == OP_WRITE, operation.address, operation.a,
                                                    operation))
                    elif code == OP_WRITE:
                        self.settings[operation.address] = operation.a
                elif code == OP_MARK:
                    if operation.address == MARK_POINT and name in POINT_WRITES:
                        self.accesses.append(Access(len(self.cycles), True, POINT_WRITES[name], operation.b))
                elif code != OP_UPDATE_CHECK:
                    raise ValueError("%s: unknown control operation %d" % (name, code))
            elif played < len(self.symbol_words):
                word = self.symbol_words[played]
                self.cycles.append((1, signed10(word >> 10), signed10(word)))
                played += 1
            else:
                break
        if not started:
            raise ValueError("%s: no start operation" % name)

    def model_arguments(self, crm):
        arguments = {}
        for address, value in self.settings.items():
            if address in SETTINGS:
                arguments[SETTINGS[address]] = value
            elif address not in (HEADER_REF0, HEADER_REF1):
                raise ValueError("%s: setting of 0x%02x, which the model does not take" % (self.name, address))
        if HEADER_REF0 in self.settings or HEADER_REF1 in self.settings:
            reference = crm.HEADER_REF_RESET
            low = self.settings.get(HEADER_REF0, reference & crm.MASK32)
            high = self.settings.get(HEADER_REF1, (reference >> 32) & crm.MASK32)
            arguments["header_ref"] = high << 32 | low
        frequency = []
        registers = []
        for access in self.accesses:
            if not access.write:
                continue
            land = access.edge + MODEL_LANDING
            if access.address == NCO_FREQ:
                frequency.append((land, access.value))
            elif access.address in SETTINGS:
                registers.append((land, SETTINGS[access.address], access.value))
            else:
                raise ValueError("%s: write of 0x%02x in traffic, which the model does not take" % (self.name, access.address))
        arguments["nco_freq_writes"] = frequency
        arguments["register_writes"] = registers
        return arguments


def output_word(output):
    flags = output.header << 2 | output.pilot << 1 | output.slot_start
    return flags << 20 | (output.i & 0x3FF) << 10 | (output.q & 0x3FF)


# model runs

def load_model(root):
    sys.path.insert(0, os.path.abspath(root))
    from model import carrier_recovery_model as crm
    if "window_rule" not in inspect.signature(crm.CarrierRecoveryModel).parameters:
        raise ValueError("the model in %s has no window_rule" % root)

    class RecordingTiming(crm.FrameTiming):
        """Frame timing that notes every peak it sees in a header window."""
        latest = None

        def __init__(self, *arguments, **options):
            super().__init__(*arguments, **options)
            self.window_peaks = []
            RecordingTiming.latest = self

        def decide(self, index, peak, magnitude=0):
            if peak and self.state in ("confirm", "locked"):
                target = self.start + self.length + self.terms
                if target - 2 <= index <= target + 2:
                    self.window_peaks.append((target, index))
            return super().decide(index, peak, magnitude)

    # The model builds its frame timing by this name on every run.
    crm.FrameTiming = RecordingTiming
    return crm, RecordingTiming


MODEL = {}


def run_rule(stream, rule):
    crm, recording = MODEL["crm"], MODEL["timing"]
    arguments = stream.model_arguments(crm)
    result = crm.CarrierRecoveryModel(window_rule=rule, **arguments).run(stream.cycles)
    timing = recording.latest
    if timing is None or not hasattr(timing, "state"):
        raise ValueError("the model's frame timing was not recorded")
    recording.latest = None
    return result, timing.window_peaks


def first_difference(first, second, same):
    """Index of the first pair that differs, or None."""
    for k in range(max(len(first), len(second))):
        if k >= len(first) or k >= len(second) or not same(first[k], second[k]):
            return k
    return None


def stop_point(name, folder, release):
    """The stop point of one stream, and for a stream of release 1.1 that the
    case set of release 1.3 does not hold as it is, its expected outputs and
    reads under the largest-peak rule."""
    crm = MODEL["crm"]
    stream = Stream(name, folder)
    old_result, old_peaks = run_rule(stream, "first")
    new_result, new_peaks = run_rule(stream, "largest")

    # the expected file must come from the model as the stream is read here
    result, rule = (old_result, "first") if release else (new_result, "largest")
    words = [output_word(o) for o in result.outputs]
    if words != stream.expected:
        k = first_difference(words, stream.expected, lambda x, y: x == y)
        raise ValueError("%s: the model under the %s-peak rule differs from %s at output %d"
                         % (name, rule, os.path.join(folder, name + "_expected.hex"), k))
    files = release_files(stream, new_result) if release else None

    # windows that held a peak under either rule: first peak decision and close
    sampled = new_result.sample_edges

    def decided(index):
        return sampled[index + 1] + crm.PEAK_LATENCY if index + 1 < len(sampled) else None

    windows = {}
    for target, index in old_peaks + new_peaks:
        edge = decided(index)
        close = decided(target + 2)
        if edge is None:
            continue
        held = windows.get(target)
        windows[target] = (min(edge, held[0]) if held else edge, close)
    windows = sorted(windows.values())

    def explained(old_edge, new_edge, offset):
        """An acquisition or retiming that 1.2 makes on a window's first peak
        and 1.3 on its close."""
        return any(old_edge == first + offset and close is not None and new_edge == close + offset
                   for first, close in windows)

    candidates = []

    old_events, new_events = old_result.frame_events, new_result.frame_events
    k = first_difference(old_events, new_events,
                         lambda x, y: x[1:] == y[1:] and (x.edge == y.edge or explained(x.edge, y.edge, 1)))
    if k is not None:
        # the frame starts on the decision before the push
        edges = [e[k].edge - 1 for e in (old_events, new_events) if k < len(e)]
        candidates.append((min(edges), "frame_event", "frame event %d: %s in 1.2, %s in 1.3"
                           % (k, describe_event(old_events, k), describe_event(new_events, k))))

    old_lock, new_lock = old_result.lock, new_result.lock
    k = first_difference(old_lock, new_lock,
                         lambda x, y: x.locked == y.locked and (x.edge == y.edge or (x.locked and explained(x.edge, y.edge, 0))))
    if k is not None:
        edges = [e[k].edge for e in (old_lock, new_lock) if k < len(e)]
        candidates.append((min(edges), "lock", "lock change %d: %s in 1.2, %s in 1.3"
                           % (k, describe_lock(old_lock, k), describe_lock(new_lock, k))))

    old_writes, new_writes = old_result.f_writes, new_result.f_writes
    k = first_difference(old_writes, new_writes, lambda x, y: x == y)
    if k is not None:
        edges = [e[k].edge for e in (old_writes, new_writes) if k < len(e)]
        kinds = sorted({e[k].kind for e in (old_writes, new_writes) if k < len(e)})
        candidates.append((min(edges), "seed" if "seed" in kinds else kinds[0],
                           "NCO_FREQ write %d: %s in 1.2, %s in 1.3"
                           % (k, describe_write(old_writes, k), describe_write(new_writes, k))))

    for access in stream.accesses:
        if access.write or access.address == STATUS:
            low = access.edge + PERFORM_FIRST - 1
            high = access.edge + PERFORM_LAST + 1
            for first, close in windows:
                end = close + 1 if close is not None else None
                if high >= first and (end is None or low <= end):
                    reason = "register_write" if access.write else "status_read"
                    candidates.append((low, reason, "%s may act on edges %d to %d, in the window from the peak decided on edge %d to its close on %s"
                                       % (access.describe(), low, high, first, close if close is not None else "no edge")))
                    break

    first_output = new_result.outputs[0].edge if new_result.outputs else -1
    if not candidates:
        stop = None
        reason, detail = "none", "the rules agree on every frame event, seed and lock change"
    else:
        stop, reason, detail = min(candidates)

    # the outputs of the two rules must agree up to the stop point
    k = first_difference(old_result.outputs, new_result.outputs, lambda x, y: x == y)
    if k is not None:
        edge = min(r.outputs[k].edge for r in (old_result, new_result) if k < len(r.outputs))
        if stop is None or edge < stop:
            raise ValueError("%s: the rules give different outputs from edge %d, before any stop point" % (name, edge))
    k = first_difference(old_result.phase_events, new_result.phase_events, lambda x, y: x == y)
    if k is not None:
        edge = min(r.phase_events[k].edge for r in (old_result, new_result) if k < len(r.phase_events))
        if stop is None or edge < stop:
            raise ValueError("%s: the rules give different phase events from edge %d, before any stop point" % (name, edge))

    return stop, reason, detail, first_output, len(stream.cycles), len(windows), files


# registers a read returns, as the model names them
READ_NAMES = {
    0x01: "STATUS",
    0x02: "NCO_FREQ",
    0x03: "FRAME_SLOTS",
    0x04: "PEAK_THRESHOLD",
    0x05: "LOOP_GAIN",
    0x06: "UPDATE_BLOCKS",
    0x07: "MISS_LIMIT",
    0x08: "BLOCK_PHASE",
}


def release_files(stream, result):
    """Control and expected words of a stream of release 1.1 under the
    largest-peak rule. A read expects the values the model gives on the edges
    the core may perform it on, at most three."""
    control = []
    reads = {id(a.operation): a for a in stream.accesses if not a.write and a.operation is not None}
    for operation in stream.control:
        access = reads.get(id(operation))
        if access is None or access.address not in READ_NAMES:
            control.append(operation.word)
            continue
        key = READ_NAMES[access.address]
        values = sorted({result.registers(edge - 1)[key]
                         for edge in range(access.edge + PERFORM_FIRST, access.edge + PERFORM_LAST + 1)})
        if len(values) > 3:
            raise ValueError("%s: %s may return %d values" % (stream.name, access.describe(), len(values)))
        a, b, c = (values * 3)[:3]
        control.append(operation.word >> 96 << 96 | a << 64 | b << 32 | c)
    return control, [output_word(o) for o in result.outputs]


def describe_event(events, k):
    if k >= len(events):
        return "none"
    event = events[k]
    return "%s at position %d (%d slots) pushed on edge %d" % (event.kind, event.position, event.slots, event.edge)


def describe_lock(changes, k):
    if k >= len(changes):
        return "none"
    return "%s on edge %d" % ("lock" if changes[k].locked else "unlock", changes[k].edge)


def describe_write(writes, k):
    if k >= len(writes):
        return "none"
    return "%s 0x%08x on edge %d" % (writes[k].kind, writes[k].value, writes[k].edge)


def worker_start(root):
    if "crm" not in MODEL:
        MODEL["crm"], MODEL["timing"] = load_model(root)


def worker(job):
    name, folder, release = job
    try:
        return job, stop_point(name, folder, release), None
    except ValueError as error:
        return job, None, str(error)


def stream_names(folder):
    return sorted(f[:-len("_control.hex")] for f in os.listdir(folder) if f.endswith("_control.hex"))


def same_stimulus(name, first, second):
    """True when a stream has the same symbols and register traffic in both folders."""
    try:
        symbols = [read_words(os.path.join(folder, name + "_symbols.hex")) for folder in (first, second)]
        control = [[Operation(w).stimulus() for w in read_words(os.path.join(folder, name + "_control.hex"))]
                   for folder in (first, second)]
    except ValueError:
        return False
    return symbols[0] == symbols[1] and control[0] == control[1]


def write_hex(path, words, width, source):
    with open(path, "w") as handle:
        handle.write("// Generated by %s from %s and the reference model; do not edit.\n" % (COMMAND, source))
        handle.write("%0*x\n" % (width, len(words)))
        for word in words:
            handle.write("%0*x\n" % (width, word))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True, help="release 1.3's case files")
    parser.add_argument("--release-cases", required=True, help="release 1.1's case files")
    parser.add_argument("--release-out", required=True,
                        help="folder for the streams of release 1.1 that release 1.3's cases do not hold as they are")
    parser.add_argument("--model", required=True, help="folder that holds release 1.3's model package")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="*", help="streams to play (default: every stream of both case sets)")
    arguments = parser.parse_args()

    names = arguments.names or stream_names(arguments.cases)
    if not names:
        fail("no case streams in %s" % arguments.cases)
    release = [n for n in stream_names(arguments.release_cases) if not arguments.names or n in arguments.names]

    # A stream of release 1.1 that release 1.3's cases hold unchanged, reads
    # apart, is played from them. Any other is played as release 1.1 had it.
    held = {n for n in release if n in names and same_stimulus(n, arguments.cases, arguments.release_cases)}
    jobs = [(n, arguments.cases, False) for n in names]
    jobs += [(n, arguments.release_cases, True) for n in release if n not in held]
    jobs.sort(key=lambda job: (job[0], job[2]))

    try:
        worker_start(arguments.model)
    except (ImportError, ValueError) as error:
        fail(str(error))
    with multiprocessing.Pool(max(1, min(arguments.jobs, 4)), worker_start, (arguments.model,)) as pool:
        outcomes = pool.map(worker, jobs)

    errors = [error for _, _, error in outcomes if error]
    for error in errors:
        print("metal_stop_points: " + error, file=sys.stderr)
    if errors:
        sys.exit(1)

    os.makedirs(arguments.release_out, exist_ok=True)
    for stale in os.listdir(arguments.release_out):
        if stale.endswith(".hex"):
            os.remove(os.path.join(arguments.release_out, stale))
    lines = ["// Generated by %s from the reference model and the case files it names; do not edit."
             % COMMAND, "perform %d %d" % (PERFORM_FIRST, PERFORM_LAST)]
    for (name, folder, from_release), outcome, _ in outcomes:
        stop, reason, detail, first_output, cycles, windows, files = outcome
        if from_release:
            source = os.path.join(arguments.release_cases, name)
            folder = arguments.release_out
            base = os.path.join(folder, name)
            shutil.copyfile(source + "_symbols.hex", base + "_symbols.hex")
            control, expected = files
            write_hex(base + "_control.hex", control, 34, source + "_control.hex")
            write_hex(base + "_expected.hex", expected, 6, source + "_symbols.hex")
            origin = "1.1 stream, changed in 1.3's cases" if name in names else "1.1 stream, not in 1.3's cases"
        else:
            origin = "1.1 stream" if name in held else "1.3 stream"
        lines.append("%s %s %d %d %s %s" % (name, folder, -1 if stop is None else stop, first_output, reason, detail))
        print("%-24s %-36s %6d cycles, %3d windows with a peak, stop %s: %s"
              % (name, origin, cycles, windows, "none" if stop is None else "edge %d (%s)" % (stop, reason), detail))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
