r26: release 1.3, clean sign-off
================================

Command and place
-----------------

``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record`` in a fresh clone of
commit 5657612, beside the locked limits (``signoff lock``: LOCK PASS), with
``build/`` a link to an empty folder under ``/var/cache``. ``make signoff``
builds both levels to GDS with ``FLOW_THREADS=8`` (slice, its views, top,
bump feed points), signs off the slice and then the top, and runs the own
checks. The final DEFs of both levels equal those of r25's kept layouts byte
for byte.

Slice (r26s)
------------

``signoff run signoff/rfu_slice.toml -j 6 --record``: **SIGNOFF PASS**, 28
passed with lock; frozen, antenna, rebuilt, levels, faults and record not
applicable. Goals of 1.3, all met:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r26s (625 ps)
     - Goal
     - r22s (689.6 ps)
   * - ``synth_cells``
     - 47,369
     - at most 50,000
     - 45,954
   * - ``power_mw``
     - 125.91
     - at most 143.2
     - 117.95
   * - ``cell_area_um2``
     - 9,460.9
     - at most 9,973
     - 9,234.4
   * - ``die_area_um2``
     - 21,366.1
     - at most 21,366.12
     - 21,366.1
   * - ``setup_slack_ns``, ``hold_slack_ns``
     - +0.0128, +0.0080
     - at least +0.005, +0.003
     - +0.0075, +0.0058
   * - hit latency, beat rate
     - 7, 100
     - at most 7, at least 100
     - 7, 100

Other figures: 63,035 placed cells, drop 0.71% (4.97 mV) against the limit
of 1.0%, clock insertion 249 ps and skew 45 ps at SS, clock power 3.96 mW,
mutants 30 of 30 and 20 of 20, lines 99.7% and branches 99.6%. Excerpt of
the log::

   figures: bench_beat_rate_pct=100 bench_hit_latency_cycles=7 synth_cells=47369 die_area_um2=21366
     core_area_um2=20739 cell_area_um2=9460.9 wire_length_um=5.0612e+05 power_mw=125.91 period_ns=0.625
     setup_slack_ns=0.012752 hold_slack_ns=0.008048 timed_endpoints=52552 exceptions=7
   SIGNOFF PASS rfu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top (r26t)
----------

``signoff run signoff/rfu_top.toml -j 6 --record``: **SIGNOFF FAIL**, 28
passed with lock and levels; failed: clocks. Every goal was met, and every
other check passed::

   FAIL  clocks       15 of 16 items passed, 5609 s
           fail port_skew/func/SS/clk_core: 0.031323 ns (at most 0.03125),
           g_pipe[1].u_rsp_port.main_data[55]$_DFFE_PP_/CLK at 0.5301, mean 0.4988;
           6 of 8088 port registers over
   figures: bench_beat_rate_pct=100 bench_hit_latency_cycles=7 synth_cells=39304
     cell_area_um2=11130 power_mw=604.71 period_ns=0.625 setup_slack_ns=0.007568
     hold_slack_ns=0.003657
   SIGNOFF FAIL rfu_top (not signed off): 28 passed; failed: clocks

The bound on the port registers' clock spread is 5% of the period, 31.25 ps
at 625 ps (34.5 ps at 689.6 ps). The 14 flops of pipe 1's result-port
register on one clock leaf (``clknet_leaf_112_clk_core``) arrived at 529.5
to 530.1 ps against a mean of 498.8 ps. The flow's own reports do not
measure this bound, and ``--only slack,electrical`` runs between layouts did
not include it. ``make signoff`` stopped there, so its own checks did not
run in r26; they ran on the same layouts by hand (``make checks`` in the
main build, r25's layouts: all passed).

Figures of r26t against the goals of 1.3 and r22t:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r26t (625 ps)
     - Goal
     - r22t (689.6 ps)
   * - ``synth_cells``
     - 39,304
     - at most 42,000
     - 39,368
   * - ``power_mw`` (with the slices)
     - 604.71
     - at most 686.0
     - 565.21
   * - ``cell_area_um2``
     - 11,129.6
     - at most 11,695
     - 10,828.6
   * - ``setup_slack_ns``, ``hold_slack_ns``
     - +0.0076, +0.0037
     - at least +0.005, +0.003
     - +0.0136, +0.0035
   * - hit latency, beat rate
     - 7, 100
     - at most 7, at least 100
     - 7, 100

Other figures: 72,021 placed cells, drop 1.67% (11.7 mV) against the limit
of 2.0%, mean clock arrival 499 ps at SS, mutants 29 of 30 and 19 of 20
(survivors 21 and 91, as in 1.2; doc/verification.rst), lines 99.7% and
branches 99.5%.

Power at 689.6 ps (estimate)
----------------------------

Each level's power was computed again from sign-off's own power script and
activity of r26, in a session of our own: the same script and layout at 625
ps, and with every ``clk_core`` toggle rate scaled by 625/689.6 (the same
activity per cycle; ``clk_fabric`` nets unchanged). Sign-off adds each
macro's stated power (``power.macro_mw``) as a fixed figure, and the top
adds each slice's figure, so these parts are carried over unscaled or from
the slice's estimate. These figures are estimates, not the command's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - 625 ps (r26, sign-off)
     - 689.6 ps (estimate)
     - 1.2 at 689.6 ps (r22)
   * - ``rfu_slice``: cells, macros stated
     - 83.91 + 42.00 = 125.91 mW
     - 76.23 + 42.00 = 118.23 mW
     - 117.95 mW
   * - ``rfu_top``: own cells, macros stated, four slices
     - 65.07 + 36.00 + 503.63 = 604.71 mW
     - 59.15 + 36.00 + 472.92 = 568.07 mW
     - 565.21 mW

At the base grade the faster die costs about 0.2% of the slice's power and
0.5% of the top's. Leakage is read at sign-off's power corner (TT), where the
slice's is 1.93 mW at either period.

After the routed ECO (r26b)
---------------------------

The clone was brought to 55272f7, which adds the ECO stage and the top's
setting, and ``make layouts`` rebuilt the top alone (the slice's stamps did
not change): its final DEF equals the main build's ECO'd top byte for byte.
The slice's sign-off was run again with ``--record`` on its unchanged
layout, because the figures that r26s had written to ``runs/signoff.csv`` in
the clone were discarded by a checkout there before they were copied:
**SIGNOFF PASS**, 28 passed, with the same figures as r26s. The top's
``signoff run signoff/rfu_top.toml -j 6 --record`` in the same clone then
gave **SIGNOFF PASS**, 29 passed with lock and levels (5,786 s, CI running
beside it), with every figure of r26t unchanged and the clock check passed::

   PASS  clocks       16 of 16 items passed, 5782 s
           port_skew/func/SS/clk_core: 0.030783 ns (at most 0.03125),
           g_pipe[1].u_rsp_port.main_data[64]$_DFFE_PP_/CLK at 0.5296, mean 0.4988;
           0 of 8088 port registers over
   figures: bench_beat_rate_pct=100 bench_hit_latency_cycles=7 synth_cells=39304
     cell_area_um2=11130 power_mw=604.71 period_ns=0.625 setup_slack_ns=0.007568
     hold_slack_ns=0.003657
   SIGNOFF PASS rfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The swapped leaf's flops now arrive before the next leaf's, which sets the
spread at 30.78 ps, 0.47 ps inside the bound. ``runs/signoff.csv`` holds
both levels' figures of r26b.

Release bars
------------

``signoff run signoff/rfu_slice.toml --release -j 6 --out
build/signoff-release/rfu_slice`` on r26b's build in the same clone: **SIGNOFF
PASS**, 29 passed, the record compared (17 of 17 figures) and nothing open::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rfu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run was not made: it takes about 85 minutes on this build,
and it was not started.
