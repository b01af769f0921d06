#!/usr/bin/env python3
"""Turn the per-cycle schedule tables into the sequencer's schedule ROM."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE_NAME = "tests/cases/schedule_lanes%d.txt"
OUTPUT_NAME = "rtl/trk_schedule_rom.sv"
ROW_BITS = 9
REGISTERS = 16
CONFIG_REGISTERS = 33

# Stage-1 operand select codes (operand_source).
OPERAND_CODES = {"zero": 0, "port": 1, "l0": 2, "l1": 3, "l2": 4, "m0": 5, "m1": 6, "m2": 7,
                 "cfg0": 8, "cfg1": 9, "seed": 10, "one": 11, "onep": 12, "magic": 13}

# Read-port codes (port_source): registers, forwarded writes, measurements.
PORT_CODES = {"r%d" % n: 1 + n for n in range(REGISTERS)}
PORT_CODES.update({"l%d" % lane: 17 + lane for lane in range(3)})
PORT_CODES.update({"ldh": 20, "ldl": 21})
PORT_CODES.update({"d%d" % k: 22 + k for k in range(3)})
PORT_CODES.update({"ph%d" % k: 25 + k for k in range(3)})

# Store and seed read codes: 0 is zero (or none), then registers, then lanes.
READ_CODES = {"zero": 0}
READ_CODES.update({"r%d" % n: 1 + n for n in range(REGISTERS)})
READ_CODES.update({"l%d" % lane: 17 + lane for lane in range(3)})

STATE_WORDS = {"x0": 0, "x1": 1, "x2": 2, "dp": 3}
MEASUREMENTS = ["d0", "d1", "d2", "ph0", "ph1", "ph2"]

# Meas_take for the next satellite is pulsed while the last rows of the current
# one are fetched, so the last rows must not load a measurement.
MEASUREMENT_GUARD_ROWS = 3


class TableError(Exception):
    pass


def parse_table(text, name):
    lanes = None
    length = None
    rows = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(" ")
        if words[0] == "lanes":
            lanes = int(words[1])
            continue
        if words[0] == "length":
            length = int(words[1])
            continue
        if lanes is None or length is None:
            raise TableError("%s:%d: row before the lanes and length lines" % (name, number))
        cycle = int(words[0])
        if cycle != len(rows):
            raise TableError("%s:%d: row %d out of order" % (name, number, cycle))
        fields = {}
        for token in words[1:]:
            if token == "done":
                key, value = "done", ""
            elif "=" in token:
                key, value = token.split("=", 1)
            else:
                raise TableError("%s:%d: bad token %r" % (name, number, token))
            if key in fields:
                raise TableError("%s:%d: key %s twice" % (name, number, key))
            fields[key] = value
        rows.append(fields)
    if lanes not in (2, 3) or length is None or len(rows) != length:
        raise TableError("%s: header and row count disagree" % name)
    if length >= (1 << ROW_BITS):
        raise TableError("%s: %d rows do not fit the %d-bit row counter" % (name, length, ROW_BITS))
    return lanes, rows


def register_number(token, where):
    if not token.startswith("r") or not token[1:].isdigit() or int(token[1:]) >= REGISTERS:
        raise TableError("%s: bad register %r" % (where, token))
    return int(token[1:])


def lane_number(token, lanes, where):
    if not token.startswith("l") or not token[1:].isdigit() or int(token[1:]) >= lanes:
        raise TableError("%s: bad lane %r" % (where, token))
    return int(token[1:])


def split_band(value, where):
    if "@" not in value:
        return value, 0
    value, band = value.split("@")
    if band not in ("0", "1", "2"):
        raise TableError("%s: bad band %r" % (where, band))
    return value, int(band) + 1


def element_place(token, bank, where):
    if not token.startswith("e") or not token[1:].isdigit() or int(token[1:]) > 20:
        raise TableError("%s: bad element %r" % (where, token))
    element = int(token[1:])
    if element % 3 != bank:
        raise TableError("%s: element %d is not in bank %d" % (where, element, bank))
    return element // 3


class Rom:
    """ROM words by row; word -1 is the prologue fetched before row 0."""

    def __init__(self, lanes, length):
        self.lanes = lanes
        self.length = length
        self.words = {}
        self.slot_sources = {}

    def set(self, word, field, value, where):
        if value == 0:
            return
        entry = self.words.setdefault(word, {})
        if field in entry and entry[field] != value:
            raise TableError("%s: field %s of word %d set twice" % (where, field, word))
        entry[field] = value


def build_rom(lanes, rows):
    length = len(rows)
    rom = Rom(lanes, length)
    writes = {}      # row -> {register: (port code, band)}
    state_reads = set()

    # WRITES THAT A READ PORT MAY HAVE TO FORWARD
    for row, fields in enumerate(rows):
        where = "row %d" % row
        targets = {}
        for lane in range(lanes):
            value = fields.get("wr%d" % lane)
            if value is None:
                continue
            value, band = split_band(value, where)
            register = register_number(value, where)
            targets[register] = (PORT_CODES["l%d" % lane], band)
        if "ld" in fields:
            high, low = fields["ld"].split(",")
            if high != "-":
                targets[register_number(high, where)] = (PORT_CODES["ldh"], 0)
            if low != "-":
                targets[register_number(low, where)] = (PORT_CODES["ldl"], 0)
        writes[row] = targets

    for row, fields in enumerate(rows):
        where = "row %d" % row
        for key, value in fields.items():

            # LANE ISSUE
            if key.startswith("fma"):
                lane = int(key[3:])
                if lane >= lanes:
                    raise TableError("%s: no lane %d" % (where, lane))
                parts = value.split(",")
                if len(parts) != 5 or parts[3] not in ("0", "1") or parts[4] not in ("0", "1"):
                    raise TableError("%s: bad issue %r" % (where, value))
                rom.set(row, "issue[%d]" % lane, 1, where)
                rom.set(row, "negate_product[%d]" % lane, int(parts[3]), where)
                rom.set(row, "negate_addend[%d]" % lane, int(parts[4]), where)
                for operand, token in enumerate(parts[:3]):
                    slot = 3 * lane + operand
                    rom.slot_sources.setdefault(slot, set()).add(token)
                    if token in ("cfg0", "cfg1") and token not in fields:
                        raise TableError("%s: %s without its address" % (where, token))
                    if token.startswith("r") or token in MEASUREMENTS:
                        if token in MEASUREMENTS:
                            code, fallback, band = PORT_CODES[token], 0, 0
                            if row >= length - MEASUREMENT_GUARD_ROWS:
                                raise TableError("%s: measurement %s read after the next "
                                                 "satellite's hand-off" % (where, token))
                        else:
                            register = register_number(token, where)
                            code, fallback, band = PORT_CODES[token], 0, 0
                            forward = writes.get(row - 1, {}).get(register)
                            if forward is not None:
                                code, band = forward
                                fallback = register if band else 0
                        if row == 0 and token.startswith("r"):
                            raise TableError("%s: register read in the first row" % where)
                        rom.set(row - 1, "port_source[%d]" % slot, code, where)
                        rom.set(row - 1, "port_fallback[%d]" % slot, fallback, where)
                        rom.set(row - 1, "port_band[%d]" % slot, band, where)
                        rom.set(row, "operand_source[%d]" % slot, OPERAND_CODES["port"], where)
                    elif token in OPERAND_CODES:
                        if token.startswith("l") and int(token[1:]) >= lanes:
                            raise TableError("%s: no lane %s" % (where, token))
                        rom.set(row, "operand_source[%d]" % slot, OPERAND_CODES[token], where)
                    else:
                        raise TableError("%s: bad operand %r" % (where, token))

            # CONFIGURATION PORTS
            elif key in ("cfg0", "cfg1"):
                address = int(value)
                if not 0 <= address < CONFIG_REGISTERS:
                    raise TableError("%s: bad configuration address %d" % (where, address))
                rom.set(row - 1, "cfg_code[%s]" % key[3], address + 1, where)

            # REGISTER WRITES AND LOADS
            elif key.startswith("wr"):
                lane = int(key[2:])
                if lane >= lanes:
                    raise TableError("%s: no lane %d" % (where, lane))
                register, band = split_band(value, where)
                rom.set(row, "reg_write[%d]" % lane, 1, where)
                rom.set(row, "reg_write_index[%d]" % lane, register_number(register, where), where)
                rom.set(row, "reg_write_band[%d]" % lane, band, where)
            elif key == "ld":
                if row - 3 not in state_reads:
                    raise TableError("%s: load without a state read three rows before" % where)
                high, low = value.split(",")
                if high != "-":
                    rom.set(row, "load_high", 1, where)
                    rom.set(row, "load_high_index", register_number(high, where), where)
                if low != "-":
                    rom.set(row, "load_low", 1, where)
                    rom.set(row, "load_low_index", register_number(low, where), where)

            # COVARIANCE RAMS
            elif key.startswith("cr"):
                bank = int(key[2:])
                rom.set(row, "cov_read[%d]" % bank, 1, where)
                rom.set(row, "cov_read_offset[%d]" % bank, element_place(value, bank, where), where)
            elif key.startswith("cw"):
                bank = int(key[2:])
                value, band = split_band(value, where)
                source, element = value.split(":")
                rom.set(row, "cov_write[%d]" % bank, 1, where)
                rom.set(row, "cov_write_offset[%d]" % bank, element_place(element, bank, where),
                        where)
                rom.set(row, "cov_write_lane[%d]" % bank, lane_number(source, lanes, where), where)
                rom.set(row, "cov_write_band[%d]" % bank, band, where)

            # SEED, STATE RAM, NCO
            elif key == "seed":
                if value.startswith("l"):
                    lane_number(value, lanes, where)
                elif not value.startswith("r"):
                    raise TableError("%s: bad seed source %r" % (where, value))
                rom.set(row, "seed_source", READ_CODES[value], where)
            elif key == "sr":
                if value not in STATE_WORDS or "sw" in fields:
                    raise TableError("%s: bad state read %r" % (where, value))
                state_reads.add(row)
                rom.set(row, "state_read", 1, where)
                rom.set(row, "state_word", STATE_WORDS[value], where)
            elif key == "sw":
                word, high, low = value.split(",")
                if word not in STATE_WORDS:
                    raise TableError("%s: bad state word %r" % (where, word))
                for token in (high, low):
                    if token not in READ_CODES:
                        raise TableError("%s: bad store source %r" % (where, token))
                    if token.startswith("l"):
                        lane_number(token, lanes, where)
                rom.set(row, "state_write", 1, where)
                rom.set(row, "state_word", STATE_WORDS[word], where)
                rom.set(row, "store_high_source", READ_CODES[high], where)
                rom.set(row, "store_low_source", READ_CODES[low], where)
            elif key == "nco":
                source, index = value.split(":")
                if not 0 <= int(index) <= 5:
                    raise TableError("%s: bad NCO index %r" % (where, index))
                rom.set(row, "nco", 1, where)
                rom.set(row, "nco_lane", lane_number(source, lanes, where), where)
                rom.set(row, "nco_index", int(index), where)
            elif key == "done":
                rom.set(row, "done", 1, where)
            else:
                raise TableError("%s: unknown key %r" % (where, key))

    # Row -1 of the next satellite shares its fetch with the last row of this
    # one, so the prologue may hold only what the last row leaves free.
    last = rom.words.get(length - 1, {})
    for field in rom.words.get(-1, {}):
        if field in last:
            raise TableError("prologue field %s collides with the last row" % field)
    if not any("done" in rom.words.get(row, {}) for row in range(length)):
        raise TableError("no done row")
    return rom


FIELD_WIDTHS = [
    ("issue", "LANES", 1), ("negate_product", "LANES", 1), ("negate_addend", "LANES", 1),
    ("operand_source", "3*LANES", 4),
    ("port_source", "3*LANES", 5), ("port_fallback", "3*LANES", 4), ("port_band", "3*LANES", 2),
    ("reg_write", "LANES", 1), ("reg_write_index", "LANES", 4), ("reg_write_band", "LANES", 2),
    ("cfg_code", "2", 6),
    ("cov_read", "3", 1), ("cov_read_offset", "3", 3),
    ("cov_write", "3", 1), ("cov_write_offset", "3", 3), ("cov_write_lane", "3", 2),
    ("cov_write_band", "3", 2),
    ("load_high", None, 1), ("load_high_index", None, 4),
    ("load_low", None, 1), ("load_low_index", None, 4),
    ("seed_source", None, 5),
    ("state_read", None, 1), ("state_write", None, 1), ("state_word", None, 2),
    ("store_high_source", None, 5), ("store_low_source", None, 5),
    ("nco", None, 1), ("nco_lane", None, 2), ("nco_index", None, 3),
    ("done", None, 1),
]


def declaration(name, count, width, suffix):
    if count is None:
        shape = "" if width == 1 else "[%d:0] " % (width - 1)
    elif width == 1:
        shape = "[%s-1:0] " % count
    else:
        shape = "[%s-1:0][%d:0] " % (count, width - 1)
    return "logic %s%s%s" % (shape, name, suffix)


def literal(field, value):
    name = field.split("[")[0]
    width = dict((n, w) for n, _, w in FIELD_WIDTHS)[name]
    return "%s_next%s = %d'd%d;" % (name, field[len(name):], width, value)


def emit_words(rom, indent):
    lines = []
    pad = " " * indent
    lines.append(pad + "if (fetch_valid) begin")
    lines.append(pad + "    case (fetch_row)")
    for row in range(rom.length):
        entry = rom.words.get(row)
        if not entry:
            continue
        lines.append(pad + "        %d'd%d: begin" % (ROW_BITS, row))
        for field in sorted(entry, key=field_order):
            lines.append(pad + "            " + literal(field, entry[field]))
        lines.append(pad + "        end")
    lines.append(pad + "        default: begin")
    lines.append(pad + "        end")
    lines.append(pad + "    endcase")
    lines.append(pad + "end")
    prologue = rom.words.get(-1, {})
    lines.append(pad + "if (fetch_prologue) begin")
    for field in sorted(prologue, key=field_order):
        lines.append(pad + "    " + literal(field, prologue[field]))
    lines.append(pad + "end")
    return lines


def field_order(field):
    name = field.split("[")[0]
    names = [n for n, _, _ in FIELD_WIDTHS]
    index = field[len(name) + 1:-1] if "[" in field else ""
    return (names.index(name), int(index) if index else 0)


def emit_module(roms, sources):
    out = []
    out.append("// Generated by tools/gen_schedule_rom.py from %s; do not edit."
               % " and ".join(sources))
    out.append("module trk_schedule_rom #(")
    out.append("    parameter int LANES = 3")
    out.append(") (")
    out.append("    input  logic clk,")
    out.append("    input  logic rst_n,")
    out.append("    input  logic fetch_valid,")
    out.append("    input  logic [%d:0] fetch_row," % (ROW_BITS - 1))
    out.append("    input  logic fetch_prologue,")
    out.append("    output logic last_row,")
    ports = []
    for name, count, width in FIELD_WIDTHS:
        ports.append("    output " + declaration(name, count, width, ""))
    out.append(",\n".join(ports))
    out.append(");")
    out.append("")
    for name, count, width in FIELD_WIDTHS:
        out.append("    " + declaration(name + "_next", count, width, ";"))
    out.append("")
    first = True
    for lanes in sorted(roms):
        rom = roms[lanes]
        keyword = "if" if first else "end else if"
        out.append("    // TABLE FOR %d LANES, %d ROWS" % (lanes, rom.length))
        out.append("    %s (LANES == %d) begin : g_lanes%d" % (keyword, lanes, lanes))
        out.append("        assign last_row = fetch_row == %d'd%d;" % (ROW_BITS, rom.length - 1))
        out.append("")
        out.append("        always_comb begin")
        for name, _, _ in FIELD_WIDTHS:
            out.append("            %s_next = '0;" % name)
        out.extend(emit_words(rom, 12))
        out.append("        end")
        out.append("")
        first = False
    out.append("    end else begin : g_unsupported")
    out.append("        assign last_row = 1'b1;")
    out.append("")
    out.append("        always_comb begin")
    for name, _, _ in FIELD_WIDTHS:
        out.append("            %s_next = '0;" % name)
    out.append("        end")
    out.append("    end")
    out.append("")
    out.append("    // WORD REGISTER")
    out.append("    always_ff @(posedge clk or negedge rst_n) begin")
    out.append("        if (!rst_n) begin")
    for name, _, _ in FIELD_WIDTHS:
        out.append("            %s <= '0;" % name)
    out.append("        end else begin")
    for name, _, _ in FIELD_WIDTHS:
        out.append("            %s <= %s_next;" % (name, name))
    out.append("        end")
    out.append("    end")
    out.append("")
    out.append("endmodule")
    return "\n".join(out) + "\n"


def summary(lanes, rom):
    lines = ["LANES %d: %d rows, %d ROM words with content, prologue fields %d"
             % (lanes, rom.length, sum(1 for w in rom.words if w >= 0 and rom.words[w]),
                len(rom.words.get(-1, {})))]
    for slot in sorted(rom.slot_sources):
        sources = rom.slot_sources[slot]
        direct = sorted(s for s in sources if not s.startswith("r") and s not in MEASUREMENTS)
        ported = sorted(s for s in sources if s.startswith("r") or s in MEASUREMENTS)
        lines.append("  lane %d operand %s: stage-1 sources %s, read port sources %d"
                     % (slot // 3, "abc"[slot % 3], " ".join(direct) or "-", len(ported)))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", action="append",
                        help="schedule table (default: the committed tables for 2 and 3 lanes)")
    parser.add_argument("--output", default=os.path.join(ROOT, OUTPUT_NAME))
    parser.add_argument("--check", action="store_true",
                        help="compare with the output file instead of writing it")
    arguments = parser.parse_args(argv)

    paths = arguments.table or [os.path.join(ROOT, TABLE_NAME % lanes) for lanes in (2, 3)]
    roms = {}
    sources = []
    try:
        for path in paths:
            with open(path) as handle:
                text = handle.read()
            name = os.path.relpath(path, ROOT)
            lanes, rows = parse_table(text, name)
            if lanes in roms:
                raise TableError("two tables for %d lanes" % lanes)
            roms[lanes] = build_rom(lanes, rows)
            sources.append(name)
    except (OSError, TableError, ValueError) as problem:
        print("ERROR %s" % problem)
        print("FAIL")
        return 1

    for lanes in sorted(roms):
        print("\n".join(summary(lanes, roms[lanes])))
    text = emit_module(roms, sources)
    if arguments.check:
        try:
            with open(arguments.output) as handle:
                same = handle.read() == text
        except OSError:
            same = False
        if not same:
            print("ERROR %s differs from the generator's output" % arguments.output)
            print("FAIL")
            return 1
    else:
        with open(arguments.output, "w") as handle:
            handle.write(text)
        print("wrote %s" % os.path.relpath(arguments.output, ROOT))
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
