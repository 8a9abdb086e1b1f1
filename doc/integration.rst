Integration guide
=================

``rfu_top`` is placed in the GPU as one hard block. It is an L, the bounding
box of 388.8 x 601.56 um less its northeast quarter, which is left for the
texture filter block. The four ``rfu_slice`` blocks stand in a column along
the west edge, and the L2, the arbiter and the fabric engine fill the
southeast quarter. The unit runs on two asynchronous clocks, ``clk_core`` at
1.45 GHz and ``clk_fabric`` at 1.1 GHz, and takes its supply from the bumps
above it through its own M8 and M9 mesh. Port behaviour is specified in
:doc:`interface` and the design is described in :doc:`plan`.

The layouts described here are those of r18, a clean run of ``make signoff
SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record`` at commit a7859fe. Figures marked
"reports" are from ``make reports`` at commit 4d017ee on those layouts, which
runs ``scripts/clock_report.tcl`` and ``scripts/known_risks.tcl`` and
writes under ``build/reports``.

Sign-off figures name their own run. r18's slice is identical to the slice
of r15s (commit 3a699ca, signed off with ``signoff run
signoff/rfu_slice.toml -j 6 --record``), so the slice's sign-off figures are
those of r15s. The top's sign-off figures are those of
r18t, the top's run in r18 (r17b, ``signoff run signoff/rfu_top.toml --only
slack -j 6`` on the same layout, read the same slacks).

Release 1.1
-----------

Release 1.1 adds one configuration opcode, ``SET_MIN_LOD`` (5), which sets a
per-pipe minimum LOD for lookups (:doc:`interface`, Minimum LOD). Software
that never sends opcode 5 sees release 1.0's behaviour, since ``min_lod``
resets to 0. For integration nothing else changes. The change was made inside
the slice by a functional ECO on 1.0's routed slice, so the top's own layout,
its pins, pin order and outline, and the slices' pins, pin order, outline and
LEF are release 1.0's, as are the bank map and the slice pin order (both
regenerated from 1.1's layouts, equal but for their source line). The
slices' Liberty views were written again from the ECO'd layout, and the top
times the same with them.

Each slice chain now holds 1,045 flops, one more than before on nine of the
twelve, and a full load of the longest chain, a top chain of 2,912 flops, is
unchanged. The hand-off of 1.1 is built from the ECO's build, for example
``make handoff BUILD=build/min_lod HANDOFF_DIR=build/handoff-1.1
HANDOFF_RELEASE=1.1 HANDOFF_RUN=r19 HANDOFF_COMMIT=COMMIT``. The rest of this
guide describes release 1.0's layouts, and holds for 1.1 where this section
does not say otherwise.

Release 1.2
-----------

Release 1.2 is a respin from the RTL that recovers cells and power; nothing
changes at the top's ports: names, widths, edges, budgets, and the
behaviour of :doc:`interface`, hit latency and first ready included. Both
levels are laid out again, and for integration:

* The slice keeps 1.1's outline (153.36 x 139.32 um), its supply taps and its
  pin order, and stands at the same origins in the top (x 17.28 um), so the
  channels stay 11.88, 9.72 and 11.88 um. Its LEF, GDS and Liberty views are
  new, from 1.2's layout.
* The slice's request data pins may change while ``req_valid`` is low: the
  top's request register now loads whenever it is free. The slice loads
  them only with ``req_valid``. A sender that changes the top's request
  payload while ``reqK_valid`` is low makes these pins toggle (review V1).
* The slice's ``req_ready`` opens the clock gate of the top's request
  register, clocked about 140 ps ahead of that register; its budget in the
  slice's SDC is still a register's, and the gate's check is timed at the top
  (review V2).
* ``rst_core_n`` must reach the slices' pins within 340 ps at SS in the top's
  layout, since each slice takes the rest of the cycle to its own
  synchronizers; flat timing checks the whole path against one cycle.
* The scan chains keep their number and lengths (12 of 1,045 flops a slice,
  6 at the top, the longest of 2,912), since the flop counts did not change.
  Complemented registers shift their stored value, so a pattern generator
  reads each chain's polarity from the netlist, as before.
* Power is lower with the same workload (doc/plan.rst, Release 1.2).
* The bank map and the slice pin order, regenerated from r22's layouts
  (``make doc-tables``), are unchanged; the table of the top's cells that face
  the slice's pins changed with the top's new placement.

The hand-off of 1.2 was built from r22's clean build by ``make handoff
HANDOFF_RELEASE=1.2 HANDOFF_RUN=r22 HANDOFF_COMMIT=8d0c096
HANDOFF_DIR=build/handoff-1.2`` (45 s) and read back by ``make check-handoff
HANDOFF_DIR=build/handoff-1.2``, which passed at both levels. The rest of this
guide describes release 1.0's layouts, and holds for 1.2 where this section
does not say otherwise.

Release 1.3
-----------

Release 1.3 is the 1.6 GHz speed grade of release 1.2: the same RTL, ports,
behaviour and cycle counts, laid out again at a ``clk_core`` period of 625
ps. For integration:

* ``clk_core`` runs at up to 1.6 GHz at SS, 0.63 V, 100 C. The port delays
  are unchanged in picoseconds (280 ps in and out at the request ports, 310
  ps at the result ports, 455 ps each way at the AXI port), so they take a
  larger share of the shorter cycle. The fabric clock stays at 909 ps.
* The hit latency stays 7 cycles, 4.375 ns at 625 ps (:doc:`interface`).
* A 1.3 die also serves the 1.45 GHz grade: every port delay and bound is
  fixed in picoseconds or is the period, so setup at 689.6 ps follows from
  setup at 625 ps, and hold does not depend on the period.
* The slice's Liberty views are new, from 1.3's layout. Its pins face a
  budget of 406 ps outside the pin (65% of the cycle) with a 10 ps hold floor,
  and ``rst_core_n`` must reach the slices' pins within 300 ps at SS in the
  top's layout, since each slice takes the rest of the cycle to its own
  synchronizers.
* The slice keeps its outline, pins, pin order, supply taps and origins, and
  the top its die, channels and bumps. Synthesis maps to LVT, and the layout
  uses SLVT on up to a sixth of the cells (doc/plan.rst, Release 1.3), so
  leakage is higher than 1.2's.
* Power at 625 ps is within the goals of 143.2 mW (slice) and 686.0 mW (top);
  the figures of the clean run are in doc/releases.rst.
* The pointer synchronizers of the four crossing FIFOs (52 flops) are plain
  flops on no chain, like every other synchronizer stage, so the top's own
  chains hold 26 flops fewer in each domain (Scan, below). The slice's chains
  are unchanged.
* ``scan_en`` is timed at sign-off in shift into every SE pin and clock-gate
  test enable, at the top with 2,000 ps outside the pin against each clock's
  mean arrival, as for every port in shift, and in the slice with its port
  budget.

Clocks
------

.. list-table:: Clock ports
   :header-rows: 1
   :widths: 14 12 16 58

   * - Port
     - Period
     - Uncertainty (setup, hold)
     - Pin and reach
   * - ``clk_core``
     - 689.6 ps
     - 20.7 ps, 8 ps
     - West edge, in the channel between ``u_slice1`` and ``u_slice2``.
       Reaches the four slices' ``clk_core`` pins, the request and result
       port registers, the repeaters, the L2 and the core side of the
       crossing FIFOs.
   * - ``clk_fabric``
     - 909 ps
     - 27.3 ps, 8 ps
     - South edge, east of the notch line beside the AXI pins. Reaches only
       the fabric side of the crossing FIFOs, the write-back slots and the
       AXI registers.

In scan shift both clocks run at 10 ns. The two clocks share no path except
through the synchronizers and the gray-pointer FIFOs, so they need no phase
relation. The tree is built on M4 to M6 at both levels, so no clock wire
crosses a slice on M7.

The insertion delay below is the clock's arrival at each register's clock
pin, taken midway between its early and late arrival, which is how the port
budgets' reference is measured. Skew is the spread of that figure over the
group. The slice is timed alone, and the top flat with its four slices, each
with its own parasitics.

.. list-table:: Insertion delay at the flops, func mode (ps, reports)
   :header-rows: 1
   :widths: 34 8 12 12 12 12

   * - Registers
     - Corner
     - Min
     - Mean
     - Max
     - Skew
   * - ``rfu_slice`` alone, from its ``clk_core`` pin
     - SS
     - 231.0
     - 240.6
     - 255.8
     - 24.8
   * -
     - TT
     - 169.2
     - 179.0
     - 190.4
     - 21.2
   * -
     - FF
     - 134.9
     - 144.5
     - 156.4
     - 21.5
   * - ``rfu_top``, its own ``clk_core`` flops
     - SS
     - 438.8
     - 449.5
     - 467.0
     - 28.3
   * -
     - TT
     - 327.3
     - 335.2
     - 349.6
     - 22.3
   * -
     - FF
     - 262.1
     - 270.4
     - 283.7
     - 21.6
   * - ``rfu_top``, every ``clk_core`` flop (top and slices)
     - SS
     - 425.4
     - 443.9
     - 467.0
     - 41.7
   * -
     - TT
     - 313.6
     - 330.9
     - 349.6
     - 35.9
   * -
     - FF
     - 251.5
     - 267.5
     - 285.6
     - 34.1
   * - ``rfu_top``, ``clk_fabric`` flops
     - SS
     - 169.2
     - 174.7
     - 177.5
     - 8.3
   * -
     - TT
     - 122.0
     - 127.9
     - 130.7
     - 8.7
   * -
     - FF
     - 96.2
     - 102.0
     - 104.8
     - 8.6

In the same reports, seen from the top's ``clk_core`` pin, the slices' flops
have mean insertion delays of 435.0 (``u_slice2``) to 445.4 ps (``u_slice1``)
at SS, so the top's tree reaches the four slice clock pins between 194 and 205
ps after its own pin. The memories sit on the register tree and are a little
later than the flops around them. At SS the slice's 14 memory clock pins have
a mean of 251.6 ps and a maximum of 272.8 ps alone, and the L2's 8 have a mean
of 456.0 ps. With the 5% derate, the early-to-late span at SS runs from 394.9
to 499.2 ps over every flop, and from 402.6 to 508.1 ps over every memory.

Sign-off, which times the top with the slices as Liberty views, reads the
mean at the top's own registers as 445.7 ps at SS, 333.1 ps at TT and
269.3 ps at FF (r18t), up to 3.8 ps below the flat figures above. Its means at
the slice (r15s) agree with the slice rows to 0.5 ps. Its clock checks pass
with the port registers within 14.7 ps of the mean (limit 34.5 ps) and a
worst clock slew of 36.2 ps in the slice (r15s) and 34.2 ps at the top
(r18t), at TT (limit 60 ps).

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer of their own domain. Every other flop has a
synchronous reset. The pins are timed only for assertion, with a bound of one
period of their own clock from the pin to the synchronizers' clear pins and
the gates on the valid and ready outputs, and no removal check.

.. list-table:: Reset pins
   :header-rows: 1
   :widths: 14 14 24 48

   * - Pin
     - Domain
     - Minimum low time
     - Ports while it is low
   * - ``rst_core_n``
     - ``clk_core``
     - 8 cycles of each clock, both running (7.27 ns at the functional
       clocks)
     - ``reqK_ready`` and ``rspK_valid`` low from the fall of the pin. The
       AXI port keeps running and drains what it had started.
   * - ``rst_fabric_n``
     - ``clk_fabric``
     - the same
     - Every AXI valid and ready output low. The core ports keep running,
       hits return and misses wait.
   * - both
     - both
     - the same, in any order and at any phase
     - As for ``rst_core_n``, with the AXI port quiet.

``rfu_slice`` alone needs 8 cycles of ``clk_core``. The 8-cycle rule covers
the hand-shake between the domains, which ``5 Tfabric + 3 Tcore`` bounds
(6.61 ns for a fabric reset). After ``rst_core_n`` rises, each slice clears
its feedback store for 128 cycles, and ``reqK_ready`` is first high about
133 edges after the pin. The edge-by-edge release and the AXI rules during a
reset are in the interface specification, section Resets. In scan shift both
resets must be held high.

Port budgets
------------

Every budget is an input or output delay outside the unit, referred to the
mean clock arrival at the level's own registers (``at_mean_arrival`` of the
sign-off command's ``sdc.tcl``). That procedure picks the register whose
latency lies nearest that mean at the corner being timed, so the reference is
a different flop at each corner. Hold budgets are 0 at the top.

.. list-table:: Top port budgets, func mode (``constraints/rfu_top_func.sdc``)
   :header-rows: 1
   :widths: 30 12 12 46

   * - Ports
     - Clock
     - Outside (max)
     - Register behind the pin
   * - ``reqK_valid``, ``reqK_kind``, ``reqK_tag``, ``reqK_mask``,
       ``reqK_addr``, ``reqK_lod``
     - ``clk_core``
     - 280 ps
     - ``g_pipe[K].u_req_port`` main and skid registers (``main_data``,
       ``skid_data``, ``main_valid``, ``skid_valid``)
   * - ``reqK_ready``
     - ``clk_core``
     - 280 ps
     - ``g_pipe[K].u_req_port`` ready flop, gated by
       ``g_pipe[K].u_req_reset_sync``
   * - ``rspK_ready``
     - ``clk_core``
     - 310 ps
     - select and done flags of ``g_pipe[K].u_rsp_port``
   * - ``rspK_valid``, ``rspK_kind``, ``rspK_tag``, ``rspK_mask``,
       ``rspK_lod``, ``rspK_resident``
     - ``clk_core``
     - 310 ps
     - ``g_pipe[K].u_rsp_port.main_data``, valid gated by
       ``g_pipe[K].u_rsp_reset_sync``
   * - ``axi_*``
     - ``clk_fabric``
     - 455 ps
     - ``u_fabric`` registers
   * - ``scan_in[52:0]``, ``scan_out[52:0]``
     - ``clk_core``
     - 280 ps
     - the first and last flop of each chain (setup of the chain pins is
       timed in shift only)
   * - ``scan_en``
     - ``clk_core``, ``clk_fabric``
     - 280 ps
     - scan multiplexers and clock-gate test enables of both domains (held at
       0 in func, timed in shift)
   * - ``scan_in[53]``, ``scan_out[53]``
     - ``clk_fabric``
     - 455 ps
     - the same
   * - ``rst_core_n``, ``rst_fabric_n``
     - own clock
     - 0, to the ideal edge
     - reset synchronizers, bounded to one period of their clock

.. list-table:: Budget reference and margin
   :header-rows: 1
   :widths: 18 10 16 56

   * - Level
     - Corner
     - Mean arrival
     - Margin at the ports
   * - ``rfu_top``
     - SS
     - 445.7 ps
     - setup +11.6 ps (r18t), ``rsp0_ready`` into the result port
   * -
     - FF
     - 269.3 ps
     - hold +3.3 ps (r18t), from ``req0_addr[12]``
   * - ``rfu_slice``
     - SS
     - 240.6 ps
     - setup +8.1 ps, ``rsp_ready`` to ``u_result.out_q[147]``
   * -
     - FF
     - 145.0 ps
     - hold +5.2 ps, on a register path (``u_result.out_q[17]`` to a scan
       input). The worst port hold is +12.9 ps, on ``fill_addr[37]`` at SS.

The mean arrivals and margins are sign-off's, from r18t at the top and from
r15s at the slice. The top's worst setup is at the ``rsp0_ready`` input,
which lost setup to the hold cells of the fast corner's round.
With the reports' figures, the slice's
flop nearest the mean at SS is ``u_merger.u_queue0.g_slot[4].entry[22]``.
The hold margin at the top's request inputs is the smallest figure in the
unit and depends on the driver that the SDC assumes
(``BUFx4_ASAP7_75t_R``, 2 fF load). A real driver with less delay than that,
or a clock that reaches the launching register later than the mean, takes
from it directly.

Inside the unit each slice port faces a top register with one clean cycle of
wire. The slice's own SDC gives every port 448 ps outside, against its own
mean arrival, with a 10 ps hold floor on its inputs.

Scan
----

The top has 54 chains, all stitched by location after global placement. Each
chain is in one clock domain and shifts at 10 ns with ``scan_en`` high and
both resets held high. ``scan_en`` is 0 in functional operation and also
works as the test enable of every clock gate. The flops of every
``rfu_sync`` and ``rfu_reset_sync`` instance, the crossing FIFOs' pointer
synchronizers included, are plain flops on no chain. The setup and hold of
``scan_en`` into every SE pin and clock-gate test enable are timed in shift
at both corners, with 2,000 ps outside the pin against either clock, which
covers its 280 ps of the port budgets below.

.. list-table:: Scan chains (``build/*/scan_chains.txt``, layouts of r28)
   :header-rows: 1
   :widths: 22 16 18 44

   * - Chains
     - Clock
     - Flops per chain
     - Pins
   * - 0 to 47 (12 in each slice, chain ``12k + j`` is slice ``k``'s chain ``j``)
     - ``clk_core``
     - 1,045
     - West edge, beside slice ``k``'s request pins
   * - 48 to 52 (the top's own)
     - ``clk_core``
     - 2,906 or 2,907
     - South edge, west of the notch line
   * - 53 (the top's own)
     - ``clk_fabric``
     - 2,305
     - South edge, west of the notch line

The longest chain is 2,907 flops, so a full load takes 29.1 us at 10 ns. The
slices' chains pass from the top's pins to the slice pins with no top flop
between them.

Power
-----

The unit has one supply pair, ``VDD`` and ``VSS`` at 0.7 V, with no power
domains. Its pins are the M9 straps of its mesh, where the bumps above it
feed it.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 18 82

   * - Layer
     - Use
   * - M9, M8
     - Mesh over the whole L except the northeast quarter, in pairs of
       1.6 um straps 1 um apart every 5.4 um. M9 carries the unit's supply
       pins.
   * - M7
     - 0.544 um straps every 10.8 um over the top and the slices, each tapping
       every M6 strap of the slice below it.
   * - M6, M5
     - The top's own straps every 5.4 um, and the slices' grid. The slice's
       pins are M6 shapes at the 338 taps per net where the top's M7 straps
       cross them.
   * - M2, M1
     - Row rails.

The bump array is taken as 43.2 um square with ``VDD`` and ``VSS``
alternating along rows and columns, and a 20 um pad at each bump feeding
every M9 strap of its net that runs under it. The specification gives
neither figure, so both are this project's assumption and must be checked
against the package. They give 950 ``VDD`` and 920 ``VSS`` feed points
(``signoff/rfu_top.bumps.toml``, from ``make bump-sources``).

.. list-table:: Static drop, 3% a rail
   :header-rows: 1
   :widths: 16 14 22 22 26

   * - Level
     - Budget
     - VDD
     - VSS
     - Run
   * - ``rfu_slice``
     - 0.75%
     - 0.55% (3.85 mV)
     - 0.66% (4.62 mV)
     - r15s
   * - ``rfu_top``
     - 2.25%
     - 1.60% (11.2 mV)
     - 1.49% (10.4 mV)
     - r18t

The worst points are the slice's ``u_bank1`` low data macro and feedback
bank 0 and, at the top, the L2 tag macros of banks 2 and 1. Power on the
workload at TT is 594.1 mW for the unit, of which each slice draws 123.9 mW
(r18t, r18s).

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 24 24 34

   * - Level
     - Signals
     - Clock tree
     - Power
   * - ``rfu_slice``
     - M2 to M6
     - M4 to M6
     - M1, M2, M5, M6
   * - ``rfu_top``
     - M2 to M7 (M7 only over the slices)
     - M4 to M6
     - M1, M2, M5 to M9

Signal pins are on M4 and M6 along the west and east edges and on M5 and M7
along the south edge. No signal of the unit is routed on M8 or M9, and
sign-off found none above M7 (r18t).

Blockages
---------

The integrator can route nothing over the L itself, because the unit uses
every layer up to M7 for signals and M8 and M9 for its mesh. The northeast
quarter is free for the texture filter block.

.. list-table:: Blockages in the top's layout (``flow/rfu_top/macros.tcl``)
   :header-rows: 1
   :widths: 30 40 30

   * - Area (um)
     - Kind
     - Purpose
   * - (194.4, 300.78) to (388.8, 601.56)
     - placement, and obstruction on M3 to M9 and Pad (on M1 and M2 from
       one row, 0.27 um, inside the corner)
     - the northeast quarter, left for the filter block. Its rows are cut
       back to the west arm and it holds no strap.
   * - (170.64, 268.38) to (194.4, 333.18)
     - soft placement
     - the corridor's mouth under the notch
   * - (194.4, 295.38) to (259.2, 300.78)
     - soft placement
     - the strip along the notch's south edge
   * - channels in front of the L2 data macros and the gaps between the tag
       macros
     - soft placement
     - the macros' pin mouths and the wires that run past them

The northeast quarter is 194.4 x 300.78 um. The unit's wires and straps stop
at its edges, so the filter block brings its own grid there, and any signal
between the two blocks enters the unit at its pins.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - Macro
     - In a slice
     - At the top
     - Use
   * - ``fakeram7_256x34``
     - 4
     - 4
     - L1 and L2 tags
   * - ``fakeram7_256x32``
     - 8
     - 0
     - L1 data halves
   * - ``fakeregfile_128x64``
     - 2
     - 0
     - feedback store
   * - ``fakeram_256x128``
     - 0
     - 4
     - L2 data

That is 64 macros in the unit. Their timing and power views are typical
only. Timing through them therefore carries twice the cells' derate (10%)
and is an estimate at SS and FF, which touches the read cycle and the
feedback read in the slice and the L2 reads at the top. Their power is taken
as 3 mW for each 256x34, 256x32 and 128x64 and 6 mW for each 256x128, so the
unit's power and static drop are estimates as well. A release of these
memories with corner views must be timed again before the figures here are
relied on. Margins of the paths through them are in ``runs/known_risks.rst``.

Rebuilding
----------

Layouts depend on the thread count, so every build is pinned to 8 threads
(``FLOW_THREADS=8``), as the signed-off layouts were. CI builds with 4 and
its layouts differ from these.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Command
     - Result
   * - ``make final LEVEL=rfu_slice FLOW_THREADS=8``
     - the slice to GDS
   * - ``make abstract LEVEL=rfu_slice FLOW_THREADS=8``
     - the slice's LEF and Liberty at each corner, for the top
   * - ``make final LEVEL=rfu_top FLOW_THREADS=8``
     - the top to GDS, on the slice's views
   * - ``make reports``
     - the clock and known-risk reports of this page, from the final layouts
   * - ``make signoff``
     - both levels from a clean tree, the sign-off command on each, and the
       project's own checks (about three and a half hours)

Set-up script
-------------

``flow/scripts/setup_platform.tcl`` is the set-up script that every build
starts with (``make setup``, run by the flow's first stage). It copies the
installed ASAP7 platform to ``build/platform/asap7`` and deletes every view of
the withdrawn 256x64 memory (``fakeram_256x64``: LEF, NLDM and CCS Liberty,
Verilog and GDS). It leaves every other view of the platform, the 256x128
memory and the ASAP7 7-track memories that the unit uses among them. It also
puts our own memory models in place of the kit's Verilog models, and gives M8
and M9 the resistance of the extraction rules in ``setRC.tcl``. The script
fails if any file of the withdrawn shape is left in the copy.

``make check-withdrawn`` fails if a netlist, DEF or GDS under ``build/``
instantiates ``fakeram_256x64``, or if the platform copy still holds one of its
views. A withdrawn view that comes back in the kit is deleted again at the
next set-up. One that comes back in a design, through an RTL or macro-list
change, finds no view of it in the copy (a case that was not tried), and its
netlist fails ``make check-withdrawn``. CI runs that check, and its bad input
(``tests/cases/withdrawn``) must fail it.

Hand-off views
--------------

``make handoff`` builds, from the final layouts in ``build/``, one folder a
level under ``build/handoff``: the GDS, the routed database, the netlist with
and without supplies, the SPEF, the LEF, the Liberty at the slow, fast and
typical corners, the SDC of each mode (func and shift), and a manifest with
each file's contents, source, layout commit and run, and sha256.
``make check-handoff`` reads the folders back and checks that every file is
present and matches its checksum, and that the pins of the LEF and of each
Liberty equal the netlist's. The views are built, never committed.

The Liberty is written one corner a session from the level's SDC without its
``set_driving_cell`` lines. ASAP7 has one extraction rule set, so there is
one SPEF for all corners. Both levels' SDCs source the sign-off command's
``sdc.tcl`` for the port budgets' reference register, which an integrator's
machine will not have. Pass the run and commit of the layouts on the command
line, for example ``make handoff HANDOFF_RUN_rfu_top=r18
HANDOFF_COMMIT_rfu_top=a7859fe``, or the manifest says ``unrecorded``.

The top's abstract is the L's bounding box (``SIZE 388.8 BY 601.56``). Its
northeast quarter, x from 194.4 um and y from 300.78 um, belongs to the
texture filter block. On every layer that the top uses, the abstract's
obstructions cover only the L, as two rectangles, (0, 0) to (194.4, 601.56)
and (194.4, 0) to (388.8, 300.78). The same two rectangles are given on the
OVERLAP layer, so a placer that reads OVERLAP sees the L. ASAP7's technology
LEF has that layer commented out. Without it, OpenROAD warns once that the
layer is undefined and drops those shapes, but still keeps the quarter free
through the per-layer obstructions. To keep the OVERLAP shapes, add
``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP`` to a run-time copy of the
technology LEF. The last full row below the quarter ends in a VSS rail on M1
and M2, centred on y = 300.78 um and reaching 9 nm into the quarter, and its
wells and implants reach up to 22 nm. A block that abuts there should start
with a row whose bottom rail is VSS. Nothing of the top lies across the west
edge of the quarter.
