# Residency and feedback unit (RFU)

The RFU sits in a desktop GPU's shader load path between the texture address
units and the filter units. For each lane of a request it returns the requested
level of detail clamped to the finest mip that is resident in a sparse
texture's residency map, or zero with a non-resident status, and it records the
finest mip asked for in each region so that the driver can page in what is
missing. One unit serves one shader array. It is a top, `rfu_top`, with four
copies of one hardened slice, `rfu_slice`, one per texture pipe, on ASAP7 with
the memory release's smaller SRAM shapes, at 1.45 GHz.

![rfu_top after routing](runs/rfu_top.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan
and clocking (doc/plan.rst), the interface (doc/interface.rst), the protocol
models (doc/models.rst), verification (doc/verification.rst) and the design
review (doc/design_review.rst). Runs and their records are in [runs/](runs/).

## Status

Both levels are built at full size (`LANES` = 16) from RTL to GDS by the
flow in this repository, route with no router violations, meet setup and hold
at both corners in both modes, and have had a whole sign-off run.

* `rfu_slice` is **signed off** on the committed flow: its whole run r15s
  gives SIGNOFF PASS (28 checks passed, none open) and is recorded in
  `runs/signoff.csv`.
* `rfu_top` is **signed off** on the committed flow: its whole run r16t
  gives SIGNOFF PASS (29 checks passed, none open; frozen, antenna, rebuilt
  and faults not applicable) and is recorded in `runs/signoff.csv`. Setup
  slack is +14.3 ps and hold slack +0.1 ps over every corner and both modes;
  static drop 1.60% on VDD and 1.49% on VSS; power 594.0 mW with the slices
  at their own 123.9 mW each.
* **RTL freeze** is declared at commit 60636cd; `rtl/` has not changed since.
  At that RTL, synthesis gives `rfu_slice` 53,123 standard cells (8,178 um2)
  and 14 macros (4,764 um2), and `rfu_top` 49,781 standard cells of its own
  (7,902 um2) and 8 macros (6,966 um2) beside the four slices. At 63%
  utilization of cells and macros the slice outline is 153.36 x 139.32 um
  (62.9% as placed). A later RTL change needs a reason from a report, a
  review or a failing test, written in its commit.

Open items stand in `signoff/pending`, each with its figure:

* the routed top in the flow's own equivalence check: no answer
  on the layouts of 63e401e, neither the one built with 8 threads (533 s)
  nor the one that CI builds with 4 (525 s); the search runs out of budget on
  registers that find no partner. An earlier 8-thread layout (e2f256f)
  proved in 32 s. Sign-off's own equivalence check passed in r16t.
* the top's inputs `axi_rlast` and `axi_rresp[0]`, which the design does not
  read, show as unconstrained endpoints in the flow's report.

Known weaknesses, listed rather than fixed:

* The top has 49,719 synthesized cells of its own and 70,138 as placed
  (63e401e) against the requirements' estimate of about 30,000. The request
  port registers, which keep a skid entry so that ready comes from a flop,
  hold 45% of the synthesized cells, and doc/plan.rst (Size of the top) gives
  the whole breakdown.
* The mutant survivors top 21, top 94 and slice 107 change nothing that the
  interface specification fixes (doc/verification.rst gives the reasons).
* The sign-off command takes a hardened block's power from that block's own
  report. When the report was missing or from another layout, it took 0 W
  without a warning, and one drop figure of this project (r11b) was read that
  way before it was found; runs/r11 keeps it, marked.
* The bump pitch (43.2 um) and pad size (20 um) are this project's
  assumption; the specification gives neither.
* The macros' timing and power views are typical only, so slack through them
  carries a 10% derate and their power is an estimate.
* Flat timing judges register paths only: port budgets refer to the mean clock
  arrival at the top's own registers, which flat timing cannot separate from
  the slices' registers. Flat, on the layouts of 63e401e, the port paths read
  -42.1 ps of setup at the slow corner and -3.5 ps of hold at the fast one;
  those paths were not looked into further.
* The top's hold passes by 0.1 ps at FF (r16t), on the request-port inputs.
  The flow, with both corners loaded, refers the port budgets to a register
  chosen across both corners, where sign-off chooses one at each corner
  alone, and it read those paths 6.7 ps better (runs/r16). The ECO's 8 ps
  margin covers it on this layout. A flow that chose sign-off's register at
  each corner was not made.

Figures below name their run. r15s is `signoff run signoff/rfu_slice.toml -j 6
--record` on commit 3a699ca; r16t is `signoff run signoff/rfu_top.toml -j 6
--record` on the top built from commit 63e401e (`make final LEVEL=rfu_top
FLOW_THREADS=8`, run at f8b755d, which only removes a pending row) with the
slice layout of r15s; `make checks` figures are from the same two layouts.
runs/ gives every run with its command.

## Targets and results

All limits are the specification's, as locked in `signoff/*.limits.toml`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.45 GHz (689.6 ps), 3% setup and 8 ps hold uncertainty | slice: setup +8.1 ps, hold +5.2 ps; top: setup +14.3 ps, hold +0.1 ps (FF) | r15s; r16t |
| Fabric clock (top) | 1.1 GHz (909 ps), asynchronous | slack check passed | r16t |
| Flat timing, top with four slices | setup and hold at both corners in both modes | register paths: setup +7.1 ps (slow), hold +5.3 ps (fast) | `make checks` on the layouts of r15s and r16t |
| Scan shift | 100 MHz, 12 chains a slice, 6 at the top | 12 and 54 chains shifted on the routed netlists | `make checks`, layouts of r15s and r16t |
| Hit latency | at most 8 cycles | 7 | `FIGURE hit_latency_cycles`, r15s |
| Beat rate, full-rate workload | 100% | 100% | `FIGURE beat_rate_pct`, r15s |
| Port budgets | request 280 ps, result 310 ps, fabric 455 ps | slice: sdc passed; top: sdc passed | r15s; r16t |
| Static IR drop | 3% a rail: 0.75% slice, 2.25% top | slice 0.55% VDD, 0.66% VSS; top 1.60% VDD, 1.49% VSS | r15s; r16t |
| SLVT share | at most 25% at each level | 0% (LVT 25.7% slice, 22.6% top) | `make checks`, layouts of r15s and r16t |
| Slice utilization | 63% at the floorplan | 62.9% (cells and macros over core) | `make check-floorplan` |
| Channels between slices | at most 12 um | 10.8 um | `make check-floorplan` |
| Routing layers | slice M1 to M6, top M7, M8 and M9 power | routing passed at both levels | r15s; r16t |
| Macros | 14 a slice, 8 at the top, 64 in all; no 256x64 | 64; withdrawn-shape check passed | `make check-withdrawn` |
| Instances as placed | about 310,000 (70,000 a slice, 30,000 top) | 323,298: slice 63,290 (4 copies), top 70,138 of its own | cells counted by `make checks` (Vt share), layouts of r15s and r16t |
| Coverage | 90% of lines and branches | passed at both levels | r15s; r16t |
| Mutants | 26 of 30, and 14 of 20 in control logic | slice: 1 survivor; top: 2 survivors (21, 94) | r15s; r16t |
| DRC, LVS | no class beyond a stock block's | passed at both levels | r15s; r16t |
| Slice die | from 63% | 153.36 x 139.32 um | r15s |
| Top die | an L about 380 x 600 um | 388.8 x 601.56 um, northeast quarter blocked | `flow/rfu_top/config.mk` |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the flow at full size through detailed routing and the
final stage at each level, the early sign-off on each placed level, the
floorplan, withdrawn-shape and bump feed-point checks, equivalence of each
level's last netlist with the RTL, and the timing and router-violation check
of each level's reports against `signoff/pending`. It ends with a line `N
passed, M failed`. A trial of `.ci/run` in a fresh clone of 63e401e took 36
minutes 44 seconds (2,204 s) and ended `28 passed, 0 failed`, with the top's
equivalence reported open, as `signoff/pending` lists it.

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
| `make signoff` | every level from a clean tree to GDS, then the sign-off command and the own checks |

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
