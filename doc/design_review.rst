Design review
=============

The plan was reviewed against the requirements before any design work began.
Concrete cases were worked through it, and each fault that a case could show
was recorded and the plan fixed (R1 to R12). A second reading of the plan
against the requirements gave the cases S1 to S4. Each row names the test or
run that covers it. Test names are the bench's runs (``+test=NAME``, see
:doc:`verification`), and runs are records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Lanes on map words 0 and 9 land in feedback bank 0, words 0 and 1. With
       one read port a bank takes one read-modify-write a cycle, so that beat
       needs two cycles and words 0, 9, 18 and 27 need four. No mapping of four
       L1 banks onto two one-read banks avoids this.
     - serious
     - Each L1 bank keeps its current field in an accumulator, so repeated
       lookups of one line cost no store access. Line changes go through an
       update queue per feedback bank. The feedback banks count in the
       full-rate rule, which the specification states exactly.
     - ``workload`` (beat rate 100 under the rule); ``feedback`` (0/9 and
       0/9/18/27 with feedback on and off, held to the predicted rate)
   * - R2
     - Slice 1's read of line X is outstanding in an L2 miss register when
       slice 0 invalidates. Slice 0 misses X again, joins that register and
       installs the old data under the new epoch.
     - serious
     - An invalidate marks every outstanding miss register stale. A stale
       register takes no new waiters, answers only its earlier waiters and is
       not written into the array.
     - Message model (``make model``); ``invalidate`` (slow fabric read that
       straddles an invalidate)
   * - R3
     - With the L2 valid bits in the tag macro, a lookup after reset reads an
       unknown valid bit, and invalidation needs 256 writes per bank while
       lookups can hit stale lines.
     - serious
     - L2 valid bits are 1,024 flops, cleared in one cycle. The spare tag bit
       holds parity.
     - Four-state run after reset (``make checks``);
       ``invalidate`` (invalidate under traffic)
   * - R4
     - After reset the feedback store and the tag macros hold arbitrary bits.
       The first fill of each line sends a write-back built from a random tag.
     - serious
     - After ``rst_core_n`` the slice writes 15 into every field (128 cycles)
       before ``req_ready`` rises. A reset discards unsent feedback.
     - ``reset_start`` (random start, every line touched, no write-back
       expected); four-state run
   * - R5
     - Words 0 and 1024 share bank 0 and index 0. With a whole-beat replay,
       each fill evicts the other word and the beat never completes.
     - serious
     - A done bit per lane. Only lanes not yet done are replayed, so the two
       words are served in turn.
     - ``conflicts`` (two words of one set, both cold and one warm)
   * - R6
     - ``rst_core_n`` alone clears the core-side write pointer of a crossing
       FIFO while the fabric-side read pointer keeps its value. The fabric side
       then pops entries that were never written.
     - serious
     - Each reset reaches both domains. Both pointers of every crossing FIFO
       are held cleared while either reset is asserted, each side waits for the
       other to leave reset, and the fabric's outstanding count is reset by
       ``rst_fabric_n`` only. Minimum reset lengths are given in cycles of both
       clocks.
     - ``reset_core``, ``reset_fabric``, ``reset_both`` (each at its minimum
       length, mid-traffic, from a random start, in each cycle of a crossing
       transfer, first access after release)
   * - R7
     - ``rst_core_n`` falls just before an edge while ``req0_ready`` is a
       registered 1. The sender hands over a beat at that edge while the port
       register resets.
     - serious
     - Every ready and valid output is gated by the reset synchronizer's
       output, which falls with the pin. AXI valids are low during a fabric
       reset.
     - Bench assertion that no hand-shake completes while the port's reset is
       asserted, with resets at random phases (all ``reset_*`` runs)
   * - R8
     - Every macro has its pins on one 42 um edge on M4. In a data, tag, data
       group abutted edge to edge, the tag's pins face a neighbour 0.2 um
       away.
     - serious
     - Every pin edge faces a channel of about 6 um, with R0 and MY only: low
       half (MY), channel, tag (R0) back to back with high half (MY), channel.
     - Floorplan check in CI (orientation, pin-edge channels); routed slice
       with no unreachable macro pin
   * - R9
     - At 3 to 4 W/mm2 in the slices, a 2% share for the top's mesh scales from
       the kit's one measured point to about 2.7 to 3.4%.
     - serious
     - The 3% limit is split as 0.75% in the slice and 2.25% at the top. Feed
       points sit on the straps under every bump, and M7 taps land on every M6
       strap of each slice.
     - Sign-off ``ir`` at both levels with the bump feed points
   * - R10
     - A 150 x 120 um slice with 4,871 um2 of macros and about 7,700 um2 of
       cells is at 70% by the sign-off definition, not 63%.
     - serious
     - Utilization is cells plus macros over the core, and the slice is sized
       from its synthesized area at 63%.
     - Floorplan check in CI on the placed slice
   * - R11
     - Stage s2 held leader election, per-bank lowest-lane select, grant fan-out
       and a 16-to-1 address select before the macro's setup: about 803 ps
       against 689 at the slow corner.
     - serious (estimate)
     - Bank grants are computed in s1 beside the compare. s2 holds only the
       address select and the wire, and leader election feeds no macro pin.
     - Placed timing at the slow corner within 5% of the period; path report
       in ``runs/``
   * - R12
     - The hit-latency figure counted hits queued behind conflicts and misses,
       and with the spare stage the idle-pipe hit took exactly 8 cycles.
     - minor
     - The figure counts hits entering an idle pipe with ``rsp_ready`` high,
       port hand-shake to port hand-shake. The spare stage is dropped, so the
       plan gives 7.
     - ``FIGURE hit_latency_cycles`` from ``workload``; goal of 8 or less
   * - S1
     - A line is evicted while its latest feedback is still in the bank's
       accumulator, the update queue or the read-modify-write pipeline. The
       eviction reads an all-15 field and sends nothing, and the late update
       later lands on the new line.
     - serious
     - An eviction or flush step goes through the same ordered update path as
       the updates. It merges the accumulator, the queued updates and the
       in-flight write of that field before it reads, then clears them all
       before the new tag can record feedback.
     - Merger model (``make model``); ``feedback`` (value only in the
       accumulator, queued, and in the pipeline)
   * - S2
     - A reset of one domain was used as asynchronous data in the other,
       running domain. Two flops that sample it can disagree, so a miss
       register is freed while its fill is dropped.
     - serious
     - A reset reaches the other domain through a full two-stage synchronizer,
       so assertion there is synchronous too. Crossing FIFO pointers are held
       until the other side has seen the reset, then cleared together.
     - ``reset_fabric`` (fabric reset while the core side takes a fill, in each
       cycle of the transfer)
   * - S3
     - After a core reset alone, an outstanding count cannot tell an old read
       response from a new one, since responses with different IDs may return
       in any order.
     - serious
     - After a core reset the fabric side issues nothing new until every
       transaction from before the reset has completed and been discarded.
     - Message model; ``reset_core`` with an out-of-order memory
   * - S4
     - Alternating beats of words {0, 9, 18, 27} and {32, 41, 50, 59} send four
       line changes a beat to one feedback bank. A four-entry queue overflows
       before the coalescer can stop.
     - serious
     - A beat is held at the bank stage until its updates fit, and the merger's
       ready counts every update already past the coalescer.
     - Merger model; ``feedback`` (the alternating stream)

The layouts were then read against sign-off and against the bench, and each
difference that held was treated as a fault of the plan or the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The top's request inputs missed hold at FF by 1.9 ps in sign-off
       while the flow read +3.9 ps. The SDC picks the register that the port
       budgets refer to when it is read, and the flow read it before the
       parasitics, so it picked by latencies without wires.
     - serious
     - A second ECO round at the top's fast corner alone reads the SDC after
       the extracted parasitics and repairs hold as sign-off reads it; the
       8 ps margin that stood in for the gap was removed.
     - ``runs/r17_port_hold_cause.rst`` (r17b: sign-off hold +3.3 ps); the
       clean run r18
   * - L2
     - The project's equivalence check of the routed top gave no answer: the
       synthesis stages name the hardened slice without defining it, so the
       check read none of them and lost the record of the 41 registers that
       synthesis removed as unread.
     - moderate
     - The stages get the reference's box declarations before the compare.
     - ``make equiv LEVEL=rfu_top`` (proves in 17 s on the layouts of
       63e401e); CI step ``equiv_rfu_top``
   * - L3
     - Flat timing judged register paths only: the port budgets referred to
       the mean over every register, the slices' included, and read -42.1 ps
       of setup and -3.5 ps of hold that sign-off does not see.
     - moderate
     - The flat run takes the port delays from a session of the top alone at
       the same corner, with the register that the top's sign-off picks, and
       judges port and register paths.
     - ``make check-flat-timing``; its bad inputs in ``make checks-selftest``
   * - L4
     - A slice whose reset synchronizer lost its first stage left reset one
       edge early and the bench passed (mutant 107), because the interface
       allowed a window of edges.
     - minor
     - The interface gives the exact edge for a release well clear of the
       clock, and the window that a real synchronizer adds; the bench holds
       the release to that edge.
     - Sign-off's mutant check (slice: 30 of 30 caught)
   * - L5
     - The top's unread inputs ``axi_rlast`` and ``axi_rresp[0]`` showed as
       unconstrained endpoints and were carried as an open item.
     - minor
     - The timing check takes the unread inputs from the design's own list
       (the structure allowance in ``signoff/rfu_top.toml``) and fails on any
       other unconstrained endpoint.
     - ``scripts/check_timing.py``; its bad input ``tests/cases/timing_unread``

Release 1.1, minimum LOD clamp
------------------------------

The change (``SET_MIN_LOD``, see :doc:`interface`) was reviewed before the ECO
on 1.0's routed slice was made, and concrete cases were worked through it (E1
to E5). A separate reading of the RTL patch and of the ECO flow against 1.0's
routed slice gave E6 to E9.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - 1.0's random traffic sends opcodes 5 to 15 with a random operand as
       no-ops, and the model ignores them. On 1.1's RTL an opcode 5 packet
       loads a non-zero ``min_lod`` 255 times in 256, and the unchanged model
       then mispredicts the next lane below it.
     - serious
     - The bench patch adds ``min_lod`` to the model (``L'`` in result and
       feedback, cleared by reset) and moves the no-op range to 6 to 15.
     - Every bench run on 1.1's RTL (``eco/min_lod/bench.patch``);
       ``min_lod``
   * - E2
     - A ``min_lod`` register joined to the nearest clock leaf can land behind
       the pass register's gate. Its enable (issue) is low while a
       configuration beat is in flight, so ``min_lod`` never loads, yet scan
       shift passes because ``scan_en`` opens the gate.
     - serious
     - ``min_lod`` is clocked from the ungated ``clk_core`` tree and written
       through a hold select like ``fb_base``. The ECO stage traces each new
       flop's clock to the ``clk_core`` port through buffers alone and stops
       otherwise.
     - The ECO stage's clock trace (``eco/clock_trace.txt``); ``min_lod``
   * - E3
     - s1 still loads behind an issued configuration beat, so with the clamp
       at s1, ``SET_MIN_LOD`` 0x28 issued at edge E and a lookup of ``L`` =
       0x13 loaded into s1 at E return 0x13 and mip 1, not 0x28 and mip 2.
       The clamp also turns ``FLUSH`` into opcode 8, a no-op.
     - serious
     - The clamp is applied at issue, into the s2 pass register. s0 and s1
       are not clamped.
     - ``min_lod`` (the opcode against the beats just before and after it,
       ``FLUSH`` and ``INVALIDATE`` after it)
   * - E4
     - The planned ECO stage had no timing repair. The new scan hop and the
       128-load ``min_lod`` net get no hold cell, while 1.0's slice meets hold
       at FF by only +5.2 ps (r18s) on just such a scan hop, and hold inside
       a slice reads a few picoseconds worse flat than alone.
     - serious
     - Setup and hold repair at both corners, with new cells only and 1.0's
       ECO hold margin (5 ps), before detailed routing, in rounds that are
       routed and extracted.
     - The ECO stage's change report (``reports/6_final_changes.txt``);
       sign-off of ``rfu_slice_min_lod`` and ``rfu_top_min_lod``; flat
       timing (``make eco-checks``)
   * - E5
     - The ECO changes the netlist, logic, clock_tree and base_layers kinds
       that sign-off holds frozen, and the placement check fails on every
       removed cone cell and filler. Nine new flops on one chain make it
       1,053 flops long against 1,044.
     - minor (blocks sign-off until fixed)
     - The slice keeps its ports, pins, pin order, outline and placement,
       with the 66 removed cone cells excepted with a reason (generated
       ``signoff/rfu_slice_min_lod.frozen.toml``). Fillers, which the stage
       takes out and lays again, are no change to sign-off. The new flops go
       one to a chain, and the chain list that the scan check reads is
       rewritten. Sign-off refuses a start equal to the final layout, so the
       top's check starts from 1.0's routed netlist, and ``make eco-top``
       compares the top's database with 1.0's byte for byte.
     - Sign-off frozen check; ``make eco-checks`` (scan shift through every
       chain)
   * - E6
     - Neither equivalence nor scan shift ran on the ECO build, and sign-off
       read 1.0's netlist and unpatched RTL, so the copied cone cells were
       never proven against the patched RTL. Equivalence holds
       ``scan_en`` at 0, so it cannot cover the nine new chain hops either.
     - serious
     - ``make eco-equiv`` proves the ECO'd slice equal to the patched RTL, in
       CI. ``make signoff`` runs ``make eco-checks`` on 1.1's layouts (scan
       shift through every chain, four-state reset run, flat timing). 1.1's
       sign-off configurations name the ECO's build and the patched sources.
     - CI step ``equiv_rfu_slice_min_lod``; ``make eco-checks``
   * - E7
     - Three copied buffers (3.3 fF) load the reset synchronizer's output,
       which drove one 1.17 fF buffer. On 1.0's layout at SS its worst slack
       falls from +75.5 ps to +39.9 ps with 4 fF of added load and to -8.3 ps
       with 12 fF, and the repair may not size the old cells.
     - minor
     - Every net of the released logic that a new cone reads gets a buffer
       beside its old driver for the new loads (``ECO_READ_BUFFER``), so no
       old register or gate drives them. This also took setup at SS on the
       pass register's LOD bits from -56 ps to a pass (runs/r19, trials 4
       and 5); in r19 the stage ends at +6.0 ps on a 1.0 path.
     - The ECO stage's change report; sign-off slack
   * - E8
     - Chains 3, 7 and 11 hold 1,045 flops and the other nine 1,044. Chosen
       by distance alone, new flops went onto chains 3 and 7 and skipped 1
       and 10, so the chains ended at 1,044 to 1,046.
     - minor
     - New flops are offered only the shortest chains, so the chains end
       within one flop of each other (here every chain at 1,045).
     - The chain list (``build/min_lod/rfu_slice/scan_chains.txt``);
       ``make eco-checks``
   * - E9
     - Placement first saw only a new flop's scan neighbours, so
       ``set_min_lod`` went to chain 9 at (125, 96) um, with its clock leaf
       at (76, 73) um. Old leaf nets then get long branches, which skew flops
       that the repair may not size, and the new scan hops get long.
     - minor
     - Each new flop is placed amid the old registers that it reads and
       feeds, and takes the clock leaf of the nearest old scan flop on the
       ungated tree. Its chain position is the nearest member of a chain of
       its own, and scan nets do not pull it.
     - The ECO stage's report (``eco/cones.txt``); fast-corner hold in
       sign-off

No fault was found in the RTL. These cases held in a simulation of the
patched slice: a lookup directly behind ``SET_MIN_LOD`` (one cycle of margin),
the examples of :doc:`interface`, beats of several passes, miss replay,
configuration beats, a core reset with the packet in flight, ``FLUSH`` and
``INVALIDATE`` after it, and the packet behind busy feedback. A lookup held by
the feedback path, the clocking of the new flops, the cells removed from and
kept in the old cones, and the names of the new cells were checked by reading
the code, the patched synthesis and the ECO's edits, and held as well.

Release 1.2, area and power recovery
------------------------------------

The respin's plan (register polarity, the request port's select, clock gates
on wide holding registers) was reviewed against the requirements, the plan
and release 1.1 before its RTL was written, by working cases through it (P1
to P4). A separate reading of the RTL changes gave the rows after them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Without the top's request register, the slice's input slots face the
       pin: a hit into an idle pipe takes 6 cycles and the bench fails each
       such beat ("took 6 cycles, the specification gives 7"). Dropping the
       one-edge ``slice_started`` delay with it raises ``reqK_ready`` at edge
       132 instead of 133.
     - serious
     - The request register and ``slice_started`` stay. The port's cost is
       cut in its select and its polarity instead.
     - Bench (hit latency exactly 7, first ready at edge 133); sign-off goal
       ``bench_hit_latency_cycles``
   * - P2
     - A credit scheme in place of the skid entry: beat A taken at edge 0, B
       at 1, A leaves the slice's slot at 2 and the credit flop is set, the
       top's ready flop rises at 3 and C is taken at 4, so two beats in four
       cycles (``beat_rate_pct`` 50). Full rate needs four slice entries,
       7,368 more flops in the unit to save 3,684 at the top, and the slice
       would outgrow its die area.
     - serious
     - The skid entry stays. The top's cell goal (42,000) is set from what
       the select and the polarity can give.
     - Bench (``beat_rate_pct`` 100); sign-off goal ``bench_beat_rate_pct``
   * - P3
     - The polarity trial named only the sign-off command's checks, but CI's
       equivalence checker also proves every netlist against the RTL, and a
       register that holds its complement is said to fail the equivalence checks unless the
       stored polarity is kept. The slice's goal rested on polarity alone.
     - serious
     - The trial on the request port runs synthesis, the equivalence
       checker, the sign-off command's ``equiv,rtl,gatesim`` and the
       scan-shift check; a
       complemented register is declared in the RTL (``_n``) where the tool's
       own choice is not taken. The slice's goal is 50,000, and clock gates
       carry most of it.
     - The polarity trial (doc/plan.rst, Release 1.2); CI's equivalence
       check of both levels
   * - P4
     - The top places each slice origin on its 2.16 um grid around a 10.8 um
       nominal channel, so a channel is 10.8 - r or 12.96 - r, with r the
       slice height modulo 2.16 um. A slice one row shorter (139.05 um, r =
       0.81) gives 12.15 um, over the 12 um limit, and the slice's supply
       tap pins sit at the top's strap positions less its x origin of 17.28
       um.
     - serious
     - The outline stays unless a whole number of 2.16 um steps is gained. At
       63% from 1.2's cell area the height stays at 137.16 um (the minimum
       height binds), so the slice keeps 1.1's outline, now set in its
       config.mk, and the x origin stays.
     - ``make check-floorplan`` (channels at most 12 um); sign-off goal
       ``die_area_um2``

A separate reading of the respin's RTL (``git diff 8ceec37 -- rtl/`` and the
top's changes up to 7fd66ba), with simulations in copies of three versions,
gave V1 and V2. No change alters what the top's ports show: the twelve bench
runs give logs equal to 8ceec37's in both simulators, END signatures, hit
latency 7 and beat rate 100 included.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - The request port's main register now loads the pins on every free
       cycle, and the slice's free input slot follows it. A sender that
       changes the payload while ``reqK_valid`` is low, which the interface
       allows, makes both toggle where 1.1 held them: in ``workload.1`` with
       the payload changed on each idle cycle, pipe 0's port register toggled
       3,318,679 bits against 395,478 with the payload held (8ceec37: 395,012
       either way). The sign-off power run's driver holds the payload, so the
       power goal cannot see it.
     - minor
     - No RTL fix: an exact enable would need the pin's valid. The plan
       states that the power figures assume a held idle payload. No power run
       with a changing idle payload was made.
     - A toggle probe beside the bench (not kept); doc/plan.rst, Request port
   * - V2
     - The slice's ``req_ready`` now drives the enable of the request
       register's clock gate at the top, clocked about 140 ps ahead of the
       register, where 1.1 took it into a hold select. The slice's SDC still
       leaves the top 448 ps on ``req_ready``, a register's budget, so only
       the top's own gating check covers the path.
     - minor
     - The SDC and the plan say that ``req_ready`` meets a gate; the path is
       timed at the top. On r22's layout the four gates' enables meet setup
       by +216.3 ps at SS and hold by +116.9 ps at FF (an OpenROAD session on
       the top's final netlist and SPEF with the func SDC, through
       ``report_checks -to`` each gate's enable pin).
     - The top's sign-off setup and ``make check-flat-timing``

These cases held. The request port, by reading and with a probe that kept
1.1's register beside the new one and compared them whenever ``main_valid``
was 1: no mismatch in 12 runs with a random idle payload and 12 with an
unknown one, over 695,233 cycles with the skid entry full, 17,519 beats
arriving on the cycle the register frees and 38 resets with the port busy.
Every gate's enable against 1.1's load term, by reading: exact for most, the
skid queue's per-bank gates narrower but open on every cycle on which 1.1
changed a value (a fill never meets a pop or an empty bank stage, checked by
the probe in every run), and three wider (the merger's ``acc_value`` reloads
its held value, the fabric's ``slot_addr`` loads only free slots, whose
address is never read, and the fabric's read payload opens while reads are
outstanding and is read only with ``r_valid``), with no harm seen by the
probe. Every gated register with a reset has the reset in its enable, every
gate takes ``scan_en`` as its test enable, every complemented register resets
to the complement and is read through one. ``flush_index`` was 0 at each of
217 FLUSH starts, and a slice bench that cut a FLUSH at index 100 with
``rst_core_n`` read it as 0 after the reset. Not checked in that reading:
netlists, timing, power, layouts and ``LANES`` other than 16.

Release 1.3, 1.6 GHz speed grade
--------------------------------

The speed grade's plan was reviewed against the requirements, the plan and
release 1.2 as released, by scaling release 1.2's recorded slacks to 625 ps
(each setup slack loses 62.65 ps with the port delays fixed in picoseconds).
No RTL was changed for 1.3, so no reading of RTL changes followed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The ``rst_core_n`` assertion bound moves to 625 ps at each level but
       keeps its split: the top's layout bounds the pin to the slices' pins
       at 340 ps and the slice takes 309 ps to its farthest synchronizer, so
       flat timing misses the cycle by 24 ps.
     - serious
     - Both parts are set again. The slice's SDC now refers the pin to the
       ideal clock edge with 300 ps outside, as the top does, instead of to
       its mean register arrival (which put its own tree of about 250 ps into
       the bound), and bounds the rest of the cycle to its synchronizers.
       The top's layout bounds the pin to the slices' pins at 300 ps.
     - ``make check-flat-timing`` (the pin to the slices' synchronizers at
       both corners); each level's sign-off
   * - G2
     - A 65/35 split leaves the slice 200 ps at its pins, and its
       ``rsp_ready`` path into the result register used about 213 ps.
     - serious
     - The split stays 406/219 ps, written in ``constraints/rfu_slice.sdc``
       and ``signoff/rfu_slice.toml``. With LVT and SLVT the slice's
       ``rsp_ready`` path meets by +15.3 ps and its request inputs by +14.7
       ps (the slice alone at SS, ``make report-classes`` on r25's
       layouts), and flat timing fails no endpoint at either corner in
       either mode, so neither side needed more (doc/plan.rst, Release
       1.3).
     - Slice sign-off setup; ``make check-flat-timing``
   * - G3
     - The read-cycle budget left out about 67 ps of capture setup and clock
       terms, and the known risks miss at 625 ps on 1.2's slacks: bank words
       to 16 lanes -53.2 ps, the feedback register-file read -48.7 ps, the
       tile compare -28.3 ps, the read cycle -11.1 ps, the read address -1.3
       ps.
     - serious
     - Closed without RTL changes: synthesis maps to LVT, the layout's repair
       takes SLVT only in a round after LVT sizing, and the slice's repair
       keeps the synthesized logic (its rebuilds packed the result register
       and did not route). Measured again in runs/known_risks.rst.
     - ``make reports`` (known risks); slice sign-off setup
   * - G4
     - The port paths leave out the clock terms: the 5% derates on a tree of
       about 570 ps with no common-path credit, and a delay cell of about
       100 ps at SS on each input for hold at FF with a 0 ps minimum input
       delay. The request inputs and ``rsp0_ready`` go to about -29 and -51
       ps.
     - serious
     - Partly fixed, at the data side. The request inputs' hold cells are
       LVT delay cells, whose delay grows less from FF to SS than the RVT
       ones (about 2.6 times for RVT), and the top repairs setup once more
       with its constraints read after the parasitics, as sign-off reads
       them. Two trials at the clock, which moved the request ports' gates
       to an earlier net of the tree, missed: the gates clock half of the
       top's registers, so the mean arrival that the port budgets refer to
       moved with them, and the result ports' inputs lost as much setup as
       the request ports gained hold (runs/r25).
     - The top's sign-off setup and hold; ``make check-flat-timing``
