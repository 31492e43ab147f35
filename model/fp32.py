"""FP32 multiply and add with the datapath's rounding, flush and NaN rules."""

import struct

QNAN = 0x7FC00000
INF = 0x7F800000
SIGN = 0x80000000

ZERO = 0
NORMAL = 1
INFINITE = 2
NAN = 3


def unpack(bits):
    """Split bits into (sign, kind, significand, exponent), value = significand * 2**exponent."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return sign, NAN if fraction else INFINITE, 0, 0

    # subnormal inputs count as zero of their sign
    if exponent == 0:
        return sign, ZERO, 0, 0
    return sign, NORMAL, fraction | 0x800000, exponent - 150


def round_pack(sign, magnitude, exponent):
    """Round magnitude * 2**exponent to 24 bits (RNE, unbounded exponent), then flush or saturate."""
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - width)
        exponent -= 24 - width

    biased = exponent + 150
    if biased < 1:
        return sign << 31
    if biased > 254:
        return sign << 31 | INF
    return sign << 31 | biased << 23 | (kept & 0x7FFFFF)


def mul(a, b):
    """Product a * b."""
    sign_a, kind_a, significand_a, exponent_a = unpack(a)
    sign_b, kind_b, significand_b, exponent_b = unpack(b)
    sign = sign_a ^ sign_b
    if kind_a == NAN or kind_b == NAN:
        return QNAN
    if kind_a == INFINITE or kind_b == INFINITE:
        if kind_a == ZERO or kind_b == ZERO:
            return QNAN
        return sign << 31 | INF
    if kind_a == ZERO or kind_b == ZERO:
        return sign << 31
    return round_pack(sign, significand_a * significand_b, exponent_a + exponent_b)


def add(a, b):
    """Sum a + b."""
    sign_a, kind_a, significand_a, exponent_a = unpack(a)
    sign_b, kind_b, significand_b, exponent_b = unpack(b)
    if kind_a == NAN or kind_b == NAN:
        return QNAN

    # infinities
    if kind_a == INFINITE and kind_b == INFINITE:
        return QNAN if sign_a != sign_b else sign_a << 31 | INF
    if kind_a == INFINITE:
        return sign_a << 31 | INF
    if kind_b == INFINITE:
        return sign_b << 31 | INF

    # zeros
    if kind_a == ZERO and kind_b == ZERO:
        return (sign_a & sign_b) << 31
    if kind_a == ZERO:
        return b
    if kind_b == ZERO:
        return a

    # exact sum on a common exponent
    exponent = min(exponent_a, exponent_b)
    value_a = significand_a << (exponent_a - exponent)
    value_b = significand_b << (exponent_b - exponent)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    return round_pack(int(total < 0), abs(total), exponent)


def nonfinite(bits):
    """Infinity or NaN, that is an all-ones exponent."""
    return bits & INF == INF


def from_float(value):
    """Bits of a Python float rounded to binary32 (only for building test data)."""
    return struct.unpack('<I', struct.pack('<f', value))[0]


def to_float(bits):
    """Python float of binary32 bits."""
    return struct.unpack('<f', struct.pack('<I', bits))[0]
