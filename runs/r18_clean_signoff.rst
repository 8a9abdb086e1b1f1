r18: the clean sign-off of both levels
======================================

Run
---

A fresh clone of commit a7859fe, with ``build/`` a link to an empty folder,
and in it::

    make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record

This builds the slice from RTL to GDS and its views, then the top, at 8
threads, checks the top's bump feed points, runs the sign-off command on the
slice (r18s) and on the top (r18t), and then the project's own checks. It
started at 19:17:49 and took 10,220 s (2 h 50 min) in all. The clone stood where the locked
limits are not beside it, so both runs report ``lock`` as not applicable;
``signoff lock`` in the repository passes (copies equal).

The layouts repeat earlier builds exactly. The slice's DEF equals the one
that r15s signed off, and the top's equals r17b's (``cmp``), so the sign-off
slack figures of r17b are r18t's too.

Slice, r18s
-----------

::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  crossings    3 of 3 items passed, 91 s
    PASS  lvs          7 of 7 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  rtl          6 of 6 items passed, 301 s
    PASS  parasitics   3 of 3 items passed, 378 s
    PASS  electrical   13 of 13 items passed, 378 s
    PASS  slack        39 of 39 items passed, 380 s
    PASS  corners      11 of 11 items passed, 380 s
    PASS  routing      6 of 6 items passed, 768 s
    PASS  bench        14 of 14 items passed, 772 s
    PASS  coverage     3 of 3 items passed, 905 s
    PASS  macros       15 of 15 items passed, 944 s
    PASS  power        3 of 3 items passed, 980 s
    PASS  ir           2 of 2 items passed, 1097 s
    PASS  drc          3 of 3 items passed, 1442 s
    PASS  gatesim      22 of 22 items passed, 1443 s
    PASS  mutants      2 of 2 items passed, 1577 s
    PASS  exceptions   3 of 3 items passed, 1924 s
    PASS  clocks       10 of 10 items passed, 1924 s
    PASS  constrained  19 of 19 items passed, 1924 s
    PASS  sdc          20 of 20 items passed, 1924 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rfu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Top, r18t
---------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 29 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 66 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  crossings    9 of 9 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  bench        15 of 15 items passed, 359 s
    PASS  rtl          6 of 6 items passed, 360 s
    PASS  parasitics   3 of 3 items passed, 430 s
    PASS  electrical   13 of 13 items passed, 432 s
    PASS  slack        39 of 39 items passed, 437 s
    PASS  corners      11 of 11 items passed, 438 s
    PASS  grid         7 of 7 items passed, 447 s
    PASS  coverage     3 of 3 items passed, 524 s
    PASS  lvs          7 of 7 items passed, 645 s
    PASS  power        4 of 4 items passed, 883 s
    PASS  macros       15 of 15 items passed, 1332 s
    PASS  ir           2 of 2 items passed, 1528 s
    PASS  routing      6 of 6 items passed, 2375 s
    PASS  gatesim      22 of 22 items passed, 2487 s
    PASS  mutants      2 of 2 items passed, 4013 s
    PASS  drc          3 of 3 items passed, 5573 s
    PASS  exceptions   3 of 3 items passed, 7696 s
    PASS  clocks       16 of 16 items passed, 7696 s
    PASS  constrained  19 of 19 items passed, 7697 s
    PASS  sdc          21 of 21 items passed, 7701 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rfu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Own checks
----------

``make checks`` at the end of the run, on the same layouts::

    PASS build/rfu_slice/6_final.def: 63290 cells, SLVT 0 (0.0%) LVT 16258 (25.7%) RVT 47032 (74.3%)
    PASS build/rfu_top/6_final.def: 70845 cells, SLVT 0 (0.0%) LVT 15872 (22.4%) RVT 54973 (77.6%)
    scan_shift: PASS, 12 chains, 1301 shifts, 256 bits checked at each scan_out
    scan_shift: PASS, 54 chains, 3168 shifts, 256 bits checked at each scan_out
    reset_x: PASS, 3022 core and 2292 fabric cycles checked from the fall of the resets
    PASS slow rfu_top_func: setup WNS 7.1 TNS 0.0, hold WNS 19.1 TNS 0.0 (ps)
    PASS fast rfu_top_func: setup WNS 206.0 TNS 0.0, hold WNS 4.1 TNS 0.0 (ps)

The flat timing in that run is the script of a7859fe, which judges register
paths only. The script that judges port paths too (commit a11c1a7) was run on
the same layouts (``make -k check-flat-timing`` and ``make checks-selftest``
with ``BUILD`` pointing at r18's build) and passed::

    PASS slow rfu_top_func: registers setup WNS 7.6 TNS 0.0, hold WNS 19.1 TNS 0.0; ports setup WNS 6.9, hold WNS 26.1 (ps)
    PASS slow rfu_top_shift: registers setup WNS 8881.7 TNS 0.0, hold WNS 25.5 TNS 0.0; ports setup WNS 7297.5, hold WNS 25.6 (ps)
    PASS fast rfu_top_func: registers setup WNS 209.6 TNS 0.0, hold WNS 4.1 TNS 0.0; ports setup WNS 159.5, hold WNS 3.4 (ps)
    PASS fast rfu_top_shift: registers setup WNS 9241.7 TNS 0.0, hold WNS 5.5 TNS 0.0; ports setup WNS 7502.2, hold WNS 7.4 (ps)

Every own check failed on its bad input in ``make checks-selftest``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rfu_slice`` (r18s)
     - ``rfu_top`` (r18t)
   * - Setup, SS, func and shift
     - +8.1 ps
     - +11.6 ps (``rsp0_ready`` into the result port)
   * - Hold, FF, func and shift
     - +5.2 ps
     - +3.3 ps (``req0_addr[12]`` into the request port)
   * - Setup and hold at TT
     - passed
     - +109.6 ps and +11.9 ps
   * - Static drop, VDD and VSS
     - 0.55% and 0.66% (limit 0.75%)
     - 1.60% and 1.49% (limit 2.25%)
   * - Sum of the levels' drop, VDD and VSS
     - 2.15% and 2.15% against 3%
     -
   * - Power (TT, workload)
     - 123.9 mW
     - 594.1 mW, the slices included
   * - Cells placed (``make checks``)
     - 63,290
     - 70,845 of the top's own
   * - Standard-cell area
     - 9,911 um2
     - 11,028 um2
   * - Die
     - 21,366 um2
     - 233,887 um2
   * - Router violations, opens, shorts
     - 0
     - 0, 0 of 76,591 nets, 0
   * - Judged DRC markers
     - 0
     - 0
   * - Mutants
     - 30 of 30 caught
     - 29 of 30 and 19 of 20 (survivors 21 and 94)
   * - Lines and branches covered
     - passed
     - 99.66% and 99.53%

The figures were written to ``runs/signoff.csv`` by ``--record``.

Release bars
------------

``signoff run signoff/rfu_slice.toml --release -j 6`` in the same clone and
build, after r18, took 1,716 s. The deck ran on 45 of the die's 224
windows::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 23 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  crossings    3 of 3 items passed, 79 s
    PASS  lvs          7 of 7 items passed, 204 s
    PASS  rtl          6 of 6 items passed, 327 s
    PASS  equiv        6 of 6 items passed, 328 s
    PASS  parasitics   3 of 3 items passed, 412 s
    PASS  electrical   13 of 13 items passed, 412 s
    PASS  slack        39 of 39 items passed, 413 s
    PASS  corners      11 of 11 items passed, 413 s
    PASS  routing      6 of 6 items passed, 421 s
    PASS  coverage     3 of 3 items passed, 428 s
    PASS  bench        14 of 14 items passed, 467 s
    PASS  power        3 of 3 items passed, 1381 s
    PASS  macros       15 of 15 items passed, 1504 s
    PASS  ir           2 of 2 items passed, 1562 s
    PASS  drc          3 of 3 items passed, 1574 s
    PASS  exceptions   3 of 3 items passed, 1578 s
    PASS  constrained  19 of 19 items passed, 1579 s
    PASS  clocks       10 of 10 items passed, 1579 s
    PASS  sdc          20 of 20 items passed, 1580 s
    PASS  gatesim      22 of 22 items passed, 1623 s
    PASS  mutants      2 of 2 items passed, 1716 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rfu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run signoff/rfu_top.toml --release -j 6`` followed it in the same
clone and build and took 7,396 s::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  size         2 of 2 items passed, 31 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 36 s
    PASS  placement    4 of 4 items passed, 80 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  crossings    9 of 9 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 365 s
    PASS  rtl          6 of 6 items passed, 402 s
    PASS  parasitics   3 of 3 items passed, 406 s
    PASS  electrical   13 of 13 items passed, 408 s
    PASS  slack        39 of 39 items passed, 416 s
    PASS  corners      11 of 11 items passed, 417 s
    PASS  grid         7 of 7 items passed, 428 s
    PASS  coverage     3 of 3 items passed, 576 s
    PASS  bench        15 of 15 items passed, 715 s
    PASS  lvs          7 of 7 items passed, 724 s
    PASS  power        4 of 4 items passed, 1471 s
    PASS  ir           2 of 2 items passed, 2174 s
    PASS  routing      6 of 6 items passed, 2457 s
    PASS  gatesim      22 of 22 items passed, 2624 s
    PASS  macros       15 of 15 items passed, 2639 s
    PASS  mutants      2 of 2 items passed, 4521 s
    PASS  drc          3 of 3 items passed, 5548 s
    PASS  exceptions   3 of 3 items passed, 7382 s
    PASS  clocks       16 of 16 items passed, 7383 s
    PASS  constrained  19 of 19 items passed, 7383 s
    PASS  sdc          21 of 21 items passed, 7387 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rfu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Hand-off
--------

In a fresh clone of 52dcb28, with r18's build::

    make handoff BUILD=<r18 build> HANDOFF_RUN_rfu_slice=r18s HANDOFF_COMMIT_rfu_slice=a7859fe \
        HANDOFF_RUN_rfu_top=r18t HANDOFF_COMMIT_rfu_top=a7859fe
    make check-handoff BUILD=<r18 build>

Both passed. Each level's folder holds the GDS, database, netlists, SPEF,
LEF, Liberty at three corners and the SDC of both modes, with the manifest.

CI
--

``.ci/run`` in a fresh clone of a11c1a7 ended ``28 passed, 1 failed`` in
1,892 s: the router's own final report of the top read ``rsp0_ready`` at
-2.9 ps of setup, where sign-off reads +11.6 ps on the same layout. The final
timing is now judged from a session at each corner with the SDC after the
parasitics (``make corners``, commit 906df07), and ``.ci/run`` in a fresh
clone of 8725458 ended ``29 passed, 0 failed`` in 2,359 s.
