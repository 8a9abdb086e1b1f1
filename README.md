# Residency and feedback unit (RFU)

The RFU sits in a desktop GPU's shader load path between the texture address
units and the filter units. For each lane of a request it returns the requested
level of detail clamped to the finest mip that is resident in a sparse
texture's residency map, or zero with a non-resident status, and it records the
finest mip asked for in each region so that the driver can page in what is
missing. One unit serves one shader array. It is a top, `rfu_top`, with four
copies of one hardened slice, `rfu_slice`, one per texture pipe, on ASAP7 with
the memory release's smaller SRAM shapes, at 1.45 GHz. Release 1.1 added a per-pipe minimum LOD
(`SET_MIN_LOD`) as a functional ECO on release 1.0's routed slice. Release 1.2
is a respin from the RTL that takes the clamp into the RTL and recovers cells
and power, with nothing changed at the top's ports; it is signed off at both
levels (r22).

![rfu_top after routing](runs/rfu_top.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan
and clocking (doc/plan.rst), the interface (doc/interface.rst), the protocol
models (doc/models.rst), verification (doc/verification.rst) and the design
review (doc/design_review.rst). Runs and their records are in [runs/](runs/).

## Status

| Release | Commit | What it is | Signed off by |
|---|---|---|---|
| 1.0 | 960cd10 | both levels from RTL to GDS | r18: `make signoff` in a fresh clone of a7859fe, whose layouts 960cd10 holds; `--release` on both levels |
| 1.1 | 29c5227 | 1.0 with `SET_MIN_LOD` (opcode 5), a functional ECO on 1.0's routed slice; the top's own layout is 1.0's | r19: `make signoff` in a fresh clone of f5bec35, whose layouts 29c5227 holds; `--release`: slice on r19's build, top in r20 (both PASS) |
| 1.2 | fd5657d | respin from the RTL: the clamp in the RTL, registers stored inverted, one level of select in the request port, clock gates on wide holding registers, both levels laid out again | r22: `make signoff` in a fresh clone of 8d0c096, whose layout inputs fd5657d holds unchanged; `--release`: both levels PASS on r22's build (r23s, r23t) |

Releases are named by commit; the repository keeps no tags.

### Rebuilding releases 1.0 and 1.1

Each release rebuilds from its own commit in a clone of this repository,
with the installed tools:

* 1.0: `git checkout 960cd10`, then `make signoff SIGNOFF_THREADS=6` (both
  levels from a clean build to GDS, the sign-off command on each level, the
  own checks), and `make handoff` for its views.
* 1.1: `git checkout e37a980` (29c5227 with the release runs' records), then
  `make eco FLOW_THREADS=8` (1.0 rebuilt and checked against its checksums,
  the ECO applied), `signoff run signoff/rfu_slice_min_lod.toml -j 6` and
  `signoff run signoff/rfu_top_min_lod.toml -j 6`; `make signoff` at that
  commit does all of these and the own checks.

Release 1.1's top release bar (r20): in a clone of e37a980 under
`/var/cache`, with no `../shared` beside it (so `signoff lock` reported
"LOCK N/A: there is no ../shared, so nothing was compared"; r19 compared the
lock and passed), `make eco FLOW_THREADS=8` took 1,317 s and rebuilt both
levels' final DEFs byte for byte equal to r19's (the GDS files differ in
bytes; not examined). The slice's sign-off (`signoff run
signoff/rfu_slice_min_lod.toml -j 6`) gave SIGNOFF PASS, 29 passed, in
2,199 s, with r19's figures. The top's `signoff run
signoff/rfu_top_min_lod.toml --release -j 6` gave **SIGNOFF PASS**, 30 passed
with the release bars (lock, antenna, rebuilt and faults not applicable), in
6,886 s, with r19's figures (runs/r20_release_1_1_top.rst). Both levels of
release 1.1 have now passed `--release`.

### Release 1.2

Release 1.2 is commit fd5657d, which records the clean run r22; no layout
input changed between 8d0c096, which r22 built, and that commit (later
commits changed checks, documents and records). Release 1.1's bench patch is
in `tb/` and `model/`, which are locked at that content, and the clamp is in
`rtl/`; the ECO's patches, configurations, make targets, stage scripts and CI
steps have left main.

r22 is `make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record` in a fresh
clone of 8d0c096 under `/work` (beside the locked limits, so `signoff lock`
is compared). A first start with `SIGNOFF_ARGS="--record --release"` built
both layouts and stopped at the first sign-off step, since the sign-off
command refuses `--record` with `--release` ("write it in a run of your
own"); the second start rebuilt everything from a clean build
(runs/r22_release_1_2_signoff.rst):

* `rfu_slice`: **SIGNOFF PASS** (r22s), 28 checks passed with lock (frozen,
  antenna, rebuilt, levels, faults and record not applicable), every goal
  met: 45,954 synthesized cells, 117.95 mW, cell area 9,234 um2, setup
  +7.5 ps, hold +5.8 ps, hit latency 7, beat rate 100.
* `rfu_top`: **SIGNOFF PASS** (r22t), 29 checks passed with lock and levels
  (frozen, antenna, rebuilt, faults and record not applicable), every goal
  met: 39,368 synthesized cells, 565.21 mW with the four slices, cell area
  10,829 um2, setup +13.6 ps, hold +3.5 ps, hit latency 7, beat rate 100.
* The own checks pass on r22's layouts (`make checks`, run by hand in r22's
  clone while its top was being signed off): SLVT 0%, scan shift through 12
  and 54 chains, the four-state reset run on the RTL and the netlists, flat
  timing at both corners in both modes (registers setup +24.2 ps slow, hold
  +4.6 ps fast; ports setup +14.2 ps slow, hold +5.6 ps fast). `make
  signoff` ran the same checks as its last step, with the same figures, and
  ended with exit 0 after 9,075 s (2 h 31 min).
* Release bars on r22's build, one run at a time, in r22's clone (r23):
  `signoff run signoff/rfu_slice.toml --release -j 6 --out
  build/signoff-release/rfu_slice` **SIGNOFF PASS**, 29 passed (1,565 s);
  `signoff run signoff/rfu_top.toml --release -j 6 --out
  build/signoff-release/rfu_top` **SIGNOFF PASS**, 30 passed with lock,
  levels and the record compared (4,982 s).
* The hand-off of 1.2 is built from r22's build and read back (`make
  handoff`, `make check-handoff`, both passed; doc/integration.rst, Release
  1.2). The bank map and the slice pin order are unchanged.

Closed in release 1.2 (figures from the runs named; runs/r21 gives the
layout trials and what failed on the way):

* Synthesized cells: slice 45,954 (goal 50,000; 1.1 53,231), top 39,368
  (goal 42,000; 1.1 49,719).
* Clock gates on every register of 8 bits or more that holds, with
  flop-built enables, or a written reason at the register: 94.9% of the
  slice's flops and 89.4% of the top's are gated (1.1: 73.6% and 57.4%); the
  fabric's read data gate no longer takes its enable from `axi_rvalid`.
* Registers stored inverted where it saves cells, declared in the RTL
  (`_n`); the synthesis tool's own choice was tried on the top and is not
  used (doc/plan.rst, Register polarity). The request port and the slice's
  residency bank are synthesized apart.
* The request port's main register loads whenever it is free, with one level
  of select and a clock gate.
* The far slices' repeater flops are placed at the middle of their wires, and
  `rst_core_n` gets a split of its cycle between the top and the slices.
* CI: `.ci/run` in a fresh clone of 4741ce9 under `/var/cache`, with an
  empty environment but `PATH` (`HOME` set by the script to a new folder),
  took 2,405 s and ended `29 passed, 0 failed`. The first trial, of f7d529e,
  took 2,386 s and ended `28 passed, 1 failed`: the floorplan check still
  asked for 63 +/- 3% utilization in the kept outline (59.4%); it now holds
  a kept outline to review P4. Later commits changed documents and records
  alone.
* Review rows P1 to P4 and V1, V2 (doc/design_review.rst); the worst-case
  delay of a configuration result (doc/interface.rst); the corrected size of
  the unit (doc/plan.rst, Size of the unit).

Open in release 1.2:

* The top's second mutant survivor, 91 (slice 3's coalescer `pass_valid`
  kept through a reset), was not analyzed; 21 is the slice's own `req_ready`
  gate in reset, which the top hides (doc/verification.rst).
* `signoff/pending` is absent: the sign-off command refuses two lists of
  open items (`tb/pending` and `signoff/pending`), and `tb/pending` is locked
  as the single row `*`, which the command reads as a key of the project's
  own. Open items are therefore listed here.
* Review V1: a sender that changes the request payload while valid is low
  makes the request register and the slice's free slot toggle; no power run
  with such a sender was made.
* Second mutant draw of the slice: survivors 13 (the slice's own `req_ready`
  gate in reset, which the top hides) and 12 (the constant of an unmerged
  RMW field, not shown unreachable).
* At the top the layout's hold buffers rose from 4,430 to 9,431, 7,010 of
  them on the request ports' D pins, whose register now sits behind a clock
  gate; they take back about half of the 10,144 synthesized cells saved
  (doc/plan.rst, Cells that the layout adds). No fix was tried.
* `scripts/cell_breakdown.py`'s stage table (without `--no-stages`) stops on
  the slice with four flops whose names it cannot classify
  (`config_retire`, `retire`, `wb_ack_q`, `wb_credit_q`, named without their
  module); `make cell-kinds` runs without the stage table, and the layout
  counts in doc/plan.rst were read from the table that it printed first.

## Targets and results

All limits are the specification's, as locked in `signoff/*.limits.toml`; the
goals of release 1.2 are in `signoff/rfu_slice.toml` and `signoff/rfu_top.toml`.
Release 1.0's figures are r18's, release 1.1's r19's and release 1.2's r22's
(r22s: the slice's sign-off in the clean run; r22c: `make checks` run by hand
on r22's layouts), unless the cell names another run.

| Target | Specification or goal | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.45 GHz (689.6 ps); 1.2 goal setup at least +5 ps, hold +3 ps | slice +8.1/+5.2 ps; top +11.6/+3.3 ps (r18s, r18t) | slice +6.2/+5.2 ps (r19s); top +11.6/+3.3 ps (r19t) | slice +7.5/+5.8 ps (r22s); top +13.6/+3.5 ps (r22t) |
| Flat timing, top with four slices | setup and hold at both corners in both modes | registers +7.6/+4.1 ps, ports +6.9/+3.4 ps | registers +7.3/+4.1 ps, ports +6.9/+3.4 ps | registers setup +24.2 ps (slow), hold +4.6 ps (fast); ports setup +14.2 ps (slow), hold +5.6 ps (fast) (r22c) |
| Scan shift | 12 chains a slice, 6 at the top | 12 and 54 chains shifted | 12 of 1,045 and 54 shifted | 12 chains of 1,045 and 54 shifted (r22c) |
| Hit latency, beat rate | at most 8 cycles (1.2 goal: 7), 100% | 7, 100% | 7, 100% | 7, 100% (r22s) |
| Synthesized cells | 1.2 goal: slice 50,000, top 42,000 | slice 53,123; top 49,719 | slice 53,231; top 49,719 | slice 45,954 (r22s); top 39,368 (r22t) |
| Power, workload, same corner | 1.2 goal: slice 121.6 mW, top 582.8 mW | slice 123.9 mW; top 594.1 mW | slice 124.05; top 594.65 mW | slice 117.95 mW (r22s); top 565.21 mW (r22t) |
| Cell area, die area | 1.2 goal: no larger than 1.1's | slice 9,911 / 21,366 um2 | slice 9,983 / 21,366; top 11,028 / 233,887 um2 | slice 9,234 / 21,366 um2 (r22s); top 10,829 / 233,887 um2 (r22t) |
| Static IR drop | 0.75% slice, 2.25% top | slice 0.55/0.66%; top 1.60/1.49% | as 1.0 | slice 0.66% (r22s); top 1.58% (r22t) |
| SLVT share | at most 25% at each level | 0% | 0% | 0% (LVT 30.8% slice, 24.0% top; r22c) |
| Flops behind a clock gate | measured (1.2) | - | slice 73.6%, top 57.4% | slice 94.9%, top 89.4% (doc/plan.rst) |
| Slice utilization | 63% at the floorplan | 62.9% | 1.0's placement kept | 59.4% in 1.1's outline, kept by review P4 (at 63% the height would not change); `make check-floorplan` |
| Channels between slices | at most 12 um | 11.88, 9.72, 11.88 um | unchanged | unchanged (same outline and origins) |
| Macros | 14 a slice, 8 at the top, 64 in all; no 256x64 | 64 | unchanged | unchanged |
| Instances as placed | about 310,000 | 324,005 | 326,165 | 287,761: slice 55,767 (4 copies), top 64,693 (r22s; r22c) |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | passed; slice 30/30, top 29/30 | slice 30/30 and 20/20; top 29/30 and 19/20 | slice 99.7% lines, 99.6% branches, 30/30 and 20/20 (r22s); second slice draw 28/30 (doc/verification.rst); top 99.7%, 99.5%, 29/30 and 19/20, survivors 21 and 91 (r22t) |
| DRC, LVS | no class beyond a stock block's | passed | passed | passed at both levels (r22s, r22t) |

## Release 1.1

Release 1.1 adds `SET_MIN_LOD` and is made as a functional ECO on release
1.0's routed slice (`mk/min_lod.mk`, doc/plan.rst, Minimum LOD clamp). Its
layouts are r19's, built from commit f5bec35, and release 1.1 is commit
29c5227, which records r19; no layout input changed between them. The files
named here are at that commit (and at e37a980); they left main with release
1.2. It holds:

* the RTL and bench changes as patches (`eco/min_lod/rtl.patch`,
  `eco/min_lod/bench.patch`), which `make eco-sources` applies to a copy;
  `rtl/`, `tb/`, `model/` and `designs/` keep 1.0's content;
* the ECO stage (`scripts/eco_cones.py`, `flow/scripts/eco_functional.tcl`),
  which refuses any start database but 1.0's;
* the sign-off configurations `rfu_slice_min_lod` and `rfu_top_min_lod`, with
  1.0's locked limits, frozen tables and the ECO's own goals;
* the hand-off views of both levels, built by `make handoff BUILD=build/min_lod
  HANDOFF_DIR=build/handoff-1.1 HANDOFF_RELEASE=1.1 HANDOFF_RUN=r19
  HANDOFF_COMMIT=f5bec35` in r19's clone and read back by `make
  check-handoff` (both passed; the manifests say "f5bec35 with local changes"
  because the run had rewritten `runs/signoff.csv`). The LEF of the slice is
  1.0's, the bank map and the slice pin order are unchanged, and
  doc/integration.rst (Release 1.1) says what changed for integration:
  nothing at the pins.

### Sign-off of release 1.1 (r19)

Release 1.1 is signed off in one clean run, r19: `make signoff
SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record` in a fresh clone of commit f5bec35,
standing beside the locked limits. It rebuilds release 1.0's slice and top
and checks them against 1.0's checksums (both equal), applies the ECO
(`make eco`), runs the sign-off command on both levels of 1.1, the slice
first, and then the project's own checks on 1.1's layouts. It took 9,811 s
(2 h 44 min) and ended with exit 0. runs/r19_min_lod_eco.rst gives its
verdict lines and the ECO's trials.

* `rfu_slice_min_lod`: **SIGNOFF PASS** (r19s), 29 checks passed with lock
  and frozen, none open. Setup +6.2 ps and hold +5.2 ps over every corner and
  both modes (1.0: +8.1 and +5.2), drop 0.55% VDD and 0.66% VSS, power
  124.1 mW (1.0: 123.9). The ECO added 606 cells and removed 66, moved and
  resized none, and rerouted 1,310 nets, against goals of 975, 1,950 and 0
  from the estimate in doc/plan.rst.
* `rfu_top_min_lod`: **SIGNOFF PASS** (r19t), 30 checks passed with lock,
  frozen and levels (the slice's run of r19), none open. Setup +11.6 ps and
  hold +3.3 ps, as in 1.0, drop 1.60% VDD and 1.49% VSS, power 594.7 mW
  (1.0: 594.1), hit latency 7, and no cell of the top added, removed or
  resized against 1.0's netlist.
* The project's own checks on 1.1's layouts (`make eco-checks`, r19's last
  step) pass: SLVT 0%, scan shift through 12 and 54 chains, the
  four-state reset run on the patched RTL and the netlists, and flat timing
  at both corners in both modes (registers setup +7.3 ps slow, hold +4.1 ps
  fast; ports setup +6.9 ps, hold +3.4 ps).
* 1.0's databases rebuild unchanged: `make eco` refuses any start but 1.0's
  (`eco/min_lod/*.sha256`), and r19 passed those checks.
* `signoff lock` passes, and `signoff/pending` is empty.

Release 1.0's figures stay in the section Release 1.0 and in r18's
record. Its sign-off configurations stay runnable on the rebuilt databases
(`make signoff-1.0`), which equal r18's byte for byte, so r18's verdicts
stand for them; that command was not run again.

Closed in release 1.1:

* The minimum LOD clamp: specification (doc/interface.rst, Minimum LOD),
  the clamp's place and the ECO's size estimate (doc/plan.rst), review rows
  E1 to E9 (doc/design_review.rst), the bench patch and the twelfth run
  `min_lod` (doc/verification.rst).
* The ECO stage: cones from the patched synthesis on the released nets, the
  new flops on the ungated clock (traced) and one on each of nine shortest
  chains, a buffer beside every old driver that the new cones read, repair
  with new cells only, incremental routing, fill, corners, GDS and views.
* CI runs the ECO through detailed routing, its equivalence with the patched
  RTL, the frozen table's generator check and the function checks of both
  configurations of 1.1.

Open and weaknesses of release 1.1:

* `signoff run --release`: the slice of 1.1 passes the release bars on r19's
  build (`signoff run signoff/rfu_slice_min_lod.toml --release -j 6`, SIGNOFF
  PASS, 30 passed with record, 1,755 s), and the top in r20, on a rebuild of
  e37a980 (SIGNOFF PASS, 30 passed, 6,886 s; runs/r20_release_1_1_top.rst).
* Sign-off's frozen check refuses a start that equals the final layout, and
  the top of 1.1 is 1.0's database unchanged. Its frozen check therefore
  starts from 1.0's routed netlist (ports, netlist, clock tree, logic), and
  the placement, wire, pin and outline kinds rest on the project's byte
  comparison with 1.0's checksums (`make check-eco-top-kept`, seen to fail on
  `tests/cases/eco_start/wrong_top.sha256`).
* A second mutant draw of the slice (`--seed 2`, on the bench patch's final
  content) left survivors 13, the gate on the slice's own `req_ready` that the
  top does not show, and 100, a clock gate's enable stuck on, which costs
  power alone. Loading `min_lod` one cycle later than the RTL does was tried
  by hand and is not caught; no later beat is looked up before the packet's
  result is ready, so nothing can see it.
* A configuration result into a pipe that has just run traffic can take far
  longer than 8 cycles (54 to 59 for `SET_MIN_LOD`, 11 on 1.0 in `feedback`),
  because it waits for the earlier beats and their feedback. The interface
  does not bound it, and the bench checks the 8 cycles only on a quiet pipe.
* The ECO's size estimate in doc/plan.rst was written after the first trials
  of the stage, from the patch's synthesized cones and the read-buffer rule.

Release 1.0, closed since the first sign-off of each level:

* The top's port hold: the SDC picks the register that the port budgets refer
  to when it is read, and the flow read it before the parasitics. A second ECO
  round at the top's fast corner alone reads it as sign-off does, and the
  8 ps margin that stood in for the gap is gone. Sign-off hold at FF went
  from +0.1 ps (r16t) to +3.3 ps (runs/r17_port_hold_cause.rst).
* The routed top's own equivalence check proves (17 s on 63e401e's layout,
  runs/r17e_top_equivalence.rst); it had no answer because the check read
  none of synthesis's stages.
* Flat timing judges the port paths too, with the port delays of a session
  of the top alone and the flat session in OpenSTA.
* The top's unread inputs come from the design's one list, and any other
  unconstrained endpoint fails the timing check.
* Mutant 107 of the slice is caught: the interface gives the exact reset
  release edge and the bench holds it.

Release bars of 1.0:

* Both levels pass the sign-off command's `--release` bars on r18's build
  (`signoff run signoff/NAME.toml --release -j 6`): the slice with 28 checks
  passed, the top with 29 (runs/r18_clean_signoff.rst).

Open in both releases:

* The top's survivors 21 and 94 (1.1: the same two) change nothing that a port or register of
  the interface shows; doc/verification.rst gives the argument for each.

Known weaknesses of both releases, listed rather than fixed:

* The top has 49,719 synthesized cells of its own and 70,845 as placed
  (r18) against the requirements' estimate of about 30,000. The request port
  registers, which keep a skid entry so that ready comes from a flop, hold
  45% of the synthesized cells, and every flop is followed by an inverter
  (the scan flop has only an inverted output): doc/plan.rst (Size of the top)
  gives the breakdown.
* The sign-off command takes a hardened block's power from that block's own
  report. When the report was missing or from another layout, it took 0 W
  without a warning, and one drop figure of this project (r11b) was read that
  way before it was found; runs/r11 keeps it, marked.
* The bump pitch (43.2 um) and pad size (20 um) are this project's
  assumption; the specification gives neither.
* The macros' timing and power views are typical only, so slack through them
  carries a 10% derate and their power is an estimate.
* The flow's stages before the fast corner's round read the SDC before the
  parasitics, so their own reports of port paths differ from sign-off's by
  some picoseconds. The router's timer reads an output's setup from the
  reference register's early arrival, about 22 ps below sign-off, so the
  final stage is judged from sessions in OpenROAD (`make corners`) instead of
  the router's own report, which read `rsp0_ready` at -2.9 ps of setup where
  sign-off reads +11.6 ps (runs/r17, flow/README.rst).
* The slice's placement gives channels of 11.88, 9.72 and 11.88 um between
  the slices where the floorplan script asks for 10.8 um; all are within the
  12 um limit.

Figures below name their run. r18s and r18t are the two sign-off runs of r18
(`signoff run signoff/NAME.toml -j 6 --record`, recorded in
`runs/signoff.csv`); `make checks` and `make reports` figures are from the
same layouts. runs/ gives every run with its command.

## Release 1.0

Release 1.0 is commit 960cd10. Its layouts are
r18's: no layout stage has changed since a7859fe, and later commits added
only reports, checks and documents. It holds:

* `rfu_slice` and `rfu_top` signed off by r18 (SIGNOFF PASS at both levels);
* the hand-off views, built by `make handoff` from r18's build and read
  back by `make check-handoff` (both passed, with the hand-off scripts of
  db64111, which have not changed since): for each level the GDS, routed database,
  netlists, SPEF, LEF (the top's as the L, with OVERLAP shapes), Liberty at
  the slow, fast and typical corners and the SDC of each mode, with a
  manifest (doc/integration.rst, Hand-off views);
* the set-up script that drops the withdrawn 256x64 views
  (`flow/scripts/setup_platform.tcl`), the bank map (doc/bank_map.rst), the
  slice pin order (doc/slice_pins.rst), the integration notes
  (doc/integration.rst) and the known-risk record (runs/known_risks.rst).

Open at the release: the top's two mutant survivors, 21 and 94 (argued, not killed; the top's
mutant scores are 29 of 30 and 19 of 20 against 26 and 14).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the flow at full size through detailed routing and the
final stage at each level, the early sign-off on each placed level, the
floorplan, withdrawn-shape and bump feed-point checks, equivalence of each
level's last netlist with the RTL (eqcheck), and the timing and
router-violation check of each level's reports. It ends with a line `N
passed, M failed`. A trial of `.ci/run` in a fresh clone of 4741ce9, with an
empty `HOME`, took 2,405 s (40 minutes) and ended `29 passed, 0 failed`.

Other targets:

| target | what it does |
|---|---|
| `make sim` | every bench run in both simulators |
| `make model` | the two Murphi models (needs the `rumur` package; not in CI) |
| `make synth`, `place`, `cts`, `route`, `final` | one level's flow up to that stage (`LEVEL=rfu_slice` or `rfu_top`) |
| `make abstract` | the slice's LEF and per-corner Liberty for the top, one corner a session |
| `make bump-sources` | the top's feed points under the bump pads, from the routed grid |
| `make checks` | the project's own checks on the latest layout |
| `make checks-selftest` | each own check on its bad input in `tests/cases/` |
| `make signoff` | both levels from a clean tree to GDS (`make layouts`), the sign-off command on each level, the slice first, and the own checks |
| `make cell-kinds` | cells by module and kind, gated share and scan hops of each level (part of `make checks`) |
| `make corners` | the final timing of a level at each corner, as sign-off reads it (part of `make final`) |
| `make handoff`, `make check-handoff` | the hand-off views of both levels from the final layouts, and their read-back |
| `make reports` | clock insertion and skew, known-risk paths and port slack by group, from the final layouts |
| `make doc-tables` | the bank map's instance table and the slice pin order, from the routed layouts |

Each stage saves a database and is redone only when the content of its inputs
changes. `build/` may be a link to a cache folder; a clean checkout builds
everything from committed files and the installed tools. Layouts depend on
the thread count, so runs give it (`FLOW_THREADS`).

## Tools

Sign-off is the machine's `signoff` command, configured in `signoff/`. The
locked limits in `signoff/*.limits.toml` are copies that `signoff lock`
compares. Synthesis, layout, simulation and equivalence run on the tools named
in [tools/](tools/README.rst), with OpenROAD commands in the layout scripts;
pictures, the GDS merge and the protocol models use KLayout, OpenROAD and
Rumur.
