#!/usr/bin/env python3
# ============================================================================
# compare_rate.py
# Rate runs of two builds compared event by event
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from trc_model.decoder import DecodeError, decode_sessions  # noqa: E402

# Report lines that depend on the machine rather than the design
MACHINE_LINES = ("Real time", "Result")


def logged_events(run: Path) -> list:
    datagrams = [bytes.fromhex(line) for line in (run / "host_datagrams.hex").read_text().split()]
    return [event for session in decode_sessions(datagrams) for event in session.events]


def report_figures(run: Path) -> list:
    lines = (run / "report.txt").read_text().splitlines()
    return [line for line in lines if line.strip() and not line.startswith(MACHINE_LINES)
            and not line.startswith("problem:")]


def compare_runs(first: Path, second: Path) -> list:
    problems = []

    # Every run must have passed its own checks
    for run in (first, second):
        result = (run / "report.txt").read_text().splitlines()[0]
        if not result.endswith("PASS"):
            problems.append(f"{run}: {result.strip()}")

    # Decoded events in log order
    try:
        events = [logged_events(run) for run in (first, second)]
    except (DecodeError, OSError, ValueError) as error:
        return problems + [f"log cannot be decoded: {error}"]
    if len(events[0]) != len(events[1]):
        problems.append(f"{len(events[0])} events logged against {len(events[1])}")
    for index, (one, other) in enumerate(zip(*events)):
        if one != other:
            problems.append(f"event {index} differs: lane {one.lane} at {one.timestamp:#x} "
                            f"against lane {other.lane} at {other.timestamp:#x}")
            break

    # Lane counters and the lane model's figures
    counters = [json.loads((run / "counters.json").read_text()) for run in (first, second)]
    for lane in sorted(set(counters[0]) | set(counters[1]), key=int):
        if counters[0].get(lane) != counters[1].get(lane):
            problems.append(f"lane {lane} counters differ: {counters[0].get(lane)} against {counters[1].get(lane)}")

    # Report figures other than wall time
    figures = [report_figures(run) for run in (first, second)]
    for one, other in zip(*figures):
        if one != other:
            problems.append(f"report differs:\n  {one}\n  {other}")
    if len(figures[0]) != len(figures[1]):
        problems.append("reports differ in length")
    return problems


def main() -> int:
    parser = argparse.ArgumentParser(description="Compare two rate runs of the same seed and length")
    parser.add_argument("first", type=Path, help="output folder of the reference run")
    parser.add_argument("second", type=Path, help="output folder of the run under test")
    arguments = parser.parse_args()

    try:
        problems = compare_runs(arguments.first, arguments.second)
    except (OSError, ValueError, KeyError, IndexError) as error:
        problems = [f"comparison could not run: {error}"]

    same_log = False
    try:
        same_log = ((arguments.first / "host_datagrams.hex").read_bytes()
                    == (arguments.second / "host_datagrams.hex").read_bytes())
    except OSError:
        pass
    print(f"Datagram logs   {'identical' if same_log else 'differ'}")
    for problem in problems:
        print(f"problem: {problem}")
    print(f"Comparison      {'PASS' if not problems else 'FAIL'}")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
