r29: release 1.3's configuration signed off from a fresh clone
===============================================================

Command
-------

``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record`` in a fresh clone
of d35eae2 beside the locked limits, with ``build/`` a link to an empty
folder under ``/var/cache``. The command lays out both levels from the RTL
(``make layouts``, eight flow threads), runs the sign-off command on the
slice and then on the top, and then the project's own checks
(``make checks``). The flow's inputs at d35eae2 are those of 1c48077.

Layouts
-------

``make layouts`` took about 15 minutes. Both final DEFs are equal byte for
byte to r28u's (sha256 of ``6_final.def``: ``bf3008c7...`` for the slice,
``bd13c50d...`` for the top), so the layouts that r28u signed off rebuild
from committed files.

Sign-off
--------

Slice (r29s): ``signoff run signoff/rfu_slice.toml -j 6 --record``:
**SIGNOFF PASS**, 28 passed with lock; frozen, antenna, rebuilt, levels,
faults and record not applicable; its last check, mutants, ended at 2,247 s::

   figures: bench_beat_rate_pct=100 bench_hit_latency_cycles=7 synth_cells=47369
     die_area_um2=21366 core_area_um2=20739 cell_area_um2=9460.9 wire_length_um=5.0612e+05
     power_mw=125.91 period_ns=0.625 setup_slack_ns=0.012752 hold_slack_ns=0.008048
     timed_endpoints=65203 exceptions=6 excepted_endpoints=36 max_delays_ns=0.625
   SIGNOFF PASS rfu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top (r29t): ``signoff run signoff/rfu_top.toml -j 6 --record``:
**SIGNOFF PASS**, 29 passed with lock and levels; frozen, antenna,
rebuilt, faults and record not applicable (8,939 s)::

   PASS  mutants      2 of 2 items passed, 5445 s
   PASS  drc          3 of 3 items passed, 6578 s
   PASS  exceptions   3 of 3 items passed, 8928 s
   PASS  clocks       16 of 16 items passed, 8929 s
   PASS  constrained  19 of 19 items passed, 8930 s
   PASS  sdc          21 of 21 items passed, 8939 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: bench_beat_rate_pct=100 bench_hit_latency_cycles=7 synth_cells=39304
     die_area_um2=2.3389e+05 core_area_um2=2.3175e+05 cell_area_um2=10743
     wire_length_um=8.1226e+05 power_mw=604.24 period_ns=0.625 setup_slack_ns=0.011152
     hold_slack_ns=0.00665 timed_endpoints=96418 exceptions=17 excepted_endpoints=37640
     max_delays_ns=11.534
   SIGNOFF PASS rfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure of both levels equals r28s's and r28u's, so ``--record`` left
``runs/signoff.csv`` unchanged. The top's mutant survivors are 21 and 91,
as in r28u.

Own checks
----------

``make checks`` ran at the end of the command (r29c) and passed; the
command ended with status 0 after 13,935 s (18:05 to 21:58 by the
machine's clock)::

   PASS build/rfu_slice/6_final.def: 63035 cells, SLVT 7511 (11.9%) LVT 47349 (75.1%) RVT 8175 (13.0%)
   PASS build/rfu_top/6_final.def: 67061 cells, SLVT 9902 (14.8%) LVT 57159 (85.2%) RVT 0 (0.0%)
   scan_shift: PASS, 12 chains, 1301 shifts, 256 bits checked at each scan_out
   scan_shift: rfu_top, 54 chains, 1045 to 2907 flops, 51 inverting
   scan_shift: PASS, 54 chains, 3163 shifts, 256 bits checked at each scan_out
   reset_x: PASS, 3022 core and 2292 fabric cycles checked from the fall of the resets   (RTL)
   reset_x: PASS, 3022 core and 2292 fabric cycles checked from the fall of the resets   (netlists)
   PASS slow rfu_top_func: registers setup WNS 13.0 TNS 0.0, hold WNS 11.6 TNS 0.0; ports setup WNS 24.5, hold WNS 25.2 (ps)
   PASS slow rfu_top_shift: registers setup WNS 8909.0 TNS 0.0, hold WNS 11.6 TNS 0.0; ports setup WNS 5756.0, hold WNS 25.2 (ps)
   PASS fast rfu_top_func: registers setup WNS 172.5 TNS 0.0, hold WNS 7.7 TNS 0.0; ports setup WNS 142.2, hold WNS 9.4 (ps)
   PASS fast rfu_top_shift: registers setup WNS 9263.3 TNS 0.0, hold WNS 7.7 TNS 0.0; ports setup WNS 6664.4, hold WNS 9.4 (ps)
   pass: synchronizer list applies: 3 instances, 0 without cells ([])
   check_floorplan: rfu_slice PASS (0 failed)
   pass: synchronizer list applies: 20 instances, 0 without cells ([])
   check_floorplan: rfu_top PASS (0 failed)

``make cell-kinds`` (part of the checks): flops behind a clock gate 11,902
(94.9%) in the slice and 15,125 (89.4%) at the top; scan flops 12,540 and
16,837. The figures equal those of ``make checks`` on r28u's layouts.

scan_en
-------

``make report-scan-enable -j 4`` in r29's clone, on its layouts, gave the
same figures as on r28u's, and both levels failed in func as they must::

   rfu_slice slow   setup     7798.1 ps   12651 of  12651 test-enable pins timed
   rfu_slice slow   hold        97.3 ps   12651 of  12651 test-enable pins timed
   rfu_slice fast   setup     8493.4 ps   12651 of  12651 test-enable pins timed
   rfu_slice fast   hold        53.6 ps   12651 of  12651 test-enable pins timed
   rfu_top   slow   setup     6022.8 ps   16966 of  16966 test-enable pins timed
   rfu_top   slow   hold        45.7 ps   16966 of  16966 test-enable pins timed
   rfu_top   fast   setup     6881.6 ps   16966 of  16966 test-enable pins timed
   rfu_top   fast   hold        16.3 ps   16966 of  16966 test-enable pins timed

Release bars of the slice (r29s-release)
-----------------------------------------

In r29's clone and build, after ``make signoff`` had passed:
``signoff run signoff/rfu_slice.toml --release -j 6 --out
build/signoff-release/rfu_slice`` (its own folder; started while the own
checks of r29c were running): **SIGNOFF PASS**, 29 passed with lock and
record; frozen, antenna, rebuilt, levels and faults not applicable. The
record check compared 17 figures with ``runs/signoff.csv`` and passed
them all. Its last check, mutants, ended at 2,132 s::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rfu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release bars of the top (r29t-release)
---------------------------------------

On r29's build, in a new clone of cb29417 under ``/work`` (beside the
locked limits) whose ``build/`` links to r29's build folder. cb29417 differs
from d35eae2 only in documents and run records. ``make layouts`` there
reran no flow stage (31 s: the layout pictures and the bump-source check),
and both final DEFs kept r29's sha256. Then ``signoff run
signoff/rfu_top.toml --release -j 6 --out build/signoff-release/rfu_top``,
alone among sign-off runs (CI of cb29417 ran beside it for its first hour):
**SIGNOFF PASS**, 30 passed with lock, levels and record; frozen, antenna,
rebuilt and faults not applicable. The record check compared 17 figures
with ``runs/signoff.csv`` and passed them all. Its last check, sdc, ended
at 11,086 s (185 min wall)::

   PASS  mutants      2 of 2 items passed, 6876 s
   PASS  drc          3 of 3 items passed, 7800 s
           note: the deck ran on 476 of the die's 2379 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 11078 s
   PASS  clocks       16 of 16 items passed, 11079 s
   PASS  constrained  19 of 19 items passed, 11080 s
   PASS  sdc          21 of 21 items passed, 11086 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_beat_rate_pct=100 bench_hit_latency_cycles=7 synth_cells=39304
     cell_area_um2=10743 power_mw=604.24 period_ns=0.625 setup_slack_ns=0.011152
     hold_slack_ns=0.00665 timed_endpoints=96418 exceptions=17
   SIGNOFF PASS rfu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals r29t's. As in r29t, the drc check ran the deck on a
sample of the die's windows (476 of 2,379), as the command draws them; the
other windows were not run.

Hand-off from r29's build
-------------------------

In the same clone of cb29417, after r29t-release: ``make handoff
HANDOFF_DIR=/var/cache/handoff-1.3-r29 HANDOFF_RELEASE=1.3
HANDOFF_RUN_rfu_slice=r29s HANDOFF_COMMIT_rfu_slice=d35eae2
HANDOFF_RUN_rfu_top=r29t HANDOFF_COMMIT_rfu_top=d35eae2``, then ``make
check-handoff`` on that folder: both passed, 82 s in all
(``check_handoff: .../rfu_slice passed``, ``.../rfu_top passed``). Each
level's LEF, Liberty at three corners, netlists, SPEF, SDC and database are
equal byte for byte to those of the hand-off built from r28u's build. The
GDS files differ only in the time stamps of their library and structure
records (every other record compared equal), and the manifests in the
origins that they name. ``make doc-tables`` then left
doc/bank_map_instances.rst and doc/slice_pins.rst unchanged.
