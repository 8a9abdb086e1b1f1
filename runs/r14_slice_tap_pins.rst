r14: slice supply pins at the top's taps
========================================

The drop analysis of the top draws a hardened block's current at the middle
of each of its supply pin shapes (r11). The slice's pins were its whole M6
straps, so each net's 177 mA entered the top on the slices' middle line, and
the top read 2.46% on VDD and 2.74% on VSS in r13t. The slice now draws its
M6 pins only where the top's M7 straps cross them: 13 pins of 1.2 um on each
of its 26 straps a net, every 10.8 um. The metal is unchanged; only the pin
shapes move. The analysis then spreads each slice's current over its 338
taps a net, as the M7 straps take it in the layout.

The change was tried in a fresh clone of e2f256f with the slice's pdn.tcl
changed as now committed, built with ``make final LEVEL=rfu_slice
FLOW_THREADS=4``, ``make abstract`` and ``make final LEVEL=rfu_top
FLOW_THREADS=4``. The slice's report came from another layout, so the top
was given the slice's power by ``macro_mw.rfu_slice = 123.94`` in that
clone's configuration only (without it the slices were taken at 0 W).

.. list-table::
   :header-rows: 1

   * - Check, command
     - Before (r12s, r13t)
     - With pins at the taps
   * - Slice drop, ``signoff run signoff/rfu_slice.toml --only ir,grid``
     - 0.47%
     - VDD 0.55%, VSS 0.66% (limit 0.75%)
   * - Top drop, ``signoff run signoff/rfu_top.toml --only ir``
     - VDD 2.46%, VSS 2.74%
     - VDD 1.60%, VSS 1.49% (limit 2.25%), both at the L2 tag macros
   * - Slice layout, ``--only lvs,routing,drc,placement,macros,grid,slack``
     - passed
     - passed (setup +8.1 ps, hold +5.2 ps)
   * - Top layout, ``--only grid,routing,lvs,placement,macros``
     - passed
     - passed

The slices' own worst point at the top fell from 17.2 mV to 2.4 mV on VDD.
The slice's own drop rises, since it is now fed at 338 small pins a net
rather than along whole straps, but stays inside its 0.75%. None of these is a
whole run. On the committed flow (commit 3a699ca) the slice's whole run r15s,
``signoff run signoff/rfu_slice.toml -j 6 --record``, gives SIGNOFF PASS with
28 checks passed, drop 0.55% on VDD and 0.66% on VSS, setup +8.1 ps and hold
+5.2 ps. On the top built from that commit, r15t (``signoff run signoff/rfu_top.toml
--only ir,grid,routing,lvs,levels,slack,electrical -j 6``) reads 1.60% on VDD
and 1.49% on VSS, both at the L2 tag macros, with grid, routing, LVS, levels
and electrical passed. Its hold at the fast corner misses by 1.9 ps on 8
request-port endpoints (req0_addr[412] to
g_pipe[0].u_req_port.skid_data[540]), where the flow's report read +3.9 ps;
the top's ECO keeps 2 ps of hold in hand, against 5 at the slice. The top has
not had a whole run on this flow.
