#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Short CI case, four-state case, reset, count and flash cases
# ============================================================================

import argparse
import copy
import json
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from trc_model import stimulus  # noqa: E402
from trc_model.lane import Word, idle  # noqa: E402
from trc_model.stimulus import LOSS_BURST, PREAMBLE_WORDS, SIDE_LANES, _frame, _run_to, _scenario, write_case  # noqa: E402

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
# Four-state run
# ----------------------------------------------------------------------------


def four_state():
    """Two events on each active lane straight after the preamble."""
    rng, builders = _frame("four_state", 0x45F4)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    return _scenario("four_state", 0x45F4, builders, "Two events on each of four lanes, for the Icarus netlist run")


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


def sdram_counts():
    """Slot counters read around an SDRAM reset that cuts a slot of a cluster."""
    name = "reset_sdram_counts"
    seed = 0x5D10
    rng, builders = _frame(name, seed)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    first = _align(builders, ACTIVE)

    # The slot of the first events leaves about 500 words after them, and is
    # asked for again before the cluster starts
    start = first + 900
    for builder in builders:
        _run_to(builder, start + rng.randint(0, 12), probes=True)
        builder.record()
        builder.probes(20)
    word = start + CLUSTER_RESET_WORDS
    faults = [{"kind": "resend_request", "word": first, "length": 0},
              {"kind": "slot_counts", "word": start - 150, "length": 0},
              {"kind": "reset_sdram", "word": word, "length": RESET_WORDS, "trigger": "cut"},
              {"kind": "slot_counts", "word": word + 400, "length": 0}]
    expected_faults = [{"kind": "spill_restart", "word": word, "length": RESET_WORDS, "in_flight": True}]

    _align(builders, range(len(builders)), GAP_WORDS)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    return _scenario(name, seed, builders, "Slot counters across an SDRAM reset that cuts a slot",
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
# Lane reset with records in flight
# ----------------------------------------------------------------------------

OPEN_POST_WORDS = {0: 20, 3: 0, 5: 10}
RETRAIN_LANE = 7
CLOSED_LANE = 9

# Core cycles from the join request to the forced reset. The freeze of
# either comes while lane 7 is joining and its leaf is not yet dropped.
JOIN_DELAYS = {"reset_lane_a_join": 0, "reset_lane_a_joining": 12}


def reset_lane_open():
    """Side A is reset with open captures, a queued record and a retraining lane."""
    name = "reset_lane_a_open"
    seed = 0x7E0B
    rng, builders = _frame(name, seed)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    start = _align(builders, ACTIVE)
    word = start + GAP_WORDS // 2
    length = RESET_WORDS

    # Every capture of lanes 0, 3 and 5 is still open at the reset, because
    # their probe words stop short of the post length. Lane 5 queues a second
    # record behind the first.
    for lane, post in OPEN_POST_WORDS.items():
        builder = builders[lane]
        _run_to(builder, word - 300, probes=True)
        builder.record()
        builder.probes(post)
        if lane == 5:
            builder.record()
            builder.probes(post)

    # Lane 9 closes its capture long before the reset
    _run_to(builders[CLOSED_LANE], word - 400, probes=True)
    builders[CLOSED_LANE].record()
    builders[CLOSED_LANE].probes(80)

    # Lane 7 loses alignment and is still retraining, dropped and lost, when
    # the reset comes
    loss = word - 200
    _run_to(builders[RETRAIN_LANE], loss, probes=True)
    faults = [{"kind": "alignment_loss", "lane": RETRAIN_LANE, "word": loss, "length": LOSS_BURST}]

    for builder in builders:
        if builder.lane in SIDE_LANES["A"]:
            _run_to(builder, word - 100, probes=builder.lane in (CLOSED_LANE,))
            _run_to(builder, word + length + 200, probes=False)
            builder.preamble()
    reset = {"kind": "reset_lane_a", "word": word, "length": length}
    stop = {"kind": "clock_stop", "side": "A", "word": word, "length": length}

    _align(builders, ACTIVE + (RETRAIN_LANE,), GAP_WORDS)
    for lane in ACTIVE + (RETRAIN_LANE,):
        _two_records(builders[lane], rng)
    return _scenario(name, seed, builders, "Side A lane reset with open captures and a retraining lane",
                     faults=faults + [stop]), faults + [reset]


def reset_lane_pulses():
    """Two short lane resets of side A, the second soon after the counts of the first thaw."""
    name = "reset_lane_a_twice"
    seed = 0x7E2B
    rng, builders = _frame(name, seed)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    start = _align(builders, ACTIVE)
    word = start + GAP_WORDS // 2

    # The testbench times the second reset, so the side stays idle for long
    # enough to hold both
    length = 4 * RESET_WORDS
    for builder in builders:
        if builder.lane in SIDE_LANES["A"]:
            _run_to(builder, word - 100, probes=builder.lane in ACTIVE)
            _run_to(builder, word + length + 200, probes=False)
            builder.preamble()
    pulses = {"kind": "lane_reset_pulses", "side": "A", "word": word, "length": length}
    stop = {"kind": "clock_stop", "side": "A", "word": word, "length": length}

    _align(builders, ACTIVE, GAP_WORDS)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    return _scenario(name, seed, builders, "Two short lane resets of side A, the second soon after the first",
                     faults=[stop]), [pulses]


def reset_lane_core():
    """A core reset arrives while side A is in a lane reset."""
    name = "reset_lane_a_core"
    seed = 0x7E3C
    rng, builders = _frame(name, seed)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    start = _align(builders, ACTIVE)
    word = start + GAP_WORDS // 2
    reset_word = word + RESET_WORDS // 2

    # Side A is idle from before its reset until after the core restart
    length = 3 * STOP_WORDS
    for builder in builders:
        if builder.lane in SIDE_LANES["A"]:
            _run_to(builder, word - 100, probes=builder.lane in ACTIVE)
            _run_to(builder, word + length + 200, probes=False)
        else:
            _run_to(builder, reset_word, probes=builder.lane in ACTIVE)
            builder.idle(RESET_WORDS)
        builder.preamble()
    lane = {"kind": "reset_lane_a", "word": word, "length": RESET_WORDS}
    core = {"kind": "reset_core", "word": reset_word, "length": RESET_WORDS}
    stop = {"kind": "clock_stop", "side": "A", "word": word, "length": length}
    restart = {"kind": "session_restart", "word": reset_word, "length": RESET_WORDS,
               "old_session": 1, "new_session": 2}

    _align(builders, ACTIVE, GAP_WORDS)
    for lane_number in ACTIVE:
        _two_records(builders[lane_number], rng)
    return _scenario(name, seed, builders, "Core reset during a lane reset of side A",
                     faults=[stop, restart]), [lane, core]


def reset_lane_join(name, delay):
    """Side A is reset as lane 7 rejoins after retraining."""
    seed = 0x7E4D + delay
    rng, builders = _frame(name, seed)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    start = _align(builders, ACTIVE)
    loss = start + 200
    for builder in builders:
        if builder.lane in SIDE_LANES["A"]:
            _run_to(builder, loss, probes=builder.lane in ACTIVE)
    builders[RETRAIN_LANE].quiet(LOSS_BURST)
    builders[RETRAIN_LANE].preamble()

    # The testbench starts the reset at the join request of lane 7, which
    # comes early in its preamble. The model's stop is placed later in the
    # same idle stretch, which gives the same log.
    word = loss + LOSS_BURST + PREAMBLE_WORDS // 2
    length = RESET_WORDS
    for builder in builders:
        if builder.lane in SIDE_LANES["A"]:
            _run_to(builder, word + length + 200, probes=False)
            builder.preamble()
    loss_fault = {"kind": "alignment_loss", "lane": RETRAIN_LANE, "word": loss, "length": LOSS_BURST}
    join = {"kind": "lane_reset_join", "lane": RETRAIN_LANE, "word": loss, "length": length, "delay": delay}
    stop = {"kind": "clock_stop", "side": "A", "word": word, "length": length}

    _align(builders, ACTIVE + (RETRAIN_LANE,), GAP_WORDS)
    for lane in ACTIVE + (RETRAIN_LANE,):
        _two_records(builders[lane], rng)
    return _scenario(name, seed, builders, "Side A lane reset while lane 7 rejoins",
                     faults=[loss_fault, stop]), [loss_fault, join]


def _open_captures(builders, word):
    """Records on lanes 0, 3 and 5 whose captures are still open at a word."""
    for lane, post in OPEN_POST_WORDS.items():
        builder = builders[lane]
        _run_to(builder, word - 300, probes=True)
        builder.record()
        builder.probes(post)
        if lane == 5:
            builder.record()
            builder.probes(post)


# Lane 0 flushes about 40 core cycles after the last window beat of its
# drained event, once the heartbeat entries behind its record have been
# read. The freeze follows the force of the second reset after 35, so a
# force 8 cycles after that beat freezes the lane two cycles after its
# flush. Each cycle less moves the freeze a cycle earlier, and a force 6
# cycles after the beat freezes the lane in the flush cycle itself, which
# defers the flush.
FLUSH_LANE = 0
FLUSH_DELAY_CYCLES = 8


def reset_lane_flush():
    """A second reset of side A whose freeze falls just after lane 0's flush."""
    name = "reset_lane_a_flush"
    seed = 0x7E5E
    rng, builders = _frame(name, seed)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    start = _align(builders, ACTIVE)
    word = start + GAP_WORDS // 2
    _open_captures(builders, word)

    # Both resets fall in the idle stretch of side A, which the model sees
    # as one clock stop
    length = 4 * RESET_WORDS
    for builder in builders:
        if builder.lane in SIDE_LANES["A"]:
            _run_to(builder, word - 100, probes=False)
            _run_to(builder, word + length + 200, probes=False)
            builder.preamble()
    flush = {"kind": "lane_reset_flush", "lane": FLUSH_LANE, "word": word, "length": RESET_WORDS,
             "delay": FLUSH_DELAY_CYCLES}
    stop = {"kind": "clock_stop", "side": "A", "word": word, "length": length}

    _align(builders, ACTIVE, 400)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    return _scenario(name, seed, builders, "Second side A reset frozen just after the flush of lane 0",
                     faults=[stop]), [flush]


# Lane 12 keeps a capture open while side A is reset, so that every event
# with a later key waits for it and side A drains for longer than it trains
STALL_LANE = 12
STALL_PROBES = 10
DRAIN_EXTRA_WORDS = 600
DRAIN_CODE_ERRORS = 20
DRAIN_ERROR_SPACING = 24


def reset_lane_drain():
    """Side A drains events held behind an open capture of lane 12 for longer than it retrains."""
    name = "reset_lane_a_drain"
    seed = 0x7E6F
    rng, builders = _frame(name, seed)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    start = _align(builders, ACTIVE)

    # No lane writes probe words during the stall. A lane with a record held
    # in the merge would otherwise fill its ring and raise XOFF, which would
    # also halt the probe words that close the stalling capture.
    for builder in builders:
        _run_to(builder, start + 100, probes=False)
    stall = builders[STALL_LANE]
    _run_to(stall, start + 190)
    stall.probes(10)
    stall.record()
    stall.probes(STALL_PROBES)
    for lane, post in ((0, 80), (5, 20)):
        _run_to(builders[lane], start + 290)
        builders[lane].probes(10)
        builders[lane].record()
        builders[lane].probes(post)

    word = start + 600
    length = RESET_WORDS
    for builder in builders:
        if builder.lane in SIDE_LANES["A"]:
            _run_to(builder, word + length + 200, probes=False)
            builder.preamble()
    resume = word + length + 200 + PREAMBLE_WORDS + DRAIN_EXTRA_WORDS
    _run_to(stall, resume)
    stall.probes(64)
    reset = {"kind": "reset_lane_a", "word": word, "length": length}
    stop = {"kind": "clock_stop", "side": "A", "word": word, "length": length}

    # Lane 0 counts more code errors after it has aligned again than half
    # the range of its 5-bit count, while its drain still runs. Bit 13 is
    # code bit 3 of symbol 1, a D0.0 of an idle word.
    for builder in builders:
        _run_to(builder, resume, probes=False)
    errors = [{"kind": "bit_error", "lane": 0, "word": index, "bit": 13}
              for index in range(resume - DRAIN_EXTRA_WORDS + 50, resume - 50, DRAIN_ERROR_SPACING)
              if builders[0].words[index] == idle()][:DRAIN_CODE_ERRORS]

    _align(builders, ACTIVE, 300)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    return _scenario(name, seed, builders, "Side A drains behind an open capture of lane 12 for longer than it retrains",
                     faults=[stop] + errors), [reset] + errors


# ----------------------------------------------------------------------------
# Receive resets against the log stream and the register bus
# ----------------------------------------------------------------------------
STREAM_ROUNDS = 6
ROUND_WORDS = 400
RX_STOP_WORDS = 30
TX_RESET_WORDS = 40


def rx_then_tx():
    """Events stream to the host across a receive reset and a later transmit reset."""
    name = "reset_rx_then_tx"
    seed = 0x7E7B
    rng, builders = _frame(name, seed)

    # Each active lane sends a record every 400 words, the lanes a quarter
    # of that apart, so that slots are written before, between and after
    # both resets
    first = max(builder.now for builder in builders) + 300
    spacing = ROUND_WORDS // len(ACTIVE)
    for round_index in range(STREAM_ROUNDS):
        for order, lane in enumerate(ACTIVE):
            _run_to(builders[lane], first + round_index * ROUND_WORDS + order * spacing + rng.randint(0, 20),
                    probes=True)
            builders[lane].record()
    _align(builders, ACTIVE, 300)

    faults = [{"kind": "rx_stop_tx_reset", "word": first + 600, "length": RX_STOP_WORDS,
               "tx_word": first + 3 * ROUND_WORDS, "tx_length": TX_RESET_WORDS}]
    return _scenario(name, seed, builders, "Receive reset, then a transmit reset, while log datagrams stream"), faults


# The RXC monitor reports the clock absent about 1 us after its last toggle,
# which the testbench puts on the last edge before the stop. The steps move
# the return of RXC across that moment on its 8 ns grid, from returns that
# keep the receive path out of reset to ones whose reset comes as the
# request copy starts.
CUT_STOP_PS = 925000
CUT_STEP_PS = 8000
CUT_STEPS = 8


def rx_cut_request():
    """Idle lanes and no session, while a sweep of RXC stops cuts register requests."""
    name = "reset_rx_cut_request"
    seed = 0x7E7C
    _, builders = _frame(name, seed)
    start = _align(builders, ())
    faults = [{"kind": "rx_stop_request", "word": start + 100, "steps": CUT_STEPS, "stop_ps": CUT_STOP_PS,
               "step_ps": CUT_STEP_PS}]
    _align(builders, (), 2500)
    return _scenario(name, seed, builders, "Register requests cut by a receive reset, no session"), faults


# ----------------------------------------------------------------------------
# Global counts across a reset of the receive, transmit or SDRAM domain
# ----------------------------------------------------------------------------
# Each check waits from its word for the log to go quiet and then needs up to
# about 150 us, so no record follows it for 1,500 to 2,500 words.
COUNT_QUIET_WORDS = 500
COUNT_CHECK_WORDS = 2500
SENT_CHECKS_US = (0, 0, 0, 0, 3, 3)
SENT_CHECK_WORDS = 1500


def counts_rx_reset():
    """Bad frames on either side of two receive resets, the log quiet throughout."""
    name = "counts_rx_reset"
    seed = 0xC0A1
    rng, builders = _frame(name, seed)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    word = _align(builders, ACTIVE) + COUNT_QUIET_WORDS
    _align(builders, ACTIVE, COUNT_QUIET_WORDS + COUNT_CHECK_WORDS)
    faults = [{"kind": "receive_counts", "word": word, "stops_us": [3, 2]}]
    return _scenario(name, seed, builders, "Receive counts across two receive resets"), faults


def counts_tx_reset():
    """A few events, then a transmit reset in the quiet log, six times over."""
    name = "counts_tx_reset"
    seed = 0xC0A2
    rng, builders = _frame(name, seed)
    faults = []
    for apart in SENT_CHECKS_US:
        for lane in ACTIVE:
            builders[lane].probes(rng.randint(100, 140))
            builders[lane].record()
        word = _align(builders, ACTIVE) + COUNT_QUIET_WORDS
        _align(builders, ACTIVE, COUNT_QUIET_WORDS + SENT_CHECK_WORDS)
        faults.append({"kind": "sent_counts", "word": word, "apart_us": apart})
    return _scenario(name, seed, builders, "Sent count across short transmit resets"), faults


def counts_credits_ignored():
    """Three SDRAM resets, each met by an old-session credit, then a credit of another session."""
    name = "counts_credits_ignored"
    seed = 0xC0A3
    rng, builders = _frame(name, seed)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    word = _align(builders, ACTIVE) + COUNT_QUIET_WORDS
    _align(builders, ACTIVE, COUNT_QUIET_WORDS + COUNT_CHECK_WORDS)
    faults = [{"kind": "ignored_credits", "word": word, "resets": 3}]
    return _scenario(name, seed, builders, "Credits ignored across three SDRAM resets"), faults


COUNT_CASES = {"counts_rx_reset": counts_rx_reset, "counts_tx_reset": counts_tx_reset,
               "counts_credits_ignored": counts_credits_ignored}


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
# Threshold writes under a halting emulator
# ----------------------------------------------------------------------------

# Each stage writes one threshold, sends one record on lane 7 and writes the
# reset value back. Every lane writes probe words throughout, so that every
# lane source halts on XOFF and the stream stops as a whole.
THRESHOLD_LANE = 7
THRESHOLD_WRITES = (("queue_threshold", 32), ("queue_threshold", 63), ("queue_threshold", 0xFFFFFFFF),
                    ("ring_threshold", 1000), ("ring_threshold", 1023), ("ring_threshold", 0xFFFFFFFF))
THRESHOLD_LEAD_WORDS = 300
THRESHOLD_RECORD_WORDS = 60
THRESHOLD_HOLD_WORDS = 300
THRESHOLD_STAGE_WORDS = 400


def threshold_release():
    """One record on lane 7 under each threshold value, with probe words on every lane."""
    name = "threshold_release"
    seed = 0x7A40
    rng, builders = _frame(name, seed)
    start = max(builder.now for builder in builders) + THRESHOLD_LEAD_WORDS
    faults = []
    for stage, (kind, value) in enumerate(THRESHOLD_WRITES):
        word = start + stage * THRESHOLD_STAGE_WORDS
        for builder in builders:
            _run_to(builder, word + THRESHOLD_RECORD_WORDS, probes=True)
        builders[THRESHOLD_LANE].record()
        faults.append({"kind": kind, "word": word, "length": THRESHOLD_HOLD_WORDS, "value": value})
    end = start + len(THRESHOLD_WRITES) * THRESHOLD_STAGE_WORDS
    for builder in builders:
        _run_to(builder, end, probes=True)
    return _scenario(name, seed, builders, "Threshold writes that must not stop the emulator for good"), faults


# ----------------------------------------------------------------------------
# Resend timeout after a partial credit
# ----------------------------------------------------------------------------
RESEND_TIMEOUT_MS = 1
RESEND_HOLD_WORDS = 600


def resend_timeout():
    """Events before the credits stop, then a burst whose slots wait for the resend."""
    name = "resend_timeout"
    seed = 0x7E5D
    rng, builders = _frame(name, seed)
    for lane in ACTIVE:
        _two_records(builders[lane], rng)
    word = _align(builders, ACTIVE) + RESEND_HOLD_WORDS
    for lane in ACTIVE:
        _run_to(builders[lane], word + 50 + rng.randint(0, 12), probes=True)
        builders[lane].record()
    _align(builders, ACTIVE, 300)
    faults = [{"kind": "resend_wait", "word": word, "length": 0, "timeout_ms": RESEND_TIMEOUT_MS}]
    return _scenario(name, seed, builders,
                     "Resend timeout counted from a credit that acknowledges part of the slots"), faults


# ----------------------------------------------------------------------------
# Threshold limits with lanes a step apart
# ----------------------------------------------------------------------------

# In each stage the leading lane sends a record of cycle C, and a lower
# lane, whose heartbeats stay below C until then, sends its own record of C
# as late as the step allows. The lower lane's record leaves the merge first,
# so every record of the leading lane waits for its capture to close.
STEP_PROBES = 8
POST_WORDS = 64
STEP_STAGES = (("ring_threshold", 705, 9, 3, 1), ("queue_threshold", 14, 8, 2, 24))
STEP_LEAD_WORDS = 300
STEP_RECORD_WORDS = 60
STEP_HOLD_WORDS = 500
STEP_STAGE_WORDS = 700


def _probe_words(words, start):
    """Indices of the probe words of a lane from a word index on."""
    indices = []
    index = start
    while index < len(words):
        word = words[index]
        if word.kmask and word.value >> 24 == 0xBC:
            index += 2
        elif word.kmask and word.value >> 24 == 0xFB:
            index += 6
        else:
            if not word.kmask:
                indices.append(index)
            index += 1
    return indices


def _lagging_record(builder, timestamp, limit, earliest):
    """Place the record of the lagging lane so that its last post word goes out just before limit."""
    best = None
    for delay in range(300):
        trial = copy.deepcopy(builder)
        trial.probes(delay)
        trial.record(timestamp)
        end = trial.now
        trial.probes(POST_WORDS + 10)
        last_post = _probe_words(trial.words, end)[POST_WORDS - 1]
        if earliest < last_post < limit:
            best = delay
    if best is None:
        raise ValueError(f"lane {builder.lane}: no record position within the step")
    builder.probes(best)
    builder.record(timestamp)
    builder.cap = None


def threshold_step():
    """Threshold limits under a lower lane that lags the leading one by the whole step."""
    name = "threshold_step"
    seed = 0x7A58
    rng, builders = _frame(name, seed)
    start = max(builder.now for builder in builders) + STEP_LEAD_WORDS
    faults = []
    for stage, (kind, value, lead_lane, lag_lane, records) in enumerate(STEP_STAGES):
        word = start + stage * STEP_STAGE_WORDS
        for builder in builders:
            _run_to(builder, word + STEP_RECORD_WORDS, probes=True)
        lead, lag = builders[lead_lane], builders[lag_lane]
        timestamp = lead.cycle()
        lag.cap = timestamp - 1

        # Records of the leading lane four probe words apart from cycle C on
        lead.record(timestamp)
        first = lead.now
        for _ in range(records - 1):
            lead.probes(4)
            lead.record()
        lead.probes(POST_WORDS + 2 * STEP_PROBES)
        lead_probes = _probe_words(lead.words, first)

        # The lagging lane's 64th post word leaves after the leading lane's
        # 64th probe word past its first record and before its 72nd
        earliest = lead_probes[POST_WORDS - 1]
        limit = lead_probes[POST_WORDS + STEP_PROBES - 1]
        _lagging_record(lag, timestamp, limit, earliest)
        faults.append({"kind": kind, "word": word, "length": STEP_HOLD_WORDS, "value": value})
    end = start + len(STEP_STAGES) * STEP_STAGE_WORDS
    for builder in builders:
        _run_to(builder, end, probes=True)
    return _scenario(name, seed, builders, "Threshold limits with a lower lane a whole step behind"), faults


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
    elif name == "four_state":
        scenario, faults = four_state(), None
    elif name.startswith("reset_sdram_") and name[len("reset_sdram_"):] in SDRAM_TRIGGERS:
        scenario, faults = sdram_in_flight(name[len("reset_sdram_"):])
    elif name == "register_side_stop":
        scenario, faults = register_side_stop()
    elif name == "stop_core_reset":
        scenario, faults = stop_core_reset()
    elif name == "flash_update":
        scenario, faults, image = flash_update()
    elif name == "reset_lane_a_open":
        scenario, faults = reset_lane_open()
    elif name == "reset_lane_a_twice":
        scenario, faults = reset_lane_pulses()
    elif name == "reset_lane_a_core":
        scenario, faults = reset_lane_core()
    elif name == "reset_lane_a_flush":
        scenario, faults = reset_lane_flush()
    elif name == "reset_lane_a_drain":
        scenario, faults = reset_lane_drain()
    elif name == "reset_sdram_counts":
        scenario, faults = sdram_counts()
    elif name in COUNT_CASES:
        scenario, faults = COUNT_CASES[name]()
    elif name in JOIN_DELAYS:
        scenario, faults = reset_lane_join(name, JOIN_DELAYS[name])
    elif name == "reset_rx_then_tx":
        scenario, faults = rx_then_tx()
    elif name == "reset_rx_cut_request":
        scenario, faults = rx_cut_request()
    elif name == "threshold_release":
        scenario, faults = threshold_release()
    elif name == "threshold_step":
        scenario, faults = threshold_step()
    elif name == "resend_timeout":
        scenario, faults = resend_timeout()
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
    names = (["top_short", "four_state"] + [f"reset_{domain}" for domain in ("lane_a", "lane_b", "core", "sdram", "tx", "rx")]
             + [f"reset_sdram_{trigger}" for trigger in SDRAM_TRIGGERS]
             + ["register_side_stop", "stop_core_reset", "flash_update", "reset_lane_a_open",
                "reset_lane_a_twice", "reset_lane_a_core"] + list(JOIN_DELAYS)
             + ["reset_sdram_counts", "reset_lane_a_flush", "reset_lane_a_drain", "reset_rx_then_tx",
                "reset_rx_cut_request", "threshold_release", "threshold_step", "resend_timeout"]
             + list(COUNT_CASES))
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
