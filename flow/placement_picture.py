#!/usr/bin/env python3
# ============================================================================
# placement_picture.py
# Placement map coloured by unit
# ============================================================================

import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

# Unit colours, matched on the first hierarchy level of the cell name
UNITS = [
    ("lanes",        (230, 120, 40)),
    ("merge",        (40, 110, 220)),
    ("encoder",      (40, 170, 80)),
    ("slot_builder", (120, 200, 90)),
    ("spill",        (160, 60, 180)),
    ("sdram",        (200, 120, 220)),
    ("mac",          (220, 50, 60)),
    ("regs",         (120, 120, 120)),
]
OTHER = (30, 30, 30)
EMPTY = (250, 250, 250)


def unit_of(name):
    head = re.split(r"[.\\/]", name.lstrip("\\"), maxsplit=1)[0]
    for unit, colour in UNITS:
        if head.startswith(unit):
            return unit, colour
    return "other", OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width]
                                    for value in pixel) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="nextpnr --write JSON")
    parser.add_argument("--output", required=True)
    parser.add_argument("--scale", type=int, default=4)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit("placement_picture: expected one flattened module")
    cells = next(iter(modules.values())).get("cells", {})

    # Tiles
    votes = defaultdict(Counter)
    placed = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit(f"placement_picture: unparsed bel {bel!r}")
        unit, _ = unit_of(name)
        votes[(int(match.group(1)), int(match.group(2)))][unit] += 1
        placed += 1
    if not placed:
        sys.exit("placement_picture: no placed cells")

    columns = 1 + max(x for x, _ in votes)
    rows = 1 + max(y for _, y in votes)
    colours = dict(UNITS)
    colours["other"] = OTHER
    scale = arguments.scale
    width, height = columns * scale, rows * scale
    pixels = [EMPTY] * (width * height)
    for (x, y), count in votes.items():
        colour = colours[count.most_common(1)[0][0]]
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                pixels[(y * scale + dy) * width + x * scale + dx] = colour
    write_png(arguments.output, width, height, pixels)

    totals = Counter()
    for count in votes.values():
        totals.update(count)
    print(f"{placed} placed cells on {len(votes)} tiles, {columns} x {rows}")
    for unit, number in totals.most_common():
        print(f"  {unit:14} {number}")


if __name__ == "__main__":
    main()
