#!/usr/bin/env python3
# ============================================================================
# check_netlist_crossings.py
# Synchronizer bits of the bounded buses after synthesis
# ============================================================================

import argparse
import sys
from collections import defaultdict

from check_routed_crossings import bit_ranges, load


def main():
    parser = argparse.ArgumentParser(description="Check that synthesis kept every bit of each bounded crossing.")
    parser.add_argument("--crossings", required=True, help="crossing list written by check_crossings.py --json")
    parser.add_argument("--netlist", required=True, help="flattened yosys JSON after synth_ecp5")
    parser.add_argument("--top", help="top module, by default the one marked top")
    arguments = parser.parse_args()

    crossings = load(arguments.crossings, "crossing list").get("crossings")
    modules = load(arguments.netlist, "netlist").get("modules", {})
    if not crossings:
        print("FAIL the crossing list is empty")
        return 1
    tops = [arguments.top] if arguments.top else \
        [name for name, module in modules.items() if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1 or tops[0] not in modules:
        print(f"FAIL cannot tell the top module of {arguments.netlist}, candidates {tops}")
        return 1
    module = modules[tops[0]]

    # Net names by bit, public names first
    names = defaultdict(list)
    for name, net in module.get("netnames", {}).items():
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            names[bit].append((net.get("hide_name", 0), label))

    # Every flip-flop with the net on its data input
    flops = []
    for name, cell in module.get("cells", {}).items():
        if cell["type"] == "TRELLIS_FF":
            data = cell["connections"].get("DI", [])
            flops.append((name, min(names[data[0]])[1] if data and names.get(data[0]) else None))
    if not flops:
        print(f"FAIL no TRELLIS_FF in {arguments.netlist}, a netlist after synth_ecp5 is needed")
        return 1

    failures = []
    checked = 0
    for crossing in crossings:
        if crossing.get("bound_ns") is None:
            continue
        checked += 1
        registers = crossing["sinks"]
        found = [net for cell, net in flops
                 if any(cell == register or cell.startswith(register + "_") for register in registers)]
        missing = set(crossing.get("sources", [])) - set(found)
        if len(found) < crossing["bits"] or missing:
            failures.append(f"{crossing['instance']}: {len(found)} of {crossing['bits']} bits kept by synthesis"
                            + (f", none driven by {bit_ranges(missing)}" if missing else ""))

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"check_netlist_crossings: {len(failures)} of {checked} bounded crossings incomplete")
        return 1
    print(f"check_netlist_crossings: {checked} bounded crossings with every bit in the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
