#!/usr/bin/env python3
# ============================================================================
# make_merge_cases.py
# Merge testbench stimulus and expected orders
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))

from trc_model.capture import CaptureConfig, run_lane  # noqa: E402
from trc_model.coding import K27_7, K28_5  # noqa: E402
from trc_model.events import LANES  # noqa: E402
from trc_model.lane import Word  # noqa: E402
from trc_model.merge import merge_detail  # noqa: E402
from trc_model.stimulus import (  # noqa: E402
    FAR_FUTURE, LOSS_BURST, POST_SETTLE, PREAMBLE_WORDS, RECORD_GAP, WORDS_PER_CYCLE, _frame, _run_to,
)

SIDE_LANES = 12
ERROR_WORD = Word(0b1000, 0x00 << 24)
START_WORD = PREAMBLE_WORDS - 40


# ----------------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, builders):
        self.name = name
        self.seed = seed
        self.builders = builders
        self.controls = []
        self.losses = {}
        self.stops = []
        self.length_writes = []
        self.flips = {}
        self.model_order = False
        self.plusargs = []

    def control(self, word, code, lane=0, *values):
        self.controls.append((word, code, lane, list(values)))

    def length(self, word, pre, post):
        self.length_writes.append((word, pre, post))
        self.control(word, "L", 0, pre, post)

    def lose(self, lane, word):
        builder = self.builders[lane]
        _run_to(builder, word)
        builder.words.extend([ERROR_WORD] * LOSS_BURST)
        builder.since_heartbeat = 0
        self.losses.setdefault(lane, []).append(word)

    def stop(self, side, word, length):
        self.stops.append((side, word, length))
        self.control(word, "C", side, 0)
        self.control(word + length, "C", side, 1)


def side_of(lane):
    return lane // SIDE_LANES


# ----------------------------------------------------------------------------
# Traffic helpers
# ----------------------------------------------------------------------------

def random_traffic(rng, builders, lanes, words, gap_low, gap_high, twins=0.05):
    for lane in lanes:
        builder = builders[lane]
        while builder.now < words:
            builder.probes(rng.randint(gap_low, gap_high))
            builder.record()
            if rng.random() < twins:
                stamp = builder.last_record[0]
                builder.cap = stamp - 1
                builder.probes(RECORD_GAP)
                builder.record(stamp)
                builder.cap = None


def even_out(builders, probes=True, lanes=None):
    end = max(builder.now for builder in builders)
    for builder in builders:
        _run_to(builder, end, probes=probes and (lanes is None or builder.lane in lanes))
    return end


def parity_flips(case, rng, chance):
    for builder in case.builders:
        flips = {}
        for index in range(START_WORD, len(builder.words)):
            if rng.random() < chance:
                flips[index] = rng.choice((1, 2, 4, 8, 5))
                if rng.random() < 0.3:
                    flips[index + 1] = 1
        case.flips[builder.lane] = flips


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_random(name, seed):
    rng, builders = _frame(name, seed)
    case = Case(name, seed, builders)

    # short windows, dense traffic
    case.length(START_WORD + 1, 32, 16)
    random_traffic(rng, builders, range(LANES), PREAMBLE_WORDS + 1500, 30, 450)
    end = even_out(builders)

    # full windows, sparse traffic
    case.length(end, 256, 64)
    random_traffic(rng, builders, range(LANES), end + 2500, 1200, 3000)
    end = even_out(builders)

    # medium windows
    case.length(end, 100, 40)
    random_traffic(rng, builders, range(LANES), end + 2000, 250, 800)
    parity_flips(case, rng, 0.002)
    case.model_order = True
    case.plusargs = ["+ready_percent=70"]
    return case


def case_backpressure(name, seed):
    rng, builders = _frame(name, seed)
    case = Case(name, seed, builders)
    case.length(START_WORD + 1, 64, 16)
    random_traffic(rng, builders, range(LANES), PREAMBLE_WORDS + 3000, 600, 1400)
    parity_flips(case, rng, 0.001)
    case.model_order = True
    case.plusargs = ["+ready_percent=20"]
    return case


def case_ties(name, seed):
    rng, builders = _frame(name, seed)
    case = Case(name, seed, builders)
    lanes = (0, 1, 2, 7, 12, 13, 22, 23)
    for builder in builders:
        if builder.lane in lanes:
            builder.probes(300)
    for _ in range(4):
        start = max(builders[lane].now for lane in lanes)
        stamp = builders[lanes[0]].base + start // WORDS_PER_CYCLE + 1
        for lane in lanes:
            builder = builders[lane]
            _run_to(builder, start, probes=True)
            builder.cap = stamp - 1
            builder.record(stamp, checker=0x0100 + lane)
            if lane in (7, 13, 23):
                builder.probes(RECORD_GAP)
                builder.record(stamp, checker=0x0200 + lane)
            builder.cap = None
            builder.probes(100)
    case.model_order = True
    case.plusargs = ["+ready_percent=60"]
    return case


def case_halt(name, seed):
    rng, builders = _frame(name, seed)
    case = Case(name, seed, builders)
    active = (0, 5, 6, 18)
    for lane in active:
        builders[lane].probes(300)
    start = even_out(builders, lanes=active) + 8
    for builder in builders:
        _run_to(builder, start, probes=builder.lane in active)
    stamp = builders[0].cycle() + 1
    for builder in builders:
        builder.cap = stamp - 1
    builders[0].record(stamp)
    builders[5].record(stamp)
    builders[0].probes(70)
    builders[5].probes(70)
    builders[18].probes(60)
    builders[18].record(stamp)
    builders[6].probes(70)
    end = even_out(builders, lanes=active)
    for builder in builders:
        builder.heartbeat(stamp)
        builder.cap = stamp

    # halt, heartbeats only
    halt = max(builder.now for builder in builders)
    for builder in builders:
        builder.idle(700)
    case.control(halt, "M", 0, 2)
    case.control(halt + 700, "M", 0, 3)
    for builder in builders:
        builder.cap = None
    for lane in active:
        builders[lane].probes(100)
        builders[lane].record()
    del end
    case.model_order = True
    case.plusargs = ["+ready_percent=80", "+halt_check=1"]
    return case


def case_drop_lost(name, seed):
    rng, builders = _frame(name, seed)
    case = Case(name, seed, builders)
    random_traffic(rng, builders, [lane for lane in range(LANES) if lane != 9], PREAMBLE_WORDS + 500, 400, 1200)
    lane = builders[9]
    lane.probes(300)
    lane.record()
    lane.probes(80)
    lane.record()
    lane.probes(20)
    case.lose(9, lane.now)
    lane.preamble()
    lane.probes(50)
    lane.record()
    lane.probes(300)
    lane.record()
    random_traffic(rng, builders, [lane for lane in range(LANES) if lane != 9], lane.now + 200, 400, 1200)
    return case


def case_drop_clock(name, seed):
    rng, builders = _frame(name, seed)
    case = Case(name, seed, builders)
    for lane in (5, 6, 7, 14, 15):
        builders[lane].probes(300)
    start = even_out(builders, lanes=(5, 6, 7, 14, 15)) + 8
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
    for lane in range(SIDE_LANES):
        _run_to(builders[lane], stop + length)
        builders[lane].preamble()
    case.stop(0, stop, length)
    builders[14].probes(100)
    builders[15].probes(200)
    builders[15].record()
    builders[6].probes(300)
    builders[6].record()
    builders[5].probes(80)
    builders[5].record()
    return case


def case_silent(name, seed):
    rng, builders = _frame(name, seed)
    case = Case(name, seed, builders)
    silent = builders[17]
    for builder in builders:
        builder.probes(300)
    start = even_out(builders) + 8
    for builder in builders:
        _run_to(builder, start, probes=True)
    silent.heartbeat()
    stale = silent.last_heartbeat
    silent.quiet(1500)
    for builder in builders:
        if builder is not silent:
            builder.probes(10 + builder.lane)
            builder.record()
            builder.probes(100)

    # back with its own stale time base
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
    case.plusargs = ["+retention_check=1"]
    return case


def case_rejoin_busy(name, seed):
    rng, builders = _frame(name, seed)
    case = Case(name, seed, builders)
    case.length(START_WORD + 1, 8, 4)
    others = [lane for lane in range(LANES) if lane != 9]
    lane = builders[9]
    lane.probes(100)
    for _ in range(3):
        random_traffic(rng, builders, others, lane.now + 200, 20, 80, twins=0.1)
        lane.record()
        lane.probes(8)
        case.lose(9, lane.now)
        lane.preamble(400)
        end = lane.now
        random_traffic(rng, builders, others, end + 600, 20, 80, twins=0.1)
        for _ in range(12):
            lane.probes(4)
            lane.record()
        lane.probes(100)
    random_traffic(rng, builders, others, lane.now, 20, 80, twins=0.1)
    case.plusargs = ["+ready_percent=90"]
    return case


def case_enable(name, seed):
    rng, builders = _frame(name, seed)
    case = Case(name, seed, builders)
    others = [lane for lane in range(LANES) if lane != 4]
    random_traffic(rng, builders, others, PREAMBLE_WORDS + 400, 400, 1200)
    lane = builders[4]
    lane.probes(300)
    lane.record()
    lane.probes(30)
    lane.record()
    lane.probes(10)
    case.control(lane.now, "E", 4, 0)
    lane.probes(200)
    lane.record()
    lane.probes(200)
    lane.record()
    lane.probes(200)
    case.control(lane.now, "E", 4, 1)
    lane.probes(20)
    lane.record()
    lane.probes(300)
    lane.record()
    random_traffic(rng, builders, others, lane.now + 200, 400, 1200)
    return case


def case_cluster(name, seed):
    rng, builders = _frame(name, seed)
    case = Case(name, seed, builders)
    start = max(builder.now for builder in builders) + 300
    case.control(start, "M", 0, 1)
    for builder in builders:
        _run_to(builder, start + rng.randint(0, 12), probes=True)
        builder.record()
        builder.probes(20)
    case.model_order = True
    case.plusargs = ["+retention_check=1", "+measure_cluster=1"]
    return case


def case_core_reset(name, seed):
    rng, builders = _frame(name, seed)
    case = Case(name, seed, builders)
    case.length(START_WORD + 1, 40, 20)
    random_traffic(rng, builders, range(LANES), PREAMBLE_WORDS + 900, 60, 400)
    reset = even_out(builders) + 1
    for builder in builders:
        _run_to(builder, reset)
        builder.heartbeat()
    builders[0].record()
    case.control(reset, "X", 0, 12)
    for builder in builders:
        builder.probes(80)
    random_traffic(rng, builders, range(LANES), reset + 1500, 60, 400)
    case.plusargs = ["+ready_percent=75"]
    return case


CASES = {
    "random": (case_random, 11), "backpressure": (case_backpressure, 12), "ties": (case_ties, 13),
    "halt": (case_halt, 14), "drop_lost": (case_drop_lost, 15), "drop_clock": (case_drop_clock, 16),
    "silent": (case_silent, 17), "rejoin_busy": (case_rejoin_busy, 18), "enable": (case_enable, 19),
    "cluster": (case_cluster, 20), "core_reset": (case_core_reset, 21),
}


# ----------------------------------------------------------------------------
# Lane items
# ----------------------------------------------------------------------------

def lane_slots(case, lane):
    slots = list(case.builders[lane].words)
    for side, word, length in case.stops:
        if side_of(lane) == side:
            for index in range(word, min(word + length, len(slots))):
                slots[index] = None
    return slots


def lane_items(case, lane, slots, result):
    """Probe, record and heartbeat items of the words that the aligned lane takes."""
    alignments = [word for word, _ in result.alignments]
    drops = [(word, cause) for word, cause, _ in result.drops if cause in ("alignment", "clock")]
    items = []
    aligned = False
    state = None
    held = []
    flips = case.flips.get(lane, {})
    for index, slot in enumerate(slots):
        if any(word == index for word, _ in drops):
            if aligned and index >= START_WORD and any(word == index and cause == "alignment"
                                                      for word, cause in drops):
                items.append((index, "A", lane, [0]))
            aligned = False
            state = None
        if not aligned:
            if index in alignments:
                aligned = True
                state = None
                if index >= START_WORD:
                    items.append((index, "A", lane, [1]))
            continue
        if slot is None:
            continue
        if state is None:
            if slot.kmask == 0:
                if index >= START_WORD:
                    items.append((index, "P", lane, [slot.value, flips.get(index, 0)]))
            elif slot.kmask == 0b1000 and slot.value >> 24 == K28_5:
                state, held = "heartbeat", [slot]
            elif slot.kmask == 0b1000 and slot.value >> 24 == K27_7:
                state, held = "record", [slot]
            continue
        held.append(slot)
        if state == "heartbeat":
            state = None
            timestamp = ((held[0].value & 0xFFFFFF) << 24) | (slot.value >> 8)
            if index >= START_WORD:
                items.append((index, "H", lane, [timestamp]))
        elif len(held) == 6:
            state = None
            timestamp = (held[1].value << 16) | (held[2].value >> 16)
            if index >= START_WORD:
                items.append((index, "R", lane, [timestamp, held[2].value & 0xFFFF, held[3].value,
                                                 held[4].value]))
    return items


def finish(case):
    for builder in case.builders:
        if builder.last_record:
            builder.probes(POST_SETTLE)
    even_out(case.builders, probes=False)
    for builder in case.builders:
        builder.heartbeat(builder.base + FAR_FUTURE)
        builder.idle(8)


def build(case, directory):
    finish(case)
    config = CaptureConfig(256, 64, sorted(case.length_writes))
    results = []
    items = []
    for lane in range(LANES):
        slots = lane_slots(case, lane)
        result = run_lane(lane, slots, config)
        first = result.alignments[0][0] if result.alignments else None
        if first is None or first >= START_WORD:
            raise ValueError(f"case {case.name}: lane {lane} not aligned before word {START_WORD}")
        results.append(result)
        items.extend(lane_items(case, lane, slots, result))

    order = {"X": 0, "C": 1, "E": 2, "L": 3, "M": 4, "A": 5, "H": 6, "P": 7, "R": 8}
    lines = sorted(items + case.controls, key=lambda item: (item[0], order[item[1]], item[2]))
    words = max(len(builder.words) for builder in case.builders)

    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "stimulus.txt", "w") as handle:
        handle.write(f"# generated by sim/units/merge/make_merge_cases.py, case {case.name}\n")
        handle.write(f"{START_WORD} {words}\n")
        for word, code, lane, values in lines:
            values = (values + [0, 0, 0, 0])[:4]
            handle.write(f"{word} {code} {lane} " + " ".join(f"{value:x}" for value in values) + "\n")

    expected = directory / "expected.txt"
    if case.model_order:
        merged = merge_detail(results)
        if merged.pending:
            raise ValueError(f"case {case.name}: model leaves events pending {merged.pending[:4]}")
        with open(expected, "w") as handle:
            handle.write(f"{len(merged.events)}\n")
            for event in merged.events:
                handle.write(f"{event.lane} {event.timestamp:x} {event.checker:x} {int(event.late)}\n")
    elif expected.exists():
        expected.unlink()

    plusargs = list(case.plusargs) + [f"+seed={case.seed}"]
    if case.model_order:
        plusargs.append(f"+expect={expected}")
    (directory / "plusargs").write_text(" ".join(plusargs) + "\n")
    records = sum(1 for item in items if item[1] == "R")
    return records, words - START_WORD


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args(argv)
    for name in arguments.cases:
        function, seed = CASES[name]
        case = function(name, 0x4D45 + seed)
        records, words = build(case, arguments.out / name)
        print(f"{name}: {records} records over {words} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
