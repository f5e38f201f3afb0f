# ============================================================================
# encoder.py
# Delta and context encoder for the log stream
# ============================================================================

from .events import Event

BLOCK_WORDS = 64
KEY_PERIOD = 64
MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1


def _signed_class(difference: int, width: int) -> int:
    if difference >= 1 << (width - 1):
        difference -= 1 << width
    if -128 <= difference <= 127:
        return 1
    if -32768 <= difference <= 32767:
        return 2
    return 3


def _xor_class(difference: int) -> int:
    if difference == 0:
        return 0
    if difference < 0x100:
        return 1
    if difference < 0x10000:
        return 2
    return 3


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------


def encode_record(event: Event, reference) -> bytes:
    if reference is None:
        previous = (0, 0, 0, 0)
    else:
        previous = (reference.timestamp, reference.checker, reference.expected, reference.actual)

    control = 0
    body = b""

    difference = (event.timestamp - previous[0]) & MASK48
    field = 0 if difference == 0 else _signed_class(difference, 48)
    control |= field
    if field == 1:
        body += (difference & 0xFF).to_bytes(1, "big")
    elif field == 2:
        body += (difference & 0xFFFF).to_bytes(2, "big")
    elif field == 3:
        body += (event.timestamp & MASK48).to_bytes(6, "big")

    # A checker ID never needs class 3, because class 2 already carries 16 bits.
    difference = (event.checker ^ previous[1]) & 0xFFFF
    field = min(_xor_class(difference), 2)
    control |= field << 2
    if field:
        body += difference.to_bytes(field, "big")

    for shift, value, old in ((4, event.expected, previous[2]), (6, event.actual, previous[3])):
        difference = (value ^ old) & MASK32
        field = _xor_class(difference)
        control |= field << shift
        if field == 3:
            body += (value & MASK32).to_bytes(4, "big")
        elif field:
            body += difference.to_bytes(field, "big")

    return bytes([control]) + body


# ----------------------------------------------------------------------------
# Window blocks
# ----------------------------------------------------------------------------


def _delta_block(words, previous: int) -> bytes:
    out = bytearray()
    for group in range(0, len(words), 4):
        control = 0
        data = b""
        for slot, word in enumerate(words[group:group + 4]):
            difference = (word - previous) & MASK32
            previous = word
            field = 0 if difference == 0 else _signed_class(difference, 32)
            control |= field << (2 * slot)
            if field:
                data += (difference & ((1 << (8 * (4 if field == 3 else field))) - 1)).to_bytes(4 if field == 3 else field, "big")
        out.append(control)
        out += data
    return bytes(out)


def encode_window(window) -> bytes:
    out = bytearray()
    previous = 0
    for start in range(0, len(window), BLOCK_WORDS):
        words = [word & MASK32 for word in window[start:start + BLOCK_WORDS]]
        delta = _delta_block(words, previous)
        if len(delta) >= 4 * len(words):
            out.append(0x80 | (len(words) - 1))
            for word in words:
                out += word.to_bytes(4, "big")
        else:
            out.append(len(words) - 1)
            out += delta
        previous = words[-1]
    return bytes(out)


# ----------------------------------------------------------------------------
# Events
# ----------------------------------------------------------------------------


def encode_event(event: Event, previous=None, key_event: bool = False) -> bytes:
    if len(event.window) != event.pre_count + event.post_count:
        raise ValueError("window length differs from pre count plus post count")
    if not 0 <= event.pre_count <= 256 or not 0 <= event.post_count <= 128:
        raise ValueError("window count out of range")
    flags = (
        int(event.late)
        | int(event.truncated) << 1
        | int(event.short) << 2
        | int(event.parity) << 3
        | int(key_event) << 4
    )
    header = bytes([flags, event.lane]) + event.pre_count.to_bytes(2, "big") + bytes([event.post_count])
    reference = None if key_event else previous
    return header + encode_record(event, reference) + encode_window(event.window)


def encode_events(events) -> bytes:
    """Encode one session's stream. Key events fall on every 64th event from the first."""
    out = bytearray()
    previous = None
    for index, event in enumerate(events):
        out += encode_event(event, previous, index % KEY_PERIOD == 0)
        previous = event
    return bytes(out)
