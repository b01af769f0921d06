"""Bit-exact ingest arithmetic: discriminators, prompt power and presence."""

import math

from model import fp32

CORDIC_ITERATIONS = 14
CORDIC_WIDTH = 18
QUOTIENT_BITS = 16

# A(i) in units of 2^-16 cycle
ATAN_TABLE = [round(65536.0 * math.atan(2.0 ** -i) / (2.0 * math.pi)) for i in range(CORDIC_ITERATIONS)]


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def wrap(value, width=CORDIC_WIDTH):
    """Reduce an integer to a width-bit two's-complement value."""
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack_word(word):
    """Split a 64-bit dump word into its fields."""
    return {
        "ie": signed8(word),
        "qe": signed8(word >> 8),
        "ip": signed8(word >> 16),
        "qp": signed8(word >> 24),
        "il": signed8(word >> 32),
        "ql": signed8(word >> 40),
        "scale": (word >> 48) & 0xF,
        "echo": (word >> 56) & 0xFF,
    }


def restoring_quotient(numerator, divisor, bits=QUOTIENT_BITS):
    """Restoring division for quotients below 2^bits, one bit per step."""
    remainder = 0
    quotient = 0
    for position in range(numerator.bit_length() - 1, -1, -1):
        remainder = (remainder << 1) | ((numerator >> position) & 1)
        bit = 0
        if remainder >= divisor:
            remainder -= divisor
            bit = 1
        quotient = (quotient << 1) | bit
    assert quotient < (1 << bits)
    assert quotient == numerator // divisor
    return quotient


def code_discriminator(ie, qe, il, ql):
    """Return D = sign(E - L) * q * 2^-15 as an FP32 pattern."""
    early = ie * ie + qe * qe
    late = il * il + ql * ql
    total = early + late
    if total == 0:
        return 0
    quotient = restoring_quotient(abs(early - late) << 15, total)
    signed = -quotient if early < late else quotient
    return fp32.int_to_fp32_exact(signed, -15)


def cordic_angle(ip, qp):
    """Return z14 of the two-quadrant CORDIC, in units of 2^-16 cycle."""
    if ip == 0 and qp == 0:
        return 0
    x, y = ip, qp
    if ip < 0 or (ip == 0 and qp < 0):
        x, y = -ip, -qp
    x = wrap(x << 6)
    y = wrap(y << 6)
    z = 0
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = wrap(x + (y >> i)), wrap(y - (x >> i)), wrap(z + ATAN_TABLE[i])
        else:
            x, y, z = wrap(x - (y >> i)), wrap(y + (x >> i)), wrap(z - ATAN_TABLE[i])
    return z


def carrier_phase(ip, qp):
    """Return the carrier phase in cycles as an FP32 pattern."""
    return fp32.int_to_fp32_exact(cordic_angle(ip, qp), -16)


def prompt_power(ip, qp, scale):
    """Return P = (ip^2 + qp^2) * 2^(2 * scale) as an FP32 pattern."""
    return fp32.int_to_fp32_exact(ip * ip + qp * qp, 2 * scale)


def fp32_greater_equal(a, b):
    """IEEE comparison a >= b of two FP32 patterns; false when either is NaN."""
    if fp32.is_nan(a) or fp32.is_nan(b):
        return False
    return fp32.from_bits(a) >= fp32.from_bits(b)


def measure(word):
    """Return the code discriminator, carrier phase and prompt power of a word."""
    fields = unpack_word(word)
    return {
        "code": code_discriminator(fields["ie"], fields["qe"], fields["il"], fields["ql"]),
        "phase": carrier_phase(fields["ip"], fields["qp"]),
        "power": prompt_power(fields["ip"], fields["qp"], fields["scale"]),
        "echo": fields["echo"],
    }


def ingest_signal(word, tracked, arrived, expected_echo, echo_checked, power_threshold):
    """Return the measurements of one signal as the hand-off carries them.

    A signal without a word, or of an untracked channel, carries zero
    measurements. The flags say whether the echo differed (counted only
    where the check is made) and whether a tracked signal is absent.
    """
    result = {"code": 0, "phase": 0, "present": False, "echo_mismatch": False, "absent": False}
    if not tracked:
        return result
    if not arrived:
        result["absent"] = True
        return result
    values = measure(word)
    mismatch = echo_checked and values["echo"] != expected_echo
    present = not mismatch and fp32_greater_equal(values["power"], power_threshold)
    result.update(code=values["code"], phase=values["phase"], present=present,
                  echo_mismatch=mismatch, absent=not present)
    return result
