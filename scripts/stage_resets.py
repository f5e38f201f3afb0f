#!/usr/bin/env python3
# ============================================================================
# stage_resets.py
# Final reset stages used as synchronous resets
# ============================================================================

import argparse
import json
import sys
from collections import defaultdict

STAGE_MODULE = "trc_reset_stage"
SYNCHRONIZERS = ("trc_reset_sync", "trc_sync")
LUT_INPUTS = ("A", "B", "C", "D")
# A cone is evaluated as truth tables of 2 ** leaves bits, so a wider cone
# stops the check rather than passing unevaluated
MAX_LEAVES = 20


class NetlistError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================
def load(path, top):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    modules = netlist.get("modules", {})
    if top not in modules:
        raise NetlistError(f"top module {top} is not in {path}")
    module = modules[top]
    hierarchy = [cell["type"] for cell in module.get("cells", {}).values() if cell["type"] in modules
                 and not modules[cell["type"]].get("attributes", {}).get("blackbox")]
    if hierarchy:
        raise NetlistError(f"{len(hierarchy)} instances of kept modules remain, flatten the netlist first")
    return module


def parameter(cell, name, default):
    return str(cell.get("parameters", {}).get(name, default)).strip()


def instance(name, cell):
    """Dotted path of a flattened cell. Kept modules leave spaces in its name."""
    return cell.get("attributes", {}).get("hdlname", name).replace(" ", ".")


def scopes(module):
    """Instance paths by module, from the scope cells that flatten leaves."""
    found = defaultdict(list)
    for name, cell in module["cells"].items():
        if cell["type"] == "$scopeinfo":
            found[cell.get("attributes", {}).get("module", "").split("$")[0]].append(name)
    return found


def stage_outputs(module, names):
    """Output bit, chain bits and unit of every trc_reset_stage."""
    netnames = module.get("netnames", {})
    stages = {}
    for name in names:
        output = netnames.get(f"{name}.rst_n")
        if output is None or not isinstance(output["bits"][0], int):
            raise NetlistError(f"reset stage {name} has no driven rst_n net")
        chain = netnames.get(f"{name}.chain")
        if chain is None:
            raise NetlistError(f"reset stage {name} has no chain net")
        unit = name.rsplit(".", 1)[0] if "." in name else ""
        stages[name] = (output["bits"][0], {bit for bit in chain["bits"] if isinstance(bit, int)}, unit)
    if not stages:
        raise NetlistError(f"no {STAGE_MODULE} instance in the netlist")
    return stages


# ============================================================================
# Combinational cones
# ============================================================================
class Logic:
    """LUT4 drivers and fan-out, with every other cell output a cone leaf."""

    def __init__(self, module):
        self.luts = {}
        self.carries = {}
        self.readers = defaultdict(list)
        for name, cell in module["cells"].items():
            connections = cell.get("connections", {})
            if cell["type"] == "LUT4":
                if "Z" not in connections:
                    raise NetlistError(f"LUT4 {name} has no Z connection")
                init = int(str(cell["parameters"]["INIT"]), 2)
                inputs = [connections.get(port, ["0"])[0] for port in LUT_INPUTS]
                self.luts[connections["Z"][0]] = (name, init, inputs)
                for bit in inputs:
                    if isinstance(bit, int):
                        self.readers[bit].append(connections["Z"][0])
            elif cell["type"] == "CCU2C":
                # A carry cell passes a stage on, but is a leaf of the cone
                outputs = [connections[port][0] for port in ("S0", "S1", "COUT") if port in connections]
                for port, bits in connections.items():
                    if port not in ("S0", "S1", "COUT") and isinstance(bits[0], int):
                        self.readers[bits[0]].extend(outputs)
                for bit in outputs:
                    self.carries[bit] = name

    def forward(self, bit):
        """Every LUT or carry output that depends on a bit without a register between."""
        reached = set()
        pending = [bit]
        while pending:
            for output in self.readers.get(pending.pop(), ()):
                if output not in reached:
                    reached.add(output)
                    pending.append(output)
        return reached

    def constant(self, target, stage, reach, level):
        """The value of target with the stage at a level, or None if it can still change.

        Only the LUTs between the stage and the target are evaluated. Every
        other input of theirs is taken as free, which can only find fewer
        constants than there are, so a constant found here is one.
        """
        order = []
        leaves = []
        seen = set()

        def visit(bit):
            if bit in seen:
                return
            seen.add(bit)
            if bit == stage or not isinstance(bit, int):
                return
            if bit in self.luts and bit in reach:
                for source in self.luts[bit][2]:
                    visit(source)
                order.append(bit)
            else:
                leaves.append(bit)

        visit(target)
        if len(leaves) > MAX_LEAVES:
            raise NetlistError(f"cone of {len(leaves)} leaves between a stage and net {target}, "
                               f"at most {MAX_LEAVES} are evaluated")

        size = 1 << len(leaves)
        everything = (1 << size) - 1
        values = {stage: everything if level else 0, "0": 0, "1": everything, "x": None}
        for index, leaf in enumerate(leaves):
            width = 2 << index
            pattern = ((1 << (width // 2)) - 1) << (width // 2)
            while width < size:
                pattern |= pattern << width
                width *= 2
            values[leaf] = pattern

        for bit in order:
            _, init, inputs = self.luts[bit]
            tables = [values.get(source) for source in inputs]
            if any(table is None for table in tables):
                return None
            result = 0
            for row in range(16):
                if init >> row & 1:
                    term = everything
                    for position, table in enumerate(tables):
                        term &= table if row >> position & 1 else ~table & everything
                    result |= term
            values[bit] = result

        value = values.get(target)
        if value == 0:
            return 0
        if value == everything:
            return 1
        return None


# ============================================================================
# Check
# ============================================================================
def check(module):
    found = scopes(module)
    stages = stage_outputs(module, found[STAGE_MODULE])
    synchronizers = tuple(name + "." for kind in SYNCHRONIZERS for name in found[kind])
    logic = Logic(module)
    cells = module["cells"]

    chain_bits = set()
    for _, chain, _ in stages.values():
        chain_bits |= chain
    stage_clock = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF" and cell["connections"].get("Q", [None])[0] in chain_bits:
            stage_clock[cell["connections"]["Q"][0]] = cell["connections"].get("CLK", [None])[0]

    # Bits that each stage reaches without a register between
    touched = defaultdict(set)
    reach = {}
    for name, (output, _, _) in stages.items():
        reach[name] = logic.forward(output)
        for bit in reach[name] | {output}:
            touched[bit].add(name)

    findings = []
    flops = 0
    examined = 0
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        flops += 1
        connections = cell["connections"]
        if connections.get("Q", [None])[0] in chain_bits:
            continue
        lsr = connections.get("LSR", ["0"])[0]
        data = connections.get("DI", ["0"])[0]
        enable = connections.get("CE", ["1"])[0]
        clock = connections.get("CLK", [None])[0]
        synchronous = parameter(cell, "SRMODE", "LSR_OVER_CE") != "ASYNC"
        enable_mux = parameter(cell, "CEMUX", "1")

        if synchronous and isinstance(lsr, int):
            for stage in sorted(touched.get(lsr, ())):
                findings.append(f"{stage}.rst_n drives the synchronous LSR of {name}")

        # Only flip-flops of the stage's own unit and clock, outside any
        # synchronizer, read the stage as a reset. Elsewhere it is a ready.
        path = instance(name, cell)
        if path.startswith(synchronizers) or enable_mux == "0":
            continue
        for stage in sorted(touched.get(data, ())):
            output, _, unit = stages[stage]
            if not path.startswith(unit + "." if unit else "") or clock != stage_clock.get(output):
                continue
            examined += 1

            # A register of the stage itself is not a reset, so the data
            # must still depend on other inputs while the stage is high
            value = logic.constant(data, output, reach[stage], 0)
            if value is None or logic.constant(data, output, reach[stage], 1) is not None:
                continue
            if enable_mux != "1" and isinstance(enable, int) and stage in touched.get(enable, ()):
                held = logic.constant(enable, output, reach[stage], 0)
                if held is not None and held == (1 if enable_mux == "INV" else 0):
                    continue
            findings.append(f"{stage}.rst_n low loads {value} into {name}, a synchronous reset folded into its data")
    if flops == 0:
        raise NetlistError("the netlist holds no TRELLIS_FF")
    return stages, flops, examined, findings


def main():
    parser = argparse.ArgumentParser(description="Fail on a final reset stage used as a synchronous reset")
    parser.add_argument("--netlist", required=True, help="flattened synthesized netlist (JSON)")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    try:
        module = load(arguments.netlist, arguments.top)
        stages, flops, examined, findings = check(module)
    except (NetlistError, KeyError, ValueError, TypeError, IndexError) as error:
        print(f"stage_resets: FAIL, {error}")
        return 1

    print(f"stage_resets: {arguments.netlist}")
    print(f"  {len(stages)} reset stages, {flops} flip-flops, {examined} data inputs reached by a stage")
    for finding in findings:
        print(f"stage_resets: FAIL, {finding}")
    if findings:
        return 1
    print("stage_resets: no reset stage is a synchronous reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
