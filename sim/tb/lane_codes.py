#!/usr/bin/env python3
# ============================================================================
# lane_codes.py
# Line codes of a case's lanes for Icarus runs
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from trc_model.coding import encode_8b10b  # noqa: E402
from trc_model.stimulus import LANES, read_lane  # noqa: E402

IDLE_KMASK = 0b1000
IDLE_VALUE = 0x1C00_0000


def word_bits(kmask: int, value: int, disparity: int):
    """The 40 line bits of one lane word, first bit sent in bit 39."""
    bits = 0
    for symbol in range(4):
        byte = (value >> (24 - 8 * symbol)) & 0xFF
        control = bool((kmask >> (3 - symbol)) & 1)
        code, disparity = encode_8b10b(byte, control, disparity)
        for position in range(10):
            bits = (bits << 1) | ((code >> position) & 1)
    return bits, disparity


def main() -> int:
    parser = argparse.ArgumentParser(description="Write every lane of a case as 40-bit line words")
    parser.add_argument("--case", required=True, help="case folder under tests/cases")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--idle", type=int, default=16, help="idle words after the longest lane")
    parser.add_argument("--play", default="all",
                        help="comma-separated lanes that play the case, the others held low; all by default")
    arguments = parser.parse_args()

    case = ROOT / "tests" / "cases" / arguments.case
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    streams = [read_lane(case, lane) for lane in range(LANES)]
    length = max(len(words) for words in streams) + arguments.idle
    counters = json.loads((case / "expected_events.json").read_text())["counters"]
    events = sum(lane["EVENTS_LOGGED"] for lane in counters.values())

    # A lane held low never trains, so it must carry no event of the case
    if arguments.play == "all":
        played = set(range(LANES))
    else:
        fields = arguments.play.split(",")
        if not all(field.isdigit() for field in fields):
            parser.error(f"--play {arguments.play}: give lane numbers separated by commas")
        played = {int(field) for field in fields}
        if not played <= set(range(LANES)):
            parser.error(f"--play {arguments.play}: lanes must lie in 0 to {LANES - 1}")
    for lane, values in counters.items():
        if int(lane) not in played and values["EVENTS_LOGGED"] != 0:
            parser.error(f"lane {lane} carries {values['EVENTS_LOGGED']} events but is not played")

    # K28.0 D0.0 D0.0 D0.0 is neutral at either disparity, so the testbench
    # can repeat the last word of every file for as long as it runs.
    for lane, words in enumerate(streams):
        if lane not in played:
            (out / f"lane_{lane:02d}.hex").write_text("0000000000\n" * length)
            continue
        disparity = -1
        lines = []
        for word in words:
            bits, disparity = word_bits(word.kmask, word.value, disparity)
            lines.append(f"{bits:010x}\n")
        while len(lines) < length:
            bits, disparity = word_bits(IDLE_KMASK, IDLE_VALUE, disparity)
            lines.append(f"{bits:010x}\n")
        (out / f"lane_{lane:02d}.hex").write_text("".join(lines))

    busy = max(len(streams[lane]) for lane in played)
    (out / "plusargs.txt").write_text(f"+lanes={out.resolve()} +lane_words={length} +busy_words={busy} "
                                      f"+events={events}\n")
    print(f"lane_codes: case {arguments.case}, {length} words a lane, {events} events, {len(played)} lanes played")
    return 0


if __name__ == "__main__":
    sys.exit(main())
