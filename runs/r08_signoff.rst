r08 and r09: whole sign-off runs
================================

r08s: ``signoff run signoff/rfu_slice.toml -j 6`` on the slice built at commit
01d9947. r08t: ``signoff run signoff/rfu_top.toml -j 6`` on the top built at
the same commit, with the slice's views from r08s's layout. r09:
``signoff run signoff/rfu_slice.toml -j 4 --record`` on the slice built at
commit 7cba323.

Slice, r08s
-----------

26 checks passed. Three failed:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 1 pins over; worst hold13881/Y 0.4569 ns (at most 0.32)
   FAIL  ir          drop/VDD: 1.3773 % (at most 0.75), 9.64 mV at clkbuf_memory_11 (126.792, 136.89)
   ERROR record      runs/signoff.csv has no row for rfu_slice

The slew came from a hold delay cell that hold repair added after the last
limit repair; the flow now repairs limits after every hold repair and has an
ECO stage on the routed database (cbbdf30). The drop came from rails that
dead-ended up to 4.8 um from a via at the row ends beside the macros, where
the memories' clock buffers sit, and from one M5 strap feeding each
feedback macro; every row end now has an M5 pair and the macros a grid of
their own (b57bd9f).

Slice, r09
----------

.. code-block:: text

   # signoff run signoff/rfu_slice.toml -j 4 --record, on the build of commit 7cba323 (key lines)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  grid         7 of 7 items passed, 31 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  crossings    3 of 3 items passed, 96 s
   PASS  lvs          7 of 7 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 371 s
   PASS  routing      6 of 6 items passed, 645 s
   PASS  parasitics   3 of 3 items passed, 717 s
   PASS  electrical   13 of 13 items passed, 717 s
   PASS  slack        39 of 39 items passed, 718 s
   PASS  corners      11 of 11 items passed, 718 s
   PASS  macros       15 of 15 items passed, 928 s
   PASS  rtl          6 of 6 items passed, 1103 s
   PASS  power        3 of 3 items passed, 1170 s
   PASS  coverage     3 of 3 items passed, 1239 s
   PASS  bench        13 of 13 items passed, 1300 s
   PASS  ir           2 of 2 items passed, 1429 s
           note: static, with ideal supplies: VDD over its 26 pin shapes on M6; VSS over its 26 pin shapes on M6
   PASS  exceptions   3 of 3 items passed, 1964 s
   PASS  clocks       10 of 10 items passed, 1964 s
   PASS  constrained  19 of 19 items passed, 1964 s
   PASS  sdc          20 of 20 items passed, 1968 s
   PASS  gatesim      20 of 20 items passed, 2013 s
   PASS  drc          3 of 3 items passed, 2063 s
   PASS  mutants      2 of 2 items passed, 2199 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rfu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_beat_rate_pct=100 bench_hit_latency_cycles=7 synth_cells=53123 die_area_um2=21366 core_area_um2=20739 cell_area_um2=9928.8 wire_length_um=5.0491e+05 power_mw=123.94 period_ns=0.6896 setup_slack_ns=0.007312 hold_slack_ns=0.005003 timed_endpoints=52362 exceptions=7 excepted_endpoints=36 max_delays_ns=0.6896

.. list-table::
   :header-rows: 1

   * - Figure
     - r08s
     - r09
   * - Setup slack, worst corner (ps)
     - 14.2
     - 7.3
   * - Hold slack, worst corner (ps)
     - 4.2
     - 5.0
   * - Static drop, worst rail
     - 1.38%
     - 0.47%
   * - Slew violations
     - 1
     - 0
   * - Power, workload at TT (mW)
     - 124.5
     - 123.9

Top, r08t
---------

Slack, routing, DRC, LVS, gatesim, equivalence, coverage, mutants and the
bench passed (20 checks). The timing audit session of func/SS, which serves
the sdc, exceptions, clocks and constrained checks, had not finished after 60
minutes at patience 3, so those four ended as errors; the cause was not
found in this session. ``levels`` failed because the slice's report then said
FAIL, and ``record`` because the top has no row yet. Four checks failed on
the design:

.. code-block:: text

   FAIL  structure   39 constant outputs not listed (axi_arburst[0], axi_arcache[0], ...);
                     2 unread inputs not listed: axi_rlast, axi_rresp[0]
   FAIL  crossings   48 crossings with no entry: scan_in[47] (asynchronous) to u_slice3.scan_in[11]
   FAIL  electrical  port_buffers: 2 ports meet logic with no buffer: rsp2_ready, rsp3_ready
   FAIL  ir          drop/VDD: 18.753 % (at most 2.25), 131 mV at u_slice2 (93.96, 376.197)
                     drop/VSS: 16.736 % (at most 2.25), 117 mV at u_slice0 (93.96, 75.573)

The fixed AXI fields and the unused response bits are now listed with their
reasons, and the scan inputs in functional mode have a static crossing entry.
Setup repair after the clock tree had removed two port buffers and put logic
on the ports; port nets are now do-not-touch, and the ECO and final stages
check every port (4de255c). Sign-off takes each slice's current in at the
centres of its M6 pins, 3 to 8 um of narrow M6 from the nearest M7 strap, and
the M8/M9 mesh at 21.6 um fed at single points carried up to 38 mA a segment.
The grid now puts an M7 pair on each slice's centre line and runs M8 and M9
at 5.4 um (1211964). A static model of that grid, which reads the old grid 16%
below sign-off, predicts about 5.4% with single-point feeds and 2.5 to 2.9%
with every strap under a 20 um pad fed. Neither has had a sign-off run, so
the top's drop is open.
