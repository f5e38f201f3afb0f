# ============================================================================
# capture.py
# Lane receiver, ring and capture at word level
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

from .coding import K27_7, K28_0, K28_5, crc8, decode_8b10b
from .events import Event
from .lane import Word, record_crc

LANE_COUNTERS = (
    "EVENTS_SEEN",
    "EVENTS_LOST",
    "CRC_ERRORS",
    "CODE_ERRORS",
    "HEARTBEAT_ERRORS",
    "ALIGNMENT_LOSSES",
    "RING_OVERRUNS",
)

ALIGN_HEARTBEATS = 3
ERROR_LIMIT = 16
ERROR_SPAN = 256
HEARTBEAT_FAIL_LIMIT = 4
SILENT_WORDS = 128
OUTSTANDING_MAX = 32


@dataclass
class CaptureConfig:
    pre: int = 256
    post: int = 64
    length_writes: list = field(default_factory=list)

    @classmethod
    def coerce(cls, config) -> "CaptureConfig":
        if config is None:
            return cls()
        if isinstance(config, cls):
            return config
        return cls(
            pre=config.get("pre", 256),
            post=config.get("post", 64),
            length_writes=[tuple(item) for item in config.get("length_writes", [])],
        )

    def to_json(self) -> dict:
        return {"pre": self.pre, "post": self.post, "length_writes": [list(item) for item in self.length_writes]}


@dataclass
class Entry:
    kind: str
    word: int
    timestamp: int
    checker: int = 0
    expected: int = 0
    actual: int = 0
    position: int = 0
    pre: int = 0
    post: int = 0
    short: bool = False
    close: int = None
    post_count: int = None
    truncated: bool = False


@dataclass
class LaneResult:
    lane: int
    entries: list
    events: list
    counters: dict
    ring: list
    drops: list
    alignments: list
    pending: list

    def event_for(self, entry: Entry) -> Event:
        start = entry.position - entry.pre
        return Event(
            lane=self.lane,
            timestamp=entry.timestamp,
            checker=entry.checker,
            expected=entry.expected,
            actual=entry.actual,
            window=self.ring[start:entry.position + entry.post_count],
            pre_count=entry.pre,
            post_count=entry.post_count,
            truncated=entry.truncated,
            short=entry.short,
        )


# ----------------------------------------------------------------------------
# Word stream
# ----------------------------------------------------------------------------


def _word_slots(stream):
    """Yield (word, symbol_error) per word slot, or None while the lane is stopped."""
    rd = -1
    pending = []
    for item in stream:
        if item is None:
            if pending:
                raise ValueError("lane stopped inside a word")
            rd = -1
            yield None
            continue
        if isinstance(item, Word):
            if pending:
                raise ValueError("word inside a code group")
            yield item, False
            continue
        pending.append(item)
        if len(pending) < 4:
            continue
        kmask = 0
        value = 0
        error = False
        for code in pending:
            byte, k, rd, code_error, disparity_error = decode_8b10b(code, rd)
            error = error or code_error or disparity_error
            kmask = (kmask << 1) | int(k)
            value = (value << 8) | byte
        pending = []
        yield Word(kmask, value), error
    if pending:
        raise ValueError("code stream ends inside a word")


def _free_kind(word: Word) -> str:
    if word.kmask & 0b0111:
        return "error"
    if not word.kmask:
        return "probe"
    symbol = word.value >> 24
    if symbol == K28_5:
        return "heartbeat"
    if symbol == K27_7:
        return "record"
    if symbol == K28_0:
        return "idle"
    return "error"


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------


def run_lane(lane: int, codes_or_words, config=None) -> LaneResult:
    config = CaptureConfig.coerce(config)
    writes = sorted(config.length_writes)
    write_next = 0
    pre_length = config.pre
    post_length = config.post

    counters = {name: 0 for name in LANE_COUNTERS}
    entries = []
    ring = []
    drops = []
    alignments = []
    open_captures = []

    aligned = False
    good_run = 0
    state = "free"
    held = []
    held_error = False
    errors = deque()
    failed_heartbeats = 0
    quiet = 0
    silent = False
    need_heartbeat = True
    written_at_alignment = 0
    stopped = False
    t = -1

    def cut(t):
        for entry in open_captures:
            entry.post_count = len(ring) - entry.position
            entry.truncated = True
            entry.close = t
        open_captures.clear()

    def lose(t, cause):
        nonlocal aligned, state, held, good_run, need_heartbeat
        drops.append((t, cause, len(ring)))
        cut(t)
        aligned = False
        state = "free"
        held = []
        good_run = 0
        need_heartbeat = True

    for t, slot in enumerate(_word_slots(codes_or_words)):
        while write_next < len(writes) and writes[write_next][0] <= t:
            _, pre_length, post_length = writes[write_next]
            write_next += 1

        # stopped clock or lane reset
        if slot is None:
            if not stopped and (aligned or open_captures):
                lose(t, "clock")
            stopped = True
            aligned = False
            state = "free"
            held = []
            good_run = 0
            continue
        stopped = False
        word, symbol_error = slot

        # training and alignment
        if not aligned:
            if state == "heartbeat":
                state = "free"
                if not symbol_error and not word.kmask and _heartbeat_ok(held[0], word):
                    good_run += 1
                    if good_run == ALIGN_HEARTBEATS:
                        aligned = True
                        alignments.append((t, len(ring)))
                        written_at_alignment = len(ring)
                        errors.clear()
                        failed_heartbeats = 0
                        quiet = 0
                        silent = False
                        need_heartbeat = True
                else:
                    good_run = 0
            elif not symbol_error and word.kmask == 0b1000 and word.value >> 24 == K28_5:
                state = "heartbeat"
                held = [word]
            continue

        # error window
        if state == "free":
            kind = "error" if symbol_error else _free_kind(word)
        else:
            kind = "error" if symbol_error or word.kmask else "data"
        if kind == "error":
            counters["CODE_ERRORS"] += 1
            errors.append(t)
            while errors[0] <= t - ERROR_SPAN:
                errors.popleft()
            if len(errors) >= ERROR_LIMIT:
                counters["ALIGNMENT_LOSSES"] += 1
                lose(t, "alignment")
                continue

        quiet += 1

        if state == "free":
            if kind == "probe":
                ring.append(word.value)
                for entry in [item for item in open_captures if item.position + item.post <= len(ring)]:
                    entry.post_count = entry.post
                    entry.close = t
                    open_captures.remove(entry)
            elif kind in ("heartbeat", "record"):
                state = kind
                held = [word]
                held_error = False
        else:
            held.append(word)
            held_error = held_error or kind == "error"

            if state == "heartbeat":
                state = "free"
                if not held_error and _heartbeat_ok(held[0], word):
                    failed_heartbeats = 0
                    quiet = 0
                    timestamp = ((held[0].value & 0xFFFFFF) << 24) | (word.value >> 8)
                    if silent or need_heartbeat:
                        silent = False
                        need_heartbeat = False
                    entries.append(Entry("heartbeat", t, timestamp))
                else:
                    counters["HEARTBEAT_ERRORS"] += 1
                    failed_heartbeats += 1
                    if failed_heartbeats >= HEARTBEAT_FAIL_LIMIT:
                        counters["ALIGNMENT_LOSSES"] += 1
                        lose(t, "alignment")
                        continue

            elif len(held) == 6:
                state = "free"
                timestamp = (held[1].value << 16) | (held[2].value >> 16)
                checker = held[2].value & 0xFFFF
                expected = held[3].value
                actual = held[4].value
                if held_error or held[5].value >> 16 != record_crc(timestamp, checker, expected, actual):
                    counters["CRC_ERRORS"] += 1
                else:
                    counters["EVENTS_SEEN"] += 1
                    quiet = 0
                    # Open captures cannot have been consumed, so they are a floor on the
                    # outstanding count whatever the core's timing.
                    if need_heartbeat or len(open_captures) >= OUTSTANDING_MAX:
                        counters["EVENTS_LOST"] += 1
                    else:
                        position = len(ring)
                        pre = min(pre_length, position - written_at_alignment)
                        entry = Entry(
                            "record", t, timestamp, checker, expected, actual,
                            position=position, pre=pre, post=post_length, short=pre < pre_length,
                        )
                        entries.append(entry)
                        if post_length == 0:
                            entry.post_count = 0
                            entry.close = t
                        else:
                            open_captures.append(entry)

        # silent lane
        if quiet >= SILENT_WORDS and not silent and not need_heartbeat:
            silent = True
            drops.append((t, "silent", len(ring)))

    # The lane stops where its input ends, so open captures are cut there.
    pending = list(open_captures)
    if pending:
        drops.append((t + 1, "end", len(ring)))
        cut(t + 1)

    records = [entry for entry in entries if entry.kind == "record"]
    result = LaneResult(lane, entries, [], counters, ring, drops, alignments, pending)
    result.events = [result.event_for(entry) for entry in records if entry.close is not None]
    return result


def _heartbeat_ok(first: Word, second: Word) -> bool:
    timestamp = ((first.value & 0xFFFFFF) << 24) | (second.value >> 8)
    return crc8(timestamp.to_bytes(6, "big")) == second.value & 0xFF
