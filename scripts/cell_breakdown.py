#!/usr/bin/env python3
"""Count a level's own cells by module and kind, its gated flops and its scan hops.

The synthesized netlist's cells are counted without macros, hardened slices,
fill and taps. Each cell has exactly one kind, the first of these that fits:

flops
    sequential cells (DFF*, SDF*, DHL*, DLL*, ASYNC*).
clock gates
    ICG* cells.
inverters at flop outputs
    INV* cells whose input net is driven by a flop's QN.
hold selects
    cells on a path of at most two cells from a flop's own output (its QN
    net, or the output net of one of its output inverters) to the D pin of
    the same flop. The path passes through no flop, clock gate, macro,
    inverter at a flop output, adder (FA*, HA*, MAJ*) or XOR/XNOR cell.
other logic
    all remaining cells.

A flop is behind a clock gate when its clock net leads back to the GCLK pin
of an ICG through buffers and inverters only. In the stitched netlist of the
final stage, a scan flop drives its own scan hop when its QN net is the SI
net of the next flop in the chain, and drives it through an inverter when an
inverter on its QN net drives that SI net.
"""

import argparse
import collections
import json
import pathlib
import re
import sys

# Stage databases in flow order
STAGES = ["1_floorplan", "3_place", "4_cts", "5_1_grt", "5_2_eco", "6_final"]

# Cells that are not the block's own logic
PHYSICAL = re.compile(r"^(FILLER_|TAP_|PHY_EDGE_ROW_)")
HARD = re.compile(r"^(fakeram|fakeregfile|rfu_slice$)")

# Names that the layout stages give the cells they add
KINDS = [
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("ECO port buffers", re.compile(r"^port_buffer_\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("rebuffering", re.compile(r"^rebuffer\d+$")),
    ("slew and load repair", re.compile(r"^load_slew\d+$")),
    ("wire length repair", re.compile(r"^max_length\d+$")),
    ("rebuilt logic", re.compile(r"^remap\d+$")),
    ("clock tree buffers", re.compile(r"^clkbuf_")),
    ("tie cells", re.compile(r"\$\S*_\d+$")),
]

# Synthesized instances of the top by name prefix
TOP_MODULES = [
    ("request ports", "``g_pipe[k].u_req_port``", re.compile(r"^g_pipe\[\d+\]\.u_req_port\.")),
    ("result ports", "``g_pipe[k].u_rsp_port``", re.compile(r"^g_pipe\[\d+\]\.u_rsp_port\.")),
    ("repeaters", "``g_pipe[k].u_up``, ``g_pipe[k].u_down``", re.compile(r"^g_pipe\[\d+\]\.u_(up|down)\.")),
    ("L2 input queues", "``u_l2.g_queue[k]``", re.compile(r"^u_l2\.g_queue\[")),
    ("L2 arbiter", "``u_l2.u_arbiter``", re.compile(r"^u_l2\.u_arbiter\.")),
    ("L2 banks", "``u_l2.g_bank[b]``", re.compile(r"^u_l2\.g_bank\[")),
    ("L2 other", "``u_l2``", re.compile(r"^u_l2\.")),
    ("write-back table", "``u_writeback``", re.compile(r"^u_writeback\.")),
    ("crossing FIFOs", "``u_read_fifo``, ``u_wb_fifo``, ``u_fill_fifo``, ``u_done_fifo``",
     re.compile(r"^u_(read|wb|fill|done)_fifo\.")),
    ("fabric engine and AXI", "``u_fabric``", re.compile(r"^u_fabric\.")),
    ("resets", "synchronizers, regional reset registers, ``slice_started``",
     re.compile(r"^(g_pipe\[\d+\]\.u_(req|rsp)_reset_sync|u_core_reset|u_fabric_reset)\.|^[a-z0-9]+_rst\[|^(l2|writeback)_rst|^slice_started\[")),
]

# Output ports of the top by the module that drives them
TOP_PORTS = [
    ("request ports", re.compile(r"^req\d+_")),
    ("result ports", re.compile(r"^rsp\d+_")),
    ("fabric engine and AXI", re.compile(r"^axi_")),
]

# Synthesized instances of the slice by name prefix
SLICE_MODULES = [
    ("coalescer", "``u_coalescer``", re.compile(r"^u_coalescer\.")),
    ("residency banks", "``u_bank0`` to ``u_bank3``", re.compile(r"^u_bank[0-3]\.")),
    ("skid queue", "``u_queue``", re.compile(r"^u_queue\.")),
    ("configuration", "``u_config``", re.compile(r"^u_config\.")),
    ("miss queue", "``u_miss``", re.compile(r"^u_miss\.")),
    ("feedback merger", "``u_merger``", re.compile(r"^u_merger\.")),
    ("lane results", "``u_result``", re.compile(r"^u_result\.")),
    ("resets", "``u_reset_sync``, ``u_west_reset_sync``, ``u_east_reset_sync``",
     re.compile(r"^u_(west_|east_)?reset_sync\.")),
]

# Output ports of the slice by the module that drives them
SLICE_PORTS = [
    ("lane results", re.compile(r"^rsp_")),
    ("miss queue", re.compile(r"^miss_")),
    ("feedback merger", re.compile(r"^wb_")),
    ("configuration", re.compile(r"^ctl_inv_valid$")),
]

LEVELS = {
    "rfu_top": (TOP_MODULES, TOP_PORTS, "top level"),
    "rfu_slice": (SLICE_MODULES, SLICE_PORTS, "slice level"),
}

CELL_KINDS = ["flops", "clock gates", "inverters at flop outputs", "hold selects", "other logic"]
HOLD_DEPTH = 2

# Output pins of the kit's cells
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
SCAN_FLOP = re.compile(r"^SDF")
ARITHMETIC = re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")
REPEATER = re.compile(r"^(BUF|INV|HB)")


class InputError(Exception):
    pass


def fail(message):
    print(f"cell_breakdown: {message}", file=sys.stderr)
    sys.exit(2)


def module_of(name, table):
    for label, _, pattern in table:
        if pattern.search(name):
            return label
    return None


def port_module(name, table):
    for label, pattern in table:
        if pattern.search(name):
            return label
    return None


# Structural Verilog

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][\w$]*|\d+'[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:#=])|(.)", re.S)


class Verilog:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            if match.group(2) is not None:
                self.error(match.start(), f"cannot read {match.group(2)!r}")
            if match.group(1) is not None:
                self.tokens.append((match.group(1), match.start()))
        self.index = 0

    def error(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise InputError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.error(len(self.text), "unexpected end of file")
        return self.tokens[self.index][0]

    def take(self, expected=None):
        token, position = self.tokens[self.index] if self.index < len(self.tokens) else (None, len(self.text))
        if token is None or (expected is not None and token != expected):
            self.error(position, f"expected {expected or 'a token'}, found {token!r}")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", token):
            self.error(self.tokens[self.index - 1][1], f"expected a name, found {token!r}")
        return token.lstrip("\\")

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.error(self.tokens[self.index - 1][1], f"expected a number, found {token!r}")
        return int(token)

    def nets(self):
        if self.peek() == "{":
            self.take("{")
            found = self.nets()
            while self.peek() == ",":
                self.take(",")
                found += self.nets()
            self.take("}")
            return found
        if "'" in self.peek() or self.peek().isdigit():
            return [self.take()]
        base = self.name()
        if self.peek() != "[":
            return [base]
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]

    def declaration(self, ports, direction):
        if self.peek() == "[":
            self.take("[")
            self.number()
            self.take(":")
            self.number()
            self.take("]")
        while True:
            name = self.name()
            if direction != "wire":
                ports[name] = direction
            if self.take() == ";":
                return
            if self.tokens[self.index - 1][0] != ",":
                self.error(self.tokens[self.index - 1][1], "expected , or ;")

    def instance(self, master):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.name()
        pins = []
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            if self.peek() != ")":
                pins.extend((pin, net) for net in self.nets())
            self.take(")")
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        return name, pins

    def read(self):
        cells = {}
        ports = {}
        aliases = {}
        modules = 0
        ended = False
        while self.index < len(self.tokens):
            token, position = self.tokens[self.index]
            if ended:
                self.error(position, f"{token!r} after endmodule")
            if token == "module":
                modules += 1
                if modules > 1:
                    self.error(position, "more than one module, the netlist must be flat")
                self.take()
                self.name()
                while self.take() != ";":
                    pass
            elif token == "endmodule":
                self.take()
                ended = True
            elif token in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(ports, token)
            elif token == "assign":
                self.take()
                left = self.nets()
                self.take("=")
                right = self.nets()
                self.take(";")
                if len(left) != len(right):
                    self.error(position, "assign of unequal widths")
                aliases.update(zip(left, right))
            elif re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", token):
                self.take()
                name, pins = self.instance(token.lstrip("\\"))
                if name in cells:
                    self.error(position, f"instance {name} given twice")
                cells[name] = (token.lstrip("\\"), pins)
            else:
                self.error(position, f"unexpected {token!r}")
        if modules != 1 or not ended:
            raise InputError(f"{self.path}: no complete module")
        if not cells:
            raise InputError(f"{self.path}: no cells")
        if aliases:
            def resolve(net):
                seen = set()
                while net in aliases and net not in seen:
                    seen.add(net)
                    net = aliases[net]
                return net
            cells = {name: (master, [(pin, resolve(net)) for pin, net in pins]) for name, (master, pins) in cells.items()}
        return cells, ports


def read_netlist(path):
    if not path.is_file():
        fail(f"{path} not found")
    try:
        return Verilog(path).read()
    except InputError as error:
        fail(error)


# DEF, for a stage without a netlist

def read_def(path):
    if not path.is_file():
        fail(f"{path} not found")
    cells = {}
    ports = {}
    sections = set()
    section = None
    net = None
    port = None
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("COMPONENTS", "PINS", "NETS"):
                section = fields[0]
                sections.add(section)
                continue
            if fields[0] == "END":
                section = None
                net = None
                continue
            if section == "COMPONENTS" and fields[0] == "-":
                cells[fields[1].replace("\\", "")] = (fields[2], [])
            elif section == "PINS" and fields[0] == "-":
                port = fields[1].replace("\\", "")
                ports[port] = None
            elif section == "PINS" and "DIRECTION" in fields:
                ports[port] = fields[fields.index("DIRECTION") + 1].lower()
            elif section == "NETS":
                if fields[0] == "-":
                    net = fields[1].replace("\\", "")
                    fields = fields[2:]
                if net is None:
                    continue
                while fields:
                    if fields[0] in ("+", ";"):
                        net = None
                        break
                    if len(fields) < 4 or fields[0] != "(" or fields[3] != ")":
                        fail(f"{path}:{number}: cannot read the connections of net {net}")
                    instance, pin = fields[1].replace("\\", ""), fields[2]
                    if instance != "PIN":
                        if instance not in cells:
                            fail(f"{path}:{number}: net {net} names an unknown component {instance}")
                        cells[instance][1].append((pin, net))
                    fields = fields[4:]
    for needed in ("COMPONENTS", "NETS"):
        if needed not in sections:
            fail(f"{path}: no {needed} section")
    return cells, ports


# Connectivity

def base_net(net):
    return re.sub(r"\s+", "", net).lstrip("\\")


class Graph:
    def __init__(self, cells):
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            if HARD.match(master):
                continue
            for pin, net in pins:
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, wanted):
        for pin, net in self.cells[name][1]:
            if pin == wanted:
                return net
        return None

    def inputs(self, name):
        return [net for pin, net in self.cells[name][1] if pin not in OUTPUT_PINS]

    def outputs(self, name):
        return [net for pin, net in self.cells[name][1] if pin in OUTPUT_PINS]


def attribute(cells, ports, level):
    """Give each unnamed logic cell the module of the nearest register or port that it feeds."""
    modules, port_table, default = LEVELS.get(level, ([], [], "level"))
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS and not HARD.match(master):
                driver[base_net(net)] = name

    label = {}
    frontier = {}
    for name, (master, pins) in cells.items():
        if master == "rfu_slice" or name.startswith("_"):
            continue
        module = module_of(name, modules) or default
        label[name] = module
        for pin, net in pins:
            if pin not in OUTPUT_PINS:
                frontier.setdefault(name, module)
    for net, cell in driver.items():
        if cell in label:
            continue
        if ports.get(re.sub(r"\[\d+\]$", "", net)) == "output":
            label[cell] = frontier[cell] = port_module(net, port_table) or default
        elif not net.startswith("_") and module_of(net, modules):
            label[cell] = frontier[cell] = module_of(net, modules)

    # Backward from registers, gates, macros and output ports, level by level
    while frontier:
        reached = {}
        for name, module in frontier.items():
            for pin, net in cells[name][1]:
                if pin in OUTPUT_PINS:
                    continue
                source = driver.get(base_net(net))
                if source is None or source in label:
                    continue
                if source not in reached or module < reached[source]:
                    reached[source] = module
        label.update(reached)
        frontier = reached

    # Forward, for logic that feeds only the slices' pins
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins:
            if pin not in OUTPUT_PINS or HARD.match(master):
                loads[base_net(net)].append(name)
    frontier = {name: label[name] for name in label}
    while frontier:
        reached = {}
        for name, module in frontier.items():
            master, pins = cells[name]
            if master == "rfu_slice":
                continue
            for pin, net in pins:
                if pin not in OUTPUT_PINS:
                    continue
                for load in loads[base_net(net)]:
                    if load in label or HARD.match(cells[load][0]):
                        continue
                    if load not in reached or module < reached[load]:
                        reached[load] = module
        label.update(reached)
        frontier = reached
    return label


def cell_kinds(graph):
    kind = {}
    for name, (master, _) in graph.cells.items():
        if HARD.match(master) or PHYSICAL.match(name):
            continue
        if FLOP.match(master):
            kind[name] = "flops"
        elif master.startswith("ICG"):
            kind[name] = "clock gates"
        else:
            kind[name] = "other logic"

    # Inverters at flop outputs
    inverters = collections.defaultdict(list)
    for net, (source, pin) in graph.driver.items():
        if kind.get(source) != "flops":
            continue
        for load, load_pin in graph.loads.get(net, []):
            if graph.master(load).startswith("INV") and load_pin == "A" and kind.get(load) == "other logic":
                kind[load] = "inverters at flop outputs"
                inverters[source].append(load)

    # Hold selects, from both ends of each flop's own loop
    def passable(name):
        return kind.get(name) == "other logic" and not ARITHMETIC.match(graph.master(name))

    selects = set()
    held = 0
    for flop in [name for name in kind if kind[name] == "flops"]:
        data = graph.pin(flop, "D")
        if data is None:
            continue
        own = set(graph.outputs(flop))
        own.update(net for inverter in inverters[flop] for net in graph.outputs(inverter))

        backward = {}
        nets = [data]
        for depth in range(1, HOLD_DEPTH + 1):
            following = []
            for net in nets:
                source = graph.driver.get(net)
                if source and passable(source[0]) and source[0] not in backward:
                    backward[source[0]] = depth
                    following.extend(graph.inputs(source[0]))
            nets = following

        forward = {}
        nets = list(own)
        for depth in range(1, HOLD_DEPTH + 1):
            following = []
            for net in nets:
                for load, _ in graph.loads.get(net, []):
                    if passable(load) and load not in forward:
                        forward[load] = depth
                        following.extend(graph.outputs(load))
            nets = following

        loop = {name for name in backward if name in forward and backward[name] + forward[name] - 1 <= HOLD_DEPTH}
        held += bool(loop)
        selects.update(loop)
    for name in selects:
        kind[name] = "hold selects"
    return kind, held


def clock_gating(graph):
    flops = [name for name, (master, _) in graph.cells.items() if FLOP.match(master) and not PHYSICAL.match(name)]
    gated = 0
    for flop in flops:
        net = graph.pin(flop, "CLK")
        for _ in range(256):
            source = graph.driver.get(net)
            if source is None:
                break
            master = graph.master(source[0])
            if master.startswith("ICG"):
                gated += source[1] == "GCLK"
                break
            if not master.startswith(("BUF", "INV")):
                break
            net = graph.pin(source[0], "A")
    gates = sum(1 for master, _ in graph.cells.values() if master.startswith("ICG"))
    return {"flops": len(flops), "clock gates": gates, "gated flops": gated, "gated share": round(gated / len(flops), 4) if flops else 0.0}


def scan_hops(graph, chains_path):
    scan = [name for name, (master, _) in graph.cells.items() if SCAN_FLOP.match(master)]
    if not scan:
        fail("no scan flops in the final netlist")
    counts = collections.Counter()
    source_of = {}
    for flop in scan:
        net = graph.pin(flop, "SI")
        if net is None:
            fail(f"scan flop {flop} has no SI pin")
        source = graph.driver.get(net)
        if source and FLOP.match(graph.master(source[0])):
            counts["direct"] += 1
            source_of[flop] = source[0]
            continue
        if source and graph.master(source[0]).startswith("INV"):
            before = graph.driver.get(graph.pin(source[0], "A"))
            if before and FLOP.match(graph.master(before[0])):
                counts["inverter"] += 1
                counts["inverter with other loads"] += any(pin != "SI" for _, pin in graph.loads[net])
                source_of[flop] = before[0]
                continue

        # Through buffers, delay cells or inverters
        steps = 0
        while source and REPEATER.match(graph.master(source[0])) and steps < 256:
            source = graph.driver.get(graph.pin(source[0], "A"))
            steps += 1
        if source and FLOP.match(graph.master(source[0])):
            counts["repeated"] += 1
            source_of[flop] = source[0]
        elif source is None:
            counts["from a port or block pin"] += 1
            source_of[flop] = None
        else:
            counts["from logic"] += 1
            source_of[flop] = ""

    # Cross-check against the chain order that the flow wrote
    if not chains_path.is_file():
        fail(f"{chains_path} not found")
    agree = disagree = 0
    listed = set()
    previous = None
    with open(chains_path) as chains:
        for number, line in enumerate(chains, 1):
            if line.startswith("chain "):
                previous = None
                continue
            if not line.strip():
                continue
            if not line.startswith(" "):
                fail(f"{chains_path}:{number}: cannot read {line.strip()!r}")
            name = line.strip().replace("\\", "")
            if name not in source_of or name in listed:
                fail(f"{chains_path}:{number}: {name} is not a scan flop of the final netlist, or is listed twice")
            listed.add(name)
            if source_of[name] == previous:
                agree += 1
            else:
                disagree += 1
            previous = name

    result = {"scan flops": len(scan)}
    for key in ("direct", "inverter", "inverter with other loads", "repeated", "from a port or block pin", "from logic"):
        result[key] = counts[key]
    result["direct share"] = round(counts["direct"] / len(scan), 4)
    result["inverter share"] = round(counts["inverter"] / len(scan), 4)
    result["hops in chain order"] = agree
    result["hops out of chain order"] = disagree
    result["scan flops in no chain"] = len(scan) - len(listed)
    return result


def synthesized(netlist, level):
    cells, ports = read_netlist(netlist)
    graph = Graph(cells)
    kind, held = cell_kinds(graph)
    label = attribute(cells, ports, level)
    table = collections.defaultdict(collections.Counter)
    for name, cell_kind in kind.items():
        table[label.get(name, "not attributed")][cell_kind] += 1
    return table, held, clock_gating(graph), set(cells)


# Layout stages

def components(def_file):
    if not def_file.is_file():
        fail(f"{def_file} not found")
    names = {}
    inside = False
    with open(def_file) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                name = fields[1].replace("\\", "")
                if PHYSICAL.match(name) or HARD.match(fields[2]):
                    continue
                names[name] = fields[2]
    if not inside:
        fail(f"{def_file}: no COMPONENTS section")
    return names


def kind_of_name(name, modules, synthesized_names):
    # A tie cell split off for one load is named after that load.
    for label, pattern in KINDS:
        if pattern.search(name) if label == "tie cells" else pattern.match(name):
            return label

    # A register of the level's own RTL (the slice's retire) has no module path
    # in its name, so only the synthesized netlist tells it from a layout cell.
    if name.startswith("_") or module_of(name, modules) or "." in name or name in synthesized_names:
        return "synthesized"
    return "other"


def stage_changes(build, modules, synthesized_names):
    def kind(name):
        return kind_of_name(name, modules, synthesized_names)

    previous = None
    stage_counts = []
    for stage in STAGES:
        names = components(build / f"{stage}.def")
        added = collections.Counter()
        removed = collections.Counter()
        if previous is not None:
            for name in names.keys() - previous.keys():
                added[kind(name)] += 1
            for name in previous.keys() - names.keys():
                removed[kind(name)] += 1
        held = collections.Counter(kind(name) for name in names)
        delays = collections.Counter(kind(name) for name, master in names.items() if master.startswith("HB"))
        stage_counts.append({"stage": stage, "cells": len(names), "added": added, "removed": removed, "held": held, "delay cells": delays})
        previous = names
    others = sorted(name for name in previous if kind(name) == "other")
    return stage_counts, others


# Output

def number(value):
    return f"{value:,}"


def share(part, whole):
    return f"{number(part)} ({100 * part / whole:.1f}%)" if whole else number(part)


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header, *rows]:
        lines.extend((("   * - " if column == 0 else "     - ") + str(cell)).rstrip() for column, cell in enumerate(row))
    return "\n".join(lines)


def compare(expected, measured, path=""):
    mismatches = []
    for key, value in expected.items():
        where = f"{path}/{key}" if path else key
        if key not in measured:
            mismatches.append(f"{where}: expected {value!r}, not measured")
        elif isinstance(value, dict) and isinstance(measured[key], dict):
            mismatches.extend(compare(value, measured[key], where))
        elif isinstance(value, float) or isinstance(measured[key], float):
            if not isinstance(measured[key], (int, float)) or abs(value - measured[key]) > 5e-5:
                mismatches.append(f"{where}: expected {value!r}, measured {measured[key]!r}")
        elif value != measured[key]:
            mismatches.append(f"{where}: expected {value!r}, measured {measured[key]!r}")
    return mismatches


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build", type=pathlib.Path, help="build folder of one level, such as build/rfu_top")
    parser.add_argument("--level", "--top", dest="level", help="level name, by default the build folder's name")
    parser.add_argument("--final", default="6_final", help="stage whose stitched netlist (or DEF) holds the scan chains")
    parser.add_argument("--chains", type=pathlib.Path, help="scan chain order, by default BUILD/scan_chains.txt")
    parser.add_argument("--no-stages", action="store_true", help="skip the cells added by each layout stage")
    parser.add_argument("--json", type=pathlib.Path, help="write the counts to this file")
    parser.add_argument("--expect", type=pathlib.Path, help="compare the counts with this JSON file, exit 1 on a difference")
    arguments = parser.parse_args()

    level = arguments.level or arguments.build.resolve().name
    if level not in LEVELS:
        print(f"cell_breakdown: no module list for level {level}, every cell counts at the {level} itself", file=sys.stderr)
    modules = LEVELS.get(level, ([], [], level))[0]
    hints = {label: hint for label, hint, _ in modules}
    netlist = arguments.build / "synth" / f"{level}.v"
    final = arguments.build / f"{arguments.final}.v"
    if not final.is_file():
        final = arguments.build / f"{arguments.final}.def"
    chains = arguments.chains or arguments.build / "scan_chains.txt"
    if arguments.expect and not arguments.expect.is_file():
        fail(f"{arguments.expect} not found")

    # Synthesis
    table, held, synthesized_gating, synthesized_names = synthesized(netlist, level)
    totals = collections.Counter()
    for counts in table.values():
        totals.update(counts)
    result = {
        "level": level,
        "synthesized": {
            "netlist": str(netlist),
            "cells": sum(totals.values()),
            "kinds": {kind: totals[kind] for kind in CELL_KINDS},
            "modules": {module: {kind: table[module][kind] for kind in CELL_KINDS} for module in sorted(table)},
            "flops with a hold select": held,
            "clock gating": synthesized_gating,
        },
    }

    # Stitched netlist
    cells, _ = read_netlist(final) if final.suffix == ".v" else read_def(final)
    graph = Graph(cells)
    result["final"] = {"netlist": str(final), "clock gating": clock_gating(graph), "scan hops": scan_hops(graph, chains)}

    # Layout stages
    others = []
    if not arguments.no_stages:
        stage_counts, others = stage_changes(arguments.build, modules, synthesized_names)
        result["stages"] = {
            entry["stage"]: {
                "cells": entry["cells"],
                "added": dict(entry["added"]),
                "removed": dict(entry["removed"]),
                "held": dict(entry["held"]),
                "delay cells": dict(entry["delay cells"]),
            }
            for entry in stage_counts
        }

    print(f".. Generated by scripts/cell_breakdown.py from {arguments.build}; do not edit.")
    print()
    rows = []
    for module in sorted(table, key=lambda module: (-sum(table[module].values()), module)):
        name = f"{module} ({hints[module]})" if module in hints else module
        rows.append([name] + [number(table[module][kind]) for kind in CELL_KINDS] + [number(sum(table[module].values()))])
    rows.append(["all"] + [number(totals[kind]) for kind in CELL_KINDS] + [number(sum(totals.values()))])
    print(list_table(f"Synthesized cells of {level} ({netlist.name})", [28, 12, 12, 14, 12, 12, 12],
                     ["Module (instances)", "Flops", "Clock gates", "Inverters at flop outputs", "Hold selects", "Other logic", "Total"], rows))
    print()
    print("Each cell is counted once, as the first kind that fits it. Flops and clock gates (ICG) go by cell type. "
          "An inverter at a flop output has a flop's QN as its input. A hold select lies on a path of at most "
          f"{HOLD_DEPTH} cells from a flop's QN, or from the output of its inverter, to the D pin of the same flop, "
          "through no adder and no XOR or XNOR cell. The rest is other logic.")
    print()

    synthesized_gating = result["synthesized"]["clock gating"]
    final_gating = result["final"]["clock gating"]
    hops = result["final"]["scan hops"]
    rows = [
        ["Flops (synthesized)", number(synthesized_gating["flops"])],
        ["Clock gates (synthesized)", number(synthesized_gating["clock gates"])],
        ["Flops with a hold select (synthesized)", share(held, synthesized_gating["flops"])],
        ["Flops behind a clock gate (synthesized)", share(synthesized_gating["gated flops"], synthesized_gating["flops"])],
        [f"Flops behind a clock gate ({final.name})", share(final_gating["gated flops"], final_gating["flops"])],
        [f"Scan flops ({final.name})", number(hops["scan flops"])],
        ["Scan flops whose QN is the next SI", share(hops["direct"], hops["scan flops"])],
        ["Scan flops whose QN drives an inverter that is the next SI", share(hops["inverter"], hops["scan flops"])],
        ["Of these, inverters that also drive logic", number(hops["inverter with other loads"])],
        ["Hops through other buffers, delay cells or inverters", number(hops["repeated"])],
        ["Chain heads (SI from a port or block pin)", number(hops["from a port or block pin"])],
        ["SI from logic", number(hops["from logic"])],
        [f"Hops in the order of {chains.name}", f"{number(hops['hops in chain order'])} of {number(hops['scan flops'])}"],
    ]
    print(list_table(f"Clock gating and scan hops of {level}", [60, 20], ["Figure", "Count"], rows))
    print()

    if not arguments.no_stages:
        header = ["Kind"] + [entry["stage"] for entry in stage_counts[1:]] + [f"In {STAGES[-1]}", "Delay cells among them"]
        rows = []
        labels = ["synthesized"] + [label for label, _ in KINDS] + ["other"]
        for label in labels:
            row = [label]
            for entry in stage_counts[1:]:
                added, removed = entry["added"][label], entry["removed"][label]
                row.append(f"+{number(added)}/-{number(removed)}" if added or removed else "0")
            rows.append(row + [number(stage_counts[-1]["held"][label]), number(stage_counts[-1]["delay cells"][label])])
        rows.append(["total"] + [number(entry["cells"]) for entry in stage_counts[1:]] + [number(stage_counts[-1]["cells"]), ""])
        print(list_table(f"Cells added (+) and removed (-) by each stage, from {stage_counts[0]['cells']:,} in {STAGES[0]}",
                         [24] + [12] * (len(STAGES) + 1), header, rows))
        print()

    if arguments.json:
        arguments.json.write_text(json.dumps(result, indent=2) + "\n")

    status = 0
    if others:
        print(f"FAIL names of no known kind in {STAGES[-1]}: {len(others)}, first {others[:5]}")
        status = 1
    if arguments.expect:
        try:
            expected = json.loads(arguments.expect.read_text())
        except json.JSONDecodeError as error:
            fail(f"{arguments.expect}: {error}")
        mismatches = compare(expected, result)
        for mismatch in mismatches:
            print(f"FAIL {mismatch}")
        print(f"cell_breakdown: {level} against {arguments.expect} {'FAIL' if mismatches else 'PASS'} ({len(mismatches)} differ)")
        status = status or (1 if mismatches else 0)
    return status


if __name__ == "__main__":
    sys.exit(main())
