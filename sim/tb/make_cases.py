#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Short CI case, reset cases, register side stop and flash case
# ============================================================================

import argparse
import json
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from trc_model import stimulus  # noqa: E402
from trc_model.lane import Word  # noqa: E402
from trc_model.stimulus import PREAMBLE_WORDS, SIDE_LANES, _frame, _run_to, _scenario, write_case  # noqa: E402

GENERATOR = "sim/tb/make_cases.py"
ACTIVE = (0, 5, 12, 23)
GAP_WORDS = 1500
RESET_WORDS = 40
CLUSTER_RESET_WORDS = 150
SDRAM_TRIGGERS = ("cut", "held", "credit")
SDRAM_TRIGGER_TEXT = {"cut": "a slot in transfer to the spill manager",
                      "held": "events held in the encoder",
                      "credit": "an acknowledging credit just before it"}


def _two_records(builder, rng):
    builder.probes(rng.randint(260, 300))
    builder.record()
    builder.probes(rng.randint(30, 60))
    builder.record()


def _align(builders, active, extra=0):
    end = max(builder.now for builder in builders) + extra
    for builder in builders:
        _run_to(builder, end, probes=builder.lane in active)
    return end


# ----------------------------------------------------------------------------
# Short CI case
# ----------------------------------------------------------------------------


def top_short():
    """Two events on every lane with short windows, two bad CRCs and a receive reset."""
    rng, builders = _frame("top_short", 0x70B5)
    for builder in builders:
        _two_records(builder, rng)
        if builder.lane in (2, 15):
            builder.probes(20)
            builder.record()
            builder.words[-1] = Word(0, builder.words[-1].value ^ 0x00010000)
        builder.probes(80)
    end = _align(builders, range(24), 200)
    config = {"pre": 64, "post": 32, "length_writes": []}
    faults = [{"kind": "reset_rx", "word": end - 150, "length": RESET_WORDS}]
    return _scenario("top_short", 0x70B5, builders,
                     "Every lane with two events, bad CRCs, credit stalls and a receive reset", config, faults)


# ----------------------------------------------------------------------------
# Reset of one domain in mid-traffic
# ----------------------------------------------------------------------------


def reset_case(domain):
    """Events before and after the reset, probes flowing on the active lanes throughout."""
    name = f"reset_{domain}"
    rng, builders = _frame(name, 0x7E50 + len(domain))
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    start = _align(builders, ACTIVE)

    if domain in ("tx", "rx"):
        # during the log traffic of the first events
        word = start + 120
    else:
        word = start + GAP_WORDS // 2
    length = RESET_WORDS
    faults = [{"kind": name, "word": word, "length": length}]

    if domain in ("lane_a", "lane_b"):
        side = SIDE_LANES["A" if domain == "lane_a" else "B"]
        for builder in builders:
            if builder.lane in side:
                _run_to(builder, word - 100, probes=builder.lane in ACTIVE)
                _run_to(builder, word + length + 200, probes=False)
                builder.preamble()
        expected_faults = [{"kind": "clock_stop", "side": "A" if domain == "lane_a" else "B",
                            "word": word, "length": length}]
    elif domain == "core":
        for builder in builders:
            _run_to(builder, word, probes=builder.lane in ACTIVE)
            builder.idle(length)
            builder.preamble()
        expected_faults = [{"kind": "session_restart", "word": word, "length": length,
                            "old_session": 1, "new_session": 2}]
    elif domain == "sdram":
        expected_faults = [{"kind": "spill_restart", "word": word, "length": length}]
    else:
        expected_faults = []

    _align(builders, ACTIVE, GAP_WORDS if domain not in ("tx", "rx") else 300)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    return _scenario(name, 0x7E50 + len(domain), builders,
                     f"Reset of the {domain} domain alone in mid-traffic", faults=expected_faults), faults


# ----------------------------------------------------------------------------
# SDRAM reset with events in flight
# ----------------------------------------------------------------------------


def sdram_in_flight(trigger):
    """A cluster on every lane drains through the encoder and the slot path as the reset comes."""
    name = f"reset_sdram_{trigger}"
    seed = 0x5D00 + SDRAM_TRIGGERS.index(trigger)
    rng, builders = _frame(name, seed)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    start = _align(builders, ACTIVE) + 300
    for builder in builders:
        _run_to(builder, start + rng.randint(0, 12), probes=True)
        builder.record()
        builder.probes(20)

    # The testbench waits from this word for the moment that it aims at
    word = start + CLUSTER_RESET_WORDS
    faults = [{"kind": "reset_sdram", "word": word, "length": RESET_WORDS, "trigger": trigger}]
    expected_faults = [{"kind": "spill_restart", "word": word, "length": RESET_WORDS, "in_flight": True}]

    _align(builders, range(len(builders)), GAP_WORDS)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    return _scenario(name, seed, builders, f"SDRAM domain reset on {SDRAM_TRIGGER_TEXT[trigger]}",
                     faults=expected_faults), faults


# ----------------------------------------------------------------------------
# Register requests while a side has no link clock
# ----------------------------------------------------------------------------

STOP_WORDS = 100


def _stop_start(name, seed):
    """Two records on the active lanes, and the word half a gap after them."""
    rng, builders = _frame(name, seed)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    start = _align(builders, ACTIVE)
    return rng, builders, start + GAP_WORDS // 2


def _stop_lane(builder, word, length):
    """Words up to the stop, then silence until 200 words after the clock returns."""
    _run_to(builder, word - 100, probes=builder.lane in ACTIVE)
    _run_to(builder, word + length + 200, probes=False)


def register_side_stop():
    """Link clock B stops in mid-traffic, and lanes 14, 20 and 3 are addressed during the stop."""
    name = "register_side_stop"
    rng, builders, word = _stop_start(name, 0x5E14)
    for builder in builders:
        if builder.lane in SIDE_LANES["B"]:
            _stop_lane(builder, word, STOP_WORDS)
            builder.preamble()
    stop = {"kind": "clock_stop", "side": "B", "word": word, "length": STOP_WORDS}

    # Half-way through the stop the side has been in reset for about 4 us
    faults = [stop, {"kind": "lane_registers", "word": word + STOP_WORDS // 2, "length": 0}]

    _align(builders, ACTIVE, GAP_WORDS)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    return _scenario(name, 0x5E14, builders, "Register requests to both sides while link clock B is stopped",
                     faults=[stop]), faults


def stop_core_reset():
    """Link clock B stops in mid-traffic, and the core is reset during the stop."""
    name = "stop_core_reset"
    rng, builders, word = _stop_start(name, 0x5C0E)

    # The lanes of side B hold their pointers and counts from before the
    # reset until their clock returns, and the core must not see them.
    reset_word = word + 150
    length = 3 * STOP_WORDS
    for builder in builders:
        if builder.lane in SIDE_LANES["B"]:
            _stop_lane(builder, word, length)
        else:
            _run_to(builder, reset_word, probes=builder.lane in ACTIVE)
            builder.idle(RESET_WORDS)
        builder.preamble()
    stop = {"kind": "clock_stop", "side": "B", "word": word, "length": length}
    core = {"kind": "reset_core", "word": reset_word, "length": RESET_WORDS}
    restart = {"kind": "session_restart", "word": reset_word, "length": RESET_WORDS,
               "old_session": 1, "new_session": 2}

    _align(builders, ACTIVE, GAP_WORDS)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    return _scenario(name, 0x5C0E, builders, "Core reset while link clock B is stopped",
                     faults=[stop, restart]), [stop, core]


# ----------------------------------------------------------------------------
# Flash update during log traffic
# ----------------------------------------------------------------------------
FLASH_IMAGE_BYTES = 768


def flash_update():
    """Events before and after, the update programmed in between."""
    rng, builders = _frame("flash_update", 0xF1A5)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    start = _align(builders, ACTIVE)
    _align(builders, ACTIVE, GAP_WORDS)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    faults = [{"kind": "flash_update", "word": start + 100, "length": 0}]
    scenario = _scenario("flash_update", 0xF1A5, builders, "Update image programmed through the register bus")
    image = bytes(rng.getrandbits(8) for _ in range(FLASH_IMAGE_BYTES))
    return scenario, faults, image


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------


def write(name, directory):
    # The expected log is computed with the model's own fault of the same
    # effect, and faults.json then names the testbench action.
    stimulus.GENERATOR = GENERATOR
    image = None
    if name == "top_short":
        scenario, faults = top_short(), None
    elif name.startswith("reset_sdram_"):
        scenario, faults = sdram_in_flight(name[len("reset_sdram_"):])
    elif name == "register_side_stop":
        scenario, faults = register_side_stop()
    elif name == "stop_core_reset":
        scenario, faults = stop_core_reset()
    elif name == "flash_update":
        scenario, faults, image = flash_update()
    else:
        scenario, faults = reset_case(name[len("reset_"):])
    if directory.exists():
        shutil.rmtree(directory)
    write_case(scenario, directory)
    if faults is not None:
        document = {"generated_by": GENERATOR, "case": name, "faults": faults,
                    "model_faults": scenario.faults}
        (directory / "faults.json").write_text(json.dumps(document, indent=1) + "\n")
    if image is not None:
        lines = [f"// Written by {GENERATOR}, one byte a line from flash address 0x00FF00"]
        lines += [f"{value:02x}" for value in image]
        (directory / "flash_image.hex").write_text("\n".join(lines) + "\n")


def main() -> int:
    names = (["top_short"] + [f"reset_{domain}" for domain in ("lane_a", "lane_b", "core", "sdram", "tx", "rx")]
             + [f"reset_sdram_{trigger}" for trigger in SDRAM_TRIGGERS]
             + ["register_side_stop", "stop_core_reset", "flash_update"])
    parser = argparse.ArgumentParser(description="Write the short case, the reset cases and the flash case")
    parser.add_argument("names", nargs="*", help=f"cases, all of {', '.join(names)} when none are given")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()
    for name in arguments.names or names:
        if name not in names:
            parser.error(f"unknown case {name}")
        write(name, arguments.out / name)
        print(f"{name:16s} {arguments.out / name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
