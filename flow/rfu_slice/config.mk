# rfu_slice settings, by stage

# Synthesis
DESIGN_TOP = rfu_slice
MACROS = fakeram7_256x34 fakeram7_256x32 fakeregfile_128x64
SYNTH_SOURCES ?= rtl/rfu_pkg.sv $(filter-out rtl/rfu_pkg.sv rtl/rfu_top%.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE = constraints/rfu_slice.sdc
# The residency bank is synthesized apart: its valid and tag selects then map to one gate a bit.
SYNTH_KEEP = rfu_res_bank

# Floorplan
# The outline of releases 1.0 and 1.1 stays. At 63% from release 1.2's cell area the core keeps its
# height of 137.16 um, where CORE_MIN_HEIGHT binds, and would only grow narrower; the top's channels,
# the slice's x origin of 17.28 um and its supply taps rest on this outline (doc/plan.rst).
DIE_AREA = 0 0 153.36 139.32
CORE_AREA = 1.08 1.08 152.28 138.24
CORE_UTILIZATION = 63
CORE_ASPECT_RATIO = 0.86
CORE_MARGIN = 1.08
# Two macro rows (42 um) and a middle band of about 50 um for the bank logic. The height also keeps
# the slice narrow enough for a corridor of about 24 um beside it at the top.
CORE_MIN_HEIGHT = 137
MACRO_HALO_X = 1.0
MACRO_HALO_Y = 1.0
ROW_MIN_WIDTH = 14
TAP_DISTANCE = 25

# Scan
SCAN_CHAINS = clk_core 12
SCAN_STRIPES = rows
SCAN_FIRST_CHAIN = 0

# Placement
# Release 1.2 has 7,448 um2 of synthesized cells against 1.1's 8,178 in the same outline. At 0.70 the
# placer still packed the logic at the request and result pin edges as tightly as before, and global
# routing left 20 tiles one track over there; at 0.64 it left one.
PLACE_DENSITY = 0.64
CELL_PAD = 0

# Clock tree
# Setup repair keeps the logic as synthesized. At 625 ps its rebuilds put some 10,000 complex gates into
# the slice at this stage, packed round the result register near the east pins, and 322 of 379 router
# violations fell in one 10 um square there. Sizing, SLVT and buffers alone met the same paths.
SETUP_REPAIR_REBUILDS = 0
# Hold is repaired with 10 ps in hand, because a slice's hold reads a few ps worse in flat timing than alone.
MIN_CLOCK_LAYER = M4
MAX_CLOCK_LAYER = M6
HOLD_MARGIN = 10

# Routing
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6
ROUTE_LAYER_ADJUSTMENTS = M2 0.40 M3 0.25 M4 0.20 M5 0.15 M6 0.15
# At 625 ps the global routes leave about 20 edges one track over the adjusted capacity round the result
# register, each with free tracks left, and the detailed router cleared them with no violation.
DETAIL_ROUTE_MAX_OVERFLOW = 25

# ECO
# The routed slice keeps 10 ps of hold in hand. Sign-off read the write data into a data macro 3.6 ps
# below the flow's final report at 625 ps (+1.9 against +5.5 ps), and flat timing reads a slice's hold a
# few ps worse than alone.
ECO_HOLD_MARGIN = 10
