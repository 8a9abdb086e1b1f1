#!/usr/bin/env python3
"""Memory instances of the slice and the top, with what each holds, as reStructuredText tables."""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--slice-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--lef-dir", required=True, help="the macros' LEF files")
parser.add_argument("--generator", required=True, help="command named in the output's header")
args = parser.parse_args()

# Orientation as a matrix on (x, y), DEF names
ORIENTS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}
NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def read_def(path, wanted):
    """Units, die and the placed components whose master matches wanted."""
    units = None
    die = None
    placed = {}
    in_components = False
    with open(path) as source:
        for line in source:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if die is None:
                found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    die = tuple(int(value) for value in found.groups())
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if found and wanted(found.group(2)):
                    name = found.group(1).replace("\\", "")
                    placed[name] = (found.group(2), int(found.group(3)), int(found.group(4)), found.group(5))
    if units is None or die is None:
        sys.exit(f"bank_map: no UNITS or DIEAREA in {path}")
    return units, die, placed


def size_of(master):
    path = os.path.join(args.lef_dir, f"{master}.lef")
    with open(path) as source:
        found = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", source.read())
    if not found:
        sys.exit(f"bank_map: no SIZE in {path}")
    return float(found.group(1)), float(found.group(2))


def compose(outer, inner):
    a, b, c, d = ORIENTS[outer]
    e, f, g, h = ORIENTS[inner]
    product = (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)
    return next(name for name, matrix in ORIENTS.items() if matrix == product)


def place_in(parent, child_box, parent_size):
    """Box of a child (x0, y0, x1, y1 in the parent master) once the parent is placed at (x, y, orient)."""
    x, y, orient = parent
    a, b, c, d = ORIENTS[orient]
    corners = [(a * px + b * py, c * px + d * py)
               for px in (0, parent_size[0]) for py in (0, parent_size[1])]
    shift_x = x - min(point[0] for point in corners)
    shift_y = y - min(point[1] for point in corners)
    points = [(a * px + b * py + shift_x, c * px + d * py + shift_y)
              for px in (child_box[0], child_box[2]) for py in (child_box[1], child_box[3])]
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


# Contents by hierarchy name
RULES = [
    (r"(?:.*\.)?u_bank(\d)\.u_data_lo\.u_macro$",
     lambda m: (f"L1 {m[1]}", "low", "map word [31:0] (tiles 0 to 7) of lines ``N[13:6]``")),
    (r"(?:.*\.)?u_bank(\d)\.u_data_hi\.u_macro$",
     lambda m: (f"L1 {m[1]}", "high", "map word [63:32] (tiles 8 to 15) of lines ``N[13:6]``")),
    (r"(?:.*\.)?u_bank(\d)\.u_tag\.u_macro$",
     lambda m: (f"L1 {m[1]}", "-", "tag ``N[47:14]`` of lines ``N[13:6]``")),
    (r"(?:.*\.)?u_merger\.u_fb_bank(\d)\.u_macro$",
     lambda m: (f"feedback {m[1]}", "-",
                f"lines with ``N[6]`` = {m[1]}, word ``N[13:7]``, L1 bank ``b`` in [16b+15:16b]")),
    (r"u_l2\.g_bank\[(\d)\]\.u_bank\.u_data\.u_macro$",
     lambda m: (f"L2 {m[1]}", "both", "line ``N[14:7]``, half ``N[4]`` in [64h+63:64h]")),
    (r"u_l2\.g_bank\[(\d)\]\.u_bank\.u_tag\.u_macro$",
     lambda m: (f"L2 {m[1]}", "-", "[33] parity, [32:0] tag ``N[47:15]`` of lines ``N[14:7]``")),
]


def contents(name):
    for pattern, describe in RULES:
        found = re.match(pattern, name)
        if found:
            return describe(found)
    sys.exit(f"bank_map: no rule for memory {name}")


def is_memory(master):
    return master.startswith(("fakeram", "fakeregfile"))


slice_units, slice_die, slice_memories = read_def(args.slice_def, is_memory)
top_units, top_die, top_placed = read_def(args.top_def, lambda master: is_memory(master) or master == "rfu_slice")
slices = {name: place for name, place in top_placed.items() if place[0] == "rfu_slice"}
top_memories = {name: place for name, place in top_placed.items() if is_memory(place[0])}
if len(slice_memories) != 14 or len(top_memories) != 8 or len(slices) != 4:
    sys.exit(f"bank_map: found {len(slice_memories)} slice memories, {len(top_memories)} top memories "
             f"and {len(slices)} slices")


def row(name, master, orient, box):
    bank, half, bits = contents(name)
    return [f"``{name}``", master, NAMES[orient], f"{box[0]:.3f}, {box[1]:.3f}", bank, half, bits]


def slice_rows(units):
    rows = []
    for name, (master, x, y, orient) in sorted(slice_memories.items()):
        width, height = size_of(master)
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        rows.append((name, master, orient, (x / units, y / units, x / units + width, y / units + height)))
    return rows


# Top memories: its own, then each slice's in the top's coordinates
slice_size = ((slice_die[2] - slice_die[0]) / slice_units, (slice_die[3] - slice_die[1]) / slice_units)
top_rows = []
for name, (master, x, y, orient) in sorted(top_memories.items()):
    width, height = size_of(master)
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    top_rows.append((name, master, orient, (x / top_units, y / top_units, x / top_units + width, y / top_units + height)))
for slice_name, (_, x, y, orient) in sorted(slices.items()):
    for name, master, inner, box in slice_rows(slice_units):
        placed = place_in((x / top_units, y / top_units, orient), box, slice_size)
        top_rows.append((f"{slice_name}.{name}", master, compose(orient, inner), placed))


def table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 34 16 8 14 10 6 30", ""]
    header = ["Instance", "Macro", "Orientation", "Location (um)", "Bank", "Half", "Bits"]
    for cells in [header] + [row(*entry) for entry in rows]:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines + [""]


output = [
    f".. Generated by {args.generator}",
    f"   from {args.slice_def} and {args.top_def}. Do not edit.",
    "",
    "Locations are the lower-left corner of the placed macro. Inside a slice they",
    "count from the slice's origin, at the top from the die's.",
    "",
]
output += table(f"Slice memories ({len(slice_memories)})", slice_rows(slice_units))
output += table(f"Top memories ({len(top_rows)}, the slices' included)", top_rows)
print("\n".join(output).rstrip())
