# Residency and feedback unit (RFU)

The RFU sits in a desktop GPU's shader load path between the texture address
units and the filter units. For each lane of a request it returns the requested
level of detail clamped to the finest mip that is resident in a sparse
texture's residency map, or zero with a non-resident status, and it records the
finest mip asked for in each region so that the driver can page in what is
missing. One unit serves one shader array. It is a top, `rfu_top`, with four
copies of one hardened slice, `rfu_slice`, one per texture pipe, on ASAP7 with
the memory release's smaller SRAM shapes, at 1.45 GHz.

![rfu_top at global route](runs/rfu_top.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan
and clocking (doc/plan.rst), the interface (doc/interface.rst), the protocol
models (doc/models.rst), verification (doc/verification.rst) and the design
review (doc/design_review.rst). Runs and their records are in [runs/](runs/).

## Status

Both levels are built at full size (`LANES` = 16) from RTL to GDS by the
flow in this repository, and both have had a whole sign-off run.

* `rfu_slice` is routed with no router violations and meets setup and hold at
  both corners in both modes. Its whole sign-off run gives **SIGNOFF PASS** (28 checks passed, none open).
* `rfu_top` is routed with no router violations and meets setup and hold at
  both corners in both modes, with the slices as hardened blocks. It is **not
  signed off**: its static IR drop read 18.8% against its 2.25% share on the
  first grid. The grid has been redesigned since (M7 over each slice's centre
  line, M8 and M9 at 5.4 um), which a static model puts at about 5.4% with
  single-point bump feeds and 2.5 to 2.9% with pad feeds, but that grid has
  had no sign-off run. Its structure and crossing lists and two port buffers
  also failed and have been mended in the configuration and the flow since.
  Equivalence of the routed top with its RTL gave no answer (666 points
  on registers without a partner); the placed top was proved. Every open
  item stands in `signoff/pending`.
* RTL is not frozen: the top's grid and feed model are open, and the top's
  sign-off must be repeated on the committed flow.

Figures below name their run. "signoff r09" is `signoff run
signoff/rfu_slice.toml --record` on commit 7cba323; "signoff r08t" is
`signoff run signoff/rfu_top.toml` on the build of commit 01d9947 (runs/r08
gives both).

## Targets and results

All limits are the specification's, as locked in `signoff/*.limits.toml`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.45 GHz (689.6 ps), 3% setup and 8 ps hold uncertainty | slice: setup +7.3 ps, hold +5.0 ps over every corner and mode; top: slack check passed | signoff r09; signoff r08t |
| Fabric clock (top) | 1.1 GHz (909 ps), asynchronous | slack check passed | signoff r08t |
| Scan shift | 100 MHz, 12 chains a slice, 6 at the top | shift mode met (slice setup +8.95 ns); 12 and 54 chains traced and shifted | signoff r09; `make checks` on the placed layouts of 7ff039e |
| Hit latency | at most 8 cycles | 7 | `FIGURE hit_latency_cycles`, signoff r09 bench |
| Beat rate, full-rate workload | 100% | 100% | `FIGURE beat_rate_pct`, signoff r09 bench |
| Port budgets | request 280 ps, result 310 ps, fabric 455 ps | sdc passed at the slice; not judged at the top (audit session unfinished) | signoff r09; r08t |
| Static IR drop | 3% a rail: 0.75% slice, 2.25% top | slice 0.47%; top 18.8% on the first grid (open) | signoff r09; r08t |
| SLVT share | at most 25% at each level | 0% (LVT 31% slice, 22% top) | `make checks` on 7ff039e's placed layouts |
| Slice utilization | 63% at the floorplan | 62.9% (cells and macros over core) | `make check-floorplan`, 5602557 |
| Channels between slices | at most 12 um | 10.8 um | `make check-floorplan` |
| Routing layers | slice M1 to M6, top M7, M8 and M9 power | routing passed at both levels | signoff r09; r08t |
| Macros | 14 a slice, 8 at the top, 64 in all; no 256x64 | 64; withdrawn-shape check passed | `make check-withdrawn` |
| Instances as placed | about 310,000 (70,000 a slice, 30,000 top) | slice 63,461 placed cells (4 copies); top 45,264 synthesized cells of its own, about 1.5 times the estimate | signoff r09; synthesis at f1ecf3b (runs/r02) |
| DRC, LVS | no class beyond a stock block's | passed at both levels | signoff r09; r08t |
| Slice die | from 63% | 153.4 x 139.3 um | signoff r09 |
| Top die | an L about 380 x 600 um | 388.8 x 601.6 um, northeast quarter blocked | `flow/rfu_top/config.mk` |

The macros' timing and power views are typical only, so slack through them
carries a 10% derate and macro power is an estimate. CI's own measured time
was 37 minutes up to the floorplan checks in a fresh clone before commit 953406b, plus up to 20 minutes of equivalence; the run of the landed commit is timed in its own log.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both
levels, the flow at full size as far as it goes at each level, the early
sign-off on each placed level, the floorplan, withdrawn-shape and timing
checks, and equivalence of the last netlist with the RTL, and ends with a line
`N passed, M failed`.

Other targets:

| target | what it does |
|---|---|
| `make sim` | every bench run in both simulators |
| `make model` | the two Murphi models (needs the `rumur` package; not in CI) |
| `make synth`, `place`, `cts`, `route`, `final` | one level's flow up to that stage (`LEVEL=rfu_slice` or `rfu_top`) |
| `make abstract` | the slice's LEF and per-corner Liberty for the top |
| `make checks` | the project's own checks on the latest layout |
| `make signoff` | every level from a clean tree to GDS, then the sign-off command and the own checks |

Each stage saves a database and is redone only when the content of its inputs
changes. `build/` may be a link to a cache folder; a clean checkout builds
everything from committed files and the installed tools.

## Tools

Sign-off is the machine's `signoff` command, configured in `signoff/`. The
locked limits in `signoff/*.limits.toml` are copies that `signoff lock`
compares. Open items stand in `signoff/pending`. Synthesis, layout,
simulation and equivalence run on the tools named in [tools/](tools/README.rst),
with OpenROAD commands in the layout scripts; pictures, the GDS merge and the
protocol models use KLayout, OpenROAD and Rumur.
