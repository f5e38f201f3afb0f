#!/usr/bin/env python3
# ============================================================================
# check_crossings.py
# Clock domain crossing check on a yosys netlist
# ============================================================================

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

# ============================================================================
# Cell library
# ============================================================================
FLOPS = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
    "$sdffce", "$dffsr", "$dffsre",
}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}
FLOP_DATA = ("D", "EN", "SRST", "AD")
FLOP_ASYNC = ("ARST", "ALOAD", "SET", "CLR")
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux", "$tribuf", "$pmux"}
IGNORED = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$meminit", "$meminit_v2",
           "$specify2", "$specify3", "$specrule"}

# Primitive ports: "clock" inputs, "sampled:<clock>" inputs, "control:<clock>"
# asynchronous controls of a clock primitive, "free" inputs with no clock,
# and outputs that are a "clock" source, "derived:<input>" clock, "sync:<clock>"
# data, "async" data or "comb:<inputs>" pass-through.
PRIMITIVES = {
    "EHXPLLL": {
        "CLKI": "clock", "CLKFB": "free", "PHASESEL1": "free", "PHASESEL0": "free",
        "PHASEDIR": "free", "PHASESTEP": "free", "PHASELOADREG": "free", "STDBY": "free",
        "PLLWAKESYNC": "free", "RST": "free", "ENCLKOP": "free", "ENCLKOS": "free",
        "ENCLKOS2": "free", "ENCLKOS3": "free",
        "CLKOP": "out:clock", "CLKOS": "out:clock", "CLKOS2": "out:clock", "CLKOS3": "out:clock",
        "LOCK": "out:async", "INTLOCK": "out:async", "REFCLK": "out:clock", "CLKINTFB": "out:clock",
    },
    "CLKDIVF": {"CLKI": "clock", "RST": "control:CLKI", "ALIGNWD": "control:CLKI", "CDIVX": "out:derived:CLKI"},
    "ECLKSYNCB": {"ECLKI": "clock", "STOP": "control:ECLKI", "ECLKO": "out:derived:ECLKI"},
    "DCCA": {"CLKI": "clock", "CE": "control:CLKI", "CLKO": "out:same:CLKI"},
    "IDDRX1F": {"D": "sampled:SCLK", "SCLK": "clock", "RST": "control:SCLK",
                "Q0": "out:sync:SCLK", "Q1": "out:sync:SCLK"},
    "IDDRX2F": {"D": "sampled:ECLK", "SCLK": "clock", "ECLK": "clock", "RST": "control:SCLK",
                "ALIGNWD": "sampled:SCLK", "Q0": "out:sync:SCLK", "Q1": "out:sync:SCLK",
                "Q2": "out:sync:SCLK", "Q3": "out:sync:SCLK"},
    "ODDRX1F": {"D0": "sampled:SCLK", "D1": "sampled:SCLK", "SCLK": "clock", "RST": "control:SCLK",
                "Q": "out:sync:SCLK"},
    "ODDRX2F": {"D0": "sampled:SCLK", "D1": "sampled:SCLK", "D2": "sampled:SCLK", "D3": "sampled:SCLK",
                "SCLK": "clock", "ECLK": "clock", "RST": "control:SCLK", "Q": "out:sync:SCLK"},
    "DELAYF": {"A": "free", "LOADN": "free", "MOVE": "free", "DIRECTION": "free",
               "Z": "out:comb:A", "CFLAG": "out:async"},
    "DELAYG": {"A": "free", "Z": "out:comb:A"},
    "USRMCLK": {"USRMCLKI": "free", "USRMCLKTS": "free"},
    "GSR": {"GSR": "free"},
    "SGSR": {"GSR": "free", "CLK": "free"},
}


class NetlistError(Exception):
    pass


# ============================================================================
# Netlist flattening
# ============================================================================
def module_base(name):
    if name.startswith("$paramod"):
        parts = name.split("\\")
        return parts[1] if len(parts) > 1 else name
    return name.split("$")[0]


class Design:
    def __init__(self, netlist, top):
        self.modules = netlist.get("modules")
        if not isinstance(self.modules, dict):
            raise NetlistError("no modules in the netlist")
        if top is None:
            tops = [n for n, m in self.modules.items() if int(str(m.get("attributes", {}).get("top", "0")), 2)]
            if len(tops) != 1:
                raise NetlistError(f"cannot tell the top module, candidates {tops}")
            top = tops[0]
        if top not in self.modules:
            raise NetlistError(f"top module {top} not in the netlist")
        self.top = top
        self.parent = [0, 1, 2, 3]
        self.constants = {"0": 0, "1": 1, "x": 2, "z": 3}
        self.cells = []
        self.names = defaultdict(list)
        self.top_ports = {}
        self.memories = {}
        self._elaborate(top, "", [], None)
        self._resolve()

    def _new(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants stay roots so that a tied net reads as its constant
        if second < 4:
            first, second = second, first
        self.parent[second] = first

    def _is_blackbox(self, module):
        attributes = module.get("attributes", {})
        return any(str(attributes.get(key, "0")).strip("0") for key in ("blackbox", "whitebox"))

    def _elaborate(self, module_name, path, scope, port_map):
        module = self.modules[module_name]
        local = {}

        def node(bit):
            if isinstance(bit, str):
                if bit not in self.constants:
                    raise NetlistError(f"unknown constant bit {bit!r} in {module_name}")
                return self.constants[bit]
            if bit not in local:
                local[bit] = self._new()
            return local[bit]

        # Ports
        for port_name, port in module.get("ports", {}).items():
            bits = [node(bit) for bit in port["bits"]]
            if port_map is None:
                self.top_ports[port_name] = (port["direction"], bits)
            elif port_name in port_map:
                for child, outer in zip(bits, port_map[port_name]):
                    self.union(child, outer)

        # Names, hidden ones excepted
        depth = path.count(".") + (1 if path else 0)
        for net_name, net in module.get("netnames", {}).items():
            if net.get("hide_name"):
                continue
            full = path + net_name
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str):
                    label = full if len(net["bits"]) == 1 else f"{full}[{index + net.get('offset', 0)}]"
                    self.names[node(bit)].append((depth, label))

        # Cells
        for cell_name, cell in module.get("cells", {}).items():
            cell_type = cell["type"]
            connections = {port: [node(bit) for bit in bits] for port, bits in cell["connections"].items()}
            instance = path + cell_name
            child = self.modules.get(cell_type)
            if child is not None and not self._is_blackbox(child):
                self._elaborate(cell_type, instance + ".", scope + [(instance, module_base(cell_type))], connections)
                continue
            if cell_type in IGNORED:
                continue
            directions = cell.get("port_directions")
            if directions is None and child is not None:
                directions = {name: port["direction"] for name, port in child.get("ports", {}).items()}
            if not cell_type.startswith("$") and cell_type not in PRIMITIVES:
                raise NetlistError(f"cell {instance} of type {cell_type} is not a known primitive or module")
            if directions is None:
                raise NetlistError(f"cell {instance} of type {cell_type} has no port directions")
            memory = None
            if "MEMID" in cell.get("parameters", {}):
                memory = path + str(cell["parameters"]["MEMID"]).lstrip("\\")
            self.cells.append({
                "name": instance, "type": cell_type, "parameters": cell.get("parameters", {}),
                "connections": connections, "directions": directions, "scope": scope, "memory": memory,
            })

    def _resolve(self):
        for cell in self.cells:
            cell["connections"] = {port: [self.find(bit) for bit in bits] for port, bits in cell["connections"].items()}
        self.top_ports = {name: (direction, [self.find(bit) for bit in bits])
                          for name, (direction, bits) in self.top_ports.items()}
        names = defaultdict(list)
        for node, labels in self.names.items():
            names[self.find(node)].extend(labels)
        self.names = names

    def net_name(self, node):
        if node < 4:
            return "constant"
        labels = self.names.get(node)
        if not labels:
            return f"net{node}"
        return min(labels, key=lambda label: (label[0], len(label[1]), label[1]))[1]


def parameter_int(value):
    text = str(value)
    if re.fullmatch(r"[01xz]+", text):
        return int(text.replace("x", "0").replace("z", "0"), 2)
    return int(text)


# ============================================================================
# Drivers and clock domains
# ============================================================================
class Analysis:
    def __init__(self, design, port_declarations):
        self.design = design
        self.errors = []
        self.notes = []
        self.driver = {}
        self.port_bits = {}
        for name, (direction, bits) in design.top_ports.items():
            for index, bit in enumerate(bits):
                if direction in ("input", "inout") and bit >= 4:
                    self.port_bits[bit] = (name, index, len(bits))
        for index, cell in enumerate(design.cells):
            for port, bits in cell["connections"].items():
                if cell["directions"].get(port) != "output":
                    continue
                for bit_index, bit in enumerate(bits):
                    if bit < 4:
                        continue
                    if bit in self.driver and bit not in self.port_bits:
                        other = design.cells[self.driver[bit][0]]["name"]
                        self.errors.append(f"net {design.net_name(bit)} has two drivers, {other} and {cell['name']}")
                    self.driver[bit] = (index, port, bit_index)

        self.domains = {}
        self.domain_parent = {}
        self.clock_cache = {}
        self.port_declarations = port_declarations

    # A domain is named after the net at its source
    def _domain(self, key, node, parent=None):
        if key not in self.domains:
            self.domains[key] = self.design.net_name(node)
            self.domain_parent[key] = parent
        return key

    def clock_domain(self, node, where):
        if node in self.clock_cache:
            return self.clock_cache[node]
        result = self._trace_clock(node, where, 0)
        self.clock_cache[node] = result
        return result

    def _trace_clock(self, node, where, depth):
        if depth > 16:
            raise NetlistError(f"clock of {where} does not reach a source")
        if node < 4:
            self.notes.append(f"{where} has a constant clock")
            return None
        if node in self.port_bits:
            name, index, width = self.port_bits[node]
            return self._domain(("port", name, index), node)
        if node not in self.driver:
            self.errors.append(f"clock of {where} ({self.design.net_name(node)}) has no driver")
            return None
        cell_index, port, _ = self.driver[node]
        cell = self.design.cells[cell_index]
        role = PRIMITIVES.get(cell["type"], {}).get(port, "")
        if role == "out:clock":
            return self._domain(("cell", cell["name"], port), node)
        if role.startswith("out:derived:") or role.startswith("out:same:"):
            source_port = role.split(":")[2]
            parent = self._trace_clock(cell["connections"][source_port][0], where, depth + 1)
            if role.startswith("out:same:"):
                return parent
            return self._domain(("cell", cell["name"], port), node, parent)
        self.errors.append(f"clock of {where} ({self.design.net_name(node)}) is made by fabric logic "
                           f"({cell['type']} {cell['name']})")
        return None

    def declare_related(self, pairs):
        by_name = {name: key for key, name in self.domains.items()}
        for divided, edge in pairs:
            if divided not in by_name or edge not in by_name:
                raise NetlistError(f"related clocks {divided} and {edge} are not both clocks of the design")
            self.domain_parent[by_name[divided]] = by_name[edge]

    # A gearing cell needs its slow clock divided from its edge clock
    def check_gearing(self):
        for cell in self.design.cells:
            roles = PRIMITIVES.get(cell["type"], {})
            if roles.get("ECLK") != "clock" or roles.get("SCLK") != "clock":
                continue
            slow = self.clock_domain(cell["connections"]["SCLK"][0], cell["name"])
            edge = self.clock_domain(cell["connections"]["ECLK"][0], cell["name"])
            if slow is not None and edge is not None and self.domain_parent.get(slow) != edge:
                self.errors.append(f"{cell['type']} {cell['name']} has SCLK {self.domains[slow]} "
                                   f"not divided from ECLK {self.domains[edge]}")

    def resolve_ports(self):
        """Give each input port bit the clock of the first declaration that names it."""
        by_name = {name: key for key, name in self.domains.items()}
        self.port_domain = {}
        used = set()
        for (pattern, low, high), clock in self.port_declarations:
            if clock is not None and clock not in by_name:
                raise NetlistError(f"port clock {clock} for {pattern} is not a clock of the design")
            matches = [name for name in self.design.top_ports if fnmatch.fnmatch(name, pattern)]
            if not matches:
                raise NetlistError(f"declared port {pattern} is not a port of {self.design.top}")
            for name in matches:
                bits = self.design.top_ports[name][1]
                first = low if low is not None else 0
                last = high if high is not None else len(bits) - 1
                for index in range(first, last + 1):
                    if (name, index) in used:
                        continue
                    used.add((name, index))
                    if clock is None:
                        self.domains.setdefault(("async", name), name)
                        self.domain_parent.setdefault(("async", name), None)
                        self.port_domain[(name, index)] = ("async", name)
                    else:
                        self.port_domain[(name, index)] = by_name[clock]

    # ========================================================================
    # Source cones
    # ========================================================================
    def build_sources(self):
        design = self.design
        self.source_of = {}
        self.sinks = []

        # Flops
        for index, cell in enumerate(design.cells):
            cell_type = cell["type"]
            connections = cell["connections"]
            if cell_type in LATCHES:
                self.errors.append(f"latch or unclocked flop {cell['name']} ({cell_type})")
                continue
            if cell_type in FLOPS:
                domain = self.clock_domain(connections["CLK"][0], cell["name"])
                cell["domain"] = domain
                for bit in connections["Q"]:
                    if bit >= 4:
                        self.source_of[bit] = ("flop", index, bit, domain)
                width = len(connections["Q"])
                for port in FLOP_DATA + FLOP_ASYNC:
                    bits = connections.get(port, [])
                    for bit_index, bit in enumerate(bits):
                        sink_bit = bit_index if len(bits) == width else None
                        self.sinks.append((index, port, sink_bit, bit, domain))
            elif cell_type.startswith("$memwr"):
                domain = self.clock_domain(connections["CLK"][0], cell["name"])
                cell["domain"] = domain
                if not parameter_int(cell["parameters"].get("CLK_ENABLE", 1)):
                    self.errors.append(f"memory write port {cell['name']} is not clocked")
                design.memories.setdefault(cell["memory"], set()).add(domain)
                for port in ("ADDR", "DATA", "EN"):
                    for bit in connections.get(port, []):
                        self.sinks.append((index, port, None, bit, domain))
            elif cell_type == "$mem_v2" or cell_type == "$mem":
                self.errors.append(f"memory {cell['name']} was collected, run the check before memory passes")

        for index, cell in enumerate(design.cells):
            connections = cell["connections"]
            if cell["type"].startswith("$memrd"):
                clocked = parameter_int(cell["parameters"].get("CLK_ENABLE", 0))
                writers = design.memories.get(cell["memory"], set())
                cell["writers"] = writers
                if clocked:
                    domain = self.clock_domain(connections["CLK"][0], cell["name"])
                    cell["domain"] = domain
                    for port in ("ADDR", "EN", "SRST", "ARST"):
                        for bit in connections.get(port, []):
                            self.sinks.append((index, port, None, bit, domain))
                    self.sinks.append((index, "memory", None, None, domain))
                    for bit in connections["DATA"]:
                        if bit >= 4:
                            self.source_of[bit] = ("flop", index, bit, domain)
            elif cell["type"] in PRIMITIVES:
                roles = PRIMITIVES[cell["type"]]
                for port, bits in connections.items():
                    role = roles.get(port)
                    if role is None:
                        raise NetlistError(f"port {port} of {cell['type']} {cell['name']} is not in the primitive table")
                    if role.startswith("sampled:") or role.startswith("control:"):
                        clock_port = role.split(":")[1]
                        domain = self.clock_domain(connections[clock_port][0], f"{cell['name']}.{clock_port}")
                        for bit in bits:
                            self.sinks.append((index, port, None, bit, domain))
                    elif role.startswith("out:sync:"):
                        clock_port = role.split(":")[2]
                        domain = self.clock_domain(connections[clock_port][0], f"{cell['name']}.{clock_port}")
                        for bit in bits:
                            if bit >= 4:
                                self.source_of[bit] = ("flop", index, bit, domain)
                    elif role == "out:async":
                        for bit in bits:
                            if bit >= 4:
                                domain = self._domain(("async", cell["name"], port), bit)
                                self.source_of[bit] = ("flop", index, bit, domain)
                    elif role in ("out:clock",) or role.startswith("out:derived") or role.startswith("out:same"):
                        for bit in bits:
                            if bit >= 4:
                                domain = self.clock_domain(bit, f"{cell['name']}.{port}")
                                self.source_of[bit] = ("clock", index, bit, domain)

    def cone(self, start):
        """Sources of a net as {domain: set of (kind, cell, bit)}, through logic."""
        memo = self.cone_memo
        if start in memo:
            return memo[start]
        stack = [(start, False)]
        active = set()
        while stack:
            node, expanded = stack.pop()
            if node in memo:
                continue
            inputs = self._inputs(node)
            if not expanded:
                if node in active:
                    continue
                active.add(node)
                stack.append((node, True))
                for item in inputs:
                    if isinstance(item, int) and item not in memo:
                        if item in active:
                            self.errors.append(f"combinational loop through {self.design.net_name(item)}")
                            continue
                        stack.append((item, False))
                continue
            result = defaultdict(set)
            for item in inputs:
                if isinstance(item, int):
                    for domain, sources in memo.get(item, {}).items():
                        if len(result[domain]) < 64:
                            result[domain] |= set(list(sources)[:64])
                else:
                    result[item[0]].add(item[1])
            memo[node] = dict(result)
            active.discard(node)
        return memo[start]

    def _inputs(self, node):
        """Combinational predecessors of a net, or sources as (domain, element)."""
        if node < 4:
            return []
        if node in self.source_of:
            kind, cell_index, net, domain = self.source_of[node]
            if domain is None:
                return []
            return [(domain, (kind, cell_index, net))]
        if node in self.port_bits:
            name, index, width = self.port_bits[node]
            domain = self.port_domain.get((name, index))
            if domain is None:
                self.undeclared_ports.add(name)
                return []
            return [(domain, ("port", name, index))]
        if node not in self.driver:
            return []
        cell_index, port, bit_index = self.driver[node]
        cell = self.design.cells[cell_index]
        cell_type = cell["type"]
        connections = cell["connections"]
        if cell_type.startswith("$memrd"):
            inputs = [bit for name in ("ADDR", "EN") for bit in connections.get(name, [])]
            for domain in cell.get("writers", set()):
                inputs.append((domain, ("memory", cell_index, 0)))
            return inputs
        if cell_type in PRIMITIVES:
            role = PRIMITIVES[cell_type].get(port, "")
            if role.startswith("out:comb:"):
                return [bit for name in role.split(":")[2].split(",") for bit in connections.get(name, [])]
            return []
        if not cell_type.startswith("$"):
            return []
        if cell_type in BITWISE:
            return self._bitwise_inputs(cell, bit_index)
        return [bit for name, bits in connections.items()
                if cell["directions"].get(name) == "input" for bit in bits]

    def _bitwise_inputs(self, cell, bit_index):
        connections = cell["connections"]
        inputs = []
        width = len(connections["Y"])
        for name, bits in connections.items():
            if cell["directions"].get(name) != "input" or not bits:
                continue
            if name in ("S", "EN") and cell["type"] != "$bwmux":
                inputs.extend(bits)
            elif name == "B" and cell["type"] == "$pmux":
                inputs.extend(bits[bit_index::width])
            else:
                inputs.append(bits[min(bit_index, len(bits) - 1)])
        return inputs


# ============================================================================
# Crossing rules
# ============================================================================
# Exceptions of this design, each with the reason it is safe
EXCEPTIONS = [
    {
        "module": "trc_lane_ram", "sink": "*", "source": "memory",
        "method": "dual-clock ring or FIFO RAM, read behind the Gray row pointer or written count",
        "reason": "TRC Mismatch Logger Specification, sections 6.1 and 6.2",
    },
    {
        "module": "trc_link_clock", "sink": "*", "port": ("RST", "STOP"), "source": "any",
        "method": "edge clock stop and divider reset sequence",
        "reason": "the divider leaves reset while its edge clock is stopped",
    },
]

def scope_of(cell, module):
    for instance, base in reversed(cell["scope"]):
        if base == module:
            return instance
    return None


def leaf_name(cell, design):
    """Register name inside its own instance, taken from the output net."""
    prefix = cell["scope"][-1][0] + "." if cell["scope"] else ""
    for port in ("Q", "DATA"):
        bits = cell["connections"].get(port)
        if not bits or cell["directions"].get(port) != "output":
            continue
        for _, label in design.names.get(bits[0], []):
            if label.startswith(prefix) and "." not in label[len(prefix):]:
                return re.sub(r"\[\d+\]$", "", label[len(prefix):])
    return cell["name"][len(prefix):]


class Checker:
    def __init__(self, analysis):
        self.analysis = analysis
        self.design = analysis.design
        self.crossings = {}

    def run(self):
        analysis = self.analysis
        analysis.cone_memo = {}
        analysis.undeclared_ports = set()
        for cell_index, port, sink_bit, node, domain in analysis.sinks:
            if domain is None:
                continue
            cell = self.design.cells[cell_index]
            if port == "memory":
                sources = {writer: {("memory", cell_index, 0)} for writer in cell.get("writers", set())}
            else:
                if node is None or node < 4:
                    continue
                sources = analysis.cone(node)
            foreign = {source_domain: elements for source_domain, elements in sources.items()
                       if source_domain != domain}
            if not foreign:
                continue
            self.classify(cell, port, sink_bit, node, domain, foreign)
        for name in sorted(analysis.undeclared_ports):
            analysis.errors.append(f"input port {name} reaches logic and has no declared clock")

    def element_cell(self, element):
        kind, cell_index, _ = element
        if kind == "port":
            return None
        return self.design.cells[cell_index]

    def element_name(self, element):
        kind, cell_index, net = element
        if kind == "port":
            return f"{cell_index}[{net}]"
        if kind == "memory":
            return self.design.cells[cell_index]["memory"]
        return self.design.net_name(net)

    def classify(self, cell, port, sink_bit, node, domain, foreign):
        analysis = self.analysis
        elements = set().union(*foreign.values())
        cells = [self.element_cell(element) for element in elements]
        domain_names = analysis.domains
        method = None
        instance = None
        problem = None

        sync = scope_of(cell, "trc_sync") if cell["scope"] and cell["scope"][-1][1] == "trc_sync" else None
        reset_sync = scope_of(cell, "trc_reset_sync") if cell["scope"] and cell["scope"][-1][1] == "trc_reset_sync" else None

        # Two-flop synchronizer
        if sync is not None and leaf_name(cell, self.design) == "meta" and port == "D":
            instance = sync
            direct = node in analysis.source_of or node in analysis.port_bits
            if len(foreign) > 1:
                problem = "synchronizer bit fed from more than one clock domain"
            elif not direct:
                problem = "logic between the source register and the synchronizer"
            parents = [base for _, base in cell["scope"][:-1]]
            if parents and parents[-1] == "trc_gray_sync":
                instance = cell["scope"][-2][0]
                method = "FIFO pointer, Gray code" if len(parents) > 1 and parents[-2] == "trc_async_fifo" \
                    else "Gray count, two flops"
            elif parents and parents[-1] == "trc_handshake":
                instance = cell["scope"][-2][0]
                method = "handshake request and acknowledge"
            else:
                method = "level, two flops"

        # Reset synchronizer, cleared or entered by the far reset
        elif reset_sync is not None and (port in FLOP_ASYNC or port == "D"):
            instance, method = reset_sync, "reset synchronizer"

        # FIFO read side
        elif cell["scope"] and cell["scope"][-1][1] == "trc_async_fifo":
            fifo = cell["scope"][-1][0]
            if all(element[0] == "memory" and scope_of(item, "trc_async_fifo") == fifo
                   for element, item in zip(elements, cells)):
                instance, method = fifo, "asynchronous FIFO, RAM read behind the Gray pointer"

        # Handshake data
        elif cell["scope"] and cell["scope"][-1][1] == "trc_handshake" and leaf_name(cell, self.design) == "destination_data":
            handshake = cell["scope"][-1][0]
            if all(item is not None and scope_of(item, "trc_handshake") == handshake and leaf_name(item, self.design) == "held"
                   for item in cells):
                instance, method = handshake, "handshake data, held while requested"

        # Listed exceptions
        if method is None:
            for exception in EXCEPTIONS:
                owner = scope_of(cell, exception["module"])
                if owner is None or not fnmatch.fnmatch(leaf_name(cell, self.design), exception["sink"]):
                    continue
                if "port" in exception and port not in exception["port"]:
                    continue
                if exception["source"] == "memory" and not all(
                        element[0] == "memory" and scope_of(item, exception["module"]) == owner
                        for element, item in zip(elements, cells)):
                    continue
                instance, method = owner, exception["method"]
                break

        if method is None:
            method = "none"
            problem = problem or "unsynchronized crossing"
            instance = cell["name"]

        for source_domain, source_elements in foreign.items():
            signals = sorted({re.sub(r"\[\d+\]$", "", self.element_name(element)) for element in source_elements})
            signal = signals[0] + (f" and {len(signals) - 1} more" if len(signals) > 1 else "")
            key = (domain_names[source_domain], domain_names[domain], signal, method, instance)
            entry = self.crossings.setdefault(key, {"bits": 0, "problems": set(), "sinks": set(), "sources": set()})
            entry["bits"] += 1
            prefix = cell["scope"][-1][0] + "." if cell["scope"] else ""
            entry["sinks"].add(prefix + leaf_name(cell, self.design))
            entry["sources"].update(self.element_name(element) for element in source_elements)
            if problem:
                entry["problems"].add(f"{problem}: {signal} into {instance}, register {leaf_name(cell, self.design)}, port {port}")


# ============================================================================
# Report
# ============================================================================
def bound_of(crossing_key, periods, bounds):
    source, destination, signal, method, instance = crossing_key
    gray = method.startswith(("Gray", "FIFO pointer", "handshake data"))
    for pattern, bound in bounds:
        if fnmatch.fnmatch(instance, pattern):
            if bound != "period":
                return bound, f"given for {pattern}"
            gray = True
            break
    if gray:
        period = periods.get(destination)
        if period is None:
            return None, f"no period given for {destination}"
        return period, f"one {destination} period"
    return None, ""


def rst_table(rows, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def parse_bound(text):
    pattern, _, value = text.rpartition("=")
    if not pattern:
        raise NetlistError(f"cannot read bound {text!r}, expected INSTANCE=NS or INSTANCE=period")
    if value == "period":
        return pattern, value
    try:
        return pattern, float(value)
    except ValueError:
        raise NetlistError(f"cannot read bound {text!r}, expected INSTANCE=NS or INSTANCE=period") from None


def parse_port_clock(text):
    match = re.fullmatch(r"([\w$*?]+)(?:\[(\d+)(?::(\d+))?\])?=(\S+)", text)
    if not match:
        raise NetlistError(f"cannot read port clock {text!r}, expected PORT[HIGH:LOW]=CLOCK")
    name, high, low, clock = match.groups()
    if high is not None and low is None:
        low = high
    return (name, int(low) if low is not None else None, int(high) if high is not None else None), clock


class OrderedDeclaration(argparse.Action):
    def __call__(self, parser, namespace, values, option_string=None):
        getattr(namespace, self.dest).append((option_string, values))


def main():
    parser = argparse.ArgumentParser(description="List and check the clock crossings of a yosys JSON netlist.")
    parser.add_argument("--netlist", required=True, help="yosys JSON after hierarchy, proc and opt_clean")
    parser.add_argument("--top", help="top module, by default the one marked top")
    parser.add_argument("--port-clock", action=OrderedDeclaration, dest="ports", default=[], metavar="PORT[H:L]=CLOCK",
                        help="input port bits synchronous to a clock of the design, first match wins")
    parser.add_argument("--async-port", action=OrderedDeclaration, dest="ports", default=[], metavar="PORT",
                        help="input port with no clock, which must be synchronized")
    parser.add_argument("--related", action="append", default=[], metavar="DIVIDED=EDGE",
                        help="divided clock that is related to an edge clock, for unit netlists")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="clock period for the routed delay bound")
    parser.add_argument("--bound", action="append", default=[], metavar="INSTANCE=NS|period",
                        help="routed bound of the crossings whose instance matches, first match wins")
    parser.add_argument("--rst", help="write the crossing list as a reStructuredText table")
    parser.add_argument("--json", help="write the crossings with their bounds for the routed check")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {arguments.netlist}: {error}")
        return 1

    try:
        design = Design(netlist, arguments.top)
        analysis = Analysis(design, [parse_port_clock(text) if option == "--port-clock" else ((text, None, None), None)
                                     for option, text in arguments.ports])
        analysis.build_sources()
        analysis.declare_related([text.partition("=")[::2] for text in arguments.related])
        analysis.check_gearing()
        analysis.resolve_ports()
        bounds = [parse_bound(text) for text in arguments.bound]
        checker = Checker(analysis)
        checker.run()
    except NetlistError as error:
        print(f"FAIL {error}")
        return 1

    periods = {}
    for text in arguments.period:
        name, _, value = text.partition("=")
        periods[name] = float(value)

    # Crossing list
    rows = [("From", "To", "Signal", "Method", "Instance", "Bits", "Bound")]
    failures = list(analysis.errors)
    records = []
    for key in sorted(checker.crossings):
        entry = checker.crossings[key]
        bound, reference = bound_of(key, periods, bounds)
        bound_text = f"{bound:.1f} ns" if bound is not None else (reference if reference.startswith("no ") else "--")
        if reference.startswith("no "):
            failures.append(f"{key[4]}: {reference}")
        rows.append(key[:5] + (entry["bits"], bound_text))
        for problem in sorted(entry["problems"]):
            failures.append(problem)
        records.append({
            "from": key[0], "to": key[1], "signal": key[2], "method": key[3], "instance": key[4],
            "bits": entry["bits"], "bound_ns": bound, "bound_reference": reference,
            "sinks": sorted(entry["sinks"]), "sources": sorted(entry["sources"]),
        })

    # A bound that names no instance leaves its crossing unchecked
    instances = {key[4] for key in checker.crossings}
    for pattern, _ in bounds:
        if not any(fnmatch.fnmatch(instance, pattern) for instance in instances):
            failures.append(f"bound {pattern} matches no crossing instance")

    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"{len(rows) - 1} crossings in {len(analysis.domains)} clock domains: "
          + ", ".join(sorted(analysis.domains.values())))
    bounded = [record for record in records if record["bound_ns"] is not None]
    print(f"{len(bounded)} crossings with a routed bound, {sum(record['bits'] for record in bounded)} bits")
    for note in analysis.notes:
        print(f"note: {note}")

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"top": design.top, "crossings": records}, handle, indent=1)
    if arguments.rst:
        table = [row[:5] + (row[6],) for row in rows]
        table_widths = [max(len(str(row[column])) for row in table) for column in range(6)]
        with open(arguments.rst, "w") as handle:
            handle.write("\n".join(rst_table(table, table_widths)) + "\n")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"check_crossings: {len(failures)} failures")
        return 1
    print("check_crossings: every crossing ends in a synchronizer or a listed exception")
    return 0


if __name__ == "__main__":
    sys.exit(main())
