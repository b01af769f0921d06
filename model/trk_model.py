"""Transaction-level reference model of trk, bit exact at the ports.

A scenario is the ordered list of events that the testbench applies:

    ("core_reset",)
    ("fab_reset",)
    ("packet", [(first, word), ...])      inbound words in the order the block takes them
    ("dump", epoch, [(tag, data, echo_delta), ...])
    ("process", options)                  the epoch of the last dump runs and ends at its boundary
    ("mask", register, bits)              don't-care bits of a status register from now on
    ("status_window", channels)           the next status read in an epoch is answered before
                                          this many channels of its processing have counted
    ("cut_check", channels)               after the next status reply, the truncated count may
                                          have risen since the reply before it by at most the
                                          number of these channels (a bit mask) left untracked
    ("busy", channels)                    from now on these channels still have a report or
                                          command words of the last epoch to be read, so a
                                          handover header for one of them is refused
    ("status_waits",)                     the next status read finds no room in the outbound
                                          FIFO and still waits at the next reset

Packets between a dump and its process event were taken during that epoch and
commit at its boundary; those after a process event and before the next dump
were taken with no epoch in progress and commit at once. A dump word's echo is
given as its difference from the echo the block expects, so a delta of 0
always passes the echo check. Options of a process event: "sent", the number
of command words of the set that leave the port before the rest is dropped
(None for all); "marker_replaced", the set's marker still waits when the next
one is due and is replaced by it; "report_drop", the channels whose report
finds the outbound FIFO full.
"""

from model import filter as trk_filter
from model import fp32
from model import ingest_ref
from model.filter import CONFIG_ADDRESS, CONFIG_NAMES

CHANNELS = 36
BANDS = 3
CONFIG_REGISTERS = len(CONFIG_NAMES)
STATUS_REGISTERS = 13
PENDING_CONFIG = 4
MARKER_TAG = 0xFF

TYPE_CONFIG = 1
TYPE_HANDOVER = 2
TYPE_RELEASE = 3
TYPE_STATUS = 4
TYPE_REPORT = 8
TYPE_STATUS_REPLY = 9
PAYLOAD_LENGTH = {TYPE_CONFIG: 1, TYPE_HANDOVER: 33, TYPE_RELEASE: 0, TYPE_STATUS: 0}
INDEX_LIMIT = {TYPE_CONFIG: CONFIG_REGISTERS, TYPE_HANDOVER: CHANNELS,
               TYPE_RELEASE: CHANNELS, TYPE_STATUS: 1}

# status register indices
EPOCH, TRACKED_LO, TRACKED_HI = 0, 1, 2
BAD_TAG, DUPLICATE, ECHO_MISMATCH, CMD_DROPPED = 3, 4, 5, 6
MALFORMED, TRUNCATED, HANDOVER_REFUSED, CONFIG_REFUSED = 7, 8, 9, 10
REPORT_DROPPED, ABSENT = 11, 12

# A status read taken in an epoch sees the counts that the epoch's processing
# makes before the reply. Its window is the number of channels that ingest may
# have counted by then, and the NCO steps, which drop words and reports, come
# later; without a window the whole epoch must stay quiet.
INGEST_COUNTERS = (ECHO_MISMATCH, ABSENT)
PROCESSING_COUNTERS = (ECHO_MISMATCH, ABSENT, REPORT_DROPPED, CMD_DROPPED)

MASK32 = 0xFFFFFFFF


class ScenarioError(Exception):
    """The scenario asks for an outcome that the interface leaves open."""


def header(packet_type, length, index):
    return ((packet_type & 0xF) << 28) | ((length & 0xFF) << 16) | (index & 0xFF)


def tag_of(band, channel):
    return ((band & 3) << 6) | (channel & 0x3F)


def split_tag(tag):
    """Return (band, channel) of a signal tag, or None for a bad tag."""
    band, channel = tag >> 6, tag & 0x3F
    if tag == MARKER_TAG or band == 3 or channel >= CHANNELS:
        return None
    return band, channel


def round_to_int32(bits):
    """Round an FP32 pattern to a signed 32-bit integer: nearest even, saturating."""
    if fp32.is_nan(bits):
        return (1 << 31) - 1
    sign, mantissa, exponent = fp32.unpack(bits)
    if fp32.is_infinite(bits):
        value = 1 << 40
    elif mantissa == 0:
        value = 0
    elif exponent >= 0:
        value = mantissa << exponent
    else:
        shift = -exponent
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        value = kept
    if sign:
        value = -value
    return max(-(1 << 31), min((1 << 31) - 1, value))


class Channel:
    def __init__(self, x, P, words):
        self.x = list(x)
        self.P = list(P)
        self.dp = 0
        self.words = list(words)  # carrier L1, code L1, carrier L2, code L2, carrier L5, code L5
        self.epochs = 0


class TrkModel:
    def __init__(self, satellite_epoch=None):
        self.satellite_epoch = satellite_epoch or trk_filter.satellite_epoch
        self.commands = []   # ("word", tag, data), ("marker", 0xFF, data) or ("segment",)
        self.reports = []    # list of words (header first) or ("segment",)
        self.status = []     # (words, masks), ("check", channel mask) or ("segment",)
        self.epoch_log = []  # per processed epoch: what the generator and tests inspect
        self.masks = [MASK32] * STATUS_REGISTERS
        self.pending_check = None
        self.next_status_waits = False
        self._reset_state()

    # RESETS
    def _reset_state(self):
        self.config = [0] * CONFIG_REGISTERS
        self.pending_config = []
        self.tracked = [False] * CHANNELS
        self.channels = [None] * CHANNELS
        self.pending_handover = {}
        self.pending_release = set()
        self.busy = set()
        self.counters = [0] * STATUS_REGISTERS
        self.epochs_completed = 0
        self.last_epoch = 0
        self.dumped = None
        self.status_in_epoch = False
        self.status_window = CHANNELS
        self.next_status_window = CHANNELS
        self.unsent_previous = 0
        self.waiting_marker_drops = None
        self.status_waiting = False
        self.current = None
        self.stray = False

    def core_reset(self):
        # a packet cut by the reset is counted after the counters clear
        cut = self.current is not None and self.current["kind"] != "malformed"
        self._reset_state()
        if cut:
            self._count(TRUNCATED)
        for stream in (self.commands, self.reports, self.status):
            stream.append(("segment",))

    def fab_reset(self):
        if self.current is not None and self.current["kind"] != "malformed":
            self._count(TRUNCATED)
        if self.status_waiting:
            self._count(REPORT_DROPPED)
            self.status_waiting = False
        self.current = None
        self.stray = False

    def _count(self, index, amount=1):
        self.counters[index] = min(MASK32, self.counters[index] + amount)

    # INBOUND PACKETS
    def packet_words(self, words):
        for first, word in words:
            self._packet_word(bool(first), word & MASK32)

    def _packet_word(self, first, word):
        if self.status_waiting:
            raise ScenarioError("a packet behind a waiting status read is taken at a time "
                                "the model does not know")
        if first:
            if self.current is not None and self.current["kind"] != "malformed":
                self._count(TRUNCATED)
            self.current = None
            self.stray = False
            self._header(word)
            return
        if self.current is None:
            if not self.stray:
                self._count(MALFORMED)
                self.stray = True
            return
        if self.current["kind"] == "malformed":
            return
        self.current["payload"].append(word)
        if len(self.current["payload"]) == self.current["length"]:
            packet, self.current = self.current, None
            self._complete(packet)

    def _header(self, word):
        packet_type = word >> 28
        length = (word >> 16) & 0xFF
        index = word & 0xFF
        reserved = (word >> 24) & 0xF or (word >> 8) & 0xFF
        if (packet_type not in PAYLOAD_LENGTH or length != PAYLOAD_LENGTH[packet_type]
                or reserved or index >= INDEX_LIMIT[packet_type]):
            self._count(MALFORMED)
            self.current = {"kind": "malformed"}
            return
        kind = {TYPE_CONFIG: "config", TYPE_HANDOVER: "handover",
                TYPE_RELEASE: "release", TYPE_STATUS: "status"}[packet_type]
        packet = {"kind": kind, "index": index, "length": length, "payload": []}
        if kind == "handover":
            if self.tracked[index] or index in self.busy:
                self._count(HANDOVER_REFUSED)
                packet["kind"] = "refused"
            else:
                self.pending_handover.pop(index, None)
        if length == 0:
            self._complete(packet)
        else:
            self.current = packet

    def _complete(self, packet):
        kind = packet["kind"]
        if kind == "config":
            if len(self.pending_config) >= PENDING_CONFIG:
                self._count(CONFIG_REFUSED)
            else:
                self.pending_config.append((packet["index"], packet["payload"][0]))
        elif kind == "handover":
            self.pending_handover[packet["index"]] = list(packet["payload"])
        elif kind == "release":
            channel = packet["index"]
            if self.tracked[channel]:
                self.pending_release.add(channel)
            else:
                self.pending_handover.pop(channel, None)
        elif kind == "status":
            self._status_reply()
        if self.dumped is None:
            self._commit()

    def _status_reply(self):
        if self.next_status_waits:
            self.next_status_waits = False
            self.status_waiting = True
            return
        if self.dumped is not None:
            self.status_in_epoch = True
            self.status_window = min(self.status_window, self.next_status_window)
        self.next_status_window = CHANNELS
        registers = self.status_registers()
        words = [header(TYPE_STATUS_REPLY, STATUS_REGISTERS, 0)] + registers
        masks = [MASK32] + list(self.masks)
        self.status.append((words, masks))
        if self.pending_check is not None:
            self.status.append(("check", self.pending_check))
            self.pending_check = None

    def status_registers(self):
        registers = list(self.counters)
        registers[EPOCH] = ((self.epochs_completed & 0xFFFFFF) << 8) | (self.last_epoch & 0xFF)
        tracked = sum(1 << c for c in range(CHANNELS) if self.tracked[c])
        registers[TRACKED_LO] = tracked & MASK32
        registers[TRACKED_HI] = tracked >> 32
        return registers

    def set_mask(self, register, bits):
        self.masks[register] = bits & MASK32

    # DUMP
    def dump(self, epoch, words):
        stored = {}
        for tag, data, delta in words:
            signal = split_tag(tag)
            if signal is None:
                self._count(BAD_TAG)
                continue
            band, channel = signal
            key = band * CHANNELS + channel
            if key in stored:
                self._count(DUPLICATE)
                continue
            stored[key] = (data, delta & 0xFF)
        self.dumped = (epoch & 0xFF, stored)
        self.status_in_epoch = False
        self.status_window = CHANNELS

    # EPOCH PROCESSING AND BOUNDARY
    def process(self, options=None, **more):
        options = dict(options or {}, **more)
        if self.dumped is None:
            raise ScenarioError("process without a dump")
        epoch, stored = self.dumped
        threshold = self.config[CONFIG_ADDRESS["PTH"]]
        check_echo = self.epochs_completed >= 2
        quiet_before = (self._processing_counts(INGEST_COUNTERS),
                        self._processing_counts(PROCESSING_COUNTERS))
        report_drop = set(options.get("report_drop", ()))
        words_of_set = []
        log = {"epoch": epoch, "channels": {}, "cmd_first": len(self.commands)}

        for channel in range(CHANNELS + 1):
            if channel == self.status_window and self.status_in_epoch:
                if self.status_window < CHANNELS:
                    now, before = self._processing_counts(INGEST_COUNTERS), quiet_before[0]
                else:
                    now, before = self._processing_counts(PROCESSING_COUNTERS), quiet_before[1]
                if now != before:
                    raise ScenarioError("status read in epoch %d races the counts of its "
                                        "processing" % epoch)
            if channel == CHANNELS or not self.tracked[channel]:
                continue
            state = self.channels[channel]
            if not words_of_set and self.unsent_previous:
                self._count(CMD_DROPPED, self.unsent_previous)
                self.unsent_previous = 0
            code, phase, present, reasons = [0] * 3, [0] * 3, [False] * 3, [None] * 3
            for band in range(BANDS):
                key = band * CHANNELS + channel
                if key not in stored:
                    reasons[band] = "missing"
                else:
                    data, delta = stored[key]
                    code[band], phase[band], power = ingest_ref.ingest(data)
                    echo_checked = check_echo and state.epochs >= 2
                    if echo_checked and delta != 0:
                        self._count(ECHO_MISMATCH)
                        reasons[band] = "echo"
                    elif not ingest_ref.at_least(power, threshold):
                        reasons[band] = "power"
                    else:
                        present[band] = True
                if not present[band]:
                    self._count(ABSENT)
            result = self.satellite_epoch(state.x, state.P, state.dp, code, phase,
                                          present, self.config)
            steps = [round_to_int32(value) for value in result["nco_values"]]
            state.words = [(word + step) & MASK32 for word, step in zip(state.words, steps)]
            state.x, state.P, state.dp = result["x"], result["P"], result["dp"]
            state.epochs += 1
            for band in range(BANDS):
                data = (state.words[2 * band + 1] << 32) | state.words[2 * band]
                words_of_set.append(("word", tag_of(band, channel), data))
            flags = 0
            for band in range(BANDS):
                if not present[band]:
                    flags |= 3 << (2 * band)
            if channel in report_drop:
                self._count(REPORT_DROPPED)
            else:
                self.reports.append([header(TYPE_REPORT, 8, channel),
                                     (epoch & 0xFF) | (flags << 8)]
                                    + list(state.x) + [state.dp])
            log["channels"][channel] = {"present": present, "reasons": reasons,
                                        "steps": steps, "d": result["d"],
                                        "x": list(state.x), "dp": state.dp}

        # a set without a tracked channel drops the previous set's unsent words when it ends
        if not words_of_set and self.unsent_previous:
            self._count(CMD_DROPPED, self.unsent_previous)
            self.unsent_previous = 0
        sent = options.get("sent")
        if sent is None:
            sent = len(words_of_set)
        sent = min(sent, len(words_of_set))
        dropped = len(words_of_set) - sent
        self.unsent_previous = dropped
        self.commands.extend(words_of_set[:sent])
        log["dropped"] = dropped
        if self.waiting_marker_drops is not None:
            dropped = min(255, dropped + self.waiting_marker_drops)
            self.waiting_marker_drops = None
        if options.get("marker_replaced"):
            self.waiting_marker_drops = min(255, dropped)
            log["cmd_marker"] = None
        else:
            log["cmd_marker"] = len(self.commands)
            self.commands.append(("marker", MARKER_TAG, (epoch & 0xFF) | (min(dropped, 255) << 8)))
        self._boundary(epoch)
        self.epoch_log.append(log)
        self.dumped = None
        self.status_in_epoch = False
        return log

    def _processing_counts(self, registers):
        return tuple(self.counters[index] & self.masks[index] for index in registers)

    def _boundary(self, epoch):
        self._commit()
        self.epochs_completed += 1
        self.last_epoch = epoch & 0xFF

    def _commit(self):
        for address, value in self.pending_config:
            self.config[address] = value
        self.pending_config = []
        for channel in sorted(self.pending_release):
            self.tracked[channel] = False
            self.channels[channel] = None
        self.pending_release = set()
        for channel, payload in sorted(self.pending_handover.items()):
            self.tracked[channel] = True
            self.channels[channel] = Channel(payload[0:6], payload[6:27], payload[27:33])
        self.pending_handover = {}

    # SCENARIO
    def run(self, scenario):
        for event in scenario:
            kind = event[0]
            if kind == "core_reset":
                self.core_reset()
            elif kind == "fab_reset":
                self.fab_reset()
            elif kind == "packet":
                self.packet_words(event[1])
            elif kind == "dump":
                self.dump(event[1], event[2])
            elif kind == "process":
                self.process(event[1] if len(event) > 1 else None)
            elif kind == "mask":
                self.set_mask(event[1], event[2])
            elif kind == "status_window":
                self.next_status_window = event[1]
            elif kind == "cut_check":
                self.pending_check = event[1]
            elif kind == "busy":
                self.busy = set(event[1])
            elif kind == "status_waits":
                self.next_status_waits = True
            else:
                raise ValueError("unknown event %r" % (kind,))
        return self


def config_packet(address, value):
    return [(1, header(TYPE_CONFIG, 1, address)), (0, value & MASK32)]


def handover_packet(channel, x, P, words):
    payload = list(x) + list(P) + list(words)
    assert len(payload) == 33
    return [(1, header(TYPE_HANDOVER, 33, channel))] + [(0, w & MASK32) for w in payload]


def release_packet(channel):
    return [(1, header(TYPE_RELEASE, 0, channel))]


def status_packet():
    return [(1, header(TYPE_STATUS, 0, 0))]
