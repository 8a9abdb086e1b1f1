Runs
====

Each row is one layout run that decided something. WNS and TNS are setup
slack at the slow corner (SS, 0.63 V, 100 C, 5% derate, 10% on the macros,
20.7 ps uncertainty) from the flow's own report of that stage; hold is the
worst hold slack at the fast corner once a clock tree exists, otherwise at the
slow corner with ideal clocks. Overflow counts global-route markers. Area is
the placed standard-cell area. A dash means that the stage did not produce the
figure. The records beside this file give causes and fixes.

Runs r01 to r06 were made on working trees between the named commits while
the RTL was changing, with the command given; the commit named is the one
that holds the RTL that the run measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Command
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - slice
     - before 01cb15c
     - ``make place``
     - placement
     - -260.6
     - -1,283,945
     - +18.6
     - -
     - -
     - 14,304
   * - r02
     - top (stand-in slice views)
     - before 01cb15c
     - ``make place LEVEL=rfu_top``
     - placement
     - -367.5
     - -92,036
     - +26.5
     - -
     - -
     - -
   * - r03
     - slice
     - 62f863d
     - ``make place``
     - placement
     - -83.2
     - -5,928
     - -
     - -
     - -
     - 14,360
   * - r04
     - slice
     - 63189a3
     - ``make place``
     - placement
     - -77.1
     - -1,448
     - -
     - -
     - -
     - 14,402
   * - r05
     - slice
     - f126142
     - ``make route``
     - global route
     - -72.1
     - -3,171
     - +10.1
     - 30
     - -
     - 14,923
   * - r06
     - top
     - f126142
     - ``make route LEVEL=rfu_top ABSTRACT_STAGE=4_cts``
     - global route
     - -5.2
     - -9.0
     - +6.9
     - 3
     - -
     - -
   * - r08s
     - slice
     - 01d9947
     - ``signoff run signoff/rfu_slice.toml``
     - sign-off
     - +14.2
     - 0
     - +4.2
     - -
     - 0
     - 10,000
   * - r08t
     - top
     - 01d9947
     - ``signoff run signoff/rfu_top.toml``
     - sign-off
     - met
     - 0
     - met
     - -
     - 0
     - -
   * - r09
     - slice
     - 7cba323
     - ``signoff run signoff/rfu_slice.toml --record``
     - sign-off, PASS
     - +7.3
     - 0
     - +5.0
     - -
     - 0
     - 9,929
   * - r10
     - top
     - 41b1db6 (constraints)
     - ``make final LEVEL=rfu_top`` in a fresh clone
     - final
     - +3.4
     - 0
     - +3.9
     - 1
     - 0
     - -
   * - r11a
     - top
     - layout of 33ccf25, feed points of 68bb310
     - ``signoff run signoff/rfu_top.toml --only ir``
     - drop: VDD 2.16%, VSS 2.95%
     - -
     - -
     - -
     - -
     - -
     - -
   * - r11b
     - top
     - b2caf6f
     - ``signoff run signoff/rfu_top.toml --only ir``
     - drop void: the slices were taken at 0 W
     - +6.3
     - 0
     - +3.1
     - 2
     - 0
     - -
   * - r12s
     - slice
     - c89e86e
     - ``signoff run signoff/rfu_slice.toml -j 4 --record``
     - sign-off, PASS
     - +7.3
     - 0
     - +5.0
     - -
     - 0
     - 9,929
   * - r13t
     - top
     - e2f256f
     - ``signoff run signoff/rfu_top.toml -j 4 --record``
     - sign-off, FAIL on drop only
     - +2.4
     - 0
     - +2.6
     - 2
     - 0
     - 10,807
   * - r15s
     - slice
     - 3a699ca
     - ``signoff run signoff/rfu_slice.toml -j 6 --record``
     - sign-off, PASS
     - +8.1
     - 0
     - +5.2
     - -
     - 0
     - 9,911
   * - r15t
     - top
     - 3a699ca
     - ``signoff run signoff/rfu_top.toml --only ir,grid,routing,lvs,levels,slack,electrical``
     - drop 1.60% VDD, 1.49% VSS; hold open
     - met
     - 0
     - -1.9
     - 2
     - 0
     - -
   * - r16t-slack
     - top
     - 63e401e
     - ``signoff run signoff/rfu_top.toml --only slack -j 6``
     - hold passed (+0.1 ps)
     - +14.3
     - 0
     - +0.1
     - -
     - -
     - -
   * - r16t
     - top
     - 63e401e (run at f8b755d)
     - ``signoff run signoff/rfu_top.toml -j 6 --record``
     - sign-off, PASS
     - +14.3
     - 0
     - +0.1
     - -
     - 0
     - 10,986
   * - r17a
     - top
     - 7cee414 with ``ECO_HOLD_MARGIN = 2``
     - ``signoff run signoff/rfu_top.toml --only slack -j 6``
     - hold passed (+0.8 ps)
     - +14.3
     - 0
     - +0.8
     - -
     - -
     - -
   * - r17b
     - top
     - 7cee414
     - ``signoff run signoff/rfu_top.toml --only slack -j 6``
     - hold passed (+3.3 ps)
     - +11.6
     - 0
     - +3.3
     - -
     - -
     - -
   * - r17e
     - top
     - 96b42ce
     - ``make equiv LEVEL=rfu_top`` on the layout of 63e401e
     - equivalence proved (17 s)
     - -
     - -
     - -
     - -
     - -
     - -
   * - r18s
     - slice
     - a7859fe (fresh clone)
     - ``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record``
     - sign-off, PASS
     - +8.1
     - 0
     - +5.2
     - -
     - 0
     - 9,911
   * - r18t
     - top
     - a7859fe (fresh clone)
     - ``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record``
     - sign-off, PASS
     - +11.6
     - 0
     - +3.3
     - -
     - 0
     - 11,028
   * - r18s-release
     - slice
     - a7859fe (fresh clone)
     - ``signoff run signoff/rfu_slice.toml --release -j 6``
     - release bars, PASS
     - +8.1
     - 0
     - +5.2
     - -
     - 0
     - 9,911
   * - r18t-release
     - top
     - a7859fe (fresh clone)
     - ``signoff run signoff/rfu_top.toml --release -j 6``
     - release bars, PASS
     - +11.6
     - 0
     - +3.3
     - -
     - 0
     - 11,028
   * - r19-eco
     - slice
     - f5bec35 (fresh clone)
     - ``make eco`` (part of ``make signoff``): ECO stage on 1.0's routed slice
     - ECO stage, routed
     - +6.0
     - -
     - +5.2
     - -
     - 0
     - 9,983
   * - r19s
     - slice
     - f5bec35 (fresh clone)
     - ``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record``
     - sign-off, PASS
     - +6.2
     - 0
     - +5.2
     - -
     - 0
     - 9,983
   * - r19t
     - top
     - f5bec35 (fresh clone)
     - ``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record``
     - sign-off, PASS
     - +11.6
     - 0
     - +3.3
     - -
     - 0
     - 11,028
   * - r19s-release
     - slice
     - 34868d0 (r19's clone)
     - ``signoff run signoff/rfu_slice_min_lod.toml --release -j 6``
     - release bars, PASS
     - +6.2
     - 0
     - +5.2
     - -
     - 0
     - 9,983
   * - r20t-release
     - top
     - e37a980 (a clone under /var/cache)
     - ``make eco FLOW_THREADS=8``; ``signoff run signoff/rfu_slice_min_lod.toml -j 6``; ``signoff run signoff/rfu_top_min_lod.toml --release -j 6``
     - release bars, PASS (6,886 s)
     - +11.6
     - 0
     - +3.3
     - -
     - 0
     - 11,028
   * - r22s
     - slice
     - 8d0c096 (fresh clone under /work)
     - ``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 28 passed with lock
     - +7.5
     - 0
     - +5.8
     - 1 (global route)
     - 0
     - 9,234
   * - r22t
     - top
     - 8d0c096 (fresh clone under /work)
     - ``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 29 passed with lock and levels
     - +13.6
     - 0
     - +3.5
     - 5 (global route)
     - 0
     - 10,829
   * - r23s-release
     - slice
     - 8d0c096 (r22's clone and build)
     - ``signoff run signoff/rfu_slice.toml --release -j 6 --out build/signoff-release/rfu_slice``
     - release bars, PASS (1,565 s)
     - +7.5
     - 0
     - +5.8
     - -
     - 0
     - 9,234
   * - r23t-release
     - top
     - 8d0c096 (r22's clone and build)
     - ``signoff run signoff/rfu_top.toml --release -j 6 --out build/signoff-release/rfu_top``
     - release bars, PASS (4,982 s)
     - +13.6
     - 0
     - +3.5
     - -
     - 0
     - 10,829
   * - r24
     - both, flat
     - 8d0c096's layouts, f6bfa98's constraints at 625 ps
     - project's timing sessions (runs/r24), ``make report-classes``
     - baseline at 625 ps
     - -48.4 (flat ports), -38.5 (flat registers)
     - -14,628 (registers)
     - +4.6
     - -
     - -
     - -
   * - r25s
     - slice
     - 5657612
     - ``make final LEVEL=rfu_slice FLOW_THREADS=8``
     - final
     - +13.0 (final report)
     - 0
     - +8.9
     - 20 (global route)
     - 0
     - 9,461
   * - r25t
     - top
     - 5657612
     - ``make final LEVEL=rfu_top FLOW_THREADS=8``
     - final
     - +8.3 (final report)
     - 0
     - +7.5
     - 2 (global route)
     - 0
     - 11,130
   * - r26s
     - slice
     - 5657612 (fresh clone)
     - ``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 28 passed with lock
     - +12.8
     - 0
     - +8.0
     - 20 (global route)
     - 0
     - 9,461
   * - r26t
     - top
     - 5657612 (fresh clone)
     - ``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record``
     - SIGNOFF FAIL, 28 passed; clocks failed (port clock spread 31.32 ps, at most 31.25)
     - +7.6
     - 0
     - +3.7
     - 2 (global route)
     - 0
     - 11,130
   * - ci-5657612
     - both
     - 5657612 (fresh clone, empty ``HOME``)
     - ``.ci/run``
     - 30 passed, 0 failed (2,227 s)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-2d725b6
     - both
     - 2d725b6 (fresh clone, empty ``HOME``)
     - ``.ci/run``
     - 30 passed, 0 failed (2,436 s)
     - -
     - -
     - -
     - -
     - -
     - -
   * - r26b-s
     - slice
     - 55272f7 (r26's clone, layout unchanged)
     - ``signoff run signoff/rfu_slice.toml -j 6 --record``
     - SIGNOFF PASS, 28 passed with lock
     - +12.8
     - 0
     - +8.0
     - -
     - 0
     - 9,461
   * - r26b-t
     - top
     - 55272f7 (r26's clone, top rebuilt with the ECO)
     - ``signoff run signoff/rfu_top.toml -j 6 --record``
     - SIGNOFF PASS, 29 passed with lock and levels
     - +7.6
     - 0
     - +3.7
     - 2 (global route)
     - 0
     - 11,130
   * - r27s-release
     - slice
     - 55272f7 (r26b's clone and build)
     - ``signoff run signoff/rfu_slice.toml --release -j 6 --out build/signoff-release/rfu_slice``
     - release bars, PASS (about 1,430 s)
     - +12.8
     - 0
     - +8.0
     - -
     - 0
     - 9,461
   * - r28a
     - top
     - 1fa1494 (fresh clone)
     - ``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record``
     - stopped in ``5_3_hold`` (hold +7.49 ps after the round, +7.6 before)
     - +7.8 (5_2_setup)
     - 0
     - +7.6
     - -
     - 0
     - -
   * - r28s
     - slice
     - 9e0ca35 (fresh clone)
     - ``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 28 passed with lock; layout equal to r26's
     - +12.8
     - 0
     - +8.0
     - -
     - 0
     - 9,461
   * - r28t
     - top
     - 9e0ca35 (fresh clone)
     - ``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record``
     - SIGNOFF FAIL, 27 passed; sdc (``scan_en`` in shift) and goals (setup +2.2 ps) failed
     - +2.2 (sign-off)
     - 0
     - +6.7
     - -
     - 0
     - 10,743
   * - r28u
     - top
     - 1c48077 (r28b's clone, ``make layouts``)
     - ``signoff run signoff/rfu_top.toml -j 6 --record``
     - SIGNOFF PASS, 29 passed with lock and levels (sign-off +11.2/+6.7 ps)
     - +13.5 (final report)
     - 0
     - +7.7
     - -
     - 0
     - 10,743
   * - ci-2304447
     - both
     - 2304447 (fresh clone, empty ``HOME``)
     - ``.ci/run``
     - 30 passed, 0 failed (2,717 s)
     - -
     - -
     - -
     - -
     - -
     - -
   * - r29s
     - slice
     - d35eae2 (fresh clone)
     - ``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 28 passed with lock; layout equal to r28's
     - +12.8
     - 0
     - +8.0
     - -
     - 0
     - 9,461
   * - r29t
     - top
     - d35eae2 (fresh clone)
     - ``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 29 passed with lock and levels; layout equal to r28u's
     - +11.2 (sign-off)
     - 0
     - +6.7
     - -
     - 0
     - 10,743
   * - r29c
     - both
     - d35eae2 (fresh clone)
     - ``make checks``, the end of r29's ``make signoff``
     - all own checks pass (flat timing of the top with four slices)
     - +13.0 (flat)
     - 0
     - +7.7
     - -
     - -
     - -
   * - r29s-release
     - slice
     - d35eae2 (r29's clone and build)
     - ``signoff run signoff/rfu_slice.toml --release -j 6 --out build/signoff-release/rfu_slice``
     - release bars, PASS, 29 passed (2,132 s)
     - +12.8
     - 0
     - +8.0
     - -
     - 0
     - 9,461
   * - r29t-release
     - top
     - cb29417 (new clone on r29's build; layouts r29's)
     - ``signoff run signoff/rfu_top.toml --release -j 6 --out build/signoff-release/rfu_top``
     - release bars, PASS, 30 passed (11,086 s)
     - +11.2
     - 0
     - +6.7
     - -
     - 0
     - 10,743
   * - ci-3cfffad
     - both
     - 3cfffad (fresh clone, empty ``HOME``)
     - ``.ci/run``
     - 30 passed, 0 failed (3,026 s)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-cb29417
     - both
     - cb29417 (fresh clone, empty ``HOME``)
     - ``.ci/run``
     - 30 passed, 0 failed (3,693 s)
     - -
     - -
     - -
     - -
     - -
     - -
