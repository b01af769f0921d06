import struct

QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000


def to_bits(value):
    """Round a Python float to FP32 (nearest even) and return its pattern.

    A value that rounds past the FP32 range raises OverflowError.
    """
    return struct.unpack("<I", struct.pack("<f", value))[0]


def from_bits(bits):
    """Return the Python float of an FP32 pattern, subnormals included."""
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def is_infinite(bits):
    return (bits & 0x7FFFFFFF) == POSITIVE_INFINITY


def unpack(bits):
    """Split a pattern into sign, significand and exponent, value = m * 2^e.

    A subnormal reads as a zero of its sign, so m is 0 or a 24-bit integer.
    """
    sign = (bits >> 31) & 1
    field = (bits >> 23) & 0xFF
    if field == 0:
        return sign, 0, 0
    return sign, (1 << 23) | (bits & 0x7FFFFF), field - 150


def round_pack(sign, magnitude, exponent):
    """Round sign * magnitude * 2^exponent to FP32.

    Rounding is to nearest even at 24 bits with an unbounded exponent. A
    rounded magnitude below 2^-126 gives a zero of the given sign, one of
    2^128 or more gives an infinity.
    """
    if magnitude == 0:
        return sign << 31
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - width)
        exponent -= 24 - width
    field = exponent + 150
    if field < 1:
        return sign << 31
    if field >= 255:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | (field << 23) | (kept & 0x7FFFFF)


def int_to_fp32_exact(integer, exp2=0):
    """Return the pattern of integer * 2^exp2, which must fit FP32 exactly."""
    sign = 1 if integer < 0 else 0
    bits = round_pack(sign, abs(integer), exp2)
    _, significand, exponent = unpack(bits)
    if is_infinite(bits) or not _equal_scaled(significand, exponent, abs(integer), exp2):
        raise ValueError("%d * 2^%d is not exact in FP32" % (integer, exp2))
    return bits


def _equal_scaled(m1, e1, m2, e2):
    low = min(e1, e2)
    return m1 << (e1 - low) == m2 << (e2 - low)


def fma(a, b, c, negate_product=False, negate_addend=False):
    """Return (-1)^np * a * b + (-1)^na * c as an FP32 pattern."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QUIET_NAN

    sign_a, mant_a, exp_a = unpack(a)
    sign_b, mant_b, exp_b = unpack(b)
    sign_c, mant_c, exp_c = unpack(c)
    product_sign = sign_a ^ sign_b ^ int(bool(negate_product))
    addend_sign = sign_c ^ int(bool(negate_addend))

    # SPECIAL OPERANDS
    product_infinite = is_infinite(a) or is_infinite(b)
    addend_infinite = is_infinite(c)
    if product_infinite:
        if (is_infinite(a) and mant_b == 0) or (is_infinite(b) and mant_a == 0):
            return QUIET_NAN
        if addend_infinite and addend_sign != product_sign:
            return QUIET_NAN
        return (product_sign << 31) | POSITIVE_INFINITY
    if addend_infinite:
        return (addend_sign << 31) | POSITIVE_INFINITY

    # EXACT SUM
    product = mant_a * mant_b
    product_exp = exp_a + exp_b
    if product == 0 and mant_c == 0:
        return (product_sign & addend_sign) << 31
    if product == 0:
        return round_pack(addend_sign, mant_c, exp_c)
    if mant_c == 0:
        return round_pack(product_sign, product, product_exp)
    low = min(product_exp, exp_c)
    total = (-1) ** product_sign * (product << (product_exp - low))
    total += (-1) ** addend_sign * (mant_c << (exp_c - low))
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), low)
