# ============================================================================
# card_peer.py
# UDP stand-in for the card's log and register ports
# ============================================================================

import heapq
import random
import select
import socket
import struct
import threading
import time
from dataclasses import dataclass, field

from trc_model.encoder import encode_events
from trc_model.events import LANES, Event
from trc_model.slots import cut_slots

TYPE_LOG = 0x01
TYPE_STATUS = 0x02
TYPE_RESPONSE = 0x03
TYPE_CREDIT = 0x11
TYPE_OPEN = 0x12
TYPE_REQUEST = 0x13
VERSION = 0x01

STATUS_DONE = 0
STATUS_MISSING = 1
STATUS_READ_ONLY = 2
STATUS_LANE_RESET = 3

# ============================================================================
# Register map
# ============================================================================

# name: (address, access, reset value, stored bits)
REGISTERS = {
    "ID":               (0x0000, "RO", 0x54524331, 0xFFFFFFFF),
    "VERSION":          (0x0004, "RO", 0x00010000, 0xFFFFFFFF),
    "CONTROL":          (0x0008, "RW", 0x0,        0xF),
    "STATUS":           (0x000C, "RO", 0x0,        0x3FF),
    "PRE_LENGTH":       (0x0010, "RW", 256,        0x1FF),
    "POST_LENGTH":      (0x0014, "RW", 64,         0x7F),
    "LANE_ENABLE":      (0x0018, "RW", 0xFFFFFF,   0xFFFFFF),
    "XOFF_ENABLE":      (0x001C, "RW", 0xF,        0xF),
    "RING_THRESHOLD":   (0x0020, "RW", 96,         0x3FF),
    "QUEUE_THRESHOLD":  (0x0024, "RW", 13,         0x3F),
    "SPILL_RAISE":      (0x0028, "RW", 61440,      0x1FFFF),
    "SPILL_RELEASE":    (0x002C, "RW", 49152,      0x1FFFF),
    "SLOT_TIMEOUT":     (0x0030, "RW", 1000,       0xFFFF),
    "RESEND_TIMEOUT":   (0x0034, "RW", 20,         0xFFFF),
    "STATUS_INTERVAL":  (0x0038, "RW", 1000,       0xFFFF),
    "CARD_IP":          (0x0040, "RW", 0xC0A80132, 0xFFFFFFFF),
    "CARD_MAC_HIGH":    (0x0044, "RW", 0x0000020A, 0xFFFF),
    "CARD_MAC_LOW":     (0x0048, "RW", 0x54524300, 0xFFFFFFFF),
    "COUNTER_CLEAR":    (0x0050, "WO", 0x0,        0x3),
    "FLASH_CONTROL":    (0x0800, "RW", 0x0,        0x3),
    "FLASH_ADDRESS":    (0x0804, "RW", 0x0,        0xFFFFFF),
    "FLASH_STATUS":     (0x0808, "RO", 0x0,        0x7),
    "RELOAD":           (0x0FFC, "WO", 0x0,        0xFFFFFFFF),
}

GLOBAL_COUNTERS = (
    "EVENTS_LOGGED_TOTAL", "EVENTS_LOST_TOTAL", "SLOTS_WRITTEN", "SLOTS_SENT", "SLOTS_RESENT",
    "SLOTS_LOST", "CREDITS_IGNORED", "FRAMES_DROPPED", "FCS_ERRORS", "RING_FILL",
)
LANE_COUNTERS = (
    "EVENTS_SEEN", "EVENTS_LOGGED", "EVENTS_LOST", "EVENTS_LATE", "EVENTS_TRUNCATED", "CRC_ERRORS",
    "CODE_ERRORS", "HEARTBEAT_ERRORS", "ALIGNMENT_LOSSES", "DROPS", "RING_OVERRUNS", "PARITY_ERRORS",
    "LANE_STATE", "EVENTS_DISCARDED",
)
GLOBAL_BASE = 0x0060
LANE_BASE = 0x0100
LANE_STRIDE = 0x40
PAGE_BUFFER = 0x0900


def lane_counter_address(lane: int, name: str) -> int:
    return LANE_BASE + LANE_STRIDE * lane + 4 * LANE_COUNTERS.index(name)


# ============================================================================
# Datagram layouts
# ============================================================================


def pack_status(session, written, sent, acknowledged, limit, fill=0, xoff=0, logged=0, lost=0, ignored=0) -> bytes:
    fields = (written, sent, acknowledged, limit, fill, xoff, logged, lost, ignored)
    return struct.pack(">BBH9I", TYPE_STATUS, VERSION, session, *(value & 0xFFFFFFFF for value in fields))


def unpack_host(datagram: bytes):
    """Credit or session open as (type, session, next, limit, flags), or None."""
    if len(datagram) != 16 or datagram[1] != VERSION:
        return None
    kind, _, session, next_slot, limit, flags = struct.unpack(">BBHIII", datagram)
    return kind, session, next_slot, limit, flags


def with_header(slot: bytes, session: int, sequence: int) -> bytes:
    return slot[:2] + struct.pack(">HI", session, sequence & 0xFFFFFFFF) + slot[8:]


# ============================================================================
# Injected events
# ============================================================================


def make_events(count: int, seed: int, lanes=range(LANES), late_every: int = 0) -> list:
    """Random events in key order, with full, empty and compressible windows."""
    rng = random.Random(seed)
    lanes = list(lanes)
    timestamp = rng.randrange(1 << 40)
    events = []
    for index in range(count):
        timestamp += rng.choice((0, 1, 3, 200, 70000))
        lane = rng.choice(lanes)
        if events and timestamp == events[-1].timestamp and lane <= events[-1].lane:
            timestamp += 1
        shape = rng.randrange(4)
        pre = (256, 0, rng.randrange(257), 16)[shape]
        post = (64, 0, rng.randrange(65), 3)[shape]
        base = rng.randrange(1 << 32)
        if shape == 3:
            window = [(base + step) & 0xFFFFFFFF for step in range(pre + post)]
        else:
            window = [rng.randrange(1 << 32) for _ in range(pre + post)]
        event = Event(lane=lane, timestamp=timestamp, checker=rng.randrange(1 << 16),
                      expected=rng.randrange(1 << 32), actual=rng.randrange(1 << 32),
                      window=window, pre_count=pre, post_count=post,
                      truncated=rng.random() < 0.1, short=rng.random() < 0.1, parity=rng.random() < 0.05)
        if late_every and index % late_every == late_every - 1:
            event.late = True
            event.timestamp = max(0, timestamp - 5000)
        events.append(event)
    return events


def make_life(events, timer_every: int = 0) -> list:
    """Slots of one card life. The header session and sequence are rewritten at send."""
    stream = encode_events(events)
    closes = list(range(700, len(stream), timer_every)) if timer_every else None
    return cut_slots(stream, session=0, first_sequence=0, closes=closes)


def lane_counts(events) -> dict:
    counts = {lane: {name: 0 for name in LANE_COUNTERS} for lane in range(LANES)}
    for event in events:
        counts[event.lane]["EVENTS_SEEN"] += 1
        counts[event.lane]["EVENTS_LOGGED"] += 1
        counts[event.lane]["EVENTS_LATE"] += int(event.late)
        counts[event.lane]["EVENTS_TRUNCATED"] += int(event.truncated)
    return counts


# ============================================================================
# Link faults
# ============================================================================


@dataclass
class LinkFaults:
    """Seeded loss, duplication and reordering of one direction."""
    seed: int = 0
    drop: float = 0.0
    duplicate: float = 0.0
    reorder: float = 0.0
    delay: float = 0.003
    rng: random.Random = field(init=False)
    counts: dict = field(init=False)

    def __post_init__(self):
        self.rng = random.Random(self.seed)
        self.counts = {"dropped": 0, "duplicated": 0, "delayed": 0}

    def schedule(self, now: float) -> list:
        """Delivery times of one datagram, empty when it is lost."""
        draw = self.rng.random()
        if draw < self.drop:
            self.counts["dropped"] += 1
            return []
        if draw < self.drop + self.duplicate:
            self.counts["duplicated"] += 1
            return [now, now + self.rng.uniform(0, self.delay)]
        if draw < self.drop + self.duplicate + self.reorder:
            self.counts["delayed"] += 1
            return [now + self.rng.uniform(self.delay / 3, self.delay)]
        return [now]


# ============================================================================
# Card state
# ============================================================================


@dataclass
class Life:
    """Slots written in one card life, and what ends it."""
    slots: list
    restart_after_acknowledged: int = None
    restart_after_sent: int = None


@dataclass
class Trace:
    opens: list = field(default_factory=list)
    credits: list = field(default_factory=list)
    ignored: list = field(default_factory=list)
    statuses: list = field(default_factory=list)
    sent: dict = field(default_factory=dict)
    resends: int = 0
    restarts: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    malformed: list = field(default_factory=list)


class CardPeer:
    """The card at its two UDP ports, on 127.0.0.1.

    Pointers are absolute slot counts within a card life, and a session's
    sequence numbers start at its base. Times are in seconds of
    time.monotonic().
    """

    def __init__(self, lives, to_host=None, to_card=None, counters=None, status_interval=0.001,
                 resend_timeout=0.020, write_rate=None, dropped_responses=(), stale_responses=(),
                 lanes_in_reset=()):
        self.lives = list(lives)
        self.to_host = to_host or LinkFaults()
        self.to_card = to_card or LinkFaults()
        self.status_interval = status_interval
        self.resend_timeout = resend_timeout
        self.write_rate = write_rate
        self.dropped_responses = set(dropped_responses)
        self.stale_responses = set(stale_responses)
        self.lanes_in_reset = set(lanes_in_reset)
        self.trace = Trace()
        self.lock = threading.Lock()
        self.registers = {address: reset for address, _, reset, _ in REGISTERS.values()}
        self.page_buffer = [0] * 64
        self.lane_counters = counters or {lane: {name: 0 for name in LANE_COUNTERS} for lane in range(LANES)}
        self.global_counters = {name: 0 for name in GLOBAL_COUNTERS}
        self.global_counters["EVENTS_LOGGED_TOTAL"] = sum(
            values["EVENTS_LOGGED"] for values in self.lane_counters.values())
        self.credits_ignored = 0
        self.pending = []
        self.order = 0
        self.stopping = threading.Event()
        self.log_socket = self._bind()
        self.register_socket = self._bind()
        self.log_port = self.log_socket.getsockname()[1]
        self.register_port = self.register_socket.getsockname()[1]
        self.life_index = -1
        self._new_life(time.monotonic())
        self.thread = threading.Thread(target=self._run, daemon=True)

    @staticmethod
    def _bind():
        endpoint = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        endpoint.bind(("127.0.0.1", 0))
        endpoint.setsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF, 1 << 20)
        return endpoint

    def __enter__(self):
        self.thread.start()
        return self

    def __exit__(self, *exception):
        self.stopping.set()
        self.thread.join(timeout=5)
        self.log_socket.close()
        self.register_socket.close()

    # ------------------------------------------------------------------------
    # Card life
    # ------------------------------------------------------------------------

    def _new_life(self, now: float):
        self.life_index += 1
        self.life = self.lives[self.life_index] if self.life_index < len(self.lives) else Life([])
        self.life_start = now
        self.session = 0
        self.destination = None
        self.base = self.written = self.sent = self.replay = self.acknowledged = self.limit = 0
        self.last_advance = now
        self.last_status = now
        if self.life_index:
            self.trace.restarts.append((now, self.life_index))

    def _restart_due(self) -> bool:
        life = self.life
        if life.restart_after_sent is not None and self.sent >= life.restart_after_sent:
            return True
        return (life.restart_after_acknowledged is not None
                and self.acknowledged >= life.restart_after_acknowledged)

    def _write(self, now: float):
        total = len(self.life.slots)
        if self.write_rate is None:
            self.written = total
        else:
            self.written = min(total, int((now - self.life_start) * self.write_rate))

    # ------------------------------------------------------------------------
    # Log port
    # ------------------------------------------------------------------------

    def _send_log(self, datagram: bytes, address, now: float):
        for due in self.to_host.schedule(now):
            self.order += 1
            heapq.heappush(self.pending, (due, self.order, "host", datagram, address))

    def _status(self, address, now: float, reason: str):
        datagram = pack_status(self.session, self.written - self.base, self.sent - self.base,
                               self.acknowledged - self.base, self.limit - self.base,
                               fill=self.written - self.acknowledged,
                               logged=self.global_counters["EVENTS_LOGGED_TOTAL"], ignored=self.credits_ignored)
        self.trace.statuses.append((now, self.session, reason))
        self._send_log(datagram, address, now)

    def _host_datagram(self, datagram: bytes, address, now: float):
        fields = unpack_host(datagram)
        if fields is None or fields[0] not in (TYPE_CREDIT, TYPE_OPEN):
            self.trace.malformed.append((now, datagram))
            return
        kind, session, next_slot, limit, flags = fields

        if kind == TYPE_OPEN:
            self.trace.opens.append((now, session, limit, self.session))
            if session in (0, self.session):
                return
            self.session = session
            self.destination = address
            self.base = self.sent = self.replay = self.acknowledged
            self.limit = self.acknowledged + limit
            self.last_advance = now
            return

        self.trace.credits.append((now, session, next_slot, limit, bool(flags & 1)))
        absolute = self.base + next_slot
        if session != self.session or not self.acknowledged <= absolute <= self.sent:
            self.credits_ignored += 1
            self.global_counters["CREDITS_IGNORED"] = self.credits_ignored
            self.trace.ignored.append((now, session, next_slot))
            self._status(address, now, "ignored")
            return
        if absolute > self.acknowledged or absolute == self.sent:
            self.last_advance = now
        self.acknowledged = absolute
        self.limit = self.base + limit
        if flags & 1:
            self.replay = self.acknowledged
            self.trace.resends += 1
        elif self.replay < self.acknowledged:
            self.replay = self.acknowledged

    def _serve_log(self, now: float):
        if self._restart_due():
            self._new_life(now)
        self._write(now)

        if self.session and self.destination:
            while self.replay < min(self.written, self.limit):
                slot = with_header(self.life.slots[self.replay], self.session, self.replay - self.base)
                self.trace.sent[(self.session, self.replay - self.base)] = slot
                self._send_log(slot, self.destination, now)
                self.replay += 1
                self.sent = max(self.sent, self.replay)
                if self._restart_due():
                    self._new_life(now)
                    self._write(now)
                    return

        if self.acknowledged < self.sent and now - self.last_advance >= self.resend_timeout:
            self.replay = self.acknowledged
            self.last_advance = now
            self.trace.resends += 1

        waiting = self.written != self.replay and (self.session == 0 or self.replay >= self.limit)
        if not waiting:
            self.last_status = now
        elif now - self.last_status >= self.status_interval:
            self.last_status = now
            if self.destination:
                self._status(self.destination, now, "waiting")

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def _place(self, address: int):
        """(access, name) of a word address, or None where no register is."""
        if address & 3:
            return None
        for name, (register, access, _, _) in REGISTERS.items():
            if register == address:
                return access, name
        if PAGE_BUFFER <= address < PAGE_BUFFER + 256:
            return "RW", "page"
        if GLOBAL_BASE <= address < GLOBAL_BASE + 4 * len(GLOBAL_COUNTERS):
            return "RO", GLOBAL_COUNTERS[(address - GLOBAL_BASE) // 4]
        if LANE_BASE <= address < LANE_BASE + LANE_STRIDE * LANES:
            offset = (address - LANE_BASE) % LANE_STRIDE
            if offset < 4 * len(LANE_COUNTERS):
                return "RO", LANE_COUNTERS[offset // 4]
        return None

    def _status_register(self) -> int:
        return 0x1F | (0x200 if self.session else 0)

    def _operation(self, op: int, address: int, data: int):
        place = self._place(address)
        if op not in (1, 2) or place is None:
            return STATUS_MISSING, 0
        access, name = place
        if op == 2:
            if access == "RO":
                return STATUS_READ_ONLY, data
            if name == "page":
                self.page_buffer[(address - PAGE_BUFFER) // 4] = data
            elif name == "COUNTER_CLEAR":
                self._clear(data)
            elif access == "RW":
                mask = REGISTERS[name][3]
                value = data & mask
                if name == "PRE_LENGTH":
                    value = min(data, 256)
                elif name == "POST_LENGTH":
                    value = min(data, 64)
                elif name == "RING_THRESHOLD":
                    value = min(data, 697)
                elif name == "QUEUE_THRESHOLD":
                    value = min(data, 14)
                self.registers[REGISTERS[name][0]] = value
            return STATUS_DONE, data
        if access == "WO":
            return STATUS_DONE, 0
        if name == "page":
            return STATUS_DONE, self.page_buffer[(address - PAGE_BUFFER) // 4]
        if name == "STATUS":
            return STATUS_DONE, self._status_register()
        if name in GLOBAL_COUNTERS:
            return STATUS_DONE, self.global_counters[name] & 0xFFFFFFFF
        if name in LANE_COUNTERS:
            lane = (address - LANE_BASE) // LANE_STRIDE
            if name == "LANE_STATE" and lane in self.lanes_in_reset:
                return STATUS_LANE_RESET, 0
            return STATUS_DONE, self.lane_counters[lane][name] & 0xFFFFFFFF
        return STATUS_DONE, self.registers[address]

    def _clear(self, data: int):
        if data & 1:
            for values in self.lane_counters.values():
                for name in values:
                    if name != "LANE_STATE":
                        values[name] = 0
        if data & 2:
            for name in GLOBAL_COUNTERS:
                if name != "RING_FILL":
                    self.global_counters[name] = 0

    def _request(self, datagram: bytes, address, now: float):
        number = len(self.trace.requests)
        if len(datagram) < 8 or datagram[0] != TYPE_REQUEST or datagram[1] != VERSION:
            self.trace.malformed.append((now, datagram))
            return
        tag, count = struct.unpack(">HH", datagram[2:6])
        if not 1 <= count <= 32 or len(datagram) != 8 + 8 * count:
            self.trace.malformed.append((now, datagram))
            return
        operations = [struct.unpack(">BBHI", datagram[8 + 8 * index:16 + 8 * index]) for index in range(count)]
        self.trace.requests.append((now, tag, operations))

        answers = b""
        for op, _, register, data in operations:
            status, value = self._operation(op, register, data)
            answers += struct.pack(">BBHI", op, status, register, value)
        response = struct.pack(">BBHHH", TYPE_RESPONSE, VERSION, tag, count, 0) + answers

        if number in self.stale_responses:
            stale = struct.pack(">BBHHH", TYPE_RESPONSE, VERSION, tag ^ 0x5A5A, count, 0)
            stale += b"".join(struct.pack(">BBHI", op, 0, register, 0xDEADBEEF) for op, _, register, _ in operations)
            self.register_socket.sendto(stale, address)
        if number not in self.dropped_responses:
            self.register_socket.sendto(response, address)

    # ------------------------------------------------------------------------
    # Loop
    # ------------------------------------------------------------------------

    def _run(self):
        while not self.stopping.is_set():
            now = time.monotonic()
            wait = 0.0005
            if self.pending:
                wait = max(0.0, min(wait, self.pending[0][0] - now))
            readable, _, _ = select.select([self.log_socket, self.register_socket], [], [], wait)
            now = time.monotonic()
            with self.lock:
                for endpoint in readable:
                    try:
                        datagram, address = endpoint.recvfrom(2048)
                    except OSError:
                        continue
                    if endpoint is self.register_socket:
                        self._request(datagram, address, now)
                        continue
                    for due in self.to_card.schedule(now):
                        self.order += 1
                        heapq.heappush(self.pending, (due, self.order, "card", datagram, address))

                while self.pending and self.pending[0][0] <= now:
                    _, _, direction, datagram, address = heapq.heappop(self.pending)
                    if direction == "card":
                        self._host_datagram(datagram, address, now)
                    else:
                        try:
                            self.log_socket.sendto(datagram, address)
                        except OSError:
                            pass
                self._serve_log(now)

    # ------------------------------------------------------------------------
    # Queries from tests
    # ------------------------------------------------------------------------

    def snapshot(self) -> dict:
        with self.lock:
            return {"life": self.life_index, "session": self.session, "written": self.written,
                    "sent": self.sent, "acknowledged": self.acknowledged, "limit": self.limit,
                    "replay": self.replay}

    def register(self, name: str) -> int:
        with self.lock:
            return self.registers[REGISTERS[name][0]]
