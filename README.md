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
and power, with nothing changed at the top's ports.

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
| 1.2 | not yet released | respin from the RTL: the clamp in the RTL, registers stored inverted, one level of select in the request port, clock gates on wide holding registers, both levels laid out again | not yet signed off |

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

### Release 1.2, in progress

Main holds release 1.2's RTL, flow and configurations. Release 1.1's bench
patch is in `tb/` and `model/`, which are locked at that content, and the
clamp is in `rtl/`; the ECO's patches, configurations, make targets, stage
scripts and CI steps have left main.

Closed so far (figures from synthesis and from layout trials named in
runs/r21_release_1_2_layouts.rst; the clean run has not been made):

* Synthesized cells: slice 45,968 (goal 50,000; 1.1 53,231), top 38,190
  with the far slices' repeaters stored true (goal 42,000; 1.1 49,719).
* Clock gates on every register of 8 bits or more that holds, with
  flop-built enables, or a written reason at the register; the fabric's read
  data gate no longer takes its enable from `axi_rvalid`.
* Registers stored inverted where it saves cells, declared in the RTL
  (`_n`); the synthesis tool's own choice was tried and is not used
  (doc/plan.rst, Register polarity).
* The request port's main register loads whenever it is free, with one level
  of select and a clock gate; the request port is synthesized apart.
* Review rows P1 to P4 and V1, V2 (doc/design_review.rst); the worst-case
  delay of a configuration result (doc/interface.rst).

Open in release 1.2:

* The clean `make signoff` run, the `--release` runs, CI in a fresh clone,
  the hand-off of 1.2 and its integration notes have not been made.
* `signoff/pending` is absent: the sign-off command refuses two lists of
  open items (`tb/pending` and `signoff/pending`), and `tb/pending` is locked
  as the single row `*`. A goal or check left open would have no row of its
  own, so such an item is listed here instead.

## Targets and results

All limits are the specification's, as locked in `signoff/*.limits.toml`. Release 1.0's
figures are r18's, release 1.1's r19's unless the cell names another run.

| Target | Specification | Release 1.0 | Run | Release 1.1 |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.45 GHz (689.6 ps), 3% setup and 8 ps hold uncertainty | slice: setup +8.1 ps, hold +5.2 ps; top: setup +11.6 ps, hold +3.3 ps (FF) | r18s; r18t | slice: setup +6.2 ps, hold +5.2 ps (r19s); top: setup +11.6 ps, hold +3.3 ps (FF) (r19t) |
| Fabric clock (top) | 1.1 GHz (909 ps), asynchronous | slack check passed | r18t | slack check passed (r19t) |
| Flat timing, top with four slices | setup and hold at both corners in both modes | registers: setup +7.6 ps (slow), hold +4.1 ps (fast); ports: setup +6.9 ps (slow), hold +3.4 ps (fast) | `make check-flat-timing` (a11c1a7) on the layouts of r18 | registers: setup +7.3 ps (slow), hold +4.1 ps (fast); ports: setup +6.9 ps, hold +3.4 ps (`make eco-checks`, r19) |
| Scan shift | 100 MHz, 12 chains a slice, 6 at the top | 12 and 54 chains shifted on the routed netlists | `make checks`, r18 | 12 chains of 1,045 and 54 chains shifted (`make eco-checks`, r19) |
| Hit latency | at most 8 cycles | 7 | `FIGURE hit_latency_cycles`, r18s | 7 (r19s) |
| Beat rate, full-rate workload | 100% | 100% | `FIGURE beat_rate_pct`, r18s | 100% (r19s) |
| Port budgets | request 280 ps, result 310 ps, fabric 455 ps | sdc passed at both levels | r18s; r18t | sdc passed: slice r19s; top r19t |
| Static IR drop | 3% a rail: 0.75% slice, 2.25% top | slice 0.55% VDD, 0.66% VSS; top 1.60% VDD, 1.49% VSS (with the slice's, 2.15% a rail against 3%) | r18s; r18t | slice 0.55% VDD, 0.66% VSS (r19s); top 1.60% VDD, 1.49% VSS (r19t) |
| SLVT share | at most 25% at each level | 0% (LVT 25.7% slice, 22.4% top) | `make checks`, r18 | 0% (LVT 25.6% slice, 22.4% top; `make eco-checks`, r19) |
| Slice utilization | 63% at the floorplan | 62.9% (cells and macros over core) | `make check-floorplan` | 1.0's placement kept; cell area 9,911 to 9,983 um2 (r18s, r19s) |
| Channels between slices | at most 12 um | 11.88, 9.72 and 11.88 um | `make check-floorplan` | unchanged (top's layout is 1.0's) |
| Routing layers | slice M1 to M6, top M7, M8 and M9 power | routing passed at both levels | r18s; r18t | routing passed: slice r19s; top r19t |
| Macros | 14 a slice, 8 at the top, 64 in all; no 256x64 | 64; withdrawn-shape check passed | `make check-withdrawn` | unchanged |
| Instances as placed | about 310,000 (70,000 a slice, 30,000 top) | 324,005: slice 63,290 (4 copies), top 70,845 of its own | `make checks` (Vt share), r18 | slice 63,830 (4 copies), top 70,845 of its own (r19s, `make eco-checks`) |
| Coverage | 90% of lines and branches | passed at both levels | r18s; r18t | passed: slice r19s; top r19t |
| Mutants | 26 of 30, and 14 of 20 in control logic | slice: 30 of 30 caught; top: 2 survivors (21, 94) | r18s; r18t | slice: 30 of 30 and 20 of 20 (r19s); top: 29 of 30 and 19 of 20, survivors 21 and 94 (r19t) |
| DRC, LVS | no class beyond a stock block's | passed at both levels | r18s; r18t | passed: slice r19s; top r19t |
| Slice die | from 63%, at most 21,367 um2 | 153.36 x 139.32 um (21,366 um2) | r18s | unchanged, 21,366 um2 (r19s) |
| Top die | the L's bounding box, at most 233,890 um2 | 388.8 x 601.56 um (233,887 um2), northeast quarter blocked | r18t | unchanged |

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
passed, M failed`. Release 1.1's CI, with the ECO's steps, passed in a fresh
clone of a2c10c0 (3,429 s, 35 passed, 0 failed); release 1.2's CI has not yet
been run in a fresh clone.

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
