#!/usr/bin/env python3
# ============================================================================
# check_routed_crossings.py
# Routed delay bounds of the synchronized buses
# ============================================================================

import argparse
import json
import re
import sys


# Clock, reset and enable pins carry no crossing data
CONTROL_PORTS = {"CLK", "LSR", "CE", "CLKA", "CLKB", "RSTA", "RSTB", "CEA", "CEB"}


def load(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL cannot read the {what} {path}: {error}")


def bit_ranges(names):
    """Name a set of bus bits compactly, held[15:1] for held[1] to held[15]."""
    buses = {}
    singles = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    parts = []
    for bus, indices in sorted(buses.items()):
        indices.sort()
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            parts.append(f"{bus}[{previous}:{start}]" if previous != start else f"{bus}[{start}]")
            if index is not None:
                start = previous = index
    return ", ".join(parts + sorted(singles))


def main():
    parser = argparse.ArgumentParser(description="Check the routed delay into each bounded synchronizer.")
    parser.add_argument("--crossings", required=True, help="crossing list written by check_crossings.py --json")
    parser.add_argument("--report", required=True, help="nextpnr --report file made with --detailed-timing-report")
    parser.add_argument("--clock-to-out", type=float, default=1.0,
                        help="source clock-to-out and destination setup added to each net delay, ns")
    arguments = parser.parse_args()

    crossings = load(arguments.crossings, "crossing list").get("crossings")
    report = load(arguments.report, "routed report")
    if not crossings:
        print("FAIL the crossing list is empty")
        return 1
    nets = report.get("detailed_net_timings")
    if nets is None:
        print("FAIL the report has no detailed_net_timings, run nextpnr with --detailed-timing-report")
        return 1

    # Each endpoint of a routed net, by the register it enters
    endpoints = []
    for net in nets:
        for endpoint in net.get("endpoints", []):
            endpoints.append((endpoint.get("cell", ""), endpoint.get("port", ""), endpoint.get("delay"), net["net"]))

    failures = []
    rows = [("Instance", "From", "To", "Bits", "Worst ns", "Skew ns", "Bound ns", "Result")]
    checked = 0
    for crossing in crossings:
        bound = crossing.get("bound_ns")
        if bound is None:
            continue
        instance = crossing["instance"]
        registers = crossing["sinks"]
        delays = []
        driven = set()
        for cell, port, delay, net in endpoints:
            if port in CONTROL_PORTS:
                continue
            if not any(cell == register or cell.startswith(register + "_") for register in registers):
                continue
            if not isinstance(delay, list) or len(delay) != 2:
                failures.append(f"{instance}: endpoint {cell} of {net} has no delay pair")
                continue
            delays.append(float(delay[1]))
            driven.add(net)

        # The source registers that drive no endpoint name the missing bits
        if len(delays) < crossing["bits"]:
            missing = bit_ranges(set(crossing.get("sources", [])) - driven)
            failures.append(f"{instance}: {len(delays)} of {crossing['bits']} bits found in the routed report"
                            + (f", no endpoint driven by {missing}" if missing else ""))
        if not delays:
            rows.append((instance, crossing["from"], crossing["to"], 0, "--", "--", f"{bound:.2f}", "FAIL"))
            continue
        checked += 1
        worst = max(delays) + arguments.clock_to_out
        skew = max(delays) - min(delays)
        result = "pass" if worst < bound and len(delays) >= crossing["bits"] else "FAIL"
        if worst >= bound:
            failures.append(f"{instance}: {worst:.2f} ns against a bound of {bound:.2f} ns")
        rows.append((instance, crossing["from"], crossing["to"], len(delays),
                     f"{worst:.2f}", f"{skew:.2f}", f"{bound:.2f}", result))

    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())

    if checked == 0:
        failures.append("no bounded crossing was found in the routed report")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"check_routed_crossings: {len(failures)} failures")
        return 1
    print(f"check_routed_crossings: {checked} bounded crossings within their bounds "
          f"(net delay plus {arguments.clock_to_out:.1f} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
