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
* `rfu_top` is **not signed off**. Its last whole run, r13t, was made before
  the slice's supply pins moved to the top's taps (0963b7f). It passed 28 checks, timing, DRC, LVS,
  equivalence, gates, coverage, mutants and the timing audit among them, and
  failed one: the static drop (see below). Setup slack is +2.4 ps and hold
  slack +2.6 ps over both corners and both modes.
* **RTL freeze** is declared at commit 60636cd; `rtl/` has not changed since.
  At that RTL, synthesis gives `rfu_slice` 53,123 standard cells (8,178 um2)
  and 14 macros (4,764 um2), and `rfu_top` 49,781 standard cells of its own
  (7,902 um2) and 8 macros (6,966 um2) beside the four slices. At 63%
  utilization of cells and macros the slice outline is 153.36 x 139.32 um
  (62.9% as placed). A later RTL change needs a reason from a report, a
  review or a failing test, written in its commit.

Open items stand in `signoff/pending`, each with its figure:

* the top's hold at the fast corner on the committed flow: -1.9 ps on 8
  request-port endpoints in r15t, where the flow's own report read +3.9 ps;
  the top's ECO keeps only 2 ps of hold in hand. The drop that failed r13t
  (2.46% and 2.74%) is mended: sign-off draws a block's current at the middle
  of each supply pin shape, and since 0963b7f the slice's pins stand only at
  the top's M7 taps, so r15t reads 1.60% on VDD and 1.49% on VSS. The top
  still needs a whole run on the committed flow.
* equivalence of the routed top in the flow's own check: proved in 32 s on
  the layout built with 8 threads, no answer within 600 s on the one that CI
  builds with 4 threads (666 points on registers that find no partner).
* the top's inputs `axi_rlast` and `axi_rresp[0]`, which the design does not
  read, show as unconstrained endpoints in the flow's report.

Known weaknesses, listed rather than fixed:

* The top has 49,781 cells of its own against the plan's estimate of about
  30,000; the request port registers keep a skid entry so that ready comes
  from a flop.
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
  the slices' registers. Flat, the port paths read -0.6 ps of hold at the fast
  corner.

Figures below name their run. r15s is `signoff run signoff/rfu_slice.toml -j 6
--record` on commit 3a699ca, r13t is `signoff run signoff/rfu_top.toml -j 4
--record` on the build of commit e2f256f, and r15t is `signoff run
signoff/rfu_top.toml --only ir,grid,routing,lvs,levels,slack,electrical` on
the build of 3a699ca; runs/ gives every run with its command.

## Targets and results

All limits are the specification's, as locked in `signoff/*.limits.toml`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.45 GHz (689.6 ps), 3% setup and 8 ps hold uncertainty | slice: setup +8.1 ps, hold +5.2 ps; top: setup +2.4 ps, hold +2.6 ps before 0963b7f, hold -1.9 ps after it (open) | r15s; r13t; r15t |
| Fabric clock (top) | 1.1 GHz (909 ps), asynchronous | slack check passed | r13t |
| Flat timing, top with four slices | setup and hold at both corners in both modes | register paths: setup +6.3 ps, hold +3.1 ps (fast) | `make checks` on the layouts of e2f256f |
| Scan shift | 100 MHz, 12 chains a slice, 6 at the top | 12 and 54 chains shifted on the routed netlists | `make checks`, e2f256f |
| Hit latency | at most 8 cycles | 7 | `FIGURE hit_latency_cycles`, r15s |
| Beat rate, full-rate workload | 100% | 100% | `FIGURE beat_rate_pct`, r15s |
| Port budgets | request 280 ps, result 310 ps, fabric 455 ps | slice: sdc passed; top: sdc passed | r15s; r13t |
| Static IR drop | 3% a rail: 0.75% slice, 2.25% top | slice 0.55% VDD, 0.66% VSS; top 1.60% VDD, 1.49% VSS | r15s; r15t |
| SLVT share | at most 25% at each level | 0% (LVT 25.2% slice, 16.6% top) | `make checks`, e2f256f |
| Slice utilization | 63% at the floorplan | 62.9% (cells and macros over core) | `make check-floorplan` |
| Channels between slices | at most 12 um | 10.8 um | `make check-floorplan` |
| Routing layers | slice M1 to M6, top M7, M8 and M9 power | routing passed at both levels | r15s; r13t, r15t |
| Macros | 14 a slice, 8 at the top, 64 in all; no 256x64 | 64; withdrawn-shape check passed | `make check-withdrawn` |
| Instances as placed | about 310,000 (70,000 a slice, 30,000 top) | 321,707: slice 63,461 (4 copies), top 67,863 of its own | cells counted by `make checks` (Vt share), e2f256f |
| Coverage | 90% of lines and branches | passed at both levels | r15s; r13t |
| Mutants | 26 of 30, and 14 of 20 in control logic | slice: 1 survivor; top: 2 survivors | r15s; r13t |
| DRC, LVS | no class beyond a stock block's | passed at both levels | r15s; r13t |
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
passed, M failed`. A trial of `.ci/run` in a fresh clone of e2f256f took 45
minutes 16 seconds; its one failure, the top's equivalence, is now listed in
`signoff/pending`, which the step reads.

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
