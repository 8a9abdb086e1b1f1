Releases
========

The unit has been released four times, each time signed off at both
levels. Release 1.0 built the slice and the top from the RTL to GDS.
Release 1.1 added a per-pipe minimum LOD (``SET_MIN_LOD``) as a functional
ECO on 1.0's routed slice and kept 1.0's top. Release 1.2 is a respin from
the RTL that takes the clamp into the RTL and recovers cells and power, with
nothing changed at the top's ports. A release is named by its commit, and
the README gives how each one is rebuilt. Every figure here names the run
that made it, and runs/ gives each run with its command.

Release 1.3
-----------

Release 1.3 is the 1.6 GHz speed grade of 1.2: ``clk_core`` at 625 ps at
SS with the same RTL, ports, cycle counts and outlines. Release 1.3 is
commit cb29417. Its layout inputs are those that r29 built (d35eae2, and
1c48077 before it); later commits change only documents and records. CI
passed at cb29417 (``.ci/run`` in a fresh clone with an empty ``HOME``: 30
passed, 0 failed, 3,693 s).

What changed:

* Constraints at 625 ps: the slice's port split stays 406/219 ps, the
  slice refers ``rst_core_n`` to the ideal edge with the top's 300 ps
  outside, the top's layout bounds the pin to the slices' pins at 300 ps,
  and the crossings take 625 ps (doc/plan.rst, Release 1.3; review G1, G2).
* Synthesis maps to LVT. The layout's repair sizes to LVT and then takes
  SLVT only on what is still short (SLVT 11.9% in the slice, 14.8% at the
  top). The slice's repair keeps the synthesized logic, and its detailed
  routing takes up to 25 edges one track over (runs/r25).
* The top pads hold with LVT delay cells, repairs setup once more with its
  constraints read after the parasitics, keeps 8 ps of hold and repairs
  setup to 14 ps, since sign-off reads the vias' resistance and the flow's
  extraction does not (runs/r28). The slice keeps 10 ps of hold.
* Every flop of an ``rfu_sync`` or ``rfu_reset_sync`` instance is a plain
  flop on no chain. The flow finds them by module, and the floorplan check
  holds them to it. The crossing FIFOs' 52 pointer synchronizer flops had
  been scan flops on chains 48 to 53 (runs/r28).
* Sign-off's shift mode leaves ``scan_en`` free, so its setup and hold into
  every SE pin and clock-gate test enable are timed at both levels and both
  corners (``make report-scan-enable`` on r29's layouts: hold +53.6 ps in
  the slice and +16.3 ps at the top, at FF).
* An ECO round that was run for slack alone and leaves a slack lower than it
  began, under its margin, is dropped and its stage passes its input on.
* A routed ECO stage can swap named clock buffers to SLVT in place. Release
  1.3's first top ran it on one leaf buffer at 55272f7 (runs/r26); the
  current top needs none.
* ``make sim`` runs every bench run at 625 ps and 689.6 ps. CI reads open
  items from ``tb/pending``.

Runs: r24 timed 1.2's layouts at 625 ps (the baseline); r25 records the
layout trials; r26 was the first clean run (a fresh clone of 5657612), and
r26b and r27s followed in its clone. r28 holds the current layouts:

* r28b is ``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record`` in a
  fresh clone of 9e0ca35. r28s: rfu_slice SIGNOFF PASS, 28 passed, every
  goal met (+12.8/+8.0 ps, 125.91 mW, 9,460.9 um2, 47,369 cells), its
  layout equal byte for byte to r26's. r28t: rfu_top SIGNOFF FAIL on the
  shift mode's input delay of ``scan_en`` and on the setup goal (+2.2 ps).
* r28u: in that clone at 1c48077, after ``make layouts`` (the slice's
  outputs again equal byte for byte), ``signoff run signoff/rfu_top.toml -j
  6 --record``: **SIGNOFF PASS**, 29 passed with lock and levels,
  every goal met (+11.2/+6.7 ps, 604.24 mW with the slices, 10,743 um2,
  39,304 cells, drop 1.66%, hit latency 7, beat rate 100, port clock spread
  in func 14.8 ps against 31.25), with no routed ECO. Both levels' figures
  are in ``runs/signoff.csv``.
* r29 is ``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record`` in a
  fresh clone of d35eae2, whose flow inputs are 1c48077's. Both final
  layouts equal r28u's byte for byte. r29s: rfu_slice **SIGNOFF PASS**, 28
  passed with lock; r29t: rfu_top **SIGNOFF PASS**, 29 passed with lock and
  levels (8,939 s); every figure equals r28s's and r28u's, so
  ``runs/signoff.csv`` did not change. r29c, the own checks that end the
  run, pass (runs/r29_fresh_clone.rst).
* The own checks pass on r28u's layouts (``make checks`` in that clone, and
  again as r29c):
  SLVT 11.9% and 14.8%, scan shift through 12 chains (1,301 shifts) and 54
  chains (3,163 shifts), the four-state reset run on the RTL and the
  netlists, flat timing at both corners in both modes (registers setup +13.0
  ps slow, hold +7.7 ps fast; ports setup +24.5 ps slow, hold +9.4 ps fast),
  the floorplan and scan targets.
* The hand-off of 1.3 was built from r28u's build (``make handoff
  HANDOFF_RELEASE=1.3 HANDOFF_RUN_rfu_slice=r28s HANDOFF_COMMIT_rfu_slice=9e0ca35
  HANDOFF_RUN_rfu_top=r28u HANDOFF_COMMIT_rfu_top=1c48077``) and read back by
  ``make check-handoff``. The bank map and the slice pin order were
  regenerated and are unchanged.

Both levels pass the release bars on r29's build, one run at a time
(runs/r29_fresh_clone.rst):

* r29s-release, in r29's clone: ``signoff run signoff/rfu_slice.toml
  --release -j 6 --out build/signoff-release/rfu_slice``, **SIGNOFF PASS**,
  29 passed, 2,132 s.
* r29t-release, in a clone of cb29417 whose ``build/`` links to r29's build
  (``make layouts`` reran no flow stage): ``signoff run
  signoff/rfu_top.toml --release -j 6 --out build/signoff-release/rfu_top``,
  **SIGNOFF PASS**, 30 passed with lock, levels and record, 11,086 s.

Each record check found its 17 figures equal to ``runs/signoff.csv``.

The hand-off of 1.3 was built again from r29's build in that clone (``make
handoff HANDOFF_RELEASE=1.3`` with r29s, r29t and d35eae2 as origins, then
``make check-handoff``, both passed in 82 s). Its files equal those built
from r28u's build, apart from the GDS files' time stamps and the manifests'
origins. ``make doc-tables`` left the bank map and the slice pin order
unchanged.

Open after the release: the request ports' clocking (review G4), the top's
mutant survivor 21, the vias' resistance in the flow's extraction (carried
by the top's 14 ps setup margin), review V1 as in 1.2, and the top's power at
689.6 ps, estimated on r26's top only (the slice's layout is r26's, so its
estimate holds).

Release 1.2
-----------

Release 1.2 is commit fd5657d, which records the clean run r22; no layout
input changed between 8d0c096, which r22 built, and that commit (later
commits changed checks, documents and records). Release 1.1's bench patch is
in ``tb/`` and ``model/``, which are locked at that content, and the clamp is
in ``rtl/``. The ECO's patches, configurations, make targets, stage scripts
and CI steps have left main.

Sign-off (r22)
~~~~~~~~~~~~~~

r22 is ``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record`` in a fresh
clone of 8d0c096 under ``/work`` (beside the locked limits, so ``signoff
lock`` is compared). A first start with ``SIGNOFF_ARGS="--record
--release"`` built both layouts and stopped at the first sign-off step,
since the sign-off command refuses ``--record`` with ``--release`` ("write
it in a run of your own"). The second start rebuilt everything from a clean
build (runs/r22_release_1_2_signoff.rst):

* ``rfu_slice``: **SIGNOFF PASS** (r22s), 28 checks passed with lock
  (frozen, antenna, rebuilt, levels, faults and record not applicable),
  every goal met: 45,954 synthesized cells, 117.95 mW, cell area 9,234 um2,
  setup +7.5 ps, hold +5.8 ps, hit latency 7, beat rate 100.
* ``rfu_top``: **SIGNOFF PASS** (r22t), 29 checks passed with lock and
  levels (frozen, antenna, rebuilt, faults and record not applicable), every
  goal met: 39,368 synthesized cells, 565.21 mW with the four slices, cell
  area 10,829 um2, setup +13.6 ps, hold +3.5 ps, hit latency 7, beat rate
  100.
* The own checks pass on r22's layouts (``make checks``, run by hand in
  r22's clone while its top was being signed off): SLVT 0%, scan shift
  through 12 and 54 chains, the four-state reset run on the RTL and the
  netlists, flat timing at both corners in both modes (registers setup
  +24.2 ps slow, hold +4.6 ps fast; ports setup +14.2 ps slow, hold +5.6 ps
  fast). ``make signoff`` ran the same checks as its last step, with the
  same figures, and ended with exit 0 after 9,075 s (2 h 31 min).
* The hand-off of 1.2 is built from r22's build and read back (``make
  handoff``, ``make check-handoff``, both passed; doc/integration.rst,
  Release 1.2). The bank map and the slice pin order are unchanged.

Release bars (r23)
~~~~~~~~~~~~~~~~~~

Both levels were run with ``--release`` on r22's build, one run at a time,
in r22's clone:

* ``signoff run signoff/rfu_slice.toml --release -j 6 --out
  build/signoff-release/rfu_slice``: **SIGNOFF PASS** (r23s), 29 passed
  (1,565 s).
* ``signoff run signoff/rfu_top.toml --release -j 6 --out
  build/signoff-release/rfu_top``: **SIGNOFF PASS** (r23t), 30 passed with
  lock, levels and the record compared (4,982 s).

Closed in release 1.2
~~~~~~~~~~~~~~~~~~~~~

Figures are from the runs named. runs/r21_release_1_2_layouts.rst gives the
layout trials and what failed on the way.

* Synthesized cells: slice 45,954 (goal 50,000; 1.1 53,231), top 39,368
  (goal 42,000; 1.1 49,719).
* Clock gates on every register of 8 bits or more that holds, with
  flop-built enables, or a written reason at the register. 94.9% of the
  slice's flops and 89.4% of the top's are gated (1.1: 73.6% and 57.4%),
  and the fabric's read data gate no longer takes its enable from
  ``axi_rvalid``.
* Registers stored inverted where it saves cells, declared in the RTL
  (``_n``). The synthesis tool's own choice was tried on the top and is not
  used (doc/plan.rst, Register polarity). The request port and the slice's
  residency bank are synthesized apart.
* The request port's main register loads whenever it is free, with one
  level of select and a clock gate.
* The far slices' repeater flops are placed at the middle of their wires,
  and ``rst_core_n`` gets a split of its cycle between the top and the
  slices.
* CI: ``.ci/run`` in a fresh clone of 4741ce9 under ``/var/cache``, with an
  empty environment but ``PATH`` (``HOME`` set by the script to a new
  folder), took 2,405 s and ended ``29 passed, 0 failed``. The first trial,
  of f7d529e, took 2,386 s and ended ``28 passed, 1 failed``, because the
  floorplan check still asked for 63 +/- 3% utilization in the kept outline
  (59.4%). It now holds a kept outline to review P4. Later commits changed
  documents and records alone.
* Review rows P1 to P4 and V1, V2 (doc/design_review.rst), the worst-case
  delay of a configuration result (doc/interface.rst) and the corrected size
  of the unit (doc/plan.rst, Size of the unit).

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

* The top's second mutant survivor, 91 (slice 3's coalescer ``pass_valid``
  kept through a reset), was not analyzed. 21 is the slice's own
  ``req_ready`` gate in reset, which the top hides (doc/verification.rst).
* ``signoff/pending`` is absent. The sign-off command refuses two lists of
  open items (``tb/pending`` and ``signoff/pending``), and ``tb/pending`` is
  locked as the single row ``*``, which the command reads as a key of the
  project's own. Open items are therefore listed here and in the README.
* Review V1: a sender that changes the request payload while valid is low
  makes the request register and the slice's free slot toggle. No power run
  with such a sender was made.
* Second mutant draw of the slice: survivors 13 (the slice's own
  ``req_ready`` gate in reset, which the top hides) and 12 (the constant of
  an unmerged RMW field, not shown unreachable).
* At the top the layout's hold buffers rose from 4,430 to 9,431, 7,010 of
  them on the request ports' D pins, whose register now sits behind a clock
  gate. They take back about half of the 10,144 synthesized cells saved
  (doc/plan.rst, Cells that the layout adds). No fix was tried.
* ``scripts/cell_breakdown.py``'s stage table (without ``--no-stages``)
  stops on the slice with four flops whose names it cannot classify
  (``config_retire``, ``retire``, ``wb_ack_q``, ``wb_credit_q``, named
  without their module). ``make cell-kinds`` runs without the stage table,
  and the layout counts in doc/plan.rst were read from the table that it
  printed first.

Release 1.1
-----------

Release 1.1 adds ``SET_MIN_LOD`` and is made as a functional ECO on release
1.0's routed slice (``mk/min_lod.mk``, doc/plan.rst, Minimum LOD clamp). Its
layouts are r19's, built from commit f5bec35, and release 1.1 is commit
29c5227, which records r19; no layout input changed between them. The files
named here are at that commit (and at e37a980). They left main with release
1.2. Release 1.1 holds:

* the RTL and bench changes as patches (``eco/min_lod/rtl.patch``,
  ``eco/min_lod/bench.patch``), which ``make eco-sources`` applies to a
  copy, while ``rtl/``, ``tb/``, ``model/`` and ``designs/`` keep 1.0's
  content;
* the ECO stage (``scripts/eco_cones.py``,
  ``flow/scripts/eco_functional.tcl``), which refuses any start database but
  1.0's;
* the sign-off configurations ``rfu_slice_min_lod`` and ``rfu_top_min_lod``,
  with 1.0's locked limits, frozen tables and the ECO's own goals;
* the hand-off views of both levels, built by ``make handoff
  BUILD=build/min_lod HANDOFF_DIR=build/handoff-1.1 HANDOFF_RELEASE=1.1
  HANDOFF_RUN=r19 HANDOFF_COMMIT=f5bec35`` in r19's clone and read back by
  ``make check-handoff`` (both passed; the manifests say "f5bec35 with local
  changes" because the run had rewritten ``runs/signoff.csv``). The LEF of
  the slice is 1.0's, the bank map and the slice pin order are unchanged,
  and doc/integration.rst (Release 1.1) says what changed for integration,
  which is nothing at the pins.

Sign-off (r19)
~~~~~~~~~~~~~~

Release 1.1 is signed off in one clean run, r19: ``make signoff
SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record`` in a fresh clone of commit
f5bec35, standing beside the locked limits. It rebuilds release 1.0's slice
and top and checks them against 1.0's checksums (both equal), applies the
ECO (``make eco``), runs the sign-off command on both levels of 1.1, the
slice first, and then the project's own checks on 1.1's layouts. It took
9,811 s (2 h 44 min) and ended with exit 0. runs/r19_min_lod_eco.rst gives
its verdict lines and the ECO's trials.

* ``rfu_slice_min_lod``: **SIGNOFF PASS** (r19s), 29 checks passed with
  lock and frozen, none open. Setup +6.2 ps and hold +5.2 ps over every
  corner and both modes (1.0: +8.1 and +5.2), drop 0.55% VDD and 0.66% VSS,
  power 124.1 mW (1.0: 123.9). The ECO added 606 cells and removed 66, moved
  and resized none, and rerouted 1,310 nets, against goals of 975, 1,950 and
  0 from the estimate in doc/plan.rst.
* ``rfu_top_min_lod``: **SIGNOFF PASS** (r19t), 30 checks passed with lock,
  frozen and levels (the slice's run of r19), none open. Setup +11.6 ps and
  hold +3.3 ps, as in 1.0, drop 1.60% VDD and 1.49% VSS, power 594.7 mW
  (1.0: 594.1), hit latency 7, and no cell of the top added, removed or
  resized against 1.0's netlist.
* The project's own checks on 1.1's layouts (``make eco-checks``, r19's last
  step) pass: SLVT 0%, scan shift through 12 and 54 chains, the four-state
  reset run on the patched RTL and the netlists, and flat timing at both
  corners in both modes (registers setup +7.3 ps slow, hold +4.1 ps fast;
  ports setup +6.9 ps, hold +3.4 ps).
* 1.0's databases rebuild unchanged. ``make eco`` refuses any start but
  1.0's (``eco/min_lod/*.sha256``), and r19 passed those checks.
* ``signoff lock`` passes, and ``signoff/pending`` is empty.

Release 1.0's figures stay in the section Release 1.0 and in r18's record.
Its sign-off configurations stay runnable on the rebuilt databases (``make
signoff-1.0``), which equal r18's byte for byte, so r18's verdicts stand for
them. That command was not run again.

Release bars (r19, r20)
~~~~~~~~~~~~~~~~~~~~~~~

The slice of 1.1 passes the release bars on r19's build (``signoff run
signoff/rfu_slice_min_lod.toml --release -j 6``, SIGNOFF PASS, 30 passed
with record, 1,755 s).

The top's release bars were run in r20, in a clone of e37a980 under
``/var/cache`` with no lock folder beside it, so ``signoff lock`` compared
nothing (LOCK N/A; r19 compared the lock and passed). ``make eco FLOW_THREADS=8`` took 1,317 s and rebuilt both
levels' final DEFs byte for byte equal to r19's. The GDS files differ in
bytes, which was not examined. The slice's sign-off (``signoff run
signoff/rfu_slice_min_lod.toml -j 6``) gave SIGNOFF PASS, 29 passed, in
2,199 s, with r19's figures. The top's ``signoff run
signoff/rfu_top_min_lod.toml --release -j 6`` gave **SIGNOFF PASS**, 30
passed with the release bars (lock, antenna, rebuilt and faults not
applicable), in 6,886 s, with r19's figures
(runs/r20_release_1_1_top.rst). Both levels of release 1.1 have passed
``--release``.

Closed in release 1.1
~~~~~~~~~~~~~~~~~~~~~

* The minimum LOD clamp: specification (doc/interface.rst, Minimum LOD),
  the clamp's place and the ECO's size estimate (doc/plan.rst), review rows
  E1 to E9 (doc/design_review.rst), the bench patch and the twelfth run
  ``min_lod`` (doc/verification.rst).
* The ECO stage: cones from the patched synthesis on the released nets, the
  new flops on the ungated clock (traced) and one on each of nine shortest
  chains, a buffer beside every old driver that the new cones read, repair
  with new cells only, incremental routing, fill, corners, GDS and views.
* CI runs the ECO through detailed routing, its equivalence with the
  patched RTL, the frozen table's generator check and the function checks of
  both configurations of 1.1.

Open and weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off's frozen check refuses a start that equals the final layout, and
  the top of 1.1 is 1.0's database unchanged. Its frozen check therefore
  starts from 1.0's routed netlist (ports, netlist, clock tree, logic), and
  the placement, wire, pin and outline kinds rest on the project's byte
  comparison with 1.0's checksums (``make check-eco-top-kept``, seen to fail
  on ``tests/cases/eco_start/wrong_top.sha256``).
* A second mutant draw of the slice (``--seed 2``, on the bench patch's
  final content) left survivors 13, the gate on the slice's own
  ``req_ready`` that the top does not show, and 100, a clock gate's enable
  stuck on, which costs power alone. Loading ``min_lod`` one cycle later
  than the RTL does was tried by hand and is not caught. No later beat is
  looked up before the packet's result is ready, so nothing can see it.
* A configuration result into a pipe that has just run traffic can take far
  longer than 8 cycles (54 to 59 for ``SET_MIN_LOD``, 11 on 1.0 in
  ``feedback``), because it waits for the earlier beats and their feedback.
  The interface does not bound it, and the bench checks the 8 cycles only on
  a quiet pipe.
* The ECO's size estimate in doc/plan.rst was written after the first
  trials of the stage, from the patch's synthesized cones and the
  read-buffer rule.
* The open items and weaknesses of release 1.0 below hold for 1.1 as well.

Release 1.0
-----------

Release 1.0 is commit 960cd10. Its layouts are r18's: no layout stage has
changed since a7859fe, and later commits added only reports, checks and
documents. It holds:

* ``rfu_slice`` and ``rfu_top`` signed off by r18 (SIGNOFF PASS at both
  levels);
* the hand-off views, built by ``make handoff`` from r18's build and read
  back by ``make check-handoff`` (both passed, with the hand-off scripts of
  db64111, which have not changed since): for each level the GDS, routed
  database, netlists, SPEF, LEF (the top's as the L, with OVERLAP shapes),
  Liberty at the slow, fast and typical corners and the SDC of each mode,
  with a manifest (doc/integration.rst, Hand-off views);
* the set-up script that drops the withdrawn 256x64 views
  (``flow/scripts/setup_platform.tcl``), the bank map (doc/bank_map.rst),
  the slice pin order (doc/slice_pins.rst), the integration notes
  (doc/integration.rst) and the known-risk record (runs/known_risks.rst).

r18s and r18t are the two sign-off runs of r18 (``signoff run
signoff/NAME.toml -j 6 --record``, recorded in ``runs/signoff.csv``).
``make checks`` and ``make reports`` figures are from the same layouts.

Open at the release: the top's two mutant survivors, 21 and 94 (argued, not
killed). The top's mutant scores are 29 of 30 and 19 of 20 against 26 and
14.

Closed since the first sign-off of each level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's port hold: the SDC picks the register that the port budgets
  refer to when it is read, and the flow read it before the parasitics. A
  second ECO round at the top's fast corner alone reads it as sign-off does,
  and the 8 ps margin that stood in for the gap is gone. Sign-off hold at FF
  went from +0.1 ps (r16t) to +3.3 ps (runs/r17_port_hold_cause.rst).
* The routed top's own equivalence check proves (17 s on 63e401e's layout,
  runs/r17e_top_equivalence.rst). It had no answer because the check read
  none of synthesis's stages.
* Flat timing judges the port paths too, with the port delays of a session
  of the top alone and the flat session in OpenSTA.
* The top's unread inputs come from the design's one list, and any other
  unconstrained endpoint fails the timing check.
* Mutant 107 of the slice is caught. The interface gives the exact reset
  release edge and the bench holds it.

Release bars of 1.0
~~~~~~~~~~~~~~~~~~~

Both levels pass the sign-off command's ``--release`` bars on r18's build
(``signoff run signoff/NAME.toml --release -j 6``): the slice with 28 checks
passed, the top with 29 (runs/r18_clean_signoff.rst).

Open in releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's survivors 21 and 94 (1.1: the same two) change nothing that a
  port or register of the interface shows. doc/verification.rst gives the
  argument for each.

Known weaknesses of releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are listed rather than fixed.

* The top has 49,719 synthesized cells of its own and 70,845 as placed
  (r18) against the requirements' estimate of about 30,000. The request port
  registers, which keep a skid entry so that ready comes from a flop, hold
  45% of the synthesized cells, and every flop is followed by an inverter
  (the scan flop has only an inverted output). doc/plan.rst (Size of the
  top) gives the breakdown.
* The sign-off command takes a hardened block's power from that block's own
  report. When the report was missing or from another layout, it took 0 W
  without a warning, and one drop figure of this project (r11b) was read
  that way before it was found. runs/r11 keeps it, marked.
* The bump pitch (43.2 um) and pad size (20 um) are this project's
  assumption. The specification gives neither.
* The macros' timing and power views are typical only, so slack through
  them carries a 10% derate and their power is an estimate.
* The flow's stages before the fast corner's round read the SDC before the
  parasitics, so their own reports of port paths differ from sign-off's by
  some picoseconds. The router's timer reads an output's setup from the
  reference register's early arrival, about 22 ps below sign-off, so the
  final stage is judged from sessions in OpenROAD (``make corners``) instead
  of the router's own report, which read ``rsp0_ready`` at -2.9 ps of setup
  where sign-off reads +11.6 ps (runs/r17, flow/README.rst).
* The slice's placement gives channels of 11.88, 9.72 and 11.88 um between
  the slices where the floorplan script asks for 10.8 um. All are within the
  12 um limit.
