# Residency and feedback unit (RFU)

The RFU is the sparse-texture residency and feedback unit of a desktop GPU.
It sits in the shader load path between the texture address units and the
filter units. For each lane of a request it returns the requested level of
detail clamped to the finest mip that is resident in the texture's residency
map, or zero with a non-resident status, and it records the finest mip asked
for in each region so that the driver can page in what is missing. One unit
serves one shader array. It is a top, `rfu_top`, with four copies of one
hardened slice, `rfu_slice`, one per texture pipe, built on ASAP7 with 64
SRAM macros in the memory release's smaller shapes. Release 1.2 runs at
1.45 GHz, and release 1.3 is a 1.6 GHz speed grade.

<img src="runs/rfu_top.png" alt="rfu_top after routing" width="260">

*`rfu_top` of release 1.3 after routing, from r28u's build (commit 1c48077, in the clone of r28b); r29's fresh clone of d35eae2 rebuilt the same layout byte for byte.*

The specification is in [doc/](doc/index.rst): the plan with its floorplan
and clocking (doc/plan.rst), the interface (doc/interface.rst), the protocol
models (doc/models.rst), verification (doc/verification.rst), the design
review (doc/design_review.rst) and the history of each release
([doc/releases.rst](doc/releases.rst)). Runs and their records are in
[runs/](runs/).

## Releases

| Release | Commit | What it is | Signed off by |
|---|---|---|---|
| 1.0 | 960cd10 | both levels from RTL to GDS | r18: `make signoff` in a fresh clone of a7859fe, whose layouts 960cd10 holds; `--release` on both levels |
| 1.1 | 29c5227 | 1.0 with `SET_MIN_LOD` (opcode 5), a functional ECO on 1.0's routed slice; the top's own layout is 1.0's | r19: `make signoff` in a fresh clone of f5bec35, whose layouts 29c5227 holds; `--release`: slice on r19's build, top in r20 (both PASS) |
| 1.2 | fd5657d | respin from the RTL: the clamp in the RTL, registers stored inverted, one level of select in the request port, clock gates on wide holding registers, both levels laid out again | r22: `make signoff` in a fresh clone of 8d0c096, whose layout inputs fd5657d holds unchanged; `--release`: both levels PASS on r22's build (r23s, r23t) |
| 1.3 | cb29417 | 1.6 GHz speed grade (clk_core 625 ps): the same RTL, LVT synthesis, SLVT in the layout's repair, both levels laid out again, synchronizer flops off the scan chains, `scan_en` timed in shift | r29: `make signoff` in a fresh clone of d35eae2, whose layout inputs cb29417 holds unchanged (both levels SIGNOFF PASS, own checks pass); `--release`: both levels PASS on r29's build (r29s-release, r29t-release) |

Releases are named by commit, and the repository keeps no tags. What each
release changed, its figures with their runs and its open items are in
[doc/releases.rst](doc/releases.rst).

### Rebuilding earlier releases

Each release rebuilds from its own commit in a clone of this repository,
with the installed tools. Releases 1.0 to 1.2 carry the same locked limits,
and the lock that `signoff lock` compares beside a clone now holds 1.3's,
so that check would fail there. Each of them is therefore cloned where no
lock folder stands beside the clone.

* 1.0: `git checkout 960cd10`, then `make signoff SIGNOFF_THREADS=6` (both
  levels from a clean build to GDS, the sign-off command on each level, the
  own checks), and `make handoff` for its views.
* 1.1: `git checkout e37a980` (29c5227 with the release runs' records), then
  `make eco FLOW_THREADS=8` (1.0 rebuilt and checked against its checksums,
  the ECO applied), `signoff run signoff/rfu_slice_min_lod.toml -j 6` and
  `signoff run signoff/rfu_top_min_lod.toml -j 6`. `make signoff` at that
  commit does all of these and the own checks.
* 1.3: `git checkout cb29417` beside the lock, then `make signoff
  SIGNOFF_THREADS=6` and `make handoff` for its views. Its first top, with
  the routed clock-buffer swap, rebuilds at 382f7c0 (`CLOCK_VT_SWAP =
  clkbuf_leaf_112_clk_core`); the stage stays in the flow and no level
  names a buffer now.
* 1.2: release 1.2 stays buildable from fd5657d. Clone it where no
  lock folder stands beside the clone, then run `make signoff
  SIGNOFF_THREADS=6` (r22's command without `SIGNOFF_ARGS=--record`, which
  writes `runs/signoff.csv`), and `make handoff` for its views.

## Status

Release 1.3, the 1.6 GHz speed grade, is closed at cb29417
(doc/releases.rst). Its figures come from r29, the clean run of `make
signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record` in a fresh clone of
d35eae2 (runs/r29_fresh_clone.rst): r29s and r29t are its sign-off of the
slice and of the top, r29c its own checks. The flow's inputs at d35eae2 are
those of 1c48077 and of cb29417, and both final layouts equal r28u's byte
for byte (runs/r28_scan_repairs.rst gives the repairs and the runs before).

Closed in 1.3:

* `rfu_slice` gives SIGNOFF PASS at 625 ps with every goal of 1.3 met
  (r29s: 28 passed with lock, +12.8/+8.0 ps, 125.91 mW, 9,460.9 um2, 47,369
  cells). Its layout is r26's, byte for byte.
* `rfu_top` gives SIGNOFF PASS at 625 ps with every goal of 1.3 met (r29t:
  29 passed with lock and levels, +11.2/+6.7 ps, 604.24 mW with the slices,
  10,743 um2, 39,304 cells, drop 1.66%, hit latency 7, beat rate 100, port
  clock spread in func 14.8 ps against 31.25). It needs no routed ECO.
* Synchronizer flops stay off the scan chains at both levels: the flow
  lists every `rfu_sync` and `rfu_reset_sync` instance by module, and
  `make check-floorplan` fails where one of their flops is a scan flop or on
  a chain (it failed on the top of 695115c with 52 such flops).
* `scan_en` is timed at sign-off in shift into every SE pin and clock-gate
  test enable (`make report-scan-enable -j 4` on r29's layouts: hold +53.6
  ps in the slice and +16.3 ps at the top at FF, setup +6.0 ns at the top at
  SS; the same figures as on r28u's).
* The project's own checks pass on r29's layouts (r29c, the `make checks`
  that ends `make signoff`: SLVT 11.9% and 14.8%, scan shift through 12 and
  54 chains, the four-state reset run on the RTL and the netlists, flat
  timing at both corners in both modes, the floorplan and scan targets).
* Both levels pass the release bars on r29's build, the slice in r29's
  clone (r29s-release, 29 passed, 2,132 s) and the top in a clone of
  cb29417 (r29t-release: `signoff run signoff/rfu_top.toml --release -j 6
  --out build/signoff-release/rfu_top`, SIGNOFF PASS, 30 passed, 11,086 s).
  Each record check found its 17 figures equal to `runs/signoff.csv`.
* CI passes: `.ci/run` in a fresh clone of cb29417 with an empty `HOME`
  took 3,693 s and ended `30 passed, 0 failed`.
* `make sim` passes all twelve runs at 625 ps and at 689.6 ps in both
  simulators (48 runs, at 5657612; the RTL and bench have not changed since).
* The hand-off of 1.3 was built from r29's build in the clone of cb29417
  and read back (`make handoff HANDOFF_RELEASE=1.3` with r29s, r29t and
  d35eae2 as origins, then `make check-handoff`; both passed). Its files
  equal those built earlier from r28u's build, apart from the GDS files'
  time stamps and the manifests' origins. The bank map and the slice pin
  order, regenerated by `make doc-tables`, are unchanged.

Open after 1.3:

* The flow's extraction gives the vias no resistance where sign-off's gives
  them the platform's values; the top's 14 ps setup margin carries the
  difference, measured on one path (runs/r28).
* Clocking of the request ports (review G4): two trials at the clock missed
  and were dropped; the request inputs close through LVT delay cells
  instead (runs/r25, doc/plan.rst).
* Mutant survivors 21 and 91 at the top (91 is equivalent,
  doc/verification.rst; 21 is a reset synchronizer's output stuck at 1),
  and 13 and 12 of the slice's second draw in 1.2.
* Review V1: no power run was made with a sender that changes the request
  payload while valid is low.
* Power at 689.6 ps is our own estimate, made on r26's layouts
  (runs/r26). The slice's layout is r26's byte for byte, so its 118.23 mW
  holds for 1.3's slice; the top's 568.07 mW was made on r26's top, whose
  layout r28u replaced, and has not been made again on 1.3's top.

`signoff/pending` is absent, because the sign-off command refuses it beside
the locked `tb/pending`, so open items are kept here and in
doc/releases.rst.

## Targets and results

The limits of releases 1.0 to 1.2 are the specification's as they were
locked until release 1.3. `signoff/*.limits.toml` now holds 1.3's limits
(clk_core 625 ps, setup uncertainty 18.75 ps, static drop 1.0% in the slice
and 2.0% at the top, hit latency at most 7). A release's goals are in
`signoff/rfu_slice.toml` and `signoff/rfu_top.toml` at its commit. Release
1.0's figures are r18's (a fresh clone of a7859fe), release 1.1's r19's
(f5bec35) and release 1.2's r22's (8d0c096), unless the cell names another
run. rNs and rNt are a run's sign-off of the slice and of the top (`signoff
run signoff/NAME.toml -j 6 --record`, recorded in `runs/signoff.csv`), and
r22c is `make checks` run by hand on r22's layouts. Release 1.3's figures
are r29's (a fresh clone of d35eae2), as each cell names; r29c is the `make
checks` that ends its `make signoff`.

| Target | Specification or goal | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.45 GHz (689.6 ps); 1.2 goal setup at least +5 ps, hold +3 ps; 1.3: 1.6 GHz (625 ps), goal setup at least +5 ps, hold +3 ps at both levels | slice +8.1/+5.2 ps; top +11.6/+3.3 ps (r18s, r18t) | slice +6.2/+5.2 ps (r19s); top +11.6/+3.3 ps (r19t) | slice +7.5/+5.8 ps (r22s); top +13.6/+3.5 ps (r22t) | slice +12.8/+8.0 ps (r29s); top +11.2/+6.7 ps (r29t) |
| Flat timing, top with four slices | setup and hold at both corners in both modes | registers +7.6/+4.1 ps, ports +6.9/+3.4 ps | registers +7.3/+4.1 ps, ports +6.9/+3.4 ps | registers setup +24.2 ps (slow), hold +4.6 ps (fast); ports setup +14.2 ps (slow), hold +5.6 ps (fast) (r22c) | registers setup +13.0 ps (slow), hold +7.7 ps (fast); ports setup +24.5 ps (slow), hold +9.4 ps (fast) (r29c) |
| Scan shift | 12 chains a slice, 6 at the top | 12 and 54 chains shifted | 12 of 1,045 and 54 shifted | 12 chains of 1,045 and 54 shifted (r22c) | 12 chains (1,301 shifts) and 54 chains (3,163 shifts) shifted, no synchronizer flop on a chain (r29c) |
| Hit latency, beat rate | at most 8 cycles (1.2 goal and 1.3 limit: 7), 100% | 7, 100% | 7, 100% | 7, 100% (r22s) | 7 (4.375 ns), 100% (r29s); top 7, 100% (r29t) |
| Synthesized cells | 1.2 and 1.3 goal: slice 50,000, top 42,000 | slice 53,123; top 49,719 | slice 53,231; top 49,719 | slice 45,954 (r22s); top 39,368 (r22t) | slice 47,369 (r29s); top 39,304 (r29t) |
| Power, workload, same corner | 1.2 goal: slice 121.6 mW, top 582.8 mW; 1.3 goal at 625 ps: slice 143.2 mW, top 686.0 mW | slice 123.9 mW; top 594.1 mW | slice 124.05; top 594.65 mW | slice 117.95 mW (r22s); top 565.21 mW (r22t) | slice 125.91 mW (r29s); top 604.24 mW with the slices (r29t) at 625 ps; at 689.6 ps, estimated on r26's layouts: 118.23 and 568.07 mW (runs/r26) |
| Cell area, die area | 1.2 goal: no larger than 1.1's; 1.3 goal: cell area slice 9,973 um2, top 11,695 um2, die area unchanged | slice 9,911 / 21,366 um2 | slice 9,983 / 21,366; top 11,028 / 233,887 um2 | slice 9,234 / 21,366 um2 (r22s); top 10,829 / 233,887 um2 (r22t) | slice 9,461 / 21,366 um2 (r29s); top 10,743 / 233,887 um2 (r29t) |
| Static IR drop | 0.75% slice, 2.25% top (1.3: 1.0% and 2.0%) | slice 0.55/0.66%; top 1.60/1.49% | as 1.0 | slice 0.66% (r22s); top 1.58% (r22t) | slice 0.71% (r29s); top 1.66% (r29t) |
| SLVT share | at most 25% at each level | 0% | 0% | 0% (LVT 30.8% slice, 24.0% top; r22c) | slice 11.9%, top 14.8% (LVT 75.1% and 85.2%; r29c) |
| Flops behind a clock gate | measured (1.2) | - | slice 73.6%, top 57.4% | slice 94.9%, top 89.4% (doc/plan.rst) | slice 94.9%, top 89.4% (r29c) |
| Slice utilization | 63% at the floorplan | 62.9% | 1.0's placement kept | 59.4% in 1.1's outline, kept by review P4 (at 63% the height would not change); `make check-floorplan` | 59.4%, outline kept |
| Channels between slices | at most 12 um | 11.88, 9.72, 11.88 um | unchanged | unchanged (same outline and origins) | unchanged |
| Macros | 14 a slice, 8 at the top, 64 in all; no 256x64 | 64 | unchanged | unchanged | unchanged |
| Instances as placed | about 310,000 | 324,005 | 326,165 | 287,761: slice 55,767 (4 copies), top 64,693 (r22s; r22c) | 319,201: slice 63,035 (4 copies), top 67,061 (r29c) |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | passed; slice 30/30, top 29/30 | slice 30/30 and 20/20; top 29/30 and 19/20 | slice 99.7% lines, 99.6% branches, 30/30 and 20/20 (r22s); second slice draw 28/30 (doc/verification.rst); top 99.7%, 99.5%, 29/30 and 19/20, survivors 21 and 91 (r22t) | slice 99.7% lines, 99.6% branches, 30/30 and 20/20 (r29s); top 99.7% lines, 99.5% branches, 29/30 and 19/20, survivors 21 and 91 (r29t) |
| DRC, LVS | no class beyond a stock block's | passed | passed | passed at both levels (r22s, r22t) | passed at both levels (r29s, r29t) |

## Building and testing

CI runs `.ci/run`, which installs make, Tcl and Python 3 and then runs the
test command:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the flow at full size through detailed routing and
the final stage at each level, the early sign-off on each placed level, the
floorplan, withdrawn-shape and bump feed-point checks, the equivalence
checker on each level's last netlist against the RTL, and the timing and
router-violation check of each level's reports. It ends with a line `N
passed, M failed`.

| Target | What it does |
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
| `make report-scan-enable` | `scan_en` into every SE pin and clock-gate test enable, in shift at each corner, at both levels |
| `make doc-tables` | the bank map's instance table and the slice pin order, from the routed layouts |

Each stage saves a database and is redone only when the content of its
inputs changes. `build/` may be a link to a cache folder, and a clean
checkout builds everything from committed files and the installed tools.
Layouts depend on the thread count, so runs give it (`FLOW_THREADS`).

### Tools

Sign-off is the machine's `signoff` command, configured in `signoff/`, and
the project needs it installed. The locked limits in
`signoff/*.limits.toml` are copies that `signoff lock` compares. The
programs behind synthesis, layout, simulation and equivalence, with their
versions, are given in [tools/README.rst](tools/README.rst), and the layout
scripts use OpenROAD commands. Pictures, the GDS merge and the protocol
models use KLayout, OpenROAD and Rumur.
