# ============================================================================
# test_registers.py
# Register commands against the peer
# ============================================================================

import re
import time

import pytest

from card_peer import CardPeer, lane_counts, lane_counter_address, make_events
from host_support import card_options, explain, run_host

ANSWER = re.compile(r"^(\S+)\s+0x([0-9a-fA-F]+)\s+status\s+(\d+)\s*$")


@pytest.fixture(scope="module")
def counters():
    counts = lane_counts(make_events(400, seed=41))
    for lane, values in counts.items():
        values["EVENTS_SEEN"] += 3 * lane + 1
    return counts


def answer(result):
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    assert len(lines) == 1, f"expected one answer line\n{explain(result)}"
    found = ANSWER.match(lines[0])
    assert found, f"answer line {lines[0]!r} is not 'NAME 0xVALUE status S'"
    return found.group(1), int(found.group(2), 16), int(found.group(3))


def host(peer, *arguments, timeout=1.0):
    return run_host(*card_options(peer, timeout), *arguments, limit=30)


# ============================================================================
# Single operations
# ============================================================================


def test_read_by_name():
    with CardPeer([]) as peer:
        result = host(peer, "read", "ID")
    assert result.returncode == 0, explain(result)
    assert answer(result) == ("ID", 0x54524331, 0)
    assert not peer.trace.malformed
    assert [operations for _, _, operations in peer.trace.requests] == [[(0x01, 0, 0x0000, 0)]]


def test_read_by_address():
    with CardPeer([]) as peer:
        result = host(peer, "read", "0x0010")
    assert result.returncode == 0, explain(result)
    assert answer(result)[1:] == (256, 0)


def test_write_then_read_back():
    with CardPeer([]) as peer:
        written = host(peer, "write", "POST_LENGTH", "0x20")
        read = host(peer, "read", "POST_LENGTH")
        stored = peer.register("POST_LENGTH")
    assert written.returncode == 0, explain(written)
    assert answer(written) == ("POST_LENGTH", 0x20, 0)
    assert stored == 0x20
    assert answer(read) == ("POST_LENGTH", 0x20, 0)
    assert [operations[0][0] for _, _, operations in peer.trace.requests] == [0x02, 0x01]


def test_write_of_a_read_only_register():
    with CardPeer([]) as peer:
        result = host(peer, "write", "ID", "0x1")
    assert answer(result)[2] == 2


@pytest.mark.parametrize("address", ["0x003C", "0x0090", "0x0011"])
def test_register_that_does_not_exist(address):
    with CardPeer([]) as peer:
        result = host(peer, "read", address)
    assert result.returncode in (0, 1), explain(result)
    assert answer(result)[1:] == (0, 1)
    assert peer.trace.requests[0][2][0][2] == int(address, 16)


def test_lane_counter(counters):
    with CardPeer([], counters=counters) as peer:
        result = host(peer, "read", "EVENTS_SEEN", "--lane", "5")
    assert result.returncode == 0, explain(result)
    assert answer(result)[1:] == (counters[5]["EVENTS_SEEN"], 0)
    assert peer.trace.requests[0][2][0][2] == lane_counter_address(5, "EVENTS_SEEN")


# ============================================================================
# Loss and stale answers
# ============================================================================


def test_lost_response_is_retried():
    with CardPeer([], dropped_responses={0}) as peer:
        result = host(peer, "read", "CARD_IP", timeout=0.3)
    assert result.returncode == 0, explain(result)
    assert answer(result) == ("CARD_IP", 0xC0A80132, 0)
    requests = peer.trace.requests
    assert len(requests) == 2, f"{len(requests)} requests"
    assert requests[0][2] == requests[1][2]
    assert requests[1][0] - requests[0][0] >= 0.25, "the request was repeated before its time-out"


def test_answer_with_another_tag_is_ignored():
    with CardPeer([], stale_responses={0}) as peer:
        result = host(peer, "read", "ID")
    assert result.returncode == 0, explain(result)
    assert answer(result) == ("ID", 0x54524331, 0)


def test_card_that_never_answers():
    with CardPeer([], dropped_responses=range(100)) as peer:
        start = time.monotonic()
        result = host(peer, "read", "ID", timeout=0.2)
        elapsed = time.monotonic() - start
    assert result.returncode == 1, explain(result)
    assert len(peer.trace.requests) >= 2, "the request was never retried"
    assert elapsed < 20, f"gave up after {elapsed:.1f} s"
    assert "Traceback" not in result.stderr, explain(result)


# ============================================================================
# Counters, lanes and window
# ============================================================================


def counter_rows(text):
    rows = {}
    total = None
    for line in text.splitlines():
        numbers = [int(value) for value in re.findall(r"\b\d+\b", line)]
        if re.match(r"^\s*(total|all)", line, re.IGNORECASE) and len(numbers) >= 2:
            total = tuple(numbers[:2])
        elif re.match(r"^\s*\d+\b", line) and len(numbers) >= 3:
            rows[numbers[0]] = tuple(numbers[1:3])
    return rows, total


@pytest.mark.parametrize("lanes", [None, [2, 5, 17]])
def test_counters(counters, lanes):
    arguments = ["counters"] + (["--lanes", ",".join(map(str, lanes))] if lanes else [])
    with CardPeer([], counters=counters) as peer:
        result = host(peer, *arguments)
    assert result.returncode == 0, explain(result)
    rows, total = counter_rows(result.stdout)
    wanted = lanes or list(range(24))
    assert sorted(rows) == wanted, f"rows for lanes {sorted(rows)}\n{result.stdout}"
    for lane in wanted:
        assert rows[lane] == (counters[lane]["EVENTS_SEEN"], counters[lane]["EVENTS_LOGGED"]), \
            f"lane {lane} row {rows[lane]}\n{result.stdout}"
    assert total == (sum(counters[lane]["EVENTS_SEEN"] for lane in wanted),
                     sum(counters[lane]["EVENTS_LOGGED"] for lane in wanted)), f"totals {total}\n{result.stdout}"


# Aligned lanes at assorted taps, lane 5 retraining at the last tap and
# lane 17 dropped
LANE_STATES = {lane: 0x01 | (lane * 37 % 128) << 5 for lane in range(24)}
LANE_STATES[5] = 0x0A | 127 << 5
LANE_STATES[17] = 0x13 | 64 << 5


def state_rows(text):
    rows = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 7 and fields[0].isdigit():
            rows[int(fields[0])] = tuple(field == "yes" for field in fields[1:6]) + (int(fields[6]),)
    return rows


@pytest.mark.parametrize("lanes", [None, [0, 5, 17]])
def test_state(counters, lanes):
    counters = {lane: dict(values, LANE_STATE=LANE_STATES[lane]) for lane, values in counters.items()}
    arguments = ["state"] + (["--lanes", ",".join(map(str, lanes))] if lanes else [])
    with CardPeer([], counters=counters) as peer:
        result = host(peer, *arguments)
    assert result.returncode == 0, explain(result)
    rows = state_rows(result.stdout)
    wanted = lanes or list(range(24))
    assert sorted(rows) == wanted, f"rows for lanes {sorted(rows)}\n{result.stdout}"
    for lane in wanted:
        value = LANE_STATES[lane]
        assert rows[lane] == tuple(bool(value >> bit & 1) for bit in range(5)) + (value >> 5 & 0x7F,), \
            f"lane {lane} row {rows[lane]} for LANE_STATE 0x{value:03x}\n{result.stdout}"


def test_state_of_a_lane_in_reset(counters):
    counters = {lane: dict(values, LANE_STATE=LANE_STATES[lane]) for lane, values in counters.items()}
    with CardPeer([], counters=counters, lanes_in_reset={14}) as peer:
        result = host(peer, "state", "--lanes", "13-15")
    assert result.returncode == 1, explain(result)
    rows = state_rows(result.stdout)
    assert sorted(rows) == [13, 15], f"rows for lanes {sorted(rows)}\n{result.stdout}"
    assert re.search(r"^\s*14\s+status 3\s*$", result.stdout, re.MULTILINE), result.stdout


def test_lanes_disable_and_enable():
    with CardPeer([]) as peer:
        disabled = host(peer, "lanes", "disable", "3,5,23")
        after_disable = peer.register("LANE_ENABLE")
        enabled = host(peer, "lanes", "enable", "5")
        after_enable = peer.register("LANE_ENABLE")
    assert disabled.returncode == 0, explain(disabled)
    assert enabled.returncode == 0, explain(enabled)
    assert after_disable == 0xFFFFFF & ~(1 << 3 | 1 << 5 | 1 << 23)
    assert after_enable == 0xFFFFFF & ~(1 << 3 | 1 << 23)


def test_window():
    with CardPeer([]) as peer:
        result = host(peer, "window", "--pre", "100", "--post", "12")
        lengths = peer.register("PRE_LENGTH"), peer.register("POST_LENGTH")
    assert result.returncode == 0, explain(result)
    assert lengths == (100, 12)


# ============================================================================
# Usage errors
# ============================================================================


@pytest.mark.parametrize("arguments", [["no_such_command"], ["read"], ["window", "--pre", "7"],
                                       ["read", "NO_SUCH_REGISTER"]])
def test_usage_error(arguments):
    with CardPeer([]) as peer:
        result = host(peer, *arguments)
    assert result.returncode == 2, explain(result)
    assert not peer.trace.requests, "a usage error reached the card"
