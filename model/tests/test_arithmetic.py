"""Arithmetic of the model: table, derotator, arctangent, header, scrambling."""

import cmath
import math
import random

from model.carrier_recovery_model import (CORDIC_ANGLES, COSINE, HEADER_REF_RESET, LAG_WEIGHTS,
                                          SINE, PilotEstimator, cordic_angle, derotate,
                                          header_reference, normalize, scrambling_values, wrap16)
from model.transmitter import header_symbols


def test_table_matches_direct_rounding():
    for a in range(1024):
        assert COSINE[a] == round(511 * math.cos(2 * math.pi * a / 1024))
        assert SINE[a] == round(511 * math.sin(2 * math.pi * a / 1024))


def test_derotator_products_rounding_and_clamp():
    # quarter turn: c = 0, s = 511
    assert derotate(100, -37, 256 << 22) == ((-37 * 511 + 256) >> 9, (-100 * 511 + 256) >> 9)
    assert derotate(511, 511, 0) == (510, 510)
    assert derotate(-512, -512, 128 << 22) == (-512, 0)
    assert derotate(511, -512, 896 << 22) == (511, -1)
    # only the top ten bits of the phase count
    assert derotate(200, 50, (77 << 22) | 0x3FFFFF) == derotate(200, 50, 77 << 22)


def test_derotator_turns_clockwise_by_the_phase():
    rng = random.Random(7)
    for _ in range(2000):
        x, y = rng.randint(-300, 300), rng.randint(-300, 300)
        a = rng.randrange(1024)
        expected = complex(x, y) * cmath.exp(-2j * math.pi * a / 1024) * 511 / 512
        out = derotate(x, y, a << 22)
        assert abs(out[0] - expected.real) <= 1.5 and abs(out[1] - expected.imag) <= 1.5


def test_cordic_angle_table():
    for i, step in enumerate(CORDIC_ANGLES):
        assert step == round(65536 * math.atan(2.0 ** -i) / (2 * math.pi))


def test_cordic_against_atan2():
    # the table and the last iteration leave 3.6 units, the truncating shifts about 5 / |v| rad
    rng = random.Random(3)
    for bits in range(4, 32):
        for _ in range(3000):
            radius = rng.uniform(2.0 ** bits, 2.0 ** (bits + 1))
            angle = rng.uniform(-math.pi, math.pi)
            x, y = round(radius * math.cos(angle)), round(radius * math.sin(angle))
            expected = math.atan2(y, x) * 65536 / (2 * math.pi)
            error = (cordic_angle(x, y) - expected + 32768) % 65536 - 32768
            assert abs(error) <= 4 + 5 * 65536 / (2 * math.pi) / math.hypot(x, y), (x, y, error)


def test_cordic_special_inputs():
    assert cordic_angle(0, 0) == 0
    assert abs(wrap16(cordic_angle(-(1 << 20), 0) - 32768)) <= 4
    assert abs(wrap16(cordic_angle(-1000, 0) - 32768)) <= 4 + 5 * 65536 / (2 * math.pi) / 1000
    assert abs(cordic_angle(0, 4096) - 16384) <= 4
    assert abs(cordic_angle(0, -4096) + 16384) <= 4
    assert abs(cordic_angle(-3000, 3000) - 24576) <= 4
    assert abs(cordic_angle(-3000, -3000) + 24576) <= 4
    # wide inputs, as the weighted lag sum gives
    assert abs(cordic_angle(1 << 34, 1 << 34) - 8192) <= 4
    assert wrap16(0x18000) == -32768 and wrap16(-1) == -1 and wrap16(0x7FFF) == 32767


def _normalized_by_search(x, y):
    # every shift from far right to far left, keeping the last that fits
    best = None
    for e in range(-80, 40):
        a, b = (x << e, y << e) if e >= 0 else (x >> -e, y >> -e)
        if -131072 <= a <= 131071 and -131072 <= b <= 131071:
            best = (a, b)
    return best


def test_normalizer_against_a_search_over_shifts():
    rng = random.Random(5)
    vectors = [(1, 0), (-1, 0), (0, -1), (131071, 0), (131072, 5), (-131072, -131072),
               (-131073, 0), (-262145, 3), (-3, -1), (65535, -65536), (1 << 40, -(1 << 39))]
    for bits in range(1, 45):
        for _ in range(200):
            vectors.append((rng.randint(-(1 << bits), 1 << bits), rng.randint(-(1 << bits), 1 << bits)))
    for x, y in vectors:
        if x or y:
            assert normalize(x, y) == _normalized_by_search(x, y), (x, y)
    assert normalize(0, 0) == (0, 0)
    assert normalize(1, 0) == (65536, 0)
    assert normalize(-1, 0) == (-131072, 0)
    assert normalize(-262145, 3) == (-65537, 0)
    assert normalize(-3, -1) == (-98304, -32768)


def test_normalized_angle_of_small_vectors():
    # unscaled, a vector of magnitude 100 may be off by 500 units
    for x in range(-60, 61):
        for y in range(-60, 61):
            if x or y:
                expected = math.atan2(y, x) * 65536 / (2 * math.pi)
                error = (cordic_angle(*normalize(x, y)) - expected + 32768) % 65536 - 32768
                assert abs(error) <= 4, (x, y, error)


def _pilot_input(z):
    # with scrambling value 0, (16 (a - b), 16 (a + b)) rounds to z = (a, b)
    a, b = z
    return 16 * (a - b), 16 * (a + b)


def _feed_block(estimator, points, position=0):
    index = scrambling_values().index(0)
    outputs = []
    for k, z in enumerate(points):
        x, y = _pilot_input(z)
        outputs.append(estimator.pilot(k, index, position + k, x, y))
        assert outputs[-1][0] == z
    return outputs


def test_estimator_normalizes_both_arctangent_inputs():
    estimator = PilotEstimator(1, 1)
    # unscaled, B = (12, 4) and W = (1272, 96) would lose 42 and 10 units
    points = [(1, 0) if k % 9 == 0 else (0, 1) if k % 9 == 4 else (0, 0) for k in range(36)]
    points[7] = (8, 0)
    points[20] = (0, 0)
    block_sum = (sum(z[0] for z in points), sum(z[1] for z in points))
    outputs = _feed_block(estimator, points)
    beta = outputs[-1][1]
    theta = outputs[-1][2][1]
    weighted = [0, 0]
    for m, weight in enumerate(LAG_WEIGHTS, 1):
        for k in range(m, 36):
            (ai, aq), (bi, bq) = points[k], points[k - m]
            weighted[0] += weight * (ai * bi + aq * bq)
            weighted[1] += weight * (aq * bi - ai * bq)
    assert beta == cordic_angle(*normalize(*weighted)) != cordic_angle(*weighted)
    assert theta == cordic_angle(*normalize(*block_sum)) != cordic_angle(*block_sum)
    assert abs(beta - math.atan2(weighted[1], weighted[0]) * 65536 / (2 * math.pi)) <= 4
    assert abs(theta - math.atan2(block_sum[1], block_sum[0]) * 65536 / (2 * math.pi)) <= 4


def test_lag_weights():
    assert LAG_WEIGHTS == tuple(round(64 * 27 / (36 - m)) for m in range(1, 10))


def _reference_from_header(symbols):
    reference = 0
    for k in range(80):
        product = symbols[k + 1] * symbols[k].conjugate()
        assert abs(abs(product) - 1) < 1e-9 and abs(product.real) < 1e-9
        if product.imag < 0:
            reference |= 1 << k
    return reference


def test_header_reference_from_start_of_frame_and_pls_code():
    # EN 302 307 section 5.5.2, written out here apart from the model
    bits = [(0x18D2E82 >> (25 - i)) & 1 for i in range(26)]
    bits += [(0x719D83C953422DFA >> (63 - i)) & 1 for i in range(64)]
    symbols = []
    for index, bit in enumerate(bits):
        unit = (1 + 1j) if index % 2 == 0 else (-1 + 1j)
        symbols.append(unit * (1 - 2 * bit) / math.sqrt(2))
    assert _reference_from_header(symbols) == 0x132415C22F3F8F2D910F
    assert HEADER_REF_RESET == 0x132415C22F3F8F2D910F
    assert header_reference() == 0x132415C22F3F8F2D910F
    assert _reference_from_header(header_symbols()) == 0x132415C22F3F8F2D910F
    assert all(abs(a - b) < 1e-12 for a, b in zip(header_symbols(), symbols))


def _scrambling_by_registers(count):
    # EN 302 307 section 5.5.4 with 18-bit shift registers, bit 0 the oldest
    def sequence(steps):
        x, y = 1, (1 << 18) - 1
        for _ in range(steps):
            x = (x >> 1) | ((((x >> 7) ^ x) & 1) << 17)
            y = (y >> 1) | ((((y >> 10) ^ (y >> 7) ^ (y >> 5) ^ y) & 1) << 17)
        while True:
            yield (x ^ y) & 1
            x = (x >> 1) | ((((x >> 7) ^ x) & 1) << 17)
            y = (y >> 1) | ((((y >> 10) ^ (y >> 7) ^ (y >> 5) ^ y) & 1) << 17)

    # z(i + 131072) needs x and y both advanced, since code 0 shifts neither apart
    early, late = sequence(0), sequence(131072)
    return [2 * next(late) + next(early) for _ in range(count)]


def test_scrambling_first_values():
    expected = _scrambling_by_registers(1000)
    assert scrambling_values()[:20] == expected[:20]
    assert scrambling_values()[:1000] == expected


def test_pilot_descrambling_and_rounding():
    estimator = PilotEstimator(13107, 4)
    values = scrambling_values()
    by_value = {value: values.index(value) for value in range(4)}
    for turns, index in by_value.items():
        point = complex(181, 181) * 1j ** turns
        z, _, _ = estimator.pilot(1, index, 0, int(point.real), int(point.imag))
        assert z == (11, 0)
    # (x + y + 16) >> 5 and (y - x + 16) >> 5, limited to -31..31
    z, _, _ = estimator.pilot(1, by_value[0], 0, 511, 511)
    assert z == (31, 0)
    z, _, _ = estimator.pilot(1, by_value[0], 0, -512, 0)
    assert z == (-16, 16)
    z, _, _ = estimator.pilot(1, by_value[0], 0, -17, 0)
    assert z == (-1, 1)
    z, _, _ = estimator.pilot(1, by_value[0], 0, -16, 0)
    assert z == (0, 1)
