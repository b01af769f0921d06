#!/usr/bin/env python3
"""List-schedule one satellite-epoch of the filter onto the lanes and check the table."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import filter as model  # noqa: E402
from model import fp32  # noqa: E402

REGISTERS = 16
HOMES = 6
LANE_LATENCY = 4
RAM_READ_LATENCY = 3
SEED_LATENCY = 2
STATE_READ_LATENCY = 3
RMW_LIMIT = 7
CONFIG_PORTS = 2
SATELLITES = 36
BOUNDARY_CYCLES = 100
INGEST_CYCLES = 115
EPOCH_LIMIT = 12900

STATE_WORDS = ("x0", "x1", "x2", "dp")
WORD_HALVES = {"x0": (1, 0), "x1": (3, 2), "x2": (5, 4)}   # (high, low) state index
MEASUREMENT_TOKENS = {"D%d" % k: "d%d" % k for k in range(3)}
MEASUREMENT_TOKENS.update({"PH%d" % k: "ph%d" % k for k in range(3)})
TABLE_NAME = "tests/cases/schedule_lanes%d.txt"


class ScheduleError(Exception):
    pass


# OPERATION LIST OF THE SCHEDULE

class Step:
    """One lane operation or seed lookup of the table."""

    def __init__(self, op, operands):
        self.op = op
        self.name = op.name
        self.kind = op.kind
        self.operands = operands          # [value, source class] per operand
        self.moves = {}                   # operand position -> version moved through a lane
        self.shadow = False
        self.after = []
        self.nco = None
        self.time = None
        self.lane = None
        self.move_lanes = {}
        self.shadow_lane = None

    @property
    def target(self):
        return self.op.target

    @property
    def band(self):
        return self.op.band


def parse_version(name):
    """('P', e, version) or ('x', i, version) for state values, else None."""
    if name[0] in "Px" and "." in name:
        head, version = name.split(".")
        if head[1:].isdigit():
            return head[0], int(head[1:]), int(version)
    return None


path_rows = model.path_rows


# Elements that the previous pass also leaves in a register, because two of
# them meet in one bank on the S path of a band (P03 for L1, P05 for L5).
SHADOW_ELEMENTS = {0: {model.element(0, 3)}, 1: set(), 2: {model.element(0, 5)}}


def update_index(name):
    if name.startswith("u") and name[1].isdigit():
        return int(name[1])
    return None


def label(name):
    return name.split(".")[1]


def on_s_path(name):
    index = update_index(name)
    if index is None:
        return False
    text = label(name)
    if text in ("hu", "hw", "S"):
        return True
    return text[0] in "uw" and text[1:].isdigit() and int(text[1:]) in path_rows(index)


def is_late(name):
    """Update work that waits for S: the other rows of u and the innovation."""
    index = update_index(name)
    if index is None or on_s_path(name):
        return False
    text = label(name)
    return text in ("hb", "hx", "n") or text[0] in "uw" and text[1:].isdigit()


def in_pass(step):
    return update_index(step.name) is not None and label(step.name).startswith("K") \
        or step.target is not None and step.band is not None


def build_steps(seed=0):
    """Model operations in placement order, with operand sources, moves and shadows."""
    operations = model.OPERATIONS
    producer = {op.name: op for op in operations}

    shadowed = set()
    steps = []
    for op in operations:
        index = update_index(op.name)
        s_path = on_s_path(op.name)
        operands = []
        values = [op.a] if op.kind == "seed" else [op.a, op.b, op.c]
        for position, value in enumerate(values):
            version = parse_version(value)
            rmw = op.target is not None and op.target[0] == "P" and position == 2
            made_by = producer.get(value)
            if value in model.CONSTANTS or model.is_config(value) or value in MEASUREMENT_TOKENS:
                source = "imm"
            elif value == "dp.0" or (version and version[0] == "x"):
                source = "home"
            elif version and version[0] == "P":
                source = "ram"
                if s_path and not rmw and made_by is not None:
                    if made_by.band is None:
                        source = "value"
                    elif version[1] in SHADOW_ELEMENTS[index // 2]:
                        source = "shadow"
                        shadowed.add(value)
            elif made_by.kind == "seed":
                source = "seed"
            else:
                source = "value"
            operands.append([value, source])
        step = Step(op, operands)

        # one bank operand register cannot hold two words, so all but one
        # of them pass through a lane four cycles earlier
        by_bank = {}
        for position, (value, source) in enumerate(operands):
            if source == "ram":
                by_bank.setdefault(parse_version(value)[1] % 3, []).append(position)
        for group in by_bank.values():
            for position in group[1:]:
                step.moves[position] = operands[position][0]
                operands[position][1] = "moved"
        if op.name in model.OUTPUTS["nco_values"]:
            step.nco = model.OUTPUTS["nco_values"].index(op.name)
        steps.append(step)
    for step in steps:
        step.shadow = step.name in shadowed
    return order_steps(steps, seed)


def order_steps(steps, seed=0):
    """Placement order by phase: S path and chains by height, late work, the pass.

    Operations of equal height in the prediction are ordered by a seeded
    shuffle, which the caller searches.
    """
    shuffle = random.Random(seed)
    tie = {step.name: shuffle.random() if seed else 0.0 for step in steps}
    consumers = {}
    for step in steps:
        for value, source in step.operands:
            consumers.setdefault(value, []).append(step)
    height = {}
    for step in reversed(steps):
        height[step.name] = max([height[other.name] + LANE_LATENCY
                                 for other in consumers.get(step.name, [])], default=0)

    groups = [([], [], []) for _ in range(8)]
    phase = 0
    for step in steps:
        index = update_index(step.name)
        if index is not None:
            phase = index + 1
        elif step.name.startswith("cmd.") or step.name == model.OUTPUTS["dp"]:
            phase = 7
        if in_pass(step):
            groups[phase][2].append(step)
        elif is_late(step.name):
            groups[phase][1].append(step)
        else:
            groups[phase][0].append(step)

    # the next update's S path goes ahead of the rest of the current pass,
    # which would otherwise take the bank read slots that it needs
    ordered = sorted(groups[0][0], key=lambda step: (-height[step.name], tie[step.name]))
    remainder = []
    for index in range(6):
        main, late, sweep = groups[index + 1]
        ordered.extend(sorted(main, key=lambda step: -height[step.name]))
        ordered.extend(remainder)
        s_step = [step for step in main if label(step.name) == "S"][0]
        for step in late:
            step.after = [s_step]
        ordered.extend(sorted(late, key=lambda step: -height[step.name]))
        first, remainder = pass_order(sweep, index)
        ordered.extend(first)

    # the command waits for r, v and a only, so it goes ahead of the last rows
    ordered.extend(sorted(groups[7][0], key=lambda step: -height[step.name]))
    ordered.extend(remainder)
    return ordered


# Pass order of the elements that the next S path reads, by band of the
# next update. Bank 0 holds P00, P03, P33 and P44, so the order of their
# read-modify-writes sets the start of each S path.
PATH_ELEMENT_ORDER = {
    0: [(0, 3), (0, 0), (3, 3)],
    1: [(0, 0), (4, 4), (0, 4), (3, 4), (0, 3), (3, 3)],
    2: [(0, 5), (0, 0), (5, 5), (3, 5), (0, 3), (3, 3)],
}


def pass_order(steps, index):
    """Covariance pass: the part that the next S path waits for, and the rest.

    The gains of the other rows are held back until the previous row has
    started, so that K_i can take the register of u_i, whose last reader is
    P_ii in the cycle K_i lands.
    """
    rows = model.pass_rows(index)
    leading = rows[:len(path_rows(index + 1))] if index < 5 else rows[:3]
    order = [model.element(i, j) for i, j in PATH_ELEMENT_ORDER[(index + 1) // 2]] \
        if index < 5 else []
    gains, states, by_row = {}, {}, {i: [] for i in range(6)}
    for step in steps:
        if step.target is None:
            gains[int(label(step.name)[1:])] = step
        elif step.target[0] == "x":
            states[step.target[1]] = step
        else:
            by_row[int(label(step.op.a)[1:])].append(step)

    updates = {step.target[1]: step for i in leading for step in by_row[i]}
    first = [gains[i] for i in leading] + [updates[e] for e in order]
    first.extend(states[i] for i in leading)
    first.extend(step for i in leading for step in by_row[i] if step.target[1] not in order)
    rest = []
    previous = updates[order[0]] if order else first[-1]
    for i in rows:
        if i in leading:
            continue
        gains[i].after = [previous]
        rest.append(gains[i])
        rest.append(by_row[i][0])
        rest.append(states[i])
        rest.extend(by_row[i][1:])
        previous = by_row[i][0]
    return first, rest


# PLACEMENT

class Placement:
    def __init__(self, lanes, horizon=2000):
        self.lanes = lanes
        self.horizon = horizon
        self.lane_use = [[None] * lanes for _ in range(horizon)]
        self.bank_read = [[None] * 3 for _ in range(horizon)]
        self.bank_write = [[None] * 3 for _ in range(horizon)]
        self.config = [set() for _ in range(horizon)]
        self.seed_use = [None] * horizon
        self.state = [None] * horizon
        self.steps = {}
        self.ram_reads = {}          # version -> read rows
        self.home_reads = {}         # version -> register read rows
        self.write_row = {}          # P or x version -> row of its write
        self.last_nco = -1
        self.readers = {}

    def version_ready(self, value):
        """Row in which a version is written to its RAM word or home register."""
        if value in self.write_row:
            return self.write_row[value]
        version = parse_version(value)
        if version and version[2] == 0:
            return -1
        raise ScheduleError("no write of %s placed" % value)

    def previous_version(self, step):
        kind, index = step.target
        return "%s%d.%d" % (kind, index, int(step.name.split(".")[1]) - 1)

    def earliest(self, step):
        bound = 0
        for value, source in step.operands:
            if source == "home" or source == "shadow":
                bound = max(bound, self.version_ready(value) + 1)
            elif source == "ram":
                bound = max(bound, self.version_ready(value) + 1 + RAM_READ_LATENCY)
            elif source == "moved":
                bound = max(bound, self.version_ready(value) + 1 + RAM_READ_LATENCY
                            + LANE_LATENCY)
            elif source == "seed":
                bound = max(bound, self.steps[value].time + SEED_LATENCY)
            elif source == "value":
                bound = max(bound, self.steps[value].time + LANE_LATENCY)
        if step.target is not None:
            old = self.previous_version(step)
            if step.target[0] == "x":
                for row in self.home_reads.get(old, []):
                    bound = max(bound, row - LANE_LATENCY)
            else:
                for row in self.ram_reads.get(old, []):
                    bound = max(bound, row + 1 - LANE_LATENCY)
        if step.shadow:
            bound = max(bound, RAM_READ_LATENCY + 1)
        for other in step.after:
            bound = max(bound, other.time)
        if step.nco is not None:
            bound = max(bound, self.last_nco + 1)
        return bound

    def read_ok(self, row, value, claimed):
        if row < 0 or self.version_ready(value) >= row:
            return False
        e = parse_version(value)[1]
        bank = e % 3
        current = claimed.get((row, bank), self.bank_read[row][bank])
        if current is not None and current != value:
            return False
        write = self.bank_write[row][bank]
        return write is None or write[0] != e

    def holder(self, lane, t):
        """Operation whose result lane holds when an issue in cycle t lands."""
        for issue in range(t - 1, max(-1, t - 400), -1):
            use = self.lane_use[issue][lane]
            if use is not None:
                return use
        return None

    def harm(self, lane, t):
        """Readers of the result that an issue on lane in cycle t would displace."""
        use = self.holder(lane, t)
        if not isinstance(use, Step):
            return 0
        count = 0
        for reader in self.readers.get(use.name, []):
            if reader.time is None or reader.time >= t + LANE_LATENCY:
                count += 1
        return count

    def free_lane(self, t, claimed):
        """Free lane in cycle t, preferring one whose result nobody still waits for."""
        best = None
        for lane in range(self.lanes):
            if self.lane_use[t][lane] is None and (t, lane) not in claimed:
                cost = self.harm(lane, t)
                if best is None or cost < best[0]:
                    best = (cost, lane)
        return None if best is None else best[1]

    def plan(self, step, t):
        """Resources that step needs when issued in cycle t, or None."""
        claimed_lanes = set()
        claimed_reads = {}
        lane = self.free_lane(t, claimed_lanes)
        if lane is None:
            return None
        claimed_lanes.add((t, lane))

        addresses = set(self.config[t])
        for value, source in step.operands:
            if model.is_config(value):
                addresses.add(model.CONFIG_ADDRESS[value[4:]])
        if len(addresses) > CONFIG_PORTS:
            return None

        def claim_read(row, value):
            if not self.read_ok(row, value, claimed_reads):
                return False
            claimed_reads[(row, parse_version(value)[1] % 3)] = value
            return True

        for value, source in step.operands:
            if source == "ram" and not claim_read(t - RAM_READ_LATENCY, value):
                return None
        move_lanes = {}
        for position, value in step.moves.items():
            row = t - LANE_LATENCY
            move_lane = self.free_lane(row, claimed_lanes) if row >= 0 else None
            if move_lane is None or not claim_read(row - RAM_READ_LATENCY, value):
                return None
            claimed_lanes.add((row, move_lane))
            move_lanes[position] = move_lane
        if step.kind == "seed" and self.seed_use[t] is not None:
            return None
        if step.target is not None and step.target[0] == "P":
            e = step.target[1]
            row = t + LANE_LATENCY
            if self.bank_write[row][e % 3] is not None:
                return None
            current = claimed_reads.get((row, e % 3), self.bank_read[row][e % 3])
            if current is not None and parse_version(current)[1] == e:
                return None
        shadow_lane = None
        if step.shadow:
            shadow_lane = self.free_lane(t - 1, claimed_lanes)
            if shadow_lane is None or not claim_read(t - 1 - RAM_READ_LATENCY, step.op.keep):
                return None
        return lane, move_lanes, shadow_lane, claimed_reads, addresses

    def place(self, step):
        t = self.earliest(step)
        while True:
            if t + 8 >= self.horizon:
                raise ScheduleError("no room for %s" % step.name)
            plan = self.plan(step, t)
            if plan is not None:
                break
            t += 1
        lane, move_lanes, shadow_lane, reads, addresses = plan
        step.time, step.lane = t, lane
        step.move_lanes, step.shadow_lane = move_lanes, shadow_lane
        self.steps[step.name] = step
        self.lane_use[t][lane] = step
        self.config[t] = addresses
        for position, move_lane in move_lanes.items():
            self.lane_use[t - LANE_LATENCY][move_lane] = ("move", step, position)
        if shadow_lane is not None:
            self.lane_use[t - 1][shadow_lane] = ("shadow", step)
        for (row, bank), value in reads.items():
            self.bank_read[row][bank] = value
            self.ram_reads.setdefault(value, []).append(row)
        for value, source in step.operands:
            if source in ("home", "shadow"):
                self.home_reads.setdefault(value, []).append(t)
        if step.kind == "seed":
            self.seed_use[t] = step
        if step.target is not None:
            row = t + LANE_LATENCY
            self.write_row[step.name] = row
            if step.target[0] == "P":
                self.bank_write[row][step.target[1] % 3] = (step.target[1], step)
        if step.nco is not None:
            self.last_nco = t


ORDER_SEEDS = 16


def schedule(lanes, seed=0):
    return place_all(lanes, seed)


def place_all(lanes, seed):
    steps = build_steps(seed)
    placement = Placement(lanes)
    for step in steps:
        for value, source in step.operands:
            if source in ("value", "seed"):
                placement.readers.setdefault(value, []).append(step)

    # state words in, (high, low) halves into the home registers
    loads = {}
    for row, word in enumerate(STATE_WORDS):
        placement.state[row] = ("sr", word)
        loads[row + STATE_READ_LATENCY] = word
        if word == "dp":
            placement.write_row["dp.0"] = row + STATE_READ_LATENCY
        else:
            for half in WORD_HALVES[word]:
                placement.write_row["x%d.0" % half] = row + STATE_READ_LATENCY

    for step in steps:
        placement.place(step)

    # state words out once the last versions are home
    final = model.OUTPUTS["x"]
    stores = []
    row = 0
    for word in ("x0", "x1", "x2"):
        high, low = WORD_HALVES[word]
        row = max(row, placement.write_row[final[high]] + 1, placement.write_row[final[low]] + 1)
        while placement.state[row] is not None:
            row += 1
        placement.state[row] = ("sw", word)
        stores.append((row, word))
        row += 1
    dp_step = placement.steps[model.OUTPUTS["dp"]]
    row = max(row, dp_step.time + LANE_LATENCY)
    while placement.state[row] is not None:
        row += 1
    placement.state[row] = ("sw", "dp")
    stores.append((row, "dp"))
    done = row + 2
    return placement, steps, loads, stores, done


# SOURCES, REGISTERS AND ROWS

def held(placement, step, t):
    """True when step's result is still in its lane's result register in cycle t."""
    if t < step.time + LANE_LATENCY:
        return False
    for issue in range(step.time + 1, t - LANE_LATENCY + 1):
        if placement.lane_use[issue][step.lane] is not None:
            return False
    return True


def build_table(lanes):
    """Shortest table over the prediction orders tried."""
    best = None
    problem = None
    for seed in range(ORDER_SEEDS):
        try:
            rows, flags, info = emit_table(lanes, place_all(lanes, seed))
        except ScheduleError as error:
            problem = problem or error
            continue
        info["seed"] = seed
        if best is None or len(rows) < len(best[0]):
            best = (rows, flags, info)
    if best is None:
        raise problem
    return best


def emit_table(lanes, placed):
    placement, steps, loads, stores, done = placed
    length = done + 1
    for t in range(placement.horizon):
        if any(use is not None for use in placement.lane_use[t]):
            length = max(length, t + LANE_LATENCY + 1)

    # register intervals: value -> [row written, last row read]
    intervals = {}
    uses = {}

    def need(value, write_row, read_row):
        span = intervals.setdefault(value, [write_row, read_row])
        span[1] = max(span[1], read_row)

    for step in steps:
        for position, (value, source) in enumerate(step.operands):
            t = step.time
            if source == "value":
                producer = placement.steps[value]
                if held(placement, producer, t):
                    uses[(step.name, position)] = ("bypass", producer.lane)
                else:
                    need(value, producer.time + LANE_LATENCY, t)
                    uses[(step.name, position)] = ("register", value)
            elif source == "shadow":
                writer = placement.steps[value]
                need("shadow:" + value, writer.time + LANE_LATENCY - 1, t)
                uses[(step.name, position)] = ("register", "shadow:" + value)
            elif source == "moved":
                uses[(step.name, position)] = ("bypass", step.move_lanes[position])
            else:
                uses[(step.name, position)] = (source, value)

    dp_step = placement.steps[model.OUTPUTS["dp"]]
    dp_row = [row for row, word in stores if word == "dp"][0]
    if held(placement, dp_step, dp_row):
        dp_source = "l%d" % dp_step.lane
    else:
        need(dp_step.name, dp_step.time + LANE_LATENCY, dp_row)
        dp_source = None
    need("dp.0", placement.write_row["dp.0"], max(placement.home_reads["dp.0"]))

    # registers 0 to 5 are the homes of r, v, a, I, b2 and b5
    assignment = {}
    free_at = {register: -1 for register in range(HOMES, REGISTERS)}
    for value, (start, end) in sorted(intervals.items(), key=lambda item: (item[1][0], item[0])):
        choice = None
        for register in range(HOMES, REGISTERS):
            if free_at[register] <= start:
                choice = register
                break
        if choice is None:
            live = sorted(other for other, span in intervals.items()
                          if span[0] < start + 1 <= span[1])
            raise ScheduleError("register file full at row %d for %s: %s"
                                % (start, value, " ".join(live)))
        assignment[value] = choice
        free_at[choice] = end
    peak = max(sum(1 for start, end in intervals.values() if start < row <= end)
               for row in range(length))
    if dp_source is None:
        dp_source = "r%d" % assignment[dp_step.name]

    def token(step, position):
        kind, name = uses[(step.name, position)]
        if kind == "imm":
            if name in model.CONSTANTS:
                return name
            if name in MEASUREMENT_TOKENS:
                return MEASUREMENT_TOKENS[name]
            address = model.CONFIG_ADDRESS[name[4:]]
            return "cfg%d" % sorted(placement.config[step.time]).index(address)
        if kind == "bypass":
            return "l%d" % name
        if kind == "register":
            return "r%d" % assignment[name]
        if kind == "home":
            return "r%d" % (assignment["dp.0"] if name == "dp.0" else parse_version(name)[1])
        if kind == "ram":
            return "m%d" % (parse_version(name)[1] % 3)
        if kind == "seed":
            return "seed"
        raise ScheduleError("unknown source %s" % kind)

    rows = [dict() for _ in range(length)]
    flags = [[] for _ in range(length)]
    for t in range(length):
        for bank in range(3):
            value = placement.bank_read[t][bank]
            if value is not None:
                rows[t]["cr%d" % bank] = "e%d" % parse_version(value)[1]
        for index, address in enumerate(sorted(placement.config[t])):
            rows[t]["cfg%d" % index] = str(address)
        access = placement.state[t]
        if access is not None and access[0] == "sr":
            rows[t]["sr"] = access[1]
    for row, word in loads.items():
        if word == "dp":
            rows[row]["ld"] = "-,r%d" % assignment["dp.0"]
        else:
            rows[row]["ld"] = "r%d,r%d" % WORD_HALVES[word]

    moves = 0
    for step in steps:
        t = step.time
        if step.kind == "seed":
            kind, name = uses[(step.name, 0)]
            rows[t]["seed"] = "l%d" % name if kind == "bypass" else "r%d" % assignment[name]
            continue
        rows[t]["fma%d" % step.lane] = "%s,%s,%s,%d,%d" % (
            token(step, 0), token(step, 1), token(step, 2),
            int(step.op.negate_product), int(step.op.negate_addend))
        landing = t + LANE_LATENCY
        suffix = "" if step.band is None else "@%d" % step.band
        write = "wr%d" % step.lane
        if step.target is not None and step.target[0] == "x":
            rows[landing][write] = "r%d%s" % (step.target[1], suffix)
        elif step.shadow:
            rows[landing][write] = "r%d%s" % (assignment["shadow:" + step.name], suffix)
        elif step.name in assignment:
            rows[landing][write] = "r%d" % assignment[step.name]
        if step.target is not None and step.target[0] == "P":
            e = step.target[1]
            rows[landing]["cw%d" % (e % 3)] = "l%d:e%d%s" % (step.lane, e, suffix)
        if step.nco is not None:
            rows[landing]["nco"] = "l%d:%d" % (step.lane, step.nco)
        for position, move_lane in step.move_lanes.items():
            bank = parse_version(step.moves[position])[1] % 3
            rows[t - LANE_LATENCY]["fma%d" % move_lane] = "m%d,one,zero,0,1" % bank
            moves += 1
        if step.shadow:
            rows[t - 1]["fma%d" % step.shadow_lane] = "m%d,one,zero,0,1" % (step.target[1] % 3)
            rows[t - 1 + LANE_LATENCY]["wr%d" % step.shadow_lane] = \
                "r%d" % assignment["shadow:" + step.name]
            moves += 1

    for row, word in stores:
        if word == "dp":
            rows[row]["sw"] = "dp,zero,%s" % dp_source
        else:
            rows[row]["sw"] = "%s,r%d,r%d" % ((word,) + WORD_HALVES[word])
    flags[done].append("done")

    info = {
        "length": length,
        "peak_registers": peak + HOMES,
        "operations": sum(1 for step in steps if step.kind == "fma") + moves,
        "moves": moves,
        "state_rows": sum(1 for access in placement.state if access is not None),
        "placement": placement,
    }
    return rows, flags, info


KEY_ORDER = ["sr", "ld", "cfg0", "cfg1", "cr0", "cr1", "cr2", "seed", "fma0", "fma1", "fma2",
             "wr0", "wr1", "wr2", "cw0", "cw1", "cw2", "nco", "sw"]


def format_table(lanes, rows, flags):
    lines = ["# generated by tools/gen_schedule.py --lanes %d; do not edit" % lanes,
             "lanes %d" % lanes, "length %d" % len(rows)]
    for t, row in enumerate(rows):
        tokens = [str(t)]
        for key in KEY_ORDER:
            if key in row:
                tokens.append("%s=%s" % (key, row[key]))
        tokens.extend(flags[t])
        lines.append(" ".join(tokens))
    return "\n".join(lines) + "\n"


# TABLE PARSER

ROW_KEYS = set(KEY_ORDER)
CONSTANT_TOKENS = {name: bits for name, bits in model.CONSTANTS.items()}


def parse_register(token):
    if not token.startswith("r") or not token[1:].isdigit() or int(token[1:]) >= REGISTERS:
        raise ScheduleError("bad register %r" % token)
    return int(token[1:])


def parse_source(token, lanes):
    if token in CONSTANT_TOKENS or token == "seed":
        return (token,)
    for prefix, limit in (("r", REGISTERS), ("l", lanes), ("m", 3), ("cfg", CONFIG_PORTS),
                          ("d", 3), ("ph", 3)):
        if token.startswith(prefix) and token[len(prefix):].isdigit():
            number = int(token[len(prefix):])
            if number >= limit:
                raise ScheduleError("source %r out of range" % token)
            return (prefix, number)
    raise ScheduleError("unknown source %r" % token)


def parse_write(text):
    band = None
    if "@" in text:
        text, band_text = text.split("@")
        band = int(band_text)
        if band not in (0, 1, 2):
            raise ScheduleError("bad band %r" % band_text)
    return text, band


def parse_table(text):
    """Return (lanes, rows) with rows a list of dicts of parsed fields."""
    lines = [line for line in text.splitlines() if line and not line.startswith("#")]
    if len(lines) < 2 or not lines[0].startswith("lanes ") or not lines[1].startswith("length "):
        raise ScheduleError("missing lanes or length header")
    lanes = int(lines[0].split()[1])
    length = int(lines[1].split()[1])
    if lanes not in (2, 3):
        raise ScheduleError("lanes must be 2 or 3")
    body = lines[2:]
    if len(body) != length:
        raise ScheduleError("length %d but %d rows" % (length, len(body)))
    rows = []
    for expected, line in enumerate(body):
        tokens = line.split(" ")
        if not tokens[0].isdigit() or int(tokens[0]) != expected:
            raise ScheduleError("row %d out of order: %r" % (expected, line))
        row = {"done": False}
        for token in tokens[1:]:
            if token == "done":
                row["done"] = True
                continue
            if "=" not in token:
                raise ScheduleError("row %d: bad token %r" % (expected, token))
            key, value = token.split("=", 1)
            if key not in ROW_KEYS:
                raise ScheduleError("row %d: unknown key %r" % (expected, key))
            if key in row:
                raise ScheduleError("row %d: key %s twice" % (expected, key))
            if key[-1].isdigit() and key.startswith(("fma", "wr")) and int(key[-1]) >= lanes:
                raise ScheduleError("row %d: %s beyond %d lanes" % (expected, key, lanes))
            row[key] = parse_field(key, value, lanes, expected)
        rows.append(row)
    return lanes, rows


def parse_field(key, value, lanes, t):
    try:
        if key.startswith("fma"):
            parts = value.split(",")
            if len(parts) != 5 or parts[3] not in "01" or parts[4] not in "01":
                raise ScheduleError("bad operation %r" % value)
            return ([parse_source(part, lanes) for part in parts[:3]],
                    parts[3] == "1", parts[4] == "1")
        if key.startswith("cfg"):
            address = int(value)
            if not 0 <= address < len(model.CONFIG_NAMES):
                raise ScheduleError("bad configuration address %r" % value)
            return address
        if key.startswith("cr"):
            element = int(value[1:])
            if not value.startswith("e") or not 0 <= element < 21 or element % 3 != int(key[-1]):
                raise ScheduleError("bank %s cannot read %r" % (key[-1], value))
            return element
        if key.startswith("cw"):
            text, band = parse_write(value)
            source, element_text = text.split(":")
            lane = parse_source(source, lanes)
            element = int(element_text[1:])
            if lane[0] != "l" or not 0 <= element < 21 or element % 3 != int(key[-1]):
                raise ScheduleError("bank %s cannot write %r" % (key[-1], value))
            return lane[1], element, band
        if key.startswith("wr"):
            text, band = parse_write(value)
            return parse_register(text), band
        if key == "ld":
            high, low = value.split(",")
            return tuple(None if part == "-" else parse_register(part) for part in (high, low))
        if key == "sr":
            if value not in STATE_WORDS:
                raise ScheduleError("bad state word %r" % value)
            return value
        if key == "sw":
            word, high, low = value.split(",")
            if word not in STATE_WORDS:
                raise ScheduleError("bad state word %r" % word)
            sources = [parse_source(part, lanes) for part in (high, low)]
            for source in sources:
                if source[0] not in ("r", "l", "zero"):
                    raise ScheduleError("store source %r" % (source,))
            return word, sources[0], sources[1]
        if key == "seed":
            source = parse_source(value, lanes)
            if source[0] not in ("r", "l"):
                raise ScheduleError("seed source %r" % value)
            return source
        if key == "nco":
            source, index = value.split(":")
            lane = parse_source(source, lanes)
            if lane[0] != "l" or not 0 <= int(index) < 6:
                raise ScheduleError("bad NCO strobe %r" % value)
            return lane[1], int(index)
    except ValueError:
        raise ScheduleError("row %d: bad field %s=%s" % (t, key, value))
    raise ScheduleError("row %d: unknown key %s" % (t, key))


# TABLE SIMULATION

class Simulation:
    """Cycle model of the datapath that runs one table on one satellite."""

    def __init__(self, lanes, rows, rng, lane_latency=LANE_LATENCY,
                 ram_latency=RAM_READ_LATENCY):
        self.lanes = lanes
        self.rows = rows
        self.rng = rng
        self.lane_latency = lane_latency
        self.ram_latency = ram_latency
        self.errors = []

    def error(self, t, text):
        self.errors.append("row %d: %s" % (t, text))

    def run(self, x, P, dp, meas_code, meas_phase, present, configuration):
        garbage = lambda: self.rng.getrandbits(32)  # noqa: E731
        registers = [None] * REGISTERS
        lane_result = [None] * self.lanes
        bank_operand = [None] * 3
        bank_origin = [None] * 3
        seed_register = None
        state_data = None
        pending = {}
        ram = list(P)
        state = {"x0": (x[1] << 32) | x[0], "x1": (x[3] << 32) | x[2],
                 "x2": (x[5] << 32) | x[4], "dp": dp}
        stored = {}
        nco = []
        done_row = None
        store_rows = []
        issued = {}

        def later(time, kind, index, value):
            pending.setdefault(time, []).append((kind, index, value))

        def read(source, t, row):
            kind = source[0]
            if kind in CONSTANT_TOKENS:
                return CONSTANT_TOKENS[kind]
            number = source[1] if len(source) > 1 else None
            if kind == "r":
                value = registers[number]
                if value is None:
                    self.error(t, "r%d read before written" % number)
                    return garbage()
                return value
            if kind == "l":
                value = lane_result[number]
                if value is None:
                    self.error(t, "lane %d result read before any result" % number)
                    return garbage()
                return value
            if kind == "m":
                value = bank_operand[number]
                if value is None:
                    self.error(t, "bank %d operand read before any read" % number)
                    return garbage()
                return value
            if kind == "cfg":
                key = "cfg%d" % number
                if key not in row:
                    self.error(t, "%s selected without an address" % key)
                    return garbage()
                return configuration[row[key]]
            if kind == "d":
                return meas_code[number]
            if kind == "ph":
                return meas_phase[number]
            if kind == "seed":
                if seed_register is None:
                    self.error(t, "seed register read before any seed")
                    return garbage()
                return seed_register
            raise ScheduleError("source %r" % (source,))

        for t, row in enumerate(self.rows):
            for kind, index, value in pending.pop(t, []):
                if kind == "lane":
                    lane_result[index] = value
                elif kind == "bank":
                    bank_operand[index], bank_origin[index] = value
                elif kind == "seed":
                    seed_register = value
                elif kind == "state":
                    state_data = value

            # ISSUE
            for lane in range(self.lanes):
                key = "fma%d" % lane
                if key in row:
                    sources, negate_product, negate_addend = row[key]
                    operands = [read(source, t, row) for source in sources]
                    result = fp32.fma(operands[0], operands[1], operands[2],
                                      negate_product, negate_addend)
                    origins = [bank_origin[source[1]] for source in sources if source[0] == "m"]
                    later(t + self.lane_latency, "lane", lane, result)
                    issued[("op", lane, t + self.lane_latency)] = origins
            if "seed" in row:
                later(t + SEED_LATENCY, "seed", 0, model.reciprocal_seed(read(row["seed"], t, row)))

            # RAM READS AND WRITES
            reads = {}
            for bank in range(3):
                key = "cr%d" % bank
                if key in row:
                    e = row[key]
                    reads[bank] = e
                    later(t + self.ram_latency, "bank", bank, (ram[e], (e, t)))
            writes = []
            for bank in range(3):
                key = "cw%d" % bank
                if key in row:
                    lane, e, band = row[key]
                    if reads.get(bank) == e:
                        self.error(t, "element %d read and written in one cycle" % e)
                    value = read(("l", lane), t, row)
                    origins = issued.get(("op", lane, t)) or []
                    for origin in origins:
                        if origin is not None and origin[0] == e and t - origin[1] > RMW_LIMIT:
                            self.error(t, "element %d read in row %d and written back %d "
                                       "cycles later" % (e, origin[1], t - origin[1]))
                    if band is None or present[band]:
                        writes.append((e, value))

            # REGISTER FILE
            targets = []
            register_writes = []
            for lane in range(self.lanes):
                key = "wr%d" % lane
                if key in row:
                    register, band = row[key]
                    targets.append(register)
                    value = read(("l", lane), t, row)
                    if band is None or present[band]:
                        register_writes.append((register, value))
            if "ld" in row:
                if state_data is None:
                    self.error(t, "load without state read data")
                    data = garbage() | garbage() << 32
                else:
                    data = state_data
                high, low = row["ld"]
                for register, value in ((high, data >> 32), (low, data & 0xFFFFFFFF)):
                    if register is not None:
                        targets.append(register)
                        register_writes.append((register, value))
            if len(targets) != len(set(targets)):
                self.error(t, "two writes to one register")

            # STATE RAM
            if "sr" in row and "sw" in row:
                self.error(t, "two state RAM accesses in one cycle")
            if "sr" in row:
                later(t + STATE_READ_LATENCY, "state", 0, state[row["sr"]])
            if "sw" in row:
                word, high, low = row["sw"]
                high_value = 0 if high[0] == "zero" else read(high, t, row)
                low_value = 0 if low[0] == "zero" else read(low, t, row)
                stored[word] = (high_value << 32) | low_value
                store_rows.append(t)
            state_data = None

            if "nco" in row:
                lane, index = row["nco"]
                nco.append((index, read(("l", lane), t, row)))
            if row["done"]:
                if done_row is not None:
                    self.error(t, "second done")
                done_row = t

            for e, value in writes:
                ram[e] = value
            for register, value in register_writes:
                registers[register] = value

        for time in sorted(pending):
            if time >= len(self.rows):
                self.error(time, "result lands after the table ends")
        if done_row is None:
            self.error(len(self.rows), "no done row")
        elif store_rows and done_row < max(store_rows) + 2:
            self.error(done_row, "done before the state writes are in the RAM")
        if [index for index, _ in nco] != list(range(6)):
            self.error(len(self.rows), "NCO strobes in order %s" % [index for index, _ in nco])
        return {"ram": ram, "stored": stored, "nco": dict(nco)}


def random_inputs(rng):
    """A plausible satellite state and configuration, as patterns."""
    bits = fp32.to_bits
    x = [bits(rng.uniform(-5, 5)) for _ in range(6)]
    P = [0] * 21
    scale = [4.0, 0.5, 0.1, 1.0, 0.3, 0.3]
    for (i, j) in model.ELEMENT_PAIRS:
        value = scale[i] * scale[j] * (1.0 if i == j else rng.uniform(-0.3, 0.3))
        P[model.element(i, j)] = bits(value)
    configuration = [bits(rng.uniform(0.1, 2.0)) for _ in model.CONFIG_NAMES]
    configuration[model.CONFIG_ADDRESS["T"]] = bits(1e-3)
    configuration[model.CONFIG_ADDRESS["T2"]] = bits(5e-7)
    dp = bits(rng.uniform(-1, 1))
    meas_code = [bits(rng.uniform(-0.5, 0.5)) for _ in range(3)]
    meas_phase = [bits(rng.uniform(-0.25, 0.25)) for _ in range(3)]
    return x, P, dp, meas_code, meas_phase, configuration


def check_table(text, trials=16, seed=1, limit=EPOCH_LIMIT, lane_latency=LANE_LATENCY,
                ram_latency=RAM_READ_LATENCY):
    """Simulate the table against the model; return (errors, figures)."""
    lanes, rows = parse_table(text)
    rng = random.Random(seed)
    errors = []
    for trial in range(trials):
        present = [(trial >> band) & 1 == 0 for band in range(3)] if trial < 8 \
            else [rng.random() < 0.7 for _ in range(3)]
        x, P, dp, meas_code, meas_phase, configuration = random_inputs(rng)
        simulation = Simulation(lanes, rows, rng, lane_latency, ram_latency)
        outcome = simulation.run(x, P, dp, meas_code, meas_phase, present, configuration)
        expected = model.satellite_epoch(x, P, dp, meas_code, meas_phase, present, configuration)
        errors.extend(simulation.errors)
        if simulation.errors:
            break
        mismatches = []
        if outcome["ram"] != expected["P"]:
            mismatches.append("covariance %s" % [e for e in range(21)
                                                 if outcome["ram"][e] != expected["P"][e]])
        for word, (high, low) in WORD_HALVES.items():
            want = (expected["x"][high] << 32) | expected["x"][low]
            if outcome["stored"].get(word) != want:
                mismatches.append("state word %s" % word)
        if outcome["stored"].get("dp") != expected["dp"]:
            mismatches.append("dp")
        for index in range(6):
            if outcome["nco"].get(index) != expected["nco_values"][index]:
                mismatches.append("NCO value %d" % index)
        if mismatches:
            errors.append("trial %d, present %s: %s differ from the model"
                          % (trial, present, ", ".join(mismatches)))
            break
    length = len(rows)
    epoch = SATELLITES * length + BOUNDARY_CYCLES + INGEST_CYCLES
    if epoch > limit:
        errors.append("epoch of %d cycles exceeds %d" % (epoch, limit))
    return errors, {"per_satellite_cycles": length, "epoch_cycles": epoch, "lanes": lanes}


# COMMAND LINE

def main(argv=None):
    global LANE_LATENCY, RAM_READ_LATENCY
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, choices=(2, 3), action="append")
    parser.add_argument("--write", action="store_true", help="write the tables under tests/cases")
    parser.add_argument("--check", action="store_true",
                        help="also compare with the committed tables")
    parser.add_argument("--table", help="check this table file instead of generating one")
    parser.add_argument("--trials", type=int, default=16)
    parser.add_argument("--limit", type=int, default=EPOCH_LIMIT)
    parser.add_argument("--assume-lane-latency", type=int, default=LANE_LATENCY)
    parser.add_argument("--assume-ram-latency", type=int, default=RAM_READ_LATENCY)
    arguments = parser.parse_args(argv)

    failed = False
    if arguments.table:
        with open(arguments.table) as handle:
            jobs = [(None, handle.read())]
    else:
        jobs = []
        for lanes in arguments.lanes or (2, 3):
            saved = (LANE_LATENCY, RAM_READ_LATENCY)
            LANE_LATENCY, RAM_READ_LATENCY = arguments.assume_lane_latency, \
                arguments.assume_ram_latency
            try:
                rows, flags, info = build_table(lanes)
            finally:
                LANE_LATENCY, RAM_READ_LATENCY = saved
            text = format_table(lanes, rows, flags)
            print("lanes %d: %d operations (%d moves), peak %d registers, %d state RAM rows"
                  % (lanes, info["operations"], info["moves"], info["peak_registers"],
                     info["state_rows"]))
            jobs.append((lanes, text))

    for lanes, text in jobs:
        try:
            errors, figures = check_table(text, arguments.trials, limit=arguments.limit)
        except ScheduleError as problem:
            errors, figures = [str(problem)], None
        if figures:
            print("LANES %d" % figures["lanes"])
            print("FIGURE per_satellite_cycles %d" % figures["per_satellite_cycles"])
            print("FIGURE epoch_cycles %d" % figures["epoch_cycles"])
        for line in errors[:20]:
            print("ERROR " + line)
        failed |= bool(errors)
        if lanes is None:
            continue
        path = os.path.join(ROOT, TABLE_NAME % lanes)
        if arguments.write and not errors:
            with open(path, "w") as handle:
                handle.write(text)
            print("wrote " + TABLE_NAME % lanes)
        if arguments.check:
            try:
                with open(path) as handle:
                    committed = handle.read()
            except OSError:
                committed = None
            if committed != text:
                print("ERROR %s differs from the generator's output" % (TABLE_NAME % lanes))
                failed = True

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
