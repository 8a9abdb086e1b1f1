#!/usr/bin/env python3
"""Netlist edits of a functional ECO, as odb commands for the ECO stage.

We compare the released layout netlist with a netlist synthesized from the
patched RTL. Registers match by name. A register of the new netlist that the
layout lacks is new, and a register whose next state reads a new register
has changed. The fan-in cones of the changed and new registers are copied
from the new netlist, bounded by register and macro outputs, which map to the
layout's nets of the same registers. The old cones of the changed registers
are swept where nothing else reads them. Each new flop becomes a scan flop,
clocked from the leaf net of an old flop that shares its ungated clock, and
is put into its own chain before the chain member nearest its logic.
"""

import argparse
import glob
import math
import re
import sys

NAME = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)?\s*\)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
PREFIX = "eco_min_lod_"


def odb_name(token):
    """Name of a Verilog identifier as the database keeps it."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_lef_directions(folder):
    directions = {}
    classes = {}
    for path in sorted(glob.glob(folder + "/*.lef")):
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "CLASS" and macro and pin is None:
                    classes[macro] = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, classes


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})}, in the database's names."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name = match.group(1), match.group(2)
        if cell in ("input", "output", "inout", "wire", "module", "assign"):
            continue
        end = body.index(";", match.end())
        pins = {}
        for pin, net in CONNECTION.findall(body[match.end():end]):
            if net:
                pins[pin] = odb_name(net)
        instances[odb_name(name)] = (cell, pins)
    return instances


class Netlist:
    def __init__(self, instances, directions, classes):
        self.instances = instances
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            if cell not in directions:
                sys.exit(f"eco_cones: cell {cell} of {name} is in no LEF")
            for pin, net in pins.items():
                if directions[cell].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.classes = classes

    def sequential(self, name):
        cell = self.instances[name][0]
        return bool(SEQUENTIAL.match(cell)) or self.classes.get(cell) == "BLOCK"

    def flops(self):
        return [name for name, (cell, _) in self.instances.items() if cell.startswith(("DFF", "SDF"))]


def fan_in(netlist, directions, nets, stop=()):
    """Combinational cells behind the nets, and the register or macro outputs or kept nets that bound them."""
    cells = set()
    boundary = set()
    front = list(nets)
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in stop:
            boundary.add(net)
            continue
        source = netlist.driver.get(net)
        if source is None:
            sys.exit(f"eco_cones: the cones reach the port or undriven net {net}; not handled")
        name = source[0]
        if netlist.sequential(name):
            boundary.add(net)
            continue
        cells.add(name)
        cell, pins = netlist.instances[name]
        for pin, input_net in pins.items():
            if directions[cell].get(pin) != "OUTPUT":
                front.append(input_net)
    return cells, boundary


def fan_out(netlist, directions, net):
    """Registers and macros that the net reaches through combinational cells."""
    ends = set()
    front = [net]
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, _ in netlist.loads.get(net, []):
            if netlist.sequential(name):
                ends.add(name)
                continue
            cell, pins = netlist.instances[name]
            for pin, out in pins.items():
                if directions[cell].get(pin) == "OUTPUT":
                    front.append(out)
    return sorted(ends)


def match_logic(new, old_synth, layout, directions):
    """Nets of the new netlist that the released logic already computes.

    Gates are matched from the registers up: a gate of the new netlist whose cell and input nets equal
    those of a gate of the released synthesis computes that gate's net. Such a net is kept where the
    layout still has it, driven by the same instance (repair may have sized it)."""
    matched = {}
    for name, (cell, pins) in new.instances.items():
        if new.sequential(name) and name in old_synth.instances:
            old_pins = old_synth.instances[name][1]
            for pin, net in pins.items():
                if directions[cell].get(pin) == "OUTPUT" and pin in old_pins:
                    matched[net] = old_pins[pin]
    index = {}
    for name, (cell, pins) in old_synth.instances.items():
        if old_synth.sequential(name):
            continue
        inputs = tuple(sorted((pin, net) for pin, net in pins.items() if directions[cell].get(pin) != "OUTPUT"))
        outputs = {pin: net for pin, net in pins.items() if directions[cell].get(pin) == "OUTPUT"}
        index[(cell, inputs)] = (name, outputs)
    pending = [name for name in new.instances if not new.sequential(name)]
    progress = True
    while progress:
        progress = False
        waiting = []
        for name in pending:
            cell, pins = new.instances[name]
            inputs = [(pin, net) for pin, net in pins.items() if directions[cell].get(pin) != "OUTPUT"]
            if any(net not in matched for _, net in inputs):
                waiting.append(name)
                continue
            key = (cell, tuple(sorted((pin, matched[net]) for pin, net in inputs)))
            if key in index:
                old_name, outputs = index[key]
                for pin, net in pins.items():
                    if directions[cell].get(pin) == "OUTPUT" and pin in outputs:
                        matched[net] = outputs[pin]
                        progress = True
        pending = waiting
    kept = {}
    for net, old_net in matched.items():
        source = old_synth.driver.get(old_net)
        if source is None or old_synth.sequential(source[0]):
            continue
        layout_source = layout.driver.get(old_net)
        if layout_source is not None and layout_source[0] == source[0]:
            kept[net] = old_net
    return kept


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain"):
                chains.append({"header": line.split(), "members": []})
            elif line.strip():
                chains[-1]["members"].append(line.strip())
    return chains


def read_locations(def_path):
    locations = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    locations[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return locations


def tcl_word(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="layout netlist of the start database")
    parser.add_argument("--old-synth", required=True, help="synthesized netlist behind the start database")
    parser.add_argument("--old-def", required=True, help="DEF of the start database, for places")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--chains", required=True, help="scan chain list of the start database")
    parser.add_argument("--chains-out", required=True, help="chain list with the new flops")
    parser.add_argument("--lef", required=True, action="append", help="folder of LEF files")
    parser.add_argument("--clock", default="clk_core", help="port of the ungated clock")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--max-flops", type=int, default=12)
    parser.add_argument("--report", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    directions, classes = {}, {}
    for folder in args.lef:
        more_directions, more_classes = read_lef_directions(folder)
        directions.update(more_directions)
        classes.update(more_classes)
    old = Netlist(read_netlist(args.old), directions, classes)
    new = Netlist(read_netlist(args.new), directions, classes)
    old_synth = Netlist(read_netlist(args.old_synth), directions, classes)
    kept = match_logic(new, old_synth, old, directions)
    report = []

    # New and changed registers
    new_flops = sorted(name for name in new.flops() if name not in old.instances)
    if len(new_flops) > args.max_flops:
        sys.exit(f"eco_cones: {len(new_flops)} new flops, more than the {args.max_flops} chains")
    reached = set()
    front = [new.instances[name][1]["QN"] for name in new_flops]
    while front:
        net = front.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, _ in new.loads.get(net, []):
            if new.sequential(name):
                continue
            cell, pins = new.instances[name]
            for pin, out in pins.items():
                if directions[cell].get(pin) == "OUTPUT":
                    front.append(out)
    changed = sorted(name for name in new.flops()
                     if name in old.instances and new.instances[name][1].get("D") in reached)
    report.append(f"new registers {len(new_flops)}")
    report += [f"  {name}" for name in new_flops]
    report.append(f"kept nets of the released logic {len(kept)}")
    report.append(f"changed registers {len(changed)}")
    report += [f"  {name}" for name in changed]

    # Cones in the new netlist
    cone, boundary = fan_in(new, directions, [new.instances[name][1]["D"] for name in changed + new_flops], kept)

    # Boundary nets of the new netlist on the layout's nets
    net_map = {}
    for net in boundary:
        if net in kept:
            net_map[net] = kept[net]
            continue
        name, pin = new.driver[net]
        if name in new_flops:
            net_map[net] = PREFIX + re.sub(r"\W", "_", net).strip("_")
        elif name in old.instances:
            layout_net = old.instances[name][1].get(pin)
            if layout_net is None:
                sys.exit(f"eco_cones: {name}/{pin} has no net in the layout")
            net_map[net] = layout_net
        else:
            sys.exit(f"eco_cones: the cone boundary {name} is not in the layout")
    for name in sorted(cone):
        for pin, net in new.instances[name][1].items():
            if net not in net_map:
                net_map[net] = PREFIX + re.sub(r"\W", "_", net).strip("_")

    # Old cones: what drove the changed registers and now drives nothing
    removed = set()
    reused = {net_map[net] for net in boundary if net in kept}
    detached = {(name, "D") for name in changed}
    front = [old.instances[name][1]["D"] for name in changed]
    while front:
        net = front.pop()
        source = old.driver.get(net)
        if source is None or source[0] in removed:
            continue
        name, _ = source
        if old.sequential(name):
            continue
        cell, pins = old.instances[name]
        outputs = [net for pin, net in pins.items() if directions[cell].get(pin) == "OUTPUT"]
        if any(out in reused for out in outputs):
            continue
        if any(load not in detached for out in outputs for load in old.loads.get(out, [])):
            continue
        removed.add(name)
        for pin, input_net in pins.items():
            if directions[cell].get(pin) != "OUTPUT":
                detached.add((name, pin))
                front.append(input_net)
    report.append(f"cells added {len(cone) + len(new_flops)} ({len(cone)} in cones, {len(new_flops)} flops)")
    report.append(f"cells removed {len(removed)}")
    report += [f"  {name} {old.instances[name][0]}" for name in sorted(removed)]

    # Places of the new flops: the mean of the old registers that feed them and that they feed. A flop
    # that feeds only new flops takes theirs in a second pass.
    locations = read_locations(args.old_def)
    targets = {}
    own_boundary = {}
    endpoints = {}
    for name in new_flops:
        _, own_boundary[name] = fan_in(new, directions, [new.instances[name][1]["D"]])
        endpoints[name] = fan_out(new, directions, new.instances[name][1]["QN"])
    for rounds in range(2):
        for name in new_flops:
            neighbours = [new.driver[net][0] for net in own_boundary[name]] + endpoints[name]
            points = [locations[other] if other in locations else targets[other]
                      for other in neighbours if other in locations or other in targets]
            if not points:
                continue
            targets[name] = (sum(point[0] for point in points) / len(points),
                             sum(point[1] for point in points) / len(points))
    for name in new_flops:
        if name not in targets:
            sys.exit(f"eco_cones: no placed register feeds or reads {name}")

    # Clock of each new flop: the leaf net of the nearest old scan flop on the same ungated clock
    ungated = [name for name in old.flops()
               if old.instances[name][0].startswith("SDF") and name in new.instances
               and new.instances[name][1].get("CLK") == args.clock and name in locations]
    clocks = {}
    for name in new_flops:
        if new.instances[name][1]["CLK"] != args.clock:
            sys.exit(f"eco_cones: new flop {name} is not clocked straight from {args.clock}")
        x, y = targets[name]
        partner = min(ungated, key=lambda other: math.hypot(locations[other][0] - x, locations[other][1] - y))
        clocks[name] = (partner, old.instances[partner][1]["CLK"])

    # Chains: each new flop goes before the nearest member of a chain of its own, among the shortest
    # chains, so that the lengths stay within one of each other
    chains = read_chains(args.chains)
    used = set()
    insertion = {}
    for name in new_flops:
        x, y = targets[name]
        best = None
        shortest = min(len(chain["members"]) for index, chain in enumerate(chains) if index not in used)
        for index, chain in enumerate(chains):
            if index in used or len(chain["members"]) > shortest:
                continue
            for position, member in enumerate(chain["members"]):
                point = locations.get(member)
                if point is None:
                    continue
                distance = math.hypot(point[0] - x, point[1] - y)
                if best is None or distance < best[0]:
                    best = (distance, index, position)
        _, index, position = best
        used.add(index)
        insertion[name] = (index, position)
        chains[index]["members"].insert(position, name)
        chains[index]["header"][-1] = str(len(chains[index]["members"]))

    # Places of the cone cells: the mean of the registers that each one feeds, so that the logic sits
    # beside the registers that it ends on and a shared cell (a buffer of the min_lod fan-out) amid them
    places = {name: locations[name] for name in changed if name in locations}
    places.update(targets)
    readers = {}
    for name in changed + new_flops:
        cells, _ = fan_in(new, directions, [new.instances[name][1]["D"]], kept)
        for cell_name in cells:
            readers.setdefault(cell_name, []).append(name)
    cell_targets = {}
    for cell_name, names in readers.items():
        points = [places[name] for name in names if name in places]
        if points:
            cell_targets[cell_name] = (sum(point[0] for point in points) / len(points),
                                       sum(point[1] for point in points) / len(points))

    with open(args.chains_out, "w") as handle:
        for chain in chains:
            handle.write(" ".join(chain["header"]) + "\n")
            for member in chain["members"]:
                handle.write(f"  {member}\n")

    # Edits
    lines = [
        "# Generated by scripts/eco_cones.py from the start database's netlist and the patched RTL's netlist",
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        "proc eco_net {block name} {",
        "    set net [$block findNet $name]",
        "    if {$net eq \"NULL\"} { set net [odb::dbNet_create $block $name] }",
        "    return $net",
        "}",
        "proc eco_inst {block name} {",
        "    set inst [$block findInst $name]",
        "    if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }",
        "    return $inst",
        "}",
        "set eco_new_cells {}",
        "set eco_new_flops {}",
        "",
        "# Old cones",
    ]
    for name in changed:
        lines.append(f"[[eco_inst $block {tcl_word(name)}] findITerm D] disconnect")
    for name in sorted(removed):
        lines.append(f"odb::dbInst_destroy [eco_inst $block {tcl_word(name)}]")
    lines.append("")
    lines.append("# New cones")
    for name in sorted(cone):
        cell, pins = new.instances[name]
        new_name = PREFIX + re.sub(r"\W", "_", name).strip("_")
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {cell}] {tcl_word(new_name)}]")
        lines.append("lappend eco_new_cells $inst")
        if name in cell_targets:
            lines.append(f"$inst setLocation {int(cell_targets[name][0])} {int(cell_targets[name][1])}")
            lines.append("$inst setPlacementStatus PLACED")
        for pin, net in sorted(pins.items()):
            lines.append(f"[$inst findITerm {pin}] connect [eco_net $block {tcl_word(net_map[net])}]")
    lines.append("")
    lines.append("# New flops, scan flops of the same drive on the leaf clock of an old flop")
    for name in new_flops:
        cell, pins = new.instances[name]
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
        if not match:
            sys.exit(f"eco_cones: new flop {name} is a {cell}, which has no scan twin here")
        master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        index, position = insertion[name]
        successor = chains[index]["members"][position + 1]
        partner, clock_net = clocks[name]
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl_word(name)}]")
        lines.append("lappend eco_new_flops $inst")
        lines.append(f"$inst setLocation {int(targets[name][0])} {int(targets[name][1])}")
        lines.append("$inst setPlacementStatus PLACED")
        lines.append(f"[$inst findITerm D] connect [eco_net $block {tcl_word(net_map[pins['D']])}]")
        lines.append(f"[$inst findITerm QN] connect [eco_net $block {tcl_word(net_map[pins['QN']])}]")
        lines.append(f"[$inst findITerm CLK] connect [eco_net $block {tcl_word(clock_net)}]")
        lines.append(f"set next [eco_inst $block {tcl_word(successor)}]")
        lines.append("[$inst findITerm SE] connect [[$next findITerm SE] getNet]")
        lines.append("[$inst findITerm SI] connect [[$next findITerm SI] getNet]")
        lines.append("[$next findITerm SI] disconnect")
        lines.append("[$next findITerm SI] connect [[$inst findITerm QN] getNet]")
        report.append(f"flop {name}: {master} at {int(targets[name][0])} {int(targets[name][1])}, clock {clock_net} (as {partner}), "
                      f"chain {chains[index]['header'][1]} before {successor}")
    lines.append("")
    lines.append("# Nets of the released logic that the new cones read")
    read_nets = sorted({net_map[net] for net in boundary if new.driver.get(net, ("", ""))[0] not in new_flops})
    lines.append("set eco_read_nets [list " + " ".join(tcl_word(net) for net in read_nets) + "]")
    lines.append("")
    lines.append("# Changed registers take their new cones")
    for name in changed:
        lines.append(f"[[eco_inst $block {tcl_word(name)}] findITerm D] connect "
                     f"[eco_net $block {tcl_word(net_map[new.instances[name][1]['D']])}]")
    lines.append("")
    lines.append("# Nets left without pins")
    lines.append("foreach net [$block getNets] {")
    lines.append("    if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} { odb::dbNet_destroy $net }")
    lines.append("}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))


if __name__ == "__main__":
    main()
