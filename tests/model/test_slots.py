# ============================================================================
# test_slots.py
# Slot cutting and header tests
# ============================================================================

import pytest

from trc_model import encoder, slots

from support import (HEADER_BYTES, PAYLOAD_BYTES, SLOT_BYTES, alternating_window,
                     incompressible_event, make_event, slot_header)

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def encode_with_starts(events):
    stream = b""
    starts = []
    previous = None
    for index, event in enumerate(events):
        starts.append(len(stream))
        stream += encoder.encode_event(event, previous, index % 64 == 0)
        previous = event
    assert stream == encoder.encode_events(events)
    return stream, starts


def expected_headers(stream, starts, boundaries, session, first_sequence, timer):
    headers = []
    for index, (begin, end) in enumerate(zip(boundaries, boundaries[1:])):
        inside = [start - begin for start in starts if begin <= start < end]
        headers.append(dict(type=0x01, version=0x01, session=session,
                            sequence=first_sequence + index, length=end - begin,
                            first_event=inside[0] if inside else 0xFFFF,
                            event_starts=len(inside),
                            flags=1 if timer[index] else 0))
    return headers


def check_slots(datagrams, stream, starts, boundaries, session, first_sequence, timer):
    assert all(len(datagram) == SLOT_BYTES for datagram in datagrams)
    headers = [slot_header(datagram) for datagram in datagrams]
    assert headers == expected_headers(stream, starts, boundaries, session,
                                       first_sequence, timer)
    for datagram, begin, end in zip(datagrams, boundaries, boundaries[1:]):
        payload = datagram[HEADER_BYTES:]
        assert payload[:end - begin] == stream[begin:end]
        assert payload[end - begin:] == bytes(PAYLOAD_BYTES - (end - begin))


@pytest.fixture(scope="module")
def three_large():
    events = [incompressible_event(index, pre=256, post=128) for index in range(3)]
    return encode_with_starts(events)


# ----------------------------------------------------------------------------
# Full slots
# ----------------------------------------------------------------------------

def test_three_large_events_give_hand_computed_headers(three_large):
    stream, _ = three_large
    assert len(stream) == 3 * 1564
    datagrams = slots.cut_slots(stream, session=0x0102, first_sequence=7)
    assert len(datagrams) == 5

    headers = [slot_header(datagram) for datagram in datagrams]
    assert [header["first_event"] for header in headers] == [0, 556, 0xFFFF, 104, 0xFFFF]
    assert [header["event_starts"] for header in headers] == [1, 1, 0, 1, 0]
    assert [header["length"] for header in headers] == [1008, 1008, 1008, 1008, 660]
    assert [header["sequence"] for header in headers] == [7, 8, 9, 10, 11]
    assert datagrams[0][:4] == bytes.fromhex("0101 0102")


def test_three_large_events_slot_contents(three_large):
    stream, starts = three_large
    datagrams = slots.cut_slots(stream, session=1)
    boundaries = [0, 1008, 2016, 3024, 4032, 4692]
    check_slots(datagrams, stream, starts, boundaries, 1, 0,
                [False, False, False, False, True])


def test_many_small_events_count_starts():
    events = [make_event(lane=index % 24, timestamp=1000 + index, checker=index,
                         window=[index, index + 1], post_count=1,
                         key_event=index % 64 == 0)
              for index in range(400)]
    stream, starts = encode_with_starts(events)
    datagrams = slots.cut_slots(stream)
    total = len(stream)
    boundaries = list(range(0, total, PAYLOAD_BYTES)) + [total]
    timer = [False] * (len(boundaries) - 2) + [total % PAYLOAD_BYTES != 0]
    check_slots(datagrams, stream, starts, boundaries, 1, 0, timer)
    assert sum(slot_header(datagram)["event_starts"] for datagram in datagrams) == 400


def test_exact_multiple_of_payload_has_no_partial_slot():
    # Raw events of 64 words take 263 bytes and one of 42 words 175, so eight
    # of them fill two payloads exactly.
    windows = [alternating_window(64)] * 7 + [alternating_window(42)]
    events = [make_event(window=window, key_event=index == 0)
              for index, window in enumerate(windows)]
    stream, starts = encode_with_starts(events)
    assert len(stream) == 2 * PAYLOAD_BYTES

    datagrams = slots.cut_slots(stream)
    check_slots(datagrams, stream, starts, [0, 1008, 2016], 1, 0, [False, False])


# ----------------------------------------------------------------------------
# Timer closes
# ----------------------------------------------------------------------------

def test_r10_timer_closed_partial_slots(three_large):
    """R10: slots closed by the timer carry their partial payload and flag bit 0."""
    stream, starts = three_large
    datagrams = slots.cut_slots(stream, session=3, first_sequence=40, closes=[100, 600])
    boundaries = [0, 100, 600, 1608, 2616, 3624, 4632, 4692]
    check_slots(datagrams, stream, starts, boundaries, 3, 40,
                [True, True, False, False, False, False, True])


def test_timer_close_at_event_start(three_large):
    stream, starts = three_large
    datagrams = slots.cut_slots(stream, closes=[starts[1]])
    headers = [slot_header(datagram) for datagram in datagrams]
    assert headers[0]["length"] == 1008
    assert headers[1] == dict(type=1, version=1, session=1, sequence=1,
                              length=556, first_event=0xFFFF, event_starts=0, flags=1)
    assert headers[2]["first_event"] == 0
    assert headers[2]["event_starts"] == 1


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------

def test_parse_slot_returns_payload(three_large):
    stream, _ = three_large
    datagrams = slots.cut_slots(stream, closes=[100])
    joined = b""
    for datagram in datagrams:
        _, payload = slots.parse_slot(datagram)
        length = slot_header(datagram)["length"]
        assert payload[length:] == bytes(len(payload) - length)
        joined += payload[:length]
    assert joined == stream
