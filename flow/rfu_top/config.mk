# rfu_top settings, by stage

# Synthesis
# The slices are hardened blocks: their RTL is read for the ports alone, and their own run's views stand in
# for them.
DESIGN_TOP = rfu_top
MACROS = fakeram_256x128 fakeram7_256x34
BLOCKS = rfu_slice
SYNTH_SOURCES = rtl/rfu_pkg.sv $(filter-out rtl/rfu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE = constraints/rfu_top_func.sdc
# The request ports are synthesized apart: their select with inverted data then maps to gates that
# take the inverter in, and the main register drives the slice's pins from the flop itself. Built apart,
# the result ports lost 670 cells but their registers drifted west, away from the pins, and pipe 3's
# outputs missed by 70 ps at global route; they stay in the flat build.
SYNTH_KEEP = rfu_top_req_port

# Floorplan
# The die is the bounding box of the L. Its west arm, 194.4 um wide and 601.56 um tall, holds the
# request register column (16.2 um), the four slices with three 10.8 um channels, and the corridor. A
# slice of about 152 x 139 um leaves a corridor of about 25 um and some 5 um at either end of the column.
DIE_AREA = 0 0 388.8 601.56
CORE_AREA = 1.08 1.08 387.72 600.48
CORE_MARGIN = 1.08
MACRO_HALO_X = 1.08
MACRO_HALO_Y = 1.08
ROW_MIN_WIDTH = 14
TAP_DISTANCE = 25

# Scan
# Five chains of the top's own shift in clk_core and one in clk_fabric, after the slices' 48.
SCAN_CHAINS = clk_core 5 clk_fabric 1
# The top's scan pins sit on the south edge, so its chains run up and back down columns.
SCAN_STRIPES = columns
SCAN_FIRST_CHAIN = 48

# Placement
PLACE_DENSITY = 0.60
# The far slices' repeater stages are moved to the middle of their wires after global placement
# (flow/scripts/repeater_place.tcl). Left where global placement put them, pipe 3's fill repeater stood
# beside the L2, and its leg to the slice missed by 71 to 151 ps at global route in five layouts.
REPEATER_FLOPS = ^g_pipe\[[0-9]+\]\.u_(up|down)\.g_stage\.
CELL_PAD = 0

# Clock tree
# Clock wires stay below M7, so that no clock crosses a slice.
MIN_CLOCK_LAYER = M4
MAX_CLOCK_LAYER = M6
HOLD_MARGIN = 5
# Hold is padded with LVT delay cells. The RVT ones are 2.6 times slower at SS than at FF, so the ~60 ps
# that a request input needs at FF took some 160 ps of its setup at SS, and sign-off read the request
# inputs at -5.6 ps. With LVT cells the final report read +8.1 ps.
HOLD_DELAY_CELLS = HB*xp67_ASAP7_75t_L
INPUT_DELAY_CELL = HB4xp67_ASAP7_75t_L

# Routing
# Top wires cross the slices on M7 only; M8 and M9 carry the power mesh.
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
ROUTE_LAYER_ADJUSTMENTS = M2 0.45 M3 0.30 M4 0.20 M5 0.20 M6 0.20 M7 0.20

# Detailed routing starts from a global route up to 75 ps short at the top. With the clock tree built
# without cloned gates, the global route's estimate of the wires into the slices read -48 ps on a top
# that met setup at +9.5 ps once routed in detail, with no repair in between. In release 1.2 a result
# port's output read -61.8 ps at global route and +27.7 ps at the slow corner once routed and repaired.
DETAIL_ROUTE_MIN_SETUP = -75

# ECO
# Setup is repaired to 14 ps, against the goal of 5. The router's extraction takes resistance from the
# extraction rules, which give the vias none, while sign-off's extraction gives them the platform's
# values (17.2 ohm on V1 to V3). On r28b's top the result ports' buffer chains on long wires read
# +7.5 ps in the flow's final report and +2.2 ps at sign-off. Extraction with the cut layers'
# resistance set in the database changed no slack in the flow, so the margin carries the difference.
ECO_SETUP_MARGIN = 14
# The request and result ports' hold is short (an input delay cell and a flop), so the top times it once
# more as sign-off does, at the fast corner alone. That round read the result ports' hold 2.1 ps above
# sign-off's (runs/r17: +2.9 against +0.8 ps at 2 ps). At 625 ps it read the scan hops between the
# result ports' and the L2's gated branches at +4.2 ps where sign-off read +1.2 ps, so the top keeps 8 ps.
FAST_HOLD_ROUND = 1
ECO_HOLD_MARGIN = 8
# Setup is repaired once more with the constraints read after the parasitics, as sign-off reads them
# (mk/flow.mk).
SLOW_SETUP_ROUND = 1
