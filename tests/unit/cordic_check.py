#!/usr/bin/env python3
"""Compare cordic_vectoring with the arctangent of the model on random and corner vectors."""
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "cordic")
WIDTH = 32
T = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1]


def reference_angle(x, y):
    if x == 0 and y == 0:
        return 0
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(15):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + T[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - T[i]
    return z % 65536


def model_angle():
    sys.path.insert(0, os.path.join(ROOT, "model"))
    try:
        import carrier_recovery_model as model
    except ImportError:
        return None
    return getattr(model, "cordic_angle", None)


def vectors(seed, count):
    rng = random.Random(seed)
    low, high = -(1 << (WIDTH - 1)), (1 << (WIDTH - 1)) - 1
    corners = [low, low + 1, -1, 0, 1, high - 1, high]
    result = [(x, y) for x in corners for y in corners]
    result += [(x, 0) for x in range(-4, 5)] + [(0, y) for y in range(-4, 5)]
    while len(result) < count:
        bits = rng.randint(1, WIDTH)
        x = rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
        y = rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
        result.append((x, y))
    return result


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 20000
    os.makedirs(BUILD, exist_ok=True)
    inputs = vectors(1, count)
    mask = (1 << WIDTH) - 1
    with open(os.path.join(BUILD, "vectors.hex"), "w") as handle:
        for x, y in inputs:
            handle.write("%08x%08x\n" % (x & mask, y & mask))

    subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal",
                    "--top-module", "cordic_tb", "-Mdir", os.path.join(BUILD, "obj"),
                    os.path.join(ROOT, "rtl", "cordic_vectoring.sv"),
                    os.path.join(ROOT, "tests", "unit", "cordic_tb.sv")],
                   check=True, stdout=subprocess.DEVNULL)
    run = subprocess.run([os.path.join(BUILD, "obj", "Vcordic_tb"),
                          "+vectors=" + os.path.join(BUILD, "vectors.hex"), "+count=%d" % count],
                         check=True, capture_output=True, text=True)

    model = model_angle()
    angles = {}
    failures = 0
    for line in run.stdout.splitlines():
        if "BENCH FAIL" in line:
            if failures < 10:
                print(line)
            failures += 1
        if line.startswith("ANGLE"):
            _, index, value = line.split()
            angles[int(index)] = int(value, 16)
    for index, (x, y) in enumerate(inputs):
        expected = reference_angle(x, y)
        if model is not None and model(x, y) % 65536 != expected:
            print("reference and model differ at", x, y)
            failures += 1
        if angles.get(index) != expected:
            if failures < 10:
                print("mismatch", index, x, y, angles.get(index), expected)
            failures += 1
    print("cordic: %d vectors, model %s, %d failures" % (
        count, "compared" if model else "not found, reference only", failures))
    print("PASS" if failures == 0 and len(angles) == count else "FAIL")
    return 0 if failures == 0 and len(angles) == count else 1


if __name__ == "__main__":
    sys.exit(main())
