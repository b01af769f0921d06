"""Reciprocal seed: formula, generated RTL table, RTL simulation and Newton steps."""

import os
import random
import shutil
import subprocess
import sys
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import filter as model  # noqa: E402
from model import fp32  # noqa: E402

BUILD = os.path.join(ROOT, "build", "model", "seed")

TESTBENCH = """\
module seed_tb;
    logic [31:0] value;
    logic [31:0] seed;
    integer file;
    integer status;

    trk_recip_seed u_seed (.value(value), .seed(seed));

    initial begin
        file = $fopen("values.txt", "r");
        while (!$feof(file)) begin
            status = $fscanf(file, "%h\\n", value);
            #1;
            $display("%h %h", value, seed);
        end
        $finish;
    end
endmodule
"""


def test_table_entries_follow_the_formula():
    for index, entry in enumerate(model.SEED_TABLE):
        exact = Fraction(32768) / (Fraction(128 + index) + Fraction(1, 2))
        low = int(exact)
        rounded = low + 1 if exact - low >= Fraction(1, 2) else low
        assert entry == rounded, index
        assert 128 <= entry <= 255


def test_generated_rtl_is_current():
    result = subprocess.run([sys.executable, os.path.join(ROOT, "tools", "gen_seed.py"),
                             "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def probe_values():
    values = []
    for sign in (0, 1):
        for exponent in (0, 1, 2, 100, 126, 127, 128, 200, 251, 252, 253, 254, 255):
            for index in range(128):
                values.append((sign << 31) | (exponent << 23) | (index << 16) | 0x5A5A)
    return values


def test_rtl_table_matches_the_model():
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise AssertionError("iverilog and vvp are needed for the seed table check")
    os.makedirs(BUILD, exist_ok=True)
    values = probe_values()
    with open(os.path.join(BUILD, "values.txt"), "w") as handle:
        handle.write("".join("%08x\n" % value for value in values))
    with open(os.path.join(BUILD, "seed_tb.sv"), "w") as handle:
        handle.write(TESTBENCH)
    subprocess.run(["iverilog", "-g2012", "-o", "seed_tb.vvp", "seed_tb.sv",
                    os.path.join(ROOT, "rtl", "trk_recip_seed.sv")],
                   cwd=BUILD, check=True)
    output = subprocess.run(["vvp", "-n", "seed_tb.vvp"], cwd=BUILD, check=True,
                            capture_output=True, text=True).stdout
    seen = {}
    for line in output.splitlines():
        parts = line.split()
        if len(parts) == 2:
            seen[int(parts[0], 16)] = int(parts[1], 16)
    assert len(seen) == len(values)
    for value in values:
        assert seen[value] == model.reciprocal_seed(value), hex(value)


def newton(S):
    y = model.reciprocal_seed(S)
    for _ in range(2):
        e = fp32.fma(S, y, model.CONSTANTS["one"], negate_product=True)
        y = fp32.fma(y, e, y)
    return y


def test_two_newton_steps_reach_the_reciprocal():
    rng = random.Random(3)
    worst = 0.0
    for _ in range(20000):
        S = fp32.to_bits(rng.uniform(1.0, 2.0) * 2.0 ** rng.randint(-100, 100))
        y = newton(S)
        error = abs(fp32.from_bits(y) * fp32.from_bits(S) - 1.0)
        worst = max(worst, error)
    assert worst < 2.0 ** -22, worst


def test_seed_edges():
    assert model.reciprocal_seed(0x00000000) == 0
    assert model.reciprocal_seed(0x80000000) == 0
    assert model.reciprocal_seed(0x00400000) == 0            # subnormal
    assert model.reciprocal_seed(0x7E800000) == 0            # E = 253
    assert model.reciprocal_seed(0x7F800000) == 0            # infinity
    assert model.reciprocal_seed(0x3F800000) == 0x3F7F0000   # 1.0 -> 255/256
    assert newton(0x00000000) == 0
