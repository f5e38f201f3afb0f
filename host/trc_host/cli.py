# ============================================================================
# cli.py
# Command line of the host program
# ============================================================================

import argparse
import random
import signal
import sys
import time

from . import protocol, registers
from .link import CARD_ADDRESS, LOG_PORT, REGISTER_PORT, CardLink, parse_bind
from .listing import decode_log, format_events, format_sessions, read_log, write_slot
from .protocol import OPERATION_READ, ProtocolError
from .registers import CardTimeout, RegisterClient
from .session import WINDOW, Capture

EXIT_CARD = 1
EXIT_USAGE = 2
FLUSH_PERIOD = 0.1


class UsageError(Exception):
    pass


def positive(kind):
    def convert(text):
        value = kind(text)
        if value <= 0:
            raise argparse.ArgumentTypeError(f"{text} is not above zero")
        return value
    return convert


def number(text: str) -> int:
    try:
        return int(text, 0)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text!r} is not a number") from None


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

def build_parser() -> argparse.ArgumentParser:
    parser = argparse.ArgumentParser(prog="python3 -m trc_host", description="Host program for the TRC logger card")
    parser.add_argument("--card", default=CARD_ADDRESS, metavar="ADDRESS",
                        help=f"card IPv4 address (default {CARD_ADDRESS})")
    parser.add_argument("--log-port", type=int, default=LOG_PORT, metavar="PORT",
                        help=f"card log port (default {LOG_PORT})")
    parser.add_argument("--register-port", type=int, default=REGISTER_PORT, metavar="PORT",
                        help=f"card register port (default {REGISTER_PORT})")
    parser.add_argument("--bind", default="0.0.0.0:0", metavar="ADDRESS:PORT",
                        help="local ADDRESS:PORT (default 0.0.0.0:0)")
    parser.add_argument("--timeout", type=positive(float), default=1.0, metavar="SECONDS",
                        help="time-out in seconds for a register response or a session open (default 1.0)")
    parser.add_argument("--retries", type=int, default=3, metavar="N", help="register request retries (default 3)")
    commands = parser.add_subparsers(dest="command", required=True, metavar="COMMAND")

    capture = commands.add_parser("capture", help="receive the log stream into a file")
    capture.add_argument("--log", required=True, metavar="FILE", help="log file to write")
    capture.add_argument("--session", type=number, metavar="N", help="first session number (default from the time)")
    capture.add_argument("--window", type=positive(int), default=WINDOW, metavar="SLOTS",
                         help=f"credit window in slots (default {WINDOW})")
    capture.add_argument("--duration", type=positive(float), metavar="SECONDS", help="stop after this many seconds")
    capture.add_argument("--slots", type=positive(int), metavar="N", help="stop after this many slots")
    capture.add_argument("--append", action="store_true", help="append to the log file")

    decode = commands.add_parser("decode", help="list the events of a log file")
    decode.add_argument("--log", required=True, metavar="FILE", help="log file to read")
    decode.add_argument("--output", metavar="FILE", help="listing file (default standard output)")

    counters = commands.add_parser("counters", help="lane counters side by side")
    counters.add_argument("--lanes", default="0-23", metavar="LIST", help="lanes such as 0-3,7 (default 0-23)")
    counters.add_argument("--global", dest="global_counters", action="store_true",
                          help="also list the global counters")

    state = commands.add_parser("state", help="lane state and DELAYF tap side by side")
    state.add_argument("--lanes", default="0-23", metavar="LIST", help="lanes such as 0-3,7 (default 0-23)")

    read = commands.add_parser("read", help="read one register")
    read.add_argument("register", metavar="NAME|ADDRESS")
    read.add_argument("--lane", type=int, metavar="N", help="lane of a lane counter")

    write = commands.add_parser("write", help="write one register")
    write.add_argument("register", metavar="NAME|ADDRESS")
    write.add_argument("value", type=number, metavar="VALUE")
    write.add_argument("--lane", type=int, metavar="N", help="lane of a lane counter")

    lanes = commands.add_parser("lanes", help="enable or disable lanes")
    lanes.add_argument("action", choices=("enable", "disable"))
    lanes.add_argument("lanes", metavar="LIST", help="lanes such as 0-3,7")

    window = commands.add_parser("window", help="set or show the window lengths")
    window.add_argument("--pre", type=number, metavar="N", help=f"pre-trigger words, 0 to {registers.PRE_LENGTH_MAX}")
    window.add_argument("--post", type=number, metavar="M",
                        help=f"post-trigger words, 0 to {registers.POST_LENGTH_MAX}")
    return parser


# ----------------------------------------------------------------------------
# Register commands
# ----------------------------------------------------------------------------

def print_operation(name: str, operation) -> int:
    print(f"{name} 0x{operation.data:08x} status {operation.status}")
    return 0 if operation.status == 0 else EXIT_CARD


def command_read(arguments, client) -> int:
    name, address = registers.resolve(arguments.register, arguments.lane)
    return print_operation(name, client.read(address))


def command_write(arguments, client) -> int:
    if not 0 <= arguments.value <= 0xFFFFFFFF:
        raise UsageError(f"value {arguments.value:#x} does not fit in 32 bits")
    name, address = registers.resolve(arguments.register, arguments.lane)
    return print_operation(name, client.write(address, arguments.value))


def command_lanes(arguments, client) -> int:
    mask = registers.lane_mask(registers.parse_lanes(arguments.lanes))
    address = registers.REGISTERS["LANE_ENABLE"]
    current = client.read(address)
    if current.status:
        return print_operation("LANE_ENABLE", current)
    value = current.data | mask if arguments.action == "enable" else current.data & ~mask
    return print_operation("LANE_ENABLE", client.write(address, value & 0xFFFFFF))


def command_window(arguments, client) -> int:
    settings = (("PRE_LENGTH", arguments.pre, registers.PRE_LENGTH_MAX),
                ("POST_LENGTH", arguments.post, registers.POST_LENGTH_MAX))
    if (arguments.pre is None) != (arguments.post is None):
        raise UsageError("--pre and --post are given together")
    for name, value, largest in settings:
        if value is not None and not 0 <= value <= largest:
            raise UsageError(f"{name} {value} outside 0 to {largest}")
    code = 0
    for name, value, _ in settings:
        address = registers.REGISTERS[name]
        if value is None:
            code |= print_operation(name, client.read(address))
        else:
            code |= print_operation(name, client.write(address, value))
    return code


def read_counters(client, addresses) -> list:
    results = client.read_many(addresses)
    for result in results:
        if result.status:
            raise ProtocolError(f"counter read at 0x{result.address:04X} answered with status {result.status}")
    return results


COUNTER_COLUMNS = (
    ("seen",      "EVENTS_SEEN"),
    ("logged",    "EVENTS_LOGGED"),
    ("drops",     "DROPS"),
    ("late",      "EVENTS_LATE"),
    ("truncated", "EVENTS_TRUNCATED"),
    ("discarded", "EVENTS_DISCARDED"),
    ("parity",    "PARITY_ERRORS"),
    ("lost",      "EVENTS_LOST"),
)


def command_counters(arguments, client) -> int:
    lanes = registers.parse_lanes(arguments.lanes)
    addresses = [registers.lane_address(lane, registers.LANE_COUNTERS[counter])
                 for lane in lanes for _, counter in COUNTER_COLUMNS]
    results = read_counters(client, addresses)

    width = len(COUNTER_COLUMNS)
    rows = [(str(lane), [result.data for result in results[index * width:(index + 1) * width]])
            for index, lane in enumerate(lanes)]
    rows.append(("total", [sum(values[column] for _, values in rows) for column in range(width)]))
    print(f"{'lane':>5}" + "".join(f"{title:>11}" for title, _ in COUNTER_COLUMNS))
    for label, values in rows:
        print(f"{label:>5}" + "".join(f"{value:>11}" for value in values))

    if arguments.global_counters:
        names = list(registers.GLOBAL_COUNTERS)
        results = read_counters(client, [registers.GLOBAL_COUNTERS[name] for name in names])
        print()
        for name, result in zip(names, results):
            print(f"{name:<20} {result.data:>11}")
    return 0


def command_state(arguments, client) -> int:
    lanes = registers.parse_lanes(arguments.lanes)
    offset = registers.LANE_COUNTERS["LANE_STATE"]
    results = client.read_many([registers.lane_address(lane, offset) for lane in lanes])

    flags = [name for name, _ in registers.LANE_STATE_FLAGS]
    print(f"{'lane':>5}" + "".join(f"{name:>10}" for name in flags) + f"{'tap':>6}")
    code = 0
    for lane, result in zip(lanes, results):
        # A lane in reset answers with status 3 and no state
        if result.status:
            print(f"{lane:>5}  status {result.status}")
            code = EXIT_CARD
            continue
        fields = registers.decode_lane_state(result.data)
        print(f"{lane:>5}" + "".join(f"{'yes' if fields[name] else 'no':>10}" for name in flags)
              + f"{fields['tap']:>6}")
    return code


# ----------------------------------------------------------------------------
# Log commands
# ----------------------------------------------------------------------------

class StatusProbe:
    """Reads STATUS on its own socket without holding up the credits."""

    def __init__(self, link, timeout: float):
        self.link = link
        self.timeout = timeout
        self.tag = random.randrange(0x10000)
        self.sent_at = None

    def send(self, now: float):
        self.tag = (self.tag + 1) & 0xFFFF
        operation = (OPERATION_READ, registers.REGISTERS["STATUS"], 0)
        self.link.send_register(protocol.register_request(self.tag, [operation]))
        self.sent_at = now

    def session_closed(self, now: float) -> bool:
        """True once the card answers that it has no session."""
        while True:
            datagram = self.link.receive(0.0)
            if datagram is None:
                break
            if not self.link.is_register_response(datagram) or int.from_bytes(datagram[2:4], "big") != self.tag:
                continue
            self.sent_at = None
            try:
                _, answer = protocol.parse_register_response(datagram)
            except ProtocolError:
                return False
            return len(answer) == 1 and answer[0].status == 0 and not answer[0].data & registers.STATUS_SESSION_OPEN
        if self.sent_at is not None and now - self.sent_at >= self.timeout:
            self.sent_at = None
        return False


def stop_capture(number, frame):
    raise KeyboardInterrupt


def command_capture(arguments, link) -> int:
    try:
        capture = Capture(session=arguments.session, window=arguments.window, slot_limit=arguments.slots,
                          open_timeout=arguments.timeout)
    except ValueError as error:
        raise UsageError(str(error)) from None
    try:
        log = open(arguments.log, "ab" if arguments.append else "wb")
    except OSError as error:
        raise UsageError(f"cannot write {arguments.log}: {error.strerror}") from None
    probe_link = CardLink(arguments.card, arguments.log_port, arguments.register_port,
                          (link.local_address[0], 0))
    probe = StatusProbe(probe_link, arguments.timeout)

    # SIGTERM ends a capture like Ctrl-C, and Ctrl-C works also when a
    # non-interactive shell started the program with SIGINT ignored.
    signal.signal(signal.SIGINT, signal.default_int_handler)
    signal.signal(signal.SIGTERM, stop_capture)
    written = 0
    start = time.monotonic()
    end = start + arguments.duration if arguments.duration else float("inf")
    last_flush = last_probe = start

    with log, probe_link:
        now = start
        try:
            while now < end and not capture.done:
                for datagram in capture.poll(now):
                    link.send_log(datagram)
                wait = min(capture.next_deadline(), end, now + FLUSH_PERIOD) - now
                datagram = link.receive(wait)
                now = time.monotonic()
                if datagram is not None:
                    for slot in capture.handle(datagram, now):
                        written += write_slot(log, slot)
                if now - last_flush >= FLUSH_PERIOD:
                    log.flush()
                    last_flush = now

                # A card restart is not always reported on the log port, so a
                # long silence is checked against the session bit of STATUS.
                silent = capture.confirmed and capture.silent_for(now) >= arguments.timeout
                if probe.sent_at is None and silent and now - last_probe >= arguments.timeout:
                    probe.send(now)
                    last_probe = now
                if probe.sent_at is not None and probe.session_closed(now) and silent:
                    capture.reopen(now)
        except KeyboardInterrupt:
            now = time.monotonic()
        for datagram in capture.stop(now):
            link.send_log(datagram)

    print(f"slots {capture.slots}, bytes {written}, sessions {capture.sessions}, "
          f"resends asked {capture.resends}, duplicates dropped {capture.duplicates}")
    notes = [(capture.abandoned, "slots held past a gap were abandoned at a session change"),
             (capture.malformed, "malformed datagrams were dropped"),
             (capture.stale, "datagrams of an earlier session were dropped"),
             (capture.restarts, "card restarts were seen")]
    for count, text in notes:
        if count:
            print(f"capture: {count} {text}", file=sys.stderr)
    return 0


def command_decode(arguments) -> int:
    try:
        datagrams, cut = read_log(arguments.log)
    except OSError as error:
        raise UsageError(f"cannot read {arguments.log}: {error.strerror}") from None
    sessions, failure = decode_log(datagrams)
    text = format_events([event for part in sessions for event in part.events])

    # The listing holds the events alone, and the sessions go to stderr
    sys.stderr.write(format_sessions(sessions))
    if arguments.output:
        with open(arguments.output, "w") as listing:
            listing.write(text)
    else:
        sys.stdout.write(text)
        sys.stdout.flush()

    # A file cut inside a slot is reported, and so is a decode error before it
    problems = [problem for problem in (failure, cut) if problem]
    for problem in problems:
        print(f"trc_host: error: {problem}", file=sys.stderr)
    return EXIT_CARD if problems else 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(argv=None) -> int:
    parser = build_parser()
    arguments = parser.parse_args(argv)
    try:
        if arguments.command == "decode":
            return command_decode(arguments)
        if arguments.retries < 0:
            raise UsageError("--retries must not be negative")
        with CardLink(arguments.card, arguments.log_port, arguments.register_port,
                      parse_bind(arguments.bind)) as link:
            if arguments.command == "capture":
                return command_capture(arguments, link)
            client = RegisterClient(link, timeout=arguments.timeout, retries=arguments.retries)
            handlers = {"read": command_read, "write": command_write, "lanes": command_lanes,
                        "window": command_window, "counters": command_counters, "state": command_state}
            return handlers[arguments.command](arguments, client)
    except (UsageError, ValueError) as error:
        parser.print_usage(sys.stderr)
        print(f"trc_host: error: {error}", file=sys.stderr)
        return EXIT_USAGE
    except (CardTimeout, ProtocolError, OSError) as error:
        print(f"trc_host: error: {error}", file=sys.stderr)
        return EXIT_CARD
    except KeyboardInterrupt:
        return EXIT_CARD
