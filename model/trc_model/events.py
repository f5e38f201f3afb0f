# ============================================================================
# events.py
# Logged event record
# ============================================================================

from dataclasses import dataclass, field

LANES = 24


@dataclass
class Event:
    lane: int
    timestamp: int
    checker: int
    expected: int
    actual: int
    window: list = field(default_factory=list)
    pre_count: int = 0
    post_count: int = 0
    late: bool = False
    truncated: bool = False
    short: bool = False
    parity: bool = False
    key_event: bool = False

    @property
    def key(self):
        return (self.timestamp, self.lane)

    def flags(self) -> int:
        return (
            int(self.late)
            | int(self.truncated) << 1
            | int(self.short) << 2
            | int(self.parity) << 3
            | int(self.key_event) << 4
        )

    def to_json(self) -> dict:
        return {
            "lane": self.lane,
            "timestamp": self.timestamp,
            "checker": self.checker,
            "expected": self.expected,
            "actual": self.actual,
            "pre_count": self.pre_count,
            "post_count": self.post_count,
            "late": self.late,
            "truncated": self.truncated,
            "short": self.short,
            "parity": self.parity,
            "key_event": self.key_event,
            "window": "".join(f"{word:08x}" for word in self.window),
        }

    @classmethod
    def from_json(cls, item: dict) -> "Event":
        return cls(
            lane=item["lane"],
            timestamp=item["timestamp"],
            checker=item["checker"],
            expected=item["expected"],
            actual=item["actual"],
            window=[int(item["window"][index:index + 8], 16) for index in range(0, len(item["window"]), 8)],
            pre_count=item["pre_count"],
            post_count=item["post_count"],
            late=item["late"],
            truncated=item["truncated"],
            short=item["short"],
            parity=item["parity"],
            key_event=item["key_event"],
        )
