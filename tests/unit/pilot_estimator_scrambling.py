#!/usr/bin/env python3
"""Derive the start of the second scrambling pair and check the estimator's constants.

The pilot estimator runs two pairs of 18-bit registers for scrambling code 0. The
second pair starts 131,072 steps ahead of the first. This script steps the
first pair that far, compares the result with X_AHEAD and Y_AHEAD in
rtl/pilot_estimator.sv, and checks that the registers, stepped as the RTL steps
them, give the model's R(i) over the longest frame.
"""
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model.carrier_recovery_model import SCRAMBLING_LENGTH, scrambling_values  # noqa: E402

AHEAD = 131072


def step(x, y):
    """One step of both registers; bit k holds x(i + k) and y(i + k)."""
    x_new = ((x >> 7) ^ x) & 1
    y_new = ((y >> 10) ^ (y >> 7) ^ (y >> 5) ^ y) & 1
    return (x >> 1) | (x_new << 17), (y >> 1) | (y_new << 17)


def main():
    x, y = 0x00001, 0x3FFFF
    for _ in range(AHEAD):
        x, y = step(x, y)
    print("X_AHEAD = 18'h%05X, Y_AHEAD = 18'h%05X" % (x, y))

    text = open(os.path.join(ROOT, "rtl", "pilot_estimator.sv")).read()
    constants = dict(re.findall(r"localparam logic \[17:0\] (\w+) = 18'h([0-9A-Fa-f]+);", text))
    wanted = {"X_START": 0x00001, "Y_START": 0x3FFFF, "X_AHEAD": x, "Y_AHEAD": y}
    good = True
    for name, value in wanted.items():
        if name not in constants:
            print("%s not found in the RTL" % name)
            good = False
        elif int(constants[name], 16) != value:
            print("%s is 18'h%s in the RTL, expected 18'h%05X" % (name, constants[name], value))
            good = False

    first = (int(constants.get("X_START", "0"), 16), int(constants.get("Y_START", "0"), 16))
    second = (int(constants.get("X_AHEAD", "0"), 16), int(constants.get("Y_AHEAD", "0"), 16))
    values = scrambling_values()
    for i in range(SCRAMBLING_LENGTH):
        r = 2 * ((second[0] ^ second[1]) & 1) + ((first[0] ^ first[1]) & 1)
        if r != values[i]:
            print("R(%d) is %d from the RTL's registers, %d in the model" % (i, r, values[i]))
            good = False
            break
        first = step(*first)
        second = step(*second)
    print("%d scrambling values checked, %s" % (SCRAMBLING_LENGTH, "pass" if good else "FAIL"))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
