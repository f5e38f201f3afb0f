# ============================================================================
# slots.py
# Slot cutting and slot header parsing
# ============================================================================

from typing import NamedTuple

SLOT_BYTES = 1024
HEADER_BYTES = 16
PAYLOAD_BYTES = SLOT_BYTES - HEADER_BYTES
TYPE_LOG = 0x01
TYPE_STATUS = 0x02
VERSION = 0x01
NO_START = 0xFFFF
FLAG_TIMER = 0x0001


class SlotHeader(NamedTuple):
    type: int
    version: int
    session: int
    sequence: int
    length: int
    first_start: int
    starts: int
    flags: int


def pack_header(header: SlotHeader) -> bytes:
    return (
        bytes([header.type, header.version])
        + header.session.to_bytes(2, "big")
        + header.sequence.to_bytes(4, "big")
        + header.length.to_bytes(2, "big")
        + header.first_start.to_bytes(2, "big")
        + header.starts.to_bytes(2, "big")
        + header.flags.to_bytes(2, "big")
    )


def parse_slot(datagram: bytes):
    if len(datagram) < HEADER_BYTES:
        raise ValueError(f"datagram of {len(datagram)} bytes is shorter than a slot header")
    header = SlotHeader(
        type=datagram[0],
        version=datagram[1],
        session=int.from_bytes(datagram[2:4], "big"),
        sequence=int.from_bytes(datagram[4:8], "big"),
        length=int.from_bytes(datagram[8:10], "big"),
        first_start=int.from_bytes(datagram[10:12], "big"),
        starts=int.from_bytes(datagram[12:14], "big"),
        flags=int.from_bytes(datagram[14:16], "big"),
    )
    return header, datagram[HEADER_BYTES:]


def cut_slots(stream: bytes, session: int = 1, first_sequence: int = 0, closes=None) -> list:
    from .decoder import event_starts

    starts = event_starts(stream)
    boundaries = sorted(set(closes or []))
    slots = []
    offset = 0
    sequence = first_sequence
    while offset < len(stream):
        end = min(offset + PAYLOAD_BYTES, len(stream))
        timer = end < offset + PAYLOAD_BYTES
        for close in boundaries:
            if offset < close < end:
                end = close
                timer = True
                break
        inside = [start - offset for start in starts if offset <= start < end]
        header = SlotHeader(
            TYPE_LOG, VERSION, session, sequence & 0xFFFFFFFF, end - offset,
            inside[0] if inside else NO_START, len(inside), FLAG_TIMER if timer else 0,
        )
        payload = stream[offset:end] + bytes(PAYLOAD_BYTES - (end - offset))
        slots.append(pack_header(header) + payload)
        offset = end
        sequence += 1
    return slots
