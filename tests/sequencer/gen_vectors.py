#!/usr/bin/env python3
"""Write the sequencer testbench's stimulus and the model's expected results."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import filter as model  # noqa: E402
from model import fp32  # noqa: E402

CHANNELS = 36
BITS = fp32.to_bits


def configuration(rng):
    values = {name: BITS(rng.uniform(0.1, 2.0)) for name in model.CONFIG_NAMES}
    values["T"] = BITS(1e-3)
    values["T2"] = BITS(5e-7)
    values["CR"] = BITS(rng.uniform(0.5, 2.0))
    for band in range(3):
        values["SC%d" % band] = BITS(rng.uniform(3e6, 6e6))
        values["SP%d" % band] = BITS(rng.uniform(2e3, 4e3))
    values["ISC0"] = BITS(1.0 / fp32.from_bits(values["SC0"]))
    for name in ("QRR", "QRV", "QRA", "QVV", "QVA", "QAA", "QI", "QB"):
        values[name] = BITS(rng.uniform(1e-6, 1e-3))
    for band in range(3):
        values["RP%d" % band] = BITS(rng.uniform(0.5, 4.0))
        values["RC%d" % band] = BITS(rng.uniform(1e-4, 1e-3))
        values["GP%d" % band] = BITS(rng.uniform(100.0, 300.0))
        values["GC%d" % band] = BITS(rng.uniform(0.18, 0.26))
    values["G2"] = BITS(1.65)
    values["G5"] = BITS(1.79)
    values["PTH"] = BITS(1.0)
    return [values[name] for name in model.CONFIG_NAMES]


def initial_channel(rng):
    x = [BITS(rng.uniform(-5, 5)) for _ in range(6)]
    scale = [4.0, 0.5, 0.1, 1.0, 0.3, 0.3]
    P = [0] * 21
    for (i, j) in model.ELEMENT_PAIRS:
        value = scale[i] * scale[j] * (1.0 if i == j else rng.uniform(-0.3, 0.3))
        P[model.element(i, j)] = BITS(value)
    dp = BITS(rng.uniform(-1, 1))
    nco = [rng.getrandbits(32) for _ in range(6)]
    return {"x": x, "P": P, "dp": dp, "nco": nco}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--epochs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    # Channels 0, 1 and 35 are always tracked, so the first, second and last
    # places of the epoch are covered; the rest are drawn.
    tracked = [c in (0, 1, 35) or rng.random() < 0.3 for c in range(CHANNELS)]
    config = configuration(rng)
    channels = [initial_channel(rng) for _ in range(CHANNELS)]

    words = [arguments.epochs]
    mask = sum(1 << c for c in range(CHANNELS) if tracked[c])
    words += [mask & 0xFFFFFFFF, mask >> 32]
    words += config
    for channel in channels:
        words += channel["x"] + channel["P"] + [channel["dp"]] + channel["nco"]

    for epoch in range(arguments.epochs):
        stimulus = []
        for c in range(CHANNELS):
            code = [BITS(rng.uniform(-0.5, 0.5)) for _ in range(3)]
            phase = [BITS(rng.uniform(-0.25, 0.25)) for _ in range(3)]
            if epoch == 0 and c < 8:
                present = [(c >> band) & 1 == 0 for band in range(3)]
            else:
                present = [rng.random() < 0.8 for _ in range(3)]
            # Ingest delay before the channel's measurements are offered; a
            # few long ones make the sequencer wait between satellites.
            delay = rng.choice([0, 0, 0, 1, 2, 5]) if rng.random() < 0.9 else rng.randint(300, 700)
            stimulus.append((code, phase, present, delay))
            words += code + phase + [sum(1 << b for b in range(3) if present[b]), delay]

        for c in range(CHANNELS):
            channel = channels[c]
            if tracked[c]:
                code, phase, present, _ = stimulus[c]
                result = model.satellite_epoch(channel["x"], channel["P"], channel["dp"],
                                               code, phase, present, config)
                channel["x"] = result["x"]
                channel["P"] = result["P"]
                channel["dp"] = result["dp"]
                nco_values = result["nco_values"]
            else:
                nco_values = [0] * 6
            words += channel["x"] + channel["P"] + [channel["dp"]] + nco_values

    with open(arguments.output, "w") as handle:
        for word in words:
            handle.write("%08x\n" % (word & 0xFFFFFFFF))


if __name__ == "__main__":
    main()
