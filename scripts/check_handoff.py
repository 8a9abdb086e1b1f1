#!/usr/bin/env python3
"""Check a level's hand-off folder against its manifest, and its views against its netlist."""

import argparse
import csv
import hashlib
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--level", required=True)
parser.add_argument("--corners", required=True)
parser.add_argument("--modes", required=True)
parser.add_argument("--tech-lef", required=True)
# Rails, wells and implants of the last full row under a cut-out are centred on its edge, as between two
# rows, and reach 9 to 22 nm into it. Only shapes deeper than this count as drawn inside.
parser.add_argument("--edge", type=float, default=0.025, help="um")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"check_handoff: FAIL {message}")


def path_of(name):
    return os.path.join(args.folder, name)


# Files
manifest = path_of("manifest.csv")
if not os.path.isfile(manifest):
    sys.exit(f"check_handoff: FAIL no {manifest}")
with open(manifest, newline="") as source:
    rows = list(csv.DictReader(source))
listed = {row["file"]: row for row in rows}
level = args.level
expected = [f"{level}{suffix}" for suffix in (".gds", ".odb", ".lef", ".v", "_pg.v", ".spef")]
expected += [f"{level}_{corner}.lib" for corner in args.corners.split()]
expected += [f"{level}_{mode}.sdc" for mode in args.modes.split()]
for name in expected:
    if name not in listed:
        fail(f"{name} is not in the manifest")
for name, row in listed.items():
    path = path_of(name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{name} is missing or empty")
        continue
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != row["sha256"]:
        fail(f"{name} differs from its manifest sha256")
    if not row["contents"] or not row["source"] or not row["release"] or not row["run"] or not row["layout_commit"]:
        fail(f"{name} has an empty manifest field")
if failures:
    sys.exit(1)
print(f"check_handoff: {len(listed)} files present, non-empty and matching the manifest")

# Netlist ports, bit by bit
with open(path_of(f"{level}.v")) as source:
    text = source.read()
module = re.search(rf"^module {re.escape(level)}\b.*?;(.*?)^endmodule", text, re.S | re.M)
if not module:
    sys.exit(f"check_handoff: FAIL no module {level} in {level}.v")
netlist = {}
for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                              module.group(1), re.M):
    for name in (name.strip() for name in names.split(",")):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                netlist[f"{name}[{bit}]"] = direction
        else:
            netlist[name] = direction

# LEF pins, obstructions and outline
with open(path_of(f"{level}.lef")) as source:
    lef = source.read()
macro = re.search(rf"^MACRO {re.escape(level)}\n(.*?)^END {re.escape(level)}", lef, re.S | re.M)
if not macro:
    sys.exit(f"check_handoff: FAIL no MACRO {level} in {level}.lef")
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", macro.group(1)).groups())
lef_pins = {}
pin_shapes = []
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(1), re.S | re.M):
    use = re.search(r"USE (\w+)", body)
    rects = [tuple(float(value) for value in rect) for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body)]
    if not rects:
        fail(f"LEF pin {name} has no shape")
    pin_shapes += rects
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    lef_pins[name] = re.search(r"DIRECTION (\w+)", body).group(1).lower()
obstructions = {}
obs = re.search(r"^  OBS\n(.*?)^  END$", macro.group(1), re.S | re.M)
layer = None
for line in (obs.group(1).splitlines() if obs else []):
    found = re.match(r"\s*LAYER (\S+) ;", line)
    if found:
        layer = found.group(1)
    found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
    if found:
        obstructions.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))

# Liberty pins of each corner
libraries = {}
for corner in args.corners.split():
    with open(path_of(f"{level}_{corner}.lib")) as source:
        library = source.read()
    cell = re.search(rf'cell\s*\(\s*"?{re.escape(level)}"?\s*\)', library)
    if not cell:
        fail(f"{level}_{corner}.lib has no cell {level}")
        continue
    pins = {}
    for name, direction in re.findall(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', library[cell.end():]):
        pins[name] = direction
    libraries[corner] = pins


def compare(label, pins):
    missing = sorted(set(netlist) - set(pins))
    extra = sorted(set(pins) - set(netlist))
    turned = sorted(name for name in set(netlist) & set(pins) if pins[name] != netlist[name])
    for kind, names in (("lacks netlist pins", missing), ("has pins not in the netlist", extra),
                        ("has other directions on netlist pins", turned)):
        if names:
            fail(f"{label} {kind}: {len(names)}, first {names[0]}")
    if not (missing or extra or turned):
        print(f"check_handoff: {label}: the netlist's {len(netlist)} pins, same directions")


compare(f"{level}.lef", lef_pins)
for corner, pins in libraries.items():
    compare(f"{level}_{corner}.lib", pins)

# KLayout reads the LEF after the kit's technology LEF
options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.abspath(args.tech_lef)]
layout = db.Layout()
try:
    layout.read(path_of(f"{level}.lef"), options)
except RuntimeError as error:
    fail(f"KLayout could not read {level}.lef: {error}")
else:
    cell = layout.cell(level)
    if cell is None:
        fail(f"KLayout found no cell {level} in {level}.lef")
    else:
        print(f"check_handoff: KLayout read {level}.lef, cell {level} with bounding box {cell.dbbox()}")

# Outline
# Where the outline is not the SIZE rectangle, every pin and obstruction and every shape of the GDS
# must lie inside it.
scale = 1000


def region(rects):
    return db.Region([db.Box(*(round(value * scale) for value in rect)) for rect in rects])


outline = obstructions.get("OVERLAP")
if outline:
    inside = region(outline)
    cutout = region([(0, 0, width, height)]) - inside
    print(f"check_handoff: outline of {len(outline)} rectangles on OVERLAP, "
          f"{cutout.area() / scale ** 2:.1f} um2 cut out of {width} x {height} um")
    for layer, rects in obstructions.items():
        if layer != "OVERLAP" and not (region(rects) - inside).is_empty():
            fail(f"LEF obstructions on {layer} reach outside the outline")
    if not (region(pin_shapes) - inside).is_empty():
        fail("LEF pins reach outside the outline")
    gds = db.Layout()
    gds.read(path_of(f"{level}.gds"))
    top = gds.cell(level)
    # The die area and the placement blockage, which the GDS carries as markers, cover the whole cut-out.
    deep = 0
    markers = set()
    for box in (piece.bbox() for piece in cutout.merged().each()):
        probe = db.DBox(box.left / scale, box.bottom / scale, box.right / scale, box.top / scale).to_itype(gds.dbu)
        for index in gds.layer_indexes():
            shapes = top.begin_shapes_rec_touching(index, probe)
            while not shapes.at_end():
                shape = shapes.shape().bbox().transformed(shapes.trans())
                overlap = shape & probe
                if shape.contains(probe.p1) and shape.contains(probe.p2):
                    markers.add(str(gds.get_info(index)))
                elif not overlap.empty() and min(overlap.width(), overlap.height()) * gds.dbu > args.edge:
                    if deep == 0:
                        fail(f"GDS layer {gds.get_info(index)} has a shape {overlap.to_dtype(gds.dbu)} in the cut-out")
                    deep += 1
                shapes.next()
    if deep == 0:
        print(f"check_handoff: no GDS shape reaches more than {args.edge} um into the cut-out "
              f"(markers over all of it on {' '.join(sorted(markers)) or 'no layer'})")
else:
    print("check_handoff: rectangular outline (no OVERLAP)")

if failures:
    sys.exit(f"check_handoff: {len(failures)} failures in {args.folder}")
print(f"check_handoff: {args.folder} passed")
