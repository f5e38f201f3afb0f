#!/usr/bin/env python3
# ============================================================================
# summary.py
# Short text summary of a nextpnr run
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

RESOURCES = [
    ("LUTs",           "TRELLIS_COMB"),
    ("FFs",            "TRELLIS_FF"),
    ("EBR",            "DP16KD"),
    ("I/O",            "TRELLIS_IO"),
    ("PLLs",           "EHXPLLL"),
    ("global clocks",  "DCCA"),
    ("edge clocks",    "ECLKSYNCB"),
    ("edge buffers",   "TRELLIS_ECLKBUF"),
    ("clock dividers", "CLKDIVF"),
]


class SummaryError(Exception):
    pass


# The RGMII receive clock is constrained at its pin and timed on the net
# behind its input buffer
CLOCK_ALIASES = {"rx_clk": "rgmii_rxc"}


def clock_name(net):
    name = net.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")
    return CLOCK_ALIASES.get(name, name)


def constrained_clocks(lpf):
    clocks = {}
    for line in Path(lpf).read_text().splitlines():
        found = re.match(r'\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHz', line)
        if found:
            clocks[found.group(2)] = float(found.group(3))
    if not clocks:
        raise SummaryError(f"{lpf}: no FREQUENCY constraints")
    return clocks


def summarize(report_path, log_path, lpf, io_only):
    report = json.loads(Path(report_path).read_text())
    log = Path(log_path).read_text()
    failures = []
    lines = []

    for section in ("fmax", "utilization"):
        if section not in report:
            raise SummaryError(f"{report_path}: section '{section}' missing")
    if "Program finished normally" not in log or "Routing complete" not in log:
        raise SummaryError(f"{log_path}: the run did not finish routing")

    # Clocks
    achieved = {clock_name(net): values for net, values in report["fmax"].items()}
    lines.append("Clock                      Constraint    Achieved   Result")
    for name, target in constrained_clocks(lpf).items():
        if name in achieved:
            # Judged against the LPF, because a routed netlist may carry
            # other targets than the LPF gives
            value = achieved[name]["achieved"]
            result = "pass" if value >= target else "FAIL"
            if result == "FAIL":
                failures.append(f"{name} reaches {value:.1f} MHz against {target:g} MHz")
            lines.append(f"{name:<26} {target:7.1f} MHz {value:7.1f} MHz   {result}")
        elif name in io_only:
            lines.append(f"{name:<26} {target:7.1f} MHz         --   no fabric registers")
        else:
            failures.append(f"{name} is constrained but missing from the timing report")
            lines.append(f"{name:<26} {target:7.1f} MHz         --   MISSING")
    for name in sorted(set(achieved) - set(constrained_clocks(lpf))):
        failures.append(f"{name} is timed but has no FREQUENCY constraint")
        lines.append(f"{name:<26}          --  {achieved[name]['achieved']:7.1f} MHz   UNCONSTRAINED")

    # Hold
    # nextpnr prints a hold section only when a path violates, so a finished
    # run without one has none.
    found = re.search(r"(\d+) Hold/min time violations", log)
    hold = int(found.group(1)) if found else 0
    if hold:
        failures.append(f"{hold} hold violations")
    lines.append("")
    lines.append(f"Hold violations            {hold}")

    # Utilization
    lines.append("")
    lines.append("Resource         Cell               Used   Available")
    utilization = report["utilization"]
    for label, cell in RESOURCES:
        if cell not in utilization:
            raise SummaryError(f"{report_path}: utilization of {cell} missing")
        used, available = utilization[cell]["used"], utilization[cell]["available"]
        lines.append(f"{label:<16} {cell:<16} {used:6d}   {available:9d}")

    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Summarize a nextpnr report and log.")
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--io-only", default="", help="comma-separated clocks that reach no fabric register")
    parser.add_argument("--output")
    arguments = parser.parse_args()

    io_only = {name for name in arguments.io_only.split(",") if name}
    try:
        lines, failures = summarize(arguments.report, arguments.log, arguments.lpf, io_only)
    except (OSError, ValueError, KeyError, SummaryError) as error:
        print(f"summary: cannot run: {error}", file=sys.stderr)
        return 2

    lines += [""] + [f"FAIL: {failure}" for failure in failures]
    lines.append("Result: " + ("fail" if failures else "pass"))
    text = "\n".join(lines) + "\n"
    if arguments.output:
        Path(arguments.output).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
