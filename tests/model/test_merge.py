# ============================================================================
# test_merge.py
# Merge order, drop, rejoin and late flag tests
# ============================================================================

import pytest

from trc_model import capture, lane, merge

import support
from support import chassis, key, lane_config, level

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def run_all(builders, config=None, codes=None):
    if config is None:
        config = lane_config()
    codes = codes or {}
    results = []
    for builder in builders:
        stream = codes.get(builder.lane_number, builder.words)
        results.append(capture.run_lane(builder.lane_number, stream, config))
    return results


def start(builders, probes=300):
    for builder in builders:
        builder.preamble()
        builder.probes(probes)
    level(builders)


def finish(builders, probes=200):
    level(builders)
    for builder in builders:
        builder.probes(probes)


def identity(event):
    return (event.lane, event.timestamp, event.checker)


def record_identity(fields):
    return (fields["lane"], fields["timestamp"], fields["checker"])


def assert_key_order(events):
    previous = None
    for event in events:
        if event.late:
            continue
        if previous is not None:
            if key(event) == key(previous):
                assert event.lane == previous.lane
            else:
                assert key(event) > key(previous), (key(previous), key(event))
        previous = event


# ----------------------------------------------------------------------------
# Busy chassis
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def busy():
    """Six records on every lane at staggered cycles, some shared."""
    builders = chassis()
    start(builders)
    for round_number in range(6):
        for builder in builders:
            if (builder.lane_number + round_number) % 3 == 0:
                builder.probes(10)
            builder.record()
            builder.probes(4)
        level(builders)
        for builder in builders:
            builder.probes(30)
    finish(builders)
    events = merge.merge(run_all(builders), [])
    return builders, events


def test_every_record_logged_once(busy):
    builders, events = busy
    sent = sorted(record_identity(fields) for builder in builders for fields in builder.records)
    assert len(sent) == 144
    assert sorted(identity(event) for event in events) == sent


def test_log_in_key_order_with_ties_by_lane(busy):
    _, events = busy
    keys = [key(event) for event in events]
    assert keys == sorted(keys)
    assert len(set(keys)) == len(keys)
    assert not any(event.late for event in events)


def test_ties_exist_in_busy_case(busy):
    _, events = busy
    timestamps = [event.timestamp for event in events]
    assert len(set(timestamps)) < len(timestamps)


def test_windows_survive_merge(busy):
    builders, events = busy
    by_identity = {identity(event): event for event in events}
    for builder in builders:
        for fields in builder.records:
            event = by_identity[record_identity(fields)]
            window, pre_count, post_count, short = builder.expected_window(fields, 256, 64)
            assert list(event.window) == window
            assert (event.pre_count, event.post_count) == (pre_count, post_count)
            assert event.short == short


def test_key_events_first_and_every_64th(busy):
    _, events = busy
    flagged = [index for index, event in enumerate(events) if event.key_event]
    assert flagged == [0, 64, 128]


# ----------------------------------------------------------------------------
# Ties and one-lane order
# ----------------------------------------------------------------------------

def test_equal_timestamps_leave_lower_lane_first():
    builders = chassis()
    start(builders)
    for builder in builders:
        builder.advance_to(5000)
    for number in (15, 2, 7, 23, 0):
        builders[number].record(timestamp=5000)
    finish(builders)

    events = merge.merge(run_all(builders), [])
    assert [(event.timestamp, event.lane) for event in events] == [
        (5000, 0), (5000, 2), (5000, 7), (5000, 15), (5000, 23)]


def test_two_records_of_one_cycle_on_one_lane_keep_order():
    builders = chassis()
    start(builders)
    for builder in builders:
        builder.advance_to(5000)
    builders[3].heartbeat()
    builders[3].record(timestamp=5000, checker=0x0B0B)
    builders[3].probes(4)
    builders[3].record(timestamp=5000, checker=0x0A0A)
    builders[1].record(timestamp=5000, checker=0x0101)
    builders[4].record(timestamp=5000, checker=0x0404)
    finish(builders)

    events = merge.merge(run_all(builders), [])
    assert [(event.lane, event.checker) for event in events] == [
        (1, 0x0101), (3, 0x0B0B), (3, 0x0A0A), (4, 0x0404)]


def test_r8_two_open_captures_with_heartbeat_between_keep_key_order():
    """R8: lane 3 has two open captures with a heartbeat between them."""
    builders = chassis()
    start(builders)
    lane_3, lane_2 = builders[3], builders[2]
    lane_3.heartbeat()
    first = lane_3.record()
    lane_3.probes(2)
    lane_3.heartbeat(first["timestamp"])
    lane_3.advance_to(first["timestamp"] + 1)
    lane_3.probes(2)
    second = lane_3.record()
    lane_2.record(timestamp=first["timestamp"])
    lane_2.probes(4)
    lane_2.record(timestamp=second["timestamp"])
    finish(builders)

    events = merge.merge(run_all(builders), [])
    assert [(event.timestamp, event.lane) for event in events] == [
        (first["timestamp"], 2), (first["timestamp"], 3),
        (second["timestamp"], 2), (second["timestamp"], 3)]


def test_r7_length_write_keeps_lane_order_in_merge():
    """R7: a post length of 0 written after a post-64 record keeps both in key order."""
    builders = chassis()
    start(builders)
    lane_6 = builders[6]
    first = lane_6.record()
    lane_6.probes(2)
    write_index = len(lane_6.words)
    lane_6.probes(2)
    second = lane_6.record()
    builders[5].record(timestamp=second["timestamp"])
    finish(builders)

    results = run_all(builders)
    config = lane_config(writes=[(write_index, 256, 0)])
    results[6] = capture.run_lane(6, lane_6.words, config)
    events = merge.merge(results, [])
    assert [(event.timestamp, event.lane, event.post_count) for event in events] == [
        (first["timestamp"], 6, 64), (second["timestamp"], 5, 64),
        (second["timestamp"], 6, 0)]


# ----------------------------------------------------------------------------
# Halt
# ----------------------------------------------------------------------------

def _halt_chassis(halt_words):
    builders = chassis()
    start(builders)
    for builder in builders:
        builder.advance_to(5990)
    builders[5].record(timestamp=6000)
    builders[11].record(timestamp=6000)
    builders[20].record(timestamp=5999)
    level(builders)
    if halt_words:
        for builder in builders:
            builder.halt(halt_words)
    for builder in builders:
        builder.advance_to(6001)
        builder.probes(20)
    builders[2].record(timestamp=6010)
    finish(builders)
    return merge.merge(run_all(builders), [])


def test_r6_records_of_final_cycle_logged_across_halt():
    """R6: records at the final timestamp H before a halt are logged in key order."""
    events = _halt_chassis(1500)
    assert [(event.timestamp, event.lane) for event in events] == [
        (5999, 20), (6000, 5), (6000, 11), (6010, 2)]
    assert not any(event.truncated or event.late for event in events)


def test_halt_does_not_change_the_log():
    with_halt = _halt_chassis(1500)
    without_halt = _halt_chassis(0)
    assert with_halt == without_halt


# ----------------------------------------------------------------------------
# Drop and rejoin
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def rejoin():
    """Lane 9 runs far behind the others, drops and rejoins behind them."""
    builders = chassis(base_cycle=100_000)
    lane_9 = support.LaneBuilder(9, base_cycle=1_000)
    builders[9] = lane_9
    start(builders)

    early = lane_9.record()
    builders[1].record()
    finish(builders)

    loss_start = len(lane_9.words)
    lane_9.idles(16)
    level(builders)
    others = builders[2].record()
    for builder in builders:
        if builder is not lane_9:
            builder.probes(200)
    lane_9.preamble()
    level(builders)

    lane_9.probes(50)
    late = lane_9.record()
    finish(builders)

    for builder in builders:
        builder.advance_to(300_000)
        builder.heartbeat()
        builder.probes(20)
    level(builders)
    after = lane_9.record(timestamp=300_005)
    builders[4].record(timestamp=300_005)
    finish(builders)

    codes = lane.serialize(lane_9.words)
    for word_index in range(loss_start, loss_start + 16):
        support.corrupt_word(codes, word_index)
    events = merge.merge(run_all(builders, codes={9: codes}), [])
    return builders, events, dict(early=early, late=late, after=after, others=others)


def test_rejoin_logs_every_record(rejoin):
    builders, events, _ = rejoin
    sent = sorted(record_identity(fields) for builder in builders for fields in builder.records)
    assert sorted(identity(event) for event in events) == sent


def test_rejoin_late_flag_at_or_below_join_value(rejoin):
    """Lane 9 rejoins below keys already released, so its next record is late."""
    _, events, records = rejoin
    by_identity = {identity(event): event for event in events}
    late = by_identity[record_identity(records["late"])]
    assert late.late

    position = events.index(late)
    released_before = [key(event) for event in events[:position]]
    assert key(late) < max(released_before)
    assert record_identity(records["others"]) in [identity(event) for event in events[:position]]


def test_rejoin_later_records_merge_in_order(rejoin):
    _, events, records = rejoin
    by_identity = {identity(event): event for event in events}
    assert not by_identity[record_identity(records["early"])].late
    assert not by_identity[record_identity(records["after"])].late
    assert [(event.timestamp, event.lane) for event in events[-2:]] == [
        (300_005, 4), (300_005, 9)]
    assert_key_order(events)


def test_dropped_lane_does_not_hold_others(rejoin):
    """Lane 2 logs its record while lane 9 is dropped, ahead of lane 9's lower late key."""
    _, events, records = rejoin
    identities = [identity(event) for event in events]
    others = identities.index(record_identity(records["others"]))
    late = identities.index(record_identity(records["late"]))
    assert others < late
    assert key(events[late]) < key(events[others])


def test_rejoin_only_lane_9_is_late(rejoin):
    _, events, _ = rejoin
    assert [event.lane for event in events if event.late] == [9]


def test_r12_silent_lane_record_before_heartbeat_discarded():
    """R12: a silent lane is dropped, and its record ahead of the next heartbeat is discarded."""
    builders = chassis()
    start(builders)
    lane_12 = builders[12]
    lane_12.heartbeat()
    lane_12.silent_probes(600)
    discarded = lane_12.record(keep_alive=False)
    lane_12.probes(100)
    kept = lane_12.record()
    builders[3].record()
    finish(builders)

    events = merge.merge(run_all(builders), [])
    logged = [identity(event) for event in events]
    assert record_identity(discarded) not in logged
    assert record_identity(kept) in logged
    assert record_identity(builders[3].records[0]) in logged
    assert_key_order(events)


# ----------------------------------------------------------------------------
# Spill restart
# ----------------------------------------------------------------------------

def restart_chassis():
    """Two events, a quiet stretch holding the restart word, then two more."""
    builders = chassis()
    start(builders)
    for lane_number in (2, 14):
        builders[lane_number].record()
    finish(builders, 1200)
    restart_word = len(builders[0].words)
    finish(builders, 800)
    for lane_number in (5, 20):
        builders[lane_number].record()
    finish(builders)
    return builders, restart_word


def test_spill_restart_makes_the_next_event_a_key_event():
    builders, restart_word = restart_chassis()
    fault = {"kind": "spill_restart", "word": restart_word, "length": 40}
    detail = merge.merge_detail(run_all(builders), [fault])
    assert [event.lane for event in detail.events] == [2, 14, 5, 20]
    assert [event.key_event for event in detail.events] == [True, False, True, False]
    assert all((word < restart_word) == (index < 2) for index, word in enumerate(detail.release_words))


def test_spill_restart_next_to_a_release_raises():
    builders, restart_word = restart_chassis()
    released = merge.merge_detail(run_all(builders), []).release_words[1]
    fault = {"kind": "spill_restart", "word": released + 100, "length": 40}
    with pytest.raises(merge.MergeError):
        merge.merge_detail(run_all(builders), [fault])
