#!/usr/bin/env python3
# ============================================================================
# check_pins.py
# Constraint file check against the bank plan
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

# ----------------------------------------------------------------------------
# Bank plan
# ----------------------------------------------------------------------------
# Each group: port pattern, allowed banks, IO_TYPE, and special pin rules.
GROUPS = [
    ("lane A",       r"lane_p\[([0-9]|1[01])\]",           {3},    "LVDS",     {}),
    ("lane B",       r"lane_p\[(1[2-9]|2[0-3])\]",         {6},    "LVDS",     {}),
    ("link clock A", r"link_a_clk_p",                      {3},    "LVDS",     {"pclk": True, "clock": True}),
    ("link clock B", r"link_b_clk_p",                      {6},    "LVDS",     {"pclk": True, "clock": True}),
    ("XOFF A",       r"xoff_p\[[01]\]",                    {2},    "LVDS",     {}),
    ("XOFF B",       r"xoff_p\[[23]\]",                    {7},    "LVDS",     {}),
    ("crystal",      r"clk_25m",                           {0, 1}, "LVCMOS33", {"pll_input": True, "clock": True}),
    ("SDRAM",        r"sdram_\w+(\[\d+\])?",               {0, 1}, "LVCMOS33", {}),
    ("RGMII clock",  r"rgmii_rxc",                         {0, 1}, "LVCMOS33", {"pclk": True, "clock": True}),
    ("RGMII",        r"rgmii_\w+(\[\d+\])?",               {0, 1}, "LVCMOS33", {}),
    ("management",   r"(mdc|mdio|phy_reset_n|program_n|led\[\d+\])", {4}, "LVCMOS33", {}),
    ("flash",        r"flash_cs_n",                        {8},    "LVCMOS33", {"function": "CSSPIN"}),
    ("flash",        r"flash_mosi",                        {8},    "LVCMOS33", {"function": "MOSI"}),
    ("flash",        r"flash_miso",                        {8},    "LVCMOS33", {"function": "MISO"}),
]

VCCIO = {
    "LVDS": 2.5,
    "LVCMOS33": 3.3,
    "LVCMOS25": 2.5,
    "LVCMOS18": 1.8,
    "LVCMOS15": 1.5,
    "LVCMOS12": 1.2,
}

# True LVDS output buffers exist only on the A/B pairs of the left and right banks.
LVDS_OUTPUT_BANKS = {2, 3, 6, 7}
COMPLEMENT = {"A": "B", "C": "D"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_top_ports(path):
    """Return {bit name: direction} from the ANSI port list of the top module."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+\w+\s*(?:import\s+[\w:*,\s]+;\s*)*(#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not match:
        raise CheckError(f"{path}: no module header found")
    ports = {}
    declaration = re.compile(
        r"^(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)$")
    for item in match.group(2).split(","):
        item = " ".join(item.split())
        if not item:
            continue
        found = declaration.match(item)
        if not found:
            raise CheckError(f"{path}: cannot parse port declaration '{item}'")
        direction, high, low, name = found.groups()
        if high is None:
            ports[name] = direction
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{index}]"] = direction
    return ports


def read_lpf(path):
    """Return locations, buffer settings, frequencies and a list of errors."""
    locations, buffers, frequencies, errors = {}, {}, {}, []
    text = Path(path).read_text()
    statements = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            statements.append((number, line))
    locate = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
    iobuf = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;$')
    frequency = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHz\s*;$')
    for number, line in statements:
        if found := locate.match(line):
            port, site = found.groups()
            if port in locations:
                errors.append(("duplicate-port", f"line {number}: {port} located twice"))
            locations[port] = (site, number)
        elif found := iobuf.match(line):
            port, settings = found.groups()
            values = dict(setting.split("=") for setting in settings.split())
            if port in buffers:
                errors.append(("duplicate-port", f"line {number}: {port} has two IOBUF lines"))
            buffers[port] = (values, number)
        elif found := frequency.match(line):
            kind, name, value = found.groups()
            frequencies[(kind, name)] = float(value)
        else:
            errors.append(("unparsed-line", f"line {number}: cannot parse '{line}'"))
    return locations, buffers, frequencies, errors


def read_package(path):
    """Return {ball: pin record} for the package, with bank and function."""
    database = json.loads(Path(path).read_text())
    if PACKAGE not in database.get("packages", {}):
        raise CheckError(f"{path}: package {PACKAGE} missing")
    metadata = {(entry["row"], entry["col"], entry["pio"]): entry
                for entry in database["pio_metadata"]}
    balls = {}
    by_position = {}
    for ball, position in database["packages"][PACKAGE].items():
        key = (position["row"], position["col"], position["pio"])
        if key not in metadata:
            raise CheckError(f"{path}: ball {ball} has no pio metadata")
        entry = metadata[key]
        balls[ball] = {
            "ball": ball,
            "bank": entry["bank"],
            "row": position["row"],
            "col": position["col"],
            "pio": position["pio"],
            "function": entry.get("function", ""),
        }
        by_position[key] = ball
    for record in balls.values():
        partner = COMPLEMENT.get(record["pio"]) or {"B": "A", "D": "C"}.get(record["pio"])
        record["partner"] = by_position.get((record["row"], record["col"], partner), "")
    return balls


def group_of(port):
    for name, pattern, banks, io_type, rules in GROUPS:
        if re.fullmatch(pattern, port):
            return name, banks, io_type, rules
    return None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check(top, lpf, iodb):
    ports = read_top_ports(top)
    locations, buffers, frequencies, errors = read_lpf(lpf)
    balls = read_package(iodb)

    def fail(code, message):
        errors.append((code, message))

    for port in ports:
        if port not in locations:
            fail("no-site", f"{port} has no LOCATE")
        if port not in buffers or "IO_TYPE" not in buffers[port][0]:
            fail("no-io-type", f"{port} has no IOBUF IO_TYPE")
    for port in set(locations) | set(buffers):
        if port not in ports:
            fail("unknown-port", f"{port} is constrained but is not a port of the top")

    owner = {}
    bank_voltage = {}
    for port, (site, number) in sorted(locations.items(), key=lambda item: item[1][1]):
        if port not in ports:
            continue
        if site in owner:
            fail("duplicate-site", f"line {number}: {port} and {owner[site]} both on {site}")
            continue
        owner[site] = port
        if site not in balls:
            fail("not-in-package", f"line {number}: {port} on {site}, which is not a {PACKAGE} I/O ball")
            continue
        pin = balls[site]

        group = group_of(port)
        if group is None:
            fail("no-group", f"{port} belongs to no group of the bank plan")
            continue
        group_name, banks, expected_type, rules = group
        if pin["bank"] not in banks:
            fail("wrong-bank", f"{port} ({group_name}) on {site} in bank {pin['bank']}, "
                               f"plan allows bank {sorted(banks)}")

        io_type = buffers.get(port, ({}, 0))[0].get("IO_TYPE")
        if io_type is None:
            continue
        if io_type not in VCCIO:
            fail("unknown-io-type", f"{port} has IO_TYPE={io_type}, which this check does not know")
            continue
        if io_type != expected_type:
            fail("wrong-io-type", f"{port} ({group_name}) is {io_type}, plan says {expected_type}")
        bank_voltage.setdefault(pin["bank"], {}).setdefault(VCCIO[io_type], []).append(port)

        if io_type == "LVDS":
            if pin["pio"] not in COMPLEMENT:
                fail("not-true-pin", f"{port} on {site} (PIO {pin['pio']}) is the complement of its pair")
            elif ports[port] != "input" and not (pin["pio"] == "A" and pin["bank"] in LVDS_OUTPUT_BANKS):
                fail("lvds-output-pin", f"{port} on {site} (PIO {pin['pio']}, bank {pin['bank']}) "
                                        f"has no true LVDS output buffer")
            if pin["partner"] in {other for other, _ in locations.values()}:
                fail("complement-used", f"{port} on {site} needs {pin['partner']} for its complement")

        if rules.get("pclk") and not pin["function"].startswith("PCLKT"):
            fail("not-pclk", f"{port} on {site} ({pin['function'] or 'no function'}) is not a PCLKT pin")
        if rules.get("pll_input") and not re.fullmatch(r"\w+_GPLL\dT_IN", pin["function"]):
            fail("not-pll-input", f"{port} on {site} ({pin['function'] or 'no function'}) is not a PLL input")
        # A configuration pin must be the ball of that function, because
        # the flash is wired to the master SPI balls for booting
        if rules.get("function") and rules["function"] not in pin["function"].split("/"):
            fail("wrong-function", f"{port} on {site} ({pin['function'] or 'no function'}) "
                                   f"is not the {rules['function']} ball")
        if rules.get("clock") and ("PORT", port) not in frequencies:
            fail("no-frequency", f"clock input {port} has no FREQUENCY PORT constraint")

    for bank, voltages in sorted(bank_voltage.items()):
        if len(voltages) > 1:
            summary = ", ".join(f"{voltage} V: {ports_[0]}" for voltage, ports_ in sorted(voltages.items()))
            fail("mixed-vccio", f"bank {bank} mixes VCCIO ({summary})")

    return ports, locations, buffers, frequencies, balls, bank_voltage, errors


def main():
    parser = argparse.ArgumentParser(description="Check the constraint file against the device and the bank plan.")
    parser.add_argument("--top", required=True, help="SystemVerilog file of the top module")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--expect", help="error code that must be reported, for broken cases")
    arguments = parser.parse_args()

    try:
        ports, locations, _, frequencies, _, bank_voltage, errors = check(
            arguments.top, arguments.lpf, arguments.iodb)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"check_pins: cannot run: {error}", file=sys.stderr)
        return 2

    for code, message in errors:
        print(f"check_pins: [{code}] {message}")

    if arguments.expect:
        codes = {code for code, _ in errors}
        if arguments.expect in codes:
            print(f"check_pins: {arguments.lpf} fails with [{arguments.expect}] as expected")
            return 0
        print(f"check_pins: {arguments.lpf} was expected to fail with [{arguments.expect}]", file=sys.stderr)
        return 1

    if errors:
        print(f"check_pins: {len(errors)} errors in {arguments.lpf}", file=sys.stderr)
        return 1
    banks = ", ".join(f"{bank} at {next(iter(v))} V" for bank, v in sorted(bank_voltage.items()))
    print(f"check_pins: {len(ports)} ports on {len(locations)} balls, "
          f"{len(frequencies)} clock constraints, banks {banks}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
