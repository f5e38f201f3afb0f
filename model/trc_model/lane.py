# ============================================================================
# lane.py
# Lane words, records, heartbeats and serializer
# ============================================================================

from typing import NamedTuple

from .coding import K27_7, K28_0, K28_5, crc8, crc16, encode_8b10b

KMASK_SYMBOL0 = 0b1000


class Word(NamedTuple):
    kmask: int
    value: int


def probe(value: int) -> Word:
    return Word(0, value & 0xFFFFFFFF)


def idle() -> Word:
    return Word(KMASK_SYMBOL0, K28_0 << 24)


def heartbeat(timestamp: int) -> list:
    timestamp &= (1 << 48) - 1
    check = crc8(timestamp.to_bytes(6, "big"))
    return [
        Word(KMASK_SYMBOL0, (K28_5 << 24) | (timestamp >> 24)),
        Word(0, ((timestamp & 0xFFFFFF) << 8) | check),
    ]


def record_crc(timestamp: int, checker: int, expected: int, actual: int) -> int:
    body = (
        (timestamp & ((1 << 48) - 1)).to_bytes(6, "big")
        + (checker & 0xFFFF).to_bytes(2, "big")
        + (expected & 0xFFFFFFFF).to_bytes(4, "big")
        + (actual & 0xFFFFFFFF).to_bytes(4, "big")
    )
    return crc16(body)


def record(timestamp: int, checker: int, expected: int, actual: int) -> list:
    timestamp &= (1 << 48) - 1
    check = record_crc(timestamp, checker, expected, actual)
    return [
        Word(KMASK_SYMBOL0, K27_7 << 24),
        Word(0, timestamp >> 16),
        Word(0, ((timestamp & 0xFFFF) << 16) | (checker & 0xFFFF)),
        Word(0, expected & 0xFFFFFFFF),
        Word(0, actual & 0xFFFFFFFF),
        Word(0, check << 16),
    ]


def word_to_hex(word: Word) -> str:
    return f"{word.kmask & 0xF:1x}{word.value & 0xFFFFFFFF:08x}"


def hex_to_word(text: str) -> Word:
    text = text.strip()
    if len(text) != 9:
        raise ValueError(f"lane word must be 9 hex digits: {text!r}")
    return Word(int(text[0], 16), int(text[1:], 16))


def word_symbols(word: Word):
    """Yield (byte, k) for symbols 0 to 3."""
    for symbol in range(4):
        yield (word.value >> (24 - 8 * symbol)) & 0xFF, bool(word.kmask >> (3 - symbol) & 1)


def serialize(words, rd: int = -1) -> list:
    codes = []
    for word in words:
        for byte, k in word_symbols(word):
            code, rd = encode_8b10b(byte, k, rd)
            codes.append(code)
    return codes
