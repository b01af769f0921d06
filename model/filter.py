"""Per-satellite filter epoch as an ordered list of FP32 operations."""

from collections import namedtuple

from model import fp32

CONFIG_NAMES = (
    "T", "T2", "CR", "SC0", "SC1", "SC2", "SP0", "SP1", "SP2", "ISC0",
    "QRR", "QRV", "QRA", "QVV", "QVA", "QAA", "QI", "QB",
    "RP0", "RP1", "RP2", "RC0", "RC1", "RC2", "GP0", "GP1", "GP2",
    "GC0", "GC1", "GC2", "G2", "G5", "PTH",
)
CONFIG_ADDRESS = {name: address for address, name in enumerate(CONFIG_NAMES)}

CONSTANTS = {
    "one": 0x3F800000,
    "onep": 0x3F800020,    # 1 + 2^-18
    "magic": 0x4B400000,   # 1.5 * 2^23
    "zero": 0x00000000,
}

# kind is "fma" or "seed". band is the suppression class of a state or
# covariance write (None when always written), keep the value that stands
# when that band is absent, target ("x", i) or ("P", e) for state writes.
Operation = namedtuple(
    "Operation",
    "name kind a b c negate_product negate_addend band keep target",
)


def element(i, j):
    """Covariance element index of (i, j), upper triangle by rows."""
    if i > j:
        i, j = j, i
    return sum(6 - k for k in range(i)) + (j - i)


ELEMENT_PAIRS = [(i, j) for i in range(6) for j in range(i, 6)]


def config(name):
    return "cfg:" + name


def is_config(value):
    return value.startswith("cfg:")


class _Builder:
    def __init__(self):
        self.operations = []
        self.x = ["x%d.0" % i for i in range(6)]
        self.P = ["P%d.0" % e for e in range(21)]
        self.x_version = [0] * 6
        self.P_version = [0] * 21

    def fma(self, name, a, b, c, negate_product=False, negate_addend=False):
        self.operations.append(Operation(name, "fma", a, b, c, bool(negate_product),
                                         bool(negate_addend), None, None, None))
        return name

    def seed(self, name, value):
        self.operations.append(Operation(name, "seed", value, None, None, False, False,
                                         None, None, None))
        return name

    def write_x(self, i, a, b, c, negate_product=False, negate_addend=False, band=None):
        self.x_version[i] += 1
        name = "x%d.%d" % (i, self.x_version[i])
        self.operations.append(Operation(name, "fma", a, b, c, bool(negate_product),
                                         bool(negate_addend), band,
                                         self.x[i] if band is not None else None, ("x", i)))
        self.x[i] = name
        return name

    def write_P(self, e, a, b, c, negate_product=False, negate_addend=False, band=None):
        self.P_version[e] += 1
        name = "P%d.%d" % (e, self.P_version[e])
        self.operations.append(Operation(name, "fma", a, b, c, bool(negate_product),
                                         bool(negate_addend), band,
                                         self.P[e] if band is not None else None, ("P", e)))
        self.P[e] = name
        return name

    def p(self, i, j):
        return self.P[element(i, j)]


def path_rows(index):
    """State rows that the observation row of update index touches: r, I, bias."""
    band = index // 2
    return [0, 3] + ([] if band == 0 else [3 + band])


def pass_rows(index):
    """Row order of the covariance pass of update index.

    The rows on the next update's S path go first. After the last update,
    r, v and a go first because the command extrapolation waits for them.
    """
    leading = path_rows(index + 1) if index < 5 else [0, 1, 2]
    return leading + [i for i in range(6) if i not in leading]


def _prediction(builder):
    b = builder
    T, T2 = config("T"), config("T2")
    r, v, a = b.x[0], b.x[1], b.x[2]
    p = b.p

    # STATE
    b.fma("pr.r1", T, v, r)
    b.write_x(0, T2, a, "pr.r1")
    b.fma("pr.v1", T, a, v)
    b.write_x(1, "dp.0", "one", "pr.v1", negate_product=True)

    # RANGE, RATE AND ACCELERATION BLOCK
    # A = F P on rows 0 to 2, then P' = A F' + Q.
    b.fma("pr.t00", T, p(0, 1), p(0, 0))
    b.fma("pr.t01", T, p(1, 1), p(0, 1))
    b.fma("pr.t02", T, p(1, 2), p(0, 2))
    b.fma("pr.a11", T, p(1, 2), p(1, 1))
    b.fma("pr.a12", T, p(2, 2), p(1, 2))
    b.fma("pr.a00", T2, p(0, 2), "pr.t00")
    b.fma("pr.a01", T2, p(1, 2), "pr.t01")
    b.fma("pr.a02", T2, p(2, 2), "pr.t02")
    b.fma("pr.c00", T, "pr.a01", "pr.a00")
    b.fma("pr.q00", T2, "pr.a02", config("QRR"))
    b.fma("pr.s01", T, "pr.a02", "pr.a01")
    b.fma("pr.s11", T, "pr.a12", "pr.a11")

    # cross terms with I, b2 and b5
    cross = {}
    for j in (3, 4, 5):
        b.fma("pr.t0%d" % j, T, p(1, j), p(0, j))
        cross[(0, j)] = ("pr.t0%d" % j, p(2, j))
        cross[(1, j)] = (p(2, j), p(1, j))

    b.write_P(element(0, 0), "pr.c00", "one", "pr.q00")
    b.write_P(element(0, 1), config("QRV"), "one", "pr.s01")
    b.write_P(element(0, 2), config("QRA"), "one", "pr.a02")
    b.write_P(element(1, 1), config("QVV"), "one", "pr.s11")
    b.write_P(element(1, 2), config("QVA"), "one", "pr.a12")
    b.write_P(element(2, 2), config("QAA"), "one", p(2, 2))
    for j in (3, 4, 5):
        partial, p2j = cross[(0, j)]
        b.write_P(element(0, j), T2, p2j, partial)
        p2j, p1j = cross[(1, j)]
        b.write_P(element(1, j), T, p2j, p1j)
    b.write_P(element(3, 3), config("QI"), "one", p(3, 3))
    b.write_P(element(4, 4), config("QB"), "one", p(4, 4))
    b.write_P(element(5, 5), config("QB"), "one", p(5, 5))


def _update(builder, index):
    b = builder
    band = index // 2
    carrier = index % 2 == 1
    tag = "u%d." % index
    bias = (None, 4, 5)[band]
    g = ("one", config("G2"), config("G5"))[band]
    variance = config(("RC%d" if carrier else "RP%d") % band)
    gain = config(("GC%d" if carrier else "GP%d") % band)
    measured = ("PH%d" if carrier else "D%d") % band
    p = b.p
    x = b.x

    # u = P h'
    # The row h is 1 on r, +g (code) or -g (carrier) on I, 1 on the bias.
    u = []
    for i in range(6):
        if bias is None:
            u.append(b.fma(tag + "u%d" % i, g, p(i, 3), p(i, 0), negate_product=carrier))
        else:
            b.fma(tag + "w%d" % i, p(i, bias), "one", p(i, 0))
            u.append(b.fma(tag + "u%d" % i, g, p(i, 3), tag + "w%d" % i,
                           negate_product=carrier))

    # S = (1 + 2^-18) h u + R
    if bias is None:
        b.fma(tag + "hu", g, u[3], u[0], negate_product=carrier)
    else:
        b.fma(tag + "hw", u[bias], "one", u[0])
        b.fma(tag + "hu", g, u[3], tag + "hw", negate_product=carrier)
    S = b.fma(tag + "S", "onep", tag + "hu", variance)

    # y = 1 / S, seed and two Newton steps
    b.seed(tag + "y0", S)
    b.fma(tag + "e1", S, tag + "y0", "one", negate_product=True)
    b.fma(tag + "y1", tag + "y0", tag + "e1", tag + "y0")
    b.fma(tag + "e2", S, tag + "y1", "one", negate_product=True)
    y = b.fma(tag + "y2", tag + "y1", tag + "e2", tag + "y1")

    # n = z - h x, with z = G * measurement fused into the last step
    if bias is None:
        b.fma(tag + "hx", g, x[3], x[0], negate_product=carrier)
    else:
        b.fma(tag + "hb", x[bias], "one", x[0])
        b.fma(tag + "hx", g, x[3], tag + "hb", negate_product=carrier)
    n = b.fma(tag + "n", gain, measured, tag + "hx", negate_addend=True)

    # K = y u, x = x + K n, P = P - K u'
    # Element (i, j) takes the gain of whichever of i and j comes first in
    # the row order of the pass, so that u_i is dead once row i is done.
    rows = pass_rows(index)
    gains = [b.fma(tag + "K%d" % i, y, u[i], "zero") for i in range(6)]
    for i in rows:
        b.write_x(i, gains[i], n, x[i], band=band)
    for position, i in enumerate(rows):
        for j in rows[position:]:
            b.write_P(element(i, j), gains[i], u[j], p(i, j), negate_product=True, band=band)


def _command(builder):
    b = builder
    T, T2 = config("T"), config("T2")
    r, v, a = b.x[0], b.x[1], b.x[2]

    # extrapolation over the command lag
    b.fma("cmd.r1", T, v, r)
    b.fma("cmd.rp", T2, a, "cmd.r1")
    b.fma("cmd.vp", T, a, v)
    d = b.fma("cmd.d", config("CR"), "cmd.rp", "cmd.vp")

    # NCO values in index order
    nco = []
    for band in range(3):
        nco.append(b.fma("cmd.nco%d" % (2 * band), config("SC%d" % band), d, "zero"))
        nco.append(b.fma("cmd.nco%d" % (2 * band + 1), config("SP%d" % band), d, "zero"))

    # applied correction, the L1 carrier step as rounded
    b.fma("cmd.m", config("SC0"), d, "magic")
    b.fma("cmd.steps", "cmd.m", "one", "magic", negate_addend=True)
    dp = b.fma("dp.1", "cmd.steps", config("ISC0"), "zero")
    return nco, d, dp


def _build():
    builder = _Builder()
    _prediction(builder)
    for index in range(6):
        _update(builder, index)
    nco, d, dp = _command(builder)
    outputs = {
        "x": list(builder.x),
        "P": list(builder.P),
        "dp": dp,
        "nco_values": nco,
        "d": d,
    }
    return builder.operations, outputs


OPERATIONS, OUTPUTS = _build()

# The operation list above fixes every rounding of the filter:
#   prediction  r = fma(T2, a, fma(T, v, r)), v = fma(dp, 1, fma(T, a, v), -product)
#               A0j = fma(T2, P2j, fma(T, P1j, P0j)), A11 = fma(T, P12, P11),
#               A12 = fma(T, P22, P12)
#               P00 = fma(fma(T, A01, A00), 1, fma(T2, A02, QRR))
#               P01 = fma(QRV, 1, fma(T, A02, A01)), P02 = fma(QRA, 1, A02)
#               P11 = fma(QVV, 1, fma(T, A12, A11)), P12 = fma(QVA, 1, A12)
#               P22 = fma(QAA, 1, P22), P0j = A0j and P1j = A1j for j = 3..5
#               P33 = fma(QI, 1, P33), P44 and P55 = fma(QB, 1, Pjj)
#   update      band without bias: u_i = fma(+-1, P_i3, P_i0), hu = fma(+-1, u3, u0)
#               band with bias b:  w_i = fma(P_ib, 1, P_i0), u_i = fma(+-g, P_i3, w_i),
#                                  hu = fma(+-g, u3, fma(u_b, 1, u0))
#               S = fma(1 + 2^-18, hu, R), y0 = seed(S),
#               e = fma(-S, y, 1), y = fma(y, e, y) twice
#               hx as hu on x, n = fma(G, measurement, -hx)
#               K_i = fma(y, u_i, 0), x_i = fma(K_i, n, x_i),
#               P_ij = fma(-K_i, u_j, P_ij), i before j in pass_rows
#   command     rp = fma(T2, a, fma(T, v, r)), vp = fma(T, a, v), d = fma(CR, rp, vp)
#               NCO values fma(SC_k, d, 0) and fma(SP_k, d, 0)
#               dp = fma(fma(fma(SC0, d, M), 1, -M), ISC0, 0)


def seed_entry(index):
    """Seed table entry t(i) = round(32768 / (128 + i + 0.5)), half away from zero."""
    numerator = 32768 * 2
    denominator = 2 * 128 + 2 * index + 1
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder >= denominator:
        quotient += 1
    return quotient


SEED_TABLE = tuple(seed_entry(i) for i in range(128))


def reciprocal_seed(bits):
    """Seed y0 of 1/S for the FP32 pattern S."""
    sign = (bits >> 31) & 1
    biased = (bits >> 23) & 0xFF
    exponent = 253 - biased
    if biased == 0 or exponent <= 0:
        return 0
    entry = SEED_TABLE[(bits >> 16) & 0x7F]
    return (sign << 31) | ((exponent & 0xFF) << 23) | ((entry - 128) << 16)


def _config_value(configuration, name):
    if isinstance(configuration, dict):
        return configuration[name] & 0xFFFFFFFF
    return configuration[CONFIG_ADDRESS[name]] & 0xFFFFFFFF


def evaluate(environment, present, operations=OPERATIONS):
    """Evaluate the operation list into environment (value name to bits)."""
    for op in operations:
        if op.kind == "seed":
            result = reciprocal_seed(environment[op.a])
        else:
            result = fp32.fma(environment[op.a], environment[op.b], environment[op.c],
                              op.negate_product, op.negate_addend)
        if op.band is not None and not present[op.band]:
            result = environment[op.keep]
        environment[op.name] = result
    return environment


def initial_environment(x, P, dp, meas_code, meas_phase, configuration):
    environment = dict(CONSTANTS)
    for name in CONFIG_NAMES:
        environment[config(name)] = _config_value(configuration, name)
    for i in range(6):
        environment["x%d.0" % i] = x[i] & 0xFFFFFFFF
    for e in range(21):
        environment["P%d.0" % e] = P[e] & 0xFFFFFFFF
    environment["dp.0"] = dp & 0xFFFFFFFF
    for k in range(3):
        environment["D%d" % k] = meas_code[k] & 0xFFFFFFFF
        environment["PH%d" % k] = meas_phase[k] & 0xFFFFFFFF
    return environment


def satellite_epoch(x, P, dp, meas_code, meas_phase, present, config):
    """One satellite-epoch of the filter on 32-bit patterns.

    x has six words (r, v, a, I, b2, b5), P the 21 covariance words by
    element index, present one flag per band. config maps register names to
    patterns, or is a sequence indexed by register address.
    """
    environment = initial_environment(x, P, dp, meas_code, meas_phase, config)
    evaluate(environment, [bool(flag) for flag in present])
    return {
        "x": [environment[name] for name in OUTPUTS["x"]],
        "P": [environment[name] for name in OUTPUTS["P"]],
        "dp": environment[OUTPUTS["dp"]],
        "nco_values": [environment[name] for name in OUTPUTS["nco_values"]],
        "d": environment[OUTPUTS["d"]],
    }
