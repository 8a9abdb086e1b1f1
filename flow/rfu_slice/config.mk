# rfu_slice settings, by stage

# Synthesis
DESIGN_TOP = rfu_slice
MACROS = fakeram7_256x34 fakeram7_256x32 fakeregfile_128x64
SYNTH_SOURCES ?= rtl/rfu_pkg.sv $(filter-out rtl/rfu_pkg.sv rtl/rfu_top%.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE = constraints/rfu_slice.sdc

# Floorplan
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
SCAN_EXCLUDE = *reset_sync* *u_sync* *_sync.*

# Placement
PLACE_DENSITY = 0.70
CELL_PAD = 0

# Clock tree
# Hold is repaired with 10 ps in hand, because a slice's hold reads a few ps worse in flat timing than alone.
MIN_CLOCK_LAYER = M4
MAX_CLOCK_LAYER = M6
HOLD_MARGIN = 10

# Routing
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6
ROUTE_LAYER_ADJUSTMENTS = M2 0.40 M3 0.25 M4 0.20 M5 0.15 M6 0.15

# ECO
# The routed slice keeps 5 ps of hold in hand for the same reason as above.
ECO_HOLD_MARGIN = 5
