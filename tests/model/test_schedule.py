"""Schedule tables: current, bit-exact against the model, and each check seen to fail."""

import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tools"))

import gen_schedule  # noqa: E402

TRIALS = 10


def table(lanes):
    with open(os.path.join(ROOT, gen_schedule.TABLE_NAME % lanes)) as handle:
        return handle.read()


def split(text):
    lines = text.splitlines()
    body = [index for index, line in enumerate(lines)
            if line and line[0].isdigit()]
    return lines, body


def errors_of(text, **options):
    try:
        errors, _ = gen_schedule.check_table(text, trials=options.pop("trials", TRIALS), **options)
    except gen_schedule.ScheduleError as problem:
        return [str(problem)]
    return errors


def edit_row(text, row, change):
    lines, body = split(text)
    index = body[row]
    tokens = lines[index].split(" ")
    lines[index] = " ".join(change(tokens))
    return "\n".join(lines) + "\n"


def rows_with(text, pattern):
    lines, body = split(text)
    return [row for row, index in enumerate(body) if re.search(pattern, lines[index])]


def field(text, row, key):
    lines, body = split(text)
    for token in lines[body[row]].split(" ")[1:]:
        if token.startswith(key + "="):
            return token.split("=", 1)[1]
    return None


def drop(key):
    return lambda tokens: [token for token in tokens if not token.startswith(key + "=")]


def add(token):
    return lambda tokens: tokens + [token]


# GOOD TABLES

def test_generator_output_is_committed_and_within_the_window():
    assert gen_schedule.main(["--check", "--trials", "4"]) == 0


def test_tables_match_the_model_bit_for_bit():
    for lanes in (2, 3):
        assert errors_of(table(lanes), trials=24) == []


# EACH CHECK ON A BAD INPUT

def test_lane_latency_assumed_three_fails():
    assert gen_schedule.main(["--lanes", "3", "--assume-lane-latency", "3", "--trials", "2"]) == 1


def test_ram_latency_assumed_two_fails():
    assert gen_schedule.main(["--lanes", "2", "--assume-ram-latency", "2", "--trials", "2"]) == 1


def test_operation_issued_a_cycle_early_fails():
    text = table(3)
    lines, body = split(text)
    for row in rows_with(text, r"=seed,l\d,seed,"):
        key = re.search(r"(fma\d)=seed,l\d,seed,", lines[body[row]]).group(1)
        if field(text, row - 1, key) is None:
            value = field(text, row, key)
            moved = edit_row(text, row, drop(key))
            moved = edit_row(moved, row - 1, add("%s=%s" % (key, value)))
            assert any("differ from the model" in error for error in errors_of(moved))
            return
    raise AssertionError("no Newton step found to move")


def test_seed_taken_a_cycle_late_fails():
    text = table(3)
    row = rows_with(text, r"seed=")[0]
    value = field(text, row, "seed")
    moved = edit_row(text, row, drop("seed"))
    moved = edit_row(moved, row + 1, add("seed=" + value))
    assert errors_of(moved)


def test_register_overwritten_while_live_fails():
    text = table(2)
    row = rows_with(text, r"wr\d=r(6|7|8|9|1[0-5])\b")[5]
    key = re.search(r"(wr\d)=r(6|7|8|9|1[0-5])\b", split(text)[0][split(text)[1][row]]).group(1)
    broken = edit_row(text, row, lambda tokens: [key + "=r3" if t.startswith(key + "=") else t
                                                 for t in tokens])
    assert any("differ from the model" in error for error in errors_of(broken))


def test_two_writes_to_one_register_fail():
    text = table(3)
    row = rows_with(text, r"wr0=r\d+ ")[3]
    target = field(text, row, "wr0")
    broken = edit_row(text, row, lambda tokens: [t for t in tokens if not t.startswith("wr1=")]
                      + ["wr1=" + target.split("@")[0]])
    assert any("two writes to one register" in error for error in errors_of(broken))


def test_missing_suppression_class_fails():
    text = table(3)
    row = rows_with(text, r"cw0=l\d:e\d+@0")[0]
    broken = edit_row(text, row, lambda tokens: [t.replace("@0", "") if t.startswith("cw0")
                                                 else t for t in tokens])
    assert any("differ from the model" in error for error in errors_of(broken))


def test_second_read_of_a_bank_in_one_cycle_fails():
    text = table(3)
    row = rows_with(text, r"cr0=")[0]
    broken = edit_row(text, row, add("cr0=e3"))
    assert any("twice" in error for error in errors_of(broken))


def test_read_and_write_of_one_word_in_one_cycle_fails():
    text = table(3)
    row = rows_with(text, r"cw1=l\d:e\d+")[0]
    element = re.search(r"cw1=l\d:(e\d+)", split(text)[0][split(text)[1][row]]).group(1)
    broken = edit_row(text, row, lambda tokens: [t for t in tokens if not t.startswith("cr1=")]
                      + ["cr1=" + element])
    assert any("read and written in one cycle" in error for error in errors_of(broken))


def test_read_modify_write_over_seven_cycles_fails():
    text = table(3)
    lines, body = split(text)
    for row in rows_with(text, r"cw(\d)=l\d:e\d+@"):
        for bank in range(3):
            value = field(text, row, "cw%d" % bank)
            if value is None:
                continue
            element = value.split(":")[1].split("@")[0]
            read = row - 7
            if field(text, read, "cr%d" % bank) != element:
                continue
            if any(field(text, other, "cr%d" % bank) for other in (read - 1, read + 1)):
                continue
            broken = edit_row(text, read, drop("cr%d" % bank))
            broken = edit_row(broken, read - 1, add("cr%d=%s" % (bank, element)))
            errors = errors_of(broken)
            assert any("written back 8 cycles later" in error for error in errors), errors
            return
    raise AssertionError("no isolated read-modify-write found to stretch")


def test_configuration_port_without_address_fails():
    text = table(3)
    row = rows_with(text, r"cfg1=")[0]
    assert errors_of(edit_row(text, row, drop("cfg1")))


def test_third_configuration_port_fails():
    text = table(3)
    row = rows_with(text, r"fma0=cfg0")[0]
    broken = edit_row(text, row, lambda tokens: [t.replace("fma0=cfg0", "fma0=cfg2")
                                                 for t in tokens])
    assert any("out of range" in error for error in errors_of(broken))


def test_state_read_and_write_in_one_cycle_fail():
    text = table(2)
    row = rows_with(text, r"sw=")[0]
    broken = edit_row(text, row, add("sr=x1"))
    assert any("two state RAM accesses" in error for error in errors_of(broken))


def test_state_load_moved_fails():
    text = table(2)
    row = rows_with(text, r"ld=")[0]
    value = field(text, row, "ld")
    broken = edit_row(edit_row(text, row, drop("ld")), row - 1, add("ld=" + value))
    assert errors_of(broken)


def test_nco_strobes_out_of_order_fail():
    text = table(3)
    first, second = rows_with(text, r"nco=")[:2]
    a, b = field(text, first, "nco"), field(text, second, "nco")
    broken = edit_row(edit_row(text, first, lambda tokens: [t.replace("nco=" + a, "nco=" + b)
                                                            for t in tokens]),
                      second, lambda tokens: [t.replace("nco=" + b, "nco=" + a) for t in tokens])
    assert any("NCO" in error for error in errors_of(broken))


def test_done_before_the_state_is_written_fails():
    text = table(3)
    last = rows_with(text, r"sw=")[-1]
    done = rows_with(text, r" done")[0]
    broken = edit_row(edit_row(text, done, lambda tokens: [t for t in tokens if t != "done"]),
                      last + 1, add("done"))
    assert any("done before" in error for error in errors_of(broken))


def test_result_landing_after_the_table_fails():
    text = table(3)
    lines, body = split(text)
    last_issue = rows_with(text, r"fma\d=")[-1]
    cut = last_issue + 2
    head = [line if not line.startswith("length ") else "length %d" % cut
            for line in lines[:body[0]]]
    broken = "\n".join(head + lines[body[0]:body[cut]]) + "\n"
    assert errors_of(broken)


def test_epoch_over_the_limit_fails():
    assert any("exceeds" in error for error in errors_of(table(3), limit=12000))
