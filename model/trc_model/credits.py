# ============================================================================
# credits.py
# Card credit endpoint and host for log delivery
# ============================================================================

from dataclasses import dataclass, field

RESEND_TIMEOUT_MS = 20
STATUS_INTERVAL_MS = 1
HOST_CREDIT_MS = 10
STEP_MS = 0.1
SLOTS_PER_STEP = 11


@dataclass
class CreditEndpoint:
    """Card side of section 10: ring pointers as absolute slot numbers."""
    session: int = 0
    base: int = 0
    written: int = 0
    sent: int = 0
    acknowledged: int = 0
    limit: int = 0
    last_advance: float = 0.0
    last_status: float = -1e9
    credits_ignored: int = 0
    statuses: int = 0
    resends: int = 0

    def open(self, session: int, limit: int, now: float):
        if session == 0 or session == self.session:
            return
        self.session = session
        self.base = self.acknowledged
        self.sent = self.acknowledged
        self.limit = self.base + limit
        self.last_advance = now

    def credit(self, session: int, next_slot: int, limit: int, resend: bool, now: float) -> bool:
        if session != self.session:
            self.credits_ignored += 1
            return False
        absolute = self.base + next_slot
        if not self.acknowledged <= absolute <= self.sent:
            self.credits_ignored += 1
            return False
        if absolute > self.acknowledged:
            self.last_advance = now
        self.acknowledged = absolute
        self.limit = self.base + limit
        if resend:
            self.sent = self.acknowledged
            self.resends += 1
        return True

    def step(self, now: float):
        """Return (datagrams, status) sent in this step. A datagram is (session, sequence)."""
        out = []
        if self.session == 0:
            return out, False
        if self.acknowledged < self.sent and now - self.last_advance >= RESEND_TIMEOUT_MS:
            self.sent = self.acknowledged
            self.last_advance = now
            self.resends += 1
        while len(out) < SLOTS_PER_STEP and self.sent < min(self.written, self.limit):
            out.append((self.session, self.sent - self.base))
            self.sent += 1
        status = False
        if self.written > self.sent and self.sent >= self.limit and now - self.last_status >= STATUS_INTERVAL_MS:
            self.last_status = now
            self.statuses += 1
            status = True
        return out, status


@dataclass
class Host:
    session: int = 1
    window: int = 64
    received: int = 0
    last_credit: float = -1e9
    credits_sent: int = 0
    dropped: set = field(default_factory=set)

    def credit(self, now: float):
        number = self.credits_sent
        self.credits_sent += 1
        self.last_credit = now
        if number in self.dropped:
            return None
        return (self.session, self.received, self.received + self.window, False)


def simulate(slot_count: int, faults=(), limit_ms: float = 2000.0) -> dict:
    """Deliver slot_count slots through lost credits and card restarts, at transaction level."""
    card = CreditEndpoint()
    host = Host(dropped={fault["credit"] for fault in faults if fault["kind"] == "credit_drop"})
    restarts = sorted(fault.get("at_slot", slot_count // 2) for fault in faults if fault["kind"] == "session_restart")
    delivered = []
    lost = 0
    card.open(host.session, host.window, 0.0)
    now = 0.0
    while now < limit_ms:
        if restarts and card.written >= restarts[0]:
            restarts.pop(0)
            written = card.written
            lost += written - card.acknowledged
            card = CreditEndpoint(written=written, sent=written, acknowledged=written, base=written,
                                  credits_ignored=card.credits_ignored)
        if card.written < slot_count:
            card.written += 1

        datagrams, status = card.step(now)
        for session, sequence in datagrams:
            if session == host.session and sequence == host.received:
                delivered.append((session, sequence))
                host.received += 1

        answer = None
        if status or now - host.last_credit >= HOST_CREDIT_MS:
            answer = host.credit(now)
        if answer is not None:
            if not card.credit(*answer, now) and card.session != host.session:
                # the card answers a stale credit with a status of its own session
                host.session += 1
                host.received = 0
                card.open(host.session, host.window, now)
        if len(delivered) + lost >= slot_count and card.acknowledged >= card.written:
            break
        now += STEP_MS
    return {
        "delivered": len(delivered),
        "slots_lost": lost,
        "elapsed_ms": round(now, 1),
        "credits_ignored": card.credits_ignored,
        "statuses": card.statuses,
        "resends": card.resends,
        "sessions": host.session,
    }
