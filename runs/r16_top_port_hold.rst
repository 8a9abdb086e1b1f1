r16: hold at the top's request ports
====================================

Runs
----

* r15t: ``signoff run signoff/rfu_top.toml --only
  ir,grid,routing,lvs,levels,slack,electrical -j 6`` on the top built from
  commit 3a699ca (``make final LEVEL=rfu_top FLOW_THREADS=8``).
* r16t-slack: ``signoff run signoff/rfu_top.toml --only slack -j 6`` on the
  top built from commit 63e401e (``make final LEVEL=rfu_top
  FLOW_THREADS=8``), the slice's layout unchanged (the GDS that r15s signed
  off).
* r16t: ``signoff run signoff/rfu_top.toml -j 6 --record`` on the same
  build, commit f8b755d (the pending row removed). Its figures are in the
  table at the end.

Failing paths (r15t)
--------------------

Hold at FF, in func and shift alike, missed by 1.9 ps on 8 endpoints, all
request-port inputs into the request port's skid register::

    Startpoint: req0_addr[412] (input port clocked by clk_core)
    Endpoint: g_pipe[0].u_req_port.skid_data[540]$_DFF_P_
      0.2517   input external delay (reference: u_l2.fill_data[70]$_DFF_P_/CLK)
      0.2979   data arrival time (input buffer HB4xp67, 45.5 ps)
      0.2867   clock at the skid register (behind its clock gate)
      0.2998   data required time (8 ps uncertainty, 5.1 ps hold)
     -0.0019   slack (VIOLATED)

The flow's own report of the same layout (``reports/6_final.txt``) read
+3.9 ps of hold at the fast corner.

Diagnosis
---------

The input budgets count from a register chosen by ``at_mean_arrival``
(sign-off's ``sdc.tcl``, read): the register whose clock arrival lies
nearest the mean at every loaded corner. Sign-off loads one corner a run, so
at FF it refers the budgets to the register nearest the FF mean. The flow
loads the slow and fast corners together and refers them to one register
chosen for both. At FF the two references differ by some picoseconds, and
the short port paths, an input buffer and a flop, carry the whole difference.
Which register the flow chose was not looked up; the size of the gap was
measured on two layouts: 5.8 ps (r15t) and 6.7 ps (r16t-slack).

Fix
---

``ECO_HOLD_MARGIN = 8`` in ``flow/rfu_top/config.mk`` (it was the flow's
default of 2 ps; the slice keeps 5 ps for flat timing). The ECO added 112
cells and resized one; it reached +6.8 ps at the fast corner, short of its
8 ps, so some port endpoints still had less than the margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15t (3a699ca)
     - r16t-slack (63e401e)
   * - Flow, fast hold (``reports/6_final.txt``)
     - +3.9 ps
     - +6.8 ps
   * - Flow, slow setup
     - not kept
     - +2.7 ps
   * - Sign-off hold, FF (func and shift)
     - -1.9 ps
     - +0.1 ps (req0_addr[517] to g_pipe[0].u_req_port.skid_data[645])
   * - Sign-off hold, SS and TT
     - +14.7 ps and +5.4 ps
     - +15.8 ps and +4.2 ps
   * - Sign-off setup, SS
     - +15.4 ps
     - +14.3 ps

The fix passes by 0.1 ps, which is thin: a layout built with another thread
count may miss again. A fix of the cause, a flow that refers the fast
corner's budgets to the register that sign-off would choose, was not made.

Whole run r16t
--------------

``signoff run signoff/rfu_top.toml -j 6 --record`` on the same build took
about 2 h 20 min, most of it the timing audit (shift mode at SS alone about
two hours of one core). Its verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 27 s
    PASS  placement    4 of 4 items passed, 50 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 244 s
    PASS  grid         7 of 7 items passed, 305 s
    PASS  coverage     3 of 3 items passed, 399 s
    PASS  parasitics   3 of 3 items passed, 434 s
    PASS  electrical   13 of 13 items passed, 436 s
    PASS  slack        39 of 39 items passed, 440 s
    PASS  corners      11 of 11 items passed, 441 s
    PASS  crossings    9 of 9 items passed, 449 s
    PASS  rtl          6 of 6 items passed, 460 s
    PASS  bench        15 of 15 items passed, 504 s
    PASS  lvs          7 of 7 items passed, 579 s
    PASS  power        4 of 4 items passed, 744 s
    PASS  macros       15 of 15 items passed, 1204 s
    PASS  ir           2 of 2 items passed, 1287 s
    PASS  gatesim      22 of 22 items passed, 2376 s
    PASS  routing      6 of 6 items passed, 2702 s
    PASS  mutants      2 of 2 items passed, 4094 s
    PASS  drc          3 of 3 items passed, 5610 s
    PASS  exceptions   3 of 3 items passed, 7831 s
    PASS  constrained  19 of 19 items passed, 7831 s
    PASS  clocks       16 of 16 items passed, 7831 s
    PASS  sdc          21 of 21 items passed, 7837 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures from its report: setup +14.3 ps (SS), hold +0.1 ps (FF), static
drop 1.60% on VDD and 1.49% on VSS (11.2 mV; limit 2.25%), power 594.0 mW
with each slice at the 123.9 mW of r15s, 70,138 cells placed, 0 router
violations, 0 judged DRC violations, mutant survivors 21 and 94, lines 99.7%
and branches 99.5% covered.

``make checks`` on the layouts of r15s and r16t: SLVT 0% at both levels,
scan shift through 12 and 54 chains, the four-state reset runs on RTL and
netlists, and flat timing of register paths at both corners in both modes
passed (setup +7.1 ps slow, hold +5.3 ps fast). With port paths, not judged:
setup -42.1 ps slow, hold -3.5 ps fast. ``make equiv LEVEL=rfu_top`` gave no
answer (exit 2, budget used up at 533 s).
