"""Closed tracking loop around the bit-exact filter, and the handover variance case."""

import json
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import filter as model  # noqa: E402
from model import fp32  # noqa: E402

CONFIG_FILE = os.path.join(ROOT, "tests", "cases", "config_default.json")

LIGHT = 299792458.0
CARRIERS = (1575.42e6, 1227.60e6, 1176.45e6)
CHIP_RATES = (1.023e6, 1.023e6, 10.23e6)
WAVELENGTHS = tuple(LIGHT / frequency for frequency in CARRIERS)
CHIPS = tuple(LIGHT / rate for rate in CHIP_RATES)
EPOCH = 1e-3


def load_configuration():
    """Register values of tests/cases/config_default.json by name, as FP32 patterns."""
    with open(CONFIG_FILE) as handle:
        raw = json.load(handle)
    values = raw.get("registers", raw)
    config = {}
    for name in model.CONFIG_NAMES:
        value = values[name]
        config[name] = int(value, 16) if isinstance(value, str) else fp32.to_bits(float(value))
    return config


def value_of(config, name):
    return fp32.from_bits(config[name])


# NCO words are rates. The loop runs with a carrier word of 2^-10 Hz, one
# unit being 0.19 mm/s on L1 (the 32-bit word spans +-2.1 MHz), and a code
# word of 2^-20 chip/s, 0.28 mm/s at 1.023 Mchip/s. dp follows only the L1
# carrier's rounding, so the other five words drift from it by their own
# rounding residuals. With a unit of several mm/s that drift breaks lock
# within half a second, hence these scales.
CARRIER_UNITS_PER_HZ = 2.0 ** 10
CODE_UNITS_PER_CHIP_RATE = 2.0 ** 20


def loop_configuration(nco_from_file=False):
    config = load_configuration()
    if nco_from_file:
        return config
    for band in range(3):
        config["SC%d" % band] = fp32.to_bits(CARRIER_UNITS_PER_HZ / WAVELENGTHS[band])
        config["SP%d" % band] = fp32.to_bits(CODE_UNITS_PER_CHIP_RATE * CHIP_RATES[band] / LIGHT)
    config["ISC0"] = fp32.to_bits(1.0 / value_of(config, "SC0"))
    return config


# CLOSED LOOP

def round_to_word(value):
    """Nearest, ties to even, saturating to signed 32 bits."""
    return max(-2 ** 31, min(2 ** 31 - 1, round(value)))


def wrap_word(word):
    return (word + 2 ** 31) % 2 ** 32 - 2 ** 31


def code_discriminator(error_chips):
    """Normalized early-minus-late power at +-0.5 chip, rounded as ingest does it.

    The sign is that of the error, so that D / 4 is the error in chips near
    lock. The configuration's GP carries the sign of the correlator's own
    convention.
    """
    early = max(0.0, 1.0 - abs(error_chips + 0.5)) ** 2
    late = max(0.0, 1.0 - abs(error_chips - 0.5)) ** 2
    if early + late == 0:
        return 0.0
    quotient = math.floor(abs(late - early) * 2 ** 15 / (late + early))
    return math.copysign(quotient * 2.0 ** -15, late - early)


def carrier_discriminator(phase_cycles):
    """Two-quadrant arctangent: the phase folded into [-0.25, 0.25), in 2^-16 cycle."""
    folded = (phase_cycles + 0.25) % 0.5 - 0.25
    return round(folded * 2 ** 16) / 2 ** 16


class Truth:
    def __init__(self):
        self.range0, self.rate0, self.acceleration, self.jerk = 2.1e7, -312.0, 1.5, 0.4
        self.divergence_rate = 0.002         # m/s of ionospheric divergence on L1
        self.factors = (1.0, (CARRIERS[0] / CARRIERS[1]) ** 2, (CARRIERS[0] / CARRIERS[2]) ** 2)

    def range(self, t):
        return self.range0 + self.rate0 * t + self.acceleration * t * t / 2 + self.jerk * t ** 3 / 6

    def rate(self, t):
        return self.rate0 + self.acceleration * t + self.jerk * t * t / 2

    def divergence(self, t):
        return self.divergence_rate * t


def run_loop(epochs=300, noise=True, seed=7, absent=(), nco_from_file=False):
    """Track one satellite; return per-epoch true errors of the L1 carrier replica."""
    config = loop_configuration(nco_from_file)
    units = [value_of(config, name) for name in ("SC0", "SP0", "SC1", "SP1", "SC2", "SP2")]
    code_gain = [value_of(config, "GP%d" % band) for band in range(3)]
    carrier_gain = [value_of(config, "GC%d" % band) for band in range(3)]
    code_sigma = [math.sqrt(value_of(config, "RP%d" % band)) for band in range(3)]
    carrier_sigma = [math.sqrt(value_of(config, "RC%d" % band)) for band in range(3)]
    truth = Truth()
    rng = random.Random(seed)

    # handover: replicas aligned with code and carrier, rate and range off
    range_error, rate_error = 0.012, 0.5
    rate = truth.rate(0.0) - rate_error
    words = [round_to_word(rate * unit) for unit in units]
    replica = [truth.range(0.0) - range_error] * 6
    x = [0] * 6
    variances = (1e-4, 1.0, 25.0, 1e-4, 1e-4, 1e-4)
    P = [fp32.to_bits(variances[i]) if i == j else 0 for i, j in model.ELEMENT_PAIRS]
    dp = 0

    sets = {-1: words}
    history = []
    for epoch in range(epochs):
        # set N is in force from the integration of dump N + 2
        in_force = sets.get(epoch - 2, words)
        rates = [in_force[signal] / units[signal] for signal in range(6)]
        middle = epoch * EPOCH + EPOCH / 2
        centre = [replica[signal] + rates[signal] * EPOCH / 2 for signal in range(6)]

        codes, phases = [], []
        for band in range(3):
            shift = truth.factors[band] * truth.divergence(middle)
            code_error = truth.range(middle) + shift - centre[2 * band + 1]
            carrier_error = truth.range(middle) - shift - centre[2 * band]
            code_noise = rng.gauss(0.0, code_sigma[band]) if noise else 0.0
            carrier_noise = rng.gauss(0.0, carrier_sigma[band]) if noise else 0.0
            discriminator = code_discriminator((code_error + code_noise) / CHIPS[band])
            codes.append(fp32.to_bits(math.copysign(1.0, code_gain[band]) * discriminator))
            phases.append(fp32.to_bits(carrier_discriminator(
                (carrier_error + carrier_noise) / carrier_gain[band])))

        present = [band not in absent or not absent[band](epoch) for band in range(3)] \
            if absent else [True, True, True]
        out = model.satellite_epoch(x, P, dp, codes, phases, present, config)
        x, P, dp = out["x"], out["P"], out["dp"]
        previous = sets.get(epoch - 1, words)
        sets[epoch] = [wrap_word(previous[signal]
                                 + round_to_word(fp32.from_bits(out["nco_values"][signal])))
                       for signal in range(6)]

        replica = [replica[signal] + rates[signal] * EPOCH for signal in range(6)]
        history.append({
            "range": truth.range(middle) - truth.divergence(middle) - centre[0],
            "rate": truth.rate(middle) - rates[0],
            "P": [fp32.from_bits(P[model.element(i, i)]) for i in range(6)],
        })
    return history


def window_maxima(history, key, size=50):
    return [max(abs(entry[key]) for entry in history[start:start + size])
            for start in range(0, len(history), size)]


def test_loop_converges_without_noise():
    history = run_loop(noise=False)
    ranges = window_maxima(history, "range")
    rates = window_maxima(history, "rate")
    print("noise-free range error maxima per 50 epochs (m):", ["%.2e" % v for v in ranges])
    print("noise-free rate error maxima per 50 epochs (m/s):", ["%.2e" % v for v in rates])
    for earlier, later in zip(ranges, ranges[1:]):
        assert later <= earlier
    for earlier, later in zip(rates, rates[1:]):
        assert later <= max(earlier, 2e-3)
    assert ranges[-1] < 6e-3 and rates[-1] < 5e-3


def test_loop_holds_carrier_lock_with_noise():
    history = run_loop(noise=True)
    ranges = window_maxima(history, "range")
    rates = window_maxima(history, "rate")
    print("range error maxima per 50 epochs (m):", ["%.2e" % v for v in ranges])
    print("rate error maxima per 50 epochs (m/s):", ["%.2e" % v for v in rates])
    quarter = WAVELENGTHS[0] / 8
    assert all(abs(entry["range"]) < quarter for entry in history)
    assert max(ranges[1:]) <= ranges[0] and max(rates[1:]) <= rates[0]
    assert all(value > 0 for entry in history for value in entry["P"])


def test_loop_rides_through_absent_bands():
    gaps = {1: lambda epoch: 60 <= epoch < 90, 2: lambda epoch: epoch % 7 == 0}
    history = run_loop(noise=True, absent=gaps)
    quarter = WAVELENGTHS[0] / 8
    assert all(abs(entry["range"]) < quarter for entry in history)


# HANDOVER VARIANCE CASE

def update_slice(index):
    """Operations of one scalar update, from its first u to its last write."""
    start = next(position for position, op in enumerate(model.OPERATIONS)
                 if op.name.startswith("u%d." % index))
    end = next((position for position, op in enumerate(model.OPERATIONS)
                if op.name.startswith("u%d." % (index + 1))), None)
    if end is None:
        end = next(position for position, op in enumerate(model.OPERATIONS)
                   if op.name.startswith("cmd."))
    return model.OPERATIONS[start:end]


def run_update(index, variances, variance_of_measurement, one_plus=None):
    """Run one update on a diagonal covariance; return (S, updated P by element)."""
    operations = update_slice(index)
    produced = {op.name for op in operations}
    environment = dict(model.CONSTANTS)
    if one_plus is not None:
        environment["onep"] = one_plus
    for name, value in loop_configuration().items():
        environment[model.config(name)] = value
    band = index // 2
    name = ("RC%d" if index % 2 else "RP%d") % band
    environment[model.config(name)] = fp32.to_bits(variance_of_measurement)
    for op in operations:
        for value in (op.a, op.b, op.c):
            if value is None or value in environment or value in produced:
                continue
            if value.startswith("P") and value[1].isdigit():
                e = int(value[1:].split(".")[0])
                i, j = model.ELEMENT_PAIRS[e]
                environment[value] = fp32.to_bits(variances[i]) if i == j else 0
            else:
                environment[value] = 0
    model.evaluate(environment, [True, True, True], operations)
    updated = {}
    for op in operations:
        if op.target is not None and op.target[0] == "P":
            updated[op.target[1]] = fp32.from_bits(environment[op.name])
    return fp32.from_bits(environment["u%d.S" % index]), updated


def carrier_row_variance(updated):
    p = lambda i, j: updated[model.element(i, j)]  # noqa: E731
    return p(0, 0) - 2 * p(0, 3) + p(3, 3)


HANDOVER_VARIANCES = (900.0, 100.0, 10.0, 25.0, 25.0, 25.0)


def test_handover_case_keeps_S_and_the_row_variance_positive():
    S, updated = run_update(1, HANDOVER_VARIANCES, 4e-6)
    row = carrier_row_variance(updated)
    print("L1 carrier row on the handover covariance: S = %r, updated h P h' = %.3e m2"
          % (S, row))
    assert S > 0
    assert row > 1e-3
    assert all(updated[model.element(i, i)] > 0 for i in range(6))


def test_handover_case_without_the_margin_goes_negative():
    S, updated = run_update(1, HANDOVER_VARIANCES, 4e-6, one_plus=model.CONSTANTS["one"])
    assert carrier_row_variance(updated) < 0


def test_every_update_keeps_S_positive_on_the_handover_covariance():
    for index in range(6):
        variance = 4e-6 if index % 2 else 0.04
        S, updated = run_update(index, HANDOVER_VARIANCES, variance)
        assert S > 0, index
        assert all(updated[model.element(i, i)] > 0 for i in range(6)), index


def test_configuration_suits_the_loop():
    config = load_configuration()
    assert abs(value_of(config, "ISC0") * value_of(config, "SC0") - 1.0) < 1e-6
    # dp rounds SC0 * d with the constant 1.5 * 2^23, exact below 2^22 steps,
    # which at 2^-10 Hz carrier units holds rate corrections up to 779 m/s
    assert value_of(config, "SC0") * 500.0 < 2 ** 22
    for band in range(3):
        assert abs(abs(value_of(config, "GP%d" % band)) - CHIPS[band] / 4) < 1e-3 * CHIPS[band]
        assert abs(abs(value_of(config, "GC%d" % band)) - WAVELENGTHS[band]) < 1e-6
