# ============================================================================
# test_encoder.py
# Log byte format tests with hand-coded events
# ============================================================================

import pytest

from trc_model import encoder

from support import alternating_window, incompressible_event, make_event

# ----------------------------------------------------------------------------
# Hand-coded events
# ----------------------------------------------------------------------------

FIRST = make_event(lane=3, timestamp=0x1234, checker=0x0005, expected=0x000000FF,
                   actual=0x00000100, key_event=True)

FIRST_BYTES = bytes.fromhex(
    "10 03 0000 00"         # key event, lane 3, no window
    "96"                    # classes: actual 2, expected 1, checker 1, time 2
    "1234 05 ff 0100")

SECOND = make_event(lane=4, timestamp=0x1237, checker=0x0005, expected=0x000000FF,
                    actual=0x00008100, window=[0x100, 0x101, 0x101, 0x0FF],
                    pre_count=2, post_count=2, truncated=True, short=True)

SECOND_BYTES = bytes.fromhex(
    "06 04 0002 02"         # truncated and short
    "81 03 8000"            # time +3, actual XOR 0x8000
    "03 46 0100 01 fe")     # delta block of four: +0x100, +1, 0, -2

THIRD = make_event(lane=9, timestamp=0x1237 - 200, checker=0x0105, expected=0x000000FF,
                   actual=0x00008100, window=[0xFFFFFFFF], pre_count=0, post_count=1,
                   late=True)

THIRD_BYTES = bytes.fromhex(
    "01 09 0000 01"         # late
    "0a ff38 0100"          # time -200, checker XOR 0x0100 takes class 2
    "00 01 ff")             # one word, -1 from zero


def test_key_event_against_zero_record():
    assert encoder.encode_event(FIRST, None, True) == FIRST_BYTES


def test_delta_record_and_delta_block():
    assert encoder.encode_event(SECOND, FIRST, False) == SECOND_BYTES


def test_negative_time_step_and_checker_class_2():
    assert encoder.encode_event(THIRD, SECOND, False) == THIRD_BYTES


def test_stream_of_hand_coded_events():
    assert encoder.encode_events([FIRST, SECOND, THIRD]) == (
        FIRST_BYTES + SECOND_BYTES + THIRD_BYTES)


def test_parity_flag_and_all_flags():
    event = make_event(lane=23, timestamp=1, late=True, truncated=True, short=True,
                       parity=True, key_event=True)
    assert encoder.encode_event(event, None, True) == bytes.fromhex("1f 17 0000 00 01 01")


def test_pre_count_256_is_two_bytes():
    event = make_event(window=[0] * 320, pre_count=256, post_count=64)
    data = encoder.encode_event(event, event, False)
    assert data[2:5] == bytes.fromhex("0100 40")


# ----------------------------------------------------------------------------
# Record field classes
# ----------------------------------------------------------------------------

# Class 3 sends the field itself rather than the difference.
@pytest.mark.parametrize("step, control, field", [
    (0, 0x00, ""),
    (127, 0x01, "7f"),
    (-128, 0x01, "80"),
    (128, 0x02, "0080"),
    (-129, 0x02, "ff7f"),
    (32767, 0x02, "7fff"),
    (32768, 0x03, "000010008000"),
    (-32769, 0x03, "00000fff7fff"),
])
def test_timestamp_classes(step, control, field):
    previous = make_event(timestamp=0x0000_1000_0000)
    current = make_event(timestamp=0x0000_1000_0000 + step)
    data = encoder.encode_event(current, previous, False)
    assert data[5:] == bytes([control]) + bytes.fromhex(field)


def test_timestamp_step_wraps_in_48_bits():
    previous = make_event(timestamp=0xFFFF_FFFF_FFFF)
    current = make_event(timestamp=0x0000_0000_0001)
    assert encoder.encode_event(current, previous, False)[5:] == bytes.fromhex("01 02")


@pytest.mark.parametrize("difference, control, field", [
    (0x00000080, 0x10, "80"),
    (0x00000100, 0x20, "0100"),
    (0x0000FFFF, 0x20, "ffff"),
    (0x00010000, 0x30, "5a5b5a5a"),
    (0x80000000, 0x30, "da5a5a5a"),
])
def test_expected_xor_classes(difference, control, field):
    previous = make_event(expected=0x5A5A5A5A)
    current = make_event(expected=0x5A5A5A5A ^ difference)
    assert encoder.encode_event(current, previous, False)[5:] == (
        bytes([control]) + bytes.fromhex(field))


def test_actual_class_in_top_bits():
    previous = make_event(actual=1)
    current = make_event(actual=0x01000001)
    assert encoder.encode_event(current, previous, False)[5:] == bytes.fromhex("c0 01000001")


@pytest.mark.parametrize("difference, control, field", [
    (0x0001, 0x04, "01"),
    (0x00FF, 0x04, "ff"),
    (0x0100, 0x08, "0100"),
    (0xFFFF, 0x08, "ffff"),
])
def test_checker_classes_never_3(difference, control, field):
    previous = make_event(checker=0x1234)
    current = make_event(checker=0x1234 ^ difference)
    assert encoder.encode_event(current, previous, False)[5:] == (
        bytes([control]) + bytes.fromhex(field))


def test_key_event_ignores_previous_record():
    previous = make_event(lane=1, timestamp=0x1234, checker=5, expected=0xFF, actual=0x100)
    current = make_event(lane=3, timestamp=0x1234, checker=5, expected=0xFF, actual=0x100,
                         key_event=True)
    assert encoder.encode_event(current, previous, True) == FIRST_BYTES


# ----------------------------------------------------------------------------
# Window blocks
# ----------------------------------------------------------------------------

def window_bytes(window, post_count=0):
    event = make_event(window=window, post_count=post_count)
    return encoder.encode_event(event, event, False)[6:]


def test_raw_block_when_delta_is_larger():
    assert window_bytes([0x12345678]) == bytes.fromhex("80 12345678")


def test_raw_block_chosen_on_tie():
    # Delta coding takes 2 control bytes and 4+4+4+4+2 bytes, as many as raw.
    window = [0x40000000, 0x80000000, 0xC0000000, 0x00000000, 0x00001000]
    assert window_bytes(window) == bytes.fromhex(
        "84 40000000 80000000 c0000000 00000000 00001000")


def test_delta_block_one_byte_under_raw():
    window = [0x40000000, 0x80000000, 0xC0000000, 0x00000000, 0x00000010]
    assert window_bytes(window) == bytes.fromhex(
        "04 ff 40000000 40000000 40000000 40000000 01 10")


def test_delta_group_classes_and_padding():
    window = [7, 7, 0x8006, 5, 7]
    assert window_bytes(window) == bytes.fromhex(
        "04"
        "e1 07 7fff ffff7fff"
        "01 02")


def test_block_cut_at_64_words():
    window = [0x55555555] * 100
    assert window_bytes(window, post_count=36) == (
        bytes.fromhex("3f 03 55555555") + bytes(15) +
        bytes.fromhex("23") + bytes(9))


def test_second_block_codes_against_last_word_of_first():
    window = alternating_window(64) + [0x80000001]
    assert window_bytes(window) == (
        bytes([0xBF]) + b"".join(word.to_bytes(4, "big") for word in window[:64]) +
        bytes.fromhex("00 01 01"))


# ----------------------------------------------------------------------------
# Key events and size
# ----------------------------------------------------------------------------

def test_key_events_every_64_in_stream():
    events = [incompressible_event(index, pre=1, post=0) for index in range(130)]
    stream = encoder.encode_events(events)

    expected = b""
    starts = []
    previous = None
    for index, event in enumerate(events):
        starts.append(len(expected))
        expected += encoder.encode_event(event, previous, index % 64 == 0)
        previous = event
    assert stream == expected

    flagged = [index for index, start in enumerate(starts) if stream[start] & 0x10]
    assert flagged == [0, 64, 128]


def test_worst_case_320_words_is_1307_bytes():
    event = incompressible_event(0)
    assert len(encoder.encode_event(event, None, True)) == 1307

    following = incompressible_event(1)
    assert len(encoder.encode_event(following, event, False)) == 1307


def test_worst_case_384_words_is_1564_bytes():
    event = incompressible_event(0, pre=256, post=128)
    assert len(encoder.encode_event(event, None, True)) == 1564
