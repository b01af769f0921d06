"""Checks of the top-level reference model and of the recorded runs."""

import filecmp
import math
import os
import random
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model import fp32  # noqa: E402
from model import ingest_ref  # noqa: E402
from model import trk_model as tm  # noqa: E402
from model.filter import CONFIG_ADDRESS  # noqa: E402

ONE = fp32.to_bits(1.0)


def word(ie=0, qe=0, ip=0, qp=0, il=0, ql=0, scale=0, echo=0):
    data = 0
    for i, value in enumerate((ie, qe, ip, qp, il, ql)):
        data |= (value & 0xFF) << (8 * i)
    return data | (scale << 48) | (echo << 56)


# INGEST
def test_code_discriminator_within_one_step_of_the_quotient():
    rng = random.Random(1)
    for _ in range(20000):
        ie, qe, il, ql = (rng.randint(-128, 127) for _ in range(4))
        early, late = ie * ie + qe * qe, il * il + ql * ql
        D = fp32.from_bits(ingest_ref.code_discriminator(ie, qe, il, ql))
        if early + late == 0:
            assert D == 0
            continue
        exact = (early - late) / (early + late)
        assert abs(D) <= abs(exact) + 1e-12
        assert abs(exact) - abs(D) < 2.0 ** -15
        assert D * exact >= 0


def test_code_discriminator_ends():
    assert ingest_ref.code_discriminator(127, 0, 0, 0) == ONE
    assert ingest_ref.code_discriminator(0, 0, -128, -128) == fp32.to_bits(-1.0)
    assert ingest_ref.code_discriminator(5, 5, 5, -5) == 0
    assert ingest_ref.code_discriminator(0, 0, 0, 0) == 0


def test_carrier_phase_against_arctangent():
    # fourteen steps on six-bit-shifted inputs: the error shrinks with the magnitude
    bounds = ((128, 6), (64, 10), (16, 30), (1, 160))
    for ip in range(-128, 128):
        for qp in range(-128, 128):
            units = ingest_ref.carrier_phase_units(ip, qp)
            assert -2 ** 17 <= units < 2 ** 17
            if ip == 0 and qp == 0:
                assert units == 0
                continue
            x, y = (ip, qp) if ip > 0 or (ip == 0 and qp > 0) else (-ip, -qp)
            error = abs(units - math.atan2(y, x) / (2 * math.pi) * 65536)
            magnitude = math.hypot(ip, qp)
            assert error < next(bound for least, bound in bounds if magnitude >= least), (ip, qp)


def test_carrier_phase_quadrants():
    assert ingest_ref.carrier_phase_units(0, 100) == ingest_ref.carrier_phase_units(0, -100)
    assert ingest_ref.carrier_phase_units(-50, 20) == ingest_ref.carrier_phase_units(50, -20)
    assert abs(ingest_ref.carrier_phase_units(0, 127) / 65536.0 - 0.25) < 6 / 65536.0
    assert abs(ingest_ref.carrier_phase_units(100, 0)) < 6


def test_prompt_power_exact_with_scale():
    for ip, qp, scale in ((127, -128, 15), (1, 0, 0), (-3, 4, 2), (0, 0, 7)):
        power = fp32.from_bits(ingest_ref.prompt_power(ip, qp, scale))
        assert power == (ip * ip + qp * qp) * 4.0 ** scale


def test_ingest_agrees_with_the_unit_model():
    unit = pytest.importorskip("model.ingest")
    rng = random.Random(2)
    for _ in range(3000):
        data = rng.getrandbits(64)
        mine = ingest_ref.ingest(data)
        theirs = unit.measure(data)
        assert mine == (theirs["code"], theirs["phase"], theirs["power"])


def test_power_threshold_comparison():
    assert ingest_ref.at_least(fp32.to_bits(4.0), fp32.to_bits(4.0))
    assert not ingest_ref.at_least(fp32.to_bits(3.0), fp32.to_bits(4.0))
    assert ingest_ref.at_least(0, 0)
    assert not ingest_ref.at_least(fp32.to_bits(1.0), fp32.QUIET_NAN)
    assert ingest_ref.at_least(0, fp32.to_bits(-1.0))


# NCO ROUNDING
@pytest.mark.parametrize("value,expected", [
    (0.5, 0), (1.5, 2), (2.5, 2), (-2.5, -2), (-3.5, -4), (2.4999, 2), (-0.5, 0),
    (1e-30, 0), (123456.75, 123457), (2.0 ** 31, 2 ** 31 - 1), (-2.0 ** 31, -2 ** 31),
    (2147483520.0, 2147483520), (1e20, 2 ** 31 - 1), (-1e20, -2 ** 31),
    (float("inf"), 2 ** 31 - 1), (float("-inf"), -2 ** 31),
])
def test_round_to_int32(value, expected):
    assert tm.round_to_int32(fp32.to_bits(value)) == expected


def test_round_to_int32_nan_saturates_high():
    assert tm.round_to_int32(fp32.QUIET_NAN) == (1 << 31) - 1
    assert tm.round_to_int32(fp32.QUIET_NAN | 0x80000000) == (1 << 31) - 1


# WHOLE MODEL WITH A STAND-IN FILTER
def fake_filter(x, P, dp, meas_code, meas_phase, present, config):
    """Stand-in that makes the NCO values and state easy to predict."""
    steps = [fp32.to_bits(v) for v in (2.5, -2.5, 1e12, -1e12, 0.75, 3.5)]
    x = [(v + 1) & 0xFFFFFFFF for v in x]
    return {"x": x, "P": list(P), "dp": (dp + 2) & 0xFFFFFFFF, "nco_values": steps,
            "d": fp32.to_bits(1.0), "present": present}


def handover(channel, words=(0, 0, 0, 0, 0, 0)):
    return tm.handover_packet(channel, range(6), [0] * 21, words)


def signal_words(channels, epoch_echo=0, power=100):
    words = []
    for channel in channels:
        for band in range(3):
            words.append((tm.tag_of(band, channel), word(ip=power, qp=0, il=3, ie=5), 0))
    return words


def started_model(channels=(0,), words=(0, 0, 0, 0, 0, 0)):
    """Handovers between epochs, which commit at once."""
    model = tm.TrkModel(fake_filter)
    for channel in channels:
        model.packet_words(handover(channel, words))
    return model


def test_handover_between_epochs_commits_at_once():
    model = started_model()
    assert model.tracked[0] and not model.tracked[1]
    model.dump(0, [])
    model.process()
    assert [item[0] for item in model.commands] == ["word"] * 3 + ["marker"]
    assert model.commands[-1] == ("marker", 0xFF, 0)


def test_handover_in_an_epoch_commits_at_its_boundary():
    model = started_model()
    model.dump(0, [])
    model.packet_words(handover(1))
    assert not model.tracked[1]
    model.process()
    assert model.tracked[1]


def test_empty_set_still_sends_its_marker():
    model = tm.TrkModel(fake_filter)
    model.dump(9, [])
    model.process()
    assert model.commands == [("marker", 0xFF, 9)]


def test_command_words_round_and_wrap():
    words = (0xFFFFFFFF, 0x7FFFFFFF, 5, 0x80000000, 0, 0)
    model = started_model(words=words)
    model.dump(1, signal_words([0]))
    model.process()
    carrier = [(0xFFFFFFFF + 2) & 0xFFFFFFFF, (5 + 2 ** 31 - 1) & 0xFFFFFFFF, 1]
    code = [(0x7FFFFFFF - 2) & 0xFFFFFFFF, (0x80000000 - 2 ** 31) & 0xFFFFFFFF, 4]
    expected = [("word", tm.tag_of(band, 0), (code[band] << 32) | carrier[band]) for band in range(3)]
    assert model.commands[0:3] == expected
    assert model.commands[3] == ("marker", 0xFF, 1)


def test_report_carries_state_flags_and_dp():
    model = started_model()
    model.dump(7, signal_words([0])[:2])
    model.process()
    report = model.reports[-1]
    assert report[0] == 0x80080000
    assert report[1] == 7 | (3 << 12)
    assert report[2:8] == [1, 2, 3, 4, 5, 6]
    assert report[8] == 2


def test_presence_needs_power_above_threshold():
    model = started_model()
    model.packet_words(tm.config_packet(CONFIG_ADDRESS["PTH"], fp32.to_bits(10001.0)))
    model.dump(1, signal_words([0], power=100))
    model.process()
    assert model.reports[-1][1] >> 8 == 0x3F
    model.packet_words(tm.config_packet(CONFIG_ADDRESS["PTH"], fp32.to_bits(10000.0)))
    model.dump(2, signal_words([0], power=100))
    model.process()
    assert model.reports[-1][1] >> 8 == 0
    assert model.counters[tm.ABSENT] == 3


def test_echo_not_checked_in_first_two_epochs_after_reset():
    model = started_model()
    for epoch in (0, 1, 2):
        words = [(tag, data, 5) for tag, data, _ in signal_words([0])]
        model.dump(epoch, words)
        model.process()
    flags = [report[1] >> 8 for report in model.reports]
    assert flags == [0, 0, 0x3F]
    assert model.counters[tm.ECHO_MISMATCH] == 3


def test_echo_not_checked_in_a_channels_first_two_epochs():
    model = started_model()
    model.dump(0, [])
    model.process()
    model.dump(1, [])
    model.packet_words(handover(1))
    model.process()
    for epoch in (2, 3, 4):
        model.dump(epoch, [(tag, data, 1) for tag, data, _ in signal_words([0, 1])])
        model.process()
    flags = {(report[0] & 0xFF, report[1] & 0xFF): report[1] >> 8 for report in model.reports}
    assert flags[(0, 2)] == 0x3F and flags[(1, 2)] == 0
    assert flags[(1, 3)] == 0 and flags[(1, 4)] == 0x3F


def test_core_reset_clears_and_starts_a_segment():
    model = started_model()
    model.dump(0, [])
    model.process()
    model.core_reset()
    assert model.counters == [0] * 13 and not any(model.tracked)
    assert model.commands[-1] == ("segment",)


def test_dump_port_counts():
    model = started_model()
    words = signal_words([0]) + [(0xC0, 0, 0), (0x24, 0, 0), (0xFE, 0, 0)]
    words.append((tm.tag_of(1, 0), word(ip=1), 0))
    model.dump(1, words)
    assert model.counters[tm.BAD_TAG] == 3
    assert model.counters[tm.DUPLICATE] == 1
    model.process()
    assert model.reports[-1][1] >> 8 == 0


def test_packet_errors():
    model = tm.TrkModel(fake_filter)
    model.packet_words([(0, 1), (0, 2)])
    assert model.counters[tm.MALFORMED] == 1
    for bad in (tm.header(5, 0, 0), tm.header(1, 2, 0), tm.header(3, 0, 36),
                tm.header(1, 1, 33), tm.header(4, 0, 0) | 1 << 25, tm.header(4, 0, 0) | 1 << 12,
                tm.header(4, 0, 3)):
        model.packet_words([(1, bad), (0, 9)])
    assert model.counters[tm.MALFORMED] == 8
    model.packet_words([(1, tm.header(1, 1, 2))])
    model.packet_words([(1, tm.header(3, 0, 2)), (0, 7), (0, 8)])
    assert model.counters[tm.TRUNCATED] == 1
    assert model.counters[tm.MALFORMED] == 9
    assert model.status == []


def test_config_table_and_commit_order():
    model = tm.TrkModel(fake_filter)
    model.dump(0, [])
    for value in (1, 2, 3, 4, 5):
        model.packet_words(tm.config_packet(0, value))
    assert model.counters[tm.CONFIG_REFUSED] == 1
    assert model.config[0] == 0
    model.process()
    assert model.config[0] == 4
    for value in (6, 7, 8, 9, 10):
        model.packet_words(tm.config_packet(0, value))
    assert model.config[0] == 10 and model.counters[tm.CONFIG_REFUSED] == 1


def test_handover_rules():
    model = started_model(channels=(0,))
    model.dump(0, [])
    model.packet_words(handover(0))
    assert model.counters[tm.HANDOVER_REFUSED] == 1
    model.packet_words(handover(1)[:10])
    model.packet_words(handover(2))
    model.packet_words(handover(3))
    model.packet_words(handover(3)[:5] + tm.release_packet(4))
    model.packet_words(handover(5) + tm.release_packet(5))
    model.packet_words(tm.release_packet(0))
    assert model.counters[tm.TRUNCATED] == 2
    model.process()
    assert [c for c in range(36) if model.tracked[c]] == [2]


def test_handover_refused_while_busy():
    model = started_model(channels=(0, 1))
    model.dump(0, [])
    model.packet_words(tm.release_packet(1))
    model.process()
    model.run([("busy", [1])])
    model.packet_words(handover(1))
    assert model.counters[tm.HANDOVER_REFUSED] == 1 and not model.tracked[1]
    model.run([("busy", [])])
    model.packet_words(handover(1))
    assert model.counters[tm.HANDOVER_REFUSED] == 1 and model.tracked[1]


def test_status_reply_registers():
    model = started_model(channels=(0, 33))
    model.dump(4, [])
    model.process()
    model.packet_words(tm.status_packet())
    words, masks = model.status[-1]
    assert words[0] == 0x900D0000
    assert words[1] == (1 << 8) | 4
    assert words[2] == 1 and words[3] == 2
    assert len(words) == 14 and masks == [0xFFFFFFFF] * 14


def test_dropped_words_and_marker():
    model = started_model(channels=(0, 1))
    model.dump(1, [])
    model.process(sent=1)
    assert model.commands[-2][0] == "word"
    assert model.commands[-1] == ("marker", 0xFF, 1 | (5 << 8))
    assert model.counters[tm.CMD_DROPPED] == 0
    model.dump(2, [])
    model.process(sent=0)
    assert model.counters[tm.CMD_DROPPED] == 5
    assert model.commands[-1] == ("marker", 0xFF, 2 | (6 << 8))


def test_replaced_marker_passes_its_count_on():
    model = started_model(channels=(0, 1))
    model.dump(1, [])
    model.process(sent=1, marker_replaced=True)
    model.dump(2, [])
    model.process(sent=0)
    markers = [item for item in model.commands if item[0] == "marker"]
    assert markers == [("marker", 0xFF, 2 | (11 << 8))]
    assert model.counters[tm.CMD_DROPPED] == 5


def test_set_without_tracked_channel_drops_at_its_end():
    model = started_model(channels=(0,))
    model.dump(1, [])
    model.packet_words(tm.release_packet(0))
    model.process(sent=0)
    model.dump(2, [])
    model.process()
    assert model.counters[tm.CMD_DROPPED] == 3
    assert model.commands[-1] == ("marker", 0xFF, 2)


def test_status_in_epoch_must_not_race_processing():
    model = started_model()
    model.dump(1, [])
    model.packet_words(tm.status_packet())
    with pytest.raises(tm.ScenarioError):
        model.process()


def test_fab_reset_counts_a_cut_packet():
    model = tm.TrkModel(fake_filter)
    model.packet_words(handover(4)[:3])
    model.fab_reset()
    model.packet_words([(0, 1)])
    assert model.counters[tm.TRUNCATED] == 1 and model.counters[tm.MALFORMED] == 1


def test_waiting_status_read_dropped_at_a_reset():
    model = tm.TrkModel(fake_filter)
    model.packet_words(tm.status_packet())
    model.run([("status_waits",)])
    model.packet_words(tm.status_packet())
    assert len(model.status) == 1
    with pytest.raises(tm.ScenarioError):
        model.packet_words(tm.release_packet(0))

    # fab reset drops and counts it
    model.fab_reset()
    model.packet_words(tm.status_packet())
    assert len(model.status) == 2
    assert model.status[-1][0][1 + tm.REPORT_DROPPED] == 1

    # core reset discards it with the counters
    model.run([("status_waits",)])
    model.packet_words(tm.status_packet())
    model.core_reset()
    model.packet_words(tm.status_packet())
    assert model.status[-1][0][1 + tm.REPORT_DROPPED] == 0
    assert len([item for item in model.status if item[0] != "segment"]) == 3


# RECORDED RUNS
def test_recorded_runs_are_current(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "tools", "gen_workload.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    cases = os.path.join(ROOT, "tests", "cases")
    for run in sorted(os.listdir(tmp_path)):
        for name in sorted(os.listdir(tmp_path / run)):
            assert filecmp.cmp(tmp_path / run / name, os.path.join(cases, run, name), shallow=False), \
                "tests/cases/%s/%s differs from tools/gen_workload.py" % (run, name)


def test_workload_is_realistic():
    sys.path.insert(0, os.path.join(ROOT, "tools"))
    import gen_workload
    run = gen_workload.build_workload(gen_workload.load_config())
    logs = [log for _, _, log in run.epochs if log["channels"]]
    assert len(logs) == 8
    assert all(len(log["channels"]) >= 34 for log in logs)
    absent = sum(1 for log in logs for entry in log["channels"].values()
                 for present in entry["present"] if not present)
    present = sum(1 for log in logs for entry in log["channels"].values()
                  for flag in entry["present"] if flag)
    assert present > 20 * absent
    # carrier errors of the replicas stay within a quarter cycle
    for channel, satellite in enumerate(run.sky.satellites):
        for band in range(3):
            error = satellite.error(band, False, run.slot * gen_workload.EPOCH_S)
            assert abs(error) < gen_workload.WAVELENGTH[band] / 4
    # the filter keeps its range estimate near the truth
    last = logs[-1]["channels"]
    misses = [abs(fp32.from_bits(entry["x"][0])) for entry in last.values()]
    assert max(misses) < 0.05
