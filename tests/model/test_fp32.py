# ===========================================================================
# test_fp32.py  FMA against exact rational arithmetic
# ===========================================================================
from fractions import Fraction

import numpy as np
import pytest

from ppe_model import fp32

NAN = fp32.QUIET_NAN
INF = fp32.INFINITY
NEG_INF = fp32.SIGN | fp32.INFINITY
ONE = fp32.ONE
MIN_NORMAL = 0x00800000
MAX_NORMAL = 0x7F7FFFFF
SUBNORMAL = 0x00000001


def value(pattern):
    return fp32.to_fraction(pattern)


def reference_round(exact):
    """Nearest FP32 to an exact rational, ties to even, flushed and saturated by the solver rules."""
    if exact == 0:
        return 0
    sign = fp32.SIGN if exact < 0 else 0
    magnitude = abs(exact)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    significand = round(magnitude / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent + 127 >= 255:
        return sign | INF
    if exponent + 127 <= 0:
        return 0
    return sign | (exponent + 127) << 23 | (significand & 0x7FFFFF)


def random_pattern(generator, spread):
    exponent = int(generator.integers(127 - spread, 127 + spread + 1))
    return int(generator.integers(0, 2)) << 31 | exponent << 23 | int(generator.integers(0, 1 << 23))


@pytest.mark.parametrize("spread", [4, 30, 126])
def test_random_against_rationals(spread):
    generator = np.random.default_rng(spread)
    for _ in range(3000):
        a, b, c = (random_pattern(generator, spread) for _ in range(3))
        assert fp32.fma(a, b, c) == reference_round(value(a) * value(b) + value(c)), (hex(a), hex(b), hex(c))


def test_cancellation_against_rationals():
    generator = np.random.default_rng(11)
    for _ in range(3000):
        a, b = random_pattern(generator, 20), random_pattern(generator, 20)
        c = fp32.neg(fp32.mul(a, b))
        assert fp32.fma(a, b, c) == reference_round(value(a) * value(b) + value(c))
        # the rounding error of a product is exactly representable, so the FMA returns it exactly
        assert value(fp32.fma(a, b, c)) == value(a) * value(b) - value(fp32.mul(a, b))


def test_multiply_matches_numpy():
    generator = np.random.default_rng(5)
    for _ in range(2000):
        a, b = random_pattern(generator, 40), random_pattern(generator, 40)
        expected = np.float32(np.float64(fp32.to_float(a)) * np.float64(fp32.to_float(b)))
        assert fp32.mul(a, b) == fp32.from_float(float(expected))


def test_ties_to_even():
    half_ulp = 0x33800000
    assert fp32.fma(half_ulp, ONE, ONE) == ONE
    assert fp32.fma(fp32.from_float(3 * 2.0 ** -24), ONE, ONE) == 0x3F800002
    assert fp32.fma(half_ulp, fp32.from_float(1.5), ONE) == 0x3F800001
    assert fp32.add(0x4B800001, fp32.from_float(1.0)) == 0x4B800002
    assert fp32.add(0x4B800000, fp32.from_float(1.0)) == 0x4B800000


def test_zero_results_are_positive():
    assert fp32.fma(fp32.from_float(-1.0), 0, fp32.SIGN) == 0
    assert fp32.add(fp32.from_float(-2.5), fp32.from_float(2.5)) == 0
    assert fp32.mul(fp32.from_float(-3.0), 0) == 0
    assert fp32.add(fp32.SIGN, fp32.SIGN) == 0


def test_subnormal_inputs_are_zero():
    assert fp32.fma(SUBNORMAL, MAX_NORMAL, ONE) == ONE
    assert fp32.fma(ONE, ONE, 0x807FFFFF) == ONE
    assert fp32.fma(SUBNORMAL, INF, ONE) == NAN


def test_underflow_flushes():
    assert fp32.mul(MIN_NORMAL, fp32.from_float(0.5)) == 0
    assert fp32.mul(MIN_NORMAL, fp32.from_float(-0.75)) == 0
    assert fp32.mul(MIN_NORMAL, ONE) == MIN_NORMAL
    assert fp32.fma(MIN_NORMAL, fp32.from_float(1.5), fp32.neg(MIN_NORMAL)) == 0
    # 18631 x 1801 = 2^25 - 1, so the product 2^-126 (1 - 2^-25) ties up to the smallest normal
    assert fp32.mul(fp32.from_float(18631 * 2.0 ** -80), fp32.from_float(1801 * 2.0 ** -71)) == MIN_NORMAL
    assert fp32.mul(fp32.from_float(18631 * 2.0 ** -80), fp32.from_float(1799 * 2.0 ** -71)) == 0


def test_overflow_is_infinite():
    assert fp32.mul(MAX_NORMAL, fp32.from_float(2.0)) == INF
    assert fp32.mul(MAX_NORMAL, fp32.from_float(-2.0)) == NEG_INF
    assert fp32.add(MAX_NORMAL, 0x73000000) == INF
    assert fp32.add(MAX_NORMAL, 0x72FFFFFF) == MAX_NORMAL


def test_special_operands():
    assert fp32.fma(NAN, ONE, ONE) == NAN
    assert fp32.fma(ONE, 0xFF800001, ONE) == NAN
    assert fp32.fma(ONE, ONE, 0x7F800123) == NAN
    assert fp32.fma(0, INF, ONE) == NAN
    assert fp32.fma(NEG_INF, fp32.SIGN, ONE) == NAN
    assert fp32.fma(INF, ONE, NEG_INF) == NAN
    assert fp32.fma(INF, fp32.from_float(-1.0), NEG_INF) == NEG_INF
    assert fp32.fma(INF, INF, INF) == INF
    assert fp32.fma(ONE, ONE, NEG_INF) == NEG_INF
    assert fp32.fma(MAX_NORMAL, MAX_NORMAL, NEG_INF) == NEG_INF
    assert fp32.neg(INF) == NEG_INF and fp32.neg(0) == fp32.SIGN


def test_reciprocal_accuracy():
    generator = np.random.default_rng(9)
    worst = Fraction(0)
    for _ in range(4000):
        d = int(generator.integers(0, 2)) << 31 | int(generator.integers(2, 252)) << 23 | int(generator.integers(0, 1 << 23))
        worst = max(worst, abs(value(fp32.recip(d)) * value(d) - 1))
    assert worst < Fraction(1, 1 << 23)


def test_reciprocal_edges():
    assert fp32.recip(ONE) == ONE
    assert fp32.recip(fp32.from_float(-4.0)) == fp32.from_float(-0.25)
    assert fp32.recip(fp32.from_float(2.0 ** 125)) == fp32.from_float(2.0 ** -125)
    assert fp32.recip(fp32.from_float(2.0 ** 126)) == 0
    assert fp32.recip_seed(fp32.from_float(1.0)) == 0x3F7F0000
