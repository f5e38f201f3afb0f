# ============================================================================
# coding.py
# CRC-16, CRC-8 and 8b/10b line coding
# ============================================================================

K28_0 = 0x1C
K28_5 = 0xBC
K27_7 = 0xFB

# ----------------------------------------------------------------------------
# CRCs
# ----------------------------------------------------------------------------


def crc16(data: bytes) -> int:
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def crc8(data: bytes) -> int:
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) if crc & 0x80 else (crc << 1)
            crc &= 0xFF
    return crc


# ----------------------------------------------------------------------------
# 8b/10b tables
# ----------------------------------------------------------------------------

# Sub-blocks are written first bit first (abcdei, fghj), as in the published
# tables, and reversed into code bit order by _bits().

# 5b/6b, running disparity negative then positive
_SIX = [
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
]
_SIX_K28 = ("001111", "110000")

# 3b/4b data, running disparity after the 6b sub-block
_FOUR = [
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
]
_FOUR_A7 = ("0111", "1000")

# 3b/4b control
_FOUR_K = [
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
]

CONTROL_CODES = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE)


def _bits(pattern: str) -> int:
    value = 0
    for position, char in enumerate(pattern):
        if char == "1":
            value |= 1 << position
    return value


def _disparity(pattern: str) -> int:
    return 2 * pattern.count("1") - len(pattern)


def _encode_reference(byte: int, k: bool, rd: int):
    low = byte & 0x1F
    high = byte >> 5
    column = 0 if rd < 0 else 1

    if k and low == 28:
        six = _SIX_K28[column]
    else:
        six = _SIX[low][column]
    if _disparity(six) != 0:
        rd = -rd
    column = 0 if rd < 0 else 1

    if k:
        four = _FOUR_K[high][column]
    elif high == 7 and ((rd < 0 and low in (17, 18, 20)) or (rd > 0 and low in (11, 13, 14))):
        four = _FOUR_A7[column]
    else:
        four = _FOUR[high][column]
    if _disparity(four) != 0:
        rd = -rd

    return _bits(six) | (_bits(four) << 6), rd


# (rd, byte, k) -> (code, rd) and (rd, code) -> (byte, k, rd)
_ENCODE = {}
_DECODE = {}
for _rd in (-1, 1):
    for _byte in range(256):
        for _k in (False, True):
            if _k and _byte not in CONTROL_CODES:
                continue
            _code, _next = _encode_reference(_byte, _k, _rd)
            _ENCODE[(_rd, _byte, _k)] = (_code, _next)
            if (_rd, _code) in _DECODE:
                raise AssertionError("8b/10b table conflict")
            _DECODE[(_rd, _code)] = (_byte, _k, _next)


def encode_8b10b(byte: int, k: bool, rd: int):
    if rd not in (-1, 1):
        raise ValueError("running disparity must be -1 or +1")
    try:
        return _ENCODE[(rd, byte & 0xFF, bool(k))]
    except KeyError:
        raise ValueError(f"K.{byte & 0x1F}.{byte >> 5} is not a control character") from None


def decode_8b10b(code: int, rd: int):
    """Return (byte, k, rd, code_error, disparity_error)."""
    if rd not in (-1, 1):
        raise ValueError("running disparity must be -1 or +1")
    entry = _DECODE.get((rd, code))
    if entry is not None:
        return entry[0], entry[1], entry[2], False, False

    # After an error the running disparity is recovered per sub-block, so a
    # neutral but disparity-dependent symbol such as D0.0 resynchronizes it.
    # A neutral sub-block with a form for each disparity sets it too:
    # abcdei 111000 (D.7) and fghj 1100 (x.3) are sent only at negative
    # disparity, 000111 and 0011 only at positive.
    after = rd
    for sub_block, width, negative, positive in ((code & 0x3F, 6, _bits("111000"), _bits("000111")),
                                                 ((code >> 6) & 0xF, 4, _bits("1100"), _bits("0011"))):
        ones = bin(sub_block).count("1")
        if 2 * ones > width or sub_block == positive:
            after = 1
        elif 2 * ones < width or sub_block == negative:
            after = -1

    other = _DECODE.get((-rd, code))
    if other is not None:
        return other[0], other[1], after, False, True
    return 0, False, after, True, False
