r12s and r13t: whole sign-off runs
==================================

r12s: ``signoff run signoff/rfu_slice.toml -j 4 --record`` on the slice built
at commit c89e86e, whose layout equals that of r09. r13t: ``signoff run
signoff/rfu_top.toml -j 4 --record`` on the top built at commit e2f256f (grid
of b2caf6f), with the slice's views and report from r12s.

Slice, r12s
-----------

SIGNOFF PASS, 28 checks passed. The figures equal r09's (setup +7.3 ps, hold
+5.0 ps, drop 0.47%, 123.9 mW). With the new bench checks one mutant
survived, 107 (the reset synchronizer's first stage stuck at 1), which
releases the slice one edge early inside the time that the interface
specification allows.

Top, r13t
---------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 732 s
   PASS  slack        39 of 39 items passed, 899 s
   FAIL  ir           0 of 2 items passed, 2377 s
           fail drop/VDD: 2.4563 % (at most 2.25), 17.2 mV at u_slice2 (93.96, 376.197)
           fail drop/VSS: 2.7416 % (at most 2.25), 19.2 mV at u_slice0 (93.96, 75.573)
   PASS  mutants      2 of 2 items passed, 7238 s
   PASS  sdc          21 of 21 items passed, 7648 s
   PASS  drc          3 of 3 items passed, 8455 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL rfu_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=49781 power_mw=594.26 period_ns=0.6896 setup_slack_ns=0.002434 hold_slack_ns=0.002585 timed_endpoints=79472 exceptions=18 excepted_endpoints=3700

Every check but the drop passed, among them the timing audit (sdc,
exceptions, clocks, constrained), which had not finished in r08t. It traces
the top's 4,800 port bits one at a time before and after the exceptions, and
took about two hours here (patience = 10). The structure and crossing lists,
the port buffers and the levels, which failed in r08t, passed. Mutants top
21 and 94 survived; doc/verification.rst gives why no port shows them.

The drop row had been added to signoff/pending while the run was under way,
after it had read the list, so the verdict is FAIL rather than OPEN. The
cause of the drop and the change that answers it are in r11 and r14.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08t
     - r13t
   * - Setup slack, worst corner (ps)
     - met
     - +2.4
   * - Hold slack, worst corner (ps)
     - met
     - +2.6
   * - Static drop, VDD and VSS
     - 18.8%, 16.7%
     - 2.46%, 2.74%
   * - Power, workload at TT (mW)
     - -
     - 594.3
   * - Checks failed
     - 7 and 4 errors
     - 1 (ir)
