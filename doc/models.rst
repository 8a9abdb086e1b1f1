Protocol models
===============

Two Murphi models check the parts of the unit whose correctness rests on
ordering rather than on datapath arithmetic. The message model follows line
requests, fills, invalidation and feedback write-backs between the slices' L1,
the top's L2 and memory over AXI, including each reset alone. The merger model
follows one slice's feedback merger edge by edge, with its accumulators, update
queue and read-modify-write pipeline. Both run under rumur (Debian package
``rumur``), whose generated C is compiled with ``-O2 -mcx16`` and run on four
threads. Payload fields that a state does not use are undefined, so that idle
registers do not multiply the state count, and reading one is an error.

``make model`` checks that rumur is present, generates, compiles and runs every
configuration below, and fails if any property fails. ``make model-bad`` runs
the broken variants, each of which must fail. Neither runs in CI. Logs and
counterexample traces go to ``build/model/``, with a one-line result per run
in ``build/model/summary.txt``.

Message model
-------------

``model/murphi/rfu_messages.m`` holds two slices, the top's L2 with its miss
registers and write-back slots, the crossing FIFOs, the fabric engine and an
AXI subordinate. Every message that arrives in a state that does not expect
it stops the run with an error.

.. list-table:: Message model contents
   :header-rows: 1
   :widths: 22 78

   * - Part
     - What it does
   * - Slice
     - Looks up map word X (hit, or a miss that waits for its fill), records
       feedback on hits, replaces X by another line (write-back if the field
       holds a request), runs ``INVALIDATE`` (valid flop cleared, epoch + 1,
       ``ctl_inv``, result after ``ctl_inv_ack``) and ``FLUSH`` (write-back,
       result when no write-back is open). One beat at a time, as the pipe's
       in-order results require.
   * - L2
     - One line with its valid flop, two miss registers with waiters (slice
       and epoch) and a stale bit, replacement of the line at any time.
   * - Write-back slots
     - Two slots. A new write-back merges into a waiting slot by nibble-wise
       minimum and is counted for its slice, or takes a free slot.
   * - Crossings
     - One place per miss register and per slot in each direction, so
       transfers may complete in any order between registers.
   * - Fabric engine
     - Fill read with ID ``{0, register}``. Write-back as exclusive read with
       ID ``{1, slot}``, nibble-wise minimum, exclusive write if anything fell,
       repeat from the read on ``OKAY``. Drains after ``rst_core_n``.
   * - AXI subordinate
     - A queue per ID: one ID answers in order, different IDs in any order.
       An exclusive monitor per write-back ID, cleared by any write to the
       feedback entry. Reads take their data when they are accepted.
   * - Environment
     - Software updates map word X in memory. Another master lowers the
       feedback entry by its own minimum at any time. ``rst_core_n`` alone
       and ``rst_fabric_n`` alone, up to two resets a run in any order.

Sizes. Two slices (a scalarset, so their symmetry is reduced), one L2 line
and one feedback entry, two miss registers, two write-back slots, one
write-back open per slice, two versions of the map word, and a feedback entry
of two regions, each holding either a request or 15. The epoch keeps its two
bits. Two slices, two registers and two slots is the smallest size at which a
stale register meets a new one, at which an old AXI ID differs from a new one,
and at which two write-backs meet on one address.

The model runs in three configurations, because all parts together at two
slices do not finish in five minutes: such a run had passed 100 million states
after 15 minutes without finishing.

.. list-table:: Message model configurations
   :header-rows: 1
   :widths: 20 50 30

   * - Run
     - Setting
     - Covers
   * - ``messages_lines``
     - two slices, no feedback (``FEEDBACK`` false)
     - fills, L2, stale registers, invalidation, drains and reissue of fills
   * - ``messages_feedback``
     - two slices, no misses or invalidations (``LINES`` false)
     - write-backs, merging, exclusive retry, flush, drains and reissue of
       write-backs
   * - ``messages_mixed``
     - one slice, everything
     - fills and write-backs sharing the fabric's outstanding count and its
       drain after a core reset

Properties.

.. list-table:: Message model properties
   :header-rows: 1
   :widths: 14 86

   * - Class
     - Check
   * - Data
     - A valid L1 line is never older than memory's map word at the slice's
       last ``INVALIDATE`` or reset (invariant). Memory's feedback entry is at
       or below the minimum of every acknowledged write-back and every other
       master's write (invariant), and each ``wb_ack`` asserts that memory
       already holds its value.
   * - Ownership
     - Errors on a fill for a free miss register, a fill to a slice with no
       miss, a fill with an old epoch, an AXI response with no transaction on
       its ID, a completion for a slot with nothing issued, an unexpected
       ``ctl_inv_ack`` or ``wb_ack``. Invariants: at most one miss register
       per line that is not stale, at most one transaction per AXI ID.
   * - Order
     - A ``FLUSH`` result only when every write-back of that slice is
       acknowledged, and acknowledgements only after memory holds the value
       (the ``wb_ack`` assertion above). Per-ID order on the bus.
   * - Deadlock
     - Liveness: from every state a state can be reached in which every
       request has completed and every queue is empty. It is judged once the
       run's resets are used up, because a reset would otherwise always reach
       such a state.

Merger model
------------

``model/murphi/rfu_merger.m`` advances one ``clk_core`` edge per rule. At
each edge the bank stage holds a beat, a fill that replaces a line, a flush or
nothing, and the model computes the edge in the order of the hardware:

.. list-table:: Merger pipeline, one update
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Action
   * - ``t``
     - The queue head starts: the feedback bank reads its word. The register
       file returns the word as it was before this edge, so a write at ``t``
       is not seen.
   * - ``t+1``
     - Merge: the read field is replaced by the value of the newest in-flight
       write of the same word and field (the write register, else the write
       made at ``t``), then the minimum with the update is taken.
   * - ``t+2``
     - Masked write of the field. An eviction writes 15 and sends its merged
       value as a write-back if it is not 15.

A beat at the bank stage folds each bank's lanes into that bank's
accumulator. A bank that moves to another line queues its old accumulator if it
holds a request. The beat is held when its updates for the feedback bank
exceed the free entries plus the one that the head frees at the same edge. A
fill that replaces line (bank ``b``, index ``i``) waits for one free entry,
queues an eviction entry that carries bank ``b``'s accumulator if it holds
index ``i``, clears the accumulator and then changes the tag. A flush steps
through the indexes, one eviction entry per bank per step, and ends when the
queue and the pipeline are empty.

Sizes. Two L1 banks, two L1 indexes that are both even (L1 indexes 0 and 2,
feedback bank 0, words 0 and 1), an update queue of two entries, and request
values of one level or 15. The queue depth is scaled with the number of
banks, so that one beat can fill it, as four banks can fill the design's
queue.

Properties. Each write-back must equal the minimum of every request recorded
for that line since its last write-back or flush, which catches both a lost
and a misattributed minimum. A flush must leave every accumulator and field at
15. Pushing into a full queue is an error. Liveness: the merger can always
drain to an empty bank stage, queue and pipeline.

Runtimes
--------

Each figure was produced by ``make model`` on the project machine with four
verifier threads, and the whole target took 5 min 51 s. Time includes the
liveness pass, which takes most of it in the larger runs. Every run stays
under five minutes.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 26 20 18 36

   * - Run
     - States
     - Seconds
     - Result
   * - ``messages_lines``
     - 100,770
     - 1.7
     - pass
   * - ``messages_feedback``
     - 2,432,820
     - 98.3
     - pass
   * - ``messages_mixed``
     - 2,171,936
     - 34.0
     - pass
   * - ``merger``
     - 2,549,961
     - 198.3
     - pass

``make model-bad`` took 3 min 1 s for all seventeen variants.

Broken variants
---------------

Every property was first seen to fail. The constant ``FAULT`` at the head of
each model selects a broken variant, and ``make model-bad`` runs each one with
the configuration that shows it.

.. list-table:: Broken variants and what caught them
   :header-rows: 1
   :widths: 30 12 58

   * - Variant
     - Run
     - Failure
   * - 1: a stale miss register takes new waiters (R2)
     - lines
     - invariant: line older than the last invalidate
   * - 2: a stale miss register writes the L2 array
     - lines
     - invariant: line older than the last invalidate
   * - 3: after ``rst_core_n`` the fabric counts responses off and starts new
       reads meanwhile (S3)
     - lines, feedback
     - error: AXI response with no transaction on its ID
   * - 4: write-back written without the exclusive monitor
     - feedback
     - invariant: memory lost an acknowledged minimum
   * - 5: no reissue after ``rst_fabric_n``
     - lines, feedback
     - liveness: a miss or write-back never completes
   * - 6: a write-back merges into a slot whose read has been issued
     - feedback
     - assertion: ``wb_ack`` before memory holds the minimum
   * - 7: ``INVALIDATE`` returns before ``ctl_inv_ack``
     - lines
     - invariant: line older than the last invalidate
   * - 8: ``wb_ack`` when the top takes the write-back
     - feedback
     - assertion: ``wb_ack`` before memory holds the minimum
   * - merger 1: eviction reads the store and ignores accumulator and queue
       (S1)
     - merger
     - write-back differs from the line's requests
   * - merger 2: no forwarding from the write made at the read's edge
     - merger
     - write-back differs from the line's requests
   * - merger 3: no forwarding from the write register
     - merger
     - write-back differs from the line's requests
   * - merger 4: forwarding takes the minimum instead of replacing
     - merger
     - write-back differs from the line's requests
   * - merger 5: forwarding compares the word but not the field
     - merger
     - write-back differs from the line's requests
   * - merger 6: the coalescer stops only when the queue is full, two edges
       late (S4)
     - merger
     - update queue overflow
   * - merger 7: eviction copies the accumulator but leaves it valid
     - merger
     - write-back differs from the line's requests

The design itself failed one check on its first run. After ``rst_fabric_n``
the core side puts every issued write-back slot back to waiting, so two slots
for one address can wait at once, and an invariant that allowed only one failed.
Nothing is lost by this, because both run an atomic minimum, so the invariant
was dropped and a new write-back may merge into either slot.

Findings and decisions
----------------------

These rules were needed for the models to pass, or chosen where the plan left a
choice, and they belong in :doc:`plan` and :doc:`interface`.

#. A stale miss register takes no waiters and never writes the array. A miss
   that finds only stale registers for its line allocates a free register or
   waits (variants 1 and 2).
#. An ``INVALIDATE`` result, and any miss behind it, waits for
   ``ctl_inv_ack``. Otherwise a miss can reach the top before the
   ``ctl_inv`` and hit the old L2 line under the new epoch (variant 7).
#. A fill response taken in the cycle of an invalidation counts as
   outstanding, so its register is marked stale. The model takes the two in
   one order, and the RTL must give the same.
#. Because beats are in order and a slice blocks on its own miss, a fill
   never returned to a waiting slice with an old epoch in any run. The epoch
   check stays as protection.
#. A replaced line's field is written back whenever it holds a request, valid
   flop or not, because ``INVALIDATE`` clears only the valid flops.
#. After ``rst_core_n`` the fabric side discards every response while any
   transaction from before the reset is outstanding, starts nothing new until
   then (variant 3), and abandons a write-back whose exclusive read was
   discarded, so no exclusive write follows it. That feedback is lost, as
   unsent feedback is lost at any core reset.
#. After ``rst_fabric_n`` the AXI subordinate is taken to drop every
   outstanding transaction, as AXI requires of a reset interface, while
   memory keeps its contents. The core side may still take responses that
   are already in the crossing until it sees the reset, and then reissues
   every busy miss register, stale ones included, and every issued write-back
   (variant 5).
#. A write-back merges only into a slot that has not started its exclusive
   read (variant 6). ``wb_ack`` goes to each merged write-back only after the
   exclusive write returns ``EXOKAY`` or the exclusive read shows that nothing
   would fall (variant 8).
#. The model lets two slots run atomic minima on one address at once, which
   the plan forbids. It passes, so the plan's rule serializes but is not
   needed for the minimum, and the retry between the unit's own slots is
   covered.
#. An eviction or flush step goes through the feedback bank's update queue
   as an entry that carries the line's accumulator, and the accumulator is
   cleared when the entry is queued. Queue order and forwarding then merge
   every earlier update of that field before the eviction reads it, with no
   search of the queue, and ``evict_ready`` needs only a free entry (S1,
   merger variants 1 and 7).
#. Forwarding is needed from two writes: the one in the write register and
   the one made at the read's own edge. The newer one wins (merger variants
   2 and 3).
#. Forwarding replaces the read field and does not take a minimum, because
   an eviction raises the field to 15 (merger variant 4). It compares word and
   field, because writes are masked to the field (merger variant 5).
#. A beat is held at the bank stage when its own updates for a feedback bank
   exceed that bank's free entries plus the entry that starts at the same
   edge (S4, merger variant 6). The registered ``look_ready`` of the plan must
   imply this condition. A rule that assumed four updates for every beat
   while any entry is queued would hold the beat after every line change and
   break the full-rate rule. Under the exact rule the alternating stream of
   {0, 9, 18, 27} and {32, 41, 50, 59} runs at one beat in four cycles with
   no update lost.

What the models leave out
-------------------------

Message model:

* One map line and one feedback entry. L2 set conflicts appear only as a
  replacement at any time, and the L2's two half lines are not told apart.
* Credits. Each slice has one miss and one write-back open at a time, where
  the design allows four of each.
* Fills and write-backs meet with one slice only (``messages_mixed``).
* Two map versions, two feedback regions with one request level, at most two
  resets a run.
* Circuit-level reset timing (S2, R6): each crossing transfer is taken whole
  or not at all, and the FIFOs are one place per register or slot. The reset
  hand-shake and its minimum length are left to simulation.
* AXI channel detail: one request and one response per transaction, no error
  responses, no burst fields.
* Other masters lower the feedback entry by a minimum. A driver that clears
  the entry is not modelled.

Merger model:

* Two L1 banks and a two-entry queue rather than four and the plan's eight,
  one feedback bank (the other is independent), two L1 indexes and one tag
  change per fill.
* One request level. A datapath that wrote the update instead of the minimum
  would not be caught here. The reference model and the testbench cover the
  arithmetic.
* The plan's packing of one beat's line changes to one feedback word into a
  single masked entry, and of a flush step into one entry for all fields. The
  model queues one entry per bank.
* The skid buffer and the registered ``look_ready`` lookahead. The model holds
  the beat on the exact condition, which the RTL's conservative version must
  imply.
* Write-back addresses, ``fb_base``, ``fb_enable``, write-back credits, the
  reset sweep, and waiting for ``wb_ack`` at a flush (the message model
  covers the last).

Tests from the counterexamples
------------------------------

Each counterexample is a directed test. The sequences use map word addresses
``W``: L1 bank ``W[1:0]``, index ``W[9:2]``, tag ``W[43:10]``, so words 0 and
1024 share bank 0 and index 0, and words 0, 8, 1 and 9 are bank 0 index 0,
bank 0 index 2, bank 1 index 0 and bank 1 index 2. "Hold" means that the
memory model delays that response until the step named.

#. Stale register (variant 1, R2). Pipe 1 looks up word X, cold. Hold the
   read of X's line. Write a new entry into X in memory, send ``INVALIDATE``
   on pipe 0 and wait for its result, then look up X on pipe 0. Expect a
   second read of X's line on the bus. Release the first read. Pipe 1 returns
   the old entry, pipe 0 the new one.
#. Stale fill into the L2 (variant 2). As test 1, but hold both reads and
   release the old one first. Then send ``INVALIDATE`` on pipe 2 and look up X
   there. Pipe 2 must return the new entry, and no pipe may return the old
   entry after its own ``INVALIDATE``.
#. Invalidate overtaken (variant 7). Pipe 1 looks up X until it hits in the
   L2. Write a new entry into X in memory, then send ``INVALIDATE`` on pipe 1
   and a lookup of X in the next beat. The lookup returns the new entry and a
   read of X's line appears on the bus after the ``INVALIDATE``.
#. Old response after a core reset (variant 3, S3). Pipe 0 looks up word X,
   cold, and its read is held. Pulse ``rst_core_n`` alone at its minimum
   length. After the sweep, look up word Y of another L2 line. The memory
   model answers Y's read before X's. Expect no address valid for Y until
   X's response has been taken, Y's lookup to return Y's entry, and no
   response to be lost. Repeat with an exclusive read of a write-back held
   instead of X's read: no exclusive write may follow it.
#. Reissue after a fabric reset (variant 5). Hold a fill read and the
   exclusive write of a write-back. Assert ``rst_fabric_n`` alone at its
   minimum length. Expect both to be issued again from their start (the
   write-back from its exclusive read), the lookup to return, and the
   ``FLUSH`` behind the write-back to complete.
#. Exclusive retry (variant 4). Memory's feedback entry is ``0xFFFF``. A pipe
   writes back a field with a request of mip 3 in region 1 (``0xFF3F``).
   After the exclusive read returns ``0xFFFF`` and before the exclusive write,
   another master writes ``0xFFF2`` to the same address. The exclusive write
   gets ``OKAY``, the read is repeated, and memory ends at ``0xFF32`` with one
   ``wb_ack``.
#. Merge after issue (variant 6). Pipes 0 and 1 both hold word W. Pipe 1
   replaces W with a request in region 1, and its exclusive read is held. Pipe
   0 then replaces W with a request in region 0. Expect memory to end at the
   minimum of both, and each pipe's ``wb_ack`` only after memory holds its own
   value.
#. Early acknowledgement (variant 8). A pipe records a request and sends
   ``FLUSH``. Hold the write response of the exclusive write. The ``FLUSH``
   result must not leave before the ``EXOKAY`` response.
#. Eviction with feedback in flight (merger variant 1, S1). Feedback enabled.
   Beat 1 looks up word 0 requesting mip 2 in region 0. Beat 2 looks up word
   1024, cold, with LOD ``0xF0`` (no request). Expect a write-back of
   ``0xFFF2`` to ``fb_base + 0``, and no write-back for word 1024 at a later
   ``FLUSH``.
#. Forwarding from the write register (merger variant 3). Beat 1 looks up
   word 8 with a request. Beat 2 looks up word 0, which queues word 8's
   accumulator. Beat 3 looks up word 1032 (bank 0, index 2, another tag),
   cold. The eviction of word 8 must write back word 8's request exactly once.
   At the slice level, return the fill at the earliest cycle and sweep its
   delay by 0 to 6 cycles, so that the eviction meets the update in each
   stage.
#. Forwarding from the write at the read's edge (merger variant 2). Beat 1
   looks up words 0 and 9 with requests. Beat 2 looks up word 1, which queues
   word 9's accumulator. After one idle cycle a fill replaces word 9 by word
   1033. The write-back of word 9 carries its request. As a stream: bank 0
   alternating words 0 and 8 each beat with mips 1, 5, 3, 5, then
   ``FLUSH``: word 0's write-back holds mip 1.
#. Forwarding by minimum, and across fields (merger variants 4 and 5). Beat
   1 looks up word 1 with a request, a fill replaces word 1 by 1025, and
   1025 is looked up with no request, then word 9. Separately, word 0 with a
   request, then word 8, then a fill replacing word 1 (same feedback word,
   other field). In both, ``FLUSH`` must send nothing for the line that had
   no request.
#. Double eviction (merger variant 7). Words 0 and 1 with requests, then a
   fill replacing word 0 by 1024 and at once a fill replacing 1024 by 0. The
   second eviction sends no write-back.
#. Queue overflow (merger variant 6, S4). Feedback enabled, all words
   resident. Alternate beats of words {0, 9, 18, 27} and {32, 41, 50, 59},
   each lane requesting a different mip, for 40 beats, then ``FLUSH``. Expect
   one beat accepted every four cycles, and each of the eight write-backs to
   hold the minimum of its word's requests.
