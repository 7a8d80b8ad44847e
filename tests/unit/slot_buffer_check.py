#!/usr/bin/env python3
"""Compare slot_buffer with the read stream of the model over streams with gaps."""
import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model.carrier_recovery_model import (CarrierRecoveryModel, DEROTATED_LATENCY,  # noqa: E402
                                          OUTPUT_LATENCY, POSITION_MODULUS, READ_TAKE_LATENCY)
from model.transmitter import Transmitter, idle_periods, random_gaps  # noqa: E402

BUILD = os.path.join(ROOT, "build", "unit", "slot_buffer")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")


def stimulus(name):
    """Cycles of (valid, i, q) for one named case, and the edge where the first pass is cut."""
    if name == "gaps":
        # random gaps and bursts with idle stretches, through every bank twice
        signal = Transmitter(slots=40, offset=3e-4, esn0_db=12, seed=5).stream(frames=7, lead_in=300, tail=400)
        half = len(signal.samples) // 2
        cycles = random_gaps(signal.samples[:half], 0.3, seed=7)
        cycles += idle_periods(signal.samples[half:], 97, 23, seed=8)
        return cycles, 20000
    if name == "full":
        signal = Transmitter(slots=40, offset=-2e-4, seed=9).stream(frames=4, lead_in=0, tail=0)
        return [(1, i, q) for i, q in signal.samples], 9000
    raise ValueError(name)


def expected_reads(cycles):
    """Read edge, position and symbol of every read, from the model's outputs."""
    result = CarrierRecoveryModel(frame_slots=40).run(cycles)
    reads = []
    for out in result.outputs:
        x, y = result.derotated[out.index]
        reads.append((out.edge - OUTPUT_LATENCY + READ_TAKE_LATENCY, out.index % POSITION_MODULUS, x, y))
    return result, reads


def write_cycles(path, cycles, result):
    """One line per edge: read_advance, derotated valid, I and Q registered on that edge."""
    edges = len(cycles) + DEROTATED_LATENCY
    derotated = {}
    for index, edge in enumerate(result.sample_edges):
        derotated[edge + DEROTATED_LATENCY] = result.derotated[index]
    with open(path, "w") as handle:
        for edge in range(edges):
            advance = cycles[edge][0] if edge < len(cycles) else 0
            valid = 1 if edge in derotated else 0
            x, y = derotated.get(edge, (0, 0))
            word = (advance << 21) | (valid << 20) | ((x & 0x3FF) << 10) | (y & 0x3FF)
            handle.write("%06x\n" % word)
    return edges


def build():
    """Lint the unit with every warning, then build the testbench."""
    design = [os.path.join(ROOT, "rtl", name) for name in ("slot_buffer.sv", "sram_bank.sv")]
    kit = [os.path.join(SRAM, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
           os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    # the kit's memory model is not ours to lint
    waiver = os.path.join(BUILD, "kit.vlt")
    with open(waiver, "w") as handle:
        handle.write('`verilator_config\nlint_off -file "%s/*"\n' % SRAM)
    subprocess.run(["verilator", "--lint-only", "-Wall", "-DFUNCTIONAL", "--top-module", "slot_buffer", waiver]
                   + design + kit,
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint",
                    "-DFUNCTIONAL", "--top-module", "slot_buffer_tb",
                    "-Mdir", os.path.join(BUILD, "obj")]
                   + design + kit + [os.path.join(ROOT, "tests", "unit", "slot_buffer_tb.sv")],
                   check=True, stdout=subprocess.DEVNULL)


def run_case(name, corrupt):
    cycles, cut = stimulus(name)
    result, reads = expected_reads(cycles)
    if corrupt:
        edge, position, x, y = reads[len(reads) // 2]
        reads[len(reads) // 2] = (edge, position, x ^ 1, y)
    path = os.path.join(BUILD, name + ".hex")
    edges = write_cycles(path, cycles, result)
    run = subprocess.run([os.path.join(BUILD, "obj", "Vslot_buffer_tb"), "+cycles=" + path,
                          "+count=%d" % edges, "+cut=%d" % cut],
                         capture_output=True, text=True, timeout=600)
    seen = {0: [], 1: []}
    primed = {}
    failures = []
    passed = False
    for line in run.stdout.splitlines():
        fields = line.split()
        if line.startswith("READ"):
            seen[int(fields[1])].append(tuple(int(v) for v in fields[2:]))
        elif line.startswith("PRIMED"):
            primed[int(fields[1])] = int(fields[2])
        elif "BENCH FAIL" in line:
            failures.append(line)
        elif line.strip() == "BENCH PASS":
            passed = True
    if run.returncode != 0:
        failures.append("simulation exit code %d" % run.returncode)

    for index, wanted in ((0, [r for r in reads if r[0] < cut]), (1, reads)):
        if seen[index] != wanted:
            mismatch = next((k for k, (a, b) in enumerate(zip(seen[index], wanted)) if a != b),
                            min(len(seen[index]), len(wanted)))
            failures.append("pass %d: %d reads, expected %d, first difference at read %d: %s against %s" % (
                index, len(seen[index]), len(wanted), mismatch,
                seen[index][mismatch] if mismatch < len(seen[index]) else None,
                wanted[mismatch] if mismatch < len(wanted) else None))

    # the running flag for STATUS rises with the first out_valid
    running_edge = result.outputs[0].edge if result.outputs else None
    if primed.get(1) != running_edge:
        failures.append("running from edge %s, expected %s" % (primed.get(1), running_edge))

    banks = sorted({(p // 1476) % 8 for _, p, _, _ in reads})
    latencies = sorted({edge - result.sample_edges[position_index] for (edge, _, _, _), position_index in
                        zip(reads, (r.index + 8846 for r in result.outputs))})
    print("%s: %d edges, %d reads in the full pass, banks read %s, read edge minus sampling edge of "
          "symbol n + 8846: %s, %s" % (name, edges, len(seen[1]), banks, latencies,
                                       "PASS" if not failures and passed else "FAIL"))
    for line in failures[:10]:
        print("  " + line)
    return not failures and passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to see the comparison fail")
    parser.add_argument("cases", nargs="*", default=["gaps", "full"])
    args = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)
    build()
    ok = all([run_case(name, args.corrupt) for name in args.cases])
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
