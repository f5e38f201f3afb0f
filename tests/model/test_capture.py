# ============================================================================
# test_capture.py
# Lane capture, window and counter tests
# ============================================================================

from trc_model import capture, coding, lane

import support
from support import LaneBuilder, lane_config, record_entries

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

LANE = 4


def run(builder, config=None, codes=None):
    if config is None:
        config = lane_config()
    stream = builder.words if codes is None else codes
    return capture.run_lane(builder.lane_number, stream, config)


def assert_event_matches(event, builder, fields, pre, post):
    window, pre_count, post_count, short = builder.expected_window(fields, pre, post)
    assert event.lane == fields["lane"]
    assert event.timestamp == fields["timestamp"]
    assert event.checker == fields["checker"]
    assert event.expected == fields["expected"]
    assert event.actual == fields["actual"]
    assert event.pre_count == pre_count
    assert event.post_count == post_count
    assert event.short == short
    assert list(event.window) == window


ERROR_COUNTERS = ("EVENTS_LOST", "CRC_ERRORS", "CODE_ERRORS", "HEARTBEAT_ERRORS",
                  "ALIGNMENT_LOSSES", "RING_OVERRUNS")


def error_counts(result):
    return {name: result.counters[name] for name in ERROR_COUNTERS
            if result.counters[name]}


# ----------------------------------------------------------------------------
# Windows from ring positions
# ----------------------------------------------------------------------------

def test_full_windows_from_ring_positions():
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(400)
    first = builder.record()
    builder.probes(80)
    second = builder.record()
    builder.probes(100)

    result = run(builder)
    assert len(result.events) == 2
    for event, fields in zip(result.events, (first, second)):
        assert_event_matches(event, builder, fields, 256, 64)
        assert not event.truncated and not event.late and not event.parity
    assert result.counters["EVENTS_SEEN"] == 2
    assert error_counts(result) == {}


def test_windows_after_ring_wrap():
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(2500)
    fields = builder.record()
    builder.probes(70)

    result = run(builder)
    assert len(result.events) == 1
    assert_event_matches(result.events[0], builder, fields, 256, 64)


def test_overlapping_windows_each_complete():
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(300)
    records = []
    for _ in range(5):
        records.append(builder.record())
        builder.probes(4)
    builder.probes(80)

    result = run(builder)
    assert len(result.events) == 5
    for event, fields in zip(result.events, records):
        assert_event_matches(event, builder, fields, 256, 64)


def test_short_lengths():
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(50)
    fields = builder.record()
    builder.probes(20)

    result = run(builder, lane_config(pre=8, post=3))
    assert len(result.events) == 1
    assert_event_matches(result.events[0], builder, fields, 8, 3)


def test_zero_lengths_give_empty_window():
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(50)
    fields = builder.record()
    builder.probes(10)

    result = run(builder, lane_config(pre=0, post=0))
    event = result.events[0]
    assert (event.pre_count, event.post_count, list(event.window)) == (0, 0, [])
    assert event.checker == fields["checker"]


def test_record_entry_holds_position_and_lengths():
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(333)
    fields = builder.record()
    builder.probes(70)

    entries = record_entries(run(builder))
    assert len(entries) == 1
    assert entries[0].position == fields["position"] == 333
    assert entries[0].pre == 256
    assert entries[0].post == 64


def test_heartbeats_are_entries_between_records():
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(300)
    builder.record()
    builder.probes(100)

    result = run(builder)
    kinds = [entry.kind for entry in result.entries]
    assert kinds.count("record") == 1
    assert kinds.count("heartbeat") >= 3


# ----------------------------------------------------------------------------
# Clamp and short flag
# ----------------------------------------------------------------------------

def test_pre_clamped_after_first_alignment():
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(100)
    fields = builder.record()
    builder.probes(70)

    event = run(builder).events[0]
    assert event.pre_count == 100
    assert event.short
    assert_event_matches(event, builder, fields, 256, 64)


def test_pre_not_short_when_exactly_enough_words():
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(256)
    builder.record()
    builder.probes(70)

    event = run(builder).events[0]
    assert event.pre_count == 256
    assert not event.short


def test_r4_realign_clamps_pre_to_words_since_alignment():
    """R4: a record 50 words after realignment gets a 50-word short window."""
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(400)
    before = builder.record()
    builder.probes(100)
    loss_start = len(builder.words)
    builder.idles(16)
    builder.preamble()
    builder.probes(50)
    after = builder.record()
    builder.probes(80)

    codes = lane.serialize(builder.words)
    for word_index in range(loss_start, loss_start + 16):
        support.corrupt_word(codes, word_index)

    result = run(builder, codes=codes)
    assert result.counters["ALIGNMENT_LOSSES"] == 1
    assert result.counters["CODE_ERRORS"] == 16
    assert len(result.events) == 2
    assert_event_matches(result.events[0], builder, before, 256, 64)
    assert not result.events[0].short

    event = result.events[1]
    assert event.pre_count == 50
    assert event.short
    assert_event_matches(event, builder, after, 256, 64)
    assert set(event.window[:50]).isdisjoint(builder.probe_values[:after["aligned_at"]])


# ----------------------------------------------------------------------------
# Length writes
# ----------------------------------------------------------------------------

def test_r7_post_length_write_between_records():
    """R7: a post length written between two close records applies only to the second."""
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(300)
    first = builder.record()
    builder.probes(2)
    write_index = len(builder.words)
    builder.probes(2)
    second = builder.record()
    builder.probes(100)

    config = lane_config(pre=256, post=64, writes=[(write_index, 256, 0)])
    result = run(builder, config)

    entries = record_entries(result)
    assert [entry.post for entry in entries] == [64, 0]
    assert [entry.position for entry in entries] == [300, 304]

    assert [event.checker for event in result.events] == [first["checker"], second["checker"]]
    assert_event_matches(result.events[0], builder, first, 256, 64)
    assert_event_matches(result.events[1], builder, second, 256, 0)


def test_pre_length_write_applies_to_later_records():
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(300)
    first = builder.record()
    builder.probes(80)
    write_index = len(builder.words)
    builder.probes(20)
    second = builder.record()
    builder.probes(80)

    config = lane_config(pre=256, post=64, writes=[(write_index, 16, 8)])
    result = run(builder, config)
    assert_event_matches(result.events[0], builder, first, 256, 64)
    assert_event_matches(result.events[1], builder, second, 16, 8)


# ----------------------------------------------------------------------------
# Open captures
# ----------------------------------------------------------------------------

def test_r8_heartbeat_between_two_open_captures_follows_first_record():
    """R8: a heartbeat between two open captures sits between their entries."""
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(300)
    builder.heartbeat()
    first = builder.record()
    builder.probes(2)
    heartbeat_time = builder.heartbeat(first["timestamp"])
    builder.advance_to(heartbeat_time + 1)
    builder.probes(2)
    second = builder.record()
    builder.probes(100)

    result = run(builder)
    order = [(entry.kind, entry.timestamp) for entry in result.entries]
    position = order.index(("record", first["timestamp"]))
    assert order[position + 1] == ("heartbeat", heartbeat_time)
    assert order[position + 2] == ("record", second["timestamp"])
    assert len(result.events) == 2


def test_s1_five_records_then_halt_logged_when_probes_resume():
    """S1: five open captures survive a halt and complete once probe words resume."""
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(300)
    records = []
    for _ in range(5):
        records.append(builder.record())
        builder.probes(4)
    builder.halt(2000)
    builder.probes(100)

    result = run(builder)
    assert len(result.events) == 5
    for event, fields in zip(result.events, records):
        assert_event_matches(event, builder, fields, 256, 64)
        assert not event.truncated
    assert result.counters["EVENTS_LOST"] == 0


def test_lost_with_32_records_outstanding():
    """Back-to-back records never close a post window, so the 33rd is lost."""
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(300)
    builder.heartbeat()
    records = [builder.record() for _ in range(40)]
    builder.probes(100)

    result = run(builder)
    assert result.counters["EVENTS_SEEN"] == 40
    assert result.counters["EVENTS_LOST"] == 8
    assert [event.checker for event in result.events] == [
        fields["checker"] for fields in records[:32]]
    for event, fields in zip(result.events, records):
        assert_event_matches(event, builder, fields, 256, 64)


# ----------------------------------------------------------------------------
# Stops and errors
# ----------------------------------------------------------------------------

def test_s4_record_before_stop_logged_truncated():
    """S4: a record that arrived intact before the link clock stopped is logged truncated."""
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(300)
    fields = builder.record()
    builder.probes(10)

    result = run(builder)
    assert len(result.events) == 1
    event = result.events[0]
    assert event.truncated
    assert event.pre_count == 256
    assert event.post_count == 10
    assert list(event.window) == builder.probe_values[300 - 256:310]
    assert event.checker == fields["checker"]
    assert result.counters["EVENTS_LOST"] == 0


def test_stop_after_full_post_window_is_not_truncated():
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(300)
    builder.record()
    builder.probes(64)

    event = run(builder).events[0]
    assert event.post_count == 64
    assert not event.truncated


def test_crc_error_record_discarded_and_counted():
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(300)
    bad = builder.record()
    builder.probes(20)
    good = builder.record()
    builder.probes(80)

    damaged = list(builder.words)
    index = bad["word_index"] - 2
    damaged[index] = lane.probe(damaged[index].value ^ 0x00010000)
    builder.words = damaged

    result = run(builder)
    assert result.counters["CRC_ERRORS"] == 1
    assert result.counters["EVENTS_SEEN"] == 1
    assert len(result.events) == 1
    assert_event_matches(result.events[0], builder, good, 256, 64)


def test_crc_word_error_discarded_and_counted():
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(300)
    bad = builder.record()
    builder.probes(80)

    index = bad["word_index"]
    builder.words[index] = lane.probe(builder.words[index].value ^ 0x80000000)

    result = run(builder)
    assert result.counters["CRC_ERRORS"] == 1
    assert result.counters["EVENTS_SEEN"] == 0
    assert list(result.events) == []


def test_code_error_word_not_written_to_ring():
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(300)
    builder.heartbeat()
    error_index = len(builder.words)
    builder.probes(1)
    builder.probes(20)
    fields = builder.record()
    builder.probes(70)

    codes = lane.serialize(builder.words)
    support.corrupt_word(codes, error_index, symbol=2)
    result = run(builder, codes=codes)
    assert result.counters["CODE_ERRORS"] == 1
    assert result.counters["ALIGNMENT_LOSSES"] == 0

    # The corrupted probe is missing from the ring, so the window slides by one.
    missing = builder.probe_values[300]
    event = result.events[0]
    assert missing not in event.window
    written = builder.probe_values[:300] + builder.probe_values[301:]
    position = fields["position"] - 1
    assert list(event.window) == written[position - 256:position + 64]


def test_s2_heartbeat_bit_error_rejected_by_crc8():
    """S2: D3.1 received as D4.1 in a heartbeat fails its CRC-8 and is ignored."""
    builder = LaneBuilder(LANE, base_cycle=0x0100_0000_0000)
    builder.preamble()
    builder.probes(300)
    prefix_codes, _ = support.reference_serialize(builder.words)
    _, disparities = support.reference_serialize(builder.words + [lane.idle()])
    rd = disparities[-4]

    # Pick a heartbeat whose low three bytes are D3.1 at negative disparity
    # and whose CRC-8 symbol has the same code at either disparity.
    for upper in range(0x010000, 0x020000):
        timestamp = (upper << 24) | 0x232323
        words = lane.heartbeat(timestamp)
        _, heartbeat_rds = support.reference_serialize(words, rd)
        crc = words[1].value & 0xFF
        if heartbeat_rds[4] == -1 and support.is_neutral_everywhere(crc):
            break
    else:
        raise AssertionError("no suitable heartbeat timestamp")

    builder.heartbeat(timestamp)
    builder.advance_to(timestamp + 1)
    heartbeat_word = len(builder.words) - 1

    # D7.0 has six ones, so the receiver meets its disparity error here and
    # is back in step after it.
    builder.words.append(lane.probe(0x07000000))
    builder.probes(40)
    fields = builder.record()
    builder.probes(80)

    codes = lane.serialize(builder.words)
    assert codes[:len(prefix_codes)] == prefix_codes
    symbol = 4 * heartbeat_word
    assert codes[symbol] == support.bits_to_code("110001 1001")
    codes[symbol] ^= 1 << 3

    result = run(builder, codes=codes)
    assert result.counters["HEARTBEAT_ERRORS"] == 1
    assert result.counters["CODE_ERRORS"] == 1
    assert result.counters["ALIGNMENT_LOSSES"] == 0
    assert len(result.events) == 1
    event = result.events[0]
    assert event.timestamp == fields["timestamp"]
    assert 0x07000000 not in event.window


def test_single_bit_error_in_idle_words_keeps_alignment():
    """One bit error during a halt must not cost the lane its alignment.

    Flipping bit j turns D0.0 into a valid D0.2 or D0.5, which leaves the
    receiver disparity wrong. Idle words are balanced but depend on the
    disparity, so the receiver has to recover at the next sub-block rather
    than wait for the next heartbeat.
    """
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(300)
    halt_start = len(builder.words)
    builder.halt(400)
    halt_end = len(builder.words)
    builder.probes(300)
    fields = builder.record()
    builder.probes(80)

    codes = lane.serialize(builder.words)
    word = next(index for index in range(halt_start + 8, halt_end)
                if builder.words[index] == lane.idle())
    symbol = 4 * word + 1
    assert codes[symbol] in (support.bits_to_code("100111 0100"),
                             support.bits_to_code("011000 1011"))
    codes[symbol] ^= 1 << 9
    decoded = [coding.decode_8b10b(codes[symbol], rd)[3:] for rd in (-1, 1)]
    assert (False, False) in decoded

    result = run(builder, codes=codes)
    assert result.counters["ALIGNMENT_LOSSES"] == 0
    assert result.counters["CODE_ERRORS"] <= 2
    assert_event_matches(result.events[0], builder, fields, 256, 64)


def test_record_with_code_error_discarded():
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(300)
    bad = builder.record()
    builder.probes(20)
    good = builder.record()
    builder.probes(80)

    codes = lane.serialize(builder.words)
    support.corrupt_word(codes, bad["word_index"] - 2)
    result = run(builder, codes=codes)
    assert result.counters["CODE_ERRORS"] == 1
    assert result.counters["EVENTS_SEEN"] == 1
    assert [event.checker for event in result.events] == [good["checker"]]


def test_four_failed_heartbeats_lose_alignment():
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(300)
    bad_words = []
    for _ in range(4):
        builder.probes(8)
        builder.heartbeat()
        bad_words.append(len(builder.words) - 1)
    builder.idles(4)
    builder.preamble()
    builder.probes(300)
    builder.record()
    builder.probes(80)

    for index in bad_words:
        word = builder.words[index]
        builder.words[index] = lane.probe(word.value ^ 0x00000001)

    result = run(builder)
    assert result.counters["HEARTBEAT_ERRORS"] == 4
    assert result.counters["ALIGNMENT_LOSSES"] == 1
    assert len(result.events) == 1
    assert result.events[0].pre_count == 256


def test_events_seen_equals_logged_plus_lost():
    builder = LaneBuilder(LANE)
    builder.preamble()
    builder.probes(300)
    for _ in range(36):
        builder.record()
    builder.probes(1000)
    for _ in range(10):
        builder.record()
        builder.probes(12)
    builder.probes(80)

    result = run(builder)
    counters = result.counters
    assert counters["EVENTS_SEEN"] == 46
    assert counters["EVENTS_SEEN"] == len(result.events) + counters["EVENTS_LOST"]
    assert counters["EVENTS_LOST"] == 4
