"""Write the ingest and NCO rounding vectors for the front-end testbenches."""

import argparse
import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model import fp32  # noqa: E402
from model import ingest  # noqa: E402

CHANNELS = 36
BANDS = 3
SIGNALS = CHANNELS * BANDS
QUIET_NAN = 0x7FC00000
NEGATIVE_NAN = 0xFFC00001


def pack_word(ie, qe, ip, qp, il, ql, scale, echo, reserved=0):
    word = 0
    for position, value in enumerate((ie, qe, ip, qp, il, ql)):
        word |= (value & 0xFF) << (8 * position)
    return word | (scale << 48) | (reserved << 52) | (echo << 56)


def random_component(rng):
    pick = rng.random()
    if pick < 0.08:
        return -128
    if pick < 0.14:
        return 0
    if pick < 0.18:
        return 127
    if pick < 0.45:
        return rng.randint(-8, 8)
    return rng.randint(-128, 127)


def corner_words(echo):
    """Words that reach the edges of the arithmetic."""
    words = [
        pack_word(-128, -128, -128, -128, -128, -128, 15, echo),
        pack_word(0, 0, 0, 0, 0, 0, 15, echo),
        pack_word(0, 0, 0, 5, 3, 0, 0, echo),
        pack_word(7, 0, 0, -5, 0, 0, 1, echo),
        pack_word(0, 0, 0, -128, 0, 0, 15, echo),
        pack_word(-128, 0, -128, 0, 0, 0, 15, echo),
        pack_word(0, 0, 127, -128, -128, 0, 7, echo),
        pack_word(1, 0, -1, 0, 0, 0, 0, echo),
        pack_word(0, 0, -1, -1, 1, 0, 0, echo),
        pack_word(127, 127, 127, 127, 127, 127, 15, echo),
        pack_word(-128, -128, 1, 0, -128, 127, 3, echo),
        pack_word(-128, 127, 0, 1, -128, -128, 2, echo),
        pack_word(5, 5, -128, 127, 5, 5, 4, echo, reserved=0xF),
        pack_word(0, 0, 0, 0, 1, 1, 9, echo),
        pack_word(1, 0, 1, 0, 0, 0, 0, echo),
        pack_word(-1, 0, 0, 1, 0, -1, 0, echo),
    ]
    # |E - L| = 1 against a large E + L gives a zero quotient with E < L
    words.append(pack_word(127, 127, 64, -64, 127, -128, 5, echo))
    words.append(pack_word(-128, 0, 3, 4, 0, 127, 6, echo))
    return words


def write_epoch(out, rng, bank, corners, threshold_kind):
    expected_echo = rng.randint(0, 255)
    echo_checked = rng.random() < 0.7 or corners
    tracked = [rng.random() < 0.8 for _ in range(CHANNELS)]
    echo_skip = [rng.random() < 0.15 for _ in range(CHANNELS)]
    present = [rng.random() < 0.9 for _ in range(SIGNALS)]
    words = {}
    corner_list = corner_words(expected_echo) if corners else []
    for signal in range(SIGNALS):
        if not present[signal]:
            continue
        if corner_list and signal % 3 == 0:
            word = corner_list[(signal // 3) % len(corner_list)]
        else:
            echo = expected_echo if rng.random() < 0.85 else rng.randint(0, 255)
            components = [random_component(rng) for _ in range(6)]
            word = pack_word(*components, rng.randint(0, 15), echo, rng.randint(0, 15))
        words[signal] = word
    if corners:
        tracked = [True] * CHANNELS
        for signal in range(SIGNALS):
            if signal % 3 == 0:
                present[signal] = True
                words[signal] = corner_list[(signal // 3) % len(corner_list)]

    powers = [ingest.measure(word)["power"] for word in words.values()]
    if threshold_kind == "equal":
        threshold = rng.choice(powers)
    elif threshold_kind == "zero":
        threshold = 0
    elif threshold_kind == "negative_zero":
        threshold = 0x80000000
    elif threshold_kind == "negative":
        threshold = fp32.to_bits(-1000.0)
    elif threshold_kind == "nan":
        threshold = rng.choice([QUIET_NAN, NEGATIVE_NAN, 0x7F800001])
    elif threshold_kind == "infinity":
        threshold = 0x7F800000
    elif threshold_kind == "subnormal":
        threshold = 0x00000001
    else:
        threshold = fp32.to_bits(rng.choice([1.0, 50.0, 300.0, 2000.0, 1.0e5, 1.0e8]) * rng.random())

    present_mask = sum(1 << signal for signal in range(SIGNALS) if present[signal])
    tracked_mask = sum(1 << channel for channel in range(CHANNELS) if tracked[channel])
    skip_mask = sum(1 << channel for channel in range(CHANNELS) if echo_skip[channel])
    out.write("epoch %x %027x %02x %x %09x %09x %08x\n" % (
        bank, present_mask, expected_echo, int(echo_checked), tracked_mask, skip_mask, threshold))
    for signal, word in sorted(words.items()):
        out.write("word %02x %08x %08x\n" % (signal, word & 0xFFFFFFFF, word >> 32))

    mismatches = 0
    absents = 0
    for channel in range(CHANNELS):
        fields = []
        present_bits = 0
        for band in range(BANDS):
            signal = band * CHANNELS + channel
            result = ingest.ingest_signal(
                words.get(signal, 0), tracked[channel], present[signal], expected_echo,
                echo_checked and not echo_skip[channel], threshold)
            fields += [result["code"], result["phase"]]
            present_bits |= int(result["present"]) << band
            mismatches += int(result["echo_mismatch"])
            absents += int(result["absent"])
        out.write("expect %02x %s %x\n" % (channel, " ".join("%08x" % field for field in fields),
                                           present_bits))
    out.write("counts %x %x\n" % (mismatches, absents))


def write_ingest(path, seed, epochs):
    rng = random.Random(seed)
    kinds = ["random", "equal", "zero", "negative_zero", "negative", "nan", "infinity", "subnormal"]
    with open(path, "w") as out:
        for epoch in range(epochs):
            corners = epoch % 4 == 1
            write_epoch(out, rng, epoch & 1, corners, kinds[epoch % len(kinds)])
        out.write("done\n")


def round_to_int32(bits):
    """FP32 to signed 32-bit: nearest with ties to even, saturating, NaN to 2^31 - 1."""
    if fp32.is_nan(bits):
        return 0x7FFFFFFF
    if fp32.is_infinite(bits):
        return 0x80000000 if bits >> 31 else 0x7FFFFFFF
    sign, significand, exponent = fp32.unpack(bits)
    if significand == 0:
        return 0
    if exponent >= 0:
        magnitude = significand << exponent
    else:
        shift = -exponent
        magnitude = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and magnitude & 1):
            magnitude += 1
    value = -magnitude if sign else magnitude
    value = max(-(1 << 31), min((1 << 31) - 1, value))
    return value & 0xFFFFFFFF


def rounding_values(rng, count):
    values = []
    for integer in range(-6, 7):
        values.append(fp32.to_bits(integer + 0.5))
        values.append(fp32.to_bits(integer + 0.25))
        values.append(fp32.to_bits(integer + 0.75))
    values += [fp32.to_bits(v) for v in (0.0, 0.4999999, 0.5000001, 1.0, -1.0, 2.0 ** 23 + 0.5)]
    values += [0x80000000, 0x00000001, 0x807FFFFF, 0x00400000]
    for power in (30, 31, 32, 40, 100):
        values += [fp32.to_bits(2.0 ** power), fp32.to_bits(-(2.0 ** power))]
    values += [fp32.to_bits(2.0 ** 31 - 128), fp32.to_bits(-(2.0 ** 31 - 128)), 0x4EFFFFFF, 0xCEFFFFFF]
    values += [0x7F800000, 0xFF800000, QUIET_NAN, NEGATIVE_NAN, 0x7F800001, 0xFFFFFFFF]
    for exponent in range(126, 160):
        values.append((exponent << 23) | rng.getrandbits(23) | (rng.getrandbits(1) << 31))
        values.append((exponent << 23) | (1 << 22) | (rng.getrandbits(1) << 31))
    while len(values) < count:
        pick = rng.random()
        if pick < 0.4:
            magnitude = rng.uniform(0, 2.0 ** rng.randint(0, 33))
            values.append(fp32.to_bits(magnitude if rng.random() < 0.5 else -magnitude))
        elif pick < 0.7:
            integer = rng.randint(-(1 << 24), 1 << 24)
            values.append(fp32.to_bits(integer + 0.5))
        else:
            values.append(rng.getrandbits(32))
    return values


def write_rounding(path, seed, count):
    rng = random.Random(seed)
    with open(path, "w") as out:
        for bits in rounding_values(rng, count):
            out.write("%08x %08x\n" % (bits, round_to_int32(bits)))


def self_check():
    """The rounding reference against Python's own round half to even."""
    checks = {1.5: 2, 2.5: 2, -1.5: -2, -2.5: -2, 0.5: 0, -0.5: 0, 3.49: 3, 2.0 ** 31: (1 << 31) - 1}
    for value, expected in checks.items():
        bits = struct.unpack("<I", struct.pack("<f", value))[0]
        got = round_to_int32(bits)
        got = got - (1 << 32) if got >> 31 else got
        if got != expected:
            raise SystemExit("rounding reference wrong for %r: %d" % (value, got))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--epochs", type=int, default=24)
    parser.add_argument("--rounding", type=int, default=2000)
    arguments = parser.parse_args()
    self_check()
    write_ingest(os.path.join(arguments.directory, "ingest_vectors.txt"), arguments.seed, arguments.epochs)
    write_rounding(os.path.join(arguments.directory, "rounding_vectors.txt"), arguments.seed,
                   arguments.rounding)


if __name__ == "__main__":
    main()
