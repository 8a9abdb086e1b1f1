r20: release 1.1's top against the release bars
================================================

Release 1.1's slice passed ``signoff run --release`` on r19's build; its top
had not been run so. r20 rebuilt release 1.1 and ran the top's release bars.

Where and how
-------------

A clone of commit e37a980 (release 1.1's commit 29c5227 with the records of
its runs) under ``/var/cache``, with no ``../shared`` beside it, so the lock
check was not applicable there ("LOCK N/A: there is no ../shared, so nothing
was compared"); r19 ran it beside the locked limits and it passed. The
commands, one after another, with their times:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Command
     - Time
     - Result
   * - ``make eco FLOW_THREADS=8``
     - 1,317 s
     - exit 0; 1.0 rebuilt and matched against its checksums, the ECO
       applied. The final DEFs of both levels equal r19's byte for byte; the
       GDS files differ in bytes (not examined).
   * - ``signoff lock``
     - 0 s
     - LOCK N/A, as above
   * - ``signoff run signoff/rfu_slice_min_lod.toml -j 6``
     - 2,199 s
     - SIGNOFF PASS, 29 passed (not applicable: lock, antenna, rebuilt,
       levels, faults); setup +6.2 ps, hold +5.2 ps, 124.05 mW, as r19
   * - ``signoff run signoff/rfu_top_min_lod.toml --release -j 6``
     - 6,886 s
     - SIGNOFF PASS, 30 passed (not applicable: lock, antenna, rebuilt,
       faults); release bars applied

The top's release run gave setup +11.6 ps, hold +3.3 ps, 594.65 mW, drop
1.60%, 49,719 synthesized and 70,845 placed cells, hit latency 7, and
mutants 29 of 30 and 19 of 20 (4 more proved equivalent), as r19. Its timing
audit of the ports (``sdc``, ``constrained``, ``exceptions``, ``clocks``)
ended at 6,877 s and took most of the run; DRC ended at 5,271 s.

Excerpt of the top's run (``/var/cache/logs/r20-top-release.log``, not
committed)::

   PASS  drc          3 of 3 items passed, 5271 s
   PASS  clocks       16 of 16 items passed, 6873 s
   PASS  exceptions   3 of 3 items passed, 6874 s
   PASS  constrained  19 of 19 items passed, 6874 s
   PASS  sdc          21 of 21 items passed, 6877 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rfu_top_min_lod: 30 passed; not applicable: lock, antenna, rebuilt, faults

The disk of the machine filled for a few minutes while the top's run was in
its timing audit (another build ran out of space writing a database); the
run went on and passed, and no check of it reported an error.
