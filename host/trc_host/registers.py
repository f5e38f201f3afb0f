# ============================================================================
# registers.py
# Register map and register client
# ============================================================================

import random
import time

from . import protocol
from .protocol import OPERATION_READ, OPERATION_WRITE, ProtocolError

LANES = 24
LANE_BASE = 0x0100
LANE_STRIDE = 0x40

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

REGISTERS = {
    "ID":               0x0000,
    "VERSION":          0x0004,
    "CONTROL":          0x0008,
    "STATUS":           0x000C,
    "PRE_LENGTH":       0x0010,
    "POST_LENGTH":      0x0014,
    "LANE_ENABLE":      0x0018,
    "XOFF_ENABLE":      0x001C,
    "RING_THRESHOLD":   0x0020,
    "QUEUE_THRESHOLD":  0x0024,
    "SPILL_RAISE":      0x0028,
    "SPILL_RELEASE":    0x002C,
    "SLOT_TIMEOUT":     0x0030,
    "RESEND_TIMEOUT":   0x0034,
    "STATUS_INTERVAL":  0x0038,
    "CARD_IP":          0x0040,
    "CARD_MAC_HIGH":    0x0044,
    "CARD_MAC_LOW":     0x0048,
    "COUNTER_CLEAR":    0x0050,
    "FLASH_CONTROL":    0x0800,
    "FLASH_ADDRESS":    0x0804,
    "FLASH_STATUS":     0x0808,
    "RELOAD":           0x0FFC,
}

GLOBAL_COUNTERS = {
    "EVENTS_LOGGED_TOTAL":  0x0060,
    "EVENTS_LOST_TOTAL":    0x0064,
    "SLOTS_WRITTEN":        0x0068,
    "SLOTS_SENT":           0x006C,
    "SLOTS_RESENT":         0x0070,
    "SLOTS_LOST":           0x0074,
    "CREDITS_IGNORED":      0x0078,
    "FRAMES_DROPPED":       0x007C,
    "FCS_ERRORS":           0x0080,
    "RING_FILL":            0x0084,
}

LANE_COUNTERS = {
    "EVENTS_SEEN":          0x00,
    "EVENTS_LOGGED":        0x04,
    "EVENTS_LOST":          0x08,
    "EVENTS_LATE":          0x0C,
    "EVENTS_TRUNCATED":     0x10,
    "CRC_ERRORS":           0x14,
    "CODE_ERRORS":          0x18,
    "HEARTBEAT_ERRORS":     0x1C,
    "ALIGNMENT_LOSSES":     0x20,
    "DROPS":                0x24,
    "RING_OVERRUNS":        0x28,
    "PARITY_ERRORS":        0x2C,
    "LANE_STATE":           0x30,
    "EVENTS_DISCARDED":     0x34,
}

STATUS_SESSION_OPEN = 1 << 9

# LANE_STATE flags by bit, and the DELAYF tap in bits 11:5
LANE_STATE_FLAGS = (("aligned", 0), ("lost", 1), ("silent", 2), ("training", 3), ("dropped", 4))
LANE_STATE_TAP_SHIFT = 5
LANE_STATE_TAP_MASK = 0x7F
PRE_LENGTH_MAX = 256
POST_LENGTH_MAX = 64

ADDRESSES = {**REGISTERS, **GLOBAL_COUNTERS}
NAMES = {address: name for name, address in ADDRESSES.items()}


def lane_address(lane: int, offset: int) -> int:
    if not 0 <= lane < LANES:
        raise ValueError(f"lane {lane}, 0 to {LANES - 1} allowed")
    return LANE_BASE + LANE_STRIDE * lane + offset


def resolve(text: str, lane=None):
    """Return (name, address) for a register name or byte address.

    A lane counter name needs a lane. With a lane, a numeric address is an
    offset into that lane's counter block.
    """
    name = text.upper()
    if name in LANE_COUNTERS:
        if lane is None:
            raise ValueError(f"{name} is a lane counter and needs --lane")
        return name, lane_address(lane, LANE_COUNTERS[name])
    if name in ADDRESSES:
        if lane is not None:
            raise ValueError(f"{name} is not a lane counter, --lane does not apply")
        return name, ADDRESSES[name]
    try:
        address = int(text, 0)
    except ValueError:
        raise ValueError(f"{text!r} is neither a register name nor an address") from None
    if lane is not None:
        if not 0 <= address < LANE_STRIDE:
            raise ValueError(f"with --lane the address is an offset below 0x{LANE_STRIDE:02X}")
        address = lane_address(lane, address)
    # An address off a word boundary is sent, and the card answers it
    if not 0 <= address <= 0xFFFF:
        raise ValueError(f"address 0x{address:X} is not below 0x10000")
    return name_of(address), address


def name_of(address: int) -> str:
    offset = address - LANE_BASE
    if 0 <= offset < LANES * LANE_STRIDE:
        for name, lane_offset in LANE_COUNTERS.items():
            if offset % LANE_STRIDE == lane_offset:
                return name
    return NAMES.get(address, f"0x{address:04X}")


def decode_lane_state(value: int) -> dict:
    fields = {name: bool(value >> bit & 1) for name, bit in LANE_STATE_FLAGS}
    fields["tap"] = value >> LANE_STATE_TAP_SHIFT & LANE_STATE_TAP_MASK
    return fields


def parse_lanes(text: str) -> list:
    """Lane list such as 0-3,7."""
    lanes = set()
    for part in text.split(","):
        first, separator, last = part.strip().partition("-")
        try:
            low = int(first)
            high = int(last) if separator else low
        except ValueError:
            raise ValueError(f"lane list {text!r} is not like 0-3,7") from None
        if low > high:
            raise ValueError(f"lane range {part.strip()} runs backwards")
        if not 0 <= low <= high < LANES:
            raise ValueError(f"lanes {part.strip()} outside 0 to {LANES - 1}")
        lanes.update(range(low, high + 1))
    return sorted(lanes)


def lane_mask(lanes) -> int:
    mask = 0
    for lane in lanes:
        mask |= 1 << lane
    return mask


# ----------------------------------------------------------------------------
# Client
# ----------------------------------------------------------------------------

class CardTimeout(Exception):
    pass


class RegisterClient:
    """Register requests over a CardLink, matched by tag.

    Every request is retried on a time-out with its tag unchanged, which is
    safe because no register has a read side effect.
    """

    def __init__(self, link, timeout=1.0, retries=3):
        self.link = link
        self.timeout = timeout
        self.retries = retries
        self.tag = random.randrange(0x10000)
        self.attempts = 0

    def read(self, address: int) -> protocol.Operation:
        return self.transact([(OPERATION_READ, address, 0)])[0]

    def write(self, address: int, value: int) -> protocol.Operation:
        return self.transact([(OPERATION_WRITE, address, value)])[0]

    def read_many(self, addresses) -> list:
        return self.transact([(OPERATION_READ, address, 0) for address in addresses])

    def transact(self, operations) -> list:
        operations = list(operations)
        results = []
        for start in range(0, len(operations), protocol.MAX_OPERATIONS):
            results += self._request(operations[start:start + protocol.MAX_OPERATIONS])
        return results

    def _request(self, operations) -> list:
        self.tag = (self.tag + 1) & 0xFFFF
        datagram = protocol.register_request(self.tag, operations)
        for _ in range(1 + self.retries):
            self.attempts += 1
            self.link.send_register(datagram)
            answer = self._wait()
            if answer is not None:
                return self._check(operations, answer)
        raise CardTimeout(f"no register response from {self.link.card} port {self.link.register_address[1]} "
                          f"after {1 + self.retries} attempts of {self.timeout:g} s")

    def _wait(self):
        # Responses to earlier tags and log traffic are skipped
        deadline = time.monotonic() + self.timeout
        while True:
            datagram = self.link.receive(deadline - time.monotonic())
            if datagram is None:
                return None
            if not self.link.is_register_response(datagram) or len(datagram) < 4:
                continue
            if int.from_bytes(datagram[2:4], "big") != self.tag:
                continue
            return protocol.parse_register_response(datagram)[1]

    @staticmethod
    def _check(operations, answer) -> list:
        if len(answer) != len(operations):
            raise ProtocolError(f"register response holds {len(answer)} operations, {len(operations)} sent")
        for (kind, address, _), result in zip(operations, answer):
            if result.operation != kind or result.address != address:
                raise ProtocolError(f"register response answers op 0x{result.operation:02x} at "
                                    f"0x{result.address:04X}, op 0x{kind:02x} at 0x{address:04X} sent")
        return answer
