#!/usr/bin/env python3
# ============================================================================
# control_sets.py
# Flip-flop control sets against the logic tiles
# ============================================================================

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict

# nextpnr-ecp5 0.11 accepts the flip-flops of one logic tile only when all
# eight share clock, LSR net, inversions and the asynchronous mode, and the
# two of one slice share CE. A small set therefore holds a whole tile.
TILE_FLIP_FLOPS = 8
SLICE_FLIP_FLOPS = 2
SLICES_PER_TILE = 4
LOGIC_TILES = 10455
SMALL_SET = 4


class NetlistError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================
def load(path, top):
    with open(path) as handle:
        netlist = json.load(handle)
    modules = netlist.get("modules", {})
    if top not in modules:
        raise NetlistError(f"top module {top} is not in {path}")
    module = modules[top]
    hierarchy = [cell["type"] for cell in module["cells"].values() if cell["type"] in modules
                 and not modules[cell["type"]].get("attributes", {}).get("blackbox")]
    if hierarchy:
        raise NetlistError(f"{len(hierarchy)} instances of kept modules remain, flatten the netlist first")
    return module


def net_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    return names


def lut_resets(module):
    """Flip-flops whose LSR comes from a LUT4 of one live input.

    Such a LUT is an inverter or a buffer of a reset net. Every copy of it
    makes a new LSR net and so a control set of its own, where the slice's
    LSR inversion would have shared the net.
    """
    one_input = set()
    for cell in module["cells"].values():
        if cell["type"] != "LUT4":
            continue
        connections = cell["connections"]
        if "Z" not in connections:
            raise NetlistError("a LUT4 has no Z connection")
        live = [port for port in "ABCD" if connections.get(port, ["0"])[0] not in ("0", "1", "x")]
        if len(live) == 1:
            one_input.add(connections["Z"][0])
    return sum(1 for cell in module["cells"].values()
               if cell["type"] == "TRELLIS_FF" and cell["connections"].get("LSR", ["0"])[0] in one_input)


def control_sets(module):
    """Flip-flop counts by tile control set and, inside it, by CE."""
    sets = defaultdict(Counter)
    for name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        connections = cell["connections"]
        parameters = cell["parameters"]
        if "CLK" not in connections or "Q" not in connections:
            raise NetlistError(f"flip-flop {name} has no CLK or Q connection")
        key = (connections["CLK"][0], connections.get("LSR", ["0"])[0], parameters.get("SRMODE", "LSR_OVER_CE"),
               parameters.get("CLKMUX", "CLK"), parameters.get("LSRMUX", "LSR"))
        enable = (connections.get("CE", ["1"])[0], parameters.get("CEMUX", "CE"))
        sets[key][enable] += 1
    if not sets:
        raise NetlistError("the netlist holds no TRELLIS_FF")
    return sets


# ============================================================================
# Report
# ============================================================================
def summarize(sets, names):
    rows = defaultdict(lambda: Counter())
    small = Counter()
    for key, enables in sets.items():
        clock = names.get(key[0], str(key[0]))
        reset = "none" if key[1] in ("0", "1", "x") else "async" if key[2] == "ASYNC" else "sync"
        slices = sum(math.ceil(count / SLICE_FLIP_FLOPS) for count in enables.values())
        row = rows[(clock, reset)]
        row["sets"] += 1
        row["flip-flops"] += sum(enables.values())
        row["slices"] += slices
        row["tiles"] += math.ceil(slices / SLICES_PER_TILE)
        if sum(enables.values()) <= SMALL_SET:
            row["small"] += 1
            small[re.sub(r"\[\d+\]", "[]", names.get(key[1], str(key[1])))] += 1
    return rows, small


def report(rows, small):
    lines = ["Control sets by clock and reset", ""]
    header = f"{'clock':<12} {'reset':<6} {'sets':>6} {'small':>6} {'flip-flops':>11} {'slices':>7} {'tiles':>6}"
    lines += [header, "-" * len(header)]
    total = Counter()
    for (clock, reset), row in sorted(rows.items(), key=lambda item: -item[1]["tiles"]):
        lines.append(f"{clock:<12} {reset:<6} {row['sets']:>6,} {row['small']:>6,} {row['flip-flops']:>11,} "
                     f"{row['slices']:>7,} {row['tiles']:>6,}")
        total.update(row)
    lines.append("-" * len(header))
    lines.append(f"{'total':<19} {total['sets']:>6,} {total['small']:>6,} {total['flip-flops']:>11,} "
                 f"{total['slices']:>7,} {total['tiles']:>6,}")
    lines.append("")
    lines.append(f"Tiles held by flip-flops: {total['tiles']:,} of {LOGIC_TILES:,} "
                 f"({100 * total['tiles'] / LOGIC_TILES:.1f} percent)")
    lines.append(f"Sets of {SMALL_SET} flip-flops or fewer: {total['small']:,}, each holding a tile of its own")
    lines.append("")
    lines.append("Small sets by reset net, instance indices folded")
    lines.append("")
    for name, count in small.most_common(20):
        lines.append(f"{count:>5}  {name}")
    return lines, total


def main():
    parser = argparse.ArgumentParser(description="Flip-flop control sets against the logic tiles")
    parser.add_argument("--netlist", required=True, help="flattened synthesized netlist (JSON)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--text", help="report file")
    parser.add_argument("--max-lut-resets", type=int,
                        help="fail when more flip-flops than this take their LSR from a LUT of one input")
    args = parser.parse_args()

    try:
        module = load(args.netlist, args.top)
        rows, small = summarize(control_sets(module), net_names(module))
        through_luts = lut_resets(module)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"control_sets: {error}", file=sys.stderr)
        return 1

    lines, _ = report(rows, small)
    lines.append("")
    lines.append(f"Flip-flops with their LSR from a LUT of one input: {through_luts:,}")
    text = "\n".join(lines) + "\n"
    if args.text:
        with open(args.text, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    if args.max_lut_resets is not None and through_luts > args.max_lut_resets:
        print(f"control_sets: {through_luts} flip-flops take their LSR from a LUT of one input, "
              f"at most {args.max_lut_resets} allowed", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
