r28: synchronizer flops off the chains, scan_en timed in shift
================================================================

Cause
-----

The scan swap kept a flop plain when its instance name matched one of the
patterns ``*reset_sync* *u_sync* *_sync.*``. The four crossing FIFOs pass
their Gray pointers through ``rfu_sync`` instances named
``u_read_to_write`` and ``u_write_to_read``, which match none of them, so
the top's 52 pointer synchronizer flops (3 + 3 + 4 + 3 bits, two stages,
both directions) became SDFH cells with SE on ``scan_en`` and were stitched
into chains 48 to 53. The slice's synchronizers are its three reset
synchronizers, whose flops have asynchronous clears and were never swapped.

Sign-off's func mode held ``scan_en`` at 0 and its shift mode held it at 1,
both by case analysis, so no path from ``scan_en`` was timed at sign-off at
either level. Only the flow's layout mode left it free, for hold repair.

Fix
---

* The flow lists every ``rfu_sync`` and ``rfu_reset_sync`` instance from the
  RTL elaborated with its hierarchy kept (``scripts/sync_instances.py``,
  ``build/<level>/synth/synchronizers.txt``: 20 instances at the top, 3 in the
  slice), and the swap keeps the flops of those instances plain. It fails if a
  listed instance owns no cell of the netlist (1fa1494).
* ``make check-floorplan`` fails where a synchronizer flop is a scan flop or
  on a chain. ``make checks`` now runs it.
* Shift leaves ``scan_en`` free with its input delay: 280 ps outside, 0 ps
  hold, against the mean arrival of each clock at the top, and the slice's
  port budget (406 ps, 10 ps) in the slice. The top's layout mode gives it
  against ``clk_fabric`` as well, so that the fabric domain's SE pins get
  hold repair.
* ``make report-scan-enable`` times ``scan_en`` into every SE pin and
  clock-gate test enable at each corner alone, and fails where a pin is not
  reached or a slack is negative (9e0ca35).

The new rule, run on the top placed by the flow of 695115c (``make place
LEVEL=rfu_top FLOW_THREADS=4`` in a worktree of that commit), fails on
exactly these flops and on nothing else::

   FAIL: synchronizer flops are plain and on no chain (52 not, e.g.
   ['u_done_fifo.u_read_to_write.q[0]$_DFF_P_', 'u_done_fifo.u_read_to_write.q[1]$_DFF_P_',
   'u_done_fifo.u_read_to_write.q[2]$_DFF_P_'])
   check_floorplan: rfu_top FAIL (1 failed)

On r28b's layouts it passes at both levels.

First start (r28a)
------------------

``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record`` in a fresh clone
of 1fa1494 stopped in the top's layout. The fast-corner hold round
(``5_3_hold``) found hold at +7.6 ps on eight chain hops, under its 8 ps
margin, added 11 hold buffers, rerouted 48 nets and ended at +7.49 ps, and
the stage's own check failed it::

   eco: fast hold slack 7.486206, was 7.6; see reports/5_3_hold_changes.txt

The new cells moved routes beside other hops just under the margin. Such a
round is now dropped and its stage passes its input on (42b812a). In r28b
the round is dropped in the same way, so the top's layout goes to the final
stage from ``5_2_setup`` with +7.6 ps of hold at the flow's fast corner.

Clean run (r28b)
----------------

``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record`` in a fresh clone
of 9e0ca35 beside the locked limits, with ``build/`` a link to an empty
folder under ``/var/cache``.

The slice's netlist and its final DEF are equal byte for byte to those that
the flow of 695115c builds, so the slice's layout did not change. The top's
scan swap now keeps 60 flops of its 20 synchronizers (8 before) and swaps
16,837 (16,889 before).

Slice (r28s): ``signoff run signoff/rfu_slice.toml -j 6 --record``:
**SIGNOFF PASS**, 28 passed with lock; frozen, antenna, rebuilt, levels,
faults and record not applicable. Its figures equal r26s's, but for the
endpoints that shift now times (65,203 against 52,552: the 12,651 test-enable
pins) and one exception fewer (6 against 7)::

   figures: bench_beat_rate_pct=100 bench_hit_latency_cycles=7 synth_cells=47369
     die_area_um2=21366 core_area_um2=20739 cell_area_um2=9460.9 wire_length_um=5.0612e+05
     power_mw=125.91 period_ns=0.625 setup_slack_ns=0.012752 hold_slack_ns=0.008048
     timed_endpoints=65203 exceptions=6 excepted_endpoints=36 max_delays_ns=0.625
   SIGNOFF PASS rfu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top (r28t, first layout): ``signoff run signoff/rfu_top.toml -j 6 --record``:
**SIGNOFF FAIL**, 27 passed with lock and levels; failed: sdc, goals. The
clocks check passed (16 of 16, the port registers' clock spread included)::

   FAIL  sdc          20 of 21 items passed, 7429 s
           fail input_delay/shift: scan_en: [0, 0.28] ns against the mean clock arrival at SS
           (min at most 0, max at least 2)
   FAIL  goals        10 of 11 items passed, 0 s
           fail setup_slack_ns: 0.002183 (at least 0.005)
   figures: bench_beat_rate_pct=100 bench_hit_latency_cycles=7 synth_cells=39304
     cell_area_um2=10743 power_mw=604.24 period_ns=0.625 setup_slack_ns=0.002183
     hold_slack_ns=0.006703 timed_endpoints=96418 exceptions=17 excepted_endpoints=37640
   SIGNOFF FAIL rfu_top (not signed off): 27 passed; failed: sdc, goals

``make signoff`` stopped there after 10,195 s, so its own checks did not run
in r28b. Both failures have a cause of their own:

* The sign-off's limits want every input of the shift mode driven within a
  fifth of the shift period. ``scan_en`` now has 2,000 ps there against both
  clocks, which also covers its functional 280 ps (62db624).
* The worst setup path runs from slice 3's ``rsp_tag[4]`` through a chain of
  BUFx2 cells on long wires (slews up to 79 ps) into pipe 3's result-port
  register. The flow's final report read the top at +7.5 ps, sign-off at
  +2.2 ps. The router's extraction takes resistance from the extraction
  rules, which give the vias none, while sign-off's extraction gives the cut
  layers the platform's values (17.2 ohm on V1 to V3). Setting those values
  in the database before the flow's extraction (62db624) changed no slack in
  the ECO rounds to the last digit (5_2_eco +5.849731, 5_2_setup +7.782348
  ps), so it was taken out again, and the top's ECO rounds now repair setup
  to 14 ps instead of 8 (1c48077).

The shift audit of sign-off's timing check took about two hours at SS (the
func audit 96 minutes): with ``scan_en`` free, every port bit of the top now
reaches flops in shift as well.

Top again (r28u)
----------------

In r28b's clone, after pulling 1c48077: ``make layouts`` (the slice's stages
ran again and gave the same DEF, GDS, database, netlist and parasitics byte
for byte; the top from its ECO rounds on), then sign-off of the top alone.

The top's ECO rounds: 5_2_eco ended at setup +10.6 ps (slow) and hold +7.4
ps (fast), 5_2_setup at +14.0 and +7.6 ps, and the fast-corner hold round
(kept this time) at hold +7.7 ps. The final report reads setup +13.5 ps and
hold +7.7 ps. ``signoff run signoff/rfu_top.toml --only slack -j 6`` (its
own folder, 251 s) read setup +11.2 ps and hold +6.7 ps.

``signoff run signoff/rfu_top.toml -j 6 --record``: **SIGNOFF PASS**, 29
passed with lock and levels; frozen, antenna, rebuilt, faults and record
not applicable (7,596 s)::

   PASS  sdc          21 of 21 items passed, 7584 s
   PASS  clocks       16 of 16 items passed, 7579 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: bench_beat_rate_pct=100 bench_hit_latency_cycles=7 synth_cells=39304
     cell_area_um2=10743 power_mw=604.24 period_ns=0.625 setup_slack_ns=0.011152
     hold_slack_ns=0.00665 timed_endpoints=96418 exceptions=17 excepted_endpoints=37640
   SIGNOFF PASS rfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r28u
     - Goal of 1.3
     - r26b-t
   * - setup, hold (ns)
     - +0.0112, +0.0067
     - at least +0.005, +0.003
     - +0.0076, +0.0037
   * - ``power_mw`` (with the slices)
     - 604.24
     - at most 686.0
     - 604.71
   * - ``cell_area_um2``
     - 10,743
     - at most 11,695
     - 11,130
   * - ``synth_cells``
     - 39,304
     - at most 42,000
     - 39,304
   * - drop, port clock spread (func, SS, ``clk_core``)
     - 1.66%, 14.8 ps
     - at most 2.0%, 31.25 ps
     - 1.67%, 30.8 ps

Placed cells 67,061 (hold buffers 10,467 by ``make cell-kinds``), SLVT
14.8%, lines 99.7%, branches 99.5%, mutants 29 of 30 and 19 of 20
(survivors 21 and 91, as before). The figures of both levels are in
``runs/signoff.csv``. The port clock spread is the clocks check's
``port_skew/func/SS/clk_core`` item (14.8 ps); an earlier edit of this table
gave 20.9 ps, which is the shift mode's spread at FF, bound at 500 ps.

scan_en
-------

``make report-scan-enable`` on r28u's layouts (each corner alone, the
constraints read after the parasitics; the top with 2,000 ps outside the
pin)::

   rfu_slice slow   setup     7798.1 ps   12651 of  12651 test-enable pins timed
   rfu_slice slow   hold        97.3 ps   12651 of  12651 test-enable pins timed
   rfu_slice fast   setup     8493.4 ps   12651 of  12651 test-enable pins timed
   rfu_slice fast   hold        53.6 ps   12651 of  12651 test-enable pins timed
   rfu_top   slow   setup     6022.8 ps   16966 of  16966 test-enable pins timed
   rfu_top   slow   hold        45.7 ps   16966 of  16966 test-enable pins timed
   rfu_top   fast   setup     6881.6 ps   16966 of  16966 test-enable pins timed
   rfu_top   fast   hold        16.3 ps   16966 of  16966 test-enable pins timed

On r28b's top, with 280 ps outside the pin, the top read setup +7,737.7 ps
(slow) and hold +16.8 ps (fast). The worst hold at the top is a request-port
register's SE pin (``g_pipe[1].u_req_port.u_reg.g_main_gated.main_data_n[542]``).
In func, where ``scan_en`` is held, both levels fail with every pin untimed,
as they must.

Scan chains
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains (``scan_chains.txt``)
     - Flow of 695115c
     - r28b
   * - 0 to 47 (slices)
     - 1,045
     - 1,045
   * - 48 to 52 (top, ``clk_core``)
     - 2,911 or 2,912
     - 2,906 or 2,907
   * - 53 (top, ``clk_fabric``)
     - 2,331
     - 2,305
   * - Synchronizer flops on chains
     - 52
     - 0

The bank map and the slice pin order, regenerated from r28b's layouts, are
unchanged; the table of the top's cells that face the slice's pins changed
with the top's new placement.

Not run or not checked
----------------------

* ``--release`` on either level with the current configuration.
* The top's layout of r28u is from r28b's clone after a pull and ``make
  layouts``, not from a second fresh clone.
* The flow's extraction still gives the vias no resistance; the top's
  setup margin carries the difference, which was measured on one path.
