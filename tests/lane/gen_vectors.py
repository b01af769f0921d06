import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)
from model import fp32  # noqa: E402
from test_fp32 import DIRECTED  # noqa: E402

SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00FFFFFF, 0x3F800000, 0xBF800000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000,
    0xFFC00000, 0x7F800001, 0x3F7FFFFF, 0x3F800001,
]


def pack(sign, field, fraction):
    return (sign << 31) | (field << 23) | fraction


def random_normal(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def sparse_fraction(rng):
    """A fraction with a few set bits, so that sums carry and tie often."""
    fraction = 0
    for _ in range(rng.randint(0, 3)):
        fraction |= 1 << rng.randrange(23)
    if rng.random() < 0.3:
        fraction = (1 << 23) - 1 - fraction
    return fraction


def family_random(rng):
    return rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)


def family_near(rng):
    return random_normal(rng, 110, 144), random_normal(rng, 110, 144), random_normal(rng, 100, 154)


def family_cancel(rng):
    a = random_normal(rng, 60, 190)
    b = random_normal(rng, 60, 190)
    exact = fp32.from_bits(a) * fp32.from_bits(b)
    c = fp32.to_bits(-exact)
    if (c >> 23) & 0xFF in (0, 255):
        return a, b, rng.getrandbits(32)
    flip = rng.getrandbits(rng.randint(0, 24))
    if rng.random() < 0.5:
        c ^= flip
    else:
        c = (c & 0xFF800000) | (((c & 0x7FFFFF) + rng.randint(-3, 3)) & 0x7FFFFF)
    return a, b, c


def family_alignment(rng):
    """Walk the addend across every alignment shift and past both ends."""
    field_a = rng.randint(60, 190)
    field_b = rng.randint(60, 190)
    shift = rng.randint(-30, 140)
    field_c = field_a + field_b - 100 - shift
    if not 1 <= field_c <= 254:
        field_c = rng.randint(1, 254)
    a = pack(rng.getrandbits(1), field_a, sparse_fraction(rng) if rng.random() < 0.5 else rng.getrandbits(23))
    b = pack(rng.getrandbits(1), field_b, sparse_fraction(rng) if rng.random() < 0.5 else rng.getrandbits(23))
    c = pack(rng.getrandbits(1), field_c, sparse_fraction(rng) if rng.random() < 0.5 else rng.getrandbits(23))
    return a, b, c


def family_sticky_edge(rng):
    """A tiny subtracted addend whose lowest set bit lands at, just above or
    just below the bottom of the sum window, with the difference of the
    window parts an exact tie or one unit off it."""
    trailing = rng.randint(0, 20)
    offset = rng.choice([-1, 0, 1])
    addend = (rng.getrandbits(23 - trailing) << 1 | 1) | (1 << (23 - trailing))
    in_window = addend << 1 if offset < 0 else addend >> offset
    target = (in_window + (1 << 23) + rng.choice([-1, 0, 0, 1])) % (1 << 24)
    while True:
        significand_b = rng.getrandbits(23) | (1 << 23) | 1
        significand_a = target * pow(significand_b, -1, 1 << 24) % (1 << 24)
        if significand_a >> 23 and significand_a * significand_b >= 1 << 47:
            break
    field_a = rng.randint(100, 150)
    field_b = rng.randint(100, 150)
    field_c = field_a + field_b - 150 - trailing - offset
    sign_a = rng.getrandbits(1)
    sign_b = rng.getrandbits(1)
    a = pack(sign_a, field_a, significand_a & 0x7FFFFF)
    b = pack(sign_b, field_b, significand_b & 0x7FFFFF)
    c = pack(sign_a ^ sign_b ^ 1, field_c, (addend << trailing) & 0x7FFFFF)
    return a, b, c


def family_tie(rng):
    """Products with exactly 25 significant bits are exact ties."""
    while True:
        left = rng.randrange(1 << 11, 1 << 13) | 1
        right = rng.randrange(1 << 11, 1 << 14) | 1
        product = left * right
        if product.bit_length() == 25:
            break
    width_left = left.bit_length()
    width_right = right.bit_length()
    field_a = rng.randint(90, 160)
    field_b = rng.randint(90, 160)
    a = pack(rng.getrandbits(1), field_a, (left << (24 - width_left)) & 0x7FFFFF)
    b = pack(rng.getrandbits(1), field_b, (right << (24 - width_right)) & 0x7FFFFF)
    choice = rng.random()
    if choice < 0.5:
        c = rng.choice([0x00000000, 0x80000000])
    elif choice < 0.8:
        c = pack(rng.getrandbits(1), max(1, field_a + field_b - 127 - rng.randint(30, 60)), rng.getrandbits(23))
    else:
        c = random_normal(rng)
    return a, b, c


def family_range_ends(rng):
    """Products near the bottom and top of the exponent range."""
    if rng.random() < 0.5:
        total = rng.randint(100, 132)
    else:
        total = rng.randint(370, 384)
    field_a = rng.randint(max(1, total - 254), min(254, total - 1))
    field_b = total - field_a
    a = pack(rng.getrandbits(1), field_a, rng.choice([rng.getrandbits(23), 0x7FFFFF, 0, sparse_fraction(rng)]))
    b = pack(rng.getrandbits(1), field_b, rng.choice([rng.getrandbits(23), 0x7FFFFF, 0, sparse_fraction(rng)]))
    choice = rng.random()
    if choice < 0.4:
        c = rng.choice([0x00000000, 0x80000000, 0x00000001, 0x80400000])
    elif choice < 0.7:
        c = pack(rng.getrandbits(1), rng.randint(1, 4), rng.getrandbits(23))
    else:
        c = pack(rng.getrandbits(1), rng.randint(250, 254), rng.choice([rng.getrandbits(23), 0x7FFFFF]))
    return a, b, c


def family_special(rng):
    def pick():
        roll = rng.random()
        if roll < 0.5:
            return rng.choice(SPECIALS)
        if roll < 0.7:
            return pack(rng.getrandbits(1), 0, rng.getrandbits(23))
        if roll < 0.8:
            return pack(rng.getrandbits(1), 255, rng.getrandbits(23))
        return random_normal(rng)
    return pick(), pick(), pick()


FAMILIES = [
    (family_random, 25),
    (family_near, 15),
    (family_cancel, 15),
    (family_alignment, 15),
    (family_tie, 10),
    (family_sticky_edge, 10),
    (family_range_ends, 10),
    (family_special, 5),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    functions = [family for family, _ in FAMILIES]
    weights = [weight for _, weight in FAMILIES]
    cases = [tuple(case[:5]) for case in DIRECTED]
    while len(cases) < arguments.count:
        a, b, c = rng.choices(functions, weights)[0](rng)
        cases.append((a, b, c, rng.getrandbits(1), rng.getrandbits(1)))

    # Every vector is one issue. A line with a zero flag first is an idle
    # cycle, inserted now and then to exercise the stage clock gates.
    with open(arguments.output, "w") as stream:
        for a, b, c, negate_product, negate_addend in cases:
            if rng.random() < 0.02:
                stream.write("0 %08x %08x %08x %08x\n" % tuple(rng.getrandbits(32) for _ in range(4)))
            expected = fp32.fma(a, b, c, negate_product, negate_addend)
            flags = 4 | (negate_product << 1) | negate_addend
            stream.write("%x %08x %08x %08x %08x\n" % (flags, a, b, c, expected))
    print("wrote %d operations to %s" % (len(cases), arguments.output))


if __name__ == "__main__":
    main()
