"""Ingest of one dump word: code discriminator, carrier phase and prompt power."""

import math

from model import fp32

CORDIC_STEPS = 14
CORDIC_WIDTH = 18
CORDIC_ANGLES = tuple(int(math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5))
                      for i in range(CORDIC_STEPS))


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def fields(data):
    """Split a dump word into its six correlator values, scale and echo."""
    values = [signed8(data >> (8 * i)) for i in range(6)]
    scale = (data >> 48) & 0xF
    echo = (data >> 56) & 0xFF
    return values, scale, echo


def wrap(value, width=CORDIC_WIDTH):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def code_discriminator(ie, qe, il, ql):
    """D = sign(E - L) * floor(|E - L| * 2^15 / (E + L)) * 2^-15 as FP32 bits."""
    early = ie * ie + qe * qe
    late = il * il + ql * ql
    total = early + late
    if total == 0:
        return 0
    # Restoring division, one quotient bit per step.
    dividend = abs(early - late) << 15
    quotient = 0
    remainder = 0
    for bit in range(dividend.bit_length() - 1, -1, -1):
        remainder = (remainder << 1) | ((dividend >> bit) & 1)
        quotient <<= 1
        if remainder >= total:
            remainder -= total
            quotient |= 1
    if early < late:
        quotient = -quotient
    return fp32.int_to_fp32_exact(quotient, -15) if quotient else 0


def carrier_phase_units(ip, qp):
    """Two-quadrant CORDIC arctangent in units of 2^-16 cycle."""
    if ip == 0 and qp == 0:
        return 0
    if ip < 0 or (ip == 0 and qp < 0):
        ip, qp = -ip, -qp
    x = wrap(ip << 6)
    y = wrap(qp << 6)
    z = 0
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = wrap(x + (y >> i)), wrap(y - (x >> i)), wrap(z + CORDIC_ANGLES[i])
        else:
            x, y, z = wrap(x - (y >> i)), wrap(y + (x >> i)), wrap(z - CORDIC_ANGLES[i])
    return z


def carrier_phase(ip, qp):
    units = carrier_phase_units(ip, qp)
    return fp32.int_to_fp32_exact(units, -16) if units else 0


def prompt_power(ip, qp, scale):
    power = ip * ip + qp * qp
    return fp32.int_to_fp32_exact(power, 2 * scale) if power else 0


def ingest(data):
    """Return (D, phase, P) as FP32 patterns for one dump word."""
    (ie, qe, ip, qp, il, ql), scale, _ = fields(data)
    return (code_discriminator(ie, qe, il, ql),
            carrier_phase(ip, qp),
            prompt_power(ip, qp, scale))


def at_least(value_bits, threshold_bits):
    """FP32 comparison value >= threshold; false when either is a NaN."""
    if fp32.is_nan(value_bits) or fp32.is_nan(threshold_bits):
        return False
    return fp32.from_bits(value_bits) >= fp32.from_bits(threshold_bits)
