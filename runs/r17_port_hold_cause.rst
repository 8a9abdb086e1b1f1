r17: the cause of the top's port hold gap, and the fast corner's own round
==========================================================================

Runs
----

Every run used the slice layout that r15s signed off (its DEF and views
were rebuilt and compared equal) and the top built in a scratch clone with
``make final LEVEL=rfu_top FLOW_THREADS=8``:

* r17-probe: one session of the router's timer on the top's ``5_3_hold``
  database at the fast corner alone, once with the SDC read before the SPEF
  and once after it, and ``report_checks -path_delay min``.
* r17a: the flow of commit 7cee414 with ``ECO_HOLD_MARGIN = 2``, then
  ``signoff run signoff/rfu_top.toml --only slack -j 6``.
* r17b: the same with ``ECO_HOLD_MARGIN = 4``, the setting of commit 7cee414,
  then the same sign-off command. Its layout is the one that the clean run
  r18 rebuilds.

Port figures by group come from ``make report-ports`` (commit 4d017ee), which
times the final layout at each corner alone with the SDC read after the SPEF.

Cause
-----

The SDC refers every port budget to the register nearest the mean clock
arrival (``at_mean_arrival``), and picks that register when it is read. The
flow read the SDC as each stage opened, before any parasitics, so the
register was picked by clock latencies without wires. Sign-off reads it
after its own extraction, one corner at a time. The probe on the same
database at the fast corner::

    SDC before SPEF: g_pipe[0].u_rsp_port.skid_data[162]/SI    5.11 (MET)
    SDC after SPEF:  g_pipe[0].u_req_port.skid_data[540]/D    -2.53 (VIOLATED)

The two readings differ by 7.6 ps, all of it on the request and result
inputs, whose paths are an input delay cell and a flop. The r16 record put the
gap down to the two corners loaded together. That was not the cause, because
the fast corner alone, read before the parasitics, gave the same 5.11 ps as
both corners (the first trial's ``5_3_hold`` had nothing to repair).

Fix
---

A second ECO round, ``5_3_hold``, loads the fast corner alone and reads the
SDC after the extracted parasitics, then repairs hold as sign-off reads it
(``FAST_HOLD_ROUND = 1`` in ``flow/rfu_top/config.mk``). The other stages keep
the early read. Moving the late read to every stage behind the tree was
tried. At the slow corner the router's timer then took the reference
register's early arrival (420.6 ps) for the result outputs' budget and read
``g_pipe[3].u_rsp_port.main_data[20]`` to ``rsp3_lod[4]`` at -28.5 ps, where
sign-off reads the same layout at +14.3 ps. The final report's check would
have failed a layout that sign-off passes.

The 8 ps ECO hold margin of r16 is no longer used. With 2 ps (r17a), the round
ended at +1.4 ps and sign-off read +0.8 ps on ``rsp0_ready`` into the result
port, 2.1 ps below the round's own +2.9 ps for that group. The top keeps 4 ps
(r17b).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r16t (63e401e, margin 8)
     - r17a (margin 2)
     - r17b (margin 4)
   * - Sign-off hold, FF (func and shift)
     - +0.1 ps (``req0_addr[517]``)
     - +0.8 ps (``rsp0_ready``)
     - +3.3 ps (``req0_addr[12]``)
   * - Sign-off setup, SS
     - +14.3 ps
     - +14.3 ps
     - +11.6 ps (``rsp0_ready`` into ``g_pipe[0].u_rsp_port``)
   * - Hold cells added by the ECO rounds
     - 112
     - 3 and 324
     - 1 and 818
   * - Hold buffers in the final layout
     - 3,723
     - not counted
     - 4,430

Hold at FF and setup at SS by port group come from ``make report-ports``,
which uses the router's timer. Sign-off's worst figures are in the table
above.

.. list-table::
   :header-rows: 1

   * - Group
     - Hold FF, r16t
     - Hold FF, r17b
     - Setup SS, r16t
     - Setup SS, r17b
   * - req0 to req3 inputs
     - -0.6 to +2.9 ps
     - +3.4 to +4.3 ps
     - +32.8 to +56.6 ps
     - +34.1 to +58.0 ps
   * - rsp0 to rsp3 inputs (ready)
     - +3.3 to +50.2 ps
     - +17.1 to +50.5 ps
     - +46.6 to +59.1 ps
     - +7.1 to +60.5 ps
   * - axi inputs
     - +11.3 ps
     - +11.3 ps
     - +197.5 ps
     - +197.5 ps
   * - scan inputs
     - +10.7 ps
     - +11.0 ps
     - -
     - -
   * - rsp0 to rsp3 outputs
     - +45.4 to +59.6 ps
     - +37.1 to +55.5 ps
     - -9.9 to +57.9 ps
     - -8.6 to +59.3 ps
   * - req and axi outputs
     - +38.3 ps and more
     - +38.3 ps and more
     - +25.8 ps and more
     - +26.6 ps and more

The router's timer reads the result outputs' setup at SS about 22 ps below
sign-off (``rsp3`` outputs -8.6 ps here, +13.8 ps in sign-off's r17b
report). That is the early-arrival reading described above,
and those figures are not judged. The ``rsp0_ready`` input lost 44 ps of
setup to the round's hold cells and keeps 7.1 ps here, +11.6 ps in
sign-off, the worst setup of the top in r17b.

Not done
--------

Which register each timer picks was not listed for every corner. The slice
keeps the early read in every stage. Its sign-off hold (+5.2 ps in r15s) did
not call for the round, and the round would change its signed-off layout.
