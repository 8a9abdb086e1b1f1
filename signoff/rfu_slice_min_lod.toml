# rfu_slice_min_lod: release 1.1 of the slice, 1.0's routed slice with the minimum LOD clamp added by a
# functional ECO (mk/min_lod.mk). The limits are 1.0's.

include = ["signoff/rfu_slice.limits.toml", "signoff/rfu_slice_min_lod.frozen.toml"]
design = "designs/rfu_slice_min_lod.json"

[files]
synth = "build/min_lod/rfu_slice/synth/rfu_slice.v"
def = "build/min_lod/rfu_slice/6_final.def"
gds = "build/min_lod/rfu_slice/6_final.gds"

# Modes
# One constraints file serves both modes and picks its mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/rfu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfu_slice.sdc"]

# Memories
[[macro]]
name = "fakeram7_256x34"
model = ["build/min_lod/src/tb/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/min_lod/src/tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/min_lod/src/tb/macros/fakeregfile_128x64.v"]

# The top's memory, for the top's testbench that exercises the slice
[[macro]]
name = "fakeram_256x128"
model = ["build/min_lod/src/tb/macros/fakeram_256x128.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "the pin is asserted at any time and is released through the slice's own reset synchronizer"

# Port budgets
# Every port faces a register of the top across one cycle of wire. The slice
# keeps 35% of the cycle on its side of the pin, so the top's share (448 ps)
# is the delay outside, with a 10 ps hold floor on the inputs. Shift keeps
# the same delays within its 10 ns period.
[[timing.port]]
name = "*"
input_ns = [0.010, 0.448]
output_ns = [0.0, 0.448]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Power
# The slice is fed over its M6 pins, which the top's M7 straps tap.
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram7_256x34 = 3.0
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

[routing]
top_supply_layer = "M6"

# Size of the ECO
# Estimated from the patch in doc/plan.rst (Minimum LOD clamp): about 650 cells added and 1,300 nets
# rerouted. The bounds are 1.5 times those, and no cell of 1.0 may move.
[[goal]]
figure = "cells_added"
max = 975

[[goal]]
figure = "nets_rerouted"
max = 1950

[[goal]]
figure = "cells_moved"
max = 0
