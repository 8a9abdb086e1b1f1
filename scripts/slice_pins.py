#!/usr/bin/env python3
"""Order of the slice's signal pins along its edges, and the top's cells facing them, as reStructuredText."""

import argparse
import re
import sys
from bisect import bisect_right

parser = argparse.ArgumentParser()
parser.add_argument("--slice-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--block", default="rfu_slice")
parser.add_argument("--generator", required=True, help="command named in the output's header")
args = parser.parse_args()

ORIENTS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}
EDGES = ("west", "south", "east", "north")

# Slice pins: layer, shape and placement
units = None
die = None
pins = {}
with open(args.slice_def) as source:
    in_pins = False
    pin = None
    for line in source:
        if units is None:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
        if die is None:
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = tuple(int(value) for value in found.groups())
        if line.startswith("PINS"):
            in_pins = True
            continue
        if line.startswith("END PINS"):
            break
        if not in_pins:
            continue
        found = re.match(r"\s*- (\S+) \+ NET \S+(.*)", line)
        if found:
            pin = None
            if "SPECIAL" in found.group(2):
                continue
            pin = found.group(1).replace("\\", "")
            direction = re.search(r"DIRECTION (\w+)", found.group(2))
            pins[pin] = {"direction": direction.group(1).lower() if direction else "?"}
            continue
        if pin is None:
            continue
        found = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found and "layer" not in pins[pin]:
            pins[pin]["layer"] = found.group(1)
            pins[pin]["shape"] = tuple(int(value) for value in found.groups()[1:])
        found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if found:
            pins[pin]["at"] = (int(found.group(1)), int(found.group(2)), found.group(3))
if units is None or die is None or not pins:
    sys.exit(f"slice_pins: no UNITS, DIEAREA or signal pins in {args.slice_def}")

width = die[2] - die[0]
height = die[3] - die[1]
for name, pin in pins.items():
    if "at" not in pin or "shape" not in pin:
        sys.exit(f"slice_pins: pin {name} is not placed")
    x, y, orient = pin["at"]
    a, b, c, d = ORIENTS[orient]
    x0, y0, x1, y1 = pin["shape"]
    xs = [a * px + b * py + x for px in (x0, x1) for py in (y0, y1)]
    ys = [c * px + d * py + y for px in (x0, x1) for py in (y0, y1)]
    centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    gaps = {"west": min(xs) - die[0], "east": die[2] - max(xs), "south": min(ys) - die[1], "north": die[3] - max(ys)}
    edge = min(gaps, key=gaps.get)
    pin["edge"] = edge
    pin["centre"] = centre
    pin["offset"] = centre[1] - die[1] if edge in ("west", "east") else centre[0] - die[0]


def split(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def groups(edge_pins):
    """Runs of one bus on one layer whose bits step by one along the edge."""
    runs = []
    for name in edge_pins:
        bus, bit = split(name)
        pin = pins[name]
        last = runs[-1] if runs else None
        if (last and bit is not None and last["bus"] == bus and last["layer"] == pin["layer"]
                and last["direction"] == pin["direction"] and last["last"] is not None):
            step = bit - last["last"]
            if abs(step) == 1 and last["step"] in (None, step):
                last.update(step=step, last=bit, count=last["count"] + 1, end=pin["offset"], names=last["names"] + [name])
                continue
        runs.append({"bus": bus, "first": bit, "last": bit, "step": None, "count": 1, "layer": pin["layer"],
                     "direction": pin["direction"], "start": pin["offset"], "end": pin["offset"], "names": [name]})
    return runs


def label(run):
    if run["first"] is None:
        return f"``{run['bus']}``"
    if run["count"] == 1:
        return f"``{run['bus']}[{run['first']}]``"
    return f"``{run['bus']}[{run['first']}:{run['last']}]``"


def micron(value):
    return f"{value / units:.3f}"


by_edge = {edge: sorted((name for name in pins if pins[name]["edge"] == edge), key=lambda n: pins[n]["offset"])
           for edge in EDGES}
runs_by_edge = {edge: groups(names) for edge, names in by_edge.items()}

# Top: placed slices, cell locations and the cells on each slice pin's net
top_units = None
slices = {}
locations = {}
facing = {}
with open(args.top_def) as source:
    section = None
    net_text = ""
    for line in source:
        if top_units is None:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                top_units = int(found.group(1))
        head = re.match(r"(COMPONENTS|NETS|SPECIALNETS|PINS|END \w+)\b", line)
        if head:
            section = head.group(1)
            continue
        if section == "COMPONENTS":
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if found:
                name = found.group(1).replace("\\", "")
                locations[name] = (int(found.group(3)), int(found.group(4)))
                if found.group(2) == args.block:
                    slices[name] = (int(found.group(3)), int(found.group(4)), found.group(5))
        elif section == "NETS":
            if line.lstrip().startswith("- "):
                net_text = line
            else:
                net_text += line
            if line.rstrip().endswith(";"):
                connections = [(inst.replace("\\", ""), term.replace("\\", ""))
                               for inst, term in re.findall(r"\( (\S+) (\S+) \)", net_text.split("+")[0])]
                for inst, term in connections:
                    if inst in slices:
                        others = [other for other in connections if other[0] != inst]
                        facing[(inst, term)] = others
                net_text = ""
if top_units != units or not slices:
    sys.exit(f"slice_pins: no {args.block} in {args.top_def}, or other units")


def along(point, edge):
    return point[1] if edge in ("west", "east") else point[0]


def out_of_order(values):
    """Bits that leave a non-decreasing or a non-increasing order, whichever keeps more in place."""
    def longest(sequence):
        tails = []
        for value in sequence:
            index = bisect_right(tails, value)
            if index == len(tails):
                tails.append(value)
            else:
                tails[index] = value
        return len(tails)
    return len(values) - max(longest(values), longest([-value for value in values]))


output = [
    f".. Generated by {args.generator}",
    f"   from {args.slice_def} and {args.top_def}. Do not edit.",
    "",
    "Slice pin order",
    "===============",
    "",
    "The routed slice has its request pins on the west edge and its result, line request, fill and",
    "write-back pins on the east edge, where they face the top's corridor. The tables give the order",
    f"of every signal pin along each edge, read from the routed layouts by {args.generator.split()[0]},",
    "and the top's cells that face those pins at each placed slice.",
    "",
]


def section_title(text, mark):
    output.extend([text, mark * len(text), ""])


section_title("Slice edges", "-")
output += [
    f"The slice is {micron(width)} x {micron(height)} um. Offsets are the pin centres in um, from the",
    "south end of the west and east edges and from the west end of the south and north edges. Rows",
    "follow the pins in the order of their offsets. A range names the bits in that order, and the",
    "pitch is the mean distance between neighbouring pins of the row.",
    "",
]
for edge in EDGES:
    runs = runs_by_edge[edge]
    if not runs:
        continue
    section_title(f"{edge.capitalize()} edge ({len(by_edge[edge])} pins)", "~")
    output += [f".. list-table::", "   :header-rows: 1", "   :widths: 34 10 8 14 14 10", ""]
    rows = [["Pins", "Direction", "Layer", "First offset", "Last offset", "Pitch"]]
    for run in runs:
        pitch = (run["end"] - run["start"]) / (run["count"] - 1) if run["count"] > 1 else None
        rows.append([label(run), run["direction"], run["layer"], micron(run["start"]), micron(run["end"]),
                     micron(abs(pitch)) if pitch is not None else "-"])
    for cells in rows:
        output.append(f"   * - {cells[0]}")
        output.extend(f"     - {cell}" for cell in cells[1:])
    output.append("")

section_title("Top at the slice edges", "-")
output += [
    "For each placed slice, the rows of the tables above are shown with the top's cells on their nets,",
    "for each pin the cell on its net that is placed nearest to it. The span gives the",
    "cells' coordinate along the edge (y for west and east, x for south and north) on the die, and",
    "the last column counts the bits whose cell is out of the pins' order, taking whichever of a",
    "rising or falling order keeps more bits in place.",
    "",
]
for slice_name in sorted(slices):
    x, y, orient = slices[slice_name]
    if orient != "N":
        sys.exit(f"slice_pins: {slice_name} is placed {orient}; only R0 slices are tabulated")
    section_title(f"``{slice_name}`` at ({micron(x)}, {micron(y)}) um", "~")
    output += [".. list-table::", "   :header-rows: 1", "   :widths: 8 30 20 20 12", ""]
    rows = [["Edge", "Pins", "Pins on the die", "Top cells", "Out of order"]]
    for edge in EDGES:
        for run in runs_by_edge[edge]:
            origin = y if edge in ("west", "east") else x
            cells = []
            for name in run["names"]:
                pin_point = (pins[name]["centre"][0] + x, pins[name]["centre"][1] + y)
                others = facing.get((slice_name, name), [])
                located = [locations[inst] for inst, _ in others if inst in locations]
                if not located:
                    cells.append(None)
                    continue
                nearest = min(located, key=lambda p: abs(p[0] - pin_point[0]) + abs(p[1] - pin_point[1]))
                cells.append(along(nearest, edge))
            placed = [value for value in cells if value is not None]
            missing = len(cells) - len(placed)
            span = f"{micron(min(placed))} to {micron(max(placed))}" if placed else "-"
            order = str(out_of_order(placed)) if len(placed) > 1 else "-"
            if missing:
                order += f" ({missing} without a top cell)"
            rows.append([edge, label(run), f"{micron(run['start'] + origin)} to {micron(run['end'] + origin)}",
                         span, order])
    for cells in rows:
        output.append(f"   * - {cells[0]}")
        output.extend(f"     - {cell}" for cell in cells[1:])
    output.append("")
print("\n".join(output).rstrip())
