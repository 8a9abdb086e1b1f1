r25: release 1.3's layouts at 625 ps
====================================

Release 1.3 closes both levels at 625 ps with the RTL of release 1.2. These
are the layout trials between r24 (1.2's layouts timed at 625 ps) and the
layouts that commit 5657612 builds, in the order they ran. Each trial built
the level from synthesis with ``make final LEVEL=<level>`` in a build folder
of its own (four or eight threads; the kept layouts with ``FLOW_THREADS=8``,
as ``make signoff`` builds them), and was judged at global route and by
``signoff run --only slack,electrical``.

Slice
-----

1. Synthesis to LVT, layout repair to LVT. At global route the slice missed
   by 15.3 ps on ``clk_core`` paths (result register, coalescer beats) and by
   120.6 ps on ``rst_core_n``, with 11 to 19 edges one track over. The reset
   miss was the constraint's: the slice referred ``rst_core_n`` to its mean
   register arrival, so its own tree of about 250 ps stood inside a 300 ps
   bound. The pin is now referred to the ideal edge with the top's 300 ps
   outside, as the top refers its own reset pin, and the bound is the cycle.
2. With an SLVT round after each LVT repair, global route met setup (+2.3 ps)
   but left 35 edges over. Routed in detail anyway, it left 379 router
   violations, 322 of them in one 10 um square beside the result register at
   the east pins. The cause was the repair's rebuilding of logic at the
   tree's stage: 10,016 complex gates (``remap``) where 1.2's slice had none,
   packed round the result register's selects.
3. With rebuilding off (``SETUP_REPAIR_REBUILDS = 0``) global route met setup
   (+6.7 ps) with 20 edges one track over the adjusted capacity, each with
   free tracks (GRT-9010), and the detailed router cleared them with 0
   violations in 25 s. The slice's gate on overflow is now 25 edges.
4. Sign-off read hold +1.9 ps on the write data into a data macro where the
   flow's final report read +5.5 ps. The routed slice now keeps 10 ps of
   hold: sign-off read +12.8/+8.0 ps.

A slice with an SLVT clock tree (``CTS_BUF_LIST`` of SLVT buffers, the tree
stage only) had 225.8 to 239.3 ps of insertion, skew 13.5 ps and a largest
slew of 39.3 ps, against 252.8 to 271.9 ps, 19.1 ps and 40.2 ps for the LVT
tree. The 30 ps less insertion is worth about 3 ps of derate on a port path,
and the slice met its goals with the LVT tree, so the tree stays on LVT
buffers. The top's tree was not tried on SLVT.

Top
---

The top was built first against 1.2's slice views, then against 1.3's.

1. With rebuilding off as in the slice, global route read -214.8 ps, against
   -61.9 ps with it on. The top keeps its rebuilds.
2. Against 1.3's slice, the first top met setup in the flow (+5.6 ps after
   the ECO), but sign-off read -5.6 ps on 497 endpoints, nearly all request
   inputs into the request ports' skid and main registers. Their paths held
   an RVT input delay cell (119 ps at SS, 40 ps at FF) and up to two RVT hold
   cells, placed by the stages that read the constraints before the
   parasitics. In sign-off's own fast session the same path had 35 ps of
   hold in hand. 8,830 of the top's 14,047 hold cells ended on the request
   ports.
3. The request ports' two clock gates in each pipe were moved, after the tree,
   to the first net that arrives 90 ps earlier. The gates clock 7,368 of the
   top's 14,580 flops, so the mean arrival that the port budgets refer to
   moved with them: the final report read -33.4 ps on ``rsp3_ready`` into its
   port register, and the request ports still took 8,221 hold cells.
4. A second ECO round at the slow corner alone, with the constraints read
   after its parasitics, took out hold cells that the fast corner needs
   (slow hold 19.4 ps to 0.9 ps) and stopped on the flow's own guard.
5. The gates moved by 50 ps with that round: -31.0 ps on ``rsp0_ready``, and
   11,576 hold cells on the request ports. The trial at the clock was
   dropped and its script was not kept.
6. The second round with both corners and the constraints read after the
   parasitics took the request inputs from -8.8 ps to -3.9 ps; its own
   repair was taken back where it cost hold.
7. Hold padded with LVT delay cells (``HOLD_DELAY_CELLS`` and
   ``INPUT_DELAY_CELL`` of LVT): the final report read +8.1/+4.2 ps, and
   sign-off +8.7/+1.2 ps, the hold miss on scan hops between gated branches
   of the result ports and the L2, which the flow read 3 ps higher.
8. The top keeps 8 ps of hold in its ECO: sign-off read +7.6/+3.7 ps. This is
   the kept top.
