#!/usr/bin/env python3
"""Run the event_queue testbench for a few seeds."""
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "event_queue")


def main():
    os.makedirs(BUILD, exist_ok=True)
    subprocess.run(["verilator", "--lint-only", "-Wall", "--top-module", "event_queue",
                    os.path.join(ROOT, "rtl", "event_queue.sv")], check=True, stdout=subprocess.DEVNULL)
    subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal",
                    "--top-module", "event_queue_tb", "-Mdir", os.path.join(BUILD, "obj"),
                    os.path.join(ROOT, "rtl", "event_queue.sv"),
                    os.path.join(ROOT, "tests", "unit", "event_queue_tb.sv")],
                   check=True, stdout=subprocess.DEVNULL)
    ok = True
    for seed in (1, 2, 3):
        run = subprocess.run([os.path.join(BUILD, "obj", "Vevent_queue_tb"), "+seed=%d" % seed],
                             capture_output=True, text=True, timeout=120)
        lines = run.stdout.splitlines()
        passed = run.returncode == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in l for l in lines)
        summary = next((l for l in lines if l.startswith("event_queue:")), "no summary")
        print("seed %d: %s, %s" % (seed, summary, "PASS" if passed else "FAIL"))
        for line in [l for l in lines if "BENCH FAIL" in l][:3]:
            print("  " + line)
        ok = ok and passed
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
