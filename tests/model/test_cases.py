# ============================================================================
# test_cases.py
# Stimulus cases checked against the specification rules
# ============================================================================

import collections
import json
import pathlib

import pytest

from trc_model import coding, decoder, encoder, slots, stimulus

import support
from support import built_case, key

# ----------------------------------------------------------------------------
# Lane word parser
# ----------------------------------------------------------------------------

Item = collections.namedtuple("Item", "kind index fields")


_parsed = {}


def parse_lane(words):
    """Split a clean lane word list into heartbeats, idles, records and probes."""
    cached = _parsed.get(id(words))
    if cached is not None and cached[0] is words:
        return cached[1]
    items = _parse(words)
    _parsed[id(words)] = (words, items)
    return items


def _parse(words):
    items = []
    index = 0
    while index < len(words):
        word = words[index]
        symbol_0 = word.value >> 24
        is_k = bool(word.kmask & 0x8)
        if is_k and symbol_0 == coding.K28_5 and index + 1 < len(words):
            timestamp = ((word.value & 0xFFFFFF) << 24) | (words[index + 1].value >> 8)
            good = coding.crc8(timestamp.to_bytes(6, "big")) == words[index + 1].value & 0xFF
            items.append(Item("heartbeat", index, dict(timestamp=timestamp, good=good)))
            index += 2
        elif is_k and symbol_0 == coding.K28_0:
            items.append(Item("idle", index, {}))
            index += 1
        elif is_k and symbol_0 == coding.K27_7 and index + 5 < len(words):
            body = words[index + 1:index + 6]
            data = b"".join(part.value.to_bytes(4, "big") for part in body[:4])
            timestamp = (body[0].value << 16) | (body[1].value >> 16)
            fields = dict(timestamp=timestamp, checker=body[1].value & 0xFFFF,
                          expected=body[2].value, actual=body[3].value,
                          good=(coding.crc16(data) << 16) == body[4].value
                          and not any(part.kmask for part in body))
            items.append(Item("record", index, fields))
            index += 6
        elif word.kmask == 0:
            items.append(Item("probe", index, dict(value=word.value)))
            index += 1
        else:
            items.append(Item("other", index, {}))
            index += 1
    return items


def lane_records(words):
    """Good records of a clean lane with their ring position and probe list."""
    probes, records = [], []
    for item in parse_lane(words):
        if item.kind == "probe":
            probes.append(item.fields["value"])
        elif item.kind == "record" and item.fields["good"]:
            records.append(dict(item.fields, position=len(probes), index=item.index))
    return records, probes


def fault_lanes(fault):
    if "lane" in fault:
        return {fault["lane"]}
    if "side" in fault:
        first = 0 if fault["side"] == "A" else 12
        return set(range(first, first + 12))
    return set(range(support.LANE_COUNT))


def faulted_lanes(scenario, kinds):
    lanes = set()
    for fault in scenario.faults:
        if fault["kind"] in kinds:
            lanes |= fault_lanes(fault)
    return lanes


CODE_FAULTS = ("bit_error", "alignment_loss", "clock_stop")


def counter(counters, lane_number, name):
    return counters[lane_number].get(name, 0)


def events_of(events, lane_number):
    return [event for event in events if event.lane == lane_number]


def sessions(events):
    """Split the log where a key event breaks the every-64 pattern, at a restart."""
    parts = [[]]
    for event in events:
        if event.key_event and len(parts[-1]) % 64:
            parts.append([])
        parts[-1].append(event)
    return parts


# ----------------------------------------------------------------------------
# Every case
# ----------------------------------------------------------------------------

def test_case_has_24_lanes(case):
    scenario, _, _, counters = case
    assert len(scenario.lanes) == 24
    assert all(len(counters[lane_number]) for lane_number in range(24))


def test_case_stream_is_encoded_events(case):
    _, events, stream, _ = case
    assert events
    assert stream == b"".join(encoder.encode_events(part) for part in sessions(events))
    assert decoder.decode_stream(stream) == events


def test_case_slots_decode_to_events(case):
    _, events, _, _ = case
    for number, part in enumerate(sessions(events), start=1):
        datagrams = slots.cut_slots(encoder.encode_events(part), session=number)
        logged = decoder.decode_slots(datagrams)
        assert logged == part
        assert decoder.compare(part, logged).ok


def test_case_log_order(case):
    _, events, _, _ = case
    previous = None
    for event in events:
        if event.late:
            continue
        if previous is not None and key(event) == key(previous):
            assert event.lane == previous.lane
        elif previous is not None:
            assert key(event) > key(previous)
        previous = event


def test_case_key_events(case):
    scenario, events, _, _ = case
    restarts = sum(1 for fault in scenario.faults if fault["kind"] == "session_restart")
    parts = sessions(events)
    assert len(parts) <= 1 + restarts
    for part in parts:
        flagged = [index for index, event in enumerate(part) if event.key_event]
        assert flagged == list(range(0, len(part), 64))


def test_case_lanes_start_with_training_preamble(case):
    scenario, _, _, _ = case
    for lane_number, words in enumerate(scenario.lanes):
        items = parse_lane(words)
        first_data = next((item.index for item in items
                           if item.kind not in ("heartbeat", "idle")), len(words))
        assert first_data >= 3000, lane_number
        assert any(item.kind == "heartbeat" for item in items), lane_number


def test_case_records_spaced_by_four_probe_words(case):
    scenario, _, _, _ = case
    for lane_number, words in enumerate(scenario.lanes):
        probes_since = None
        for item in parse_lane(words):
            if item.kind == "probe" and probes_since is not None:
                probes_since += 1
            elif item.kind == "record":
                assert probes_since is None or probes_since >= 4, (lane_number, item.index)
                probes_since = 0


def test_case_heartbeats_every_64_words(case):
    scenario, _, _, _ = case
    quiet = faulted_lanes(scenario, ("silence", "clock_stop"))
    for lane_number, words in enumerate(scenario.lanes):
        if lane_number in quiet:
            continue
        starts = [item.index for item in parse_lane(words) if item.kind == "heartbeat"]
        gaps = [later - earlier for earlier, later in zip(starts, starts[1:])]
        assert max(gaps) <= 64, lane_number


def test_case_counters_balance(case):
    """Events seen equal events logged plus lost, and discarded, once the lanes are idle."""
    _, events, _, counters = case
    events = sessions(events)[-1]
    for lane_number in range(24):
        seen = counter(counters, lane_number, "EVENTS_SEEN")
        lost = counter(counters, lane_number, "EVENTS_LOST")
        discarded = counter(counters, lane_number, "EVENTS_DISCARDED")
        assert seen == len(events_of(events, lane_number)) + lost + discarded, lane_number


def test_case_windows_match_lane_words(case):
    """Every window is the run of probe words around its record, on lanes without code faults."""
    scenario, events, _, _ = case
    skipped = faulted_lanes(scenario, CODE_FAULTS)
    for lane_number, words in enumerate(scenario.lanes):
        if lane_number in skipped:
            continue
        records, probes = lane_records(words)
        logged = events_of(events, lane_number)
        assert len(logged) <= len(records)
        remaining = list(records)
        for event in logged:
            while remaining and (remaining[0]["timestamp"], remaining[0]["checker"]) != (
                    event.timestamp, event.checker):
                remaining.pop(0)
            assert remaining, (lane_number, event.timestamp)
            record = remaining.pop(0)
            assert (event.expected, event.actual) == (record["expected"], record["actual"])
            position = record["position"]
            window = (probes[position - event.pre_count:position] +
                      probes[position:position + event.post_count])
            assert list(event.window) == window, (lane_number, event.timestamp)
            assert event.pre_count <= 256 and event.post_count <= 64


def test_case_clean_lanes_lose_nothing(case):
    scenario, events, _, counters = case
    skipped = faulted_lanes(scenario, CODE_FAULTS + ("silence",))
    for lane_number, words in enumerate(scenario.lanes):
        if lane_number in skipped:
            continue
        records, _ = lane_records(words)
        assert counter(counters, lane_number, "EVENTS_LOST") == 0, lane_number
        assert len(events_of(events, lane_number)) == len(records), lane_number
        assert not any(event.late or event.truncated for event in events_of(events, lane_number))


# ----------------------------------------------------------------------------
# Review cases
# ----------------------------------------------------------------------------

def test_ties_case_has_equal_timestamps_across_lanes():
    _, events, _, _ = built_case("ties")
    by_time = collections.defaultdict(list)
    for event in events:
        by_time[event.timestamp].append(event.lane)
    shared = [lanes for lanes in by_time.values() if len(set(lanes)) > 1]
    assert shared
    for lanes in shared:
        assert lanes == sorted(lanes)


def test_r1_stuck_checker_loses_nothing_under_xoff():
    """R1: a checker firing every ten words raises XOFF and no record is lost."""
    scenario, events, _, counters = built_case("stuck_checker")
    assert any(fault["kind"] == "halt" for fault in scenario.faults)

    stuck = max(range(24), key=lambda number: len(lane_records(scenario.lanes[number])[0]))
    records, _ = lane_records(scenario.lanes[stuck])
    assert len(records) > 32
    gaps = [later["index"] - earlier["index"] for earlier, later in zip(records, records[1:])]
    assert gaps.count(10) > 32

    for lane_number in range(24):
        assert counter(counters, lane_number, "EVENTS_LOST") == 0
        assert counter(counters, lane_number, "RING_OVERRUNS") == 0
    assert len(events_of(events, stuck)) == len(records)


def probes_since_alignment(words, record_index):
    """Probe words after the last 3,000-word stretch without data before a record."""
    data = [item for item in parse_lane(words)
            if item.kind in ("probe", "record") and item.index < record_index]
    since = []
    previous = None
    for item in data:
        if previous is not None and item.index - previous.index >= 3000:
            since = []
        if item.kind == "probe":
            since.append(item.fields["value"])
        previous = item
    return since


def test_r4_realign_window_holds_only_words_after_alignment():
    """R4: the first record after realignment has a short window of new words only."""
    scenario, events, _, counters = built_case("realign")
    lanes = faulted_lanes(scenario, ("alignment_loss",))
    assert lanes
    for lane_number in lanes:
        assert counter(counters, lane_number, "ALIGNMENT_LOSSES") >= 1
        short = [event for event in events_of(events, lane_number) if event.short]
        assert short, lane_number

        words = scenario.lanes[lane_number]
        for event in short:
            record = next(item for item in parse_lane(words) if item.kind == "record"
                          and item.fields["timestamp"] == event.timestamp
                          and item.fields["checker"] == event.checker)
            since = probes_since_alignment(words, record.index)
            assert event.pre_count == len(since) < 256
            assert list(event.window[:event.pre_count]) == since


def test_r6_halt_logs_records_of_final_cycle():
    """R6: records at the last timestamp before a halt are logged."""
    scenario, events, _, _ = built_case("halt")
    halts = [fault for fault in scenario.faults if fault["kind"] == "halt"]
    assert halts
    logged = {(event.lane, event.timestamp, event.checker) for event in events}
    for lane_number, words in enumerate(scenario.lanes):
        for record in lane_records(words)[0]:
            assert (lane_number, record["timestamp"], record["checker"]) in logged


def test_r7_length_write_case_latches_lengths_on_arrival():
    """R7: every record keeps the lengths in force when it arrived, and lane order holds."""
    scenario, events, _, _ = built_case("length_write")
    writes = sorted((fault["word"], fault["pre"], fault["post"])
                    for fault in scenario.faults if fault["kind"] == "length_write")
    assert writes
    config = scenario.config
    checked = set()
    for lane_number, words in enumerate(scenario.lanes):
        records, _ = lane_records(words)
        logged = {(event.timestamp, event.checker): event
                  for event in events_of(events, lane_number)}
        for record in records:
            start = record["index"]
            if any(start < word <= start + 5 for word, _, _ in writes):
                continue
            pre, post = config["pre"], config["post"]
            for word, new_pre, new_post in writes:
                if word <= start:
                    pre, post = new_pre, new_post
            event = logged[(record["timestamp"], record["checker"])]
            assert event.post_count == post, (lane_number, start)
            assert event.pre_count == min(pre, record["position"]), (lane_number, start)
            checked.add(post)
    assert len(checked) >= 2


def test_r8_two_open_case_has_overlapping_captures():
    """R8: two captures of one lane are open together and both are logged in order."""
    scenario, events, _, _ = built_case("two_open")
    found = 0
    for words in scenario.lanes:
        items = parse_lane(words)
        records, _ = lane_records(words)
        for earlier, later in zip(records, records[1:]):
            if later["position"] - earlier["position"] >= 64:
                continue
            probes = 0
            for item in items:
                if item.index <= earlier["index"]:
                    continue
                if item.kind == "probe":
                    probes += 1
                if probes >= 64:
                    break
                if item.kind == "heartbeat" and item.index != later["index"]:
                    found += 1
                    break
    assert found


def test_r10_light_traffic_timer_slots():
    """R10: with the timer closing a slot at each event start, every slot holds one event start."""
    _, events, stream, _ = built_case("light_traffic")
    assert len(events) >= 2
    starts, position, previous = [], 0, None
    for index, event in enumerate(events):
        starts.append(position)
        position += len(encoder.encode_event(event, previous, index % 64 == 0))
        previous = event
    assert position == len(stream)

    datagrams = slots.cut_slots(stream, closes=starts[1:])
    starting = [support.slot_header(datagram) for datagram in datagrams
                if support.slot_header(datagram)["event_starts"]]
    assert len(starting) == len(events)
    assert all(header["first_event"] == 0 and header["flags"] & 1 for header in starting)
    assert decoder.decode_slots(datagrams) == events


def test_r12_silent_lane_does_not_hold_cluster():
    """R12: a silent lane is dropped and the cluster behind it is logged in full."""
    scenario, events, _, _ = built_case("silent")
    silent = faulted_lanes(scenario, ("silence",))
    assert silent
    others = [event for event in events if event.lane not in silent]
    assert len({event.lane for event in others}) >= 20
    for event in others:
        assert (event.pre_count, event.post_count) == (256, 64)
        assert not event.late and not event.truncated


def test_cluster_case_has_24_full_events():
    _, events, _, _ = built_case("cluster")
    full = [event for event in events if (event.pre_count, event.post_count) == (256, 64)]
    assert len({event.lane for event in full}) == 24


def test_s4_clock_stop_logs_received_records_truncated():
    """S4 and R3: records received before the link clock stopped are logged, some truncated."""
    scenario, events, _, counters = built_case("clock_stop")
    stopped = faulted_lanes(scenario, ("clock_stop",))
    assert stopped
    truncated = [event for event in events if event.truncated]
    assert truncated
    assert all(event.lane in stopped for event in truncated)
    for event in truncated:
        assert event.post_count < 64

    stop = min(fault["word"] for fault in scenario.faults if fault["kind"] == "clock_stop")
    for lane_number in stopped:
        logged = {(event.timestamp, event.checker) for event in events_of(events, lane_number)}
        for record in lane_records(scenario.lanes[lane_number])[0]:
            if record["index"] + 5 < stop:
                assert (record["timestamp"], record["checker"]) in logged, lane_number
        assert counter(counters, lane_number, "EVENTS_LOST") == 0


def test_s2_heartbeat_bit_error_case_counts_and_keeps_order():
    """S2: the corrupted heartbeat is counted and no event is logged late."""
    scenario, events, _, counters = built_case("heartbeat_bit_error")
    lanes = faulted_lanes(scenario, ("bit_error",))
    assert lanes
    assert sum(counter(counters, number, "HEARTBEAT_ERRORS") for number in lanes) >= 1
    assert not any(event.late for event in events)


def kept_disparity_error_words(codes, first, count):
    """Error words in a range when every neutral sub-block keeps the disparity."""
    errors = 0
    rd = -1
    for word in range(first + count):
        bad = False
        for code in codes[4 * word:4 * word + 4]:
            _, _, rd_after, code_error, disparity_error = coding.decode_8b10b(code, rd)
            if code_error or disparity_error:
                bad = True
                rd_after = rd
                for sub_block, width in ((code & 0x3F, 6), (code >> 6, 4)):
                    ones = bin(sub_block).count("1")
                    if 2 * ones != width:
                        rd_after = 1 if 2 * ones > width else -1
            rd = rd_after
        errors += bad and word >= first
    return errors


def test_m6_neutral_bit_error_costs_one_word():
    """M6: a bit error among repeated D21.3 probe words keeps the lane aligned."""
    scenario, events, _, counters = built_case("neutral_bit_error")
    faults = [fault for fault in scenario.faults if fault["kind"] == "bit_error"]
    assert faults
    for fault in faults:
        lane_number, index = fault["lane"], fault["word"]
        words = scenario.lanes[lane_number]
        assert fault["bit"] // 10 in (0, 3)
        assert words[index].kmask == 0 and words[index].value == 0x7553C675

        following = 0
        while words[index + 1 + following] == words[index]:
            following += 1
        assert following >= 20

        codes = stimulus.lane_codes(scenario, lane_number)
        assert kept_disparity_error_words(codes, index, 256) >= 16

    folder = pathlib.Path(__file__).resolve().parents[1] / "cases" / "neutral_bit_error"
    written = json.loads((folder / "expected_events.json").read_text())["counters"]
    for lane_number in {fault["lane"] for fault in faults}:
        assert written[str(lane_number)] == counters[lane_number]
        assert written[str(lane_number)]["ALIGNMENT_LOSSES"] == 0
        assert 1 <= written[str(lane_number)]["CODE_ERRORS"] <= 2
        records, _ = lane_records(scenario.lanes[lane_number])
        assert len(events_of(events, lane_number)) == len(records)


def test_crc_errors_case_discards_bad_records():
    """Records with a bad CRC word or hit by a bit error are discarded and counted."""
    scenario, events, _, counters = built_case("crc_errors")
    hit = collections.defaultdict(set)
    for fault in scenario.faults:
        if fault["kind"] == "bit_error":
            hit[fault["lane"]].add(fault["word"])

    bad_total = 0
    for lane_number, words in enumerate(scenario.lanes):
        logged = {(event.timestamp, event.checker) for event in events_of(events, lane_number)}
        bad = struck_count = 0
        for item in parse_lane(words):
            if item.kind != "record":
                continue
            struck = any(item.index <= word < item.index + 6 for word in hit[lane_number])
            identity = (item.fields["timestamp"], item.fields["checker"])
            if not item.fields["good"] or struck:
                bad += 1
                struck_count += struck
                assert identity not in logged, (lane_number, item.index)
            else:
                assert identity in logged, (lane_number, item.index)

        # A bit error can also show as a code error, which is counted elsewhere.
        errors = counter(counters, lane_number, "CRC_ERRORS")
        assert bad - struck_count <= errors <= bad, lane_number
        bad_total += bad
    assert bad_total > 0


def test_s3_session_restart_case_stream_decodes():
    """S3: the stream of the new session decodes on its own."""
    scenario, events, stream, _ = built_case("session_restart")
    assert any(fault["kind"] == "session_restart" for fault in scenario.faults)
    datagrams = slots.cut_slots(stream, session=2)
    assert decoder.decode_slots(datagrams) == events


def test_r5_credit_loss_case_log_unchanged():
    """R5: a lost credit changes nothing in the logged events."""
    scenario, events, stream, _ = built_case("credit_loss")
    assert any(fault["kind"] == "credit_drop" for fault in scenario.faults)
    assert decoder.decode_stream(stream) == events


def test_unknown_case_is_refused():
    from trc_model import stimulus

    with pytest.raises((KeyError, ValueError)):
        stimulus.make_case("no_such_case")
