Verification
============

The bench ``rfu_tb`` drives all four request pipes of ``rfu_top`` and an AXI
memory, and checks every result and every fabric transaction against the
reference model ``model/rfu_model.sv``. It was written from :doc:`interface`
alone. The slice is tested where it stands, inside the top. ``make sim`` runs
every run in both simulators (the four-state one and Verilator, which sign-off
uses) at two clock periods, 625 ps (release 1.3's grade) and 689.6 ps (the
1.45 GHz grade), and fails on any failure. Each run ends with ``BENCH PASS`` only when
every check passed.

Runs
----

Each run is selected by ``+test=NAME`` and takes a ``+seed``. All eleven take
about 30 s of CPU together in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it covers
   * - ``workload``
     - Warm-up and latency probes, then 3,000 beats a pipe that obey the
       full-rate rule with feedback on. Prints ``FIGURE beat_rate_pct`` (the
       lowest of the four pipes) and ``FIGURE hit_latency_cycles`` (the worst
       idle-pipe hit). Its activity is used for power.
   * - ``conflicts``
     - One L1 bank serving one to four words (rates 100, 50, 33 and 25%),
       words 0 and 4 with feedback, two words of one set cold and warm (R5),
       full-rate hits with results held back, beats a few cycles apart
       arriving while no result is taken, random conflicts.
   * - ``misses``
     - A slow fabric answering out of order, 25% failed exclusive writes, a
       second manager writing the feedback table, error responses, words
       spread over the whole map so that every address bit of every lane
       takes both values, and a memory without exclusive support.
   * - ``invalidate``
     - A slow read that straddles an ``INVALIDATE`` from another pipe (R2),
       map changes with ``INVALIDATE`` on every pipe under traffic (R3), every
       L2 line filled, changed in memory and looked up again after
       ``INVALIDATE``, and an ``INVALIDATE`` held behind results that are not
       taken while another pipe reads one line over and over. That line may
       be read at most twice.
   * - ``feedback``
     - Every stream of the rate table with feedback on and off, the
       alternating stream of S4, and an eviction whose request is only in the
       accumulator, queued or in the read-modify-write pipeline (S1), with
       exact memory checks.
   * - ``flush``
     - ``FLUSH`` during traffic, results held back for 600 cycles, and a
       feedback table moved with ``SET_FB_BASE``.
   * - ``reset_core``
     - ``rst_core_n`` alone in mid-traffic, and once at each of 64 cycle
       offsets across a fill and a write-back crossing; an old read held back
       while the memory answers a newer ID first (S3).
   * - ``reset_fabric``
     - ``rst_fabric_n`` alone while hits keep returning, and at each of 64
       fabric-cycle offsets, which include the core side taking a fill (S2).
   * - ``reset_both``
     - Both resets in random order, skew and phase, and the 64-offset sweep.
   * - ``reset_start``
     - A random start state, every L1 and L2 line filled before a reset and
       looked up again after it with the words changed in memory, and any
       write-back counted as an error (R4).
   * - ``share``
     - All four pipes missing into slow reads with twice the demand of the L2
       miss registers, then all four flushing equal numbers of entries into a
       slow fabric. Because the top serves the slices round robin, the first
       pipe to finish must take at least three quarters of the time of the
       last.

Every reset is held for the minimum length of :doc:`interface`, 8 cycles of
the slower clock, and placed at a random phase. A beat waits at every pipe
when a reset ends, so the first access comes at the first edge with
``reqK_ready`` high. That must be edge 133 after ``rst_core_n`` rises, or
edge 134 when the pin rose within a quarter period of an edge, which stands
for the synchronizer's window. At power-up the pin is released between a
third and two thirds of a period after an edge, so every run holds each pipe
to edge 133 at least once. In every run the bench checks that no hand-shake
completes on a port while its domain's reset pin is low (R7), that results
hold steady until taken, and that no control output is unknown.

Other checks
------------

* ``make model`` checks the two Murphi models of :doc:`models`, and
  ``make model-bad`` shows each of their broken variants failing. Neither runs
  in CI.
* ``make checks`` runs the project's own checks on the latest layout: the SLVT
  share of cells at each level, a scan shift through every chain at both
  levels, a four-state run from an unknown state in which no control output is
  unknown once reset has been applied, timing of the flat hierarchy at
  both corners in both modes, and the floorplan and scan targets. ``make
  checks-selftest`` shows each of the first four failing on its bad input in
  ``tests/cases``, and ``make check-floorplan`` runs its own bad cases.
* ``make check-floorplan`` also holds every flop of an ``rfu_sync`` or
  ``rfu_reset_sync`` instance to a plain cell on no chain, with the instances
  listed by module from the RTL. It fails on the bad case
  ``tests/cases/floorplan_bad/scan_sync.def``, and it failed on the top placed
  by the flow of 695115c, whose 52 pointer synchronizer flops of the crossing
  FIFOs were scan flops on chains 48 to 53 (runs/r28).
* ``make report-scan-enable`` times ``scan_en`` in shift at each corner alone
  into every SE pin and clock-gate test enable of each level, and fails where
  a pin is not reached or a slack is negative. It also runs each level in
  func, where ``scan_en`` is held, and fails unless both of those runs fail.
* Sign-off's own coverage and mutant checks run on this bench. A survivor is
  answered with a better test, never by a change of the design. Some
  mutants change nothing that :doc:`interface` fixes at the ports, and no
  test is written for them. The argument for each follows.

  * A valid flop that loses its reset is cleared by its own input within two
    edges, while the logic behind it is still in reset. For ``pass_valid``
    of the coalescer, the input needs ``s1_valid``, which the reset clears
    at the first edge, so ``pass_valid`` is 0 from the second edge. The
    skid queue behind it keeps its valid bits in reset for the whole pulse
    of at least 8 cycles, and the data it loads meanwhile is overwritten
    before any entry becomes valid again.
  * The gate on a slice's own ``req_ready`` is not seen at the top. The
    slice's ready register is cleared at the first edge after the pin
    falls, so without the gate ``req_ready`` stays high only until that
    edge. The top's own gate on ``reqK_ready`` closes with the pin. A beat
    that the port register hands to the slice at that edge is dropped by
    the slice, which is already in reset, and the port register is cleared
    at the next edge. After the release the ready register holds
    ``req_ready`` low until edge 132, long after the gate has opened.

Release 1.1
-----------

The bench of release 1.1 is 1.0's with a patch (``eco/min_lod/bench.patch``),
which ``make eco-sources`` applies to a copy. The reference model gains
``min_lod`` per pipe, cleared with the core reset, and records ``L'[7:4]``.
Random traffic sends ``SET_MIN_LOD`` too, and its no-op opcodes are 6 to 15,
since opcode 5 now acts (E1). The scoreboard keeps each pipe's minimum in
force when a beat is accepted. The patch also holds the ``misses`` run's
switch of the memory to plain writes until every pipe has flushed: a
write-back whose exclusive read came before the switch could otherwise
overwrite another manager's value. The new random stream met this at seed 23
on 1.0's RTL as well, so it was a fault of the bench.

A twelfth run, ``min_lod``, checks the clamp against fixed values from
:doc:`interface` as well as the model:

* ``SET_MIN_LOD`` 0x28 between lookups of 0x13 on ``m`` = 1 on every pipe,
  on cold and on warm words, with the feedback entries read back exactly
  (mip 1 before the packet, mip 2 after it, E3);
* configuration beats behind a minimum above their opcode (``FLUSH``,
  ``FB_ENABLE``, ``SET_FB_BASE``, ``INVALIDATE``), each shown to act;
* minimums of 0x00, 0xFF, 0x27 to 0x29, 0x01, 0x0F, 0x10, 0x7F, 0x80, 0xF0
  and 0xFE, with lanes just below, at and above them on ``m`` = 0, 14 and 15;
* a beat that misses in part with ``SET_MIN_LOD`` right behind it, replayed
  with its own minimum;
* feedback holds under a minimum, and the hit latency of 7 with the lanes
  of a bank scattered over all 16 positions;
* four pipes with four minimums at once (0x00, 0x37, 0x9C, 0xF8), rotated;
* ``rst_core_n`` in mid-traffic with high minimums, and a lookup as the
  first beat after the release, unclamped.

On 1.1's RTL the unpatched bench fails ``conflicts`` and ``reset_both`` in
Verilator (30 errors each, for example "got lod bc, expected 90"), which is
E1. With the patch all twelve runs pass in both simulators. Sign-off's
mutants on 1.1 catch 30 of 30 and 20 of 20 at the slice (r19s) and leave
the top's survivors 21 and 94, the same two as in 1.0 (``signoff run
signoff/rfu_top_min_lod.toml --only design,bench,coverage,mutants`` on the
bench patch of b03e7f7). A second draw of the slice
(``--seed 2``) left 13, the same gate on the slice's own ``req_ready``, which
the top does not show, and 100, a clock gate's enable stuck on, which costs
power alone. Loading ``min_lod`` one cycle later than the RTL does was tried
by hand and is not caught: no later beat is looked up until the packet's
result is ready, so nothing can see it.


Release 1.2
-----------

The bench and the reference model are release 1.1's (1.0's with the bench
patch of 1.1 applied) and are locked; release 1.2 changes neither. Each
level's design description lists all twelve runs, ``min_lod`` among them, and
``make sim`` runs the twelve in both simulators (12 passed in each at every
RTL commit of the respin). A separate reading of the RTL changes with
simulations gave review rows V1 and V2 (:doc:`design_review`), and every
bench run's log, END signatures included, equals 8ceec37's.

Mutants on release 1.2's RTL, from the sign-off command's draws:

* Slice, first draw (``signoff run signoff/rfu_slice.toml --only
  design,bench,coverage,mutants -j 3`` in a clone of 9916578): 30 of 30
  caught and 20 of 20 in control logic, with mutants 17 and 99 proved
  equivalent and 102 (the slice's ``req_ready`` stuck at 0) caught as a hung
  run.
* Slice, second draw (the same with ``--seed 2``): 28 of 30 and 20 of 20. The
  survivors are 13, ``u_west_reset_sync.rst_out_n`` stuck at 1, the gate on
  the slice's own ``req_ready`` in reset, which the top's port register hides
  (1.1's seed-2 draw left the same one), and 12, bit 12 of the constant
  ``16'hffff`` that the RMW stage gives a field it did not merge. The merger
  sends an evicted field only if its value is not ``FIELD_NONE``, so the
  mutant would send a field that the RMW did not merge; the bench's runs
  never evict such a field. Whether one can be evicted was not settled.

* Top (the clean run r22, ``signoff run signoff/rfu_top.toml -j 6
  --record``, whose draw takes mutants from the whole unit's RTL): 29 of 30
  and 19 of 20 in control logic, with 93, 95 and 96 proved equivalent and
  108 set aside by the command. The survivors are 21,
  ``u_slice0.u_west_reset_sync.rst_out_n`` stuck at 1, the same gate on a
  slice's own ``req_ready`` in reset that the top's port register hides, and
  91, which follows.

* Top survivor 91 is ``u_slice3.u_reset_sync.rst_out_n`` stuck at 1 in
  ``pass_valid <= 1'b0;`` (``rtl/rfu_coalescer.sv``, line 379), so slice 3's
  coalescer loads ``pass_valid`` from ``issue`` at every edge, in reset as
  well. It is equivalent, and no test can kill it. The slice's reset
  synchronizer asserts with ``rst_core_n`` and releases on the second edge
  after the pin rises, so every reset is seen by at least two edges. The
  first clears ``s1_valid``, which ``issue`` needs, so from the second edge
  on ``pass_valid`` is 0 in the mutant as in the design. Only a reset that
  falls while the coalescer issues leaves it at 1, for one cycle. Its one
  reader is ``in_valid`` of the skid queue, which is in reset at that second
  edge and clears its valid flag, count and pointers. The pass does load the
  bank stage and a skid entry, but these registers have no reset and are
  rewritten before they become valid again. A fill that could change an
  entry through ``same_line`` needs the miss queue's ``write_valid``, which
  is 0 for two cycles after the release. The mutant thus leaves the slice in
  a state that the design also reaches from power-up.

  The sign-off command's proof of it logged no result
  (``mutants/proofs/proof91.log`` is empty). To check the reasoning, we
  built the bench at f6bfa98, whose RTL is release 1.2's, as ``make
  sim-verilator`` builds it (the same file list and the flags of
  ``tools/sim.mk``, 2 threads), once unchanged and twice with the reset
  branch of ``pass_valid`` removed by hand, in slice 3 only and in all four
  slices. A monitor bound to each coalescer and skid queue reported the
  resets. All twelve runs of ``SIM_RUNS`` pass in every build with the same
  END signatures. Each coalescer sees 154 resets over the twelve runs, and
  at only two of the 616 was one issuing, both times in slice 0
  (``reset_core.7`` and ``reset_both.9``), so these runs never set the
  mutant off in slice 3. In the build with all four slices changed, those
  two resets leave ``pass_valid`` at 1 at the second edge, and the runs
  still match. A test that drops ``rst_core_n`` while slice 3 issues would
  set the mutant off but could not tell it from the design.

Mutants 95 and 96 hold a clock gate's enable term on (``rst |
fold_served[b]`` in the enable of the merger's ``acc_value``); the command
proved both equivalent, since the register then reloads the value that it
holds (doc/design_review.rst, the cases that held after V2). A mutant that held an enable on and
changed power alone would be listed here as a survivor that the bench
cannot see; none of these draws left one.

Release 1.3
-----------

Release 1.3 keeps 1.2's RTL, bench and model, so no mutant was drawn on new
RTL. ``make sim`` runs the twelve runs at 625 ps and at 689.6 ps in both
simulators: 48 passed, 0 failed, on c4e586c's RTL (which 5657612 keeps), in
a build folder of its own. The sign-off command's own mutant draws on the
unchanged RTL ran in the clean run r26 and in CI.
