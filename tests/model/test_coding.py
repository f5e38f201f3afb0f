# ============================================================================
# test_coding.py
# CRC and 8b/10b coding tests
# ============================================================================

import pytest

from trc_model import coding

import support
from support import bits_to_code

# ----------------------------------------------------------------------------
# CRC
# ----------------------------------------------------------------------------

def test_crc16_check_value():
    assert coding.crc16(b"123456789") == 0x29B1


def test_crc8_check_value():
    assert coding.crc8(b"123456789") == 0xF4


def test_crc_initial_values_on_empty_input():
    assert coding.crc16(b"") == 0xFFFF
    assert coding.crc8(b"") == 0x00


def test_reference_crcs_agree_with_check_values():
    assert support.reference_crc16(b"123456789") == 0x29B1
    assert support.reference_crc8(b"123456789") == 0xF4


@pytest.mark.parametrize("data", [
    b"\x00", b"\xff", b"\x00\x00\x12\x34\x56\x78",
    bytes(range(16)), bytes(255 - n for n in range(16)),
])
def test_crcs_match_bitwise_reference(data):
    assert coding.crc16(data) == support.reference_crc16(data)
    assert coding.crc8(data) == support.reference_crc8(data)


# ----------------------------------------------------------------------------
# 8b/10b hand table
# ----------------------------------------------------------------------------

# Codes as abcdei fghj with the running disparity before and after.
HAND_TABLE = [
    (0xBC, True,  -1, "001111 1010", +1),   # K28.5
    (0xBC, True,  +1, "110000 0101", -1),
    (0xFB, True,  -1, "110110 1000", -1),   # K27.7
    (0xFB, True,  +1, "001001 0111", +1),
    (0x1C, True,  -1, "001111 0100", -1),   # K28.0
    (0x1C, True,  +1, "110000 1011", +1),
    (0x00, False, -1, "100111 0100", -1),   # D0.0
    (0x00, False, +1, "011000 1011", +1),
    (0x23, False, -1, "110001 1001", -1),   # D3.1
    (0x24, False, -1, "110101 1001", +1),   # D4.1
    (0x07, False, -1, "111000 1011", +1),   # D7.0
    (0xF1, False, -1, "100011 0111", +1),   # D17.7, alternate
    (0xEB, False, +1, "110100 1000", -1),   # D11.7, alternate
    (0xFF, False, -1, "101011 0001", -1),   # D31.7
]


def test_k28_5_negative_is_0x17c():
    code, rd = coding.encode_8b10b(0xBC, True, -1)
    assert code == 0x17C
    assert rd == 1


@pytest.mark.parametrize("byte, k, rd_in, text, rd_out", HAND_TABLE)
def test_hand_table_encode(byte, k, rd_in, text, rd_out):
    assert coding.encode_8b10b(byte, k, rd_in) == (bits_to_code(text), rd_out)


@pytest.mark.parametrize("byte, k, rd_in, text, rd_out", HAND_TABLE)
def test_hand_table_decode(byte, k, rd_in, text, rd_out):
    assert coding.decode_8b10b(bits_to_code(text), rd_in) == (
        byte, k, rd_out, False, False)


def test_hand_table_agrees_with_reference_tables():
    for byte, k, rd_in, text, rd_out in HAND_TABLE:
        assert support.reference_encode(byte, k, rd_in) == (bits_to_code(text), rd_out)


def test_constants():
    assert coding.K28_5 == 0xBC
    assert coding.K27_7 == 0xFB
    assert coding.K28_0 == 0x1C


# ----------------------------------------------------------------------------
# 8b/10b full tables
# ----------------------------------------------------------------------------

def test_every_symbol_matches_reference_in_both_disparities():
    for (code, rd), (byte, k, rd_out) in support.reference_table().items():
        assert coding.encode_8b10b(byte, k, rd) == (code, rd_out), (hex(byte), k, rd)


def test_every_symbol_round_trips_in_both_disparities():
    for k, values in ((False, range(256)), (True, support.VALID_K)):
        for byte in values:
            for rd in (-1, 1):
                code, rd_out = coding.encode_8b10b(byte, k, rd)
                assert coding.decode_8b10b(code, rd) == (byte, k, rd_out, False, False)


def test_codes_are_balanced_and_run_limited():
    for byte in range(256):
        for rd in (-1, 1):
            code, rd_out = coding.encode_8b10b(byte, False, rd)
            ones = bin(code).count("1")
            assert ones in (4, 5, 6)
            if ones == 5:
                assert rd_out == rd
            else:
                assert rd_out == -rd and (ones == 6) == (rd < 0)
            text = "".join(str((code >> index) & 1) for index in range(10))
            assert "000000" not in text and "111111" not in text


def test_comma_only_in_k28_1_5_7():
    for k, values in ((False, range(256)), (True, support.VALID_K)):
        for byte in values:
            for rd in (-1, 1):
                code, _ = coding.encode_8b10b(byte, k, rd)
                text = "".join(str((code >> index) & 1) for index in range(10))
                if "0011111" in text or "1100000" in text:
                    assert k and byte in (0x3C, 0xBC, 0xFC), hex(byte)


def test_code_valid_only_at_other_disparity_is_flagged():
    table = support.reference_table()
    for (code, rd), (byte, k, _) in table.items():
        if (code, -rd) in table:
            continue
        result = coding.decode_8b10b(code, -rd)
        assert result[3] or result[4], (hex(code), -rd)


@pytest.mark.parametrize("code", [0x000, 0x3FF, bits_to_code("111110 0000"),
                                  bits_to_code("000001 1111")])
def test_illegal_codes_are_code_errors(code):
    for rd in (-1, 1):
        assert coding.decode_8b10b(code, rd)[3]


def test_disparity_after_error_recovers_per_sub_block():
    assert coding.decode_8b10b(0x3FF, -1)[2] == 1
    assert coding.decode_8b10b(0x000, 1)[2] == -1

    # 6-bit block positive, 4-bit block negative: the 4-bit block decides.
    mixed = bits_to_code("111110 0000")
    assert coding.decode_8b10b(mixed, -1)[2] == -1
    assert coding.decode_8b10b(mixed, 1)[2] == -1

    # Neutral 4-bit block: the 6-bit block decides.
    six_only = bits_to_code("111111 0101")
    assert coding.decode_8b10b(six_only, -1)[2] == 1


# ----------------------------------------------------------------------------
# Neutral sub-blocks with two forms
# ----------------------------------------------------------------------------

TWO_FORM_CODES = [
    (0x75, False, "101010 1100", "101010 0011"),   # D21.3, fghj only
    (0x27, False, "111000 1001", "000111 1001"),   # D7.1, abcdei only
    (0x67, False, "111000 1100", "000111 0011"),   # D7.3, both
    (0x7C, True,  "001111 0011", "110000 1100"),   # K28.3
]


@pytest.mark.parametrize("byte, k, negative, positive", TWO_FORM_CODES)
def test_two_form_code_read_at_other_disparity_takes_sender_disparity(byte, k, negative, positive):
    assert not k or byte in coding.CONTROL_CODES
    for rd, text in ((-1, negative), (1, positive)):
        code, sent = coding.encode_8b10b(byte, k, rd)
        assert code == bits_to_code(text)
        assert coding.decode_8b10b(code, -rd) == (byte, k, sent, False, True)


def test_every_code_read_at_other_disparity_takes_sender_disparity():
    table = support.reference_table()
    checked = 0
    for (code, rd), (byte, k, rd_out) in table.items():
        if (code, -rd) in table:
            continue
        assert coding.decode_8b10b(code, -rd) == (byte, k, rd_out, False, True), (hex(code), rd)
        checked += 1
    assert checked


def test_bit_b_of_d21_3_at_negative_disparity_recovers_at_once():
    """A flipped bit b gives abcdei 111010 ahead of fghj 1100, a code error."""
    code, rd = coding.encode_8b10b(0x75, False, -1)
    assert rd == -1
    corrupted = code ^ (1 << 1)
    assert corrupted == bits_to_code("111010 1100")
    _, _, rd_out, code_error, _ = coding.decode_8b10b(corrupted, -1)
    assert code_error
    assert rd_out == -1
    assert coding.decode_8b10b(code, rd_out) == (0x75, False, -1, False, False)


# ----------------------------------------------------------------------------
# Single bit error in a heartbeat
# ----------------------------------------------------------------------------

def test_s2_single_bit_error_turns_d3_1_into_valid_d4_1():
    """S2: one flipped bit of D3.1 at negative disparity decodes as D4.1."""
    code, rd = coding.encode_8b10b(0x23, False, -1)
    assert rd == -1

    corrupted = code ^ (1 << 3)
    byte, k, rd_out, code_error, disparity_error = coding.decode_8b10b(corrupted, -1)
    assert (byte, k, code_error, disparity_error) == (0x24, False, False, False)
    assert rd_out == 1


def test_s2_heartbeat_crc8_rejects_d4_1_for_d3_1():
    """S2: the heartbeat CRC-8 catches the D3.1 to D4.1 substitution."""
    timestamp = bytes([0x00, 0x12, 0x34, 0x23, 0x23, 0x23])
    received = bytes([0x00, 0x12, 0x34, 0x24, 0x23, 0x23])
    assert coding.crc8(received) != coding.crc8(timestamp)
