#!/usr/bin/env python3
"""Cut a level's corner cut-outs out of its abstract LEF, from the routed DEF."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef_file")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Die and hard placement blockages
units = None
die = None
blockages = []
in_blockages = False
with open(args.def_file) as source:
    for line in source:
        if units is None:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
        if die is None:
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = tuple(int(value) for value in found.groups())
        if line.startswith("BLOCKAGES"):
            in_blockages = True
            continue
        if in_blockages:
            if line.startswith("END BLOCKAGES"):
                break
            found = re.match(r"\s*- PLACEMENT((?: \+ \w+)*) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and not found.group(1):
                blockages.append(tuple(int(value) for value in found.groups()[1:]))
        elif line.startswith(("SPECIALNETS", "NETS")):
            break
if units is None or die is None:
    sys.exit(f"lef_outline: no UNITS or DIEAREA in {args.def_file}")

# A hard placement blockage that reaches a corner of the die is taken out of the outline. The flow blocks
# every layer over such a corner (the filter block's quarter at the top), so the level draws nothing there.
corners = {(die[0], die[1]), (die[0], die[3]), (die[2], die[1]), (die[2], die[3])}
cutouts = [box for box in blockages
           if {(box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])} & corners]

# Outline as rectangles: vertical slabs between the cut-outs' edges, each cut at the cut-outs in it,
# with neighbouring slabs of the same height merged
xs = sorted({die[0], die[2]} | {x for box in cutouts for x in (box[0], box[2]) if die[0] < x < die[2]})
slabs = []
for left, right in zip(xs, xs[1:]):
    spans = [(die[1], die[3])]
    for box in cutouts:
        if box[0] <= left and right <= box[2]:
            spans = [piece for low, high in spans
                     for piece in ((low, min(high, box[1])), (max(low, box[3]), high)) if piece[0] < piece[1]]
    if slabs and slabs[-1][1] == left and slabs[-1][2] == spans:
        slabs[-1][1] = right
    else:
        slabs.append([left, right, spans])
outline = [(left, low, right, high) for left, right, spans in slabs for low, high in spans]


def microns(value):
    return f"{value / units:.10g}"


def rect_text(box):
    return "RECT  " + " ".join(microns(value) for value in box) + " ;"


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


with open(args.lef_file) as source:
    lines = source.read().split("\n")
if not cutouts:
    with open(args.output, "w") as target:
        target.write("\n".join(lines))
    print(f"lef_outline: {args.lef_file}: no cut-out, copied unchanged")
    sys.exit(0)

# Rewrite the obstructions
# The abstract obstructs each layer that the level uses over the whole die. Each such rectangle becomes the
# outline's rectangles, and the outline is also given on the OVERLAP layer. Any other shape, pin or
# obstruction, must lie clear of the cut-outs.
full = tuple(microns(value) for value in die)
written = []
in_obs = False
replaced = 0
stray = []
for line in lines:
    stripped = line.strip()
    if stripped == "OBS":
        in_obs = True
        written.append(line)
        written.append("    LAYER OVERLAP ;")
        written.extend("     " + rect_text(box) for box in outline)
        continue
    if in_obs and stripped == "END":
        in_obs = False
    found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
    if found:
        if in_obs and found.groups() == full:
            indent = line[:len(line) - len(line.lstrip())]
            written.extend(indent + rect_text(box) for box in outline)
            replaced += 1
            continue
        box = tuple(round(float(value) * units) for value in found.groups())
        if any(overlaps(box, cutout) for cutout in cutouts):
            stray.append(stripped)
    elif re.match(r"\s*POLYGON\b", line):
        stray.append(stripped)
    written.append(line)

if stray:
    sys.exit(f"lef_outline: {len(stray)} shapes reach into a cut-out, first: {stray[0]}")
if not replaced:
    sys.exit(f"lef_outline: {args.lef_file} has no obstruction over the whole die")
with open(args.output, "w") as target:
    target.write("\n".join(written))
print(f"lef_outline: {len(cutouts)} cut-out(s) {[tuple(microns(v) for v in box) for box in cutouts]}, "
      f"outline of {len(outline)} rectangles on {replaced} layers and OVERLAP")
