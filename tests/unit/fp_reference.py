"""Bit-exact reference of the FP32 rules: round to nearest even, subnormal inputs and results flushed
to zero of the same sign, canonical NaN 0x7FC00000. Exact integer arithmetic, no float types."""

CANONICAL_NAN = 0x7FC00000


def unpack(word):
    sign = word >> 31
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    return sign, exponent, fraction


def is_nan(word):
    _, exponent, fraction = unpack(word)
    return exponent == 0xFF and fraction != 0


def is_inf(word):
    _, exponent, fraction = unpack(word)
    return exponent == 0xFF and fraction == 0


def is_zero(word):
    # subnormals count as zero
    return unpack(word)[1] == 0


def round_pack(sign, magnitude, scale):
    """Round magnitude * 2**scale (magnitude > 0) to FP32."""
    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    biased = scale + shift + 23 + 127
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def significand(word):
    _, exponent, fraction = unpack(word)
    return (1 << 23) | fraction, exponent - 150


def fp_mul(a, b):
    sign = (a >> 31) ^ (b >> 31)
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if (is_inf(a) and is_zero(b)) or (is_zero(a) and is_inf(b)):
        return CANONICAL_NAN
    if is_inf(a) or is_inf(b):
        return (sign << 31) | 0x7F800000
    if is_zero(a) or is_zero(b):
        return sign << 31
    mant_a, scale_a = significand(a)
    mant_b, scale_b = significand(b)
    return round_pack(sign, mant_a * mant_b, scale_a + scale_b)


def fp_add(a, b):
    sign_a = a >> 31
    sign_b = b >> 31
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_inf(a) and is_inf(b):
        return CANONICAL_NAN if sign_a != sign_b else a
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    terms = []
    for word, sign in ((a, sign_a), (b, sign_b)):
        if not is_zero(word):
            mant, scale = significand(word)
            terms.append((-mant if sign else mant, scale))
    if not terms:
        return (sign_a & sign_b) << 31
    low = min(scale for _, scale in terms)
    total = sum(mant << (scale - low) for mant, scale in terms)
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), low)
