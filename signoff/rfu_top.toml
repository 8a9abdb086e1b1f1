# rfu_top: the unit, with the four slices as hardened blocks

include = ["signoff/rfu_top.limits.toml", "signoff/rfu_top.bumps.toml"]
design = "designs/rfu_top.json"

# The timing audit traces the top's 4,800 port bits one at a time, before and after the
# exceptions, at about a second each, and ran out of its 60 minutes at patience 3.
patience = 10

[files]
synth = "build/rfu_top/synth/rfu_top.v"
def = "build/rfu_top/6_final.def"
gds = "build/rfu_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rfu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfu_top_shift.sdc"]

# Slice
# Views of the placed and routed slice, written by the flow's abstract step.
[[macro]]
name = "rfu_slice"
lef = "build/rfu_slice/views/rfu_slice.lef"
gds = "build/rfu_slice/6_final.gds"
lib = { slow = "build/rfu_slice/views/rfu_slice_slow.lib", typical = "build/rfu_slice/views/rfu_slice_typical.lib", fast = "build/rfu_slice/views/rfu_slice_fast.lib" }

# Memories of the top and, for simulation, of the slices
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the top's own chains after global placement"

# Crossings
# Each slice takes rst_core_n into a reset synchronizer of its own, which the
# slice's own sign-off verifies.
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_slice*.rst_core_n"]
reason = "the slices synchronize the reset pin inside, behind their own pins"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
reason = "each reset pin is asserted at any time and reaches only its own domain's reset synchronizer and the slices' pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_reset.request_n", "u_fabric_reset.u_peer_sync.q*"]
to = ["u_core_reset.u_peer_sync.stage1*"]
reason = "the fabric domain's reset request and its echo of the core's request are levels that hold until the core side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.request_n", "u_core_reset.u_peer_sync.q*"]
to = ["u_fabric_reset.u_peer_sync.stage1*"]
reason = "the core domain's reset request and its echo of the fabric's request are levels that hold until the fabric side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo.u_write_pointer.gray*", "u_*_fifo.u_read_pointer.gray*"]
reason = "Gray-coded FIFO pointers, which change one bit a push or pop and are cleared only after the other side has seen the reset"

[[crossing]]
scheme = "qualified"
from = ["u_*_fifo.entry*"]
reason = "a FIFO word is written before the write pointer moves and is read only once the synchronized pointer shows it"

# Port budgets beside the specification's
# The scan ports keep the budgets of their clock's interfaces in functional
# mode, and every port has 2 ns of the 10 ns shift period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# Power
# The bumps stand on a 43.2 um array with VDD and VSS alternating along each row and
# column, and each 20 um pad feeds every M9 strap of its net that runs under it.
# Neither figure is given by the specification. The feed points are generated from
# the routed DEF by scripts/bump_sources.py (make bump-sources). The northeast
# quarter is the filter block's and has no strap.
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_256x34 = 3.0

[routing]
top_supply_layer = "M9"

# Fixed AXI fields
[[allow]]
what = "constant_output"
names = ["axi_arburst*", "axi_arcache*", "axi_arprot*", "axi_arlen*", "axi_awburst*", "axi_awcache*", "axi_awprot*", "axi_awlen*", "axi_awsize*", "axi_awlock", "axi_wlast"]
reason = "every transaction is one INCR beat with fixed cache and protection attributes, every write is the exclusive 2-byte write of a write-back, as the interface specification gives"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rresp[0]"]
reason = "every read is one beat, so rlast carries nothing, and only rresp[1] separates the error responses from OKAY and EXOKAY, which are treated alike on a fill"

# Scan inputs in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan data moves only in shift, where it is timed; in func scan_en holds every scan multiplexer on its functional input"

# Goals of release 1.3 (1.6 GHz speed grade), besides the specification's limits.
# Release 1.2 (clean run r22) drew 565.21 mW with the slices and had 10,828.6 um2 of cells at 689.6 ps.
# Power may rise with the frequency and 10% more, cell area by 8%. Cells and die area keep 1.2's goals.
[[goal]]
figure = "synth_cells"
max = 42000

[[goal]]
figure = "power_mw"
max = 686.0

[[goal]]
figure = "cell_area_um2"
max = 11695

[[goal]]
figure = "die_area_um2"
max = 233886.53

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
