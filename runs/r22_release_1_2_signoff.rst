r22: release 1.2, clean sign-off
================================

Command and place
-----------------

``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record`` in a fresh clone of
commit 8d0c096 at ``/work/clean-r22``, beside the locked limits (so the lock
check compares them), with ``build/`` a link to a folder under ``/var/cache``
emptied first. ``make signoff`` removes the level builds, builds both levels
to GDS (``make layouts``: slice, its views, top, bump feed points), signs off
the slice and then the top, and runs the own checks (``make checks``).

A first start of the same clone with ``SIGNOFF_ARGS="--record --release"``
built both levels (570 s) and stopped at the first sign-off step: the
command refuses the two together ("SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own"). The second start
rebuilt everything from a clean build. The final DEFs of both levels equal
those of L6 (a build of 9916578, runs/r21) byte for byte.

Slice (r22s)
------------

``signoff run signoff/rfu_slice.toml -j 6 --record``: **SIGNOFF PASS**, 28
passed with lock; frozen, antenna, rebuilt, levels, faults and record not
applicable. Goals of 1.2, all met:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r22s
     - Goal
   * - ``synth_cells``
     - 45,954
     - at most 50,000
   * - ``power_mw``
     - 117.95
     - at most 121.6
   * - ``cell_area_um2``
     - 9,234.4
     - at most 9,982.81
   * - ``die_area_um2``
     - 21,366.1
     - at most 21,366.12
   * - ``setup_slack_ns``, ``hold_slack_ns``
     - +0.0075, +0.0058
     - at least +0.005, +0.003
   * - hit latency, beat rate
     - 7, 100
     - at most 7, at least 100

Other figures: 55,767 placed cells, drop 0.66% (4.6 mV), clock power 3.41 mW
(1.1: 4.63), mutants 30 of 30 and 20 of 20, lines 99.7% and branches 99.6%.
Excerpt of the log::

   PASS  lock ... PASS  goals
   figures: bench_beat_rate_pct=100 bench_hit_latency_cycles=7 synth_cells=45954 die_area_um2=21366
     core_area_um2=20739 cell_area_um2=9234.4 wire_length_um=4.8166e+05 power_mw=117.95 period_ns=0.6896
     setup_slack_ns=0.007527 hold_slack_ns=0.005845 timed_endpoints=52552 exceptions=7
   SIGNOFF PASS rfu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top (r22t)
----------

``signoff run signoff/rfu_top.toml -j 6 --record``: **SIGNOFF PASS**, 29
passed with lock and levels (the slice's report of this run); frozen,
antenna, rebuilt, faults and record not applicable. Goals of 1.2, all met:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r22t
     - Goal
   * - ``synth_cells``
     - 39,368
     - at most 42,000
   * - ``power_mw`` (with the four slices)
     - 565.21
     - at most 582.8
   * - ``cell_area_um2``
     - 10,828.6
     - at most 11,027.62
   * - ``die_area_um2``
     - 233,886.5
     - at most 233,886.53
   * - ``setup_slack_ns``, ``hold_slack_ns``
     - +0.0136, +0.0035
     - at least +0.005, +0.003
   * - hit latency, beat rate
     - 7, 100
     - at most 7, at least 100

Other figures: 64,693 placed cells of the top's own (222,575 with the
slices' as the command counts them), drop 1.58%, clock power 7.75 mW (1.1:
9.06), mutants 29 of 30 and 19 of 20 (survivors 21 and 91,
doc/verification.rst), lines 99.7% and branches 99.5%. The run took about
1 h 50 min, most of it in the timing audit of the ports. Excerpt::

   PASS  mutants      2 of 2 items passed, 4438 s
   PASS  drc          3 of 3 items passed, 5292 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: bench_beat_rate_pct=100 bench_hit_latency_cycles=7 synth_cells=39368 die_area_um2=2.3389e+05
     cell_area_um2=10829 power_mw=565.21 setup_slack_ns=0.013563 hold_slack_ns=0.003483
   SIGNOFF PASS rfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

``make checks`` in r22's clone on its layouts, run by hand while the top was
being signed off, passed (SLVT 0%, scan shift 12 and 54 chains, four-state
reset on the RTL and netlists, flat timing at both corners in both modes:
registers setup +24.2 ps slow, hold +4.6 ps fast; ports setup +14.2 ps slow,
hold +5.6 ps fast). ``make signoff`` ran them again as its last step, with
the same figures, and ended with exit 0 after 9,075 s (the second start,
14:33 to 17:04 UTC).

CI beside the clean run
-----------------------

``.ci/run`` in a fresh clone of 4741ce9 under ``/var/cache``, started with
``env -i PATH=...`` (the script sets ``HOME`` to a new folder): 2,405 s,
``29 passed, 0 failed``. A first trial of f7d529e took 2,386 s and ended
``28 passed, 1 failed`` on ``check_floorplan`` ("FAIL: slice utilization
59.4% within 63.0 +/- 3.0%"), which 4741ce9 changed to the rule of review P4
for a kept outline.

Release bars (r23)
------------------

After r22, in its clone and on its build, one sign-off run at a time:

* ``signoff run signoff/rfu_slice.toml --release -j 6 --out
  build/signoff-release/rfu_slice``: **SIGNOFF PASS**, 29 passed with lock
  and record (17 figures compared with runs/signoff.csv); frozen, antenna,
  rebuilt, levels and faults not applicable; 1,565 s.
* ``signoff run signoff/rfu_top.toml --release -j 6 --out
  build/signoff-release/rfu_top``: **SIGNOFF PASS**, 30 passed with lock,
  levels and record (figures compared); frozen, antenna, rebuilt and faults
  not applicable; 4,982 s (17:31 to 18:54 UTC).
