import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model import fp32  # noqa: E402

MIN_NORMAL = 2.0 ** -126
ROUND_UP_TO_MIN_NORMAL = MIN_NORMAL * (1.0 - 2.0 ** -25)


def flushed(bits):
    if (bits >> 23) & 0xFF == 0:
        return -0.0 if bits >> 31 else 0.0
    return fp32.from_bits(bits)


def float64_reference(a, b, c, negate_product, negate_addend):
    """Return the expected pattern, or None where float64 is not exact."""
    fa, fb, fc = flushed(a), flushed(b), flushed(c)
    if math.isnan(fa) or math.isnan(fb) or math.isnan(fc):
        return fp32.QUIET_NAN
    product = fa * fb
    if negate_product:
        product = -product
    addend = -fc if negate_addend else fc
    total = product + addend
    if math.isnan(total):
        return fp32.QUIET_NAN
    if math.isinf(total):
        return fp32.to_bits(total)

    # two-sum error term must vanish
    rebuilt = total - product
    error = (product - (total - rebuilt)) + (addend - rebuilt)
    if error != 0.0:
        return None

    if total != 0.0 and abs(total) < MIN_NORMAL:
        sign = 0x80000000 if total < 0 else 0
        if abs(total) >= ROUND_UP_TO_MIN_NORMAL:
            return sign | 0x00800000
        return sign
    # struct rounds to nearest even and refuses what rounds past the range
    try:
        return fp32.to_bits(total)
    except OverflowError:
        return 0xFF800000 if total < 0 else 0x7F800000


def fraction_reference(a, b, c, negate_product, negate_addend):
    """Round the exact rational result, for finite non-NaN operands."""
    fa, fb, fc = flushed(a), flushed(b), flushed(c)
    product = Fraction(fa) * Fraction(fb) * (-1 if negate_product else 1)
    addend = Fraction(fc) * (-1 if negate_addend else 1)
    total = product + addend
    if total == 0:
        return float64_reference(a, b, c, negate_product, negate_addend)
    sign = 0x80000000 if total < 0 else 0
    magnitude = abs(total)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    kept = math.floor(scaled)
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept % 2):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1
    if exponent < -126:
        return sign
    if exponent > 127:
        return sign | 0x7F800000
    return sign | ((exponent + 127) << 23) | (kept - (1 << 23))


def bits_of(value):
    return fp32.to_bits(value)


DIRECTED = [
    # a, b, c, negate_product, negate_addend, expected
    (bits_of(1.0), bits_of(1.0), bits_of(1.0), 0, 0, bits_of(2.0)),
    (bits_of(2.0), bits_of(3.0), bits_of(1.0), 1, 0, bits_of(-5.0)),
    (bits_of(2.0), bits_of(3.0), bits_of(1.0), 0, 1, bits_of(5.0)),
    # tie to even, down and up
    (0x3F800001, 0x3F800000, 0x33800000, 0, 0, 0x3F800002),
    (0x3F800000, 0x3F800000, 0x33800000, 0, 0, 0x3F800000),
    # a tie broken by a sticky bit below
    (0x3F800000, 0x3F800000, 0x33800001, 0, 0, 0x3F800001),
    # carry out of rounding
    (0x3F7FFFFF, 0x3F800000, 0x33000000, 0, 0, 0x3F800000),
    # exact cancellation gives +0 in both orders
    (bits_of(1.5), bits_of(2.0), bits_of(3.0), 0, 1, 0x00000000),
    (bits_of(1.5), bits_of(2.0), bits_of(3.0), 1, 0, 0x00000000),
    # zero signs
    (0x80000000, bits_of(1.0), 0x80000000, 0, 0, 0x80000000),
    (0x00000000, bits_of(1.0), 0x80000000, 0, 0, 0x00000000),
    (0x00000000, bits_of(1.0), 0x00000000, 1, 1, 0x80000000),
    (0x80000000, 0x80000000, 0x80000000, 0, 0, 0x00000000),
    # subnormal inputs read as signed zeros
    (0x00000001, bits_of(1.0), 0x80000000, 1, 0, 0x80000000),
    (0x807FFFFF, bits_of(2.0), 0x00400000, 0, 0, 0x00000000),
    (0x807FFFFF, bits_of(2.0), 0x80400000, 0, 0, 0x80000000),
    (bits_of(3.0), 0x00400000, bits_of(-1.0), 0, 0, bits_of(-1.0)),
    # tiny results flush with the exact sign
    (bits_of(2.0 ** -70), bits_of(2.0 ** -70), 0x00000000, 0, 0, 0x00000000),
    (bits_of(2.0 ** -70), bits_of(2.0 ** -70), 0x00000000, 1, 0, 0x80000000),
    (0x00800001, bits_of(1.0), 0x00800000, 0, 1, 0x00000000),
    (0x00800001, bits_of(1.0), 0x00800000, 1, 0, 0x80000000),
    # rounds up to the smallest normal
    (0x007FFFFF | 0x00800000, 0x3F800000, 0, 0, 0, 0x00FFFFFF),
    (0x201132D8, 0x1FE1AD56, 0x00000000, 0, 0, 0x00800000),
    (0x201132D8, 0x1FE1AD56, 0x00000000, 1, 0, 0x80800000),
    (0x3F7FFFFF, 0x00800000, 0x00000000, 0, 0, 0x00000000),
    # overflow
    (0x7F7FFFFF, bits_of(2.0), 0x00000000, 0, 0, 0x7F800000),
    (0x7F7FFFFF, bits_of(2.0), 0x00000000, 1, 0, 0xFF800000),
    (0x7F7FFFFF, bits_of(1.0), 0x73000000, 0, 0, 0x7F800000),
    (0x7F7FFFFF, bits_of(1.0), 0x72FFFFFF, 0, 0, 0x7F7FFFFF),
    # infinities
    (0x7F800000, bits_of(-2.0), bits_of(1.0), 0, 0, 0xFF800000),
    (bits_of(1.0), bits_of(1.0), 0xFF800000, 0, 1, 0x7F800000),
    (0x7F800000, bits_of(1.0), 0x7F800000, 0, 0, 0x7F800000),
    (0x7F800000, bits_of(1.0), 0x7F800000, 1, 0, fp32.QUIET_NAN),
    (0x7F800000, bits_of(1.0), 0x7F800000, 0, 1, fp32.QUIET_NAN),
    (0x7F800000, 0x00000000, bits_of(1.0), 0, 0, fp32.QUIET_NAN),
    (0x00000100, 0xFF800000, bits_of(1.0), 0, 0, fp32.QUIET_NAN),
    # NaN inputs
    (0x7F800001, bits_of(1.0), bits_of(1.0), 0, 0, fp32.QUIET_NAN),
    (bits_of(1.0), 0xFFC00000, bits_of(1.0), 0, 0, fp32.QUIET_NAN),
    (0x00000000, 0x7F800000, 0x7FFFFFFF, 0, 0, fp32.QUIET_NAN),
    # massive cancellation
    (0x3F800001, 0x3F800001, 0x3F800002, 0, 1, 0x28800000),
]


def random_operand(rng):
    choice = rng.random()
    if choice < 0.6:
        return rng.getrandbits(32)
    if choice < 0.95:
        field = rng.randrange(100, 156)
        return (rng.getrandbits(1) << 31) | (field << 23) | rng.getrandbits(23)
    return rng.choice([0, 0x80000000, 0x7F800000, 0xFF800000, 0x00000001, 0x7F7FFFFF, 0x00800000])


def main():
    rng = random.Random(20260101)
    passed = 0
    failed = 0

    def check(case, expected):
        nonlocal passed, failed
        got = fp32.fma(*case)
        if got == expected:
            passed += 1
        else:
            failed += 1
            if failed <= 10:
                print("MISMATCH a=%08x b=%08x c=%08x np=%d na=%d got=%08x expected=%08x" % (case + (got, expected)))

    for *case, expected in DIRECTED:
        check(tuple(case), expected)
        reference = float64_reference(*case)
        if reference is not None:
            check(tuple(case), reference)

    # helpers
    assert fp32.int_to_fp32_exact(3, -1) == bits_of(1.5)
    assert fp32.int_to_fp32_exact(-(1 << 24), 0) == bits_of(-16777216.0)
    for integer, exp2 in ((1 << 24 | 1, 0), (1, -127), (1, 128)):
        try:
            fp32.int_to_fp32_exact(integer, exp2)
        except ValueError:
            passed += 1
        else:
            failed += 1
            print("MISMATCH int_to_fp32_exact(%d, %d) accepted" % (integer, exp2))

    skipped = 0
    for _ in range(100000):
        a = random_operand(rng)
        b = random_operand(rng)
        if rng.random() < 0.3:
            exact = fp32.from_bits(a) * fp32.from_bits(b)
            if math.isfinite(exact) and abs(exact) < 3e38:
                c = (fp32.to_bits(-exact) ^ rng.getrandbits(rng.randrange(1, 12))) & 0xFFFFFFFF
            else:
                c = random_operand(rng)
        else:
            c = random_operand(rng)
        case = (a, b, c, rng.getrandbits(1), rng.getrandbits(1))
        reference = float64_reference(*case)
        if reference is None:
            skipped += 1
            finite = all((x >> 23) & 0xFF != 0xFF for x in (a, b, c))
            if finite:
                check(case, fraction_reference(*case))
            continue
        check(case, reference)

    print("%d random cases inexact in float64, checked against rationals" % skipped)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
