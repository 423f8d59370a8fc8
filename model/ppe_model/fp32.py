# ===========================================================================
# fp32.py  Single-precision FMA and derived operations
# ===========================================================================
"""FP32 arithmetic on 32-bit patterns, one rounding per fused multiply-add."""

import math
import struct

from . import tables

POSITIVE_ZERO = 0x00000000
ONE = 0x3F800000
QUIET_NAN = 0x7FC00000
INFINITY = 0x7F800000
SIGN = 0x80000000


def exponent_field(value):
    return value >> 23 & 0xFF


def is_nan(value):
    return exponent_field(value) == 0xFF and value & 0x7FFFFF != 0


def is_infinite(value):
    return exponent_field(value) == 0xFF and value & 0x7FFFFF == 0


def is_finite(value):
    return exponent_field(value) != 0xFF


def is_zero(value):
    """Zero or subnormal, both of which the arithmetic takes as zero."""
    return exponent_field(value) == 0


def _operand(value):
    """Return (negative, integer significand, exponent) with value = significand * 2^exponent."""
    field = exponent_field(value)
    negative = value >> 31 == 1
    if field == 0:
        return negative, 0, 0
    return negative, (value & 0x7FFFFF) | 0x800000, field - 150


def round_pack(negative, magnitude, exponent):
    """Nearest FP32 to +-magnitude * 2^exponent, ties to even, with flush and overflow."""
    if magnitude == 0:
        return POSITIVE_ZERO
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
            if significand == 1 << 24:
                significand >>= 1
                shift += 1
        exponent += shift
    else:
        significand = magnitude << (24 - width)
        exponent -= 24 - width

    biased = exponent + 150
    sign = SIGN if negative else 0
    if biased >= 0xFF:
        return sign | INFINITY
    if biased <= 0:
        return POSITIVE_ZERO
    return sign | biased << 23 | (significand & 0x7FFFFF)


# ---------------------------------------------------------------------------
# Fused multiply-add
# ---------------------------------------------------------------------------

def fma(a, b, c):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    c &= 0xFFFFFFFF
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QUIET_NAN

    product_negative = (a ^ b) >> 31 == 1
    if is_infinite(a) or is_infinite(b):
        if is_zero(a) or is_zero(b):
            return QUIET_NAN
        if is_infinite(c) and (c >> 31 == 1) != product_negative:
            return QUIET_NAN
        return (SIGN if product_negative else 0) | INFINITY
    if is_infinite(c):
        return c

    _, a_significand, a_exponent = _operand(a)
    _, b_significand, b_exponent = _operand(b)
    c_negative, c_significand, c_exponent = _operand(c)
    product = a_significand * b_significand
    product_exponent = a_exponent + b_exponent
    if product == 0:
        product_exponent = c_exponent
    if c_significand == 0:
        c_exponent = product_exponent

    exponent = min(product_exponent, c_exponent)
    total = (-product if product_negative else product) << (product_exponent - exponent)
    total += (-c_significand if c_negative else c_significand) << (c_exponent - exponent)
    return round_pack(total < 0, abs(total), exponent)


def add(a, b):
    return fma(a, ONE, b)


def mul(a, b):
    return fma(a, b, POSITIVE_ZERO)


def neg(a):
    return (a ^ SIGN) & 0xFFFFFFFF


# ---------------------------------------------------------------------------
# Reciprocal
# ---------------------------------------------------------------------------

def recip_seed(d):
    """Table seed. A zero, subnormal, infinite or NaN input gives +0, which the solver never uses."""
    field = exponent_field(d)
    if field == 0 or field == 0xFF:
        return POSITIVE_ZERO
    seed_exponent = -(field - 127) - 1
    if seed_exponent < -126:
        return POSITIVE_ZERO
    fraction = tables.RECIP_SEED[(d & 0x7FFFFF) >> 16]
    return (d & SIGN) | (seed_exponent + 127) << 23 | fraction << 15


def recip(d):
    y = recip_seed(d)
    for _ in range(2):
        t = fma(neg(d), y, ONE)
        y = fma(y, t, y)
    return y


# ---------------------------------------------------------------------------
# Conversions for tests and reports
# ---------------------------------------------------------------------------

def from_integer(value, exponent=0):
    """Nearest FP32 to value * 2^-exponent for an integer value."""
    return round_pack(value < 0, abs(value), -exponent)


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(value):
    return struct.unpack("<f", struct.pack("<I", value & 0xFFFFFFFF))[0]


def to_fraction(value):
    """Exact rational value of a finite pattern (subnormal as zero)."""
    from fractions import Fraction
    negative, significand, exponent = _operand(value)
    magnitude = Fraction(significand) * Fraction(2) ** exponent
    return -magnitude if negative else magnitude


def describe(value):
    number = to_float(value)
    return f"{value:08x} ({number:.9g})" if math.isfinite(number) else f"{value:08x} ({number})"
