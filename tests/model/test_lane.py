# ============================================================================
# test_lane.py
# Lane word layout and serializer tests
# ============================================================================

import pytest

from trc_model import coding, lane
from trc_model.lane import Word

import support

# ----------------------------------------------------------------------------
# Word layouts
# ----------------------------------------------------------------------------

def test_probe_word_is_all_data():
    assert lane.probe(0xBC000000) == Word(0x0, 0xBC000000)


def test_idle_word():
    assert lane.idle() == Word(0x8, 0x1C000000)


def test_heartbeat_layout():
    # CRC-8 of 00 00 12 34 56 78 is 0x1C
    assert lane.heartbeat(0x000012345678) == [
        Word(0x8, 0xBC000012),
        Word(0x0, 0x3456781C),
    ]


def test_heartbeat_crc8_over_six_timestamp_bytes():
    timestamp = 0x8000_0000_0001
    words = lane.heartbeat(timestamp)
    assert words[0] == Word(0x8, 0xBC800000)
    assert words[1].value >> 8 == 0x000001
    assert words[1].value & 0xFF == coding.crc8(timestamp.to_bytes(6, "big")) == 0xEB


def test_record_layout():
    # CRC-16 of 00 00 12 34 56 78 00 42 DE AD BE EF CA FE F0 0D is 0x46F9
    assert lane.record(0x000012345678, 0x0042, 0xDEADBEEF, 0xCAFEF00D) == [
        Word(0x8, 0xFB000000),
        Word(0x0, 0x00001234),
        Word(0x0, 0x56780042),
        Word(0x0, 0xDEADBEEF),
        Word(0x0, 0xCAFEF00D),
        Word(0x0, 0x46F90000),
    ]


def test_record_crc16_over_words_1_to_4():
    words = lane.record(0xFFFF_FFFF_FFFF, 0xFFFF, 0, 0xFFFFFFFF)
    data = b"".join(word.value.to_bytes(4, "big") for word in words[1:5])
    assert data == bytes.fromhex("ffffffff" "ffffffff" "00000000" "ffffffff")
    assert words[5].value == coding.crc16(data) << 16


# ----------------------------------------------------------------------------
# Hex lines
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("word, text", [
    (Word(0x8, 0xBC000012), "8bc000012"),
    (Word(0x0, 0x0000000A), "00000000a"),
    (Word(0xF, 0xFFFFFFFF), "fffffffff"),
])
def test_word_hex_round_trip(word, text):
    assert lane.word_to_hex(word) == text
    assert lane.hex_to_word(text) == word


# ----------------------------------------------------------------------------
# Serializer
# ----------------------------------------------------------------------------

def _sample_words():
    words = lane.heartbeat(0x0000_0102_0304)
    words += [lane.idle(), lane.probe(0x00FF7F80)]
    words += lane.record(0x0000_0102_0305, 7, 0x12345678, 0x87654321)
    words += [lane.probe(0xF1EB0723)]
    return words


def test_serialize_four_codes_per_word_symbol_0_first():
    words = _sample_words()
    codes = lane.serialize(words)
    expected, _ = support.reference_serialize(words, -1)
    assert len(codes) == 4 * len(words)
    assert codes == expected


def test_serialize_starts_from_given_disparity():
    words = _sample_words()
    expected, _ = support.reference_serialize(words, 1)
    assert lane.serialize(words, rd=1) == expected


def test_serialize_first_code_is_k28_5_of_heartbeat():
    codes = lane.serialize(lane.heartbeat(5))
    assert codes[0] == 0x17C
