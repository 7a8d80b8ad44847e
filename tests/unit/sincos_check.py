#!/usr/bin/env python3
"""Check sincos_table at every phase against the model's tables and the rounded sine and cosine.

Also checks that rtl/sincos_table.sv is what scripts/make_sincos_table.py writes.
"""
import math
import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "sincos")
sys.path.insert(0, ROOT)

from model.carrier_recovery_model import COSINE, SINE  # noqa: E402


def generated_matches(rtl):
    # Regenerate into a scratch copy of the tree layout and compare the text.
    with tempfile.TemporaryDirectory() as scratch:
        os.makedirs(os.path.join(scratch, "scripts"))
        os.makedirs(os.path.join(scratch, "rtl"))
        script = os.path.join(scratch, "scripts", "make_sincos_table.py")
        with open(os.path.join(ROOT, "scripts", "make_sincos_table.py")) as source:
            text = source.read()
        with open(script, "w") as copy:
            copy.write(text)
        subprocess.run([sys.executable, script], check=True)
        with open(os.path.join(scratch, "rtl", "sincos_table.sv")) as fresh:
            expected = fresh.read()
    with open(rtl) as committed:
        return committed.read() == expected


def main():
    rtl = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "rtl", "sincos_table.sv")
    os.makedirs(BUILD, exist_ok=True)
    failures = 0
    if not generated_matches(rtl):
        print("sincos: %s differs from what scripts/make_sincos_table.py writes" % rtl)
        failures += 1

    subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal",
                    "--top-module", "sincos_tb", "-Mdir", os.path.join(BUILD, "obj"),
                    rtl, os.path.join(ROOT, "tests", "unit", "sincos_tb.sv")],
                   check=True, stdout=subprocess.DEVNULL)
    run = subprocess.run([os.path.join(BUILD, "obj", "Vsincos_tb")],
                         check=True, capture_output=True, text=True)
    seen = {}
    for line in run.stdout.splitlines():
        if line.startswith("TABLE"):
            _, phase, cosine, sine = line.split()
            seen[int(phase)] = (int(cosine), int(sine))
    if len(seen) != 1024:
        print("sincos: %d phases printed, not 1024" % len(seen))
        failures += 1
    for phase in range(1024):
        angle = 2 * math.pi * phase / 1024
        direct = (round(511 * math.cos(angle)), round(511 * math.sin(angle)))
        model = (COSINE[phase], SINE[phase])
        if seen.get(phase) != model or model != direct:
            if failures < 10:
                print("sincos: phase %d gives %s, model %s, rounded %s" % (phase, seen.get(phase), model, direct))
            failures += 1
    print("sincos: 1024 phases, %d failures" % failures)
    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
