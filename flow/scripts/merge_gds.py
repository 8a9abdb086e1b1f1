# GDS of a level: its DEF over the cells' and blocks' layouts
# klayout -zz -rd def_file=DEF -rd out_file=GDS -rd tech=LYT -rd lefs="LEF.." -rd gds="GDS.." -rd allow_empty=REGEX
#         -rd pin_datatype=N -rd drawn_datatype=N -r merge_gds.py

import os
import re
import sys

import pya

# Reader set-up from the platform's layer map
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
# The reader looks for LEF files from the DEF's folder, so they are given whole.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
# Every cell of the DEF is left empty, to be filled from the GDS files below.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design = top.name

# Cell layouts
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds.split():
    layout.read(path, gds_options)

# Every cell needs a layout, except the macros that have none
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and not re.fullmatch(allow_empty, cell.name)]
if empty:
    print(f"merge_gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:10])}")
    sys.exit(1)

# Pins onto the drawn metal
copied = 0
pin_type = int(pin_datatype)
drawn_type = int(drawn_datatype)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_type:
        continue
    target = layout.layer(info.layer, drawn_type)
    shapes = top.shapes(index)
    top.shapes(target).insert(shapes)
    copied += shapes.size()
print(f"merge_gds: {copied} pin shapes copied from datatype {pin_type} to {drawn_type}")

# Nothing but the design's cells
for cell in list(layout.top_cells()):
    if cell.name != design:
        cell.delete()

layout.write(out_file)
print(f"merge_gds: {out_file} written, top cell {design}")
