r19: release 1.1, the minimum LOD clamp as a functional ECO
=============================================================

The change
----------

Release 1.1 adds ``SET_MIN_LOD`` (opcode 5) and clamps every lookup lane's LOD
to ``min_lod`` (doc/interface.rst, Minimum LOD). It was made on release 1.0's
routed slice, whose database the ECO stage refuses unless its checksum is
1.0's (``eco/min_lod/rfu_slice.sha256``), and the top's own database was not
changed. Synthesis of the patched RTL and ``scripts/eco_cones.py`` gave:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Next state
   * - ``u_config.min_lod[7:0]``, ``u_config.set_min_lod``
     - 9 new
     - the write of ``min_lod`` and its strobe
   * - ``u_coalescer.pass_lane_lod[*]``
     - 128 changed
     - ``max(s1_beat.lod, min_lod)`` in place of ``s1_beat.lod``

Their cones in the patched netlist hold 322 logic cells. 7,951 nets of the
patched netlist were matched to the released synthesis gate by gate, and the
cones stop at those that the layout still has, so the start logic of
``set_min_lod`` is copied (it matched nothing) but the ``s1_beat`` inverters
are reused. The 66 cells of the old cones (the inverters and hold buffers
that drove the pass register's LOD bits) fed nothing else and were removed.

Trials of the ECO stage
-----------------------

Each trial ran ``make eco-stage BUILD=build/min_lod LEVEL=rfu_slice`` on the
working tree on top of commit 2e0f638 (release 1.0's last), before the ECO's
first commit. Slack is the stage's own, at the slow corner for setup and the
fast one for hold. 1.0's database starts at +6.3 ps and +5.2 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup (ps)
     - Hold (ps)
     - Worst path
   * - 1
     - cone cells at the mean of their pins, new flops amid ``u_config``, repair with 1.0's ECO settings
     - -140.4
     - +5.1
     - ``min_lod[7]`` to ``pass_lane_lod[56]``: a 31-load buffer and a ripple comparator
   * - 2
     - every old cell locked through repair, new flops amid the registers that they read and feed, setup repair not cut to a few cells
     - -106.3
     - +4.2
     - ``min_lod`` to ``pass_lane_lod``
   * - 3
     - cones stop at nets that the released logic computes, each cone cell beside the registers that it feeds, three routed rounds of repair
     - -64.4
     - +5.1
     - ``s1_beat[43]`` to ``pass_lane_lod[45]``: the old flop drives the new loads with a 261 ps slew
   * - 4
     - a two-cycle exception from ``min_lod`` into the pass register, repair spending area at 30 times the default price
     - -56.4
     - +5.5
     - the same
   * - 5
     - a buffer beside each old driver for the new loads
     - +4.8
     - +5.5
     - a 1.0 path into ``u_result.out_q``
   * - 6
     - trial 5 without the exception
     - +4.8
     - +5.5
     - the same

Trial 4's exception came with an assertion in the coalescer that no pass
issues on the cycle after ``min_lod`` changes (``min_lod`` changes two edges
before the packet retires). It did not help, because the worst path started
at ``s1_beat``, which no exception can cover. Trial 6 met the period without
it, so neither the exception nor its assertion is in the committed patch.
Trials 5 and 6 ran on a netlist synthesized while the patch still held the
assertion. The committed patch synthesizes to a slightly different netlist,
on which the stage ends at +6.0 ps (below).

The cause of the misses was placement. In 1.0's layout the LOD bits of one
lane are split between the south and north edges of the slice (lane 5: bits
0, 2, 4, 6 and 7 near y = 5 um, bits 1, 3 and 5 near y = 135 um), so every
lane's comparator gathers its bits across the core and sends its select back.
The old flops could not be sized, and with the new loads on their outputs
they gave 200 ps of clock-to-output.

Clean run
---------

A fresh clone of commit f5bec35 under the project's folder, so that the
locked limits stand beside it, with ``build/`` a link to an empty folder, and
in it::

    make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record

This rebuilds release 1.0's slice and top from RTL to GDS at 8 threads,
checks both against 1.0's checksums (``build/rfu_slice/6_final.odb: OK`` and
the same for the DEF, the top's database, DEF and netlist), applies the ECO,
runs the sign-off command on ``rfu_slice_min_lod`` (r19s) and on
``rfu_top_min_lod`` (r19t), and then the project's own checks on 1.1's
layouts. It started at 07:02:44 and ended with exit 0 after 9,811 s
(2 h 44 min). The ECO'd slice's DEF equals the one of the
working build on which the trials above ended (``md5sum``).

An earlier start of the same command at a2c10c0 passed the slice and then
stopped the top's frozen check with ``error run: frozen.start is the final
layout itself``: the top's DEF is 1.0's, copied byte for byte. The top now
takes 1.0's routed netlist as the start for the kinds that a netlist shows,
and ``make eco-top`` checks the copied database, DEF and netlist against
1.0's checksums for the rest (f5bec35). That start was stopped and this run
began anew.

ECO stage
~~~~~~~~~

From ``build/min_lod/rfu_slice/reports/6_final_changes.txt``::

                          start     edited      final
    slow setup              6.3     -689.6        6.0
    slow hold              11.9       12.1       12.1
    fast setup            106.6       51.6      106.4
    fast hold               5.2        4.9        5.2
    slew pins                 0        465          0
    router                    0
    fillers out           45783
    cells added             606
    cells removed            66
    cells resized             0
    cells moved               0
    nets rerouted          1182

The edited column is before repair, with 465 slew violations on the new
nets. The first routed round of repair reached -54.9 ps, the second +6.0 ps.
The stage counts 1,182 nets rerouted, sign-off 1,310. The router left no
violation. The new flops' clocks trace to ``clk_core`` through buffers alone
(``eco/clock_trace.txt``), and every chain holds 1,045 flops.

Slice, r19s
~~~~~~~~~~~

::

    PASS  frozen       6 of 6 items passed
    PASS  mutants      2 of 2 items passed
            all 30 of 30 caught, control 20 of 20 caught
    PASS  goals        5 of 5 items passed
            cells_added 606 (at most 975), nets_rerouted 1310 (at most 1950),
            cells_moved 0 (at most 0)
    PASS  ir           drop/VDD 0.54986 %, drop/VSS 0.66014 % (at most 0.75)
    SIGNOFF PASS rfu_slice_min_lod: 29 passed; not applicable: antenna,
            rebuilt, levels, faults, record

.. list-table:: Slice before and after (sign-off figures)
   :header-rows: 1

   * - Figure
     - 1.0 (r18s)
     - 1.1 (r19s)
   * - Setup slack, worst corner and mode
     - +8.1 ps
     - +6.2 ps
   * - Hold slack
     - +5.2 ps
     - +5.2 ps
   * - Static drop, VDD and VSS
     - 0.55%, 0.66%
     - 0.55%, 0.66%
   * - Power, workload at TT
     - 123.9 mW
     - 124.1 mW
   * - Cell area
     - 9,911 um2
     - 9,983 um2
   * - Wire length
     - 504,096 um
     - 517,109 um
   * - Cells as placed
     - 63,290
     - 63,830

Top, r19t
~~~~~~~~~

::

    PASS  frozen       4 of 4 items passed
            ports, netlist, clock_tree, logic: 0 changes against 1.0's netlist
    PASS  levels       build/signoff/rfu_slice_min_lod/report.json says PASS
    PASS  mutants      29 of 30 and 19 of 20 caught, survivors 21 and 94 (1.0's)
    PASS  ir           drop/VDD 1.5991 %, drop/VSS 1.4854 % (at most 2.25)
    PASS  goals        7 of 7 items passed
            bench_hit_latency_cycles 7 (at most 7), cells_added 0,
            cells_removed 0, cells_resized 0
    SIGNOFF PASS rfu_top_min_lod: 30 passed; not applicable: antenna,
            rebuilt, faults, record

The top's sign-off run took 5,804 s to its last timing check. Its setup and
hold slacks (+11.6 ps, +3.3 ps) are r18t's to the tenth of a picosecond: the
slice's port timing in its new views moved by less. Power is 594.7 mW against
594.1 mW in 1.0, and the drop is the same.

Own checks
~~~~~~~~~~

``make eco-checks`` on r19's layouts, run in the clone while the top's
sign-off ran (``CHECKS_DIR=build/min_lod/checks-early``), and again as the
last step of ``make signoff``::

    PASS build/min_lod/rfu_slice/6_final.def: 63830 cells, SLVT 0 (0.0%)
    PASS build/min_lod/rfu_top/6_final.def: 70845 cells, SLVT 0 (0.0%)
    scan_shift: PASS, 12 chains, 1301 shifts, 256 bits checked at each scan_out
    scan_shift: PASS, 54 chains, 3168 shifts, 256 bits checked at each scan_out
    reset_x: PASS (RTL of 1.1 and the layout netlists)
    PASS slow rfu_top_func: registers setup WNS 7.3, hold WNS 19.1; ports setup WNS 6.9, hold WNS 26.1 (ps)
    PASS slow rfu_top_shift
    PASS fast rfu_top_func: registers setup WNS 209.5, hold WNS 4.1; ports setup WNS 159.5, hold WNS 3.4 (ps)
    PASS fast rfu_top_shift: registers hold WNS 5.5; ports hold WNS 7.4 (ps)

Hand-off
~~~~~~~~

``make handoff BUILD=build/min_lod HANDOFF_DIR=build/handoff-1.1
HANDOFF_RELEASE=1.1 HANDOFF_RUN=r19 HANDOFF_COMMIT=f5bec35`` in r19's clone,
then ``make check-handoff`` with the same build and folder: both levels passed
(11 files each). The slice's views were current and reused. Its LEF equals
1.0's, and the regenerated bank map and slice pin order equal 1.0's but for
their source line.

Release bars
~~~~~~~~~~~~

``signoff run signoff/rfu_slice_min_lod.toml --release -j 6 --out
build/signoff-release/rfu_slice_min_lod`` on r19's build, in its clone at
34868d0::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS rfu_slice_min_lod: 30 passed; not applicable: antenna,
            rebuilt, levels, faults

It took 1,755 s. The record check compares the run's figures with
``runs/signoff.csv`` as r19 wrote it.

Not done
~~~~~~~~

* ``signoff run --release`` was not run on the top of 1.1.
* 1.0's configurations were not signed off again; their databases rebuild
  byte for byte, so r18's verdicts stand for them.
* The size estimate in doc/plan.rst was written after the first trials of
  the ECO stage.
