#!/usr/bin/env python3
"""Count the top's own cells by module after synthesis and by kind after each layout stage."""

import argparse
import collections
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

# Synthesized instances by name prefix
MODULES = [
    ("request ports", re.compile(r"^g_pipe\[\d+\]\.u_req_port\.")),
    ("result ports", re.compile(r"^g_pipe\[\d+\]\.u_rsp_port\.")),
    ("repeaters", re.compile(r"^g_pipe\[\d+\]\.u_(up|down)\.")),
    ("L2 input queues", re.compile(r"^u_l2\.g_queue\[")),
    ("L2 arbiter", re.compile(r"^u_l2\.u_arbiter\.")),
    ("L2 banks", re.compile(r"^u_l2\.g_bank\[")),
    ("L2 other", re.compile(r"^u_l2\.")),
    ("write-back table", re.compile(r"^u_writeback\.")),
    ("crossing FIFOs", re.compile(r"^u_(read|wb|fill|done)_fifo\.")),
    ("fabric engine and AXI", re.compile(r"^u_fabric\.")),
    ("resets", re.compile(r"^(g_pipe\[\d+\]\.u_(req|rsp)_reset_sync|u_core_reset|u_fabric_reset)\.|^[a-z0-9]+_rst\[|^(l2|writeback)_rst|^slice_started\[")),
]

# Output ports by the module that drives them
PORTS = [
    ("request ports", re.compile(r"^req\d+_")),
    ("result ports", re.compile(r"^rsp\d+_")),
    ("fabric engine and AXI", re.compile(r"^axi_")),
]

# Output pins of the kit's cells
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def module_of(name, table):
    for label, pattern in table:
        if pattern.search(name):
            return label
    return None


def read_netlist(path):
    cells = {}
    current = None
    pins = []
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    current = (match.group(1), match.group(2).lstrip("\\"))
                    pins = []
                continue
            for pin, nets in CONNECTION.findall(line):
                pins.extend((pin, net) for net in nets.strip("{} ").split(","))
            if line.strip().startswith(");"):
                cells[current[1]] = (current[0], pins)
                current = None
    if current is not None:
        sys.exit(f"cell_breakdown: {path}: instance {current[1]} not closed")
    return cells


def base_net(net):
    return re.sub(r"\s+", "", net).lstrip("\\")


def attribute(cells):
    """Give each unnamed logic cell the module of the nearest register or port that it feeds."""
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
        module = module_of(name, MODULES) or "top level"
        label[name] = module
        for pin, net in pins:
            if pin not in OUTPUT_PINS:
                frontier.setdefault(name, module)
    for net, cell in driver.items():
        if not net.startswith("_") and cell not in label:
            label[cell] = frontier[cell] = module_of(net, PORTS) or "top level"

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


def kind_of_master(master):
    if HARD.match(master):
        return "macro"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", master):
        return "flops"
    return "logic"


def synthesized(netlist):
    cells = read_netlist(netlist)
    label = attribute(cells)
    flop_outputs = {
        base_net(net)
        for master, pins in cells.values()
        if kind_of_master(master) == "flops"
        for pin, net in pins
        if pin in OUTPUT_PINS
    }
    table = collections.defaultdict(collections.Counter)
    for name, (master, pins) in cells.items():
        kind = kind_of_master(master)
        if kind == "macro":
            continue
        module = label.get(name, "not attributed")
        table[module][kind] += 1
        if master.startswith("INV") and any(pin == "A" and base_net(net) in flop_outputs for pin, net in pins):
            table[module]["flop inverters"] += 1
    return table


def components(def_file):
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
        sys.exit(f"cell_breakdown: {def_file}: no COMPONENTS section")
    return names


def kind_of_name(name):
    # A tie cell split off for one load is named after that load.
    for label, pattern in KINDS:
        if pattern.search(name) if label == "tie cells" else pattern.match(name):
            return label
    if name.startswith("_") or module_of(name, MODULES) or "." in name:
        return "synthesized"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=pathlib.Path, help="build folder of the top, such as build/rfu_top")
    parser.add_argument("--top", default="rfu_top")
    arguments = parser.parse_args()

    netlist = arguments.build / "synth" / f"{arguments.top}.v"
    layouts = [arguments.build / f"{stage}.def" for stage in STAGES]
    for path in [netlist, *layouts]:
        if not path.is_file():
            sys.exit(f"cell_breakdown: {path} not found")

    print(f"# Generated by scripts/cell_breakdown.py from {arguments.build}; do not edit.")
    print()

    # Synthesis
    table = synthesized(netlist)
    kinds = ["flops", "clock gates", "logic", "flop inverters"]
    print(f"Synthesized cells by module ({netlist.name})")
    print(f"{'module':24}" + "".join(f"{kind:>16}" for kind in kinds) + f"{'total':>9}")
    totals = collections.Counter()
    for module in sorted(table, key=lambda module: -sum(table[module][kind] for kind in kinds[:3])):
        counts = table[module]
        totals.update(counts)
        print(f"{module:24}" + "".join(f"{counts[kind]:16,}" for kind in kinds) + f"{sum(counts[kind] for kind in kinds[:3]):9,}")
    print(f"{'all':24}" + "".join(f"{totals[kind]:16,}" for kind in kinds) + f"{sum(totals[kind] for kind in kinds[:3]):9,}")
    print("flop inverters: logic cells that invert a flop's only (QN) output, counted within logic")
    print()

    # Layout stages
    previous = None
    stage_counts = []
    labels = ["synthesized"] + [label for label, _ in KINDS] + ["other"]
    for stage, path in zip(STAGES, layouts):
        names = components(path)
        added = collections.Counter()
        removed = collections.Counter()
        if previous is not None:
            for name in names.keys() - previous.keys():
                added[kind_of_name(name)] += 1
            for name in previous.keys() - names.keys():
                removed[kind_of_name(name)] += 1
        held = collections.Counter(kind_of_name(name) for name in names)
        delays = collections.Counter(kind_of_name(name) for name, master in names.items() if master.startswith("HB"))
        stage_counts.append((stage, len(names), added, removed, held))
        previous = names

    print("Cells added (+) and removed (-) by each stage, fill, taps, macros and slices excluded")
    print(f"{'kind':24}" + "".join(f"{stage:>14}" for stage in STAGES[1:]) + f"{'in ' + STAGES[-1]:>12}{'delay cells':>13}")
    for label in labels:
        row = []
        for _, _, added, removed, _ in stage_counts[1:]:
            row.append(f"+{added[label]:,}/-{removed[label]:,}" if added[label] or removed[label] else "0")
        print(f"{label:24}" + "".join(f"{cell:>14}" for cell in row) + f"{stage_counts[-1][4][label]:12,}{delays[label]:13,}")
    print(f"{'total':24}" + "".join(f"{count:14,}" for _, count, _, _, _ in stage_counts[1:]) + f"{stage_counts[-1][1]:12,}")
    print(f"{'(1_floorplan)':24}{stage_counts[0][1]:14,}")

    others = sorted(name for name in previous if kind_of_name(name) == "other")
    if others:
        print()
        print(f"Names of no known kind in {STAGES[-1]}: {len(others)}, first {others[:5]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
