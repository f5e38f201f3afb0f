#!/usr/bin/env python3
# ============================================================================
# make_vectors.py
# Encoder and slot builder test vectors from the model
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))

from trc_model.encoder import KEY_PERIOD, encode_event  # noqa: E402
from trc_model.events import Event  # noqa: E402
from trc_model.slots import HEADER_BYTES, PAYLOAD_BYTES, cut_slots  # noqa: E402

MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1
CYCLES_PER_US = 75


# ----------------------------------------------------------------------------
# Window words by class
# ----------------------------------------------------------------------------

def word_difference(rng, word_class):
    if word_class == 0:
        return 0
    if word_class == 1:
        return rng.choice([value for value in (-128, -1, 1, 127, rng.randint(-128, 127)) if value])
    if word_class == 2:
        return rng.choice([-32768, -129, 128, 32767, rng.choice([-1, 1]) * rng.randint(128, 32767)])
    return rng.choice([-32769, 32768, 1 << 31, rng.choice([-1, 1]) * rng.randint(32768, 1 << 31)])


def words_from_classes(rng, classes, previous=0):
    words = []
    for word_class in classes:
        previous = (previous + word_difference(rng, word_class)) & MASK32
        words.append(previous)
    return words


def random_window(rng, length):
    style = rng.choice(["random", "flat", "slow", "medium", "mixed", "mixed", "sparse"])
    if style == "random":
        return [rng.getrandbits(32) for _ in range(length)]
    if style == "flat":
        return [rng.getrandbits(32)] * length
    if style == "slow":
        return words_from_classes(rng, [rng.choice([0, 1]) for _ in range(length)], rng.getrandbits(32))
    if style == "medium":
        return words_from_classes(rng, [rng.choice([1, 2]) for _ in range(length)], rng.getrandbits(32))
    if style == "sparse":
        return words_from_classes(rng, [3 if rng.random() < 0.1 else 0 for _ in range(length)])
    return words_from_classes(rng, [rng.randint(0, 3) for _ in range(length)], rng.getrandbits(32))


# ----------------------------------------------------------------------------
# Events and their tree beats
# ----------------------------------------------------------------------------

def make_event(rng, pre, post, window=None, **fields):
    event = Event(
        lane=fields.get("lane", rng.randint(0, 23)),
        timestamp=fields.get("timestamp", rng.getrandbits(48)) & MASK48,
        checker=fields.get("checker", rng.getrandbits(16)),
        expected=fields.get("expected", rng.getrandbits(32)),
        actual=fields.get("actual", rng.getrandbits(32)),
        window=window if window is not None else random_window(rng, pre + post),
        pre_count=pre,
        post_count=post,
        late=fields.get("late", False),
        truncated=fields.get("truncated", False),
        short=fields.get("short", False),
    )
    assert len(event.window) == pre + post
    return event


def tree_beats(rng, event, parity_rate):
    beats = [
        (event.timestamp << 16) | (event.lane << 11) | (int(event.late) << 10)
        | (int(event.truncated) << 9) | (int(event.short) << 8),
        (event.checker << 48) | (event.pre_count << 39) | (event.post_count << 31),
        (event.expected << 32) | event.actual,
    ]
    flags = [0, 0, 0]
    window = event.window + [0] * (len(event.window) % 2)
    for index in range(0, len(window), 2):
        beats.append((window[index] << 32) | window[index + 1])
        flags.append(1 if rng.random() < parity_rate else 0)
    event.parity = any(flags)
    return beats, flags


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, timeout_us=1000, input_gap=0, byte_stall=0, slot_stall=0,
                 check_timer=0, cycle_limit=0):
        self.name = name
        self.rng = random.Random(seed)
        self.settings = (timeout_us, input_gap, byte_stall, slot_stall, check_timer, cycle_limit, seed)
        self.beat_lines = []
        self.sections = [[]]
        self.closes = [[]]
        self.stream_length = 0
        self.parity_rate = 0.0

    def add(self, event, cut=None):
        beats, flags = tree_beats(self.rng, event, self.parity_rate)
        if cut is not None:
            beats, flags = beats[:cut], flags[:cut]
        for index, (beat, flag) in enumerate(zip(beats, flags)):
            last = int(index == len(beats) - 1 and cut is None)
            self.beat_lines.append(f"B {beat:016x} {last} {flag}")
        self.sections[-1].append(event)

    def idle(self, cycles, timer_close=False):
        self.beat_lines.append(f"I {cycles}")
        if timer_close:
            self.closes[-1].append(len(self.sections[-1]))

    def reset(self, cycles):
        self.beat_lines.append(f"R {cycles}")
        self.sections.append([])
        self.closes.append([])

    def write(self, directory):
        path = directory / self.name
        path.mkdir(parents=True, exist_ok=True)
        settings = " ".join(str(value) for value in self.settings)
        (path / "beats.txt").write_text(f"C {settings}\n" + "\n".join(self.beat_lines) + "\n")

        event_lines, slot_lines = [], []
        for number, (events, close_points) in enumerate(zip(self.sections, self.closes)):
            if number:
                event_lines.append("R")
                slot_lines.append("R")
            stream = bytearray()
            offsets = []
            previous = None
            for index, event in enumerate(events):
                data = encode_event(event, previous, index % KEY_PERIOD == 0)
                event_lines.append(f"E {event.lane} {data.hex()}")
                stream += data
                offsets.append(len(stream))
                previous = event
            closes = [offsets[count - 1] for count in close_points if count]
            for slot in cut_slots(bytes(stream), session=0, first_sequence=0, closes=closes):
                # Session and sequence are written by the transmit path
                slot = slot[:2] + bytes(6) + slot[8:]
                assert len(slot) == HEADER_BYTES + PAYLOAD_BYTES
                slot_lines.append("S " + slot.hex())
        (path / "events.txt").write_text("\n".join(event_lines) + "\n")
        (path / "slots.txt").write_text("\n".join(slot_lines) + "\n")


def window_split(rng, length):
    pre = min(length, rng.randint(max(0, length - 128), 256))
    return pre, length - pre


# ----------------------------------------------------------------------------
# Directed corners
# ----------------------------------------------------------------------------

def directed_case():
    case = Case("directed", seed=11, input_gap=10, byte_stall=10, slot_stall=10)
    rng = case.rng
    timestamp = 1 << 40

    # Window lengths around block and beat boundaries
    for length in (0, 1, 2, 3, 4, 5, 63, 64, 65, 127, 128, 129, 255, 256, 257, 319, 320, 321, 383, 384):
        pre, post = window_split(rng, length)
        timestamp += rng.randint(0, 300)
        case.add(make_event(rng, pre, post, timestamp=timestamp))

    # Record field class limits
    for step in (0, 1, 127, 128, -128, -129, 32767, 32768, -32768, -32769, 1 << 40, -(1 << 40)):
        timestamp = (timestamp + step) & MASK48
        case.add(make_event(rng, 0, 2, timestamp=timestamp))
    previous = case.sections[-1][-1]
    for difference in (0, 0xFF, 0x100, 0xFFFF, 0x10000, 0xFFFFFFFF, 0x80000000):
        case.add(make_event(rng, 1, 0, timestamp=previous.timestamp,
                            checker=previous.checker ^ (difference & 0xFFFF),
                            expected=previous.expected ^ difference,
                            actual=previous.actual ^ (difference >> 1)))
        previous = case.sections[-1][-1]

    # Raw and delta ties, full and short blocks
    tie_full = [3] * 60 + [0] * 4
    under_full = [3] * 59 + [2] + [0] * 4
    tie_short = [3, 3, 3, 3, 2]
    under_short = [3, 3, 3, 3, 1]
    for classes in (tie_full, under_full, tie_short, under_short, tie_full + tie_full + tie_short):
        words = words_from_classes(rng, classes)
        case.add(make_event(rng, min(len(words), 256), max(0, len(words) - 256), window=words))

    # Nine-byte groups inside delta blocks
    split_words = words_from_classes(rng, ([3, 3, 0, 0] * 16) * 5)
    case.add(make_event(rng, 256, 64, window=split_words))
    split_words = words_from_classes(rng, ([3, 3, 1, 0] * 16) * 6)
    case.add(make_event(rng, 256, 128, window=split_words))
    case.add(make_event(rng, 3, 0, window=words_from_classes(rng, [3, 3, 0])))

    # Word differences at the class limits
    for difference in (127, 128, -128, -129, 32767, 32768, -32768, -32769):
        words = [(1000 + difference * index) & MASK32 for index in range(9)]
        case.add(make_event(rng, 5, 4, window=words))

    # Flags, parity and every lane
    case.parity_rate = 0.2
    for lane in range(24):
        pre, post = window_split(rng, rng.choice([0, 7, 64, 320]))
        case.add(make_event(rng, pre, post, lane=lane, late=bool(lane & 1),
                            truncated=bool(lane & 2), short=bool(lane & 4)))
    case.parity_rate = 0.0

    # Enough events for three key events
    while len(case.sections[-1]) < 3 * KEY_PERIOD + 5:
        pre, post = window_split(rng, rng.randint(0, 12))
        timestamp += rng.randint(0, 3)
        case.add(make_event(rng, pre, post, timestamp=timestamp, checker=rng.choice([7, 300])))
    return case


# ----------------------------------------------------------------------------
# Random traffic with stalls on every port
# ----------------------------------------------------------------------------

def random_case():
    case = Case("random", seed=23, input_gap=30, byte_stall=25, slot_stall=40)
    rng = case.rng
    timestamp = rng.getrandbits(44)
    case.parity_rate = 0.01
    for _ in range(220):
        length = rng.choice([0, rng.randint(1, 16), rng.randint(1, 130), 320, rng.randint(200, 384)])
        pre, post = window_split(rng, length)
        timestamp += rng.choice([0, rng.randint(0, 200), rng.randint(0, 1 << 20)])
        case.add(make_event(rng, pre, post, timestamp=timestamp,
                            checker=rng.choice([rng.getrandbits(16), 5, 5, 6]),
                            late=rng.random() < 0.1, truncated=rng.random() < 0.1,
                            short=rng.random() < 0.1))
    return case


# ----------------------------------------------------------------------------
# Slot timer with a reduced timeout
# ----------------------------------------------------------------------------

def timer_case():
    timeout_us = 4
    case = Case("timer", seed=37, timeout_us=timeout_us, input_gap=10, check_timer=1)
    rng = case.rng
    gap = 3 * timeout_us * CYCLES_PER_US
    for group in range(12):
        if group in (3, 8):
            case.add(make_event(rng, 256, 64, window=[rng.getrandbits(32) for _ in range(320)]))
        else:
            for _ in range(rng.randint(1, 4)):
                pre, post = window_split(rng, rng.randint(0, 40))
                case.add(make_event(rng, pre, post))
        case.idle(gap, timer_close=True)
    return case


# ----------------------------------------------------------------------------
# Core reset in mid-traffic
# ----------------------------------------------------------------------------

def reset_case():
    case = Case("reset", seed=41, input_gap=20, byte_stall=10, slot_stall=20)
    rng = case.rng
    for _ in range(30):
        pre, post = window_split(rng, rng.choice([0, 30, 320]))
        case.add(make_event(rng, pre, post))
    case.add(make_event(rng, 256, 64), cut=90)
    case.reset(6)
    for _ in range(40):
        pre, post = window_split(rng, rng.choice([0, 5, 100, 320]))
        case.add(make_event(rng, pre, post))
    return case


# ----------------------------------------------------------------------------
# Rate: a cluster of 24 full events, incompressible and worst case
# ----------------------------------------------------------------------------

def raw_rate_case():
    case = Case("rate_raw", seed=53, cycle_limit=170)
    rng = case.rng
    for lane in range(24):
        case.add(make_event(rng, 256, 64, lane=lane, window=[rng.getrandbits(32) for _ in range(320)]))
    return case


def split_rate_case():
    case = Case("rate_split", seed=59, cycle_limit=250)
    rng = case.rng
    for lane in range(24):
        words = words_from_classes(rng, [3, 3, 0, 0] * 80)
        case.add(make_event(rng, 256, 64, lane=lane, window=words))
    return case


# ----------------------------------------------------------------------------
# Wrong expectations, which the testbench must reject
# ----------------------------------------------------------------------------

def flip_hex(text, position):
    return text[:position] + format(int(text[position], 16) ^ 1, "x") + text[position + 1:]


def write_corrupt(directory):
    case = directed_case()
    for name in ("event_byte", "slot_flag"):
        case.name = name
        case.write(directory)
    path = directory / "event_byte" / "events.txt"
    lines = path.read_text().splitlines()
    tag, lane, data = lines[40].split()
    lines[40] = f"{tag} {lane} {flip_hex(data, 21)}"
    path.write_text("\n".join(lines) + "\n")

    # Bit 0 of header byte 15 is the timer flag
    path = directory / "slot_flag" / "slots.txt"
    lines = path.read_text().splitlines()
    lines[0] = lines[0][:2] + flip_hex(lines[0][2:], 31)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the encoder unit test cases.")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases" / "encoder")
    parser.add_argument("--corrupt", type=Path, help="write corrupted copies of the directed case here")
    arguments = parser.parse_args()
    if arguments.corrupt:
        write_corrupt(arguments.corrupt)
        return
    for build in (directed_case, random_case, timer_case, reset_case, raw_rate_case, split_rate_case):
        build().write(arguments.out)


if __name__ == "__main__":
    main()
