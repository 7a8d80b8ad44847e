#!/usr/bin/env python3
"""Compare cordic_vectoring with the model's arctangent.

Every vector at widths 8 and 10, and corner and random vectors at the widths the
design uses (17 for the correlator at 40 and 64 terms, 18 for the correlator at
80 terms and for the estimator's normalized sums) and at the default of 32. The
narrowed y widths rest on a bound that the exhaustive widths check in full.
"""
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "cordic")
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


def vectors(width, seed, count):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    if count is None:
        return [(x, y) for x in range(low, high + 1) for y in range(low, high + 1)]
    rng = random.Random(seed)
    corners = [low, low + 1, -1, 0, 1, high - 1, high]
    result = [(x, y) for x in corners for y in corners]
    result += [(x, 0) for x in range(-4, 5)] + [(0, y) for y in range(-4, 5)]
    result += [(rng.choice((low, high, low + 1, high - 1)), rng.randint(low, high)) for _ in range(count // 10)]
    result += [(rng.randint(low, high), rng.choice((low, high, low + 1, high - 1))) for _ in range(count // 10)]
    while len(result) < count:
        bits = rng.randint(1, width)
        x = rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
        y = rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
        result.append((x, y))
    return result


def run_width(width, count, model):
    build = os.path.join(BUILD, "w%d" % width)
    os.makedirs(build, exist_ok=True)
    inputs = vectors(width, width, count)
    mask = (1 << 32) - 1
    with open(os.path.join(build, "vectors.hex"), "w") as handle:
        for x, y in inputs:
            handle.write("%08x%08x\n" % (x & mask, y & mask))

    subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-GWIDTH=%d" % width,
                    "--top-module", "cordic_tb", "-Mdir", os.path.join(build, "obj"),
                    os.path.join(ROOT, "rtl", "cordic_vectoring.sv"),
                    os.path.join(ROOT, "tests", "unit", "cordic_tb.sv")],
                   check=True, stdout=subprocess.DEVNULL)
    run = subprocess.run([os.path.join(build, "obj", "Vcordic_tb"),
                          "+vectors=" + os.path.join(build, "vectors.hex"), "+count=%d" % len(inputs)],
                         capture_output=True, text=True)

    angles = {}
    failures = 0 if run.returncode == 0 else 1
    for line in run.stdout.splitlines():
        if "BENCH FAIL" in line:
            if failures < 10:
                print(line)
            failures += 1
        if line.startswith("ANGLE"):
            _, index, value = line.split()
            angles[int(index)] = int(value, 16)
    for index, (x, y) in enumerate(inputs):
        expected = model(x, y) % 65536
        if angles.get(index) != expected:
            if failures < 10:
                print("width %d: mismatch at %d, (%d, %d) gives %s, expected %d" % (
                    width, index, x, y, angles.get(index), expected))
            failures += 1
    good = failures == 0 and len(angles) == len(inputs)
    print("width %d: %d vectors, %s" % (width, len(inputs), "pass" if good else "FAIL"))
    return good


def main():
    model = model_angle()
    if model is None:
        print("model not found")
        return 1
    if any(reference_angle(x, y) != model(x, y) % 65536 for x, y in vectors(12, 3, 3000)):
        print("the model's arctangent differs from the plan's iteration")
        return 1
    runs = ((8, None), (10, None), (17, 30000), (18, 60000), (32, 30000))
    results = [run_width(width, count, model) for width, count in runs]
    passed = sum(results)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
