# ============================================================================
# support.py
# Reference tables and lane builders for model tests
# ============================================================================

import functools
import struct

from trc_model import lane
from trc_model.events import Event

# ----------------------------------------------------------------------------
# 8b/10b reference tables
# ----------------------------------------------------------------------------

# Sub-block codes are written abcdei and fghj, indexed by the running
# disparity at the start of the sub-block: (negative, positive).
SIX_BIT = {
    0:  ("100111", "011000"), 1:  ("011101", "100010"),
    2:  ("101101", "010010"), 3:  ("110001", "110001"),
    4:  ("110101", "001010"), 5:  ("101001", "101001"),
    6:  ("011001", "011001"), 7:  ("111000", "000111"),
    8:  ("111001", "000110"), 9:  ("100101", "100101"),
    10: ("010101", "010101"), 11: ("110100", "110100"),
    12: ("001101", "001101"), 13: ("101100", "101100"),
    14: ("011100", "011100"), 15: ("010111", "101000"),
    16: ("011011", "100100"), 17: ("100011", "100011"),
    18: ("010011", "010011"), 19: ("110010", "110010"),
    20: ("001011", "001011"), 21: ("101010", "101010"),
    22: ("011010", "011010"), 23: ("111010", "000101"),
    24: ("110011", "001100"), 25: ("100110", "100110"),
    26: ("010110", "010110"), 27: ("110110", "001001"),
    28: ("001110", "001110"), 29: ("101110", "010001"),
    30: ("011110", "100001"), 31: ("101011", "010100"),
}
SIX_BIT_K28 = ("001111", "110000")

FOUR_BIT = {
    0: ("1011", "0100"), 1: ("1001", "1001"), 2: ("0101", "0101"),
    3: ("1100", "0011"), 4: ("1101", "0010"), 5: ("1010", "1010"),
    6: ("0110", "0110"), 7: ("1110", "0001"),
}
FOUR_BIT_A7 = ("0111", "1000")
FOUR_BIT_K = {
    0: ("1011", "0100"), 1: ("0110", "1001"), 2: ("1010", "0101"),
    3: ("1100", "0011"), 4: ("1101", "0010"), 5: ("0101", "1010"),
    6: ("1001", "0110"), 7: ("0111", "1000"),
}

K28_5 = 0xBC
K27_7 = 0xFB
K28_0 = 0x1C
VALID_K = [0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE]


def bits_to_code(text):
    """Turn 'abcdei fghj' text into an integer with bit 0 = a."""
    text = text.replace(" ", "")
    return sum(int(bit) << index for index, bit in enumerate(text))


def _disparity(text):
    return 2 * text.count("1") - len(text)


def _after(rd, block):
    balance = _disparity(block)
    if balance == 0:
        return rd
    return 1 if balance > 0 else -1


def reference_encode(byte, k, rd):
    low, high = byte & 0x1F, byte >> 5
    side = 0 if rd < 0 else 1

    if k and low == 28:
        six = SIX_BIT_K28[side]
    else:
        six = SIX_BIT[low][side]
    rd = _after(rd, six)

    side = 0 if rd < 0 else 1
    if k:
        four = FOUR_BIT_K[high]
    elif high == 7 and ((rd < 0 and low in (17, 18, 20)) or
                        (rd > 0 and low in (11, 13, 14))):
        four = FOUR_BIT_A7
    else:
        four = FOUR_BIT[high]
    four = four[side]
    rd = _after(rd, four)

    return bits_to_code(six + four), rd


def reference_table():
    """Map (code, rd) to (byte, k, rd after) for every legal symbol."""
    table = {}
    for k, values in ((False, range(256)), (True, VALID_K)):
        for byte in values:
            for rd in (-1, 1):
                code, rd_out = reference_encode(byte, k, rd)
                table[(code, rd)] = (byte, k, rd_out)
    return table


def reference_serialize(words, rd=-1):
    """Codes and the running disparity before each symbol."""
    codes, disparities = [], []
    for word in words:
        for symbol in range(4):
            shift = 24 - 8 * symbol
            byte = (word.value >> shift) & 0xFF
            k = bool((word.kmask >> (3 - symbol)) & 1)
            disparities.append(rd)
            code, rd = reference_encode(byte, k, rd)
            codes.append(code)
    return codes, disparities


# ----------------------------------------------------------------------------
# Bitwise CRC references
# ----------------------------------------------------------------------------

def reference_crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def reference_crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) if crc & 0x80 else (crc << 1)
            crc &= 0xFF
    return crc


# ----------------------------------------------------------------------------
# Lane stimulus builder
# ----------------------------------------------------------------------------

HEARTBEAT_SPACING = 32
PREAMBLE_WORDS = 3000


class LaneBuilder:
    """Builds one lane's word list and keeps the expected capture facts.

    The emulator cycle advances by one every ten running lane words and
    stands still during a halt, so lanes built side by side stay in step as
    the boards do.
    """

    def __init__(self, lane_number, base_cycle=1000):
        self.lane_number = lane_number
        self.base_cycle = base_cycle
        self.words = []
        self.running_words = 0
        self.probe_values = []
        self.records = []
        self.last_heartbeat = None
        self.last_heartbeat_time = -1
        self.halted = False
        self.aligned_at = 0

    @property
    def cycle(self):
        return self.base_cycle + self.running_words // 10

    def advance_to(self, cycle):
        if self.cycle < cycle:
            self.base_cycle += cycle - self.cycle

    def _append(self, words):
        self.words.extend(words)
        if not self.halted:
            self.running_words += len(words)

    def heartbeat(self, timestamp=None):
        if timestamp is None:
            timestamp = self.cycle if self.halted else self.cycle - 1
        timestamp = max(timestamp, self.last_heartbeat_time)
        self._append(lane.heartbeat(timestamp))
        self.last_heartbeat = len(self.words)
        self.last_heartbeat_time = timestamp
        return timestamp

    def _keep_alive(self):
        if (self.last_heartbeat is None or
                len(self.words) - self.last_heartbeat >= HEARTBEAT_SPACING):
            self.heartbeat()

    def preamble(self, count=PREAMBLE_WORDS):
        end = len(self.words) + count
        while len(self.words) < end:
            if len(self.words) % HEARTBEAT_SPACING == 0:
                self.heartbeat()
            else:
                self._append([lane.idle()])
        self.heartbeat()
        self.aligned_at = len(self.probe_values)

    def probe_value(self, index):
        return ((self.lane_number + 1) << 24) ^ ((index * 0x9E3779B1) & 0x00FFFFFF)

    def probes(self, count):
        for _ in range(count):
            self._keep_alive()
            value = self.probe_value(len(self.probe_values))
            self._append([lane.probe(value)])
            self.probe_values.append(value)

    def silent_probes(self, count):
        """Probe words with no heartbeat, as from a lane that fell silent."""
        for _ in range(count):
            value = self.probe_value(len(self.probe_values))
            self._append([lane.probe(value)])
            self.probe_values.append(value)

    def idles(self, count):
        for _ in range(count):
            self._keep_alive()
            self._append([lane.idle()])

    def halt(self, count):
        """Heartbeats of the last finished cycle and idle words only."""
        self.halted = True
        self.heartbeat()
        self.idles(count)
        self.halted = False
        self.advance_to(self.cycle + 1)

    def record(self, timestamp=None, checker=None, expected=None, actual=None,
               keep_alive=True):
        if keep_alive:
            self._keep_alive()
        if timestamp is None:
            timestamp = self.cycle
        assert timestamp > self.last_heartbeat_time, "record behind a heartbeat"
        self.advance_to(timestamp)
        if checker is None:
            checker = 0x100 + len(self.records)
        if expected is None:
            expected = 0xE0000000 | (self.lane_number << 16) | len(self.records)
        if actual is None:
            actual = expected ^ 0x00000101
        position = len(self.probe_values)
        self._append(lane.record(timestamp, checker, expected, actual))
        fields = dict(lane=self.lane_number, timestamp=timestamp,
                      checker=checker, expected=expected, actual=actual,
                      position=position, word_index=len(self.words) - 1,
                      aligned_at=self.aligned_at)
        self.records.append(fields)
        return fields

    def expected_window(self, fields, pre, post):
        """Window words of a record from the probe list, after the clamp."""
        position = fields["position"]
        pre_count = min(pre, position - fields["aligned_at"])
        before = self.probe_values[position - pre_count:position]
        after = self.probe_values[position:position + post]
        return before + after, pre_count, len(after), pre_count < pre


LANE_COUNT = 24


def chassis(base_cycle=1000):
    return [LaneBuilder(number, base_cycle) for number in range(LANE_COUNT)]


def level(builders):
    """Pad every lane with probe words to the length of the longest."""
    longest = max(len(builder.words) for builder in builders)
    for builder in builders:
        while len(builder.words) < longest:
            builder.probes(1)


def key(event):
    return (event.timestamp, event.lane)


# ----------------------------------------------------------------------------
# Slot header
# ----------------------------------------------------------------------------

SLOT_BYTES = 1024
HEADER_BYTES = 16
PAYLOAD_BYTES = 1008


def slot_header(datagram):
    names = ("type", "version", "session", "sequence", "length",
             "first_event", "event_starts", "flags")
    return dict(zip(names, struct.unpack(">BBHIHHHH", datagram[:HEADER_BYTES])))


# ----------------------------------------------------------------------------
# Lane configuration and entries
# ----------------------------------------------------------------------------

def lane_config(pre=256, post=64, writes=()):
    return {"pre": pre, "post": post, "length_writes": [list(write) for write in writes]}


def record_entries(result):
    return [entry for entry in result.entries if entry.kind == "record"]


# ----------------------------------------------------------------------------
# Code stream faults
# ----------------------------------------------------------------------------

def _recovered(rd, code):
    """Running disparity after an errored code, recovered per sub-block."""
    for block, width in ((code & 0x3F, 6), ((code >> 6) & 0xF, 4)):
        ones = bin(block).count("1")
        if 2 * ones != width:
            rd = 1 if 2 * ones > width else -1
    return rd


def _legal_codes():
    return {code for code, _ in reference_table()}


def corrupt_word(codes, word_index, symbol=1):
    """Replace one symbol by an illegal code that leaves the running
    disparity where the original symbol left it, so the error stays in one
    word."""
    table = reference_table()
    rd = -1
    index = 4 * word_index + symbol
    def step(rd, code):
        entry = table.get((code, rd))
        return entry[2] if entry else _recovered(rd, code)

    for code in codes[:index]:
        rd = step(rd, code)
    wanted = step(rd, codes[index])
    legal = _legal_codes()
    for candidate in range(1024):
        if candidate not in legal and _recovered(rd, candidate) == wanted:
            codes[index] = candidate
            return
    raise AssertionError("no illegal code keeps the running disparity")


def is_neutral_everywhere(byte):
    """True when the data symbol has one balanced code for both disparities."""
    minus, rd_minus = reference_encode(byte, False, -1)
    plus, rd_plus = reference_encode(byte, False, 1)
    return minus == plus and rd_minus == -1 and rd_plus == 1


# ----------------------------------------------------------------------------
# Events
# ----------------------------------------------------------------------------

def make_event(lane=0, timestamp=0, checker=0, expected=0, actual=0,
               window=(), pre_count=None, post_count=0, late=False,
               truncated=False, short=False, parity=False, key_event=False):
    window = list(window)
    if pre_count is None:
        pre_count = len(window) - post_count
    return Event(lane=lane, timestamp=timestamp, checker=checker,
                 expected=expected, actual=actual, window=window,
                 pre_count=pre_count, post_count=post_count, late=late,
                 truncated=truncated, short=short, parity=parity,
                 key_event=key_event)


def alternating_window(count):
    """Window whose every delta needs four bytes, so it goes raw."""
    return [0x80000000 if index % 2 else 0 for index in range(count)]


def incompressible_event(index, pre=256, post=64):
    return make_event(lane=index % 24,
                      timestamp=0x800000000000 + index * 0x100000000,
                      checker=0xFF00 ^ ((index << 8) & 0xFFFF),
                      expected=0xFFFFFFFF ^ ((index << 24) & 0xFFFFFFFF),
                      actual=0x80000000 ^ ((index << 24) & 0xFFFFFFFF),
                      window=alternating_window(pre + post),
                      pre_count=pre, post_count=post,
                      key_event=index % 64 == 0)


# ----------------------------------------------------------------------------
# Stimulus cases
# ----------------------------------------------------------------------------

CASE_NAMES = [
    "smoke", "ties", "length_write", "two_open", "halt", "stuck_checker",
    "realign", "clock_stop", "silent", "heartbeat_bit_error", "crc_errors",
    "cluster", "light_traffic", "credit_loss", "session_restart",
    "neutral_bit_error",
]


@functools.lru_cache(maxsize=None)
def built_case(name):
    from trc_model import stimulus

    scenario = stimulus.make_case(name)
    events, stream, counters = stimulus.expected(scenario)
    return scenario, events, stream, counters
