#!/usr/bin/env python3
# ============================================================================
# run_case.py
# Run one testbench case and check its log
# ============================================================================

import argparse
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from trc_model.decoder import DecodeError, _parse_event, decode_sessions, spill_losses  # noqa: E402
from trc_model.events import Event  # noqa: E402
from trc_model.slots import TYPE_LOG, parse_slot  # noqa: E402
from trc_model.stimulus import expand_lanes  # noqa: E402

COMPARED_COUNTERS = ("EVENTS_SEEN", "EVENTS_LOGGED", "EVENTS_LOST", "EVENTS_LATE", "EVENTS_TRUNCATED", "CRC_ERRORS")
STREAM_FAULTS = ("silence",)
LANE_FAULTS = ("bit_error", "alignment_loss")
CARD_FAULTS = ("halt", "clock_stop", "length_write", "credit_drop", "session_restart",
               "reset_lane_a", "reset_lane_b", "reset_core", "reset_sdram", "reset_tx", "reset_rx",
               "lane_registers", "flash_update", "lane_reset_pulses", "resend_request", "slot_counts")
THRESHOLD_FAULTS = ("queue_threshold", "ring_threshold")
WORD_NS = 100
LONG_DRAIN_CASES = ("reset_lane_a_drain",)
SDRAM_TRIGGERS = ("control", "cut", "held", "credit")

# Per-case settings: partial slot timeout and host credit period in us. A
# card restart comes 40 to 75 us after the last record, so the slot holding
# its tail must close and leave well before it. The credit loss case drops
# credit 5, which the host reaches within the run only at the shorter period.
# The count cases close a partial slot after 10 us, so that the log goes quiet
# soon after each group of events. In the threshold step case the lane
# sources halt at the first probe word after XOFF, the shortest halt allowed,
# so that a capture that XOFF catches open stays open.
CASE_SETTINGS = {
    "light_traffic": {"slot_timeout_us": 1000, "quiet_us": 2500},
    "halt": {"slot_timeout_us": 20},
    "session_restart": {"slot_timeout_us": 5},
    "reset_core": {"slot_timeout_us": 5},
    "reset_lane_a_core": {"slot_timeout_us": 5},
    "credit_loss": {"credit_period_us": 50},
    "threshold_step": {"halt_words": 0},
    "reset_sdram_credit": {"credit_period_us": 20},
    "reset_rx_cut_request": {"start_session": 0},
    "counts_rx_reset": {"slot_timeout_us": 10},
    "counts_tx_reset": {"slot_timeout_us": 10},
    "counts_credits_ignored": {"slot_timeout_us": 10},
}


class CaseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Case folder and fault table
# ----------------------------------------------------------------------------


def find_case(name: str) -> Path:
    folder = ROOT / "tests" / "cases" / name
    if not (folder / "expected_events.json").exists():
        raise CaseError(f"no case folder tests/cases/{name}, sim/tb/make_cases.py writes the top-level ones")
    return folder


def fault_lines(case: Path) -> list:
    faults = json.loads((case / "faults.json").read_text())["faults"]
    lines = []
    for fault in faults:
        kind = fault["kind"]
        if kind in STREAM_FAULTS:
            continue
        if kind == "bit_error":
            lines.append((kind, fault["lane"], fault["word"], 1, fault["bit"], 0))
        elif kind == "alignment_loss":
            lines.append((kind, fault["lane"], fault["word"], fault["length"], 0, 0))
        elif kind == "lane_reset_join":
            lines.append((kind, -1, fault["word"], fault["length"], fault["lane"], fault["delay"]))
        elif kind == "lane_reset_flush":
            lines.append((kind, -1, fault["word"], fault["length"], fault["lane"], fault["delay"]))
        elif kind in ("clock_stop", "lane_reset_pulses"):
            lines.append((kind, -1, fault["word"], fault["length"], "AB".index(fault["side"]), 0))
        elif kind == "length_write":
            lines.append((kind, -1, fault["word"], 0, fault["pre"], fault["post"]))
        elif kind in THRESHOLD_FAULTS:
            # The testbench reads the value as a signed 32-bit integer
            value = fault["value"] - (1 << 32) if fault["value"] >= 1 << 31 else fault["value"]
            lines.append((kind, -1, fault["word"], fault["length"], value, 0))
        elif kind == "credit_drop":
            lines.append((kind, -1, 0, 0, fault["credit"], 0))
        elif kind == "rx_stop_tx_reset":
            lines.append((kind, -1, fault["word"], fault["length"], fault["tx_word"], fault["tx_length"]))
        elif kind == "rx_stop_request":
            lines.append((kind, -1, fault["word"], fault["steps"], fault["stop_ps"], fault["step_ps"]))
        elif kind == "reset_sdram":
            trigger = fault.get("trigger", "control")
            if trigger not in SDRAM_TRIGGERS:
                raise CaseError(f"SDRAM reset trigger {trigger!r} has no testbench action")
            lines.append((kind, -1, fault["word"], fault["length"], SDRAM_TRIGGERS.index(trigger), 0))
        elif kind == "receive_counts":
            lines.append((kind, -1, fault["word"], 0, fault["stops_us"][0], fault["stops_us"][1]))
        elif kind == "sent_counts":
            lines.append((kind, -1, fault["word"], 0, fault["apart_us"], 0))
        elif kind == "ignored_credits":
            lines.append((kind, -1, fault["word"], 0, fault["resets"], 0))
        elif kind == "resend_wait":
            lines.append((kind, -1, fault["word"], 0, fault["timeout_ms"], 0))
        elif kind in CARD_FAULTS:
            lines.append((kind, -1, fault["word"], fault["length"], 0, 0))
        else:
            raise CaseError(f"fault kind {kind!r} has no testbench action")
    return lines


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------


def run_simulation(arguments, case: Path, out: Path) -> float:
    config = json.loads((case / "config.json").read_text())
    settings = dict(CASE_SETTINGS.get(case.name, {}))
    words = max(config["words"])
    slot_timeout = settings.get("slot_timeout_us", 50)
    quiet = settings.get("quiet_us", max(150, 3 * slot_timeout))
    timeout = words * WORD_NS // 1000 + 600 + 4 * quiet
    if any(line[0] in ("session_restart", "reset_core") for line in fault_lines(case)):
        timeout += 400
    # Each threshold write may hold the stream for the testbench's XOFF bound
    timeout += 150 * sum(1 for line in fault_lines(case) if line[0] in THRESHOLD_FAULTS)
    # The resend wait holds the end of the run for up to the timeout and 1 ms more
    timeout += sum(1000 * (line[4] + 2) for line in fault_lines(case) if line[0] == "resend_wait")
    # The flash update takes about 2 ms of register traffic after its word
    if any(line[0] == "flash_update" for line in fault_lines(case)):
        timeout += 3000

    plusargs = [f"+case={case.resolve()}", f"+lanes={(out / 'lanes').resolve()}", "+out=.",
                f"+timeout_us={timeout}", f"+quiet_us={quiet}", f"+slot_timeout_us={slot_timeout}",
                f"+credit_period_us={settings.get('credit_period_us', 100)}",
                f"+pre={config['pre']}", f"+post={config['post']}",
                f"+start_session={settings.get('start_session', 1)}"]
    if "halt_words" in settings:
        plusargs.append(f"+halt_words={settings['halt_words']}")
    if arguments.coverage:
        plusargs.append(f"+verilator+coverage+file+{Path(arguments.coverage).resolve()}")

    command = [str(Path(arguments.binary).resolve())] + plusargs

    print(f"run_case: {case.name}, {words} words, simulated limit {timeout} us")
    start = time.monotonic()
    with open(out / "sim.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.wall_limit)
        except subprocess.TimeoutExpired:
            raise CaseError(f"simulation passed the wall-time limit of {arguments.wall_limit} s")
    elapsed = time.monotonic() - start
    print(f"run_case: simulation took {elapsed:.0f} s of wall time, exit code {result.returncode}")
    return result.returncode


def check_log(out: Path, returncode: int, case_name: str) -> list:
    problems = []
    text = (out / "sim.log").read_text(errors="replace")
    lines = text.splitlines()
    if returncode != 0:
        problems.append(f"simulation exit code {returncode}")
    if not any(line.startswith("TB RESULT: PASS") for line in lines):
        result = [line for line in lines if "TB RESULT" in line]
        problems.append(result[-1] if result else "no TB RESULT line in sim.log")
    errors = [line for line in lines if re.search(r"\bERROR\b|%Error|%Fatal", line)]
    if errors:
        problems.append(f"{len(errors)} error lines in sim.log, first: {errors[0].strip()}")
    for line in lines:
        if line.startswith(("tb: ", "RESET ", "TB RESULT", "ERROR ")):
            print(f"  {line}")
    return problems


# ----------------------------------------------------------------------------
# Log checks
# ----------------------------------------------------------------------------


def run_decoder(case: Path, slots: Path, seen: Path) -> list:
    command = [sys.executable, "-m", "trc_model.decoder", "--case", str(case), "--slots", str(slots)]
    if seen is not None:
        command += ["--seen", str(seen)]
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    print(result.stdout.rstrip())
    if result.stderr:
        print(result.stderr.rstrip())
    return [] if result.returncode == 0 else [f"decoder exit code {result.returncode}"]


def compare_counters(case: Path, out: Path) -> list:
    expected = json.loads((case / "expected_events.json").read_text())["counters"]
    read = json.loads((out / "counters.json").read_text())
    problems = []
    print(f"  {'lane':>4}  {'counter':<17} {'expected':>8} {'read':>8}")
    for lane in sorted(expected, key=int):
        for name in COMPARED_COUNTERS:
            want = expected[lane].get(name)
            got = read.get(lane, {}).get(name)
            if want != got:
                print(f"  {lane:>4}  {name:<17} {want!s:>8} {got!s:>8}")
                problems.append(f"lane {lane} {name} expected {want} read {got}")
    if not problems:
        print("  every compared lane counter matches the model")
    return problems


def check_balance(out: Path) -> list:
    """Events seen equal those logged, lost and discarded once the lanes are idle."""
    read = json.loads((out / "counters.json").read_text())
    problems = []
    for lane in sorted(read, key=int):
        values = read[lane]
        settled = values["EVENTS_LOGGED"] + values["EVENTS_LOST"] + values["EVENTS_DISCARDED"]
        if values["EVENTS_SEEN"] != settled:
            problems.append(f"lane {lane} EVENTS_SEEN {values['EVENTS_SEEN']}, logged, lost and discarded "
                            f"{values['EVENTS_LOGGED']} + {values['EVENTS_LOST']} + {values['EVENTS_DISCARDED']}")
    if not problems:
        print("  every lane has seen as many events as it logged, lost and discarded")
    return problems


def first_copies(slots: Path):
    """Log datagrams of one session in sequence order with their line numbers."""
    copies = {}
    for number, line in enumerate(slots.read_text().split()):
        datagram = bytes.fromhex(line)
        if datagram[0] != TYPE_LOG:
            continue
        header, body = parse_slot(datagram)
        copies.setdefault((header.session, header.sequence), (number, header, body))
    return [copies[key] for key in sorted(copies)]


def event_arrivals(out: Path) -> list:
    """(lane, timestamp, arrival ns) of each event, arrival being its last slot."""
    times = {}
    for line in (out / "datagram_times.txt").read_text().splitlines():
        number, when = line.split()
        times[int(number)] = int(when)
    stream = b""
    ends = []
    for number, header, body in first_copies(out / "host_datagrams.hex"):
        stream += body[:header.length]
        ends.append((len(stream), times[number]))
    start = 0
    for _, header, _ in first_copies(out / "host_datagrams.hex")[:1]:
        start = header.first_start
    arrivals = []
    offset = start
    while offset < len(stream):
        event, end, _ = _parse_event(stream, offset, None)
        lane = stream[offset + 1]
        arrival = next(when for size, when in ends if size >= end)
        arrivals.append((lane, offset, arrival))
        offset = end
    return arrivals


def record_words(out: Path, lane: int) -> list:
    lines = (out / "lanes" / f"lane_{lane:02d}.hex").read_text().split()
    return [index for index, line in enumerate(lines) if int(line, 16) >> 24 == 0x8FB]


def side_start(out: Path, side: int) -> int:
    text = (out / "sim.log").read_text()
    found = re.search(rf"RESET lane_{'ab'[side]} first release\s+(\d+)", text)
    if not found:
        raise CaseError("sim.log has no lane start time")
    return int(found.group(1))


def check_latency(case: Path, out: Path) -> list:
    arrivals = event_arrivals(out)
    limit_us = 1200
    worst = 0.0
    print(f"  {'lane':>4}  {'record word':>11}  {'latency us':>10}")
    counts = {}
    for lane, _, arrival in arrivals:
        index = counts.get(lane, 0)
        counts[lane] = index + 1
        words = record_words(out, lane)
        if index >= len(words):
            return [f"lane {lane}: more events than records"]
        sent = side_start(out, lane // 12) + words[index] * WORD_NS
        latency = (arrival - sent) / 1000
        worst = max(worst, latency)
        print(f"  {lane:>4}  {words[index]:>11}  {latency:>10.1f}")
    print(f"  worst event latency {worst:.1f} us, limit {limit_us} us")
    if not arrivals:
        return ["no events to measure latency on"]
    return [] if worst <= limit_us else [f"event latency {worst:.1f} us above {limit_us} us"]


def check_stuck(out: Path) -> list:
    text = (out / "sim.log").read_text()
    found = re.search(r"XOFF cycles (\d+) (\d+) (\d+) (\d+)", text)
    if not found:
        return ["sim.log has no XOFF figures"]
    cycles = [int(value) for value in found.groups()]
    read = json.loads((out / "counters.json").read_text())
    lost = sum(values["EVENTS_LOST"] for values in read.values())
    print(f"  XOFF cycles per output {cycles}, EVENTS_LOST over all lanes {lost}")
    problems = []
    if not any(cycles):
        problems.append("XOFF never asserted")
    if lost:
        problems.append(f"{lost} events lost")
    return problems


def check_halt(case: Path, out: Path) -> list:
    text = (out / "sim.log").read_text()
    found = re.search(r"halt released\s+(\d+)", text)
    if not found:
        return ["sim.log has no halt release time"]
    released = int(found.group(1))
    events = json.loads((case / "expected_events.json").read_text())["events"]
    faults = json.loads((case / "faults.json").read_text())["faults"]
    word = next(fault["word"] for fault in faults if fault["kind"] == "halt")
    lines = (out / "lanes" / "lane_00.hex").read_text().split()
    stamp = None
    for index in range(word - 1, 0, -1):
        if int(lines[index], 16) >> 24 == 0x8BC:
            stamp = ((int(lines[index], 16) & 0xFFFFFF) << 24) | (int(lines[index + 1], 16) >> 8 & 0xFFFFFF)
            break
    held = [event for event in events if stamp is not None and event["timestamp"] <= stamp]
    arrivals = event_arrivals(out)
    early = sum(1 for _, _, arrival in arrivals[:len(held)] if arrival < released)
    print(f"  events at or below the halt timestamp {len(held)}, logged before the halt ended {early}")
    if not held:
        return ["no events before the halt"]
    return [] if early == len(held) else [f"{len(held) - early} events stayed in the tree during the halt"]


def check_long_drain(out: Path) -> list:
    """At least one lane reset drained for longer than the lane took to align again."""
    found = re.search(r"tb: lane freezes within three cycles of a flush (\d+), drains past a retraining (\d+)",
                      (out / "sim.log").read_text())
    if not found:
        return ["sim.log has no lane restart figures"]
    drains = int(found.group(2))
    print(f"  lane drains that outlasted the retraining {drains}")
    return [] if drains else ["no lane drain outlasted the lane's retraining"]


def check_credit_drops(out: Path, wanted: int) -> list:
    found = re.search(r"credits sent (\d+), dropped (\d+)", (out / "sim.log").read_text())
    if not found:
        return ["sim.log has no credit figures"]
    dropped = int(found.group(2))
    print(f"  host credits dropped {dropped} of {wanted} planned")
    return [] if dropped == wanted else [f"host dropped {dropped} credits, the case plans {wanted}"]


def global_counter(text: str, name: str) -> int:
    found = re.search(rf"tb: global counters.* {name} (\d+)", text)
    if not found:
        raise CaseError(f"sim.log has no {name} figure")
    return int(found.group(1))


def check_spill_restart(case: Path, out: Path) -> list:
    """SLOTS_LOST and the events lost at each SDRAM reset, as the specification states them."""
    text = (out / "sim.log").read_text()
    restarts = re.findall(r"RESET sdram spill restart accepted (\d+) cut (\d+) acknowledged (\d+) "
                          r"before (\d+) age (\d+) ns held (\d+)", text)
    if not restarts:
        return ["sim.log has no spill restart figures"]
    faults = json.loads((case / "faults.json").read_text())["faults"]
    triggers = [fault.get("trigger", "control") for fault in faults if fault["kind"] == "reset_sdram"]
    if len(triggers) != len(restarts):
        return [f"{len(restarts)} spill restarts for {len(triggers)} SDRAM resets"]

    # A credit taken within 1 us of the restart may or may not have reached core_clk
    problems = []
    choices = []
    for trigger, figures in zip(triggers, restarts):
        accepted, cut, acknowledged, before, age, held = map(int, figures)
        values = {accepted + cut - acknowledged}
        if age < 1000:
            values.add(accepted + cut - before)
        choices.append(sorted(values))
        print(f"  spill restart on {trigger}: {accepted} slots accepted, {cut} cut, {acknowledged} acknowledged "
              f"{age} ns before, {held} events held in the encoder, "
              f"SLOTS_LOST step {' or '.join(str(value) for value in sorted(values))}")
        # Each case must meet the condition that it is named for
        if trigger == "cut" and not cut:
            problems.append("the SDRAM reset cut no slot in transfer")
        if trigger == "held" and not held:
            problems.append("the SDRAM reset found no event held in the encoder")
        if trigger == "credit" and age >= 1000:
            problems.append(f"the last credit came {age} ns before the SDRAM reset, not within 1 us")
    allowed = sorted({sum(combination) for combination in itertools.product(*choices)})
    slots_lost = global_counter(text, "SLOTS_LOST")
    if slots_lost not in allowed:
        problems.append(f"SLOTS_LOST {slots_lost}, the specification gives {' or '.join(map(str, allowed))}")

    document = json.loads((case / "expected_events.json").read_text())
    expected = [Event.from_json(item) for item in document["events"]]
    datagrams = [bytes.fromhex(line) for line in (out / "host_datagrams.hex").read_text().split()]
    sessions = decode_sessions(datagrams)
    decoded = sum(len(part.events) for part in sessions)
    _, lost, rules = spill_losses(expected, document["sessions"], document.get("spill_restarts", []), sessions,
                                  document.get("spill_in_flight", []))
    logged = global_counter(text, "EVENTS_LOGGED_TOTAL")
    print(f"  SLOTS_LOST {slots_lost}, events logged {logged}, decoded {decoded}, lost at restarts {len(lost)}")
    problems += rules
    if logged - decoded != len(lost):
        problems.append(f"{logged} events logged and {decoded} decoded, but {len(lost)} lost at spill restarts")
    return problems


# Ports whose own reset stage follows each domain's reset: the instance path
# of the port check, how many instances, and whether the port must accept in
# the first cycle after its stage releases.
DOMAIN_PORTS = {
    "core": [(r"\.merge\.leaves\[\d+\]\.leaf\.fifo_port", 24, True),
             (r"\.merge\.nodes\[\d+\]\.node_unit\.child_port", 23, False),
             (r"\.encoder\.tree_port", 1, True),
             (r"\.slot_builder\.byte_port", 1, True),
             (r"\.regs\.request_port", 1, False),
             (r"\.spill\.manager\.slot_port", 1, False)],
    "lane_a": [(r"\.lanes\[([0-9]|1[01])\]\.receiver\.tap_to_core\.source_port", 12, True)],
    "lane_b": [(r"\.lanes\[(1[2-9]|2[0-3])\]\.receiver\.tap_to_core\.source_port", 12, True)],
    "sdram": [(r"\.sdram_controller\.request_port", 1, False),
              (r"\.spill\.manager\.credit_crossing\.source_port", 1, True),
              (r"\.spill\.manager\.output_fifo\.write_port", 1, True)],
    "tx": [(r"\.mac\.item_port", 1, True)],
    "rx": [(r"\.mac\.request_fifo\.write_port", 1, True),
           (r"\.mac\.credit_to_sdram\.source_port", 1, True),
           (r"\.mac\.arp_to_tx\.source_port", 1, True)],
}
WINDOW_NS = 100000
def check_resend_wait(out: Path) -> list:
    """The testbench checks the bounds, and the line shows that the resend was measured."""
    found = re.search(r"tb: resend of slot (\d+) began (\d+) ns after the credit", (out / "sim.log").read_text())
    if not found:
        return ["sim.log has no resend after the partial credit"]
    print(f"  resend of slot {found.group(1)} began {int(found.group(2)) / 1000:.1f} us after the partial credit")
    return []


def check_flash(out: Path) -> list:
    text = (out / "sim.log").read_text()
    if not re.search(r"^tb: flash update done", text, re.MULTILINE):
        return ["sim.log has no end of the flash update"]
    return []


def check_first_cycle(case_name: str, out: Path) -> list:
    domain = case_name[len("reset_"):]
    text = (out / "sim.log").read_text()
    releases = [int(value) for value in re.findall(rf"RESET {domain} released\s+(\d+)", text)]
    if not releases:
        return [f"no release of the {domain} reset in mid-run"]
    accesses = []
    for line in text.splitlines():
        found = re.match(r"FIRST-CYCLE\s+(\d+)\s+(\S+)\s+(\S+)\s+offered=(\d) accepted=(\d)", line)
        if found and found.group(4) == "1":
            when = int(found.group(1))
            if any(0 <= when - release <= WINDOW_NS for release in releases):
                accesses.append(line.strip())
    for line in accesses:
        print(f"  {line}")
    problems = [] if accesses else [f"no access in the first cycle after the {domain} reset"]
    return problems + check_port_releases(domain, text, releases)


def check_port_releases(domain: str, text: str, releases: list) -> list:
    """Each port of the domain at the release of its own reset stage."""
    ports = []
    for line in text.splitlines():
        found = re.match(r"PORT-RELEASE\s+(\d+)\s+(\S+)\s+early_ready=(\d) ready=(\d) offered=(\d) accepted=(\d)$",
                         line.strip())
        if found:
            ports.append((int(found.group(1)), found.group(2), int(found.group(3)), int(found.group(4))))
        elif line.startswith("PORT-RELEASE"):
            raise CaseError(f"unparsed port line: {line.strip()}")
    problems = [f"{path} was ready one cycle before its reset stage released at {when} ns"
                for when, path, early, _ in ports if early]
    for pattern, count, accepts in DOMAIN_PORTS[domain]:
        for release in releases:
            seen = [(when, path, ready) for when, path, _, ready in ports
                    if re.search(pattern + "$", path) and 0 <= when - release <= WINDOW_NS]
            instances = {path for _, path, _ in seen}
            refused = sorted({path for _, path, ready in seen if accepts and not ready})
            print(f"  {domain} release at {release} ns: {len(instances)} of {count} ports matching "
                  f"{pattern} released, {len(refused)} refused in their first cycle")
            if len(instances) != count:
                problems.append(f"{len(instances)} of {count} ports {pattern} released after the {domain} "
                                f"reset at {release} ns")
            problems += [f"{path} refused an access in the first cycle after its reset stage" for path in refused]
    return problems


def check_xoff_hold(case_name: str, out: Path) -> list:
    """Both XOFF outputs of a side asserted while the side is in reset."""
    side = "A" if case_name == "reset_lane_a" else "B"
    text = (out / "sim.log").read_text()
    holds = [(int(held), int(samples)) for held, samples in
             re.findall(rf"tb: XOFF side {side} held in (\d+) of (\d+) samples", text)]
    for held, samples in holds:
        print(f"  XOFF of side {side} asserted in {held} of {samples} samples of its reset")
    if not any(samples for _, samples in holds):
        return [f"no XOFF sample taken while side {side} was in reset"]
    return [f"XOFF of side {side} released in {samples - held} samples of its reset"
            for held, samples in holds if held != samples]


def check_lane_registers(out: Path) -> list:
    """The testbench checks the statuses and bounds and reports the answer."""
    text = (out / "sim.log").read_text()
    found = re.search(r"tb: lane registers answered statuses (\d+) (\d+) (\d+)", text)
    if not found:
        return ["the lane register requests were not answered"]
    return []


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def log_lines(source: Path) -> tuple:
    lines = source.read_text().split()
    logs = [index for index, line in enumerate(lines) if bytes.fromhex(line)[0] == TYPE_LOG]
    if len(logs) < 2:
        raise CaseError(f"{source} holds {len(logs)} log datagrams, too few to corrupt")
    return lines, logs


def flip_payload_bit(source: Path, target: Path) -> None:
    """Invert one bit of the first event in the first log datagram."""
    lines, logs = log_lines(source)
    datagram = bytearray.fromhex(lines[logs[0]])
    datagram[40] ^= 0x10
    lines[logs[0]] = datagram.hex()
    target.write_text("\n".join(lines) + "\n")


def drop_slot(source: Path, target: Path) -> None:
    """Remove every copy of the second slot of the first session."""
    lines, logs = log_lines(source)
    victim = bytes.fromhex(lines[logs[1]])[2:8]
    kept = [line for line in lines if not (bytes.fromhex(line)[0] == TYPE_LOG and bytes.fromhex(line)[2:8] == victim)]
    target.write_text("\n".join(kept) + "\n")


CORRUPTIONS = {"flipped bit": flip_payload_bit, "dropped slot": drop_slot}


def main() -> int:
    parser = argparse.ArgumentParser(description="Run a trc_top testbench case and check its log")
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--binary", help="Verilator testbench executable")
    parser.add_argument("--wall-limit", type=int, default=900, help="wall-time limit in seconds")
    parser.add_argument("--coverage", help="coverage data file to write")
    parser.add_argument("--expect-fail", choices=("corrupt-slots",),
                        help="check a corrupted copy of an earlier run's log, which must fail")
    parser.add_argument("--plant", choices=[name.replace(" ", "-") for name in CORRUPTIONS],
                        help="corrupt the run's log before it is checked, so that the case must fail")
    arguments = parser.parse_args()

    try:
        case = find_case(arguments.case)

        if arguments.expect_fail:
            slots = arguments.out / "host_datagrams.hex"
            if not slots.exists():
                raise CaseError(f"{slots} is missing, run the case first")
            passed = []
            for name, corrupt in CORRUPTIONS.items():
                bad = arguments.out / f"host_datagrams_{name.replace(' ', '_')}.hex"
                corrupt(slots, bad)
                problems = run_decoder(case, bad, None)
                if problems:
                    print(f"run_case: log with a {name} rejected as it must be ({problems[0]})")
                else:
                    passed.append(name)
            if passed:
                print(f"run_case: FAIL, the decoder accepted a log with a {' and a '.join(passed)}")
                return 1
            return 0

        if not arguments.binary:
            raise CaseError("--binary is required to run a case")
        if arguments.out.exists():
            shutil.rmtree(arguments.out)
        arguments.out.mkdir(parents=True)
        lines = fault_lines(case)
        expand_lanes(case, arguments.out / "lanes")
        (arguments.out / "faults.txt").write_text("".join(" ".join(str(item) for item in line) + "\n"
                                                          for line in lines) or "none -1 0 0 0 0\n")

        returncode = run_simulation(arguments, case, arguments.out)
        problems = check_log(arguments.out, returncode, case.name)

        for name in ("host_datagrams.hex", "counters.json", "seen.json", "datagram_times.txt"):
            if not (arguments.out / name).exists():
                problems.append(f"output file {name} is missing")
        slots = arguments.out / "host_datagrams.hex"
        if arguments.plant and slots.exists():
            planted = arguments.out / "host_datagrams_planted.hex"
            CORRUPTIONS[arguments.plant.replace("-", " ")](slots, planted)
            slots.replace(arguments.out / "host_datagrams_clean.hex")
            planted.replace(slots)
            print(f"run_case: planted a {arguments.plant.replace('-', ' ')} in the log")
        if slots.exists():
            seen = arguments.out / "seen.json"
            problems += run_decoder(case, slots, seen if seen.exists() else None)
        if (arguments.out / "counters.json").exists():
            problems += compare_counters(case, arguments.out)
            try:
                problems += check_balance(arguments.out)
                if case.name == "stuck_checker":
                    problems += check_stuck(arguments.out)
                if case.name == "light_traffic":
                    problems += check_latency(case, arguments.out)
                if case.name == "halt":
                    problems += check_halt(case, arguments.out)
                if case.name in LONG_DRAIN_CASES:
                    problems += check_long_drain(arguments.out)
                drops = sum(1 for line in lines if line[0] == "credit_drop")
                if drops:
                    problems += check_credit_drops(arguments.out, drops)
                for kind in sorted({line[0] for line in lines if line[0].startswith("reset_")}):
                    problems += check_first_cycle(kind, arguments.out)
                    if kind in ("reset_lane_a", "reset_lane_b"):
                        problems += check_xoff_hold(kind, arguments.out)
                if any(line[0] == "reset_sdram" for line in lines):
                    problems += check_spill_restart(case, arguments.out)
                if any(line[0] == "lane_registers" for line in lines):
                    problems += check_lane_registers(arguments.out)
                if any(line[0] == "flash_update" for line in lines):
                    problems += check_flash(arguments.out)
                if any(line[0] == "resend_wait" for line in lines):
                    problems += check_resend_wait(arguments.out)
            except (CaseError, DecodeError, ValueError, StopIteration, KeyError, OSError) as error:
                problems.append(f"case check could not run: {error}")
    except CaseError as error:
        print(f"run_case: FAIL {arguments.case}: {error}")
        return 1

    if problems:
        print(f"run_case: FAIL {arguments.case}")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print(f"run_case: PASS {arguments.case}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
