# ============================================================================
# stimulus.py
# Named stimulus cases and their expected logs
# ============================================================================

import argparse
import json
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

from .capture import CaptureConfig, run_lane
from .encoder import encode_events
from .coding import encode_8b10b
from .events import LANES
from .lane import Word, heartbeat, hex_to_word, idle, probe, record, word_symbols, word_to_hex
from .merge import merge_detail

PREAMBLE_WORDS = 3000
HEARTBEAT_SPACING = 32
WORDS_PER_CYCLE = 10
RECORD_GAP = 4
POST_SETTLE = 72
FAR_FUTURE = 1 << 40
LOSS_BURST = 24
SIDE_LANES = {"A": range(0, 12), "B": range(12, 24)}
GENERATOR = "scripts/make_cases.py"

CASE_NAMES = (
    "smoke", "ties", "length_write", "two_open", "halt", "stuck_checker", "realign", "clock_stop",
    "silent", "heartbeat_bit_error", "crc_errors", "cluster", "light_traffic", "credit_loss",
    "session_restart", "neutral_bit_error",
)


@dataclass
class Scenario:
    name: str
    seed: int
    lanes: list
    config: dict = field(default_factory=lambda: {"pre": 256, "post": 64, "length_writes": []})
    faults: list = field(default_factory=list)
    description: str = ""


# ----------------------------------------------------------------------------
# Lane builder
# ----------------------------------------------------------------------------


class LaneBuilder:
    def __init__(self, lane: int, base: int, rng: random.Random):
        self.lane = lane
        self.base = base
        self.rng = rng
        self.words = []
        self.last_heartbeat = None
        self.last_record = None
        self.since_heartbeat = 0
        self.probes_since_record = RECORD_GAP
        self.cap = None
        self.value = rng.getrandbits(32)
        self.pattern = "count"
        self.pattern_left = 0

    @property
    def now(self) -> int:
        return len(self.words)

    def cycle(self) -> int:
        return self.base + self.now // WORDS_PER_CYCLE

    def _push(self, words):
        self.words.extend(words)
        self.since_heartbeat += len(words)

    def _room(self, size: int):
        if self.since_heartbeat + size > HEARTBEAT_SPACING:
            self.heartbeat()

    def heartbeat(self, timestamp=None):
        if timestamp is None:
            timestamp = self.cycle() - 1
            if self.last_heartbeat is not None:
                timestamp = max(timestamp, self.last_heartbeat)
            if self.cap is not None:
                timestamp = min(timestamp, self.cap)
        self.words.extend(heartbeat(timestamp))
        self.last_heartbeat = timestamp
        self.since_heartbeat = 0

    def idle(self, count: int):
        for _ in range(count):
            self._room(1)
            self._push([idle()])

    def quiet(self, count: int):
        """Idle words with no heartbeat, so the lane falls silent."""
        self._push([idle()] * count)
        self.since_heartbeat = 0

    def preamble(self, count: int = PREAMBLE_WORDS):
        self.heartbeat()
        self.idle(count - 2)

    def _next_probe(self) -> int:
        if self.pattern_left == 0:
            self.pattern = self.rng.choice(("count", "slow", "random", "same", "walk"))
            self.pattern_left = self.rng.randint(8, 80)
        self.pattern_left -= 1
        if self.pattern == "count":
            self.value += 1
        elif self.pattern == "slow":
            self.value += self.rng.randint(-100, 100)
        elif self.pattern == "random":
            self.value = self.rng.getrandbits(32)
        elif self.pattern == "walk":
            self.value += self.rng.randint(-20000, 20000)
        self.value &= 0xFFFFFFFF
        return self.value

    def probes(self, count: int, value=None):
        for _ in range(count):
            self._room(1)
            self._push([probe(self._next_probe() if value is None else value)])
            self.probes_since_record += 1

    def record(self, timestamp=None, checker=None, expected=None, actual=None, spacing=True):
        if timestamp is None:
            timestamp = self.cycle()
            if self.last_heartbeat is not None:
                timestamp = max(timestamp, self.last_heartbeat + 1)
            if self.last_record is not None:
                timestamp = max(timestamp, self.last_record[0])
        if self.last_heartbeat is not None and timestamp <= self.last_heartbeat:
            raise ValueError(f"lane {self.lane}: record {timestamp} not above heartbeat {self.last_heartbeat}")
        if self.last_record is not None and timestamp < self.last_record[0]:
            raise ValueError(f"lane {self.lane}: record timestamps must not decrease")
        if spacing and self.probes_since_record < RECORD_GAP:
            raise ValueError(f"lane {self.lane}: records closer than {RECORD_GAP} probe words")
        checker = self.rng.getrandbits(16) if checker is None else checker
        expected = self.rng.getrandbits(32) if expected is None else expected
        actual = expected ^ (1 << self.rng.randrange(32)) if actual is None else actual
        self._room(6)
        words = record(timestamp, checker, expected, actual)
        self._push(words)
        self.last_record = (timestamp, self.now - 6)
        self.probes_since_record = 0
        return words

    def finish(self):
        if self.last_record:
            self.probes(POST_SETTLE)
        self.words.extend(heartbeat(self.base + FAR_FUTURE))
        return self.words


def preamble_words(base: int) -> list:
    """The training preamble that opens every lane of a frame with this base."""
    builder = LaneBuilder(0, base, random.Random(0))
    builder.preamble()
    return builder.words


def _frame(name: str, seed: int, base=None):
    rng = random.Random(seed)
    base = rng.randrange(1 << 36, 1 << 44) if base is None else base
    builders = [LaneBuilder(lane, base, random.Random(rng.getrandbits(64))) for lane in range(LANES)]
    for builder in builders:
        builder.preamble()
    return rng, builders


def _run_to(builder: LaneBuilder, word: int, probes=False):
    """Fill a lane with idle or probe words until it reaches a word index."""
    while builder.now < word:
        if probes:
            builder.probes(1)
        else:
            builder.idle(1)


def _scenario(name, seed, builders, description, config=None, faults=None):
    lanes = [builder.finish() for builder in builders]
    return Scenario(name, seed, lanes, config or {"pre": 256, "post": 64, "length_writes": []},
                    faults or [], description)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def _smoke(name, seed, scale):
    rng, builders = _frame(name, seed)
    for lane in (0, 5, 12, 23):
        builder = builders[lane]
        for _ in range(2 * scale):
            builder.probes(rng.randint(280, 320))
            builder.record()
            builder.probes(40)
            builder.record()
    return _scenario(name, seed, builders, "Four lanes, full windows and overlapping windows")


def _ties(name, seed, scale):
    rng, builders = _frame(name, seed)
    lanes = (1, 2, 7, 12, 13, 22)
    for builder in builders:
        if builder.lane in lanes:
            builder.probes(300)
    for round_ in range(scale):
        start = max(builders[lane].now for lane in lanes)
        stamp = builders[lanes[0]].base + start // WORDS_PER_CYCLE + 1
        for lane in lanes:
            builder = builders[lane]
            _run_to(builder, start, probes=True)
            builder.cap = stamp - 1
            builder.record(stamp, checker=0x0100 + lane, expected=0x1000 * lane, actual=0x1000 * lane + 1)
            if lane in (7, 13):
                builder.probes(RECORD_GAP)
                builder.record(stamp, checker=0x0200 + lane, expected=0x5A5A5A5A, actual=0xA5A5A5A5)
            builder.cap = None
            builder.probes(100)
    return _scenario(name, seed, builders, "Equal timestamps across lanes and two records of one cycle on one lane")


def _length_write(name, seed, scale):
    rng, builders = _frame(name, seed)
    writes = []
    lanes = (4, 16)
    for builder in builders:
        if builder.lane in lanes:
            builder.probes(300)
    for round_ in range(scale):
        start = max(builders[lane].now for lane in lanes) + (100 if round_ else 0)
        for lane in lanes:
            _run_to(builders[lane], start, probes=True)
            builders[lane].record()
            builders[lane].probes(15)
        writes.append((start + 21, 16, 0))
        for lane in lanes:
            builders[lane].probes(15)
            builders[lane].record()
            builders[lane].probes(20)
            builders[lane].record()
            builders[lane].probes(100)
        start = max(builders[lane].now for lane in lanes)
        writes.append((start, 0, 8))
        for lane in lanes:
            _run_to(builders[lane], start + 15, probes=True)
            builders[lane].record()
            builders[lane].probes(30)
        start = max(builders[lane].now for lane in lanes)
        writes.append((start, 256, 64))
        for lane in lanes:
            _run_to(builders[lane], start + 15, probes=True)
            builders[lane].probes(280)
            builders[lane].record()
    config = {"pre": 256, "post": 64, "length_writes": [list(item) for item in writes]}
    faults = [{"kind": "length_write", "word": word, "pre": pre, "post": post} for word, pre, post in writes]
    return _scenario(name, seed, builders, "Post length shortened while an older capture is open", config, faults)


def _two_open(name, seed, scale):
    rng, builders = _frame(name, seed)
    lanes = (3, 9, 15, 20)
    for lane in lanes:
        builders[lane].probes(300)
    for round_ in range(scale):
        start = max(builders[lane].now for lane in lanes)
        for lane in lanes:
            _run_to(builders[lane], start, probes=True)
        first = builders[9].cycle() + 1
        for lane in lanes:
            builders[lane].cap = first - 1
        nine = builders[9]
        nine.record(first)
        nine.probes(RECORD_GAP)
        nine.record(first + 2)
        nine.heartbeat(first + 2)
        nine.probes(100)
        builders[3].probes(12)
        builders[3].record(first + 1)
        builders[3].probes(100)
        builders[15].probes(14)
        builders[15].record(first + 2)
        builders[15].probes(100)
        builders[20].probes(16)
        builders[20].record(first + 3)
        builders[20].probes(100)
        for lane in lanes:
            builders[lane].cap = None
    return _scenario(name, seed, builders, "Heartbeat above two open captures of one lane")


def _halt(name, seed, scale):
    rng, builders = _frame(name, seed)
    active = (0, 5, 6, 18)
    for lane in active:
        builders[lane].probes(300)
    faults = []
    for round_ in range(scale):
        start = max(builder.now for builder in builders) + 8
        for builder in builders:
            _run_to(builder, start, probes=builder.lane in active)
        stamp = builders[0].cycle() + 1
        for builder in builders:
            builder.cap = stamp - 1
        builders[0].record(stamp - 1 if stamp - 1 > builders[0].last_heartbeat else stamp)
        builders[5].record(stamp)
        builders[18].record(stamp)
        builders[6].probes(6)
        end = max(builder.now for builder in builders)
        for builder in builders:
            _run_to(builder, end, probes=builder.lane in active)
            builder.heartbeat(stamp)
            builder.cap = stamp
        for builder in builders:
            _run_to(builder, end + 2 + POST_SETTLE, probes=builder.lane in active)
        halt_word = max(builder.now for builder in builders)
        for builder in builders:
            _run_to(builder, halt_word, probes=builder.lane in active)
            builder.heartbeat(stamp)
            builder.cap = None
        faults.append({"kind": "halt", "word": halt_word + 2, "length": 600})
        for lane in active:
            builders[lane].probes(40)
            builders[lane].record()
    return _scenario(name, seed, builders, "Emulator halt with records at the final timestamp", faults=faults)


def _stuck_checker(name, seed, scale):
    rng, builders = _frame(name, seed)
    stuck = builders[3]
    stuck.probes(300)
    checker = 0x0BAD
    faults = []
    for number in range(100 * scale):
        stuck.record(checker=checker)
        stuck.probes(RECORD_GAP)
        if number % 100 == 49:
            faults.append({"kind": "halt", "word": stuck.now, "length": 300})
    end = stuck.now
    for lane in (0, 12, 23):
        builder = builders[lane]
        while builder.now < end - 400:
            builder.probes(rng.randint(200, 400))
            builder.record()
        _run_to(builder, end, probes=True)
    return _scenario(name, seed, builders, "One checker firing every emulator cycle, ten words apart",
                     faults=faults)


def _realign(name, seed, scale):
    rng, builders = _frame(name, seed)
    lane = builders[9]
    neighbour = builders[10]
    faults = []
    lane.probes(300)
    neighbour.probes(300)
    for round_ in range(scale):
        if round_:
            lane.probes(300)
        lane.record()
        lane.probes(20)
        loss = lane.now
        lane.quiet(LOSS_BURST)
        faults.append({"kind": "alignment_loss", "lane": 9, "word": loss, "length": LOSS_BURST})
        neighbour.record()
        _run_to(neighbour, loss + 200, probes=True)
        neighbour.record()
        lane.preamble()
        lane.probes(50)
        lane.record()
        lane.probes(300)
        lane.record()
        _run_to(neighbour, lane.now - 100, probes=True)
        neighbour.record()
        neighbour.probes(100)
    return _scenario(name, seed, builders, "Alignment loss with an open capture, record soon after realignment",
                     faults=faults)


def _clock_stop(name, seed, scale):
    rng, builders = _frame(name, seed)
    faults = []
    for lane in (5, 6, 7, 14, 15):
        builders[lane].probes(300)
    for _ in range(scale):
        start = max(builder.now for builder in builders) + 8
        for builder in builders:
            _run_to(builder, start, probes=builder.lane in (5, 6, 7, 14, 15))
        stamp = builders[14].cycle() + 1
        builders[14].cap = stamp - 1
        builders[14].record(stamp)
        builders[14].cap = None
        builders[14].idle(150)
        builders[5].probes(10)
        builders[5].record(stamp + 1)
        builders[5].probes(80)
        stop = builders[5].now + 30
        builders[6].probes(stop - 26 - builders[6].now)
        builders[6].record()
        builders[6].probes(20)
        builders[7].probes(stop - 3 - builders[7].now)
        builders[7].record()
        length = 100
        for lane in SIDE_LANES["A"]:
            builder = builders[lane]
            _run_to(builder, stop + length, probes=False)
            builder.preamble()
        faults.append({"kind": "clock_stop", "side": "A", "word": stop, "length": length})
        builders[14].probes(100)
        builders[15].probes(200)
        builders[15].record()
        builders[6].probes(300)
        builders[6].record()
    return _scenario(name, seed, builders, "Link clock A stops with events queued, open and in reception",
                     faults=faults)


def _silent(name, seed, scale):
    rng, builders = _frame(name, seed)
    silent = builders[17]
    faults = []
    for builder in builders:
        builder.probes(300)
    for _ in range(scale):
        start = max(builder.now for builder in builders) + 8
        for builder in builders:
            _run_to(builder, start, probes=True)
        silent.heartbeat()
        stale = silent.last_heartbeat
        quiet_start = silent.now
        silent.quiet(1500)
        faults.append({"kind": "silence", "lane": 17, "word": quiet_start, "length": 1500})
        for builder in builders:
            if builder is not silent:
                builder.probes(120 + builder.lane)
                builder.record()
                builder.probes(100)

        # back from silence with its own stale time base
        silent.record(stale + 1, spacing=False)
        silent.quiet(200)
        silent.cap = stale + 1
        silent.heartbeat(stale + 1)
        silent.probes(40)
        silent.record(stale + 2)
        silent.probes(80)
        silent.record(stale + 4)
        silent.probes(600)
        silent.cap = None
        silent.record()
        silent.probes(40)
    return _scenario(name, seed, builders, "Silent lane holding a cluster, then a rejoin with late events",
                     faults=faults)


def _heartbeat_bit_error(name, seed, scale):
    rng, builders = _frame(name, seed)
    lane = builders[6]
    faults = []
    lane.probes(300)
    lane.record()
    for _ in range(scale):
        lane.probes(80)
        floor = max(lane.last_heartbeat, lane.last_record[0])
        stamp = (floor & ~0xFF) | 0x23
        if stamp < floor:
            stamp += 0x100
        if _disparity_before(lane.words + heartbeat(stamp), len(lane.words) + 1, 2) > 0:
            lane.probes(1, value=0x20000000)
        lane.cap = None
        lane.words.extend(heartbeat(stamp))
        lane.since_heartbeat = 0
        lane.last_heartbeat = stamp
        faults.append({"kind": "bit_error", "lane": 6, "word": lane.now - 1, "bit": 2 * 10 + 3})
        lane.probes(120)
        lane.record()
    return _scenario(name, seed, builders, "Single bit error turning D3.1 into D4.1 inside a heartbeat",
                     faults=faults)


def _neutral_bit_error(name, seed, scale):
    rng, builders = _frame(name, seed)
    lane = builders[5]
    faults = []

    # Every sub-block of 0x7553C675 is neutral, and only the fghj of its two
    # D.21.3 symbols depends on the running disparity.
    lane.value = 0x7553C675
    lane.pattern = "same"
    lane.pattern_left = 1 << 30
    for _ in range(scale):
        lane.probes(40)

        # Bit b of the first D.21.3 is flipped in a word sent at negative
        # disparity, which gives abcdei 111010 (D.23 at negative disparity)
        # ahead of fghj 1100. The first probe word after a heartbeat is taken,
        # so 29 copies follow before the next unbalanced sub-block.
        while not (lane.since_heartbeat == 1 and _disparity_before(lane.words, lane.now - 1, 0) < 0):
            lane.probes(1)
        faults.append({"kind": "bit_error", "lane": 5, "word": lane.now - 1, "bit": 1})
        lane.probes(60)
        lane.record()
        lane.probes(40)
    return _scenario(name, seed, builders, "Single bit error in D21.3 among repeated neutral probe words",
                     faults=faults)


def _disparity_before(words, word_index: int, symbol: int) -> int:
    rd = -1
    for index, word in enumerate(words):
        for position, (byte, k) in enumerate(word_symbols(word)):
            if index == word_index and position == symbol:
                return rd
            _, rd = encode_8b10b(byte, k, rd)
    raise IndexError("symbol beyond the words")


def _crc_errors(name, seed, scale):
    rng, builders = _frame(name, seed)
    lane = builders[2]
    faults = []
    lane.probes(300)
    for _ in range(scale):
        lane.record()
        lane.probes(30)
        words = lane.record()
        lane.words[-1] = Word(0, lane.words[-1].value ^ 0x00010000)
        lane.probes(30)
        lane.record()
        faults.append({"kind": "bit_error", "lane": 2, "word": lane.now - 3, "bit": 1 * 10 + 0})
        lane.probes(30)
        lane.record()
        lane.words[-4] = Word(0b0001, (lane.words[-4].value & 0xFFFFFF00) | 0x1C)
        lane.probes(30)
        faults.append({"kind": "bit_error", "lane": 2, "word": lane.now - 10, "bit": 3 * 10 + 7})
        lane.probes(20)
        lane.record()
        lane.probes(80)
    return _scenario(name, seed, builders, "Records with a bad CRC, a bit error and a K character", faults=faults)


def _cluster(name, seed, scale):
    rng, builders = _frame(name, seed)
    for round_ in range(scale):
        start = max(builder.now for builder in builders) + 300
        for builder in builders:
            _run_to(builder, start + rng.randint(0, 12), probes=True)
            builder.record()
            builder.probes(20)
    return _scenario(name, seed, builders, "Twenty-four full events arriving together")


def _light_traffic(name, seed, scale):
    rng, builders = _frame(name, seed)
    for step in range(3 * scale):
        for lane in (8, 20):
            builder = builders[lane]
            builder.probes(rng.randint(200, 260) if step == 0 else 700)
            builder.record()
    return _scenario(name, seed, builders, "A few events far apart, closed by the slot timer")


def _credit_loss(name, seed, scale):
    scenario = _smoke(name, seed, scale)
    scenario.faults = [{"kind": "credit_drop", "credit": number} for number in (0, 1, 2, 5)]
    scenario.description = "Host credits lost while slots wait"
    return scenario


def _session_restart(name, seed, scale):
    rng, builders = _frame(name, seed)
    for lane in (1, 13):
        builders[lane].probes(300)
        builders[lane].record()
    start = max(builder.now for builder in builders) + 400
    length = 200
    for builder in builders:
        _run_to(builder, start, probes=builder.lane in (1, 13))
        builder.idle(length)
        builder.preamble()
    faults = [{"kind": "session_restart", "word": start, "length": length, "old_session": 1, "new_session": 2}]
    for lane in (2, 14):
        builders[lane].probes(300)
        builders[lane].record()
    return _scenario(name, seed, builders, "Card restart while the host holds credits of the old session",
                     faults=faults)


_CASES = {
    "smoke": _smoke, "ties": _ties, "length_write": _length_write, "two_open": _two_open,
    "halt": _halt, "stuck_checker": _stuck_checker, "realign": _realign, "clock_stop": _clock_stop,
    "silent": _silent, "heartbeat_bit_error": _heartbeat_bit_error, "crc_errors": _crc_errors,
    "cluster": _cluster, "light_traffic": _light_traffic, "credit_loss": _credit_loss,
    "session_restart": _session_restart, "neutral_bit_error": _neutral_bit_error,
}


def make_case(name: str, scale: int = 1) -> Scenario:
    if name not in _CASES:
        raise ValueError(f"unknown case {name!r}, known: {', '.join(CASE_NAMES)}")
    seed = 0x5EED + CASE_NAMES.index(name)
    return _CASES[name](name, seed, scale)


# ----------------------------------------------------------------------------
# Expected results
# ----------------------------------------------------------------------------


def lane_codes(scenario: Scenario, lane: int) -> list:
    """The code stream the lane's receiver sees, None where it is stopped or in reset."""
    words = scenario.lanes[lane]
    unsent = set()
    held = set()
    for fault in scenario.faults:
        if fault["kind"] == "clock_stop" and lane in SIDE_LANES[fault["side"]]:
            unsent.update(range(fault["word"], fault["word"] + fault["length"]))
        if fault["kind"] == "session_restart":
            held.update(range(fault["word"], fault["word"] + fault["length"]))

    slots = []
    rd = -1
    for index, word in enumerate(words):
        if index in unsent:
            slots.append(None)
            continue
        codes = []
        for byte, k in word_symbols(word):
            code, rd = encode_8b10b(byte, k, rd)
            codes.append(code)
        slots.append(None if index in held else codes)

    for fault in scenario.faults:
        if fault.get("lane") != lane:
            continue
        if fault["kind"] == "alignment_loss":
            for index in range(fault["word"], fault["word"] + fault["length"]):
                slots[index] = [0] * 4
        elif fault["kind"] == "bit_error":
            codes = list(slots[fault["word"]])
            codes[fault["bit"] // 10] ^= 1 << (fault["bit"] % 10)
            slots[fault["word"]] = codes

    stream = []
    for slot in slots:
        if slot is None:
            stream.append(None)
        else:
            stream.extend(slot)
    return stream


def _segments(scenario: Scenario):
    """Word ranges between card restarts, each a session of its own."""
    bounds = [0]
    for fault in sorted(scenario.faults, key=lambda item: item.get("word", 0)):
        if fault["kind"] == "session_restart":
            bounds.append(fault["word"] + fault["length"])
    bounds.append(None)
    return list(zip(bounds[:-1], bounds[1:]))


def _spill_parts(events, release_words, restarts):
    """Cut one segment's log where the spill path restarts, each part a session."""
    parts = [[]]
    bounds = sorted(fault["word"] for fault in restarts)
    for event, word in zip(events, release_words):
        while bounds and word >= bounds[0]:
            bounds.pop(0)
            parts.append([])
        parts[-1].append(event)
    return parts + [[] for _ in bounds]


def expected_detail(scenario: Scenario, join_values=None):
    """Events, stream, counters and sessions. A session is (events, stream,
    merge result of its segment or None, begins at a spill restart)."""
    codes = [lane_codes(scenario, lane) for lane in range(LANES)]
    config = CaptureConfig.coerce(scenario.config)
    sessions = []
    counters = {}
    for start, end in _segments(scenario):
        results = []
        for lane in range(LANES):
            stream = _slice_words(codes[lane], start, end)
            writes = [(word - start, pre, post) for word, pre, post in config.length_writes
                      if word >= start and (end is None or word < end)]
            segment_config = CaptureConfig(config.pre, config.post, writes) if start == 0 else CaptureConfig(
                256, 64, writes)
            results.append(run_lane(lane, stream, segment_config))
        restarts = [dict(fault, word=fault["word"] - start) for fault in scenario.faults
                    if fault["kind"] == "spill_restart" and fault["word"] >= start
                    and (end is None or fault["word"] < end)]
        merged = merge_detail(results, restarts, join_values if start == 0 else None)
        if merged.pending:
            raise ValueError(f"case {scenario.name}: events never released {merged.pending[:4]}")
        for result in results:
            if result.pending:
                raise ValueError(f"case {scenario.name}: lane {result.lane} ends with open captures")
        for index, part in enumerate(_spill_parts(merged.events, merged.release_words, restarts)):
            sessions.append((part, encode_events(part), merged if index == 0 else None, index > 0))
        counters = {}
        for result in results:
            counters[result.lane] = dict(result.counters)
            counters[result.lane].update(merged.counters[result.lane])
    events = [event for session in sessions for event in session[0]]
    stream = b"".join(session[1] for session in sessions)
    return events, stream, counters, sessions


def _slice_words(stream, start, end):
    """Cut a code stream (four codes or one None per word) to a word range."""
    out = []
    word = 0
    index = 0
    while index < len(stream) and (end is None or word < end):
        if stream[index] is None:
            if word >= start:
                out.append(None)
            index += 1
        else:
            if word >= start:
                out.extend(stream[index:index + 4])
            index += 4
        word += 1
    return out


def expected(scenario: Scenario):
    events, stream, counters, _ = expected_detail(scenario)
    return events, stream, counters


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------


def _opening_preamble(scenario: Scenario):
    """The base and words of the preamble that every lane of the case opens with."""
    first = scenario.lanes[0]
    if len(first) < 2 or first[0].kmask != 0b1000 or first[0].value >> 24 != 0xBC:
        raise ValueError(f"case {scenario.name}: lane 0 does not open with a heartbeat")
    base = (((first[0].value & 0xFFFFFF) << 24) | (first[1].value >> 8)) + 1
    words = preamble_words(base)
    for lane, lane_words in enumerate(scenario.lanes):
        if lane_words[:len(words)] != words:
            raise ValueError(f"case {scenario.name}: lane {lane} does not open with the preamble of base {base}")
    return base, words


def read_lane(directory, lane: int) -> list:
    """A lane's whole word stream, the preamble that the file leaves out put back."""
    directory = Path(directory)
    config = json.loads((directory / "config.json").read_text())
    words = [hex_to_word(line) for line in (directory / f"lane_{lane:02d}.hex").read_text().split()]
    preamble = config.get("preamble")
    if preamble is None:
        return words
    opening = preamble_words(preamble["base"])
    if len(opening) != preamble["words"]:
        raise ValueError(f"{directory}: preamble of base {preamble['base']} has {len(opening)} words, "
                         f"config.json gives {preamble['words']}")
    return opening + words


def expand_lanes(directory, out) -> None:
    """Write every lane of a case folder into out as whole streams."""
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for lane in range(LANES):
        words = read_lane(directory, lane)
        (out / f"lane_{lane:02d}.hex").write_text("".join(word_to_hex(word) + "\n" for word in words))


def write_case(scenario: Scenario, directory) -> None:
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    events, stream, counters, sessions = expected_detail(scenario)

    # The opening preamble is left out of the lane files and put back by
    # read_lane, which takes it from the base in config.json.
    base, opening = _opening_preamble(scenario)
    for lane, words in enumerate(scenario.lanes):
        (directory / f"lane_{lane:02d}.hex").write_text(
            "".join(word_to_hex(word) + "\n" for word in words[len(opening):]))

    config = {"generated_by": GENERATOR, "case": scenario.name, "seed": scenario.seed,
              "description": scenario.description}
    config.update(CaptureConfig.coerce(scenario.config).to_json())
    config["words"] = [len(words) for words in scenario.lanes]
    config["preamble"] = {"base": base, "words": len(opening)}
    _write_json(directory / "config.json", config)

    _write_json(directory / "faults.json", {"generated_by": GENERATOR, "case": scenario.name,
                                            "faults": scenario.faults})

    (directory / "expected_stream.bin").write_bytes(stream)

    joins = {}
    for _, _, merged, _ in sessions:
        if merged is None:
            continue
        for lane, values in merged.join_values.items():
            joins.setdefault(str(lane), []).extend(
                [word, None if value is None else [value[0], value[1]]] for word, value in values)
    document = {"generated_by": GENERATOR, "case": scenario.name,
                "sessions": [len(session[0]) for session in sessions]}
    restarts = [index for index, session in enumerate(sessions) if session[3]]
    if restarts:
        document["spill_restarts"] = restarts
        faults = sorted((fault for fault in scenario.faults if fault["kind"] == "spill_restart"),
                        key=lambda fault: fault["word"])
        in_flight = [index for index, fault in zip(restarts, faults) if fault.get("in_flight")]
        if in_flight:
            document["spill_in_flight"] = in_flight
    document.update({
        "counters": {str(lane): values for lane, values in counters.items()},
        "joins": joins,
        "events": [event.to_json() for event in events],
    })
    _write_json(directory / "expected_events.json", document, compact=True)


def _write_json(path: Path, document, compact=False) -> None:
    if not compact:
        path.write_text(json.dumps(document, indent=1) + "\n")
        return

    # one counter set or event per line keeps the file short and diffable
    parts = []
    for key, value in document.items():
        if isinstance(value, dict) and value:
            items = ",\n".join(f"  {json.dumps(name)}: {json.dumps(item, separators=(',', ':'))}"
                               for name, item in value.items())
            parts.append(f" {json.dumps(key)}: {{\n{items}\n }}")
        elif isinstance(value, list) and value and isinstance(value[0], dict):
            items = ",\n".join("  " + json.dumps(item, separators=(",", ":")) for item in value)
            parts.append(f" {json.dumps(key)}: [\n{items}\n ]")
        else:
            parts.append(f" {json.dumps(key)}: {json.dumps(value)}")
    path.write_text("{\n" + ",\n".join(parts) + "\n}\n")


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(prog="python3 -m trc_model.stimulus")
    parser.add_argument("--case", required=True, choices=CASE_NAMES)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--scale", type=int, default=1, help="repeat the case's traffic this many times")
    arguments = parser.parse_args(argv)
    write_case(make_case(arguments.case, arguments.scale), arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
