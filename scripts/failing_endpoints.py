#!/usr/bin/env python3
# ============================================================================
# failing_endpoints.py
# Failing endpoints of a routed design, grouped by register
# ============================================================================

import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="nextpnr report with detailed net timings")
parser.add_argument("--clock", required=True, help="clock net name without the global prefix")
parser.add_argument("--period", required=True, type=float, help="required arrival in ns")
parser.add_argument("--top", type=int, default=30, help="groups to list")
args = parser.parse_args()

with open(args.report) as handle:
    report = json.load(handle)
if "detailed_net_timings" not in report:
    sys.exit("failing_endpoints: no detailed net timings in " + args.report)

# Instance indices and the cell suffixes of the mapping are folded, so that
# one register of every lane or leaf makes one group.
def group_name(cell, port):
    name = re.sub(r"\[\d+\]", "[]", cell)
    name = re.sub(r"_(TRELLIS_FF|DP16KD|LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_RAMW).*", "", name)
    name = re.sub(r"\.block_ram.*|\.memory\..*", ".<ram>", name)
    return name + "." + re.sub(r"\d+$", "", port)

event = "posedge $glbnet$" + args.clock
count = collections.Counter()
worst = {}
endpoints = 0
for net in report["detailed_net_timings"]:
    for endpoint in net["endpoints"]:
        if endpoint["event"] != event:
            continue
        endpoints += 1
        arrival = endpoint["delay"][1]
        if arrival <= args.period:
            continue
        group = group_name(endpoint["cell"], endpoint["port"])
        count[group] += 1
        worst[group] = max(worst.get(group, 0.0), arrival)

if endpoints == 0:
    sys.exit("failing_endpoints: no endpoint of " + args.clock)

print(f"{args.clock}: {sum(count.values())} of {endpoints} endpoints arrive after {args.period:.2f} ns")
print(f"{'worst ns':>9}  {'count':>6}  register.port")
for group in sorted(count, key=lambda name: -worst[name])[:args.top]:
    print(f"{worst[group]:9.2f}  {count[group]:6d}  {group}")
