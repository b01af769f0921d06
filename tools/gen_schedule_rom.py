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

STATE_WORDS = {"x0": 0, "x1": 1, "x2": 2, "dp": 3}
MEASUREMENTS = ["d0", "d1", "d2", "ph0", "ph1", "ph2"]
CONSTANTS = ["one", "onep", "magic"]

# Fields that the ROM delivers one row early: the wide read-port and
# configuration selects.
EARLY_FIELDS = ("port", "config")

# Meas_take for the next satellite is pulsed while the last rows of the current
# one are fetched, so the last rows must not load a measurement.
MEASUREMENT_GUARD_ROWS = 3


def operand_position(token, lanes):
    """Bit of a stage-1 operand select: port, lanes, RAM operands, configuration ports, seed, constants."""
    if token == "port":
        return 0
    if token in CONSTANTS:
        return lanes + 7 + CONSTANTS.index(token)
    if token[0] == "l":
        return 1 + int(token[1:])
    if token[0] == "m":
        return lanes + 1 + int(token[1:])
    if token.startswith("cfg"):
        return lanes + 4 + int(token[3:])
    return lanes + 6


def port_position(token, lanes):
    """Bit of a read-port select: registers, forwarded lane results and load halves, measurements."""
    if token in ("ldh", "ldl"):
        return 16 + lanes + ("ldh", "ldl").index(token)
    if token[0] == "r":
        return int(token[1:])
    if token[0] == "l":
        return 16 + int(token[1:])
    return 16 + lanes + 2 + MEASUREMENTS.index(token)


def read_position(token):
    """Bit of a store or seed select: registers, then lane results."""
    if token[0] == "r":
        return int(token[1:])
    return 16 + int(token[1:])


def is_early(field):
    return field.rpartition("_")[0] in EARLY_FIELDS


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
    # The all-ones row is the sequencer's idle row and must stay empty.
    if length >= (1 << ROW_BITS) - 1:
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
    """ROM fields by row. A field holds one value tuple per row, or none."""

    def __init__(self, lanes, length):
        self.lanes = lanes
        self.length = length
        self.words = [dict() for _ in range(length)]
        self.slot_sources = {}

    def set(self, row, field, value, where):
        entry = self.words[row]
        if field in entry and entry[field] != value:
            raise TableError("%s: field %s set twice" % (where, field))
        entry[field] = value

    def merge(self, row, field, index, value, width, where):
        """Set one part of a field whose value is assembled from several keys."""
        entry = self.words[row]
        parts = list(entry.get(field, (None,) * width))
        if parts[index] is not None:
            raise TableError("%s: field %s set twice" % (where, field))
        parts[index] = value
        entry[field] = tuple(parts)


def build_rom(lanes, rows):
    length = len(rows)
    rom = Rom(lanes, length)
    writes = {}      # row -> {register: (port token, band)}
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
            targets[register_number(value, where)] = ("l%d" % lane, band)
        if "ld" in fields:
            high, low = fields["ld"].split(",")
            if high != "-":
                targets[register_number(high, where)] = ("ldh", 0)
            if low != "-":
                targets[register_number(low, where)] = ("ldl", 0)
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
                rom.set(row, "lane_%d" % lane, (int(parts[3]), int(parts[4])), where)
                for operand, token in enumerate(parts[:3]):
                    slot = 3 * lane + operand
                    rom.slot_sources.setdefault(slot, set()).add(token)
                    if token in ("cfg0", "cfg1") and token not in fields:
                        raise TableError("%s: %s without its address" % (where, token))
                    if token.startswith("r") or token in MEASUREMENTS:
                        if token in MEASUREMENTS:
                            source, fallback, band = token, None, 0
                            if row >= length - MEASUREMENT_GUARD_ROWS:
                                raise TableError("%s: measurement %s read after the next "
                                                 "satellite's hand-off" % (where, token))
                        else:
                            register = register_number(token, where)
                            if row == 0:
                                raise TableError("%s: register read in the first row" % where)
                            source, fallback, band = token, None, 0
                            forward = writes.get(row - 1, {}).get(register)
                            if forward is not None:
                                source, band = forward
                                fallback = token if band else None
                        rom.set(row, "port_%d" % slot, (source, fallback, band), where)
                        rom.set(row, "operand_%d" % slot, "port", where)
                    elif token in ("zero", "seed", "cfg0", "cfg1") or token in CONSTANTS \
                            or token in ("m0", "m1", "m2"):
                        if token != "zero":
                            rom.set(row, "operand_%d" % slot, token, where)
                    elif token.startswith("l"):
                        lane_number(token, lanes, where)
                        rom.set(row, "operand_%d" % slot, token, where)
                    else:
                        raise TableError("%s: bad operand %r" % (where, token))

            # CONFIGURATION PORTS
            elif key in ("cfg0", "cfg1"):
                address = int(value)
                if not 0 <= address < CONFIG_REGISTERS:
                    raise TableError("%s: bad configuration address %d" % (where, address))
                rom.set(row, "config_%s" % key[3], address, where)

            # REGISTER WRITES AND LOADS
            elif key.startswith("wr"):
                lane = int(key[2:])
                if lane >= lanes:
                    raise TableError("%s: no lane %d" % (where, lane))
                register, band = split_band(value, where)
                rom.set(row, "write_%d" % lane, (register_number(register, where), band), where)
            elif key == "ld":
                if row - 3 not in state_reads:
                    raise TableError("%s: load without a state read three rows before" % where)
                high, low = value.split(",")
                rom.set(row, "load", (None if high == "-" else register_number(high, where),
                                      None if low == "-" else register_number(low, where)), where)

            # COVARIANCE RAMS
            elif key.startswith("cr"):
                bank = int(key[2:])
                rom.set(row, "cov_read_%d" % bank, element_place(value, bank, where), where)
            elif key.startswith("cw"):
                bank = int(key[2:])
                value, band = split_band(value, where)
                source, element = value.split(":")
                rom.set(row, "cov_write_%d" % bank,
                        (element_place(element, bank, where), lane_number(source, lanes, where),
                         band), where)

            # SEED, STATE RAM, NCO
            elif key == "seed":
                if value.startswith("l"):
                    lane_number(value, lanes, where)
                else:
                    register_number(value, where)
                rom.set(row, "seed", value, where)
            elif key == "sr":
                if value not in STATE_WORDS or "sw" in fields:
                    raise TableError("%s: bad state read %r" % (where, value))
                state_reads.add(row)
                rom.set(row, "state", ("read", STATE_WORDS[value], "zero", "zero"), where)
            elif key == "sw":
                word, high, low = value.split(",")
                if word not in STATE_WORDS:
                    raise TableError("%s: bad state word %r" % (where, word))
                for token in (high, low):
                    if token.startswith("l"):
                        lane_number(token, lanes, where)
                    elif token != "zero":
                        register_number(token, where)
                rom.set(row, "state", ("write", STATE_WORDS[word], high, low), where)
            elif key == "nco":
                source, index = value.split(":")
                if not 0 <= int(index) <= 5:
                    raise TableError("%s: bad NCO index %r" % (where, index))
                rom.set(row, "nco", (lane_number(source, lanes, where), int(index)), where)
            elif key == "done":
                rom.set(row, "done", 1, where)
            else:
                raise TableError("%s: unknown key %r" % (where, key))

    if not any("done" in word for word in rom.words):
        raise TableError("no done row")

    # The sequencer registers read-port and configuration selects once more
    # as one-hot selects, a cycle ahead of the others, so these fields are
    # stored in the word of the row before. Rows follow each other without
    # a gap within a channel.
    shifted = [dict() for _ in range(length)]
    for row, word in enumerate(rom.words):
        for field, value in word.items():
            if not is_early(field):
                shifted[row][field] = value
            elif row == 0:
                raise TableError("row 0: %s needs a row before it" % field)
            else:
                shifted[row - 1][field] = value
    rom.words = shifted
    return rom


# MODULE TEXT
# Output ports: name, count (SV expression or None) and width (SV expression).
OUTPUTS = [
    ("issue", None, "LANES"),
    ("negate_product", None, "LANES"),
    ("negate_addend", None, "LANES"),
    ("operand_select", "3*LANES", "LANES+10"),
    ("port_select_next", "3*LANES", "LANES+24"),
    ("port_fallback_select_next", "3*LANES", "16"),
    ("port_band_next", "3*LANES", "2"),
    ("write_select", "16", "LANES+2"),
    ("write_band", "LANES", "2"),
    ("config_select_next", "2", "33"),
    ("cov_read", None, "3"),
    ("cov_read_offset", "3", "3"),
    ("cov_write", None, "3"),
    ("cov_write_offset", "3", "3"),
    ("cov_write_select", "3", "LANES"),
    ("cov_write_band", "3", "2"),
    ("seed_select", None, "LANES+16"),
    ("state_read", None, "1"),
    ("state_write", None, "1"),
    ("state_word", None, "2"),
    ("store_select", "2", "LANES+16"),
    ("nco", None, "1"),
    ("nco_select", None, "LANES"),
    ("nco_index", None, "3"),
    ("done", None, "1"),
]


def declaration(name, count, width):
    shape = "" if width == "1" else "[%s-1:0]" % width
    if count is not None:
        shape = "[%s-1:0]%s" % (count, shape)
    return "logic %s %s" % (shape, name) if shape else "logic %s" % name


def decode_lines(field, value, lanes):
    """Output assignments for one value of one field."""
    kind, _, index = field.rpartition("_")
    if field in ("load", "seed", "state", "nco", "done"):
        kind, index = field, None
    else:
        index = int(index)
    if kind == "lane":
        negate_product, negate_addend = value
        lines = ["issue[%d] = 1'b1;" % index]
        if negate_product:
            lines.append("negate_product[%d] = 1'b1;" % index)
        if negate_addend:
            lines.append("negate_addend[%d] = 1'b1;" % index)
        return lines
    if kind == "operand":
        return ["operand_select[%d][%d] = 1'b1;" % (index, operand_position(value, lanes))]
    if kind == "port":
        source, fallback, band = value
        lines = ["port_select_next[%d][%d] = 1'b1;" % (index, port_position(source, lanes))]
        if band:
            lines.append("port_fallback_select_next[%d][%d] = 1'b1;" % (index, int(fallback[1:])))
            lines.append("port_band_next[%d] = 2'd%d;" % (index, band))
        return lines
    if kind == "write":
        register, band = value
        lines = ["write_select[%d][%d] = 1'b1;" % (register, index)]
        if band:
            lines.append("write_band[%d] = 2'd%d;" % (index, band))
        return lines
    if kind == "load":
        high, low = value
        lines = []
        if high is not None:
            lines.append("write_select[%d][%d] = 1'b1;" % (high, lanes))
        if low is not None:
            lines.append("write_select[%d][%d] = 1'b1;" % (low, lanes + 1))
        return lines
    if kind == "config":
        return ["config_select_next[%d][%d] = 1'b1;" % (index, value)]
    if field.startswith("cov_read"):
        return ["cov_read[%d] = 1'b1;" % index,
                "cov_read_offset[%d] = 3'd%d;" % (index, value)]
    if field.startswith("cov_write"):
        offset, lane, band = value
        lines = ["cov_write[%d] = 1'b1;" % index,
                 "cov_write_offset[%d] = 3'd%d;" % (index, offset),
                 "cov_write_select[%d][%d] = 1'b1;" % (index, lane)]
        if band:
            lines.append("cov_write_band[%d] = 2'd%d;" % (index, band))
        return lines
    if kind == "seed":
        return ["seed_select[%d] = 1'b1;" % read_position(value)]
    if kind == "state":
        access, word, high, low = value
        lines = ["state_%s = 1'b1;" % access, "state_word = 2'd%d;" % word]
        if high != "zero":
            lines.append("store_select[1][%d] = 1'b1;" % read_position(high))
        if low != "zero":
            lines.append("store_select[0][%d] = 1'b1;" % read_position(low))
        return lines
    if kind == "nco":
        lane, nco_index = value
        return ["nco = 1'b1;", "nco_select[%d] = 1'b1;" % lane, "nco_index = 3'd%d;" % nco_index]
    if kind == "done":
        return ["done = 1'b1;"]
    raise TableError("no decode for field %s" % field)


def field_key(field):
    kind, _, index = field.rpartition("_")
    return (kind, int(index)) if index.isdigit() else (field, 0)


def emit_table(rom, lines):
    """The generate branch of one table: ROM, code register and decode."""
    # Every field gets a local code: 0 for no action, then one code per
    # value the table uses, so a select that is never used is constant.
    fields = sorted({f for word in rom.words for f in word}, key=field_key)
    codes = {}
    for field in fields:
        values = []
        for word in rom.words:
            if field in word and word[field] not in values:
                values.append(word[field])
        codes[field] = {value: number + 1 for number, value in enumerate(values)}
    width = {f: max(1, len(codes[f]).bit_length()) for f in fields}

    pad = " " * 8
    for field in fields:
        lines.append(pad + "logic [%d:0] %s_code;" % (width[field] - 1, field))
        lines.append(pad + "logic [%d:0] %s_code_next;" % (width[field] - 1, field))
    lines.append("")
    lines.append(pad + "assign last_row = fetch_row == %d'd%d;" % (ROW_BITS, rom.length - 1))
    lines.append("")

    # ROM
    lines.append(pad + "always_comb begin")
    for field in fields:
        lines.append(pad + "    %s_code_next = '0;" % field)
    lines.append(pad + "    case (fetch_row)")
    for row, word in enumerate(rom.words):
        if not word:
            continue
        lines.append(pad + "        %d'd%d: begin" % (ROW_BITS, row))
        for field in sorted(word, key=field_key):
            lines.append(pad + "            %s_code_next = %d'd%d;"
                         % (field, width[field], codes[field][word[field]]))
        lines.append(pad + "        end")
    lines.append(pad + "        default: begin")
    lines.append(pad + "        end")
    lines.append(pad + "    endcase")
    lines.append(pad + "end")
    lines.append("")

    # WORD REGISTER
    lines.append(pad + "always_ff @(posedge clk or negedge rst_n) begin")
    lines.append(pad + "    if (!rst_n) begin")
    for field in fields:
        lines.append(pad + "        %s_code <= '0;" % field)
    lines.append(pad + "    end else begin")
    for field in fields:
        lines.append(pad + "        %s_code <= %s_code_next;" % (field, field))
    lines.append(pad + "    end")
    lines.append(pad + "end")
    lines.append("")

    # DECODE
    lines.append(pad + "always_comb begin")
    for name, _, _ in OUTPUTS:
        lines.append(pad + "    %s = '0;" % name)
    for field in fields:
        lines.append(pad + "    case (%s_code)" % field)
        for value, number in codes[field].items():
            lines.append(pad + "        %d'd%d: begin" % (width[field], number))
            for statement in decode_lines(field, value, rom.lanes):
                lines.append(pad + "            " + statement)
            lines.append(pad + "        end")
        lines.append(pad + "        default: begin")
        lines.append(pad + "        end")
        lines.append(pad + "    endcase")
    lines.append(pad + "end")
    return sum(width.values())


def emit_module(roms, sources):
    out = []
    out.append("// Generated by tools/gen_schedule_rom.py from %s; do not edit."
               % " and ".join(sources))
    out.append("module trk_schedule_rom #(")
    out.append("    parameter int LANES = 3")
    out.append(") (")
    ports = ["    input  logic clk", "    input  logic rst_n",
             "    input  logic [%d:0] fetch_row" % (ROW_BITS - 1), "    output logic last_row"]
    for name, count, width in OUTPUTS:
        ports.append("    output " + declaration(name, count, width))
    out.append(",\n".join(ports))
    out.append(");")
    out.append("")
    register_bits = {}
    first = True
    for lanes in sorted(roms):
        rom = roms[lanes]
        keyword = "if" if first else "end else if"
        out.append("    // TABLE FOR %d LANES, %d ROWS" % (lanes, rom.length))
        out.append("    %s (LANES == %d) begin : g_lanes%d" % (keyword, lanes, lanes))
        register_bits[lanes] = emit_table(rom, out)
        first = False
    out.append("    end else begin : g_unsupported")
    out.append("        assign last_row = 1'b1;")
    out.append("")
    out.append("        always_comb begin")
    for name, _, _ in OUTPUTS:
        out.append("            %s = '0;" % name)
    out.append("        end")
    out.append("    end")
    out.append("")
    out.append("endmodule")
    return "\n".join(out) + "\n", register_bits


def summary(lanes, rom, register_bits):
    runs = []
    for bank in range(3):
        longest = run = 0
        for word in rom.words:
            run = run + 1 if "cov_write_%d" % bank in word else 0
            longest = max(longest, run)
        runs.append(longest)
    lines = ["LANES %d: %d rows, %d with content, %d code register bits, "
             "longest covariance write run per bank %s"
             % (lanes, rom.length, sum(1 for word in rom.words if word), register_bits,
                "/".join(str(run) for run in runs))]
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

    text, register_bits = emit_module(roms, sources)
    for lanes in sorted(roms):
        print("\n".join(summary(lanes, roms[lanes], register_bits[lanes])))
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
