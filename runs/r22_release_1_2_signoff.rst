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

``signoff run signoff/rfu_top.toml -j 6 --record`` was running when this
record was written.

CI beside the clean run
-----------------------

``.ci/run`` in a fresh clone of 4741ce9 under ``/var/cache``, started with
``env -i PATH=...`` (the script sets ``HOME`` to a new folder): 2,405 s,
``29 passed, 0 failed``. A first trial of f7d529e took 2,386 s and ended
``28 passed, 1 failed`` on ``check_floorplan`` ("FAIL: slice utilization
59.4% within 63.0 +/- 3.0%"), which 4741ce9 changed to the rule of review P4
for a kept outline.
