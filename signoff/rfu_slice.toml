# rfu_slice: the slice, hardened once and placed four times at the top

include = "signoff/rfu_slice.limits.toml"
design = "designs/rfu_slice.json"

[files]
synth = "build/rfu_slice/synth/rfu_slice.v"
def = "build/rfu_slice/6_final.def"
gds = "build/rfu_slice/6_final.gds"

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
model = ["tb/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# The top's memory, for the top's testbench that exercises the slice
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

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
# Every port faces a register of the top across one cycle of wire. The top's
# share of the 625 ps cycle (406 ps, as in constraints/rfu_slice.sdc) is the
# delay outside, with a 10 ps hold floor on the inputs; doc/plan.rst derives
# the split. Shift keeps the same delays within its 10 ns period.
[[timing.port]]
name = "*"
input_ns = [0.010, 0.406]
output_ns = [0.0, 0.406]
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

# Goals of release 1.3 (1.6 GHz speed grade), besides the specification's limits.
# Release 1.2 (clean run r22) drew 117.95 mW and had 9,234.4 um2 of cells at 689.6 ps. Power may rise with
# the frequency and 10% more, cell area by 8%. Cells and die area keep 1.2's goals.
[[goal]]
figure = "synth_cells"
max = 50000

[[goal]]
figure = "power_mw"
max = 143.2

[[goal]]
figure = "cell_area_um2"
max = 9973

[[goal]]
figure = "die_area_um2"
max = 21366.12

[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.003

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

[[goal]]
figure = "bench_beat_rate_pct"
min = 100
