Interface specification
=======================

The residency and feedback unit answers residency queries for sparse
textures. Each lane of a request names one tile of a residency map held in
memory and carries the level of detail (LOD) that the shader asked for. The
unit returns, for each lane, that LOD clamped to the finest mip that is
resident, or zero with a non-resident status. It also records the finest mip
asked for in each region of four tiles and writes these minima back to memory,
so that the driver can page in what is missing.

``rfu_top`` contains four copies of ``rfu_slice``, one per texture pipe, a
shared second-level residency cache (L2) and an AXI4 port for map reads and
feedback write-backs. Everything below is seen at the ports of these two
levels. How the design achieves it is described in :doc:`plan`.

Clocks and parameter
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Period
     - Use
   * - ``clk_core``
     - 689.6 ps
     - Both levels. Every port except ``axi_*`` is in this domain.
   * - ``clk_fabric``
     - 909 ps
     - Top only, asynchronous to ``clk_core``. Either clock may run slower,
       in any ratio. Only the ``axi_*`` ports are in this domain.

The parameter ``LANES`` sets the lanes per beat. It is 16 by default and can
be set from 8 to 16. The field of lane ``i`` in a packed port is at bits
``[48i+47:48i]`` of an address bus, ``[8i+7:8i]`` of an LOD bus and bit ``i``
of a mask or status bus. Every rule below holds for any ``LANES`` in range.

Request and result beats
------------------------

A request beat is one group of lanes, or one configuration packet. A beat is
transferred at a rising edge of ``clk_core`` at which both ``valid`` and
``ready`` are high. The sender must hold ``valid`` and every payload field
steady from the cycle in which it raises ``valid`` until the transfer. The
unit keeps the same rule for results. ``ready`` from the unit comes from a
flop, does not depend on ``valid`` in the same cycle, and may fall at any
time. ``rsp_ready`` may be held low for any length of time. Results then wait,
the unit lowers ``req_ready`` when its buffers are full, and no beat is lost.

Every request beat, lookup or configuration, returns exactly one result beat
on the same pipe, in the order of the requests, with the request's tag. The
four pipes of the top are independent and their results are not ordered
against each other.

.. list-table:: Request beat
   :header-rows: 1
   :widths: 18 18 64

   * - Field
     - Width
     - Meaning
   * - ``req_kind``
     - 1
     - 0 lookup, 1 configuration
   * - ``req_tag``
     - 8
     - Returned unchanged with the result. Tags need not be unique.
   * - ``req_mask``
     - ``LANES``
     - Lane ``i`` takes part when bit ``i`` is 1. Ignored for configuration.
   * - ``req_addr``
     - ``LANES*48``
     - Nibble address ``N`` of each lane's map entry (see Addressing).
   * - ``req_lod``
     - ``LANES*8``
     - Requested LOD ``L`` of each lane, unsigned 4.4 fixed point.

The address and LOD of a lane that is off the mask may hold any value and
affect nothing. A lookup beat whose mask is all 0 returns a result with an
all-0 mask and records no feedback.

.. list-table:: Result beat
   :header-rows: 1
   :widths: 18 18 64

   * - Field
     - Width
     - Meaning
   * - ``rsp_kind``
     - 1
     - Copy of ``req_kind``
   * - ``rsp_tag``
     - 8
     - Copy of ``req_tag``
   * - ``rsp_mask``
     - ``LANES``
     - Copy of ``req_mask`` for a lookup, 0 for configuration
   * - ``rsp_lod``
     - ``LANES*8``
     - Clamped LOD of each lane, 4.4 fixed point
   * - ``rsp_resident``
     - ``LANES``
     - 1 when the lane's tile has a resident mip

Lane result
~~~~~~~~~~~

Let ``m`` be the 4-bit map entry of the lane's tile and ``L`` its requested
LOD. An entry of 15 means that no mip of the tile is resident.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Lane
     - ``rsp_resident``
     - ``rsp_lod``
   * - off the mask, or any lane of a configuration beat
     - 0
     - 0
   * - on the mask, ``m`` = 15
     - 0
     - 0
   * - on the mask, ``m`` < 15
     - 1
     - max(``L``, ``{m, 4'b0000}``)

For example, with ``m`` = 3 a lane asking for ``L`` = 0x23 (2.19) gets 0x30,
and a lane asking for 0x5A (5.63) gets 0x5A. Release 1.1 first raises ``L``
to a minimum set by software (see Minimum LOD).

Addressing
----------

A lane's 48-bit nibble address ``N`` is the byte address of its map entry
(``N[47:1]``) followed by a nibble select (``N[0]``, 0 for the low nibble).
Map entries are packed 16 to a 64-bit map word, little endian. The map word
address ``W`` = ``N[47:4]`` names the 8 bytes at byte address ``8W``, and tile
``t`` = ``N[3:0]`` of the word is held in bits ``[4t+3:4t]``. Four tiles form
a region, ``r`` = ``N[3:2]``.

.. list-table:: Address split
   :header-rows: 1
   :widths: 20 20 60

   * - Bits of ``N``
     - Field
     - Use
   * - ``[47:4]``
     - map word ``W``
     - Unit of lookup, fill and feedback (44 bits)
   * - ``[3:0]``
     - tile ``t``
     - Entry within the map word
   * - ``[3:2]``
     - region ``r``
     - Feedback is kept per region
   * - ``[5:4]``
     - L1 bank
     - One of the slice's four residency banks
   * - ``[13:6]``
     - L1 index
     - Line within the bank (direct mapped, one map word a line)
   * - ``[47:14]``
     - L1 tag
     - 34 bits
   * - ``[6:5]``
     - L2 bank
     - One of the top's four L2 banks
   * - ``[14:7]``
     - L2 index
     - Line within the bank (direct mapped, 16-byte lines)
   * - ``[47:15]``
     - L2 tag
     - 33 bits, stored with one parity bit
   * - ``[4]``
     - L2 half
     - Which 64-bit half of the L2 line holds ``W``

As an example, ``N`` = 0x2468AD is the high nibble of the byte at 0x123456.
Its map word is ``W`` = 0x2468A (bytes 0x123450 to 0x123457), tile 13, region
3. It lies in L1 bank 2, index 0xA2, tag 0x91, and in L2 bank 1, index 0xD1,
tag 0x48, low half.

Configuration
-------------

A beat with ``req_kind`` = 1 is a configuration packet. Its opcode is lane 0's
``req_lod[3:0]`` and its operand is lane 0's address field ``req_addr[47:0]``.
The mask, ``req_lod[7:4]`` and every other lane are ignored.

.. list-table:: Configuration opcodes
   :header-rows: 1
   :widths: 8 18 50 24

   * - Code
     - Name
     - Effect
     - Result beat is ready
   * - 1
     - ``INVALIDATE``
     - Clears every L1 valid bit of the slice, advances the slice's epoch by
       one (modulo 4), and invalidates the whole L2 through the invalidate
       hand-shake with the top. Recorded feedback is kept.
     - after the top's acknowledgement
   * - 2
     - ``SET_FB_BASE``
     - ``fb_base`` takes the operand.
     - at once
   * - 3
     - ``FB_ENABLE``
     - ``fb_enable`` takes operand bit 0.
     - at once
   * - 4
     - ``FLUSH``
     - Writes back every feedback entry of the slice that holds a request
       and clears it.
     - after every write-back of the slice is acknowledged
   * - 5
     - ``SET_MIN_LOD``
     - Release 1.1. ``min_lod`` takes operand bits ``[7:0]``. In release 1.0
       this code has no effect.
     - at once
   * - other
     - none
     - No effect.
     - at once

The result of a configuration beat has ``rsp_kind`` = 1, the request's tag,
and ``rsp_mask``, ``rsp_lod`` and ``rsp_resident`` all 0. "At once" means
that the packet adds no wait of its own. Its result still waits for the beats
ahead of it (see Configuration result delay).

A configuration beat takes effect after every earlier beat of its pipe has
completed, feedback included, and before any later beat of that pipe is looked
up. A later beat may therefore be held until the configuration beat's result
is ready. Each slice has its own configuration, so software configures the
four pipes separately and must invalidate each pipe whose map it has changed.

Configuration result delay
~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration beat takes the same path as a lookup, as one pass with no
lanes. The path is a single line in beat order through the stages that
:doc:`plan` describes: the top's request register, the coalescer's two input
slots, s1 and s2, the bank stage (s3) with its skid buffer of three, the
slice's output register (s4) and its spare slot, and the top's result
register. Nothing on it overtakes, so the result leaves after the result of
every earlier beat of the pipe.

The bank stage holds one pass at a time. A lookup pass stays there until every
word that it reads has hit, and the miss queue requests lines only for that
pass, so the misses of successive passes are served one after another. A
packet starts only at the bank stage and only once the feedback merger is idle
(``start`` in ``rfu_slice_config``). The merger is idle when the feedback of
every earlier lookup is in the store, every eviction has been handled and
every write-back of the slice has been acknowledged (``idle`` in
``rfu_fb_merger``). A configuration beat therefore waits behind misses, and
also behind the write-backs that their fills cause.

We count the delay ``D`` from the edge that transfers the configuration beat at
``reqK`` to the edge that transfers its result at ``rspK``, with
``rspK_ready`` held high. Into a quiet pipe, with no earlier result
outstanding and no feedback work left in the slice, ``D`` = 8, one more than a
hit. In general::

   D <= 8 + (sum of a over the beats ahead) + m

Here ``a`` is the extra time for which a beat ahead holds the bank stage, and
``m`` is the configuration beat's own wait for the merger once it reaches the
bank stage. Two round trips, taken at the ports of ``rfu_slice``, enter them:

* ``F``, from ``miss_valid`` to the ``fill_valid`` that answers it. An L2 hit
  with no other traffic gives ``F`` = 5 (7 on pipes 2 and 3, through the
  repeaters), and an L2 miss adds the fabric read and both clock crossings.
* ``B``, from ``wb_valid`` to its ``wb_ack``, which takes an exclusive read
  and usually an exclusive write at memory.

Both include any wait behind the other three pipes at the L2, the fabric port
and the top's write-back table.

.. list-table:: Extra cycles ``a`` of a beat ahead
   :header-rows: 1
   :widths: 44 56

   * - Beat ahead
     - ``a``
   * - Lookup, with every pass taken as a hit
     - ``max(c, u0, u1)`` - 1, with the counts of the full-rate rule (at most
       4\ ``c`` - 1)
   * - and for each of its passes that misses ``n`` words (``n`` <= 4)
     - ``F`` + 6\ ``n`` + 1, or ``F`` + 7\ ``n`` + 1 when the fills write back
       feedback, with ``F`` the longest of the pass's round trips
   * - ``SET_FB_BASE``, ``FB_ENABLE``, ``SET_MIN_LOD`` or an unused code
     - 4, plus its own ``m``
   * - ``INVALIDATE``
     - 8 (10 on pipes 2 and 3), plus its own ``m``
   * - ``FLUSH``
     - 7, 6 for each of the 256 L1 indexes and one for each write-back, plus
       its own ``m``, and up to ``B`` + 4 while write-backs sent at the end of
       the walk await their acknowledgement

.. list-table:: Wait ``m`` for the merger
   :header-rows: 1
   :widths: 60 40

   * - Slice when the packet reaches the bank stage
     - ``m``
   * - No fill, update or write-back in progress
     - 0
   * - A lookup ahead took a fill, or ran with ``fb_enable`` = 1
     - 2
   * - Feedback updates still queued (``fb_enable`` = 1)
     - up to 11
   * - A write-back of the slice not yet acknowledged
     - up to ``B`` + 6

At most 8 beats can be ahead of a configuration beat and short of the bank
stage when it is accepted: one in the top's request register, two in the
input slots, one in s1 and four passes beyond it, one for each of the
coalescer's bank-stage credits. Beats past the bank stage add nothing while
``rspK_ready`` is high. An eviction can also wait up to ``B`` for a
write-back credit when the top's table of eight write-backs, which the four
pipes share, is full.

For example, a ``SET_MIN_LOD`` right behind a lookup that misses one word
returns in ``F`` + 17 cycles with ``fb_enable`` = 0 (8, then ``F`` + 7, then
2), and in at most ``F`` + ``B`` + 22 with ``fb_enable`` = 1 when the fill
writes back feedback. Behind eight such lookups with ``fb_enable`` = 0 it
takes at most 8\ ``F`` + 66. With a subordinate that answers in 10 fabric
cycles, ``F`` is about 32 and ``B`` about 50, which gives 49, 104 and 322
cycles.

The unit puts no bound on ``F`` or ``B``. It waits as long as memory takes,
and the top repeats an exclusive write that comes back ``OKAY`` with no limit
on attempts. A configuration beat behind a miss or a write-back therefore has
a bound only where memory has one. An idle pipe, as defined for the hit
latency, is not always quiet, because a write-back of an earlier beat can
still await its acknowledgement.

Each cycle in which ``rspK_ready`` is low can delay the result by a cycle,
and the results that collect meanwhile in the four result buffers (the
slice's output register and spare slot, and both entries of the top's result
register) can add up to 4 more as they leave one a cycle. While
``rspK_ready`` stays low the result never leaves, so the delay has no bound.

The testbench checks the 8 cycles only on a quiet pipe, for ``SET_MIN_LOD``
sent after start-up with nothing ahead of it. It reports the delay of other
configuration beats into an idle pipe without checking it, and it checks no
delay behind other beats.

Minimum LOD (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~

``min_lod`` is 8 bits in the same unsigned 4.4 fixed point as ``req_lod``.
For every lane on the mask of a lookup beat, the slice uses ``L'`` =
max(``L``, ``min_lod``) in place of the lane's requested LOD ``L``, in the
result and in the feedback. The lane result and what the lane records (while
``fb_enable`` is 1) are then:

.. list-table::
   :header-rows: 1
   :widths: 34 14 28 24

   * - Lane
     - ``rsp_resident``
     - ``rsp_lod``
     - Feedback records
   * - off the mask, or any lane of a configuration beat
     - 0
     - 0
     - nothing
   * - on the mask, ``m`` = 15
     - 0
     - 0
     - ``L'[7:4]``
   * - on the mask, ``m`` < 15
     - 1
     - max(``L'``, ``{m, 4'b0000}``)
     - ``L'[7:4]``

For example, with ``min_lod`` = 0x28 a lane asking for 0x23 on a tile with
``m`` = 1 gets 0x28 and records mip 2, and a lane asking for 0x5A gets 0x5A
and records mip 5. On a tile with ``m`` = 3 the first lane gets 0x30.

By the ordering rule above, a lookup uses the ``min_lod`` of the last
``SET_MIN_LOD`` before it on its pipe, and feedback recorded by earlier beats
keeps the value it had.

A configuration beat is never clamped, and its opcode is lane 0's
``req_lod[3:0]`` as sent. ``rst_core_n`` clears ``min_lod`` with the rest of
the slice's configuration, and with ``min_lod`` = 0 every beat behaves exactly
as in release 1.0. The ports, the hit latency and the full-rate rule are the
same in both releases.

Programmer-visible state
------------------------

.. list-table:: State of each slice
   :header-rows: 1
   :widths: 18 10 18 54

   * - State
     - Width
     - After reset
     - Meaning
   * - ``fb_base``
     - 48
     - 0
     - Byte address of the feedback table. Bit 0 is ignored.
   * - ``fb_enable``
     - 1
     - 0
     - Lookups record feedback while it is 1.
   * - ``min_lod``
     - 8
     - 0
     - Minimum LOD of every lookup lane, 4.4 fixed point (release 1.1)
   * - epoch
     - 2
     - 0
     - Count of ``INVALIDATE`` packets, modulo 4. Seen on ``miss_epoch``.
   * - L1 valid bits
     - 1,024
     - all 0
     - One per L1 line
   * - feedback entries
     - 1,024 x 16
     - all 15
     - One per L1 line, following the line's tag (see Feedback)

The top adds the 1,024 valid bits of the L2, which are cleared by
``rst_core_n`` and by every ``INVALIDATE``. No state can be read back except
through results, AXI traffic and memory.

Feedback
--------

While ``fb_enable`` is 1, every lane on the mask of a lookup records its
requested mip ``L[7:4]`` (``L'[7:4]`` in release 1.1) against region ``r`` of
its map word ``W``. A lane records exactly once, when its lookup completes,
whether or not its tile is resident. The slice keeps, for each L1 line, the
minimum requested mip of each of the line's four regions.

The feedback entry of map word ``W`` is 16 bits at byte address
``E(W) = fb_base + 2W`` (modulo 2\ :sup:`48`, with ``fb_base[0]`` taken as 0),
little endian. Bits ``[4r+3:4r]`` hold the minimum requested mip of region
``r``, and 15 means that no mip was requested. For example, with ``fb_base`` =
0x1000_0000 the entry of ``W`` = 0x2468A is at 0x1004_8D14 and region 3 is
bits ``[15:12]``, the high nibble of the byte at 0x1004_8D15.

An entry leaves the slice as a write-back, which the top applies to memory as
an atomic nibble-wise minimum. A write-back is sent in two cases, and only
when the entry holds a request (is not 0xFFFF):

* when a fill replaces the L1 line, for the line that leaves (its tag stays in
  the tag array after ``INVALIDATE``, so the line's entry is written back when
  the line is next replaced),
* for every line, on ``FLUSH``.

The entry is cleared to all 15 when it is written back. The write-back
address uses the ``fb_base`` in force when the line is replaced or flushed, so
software flushes before it changes ``fb_base``. Setting ``fb_enable`` to 0
stops recording and keeps what is held, which later replacements and flushes
still write back. The feedback table must not overlap the map, because the
L2 does not see the unit's own writes.

Memory therefore only ever falls, nibble by nibble, and only to values that
lanes recorded. After the result of a ``FLUSH`` on pipe ``k``, every request
that pipe ``k`` recorded before the ``FLUSH`` is in memory. With the entries
initialised by software (normally to 0xFFFF) and ``fb_base`` steady, the entry
of ``W`` after every pipe has flushed is the nibble-wise minimum of its initial
value and every mip recorded for ``W`` on any pipe. The unit never
writes the map itself.

Hit latency and throughput
--------------------------

Hit latency
~~~~~~~~~~~

A lookup that enters an idle pipe and hits returns in 7 cycles, counted from
the edge that transfers the request at the top's port to the edge that
transfers its result, with ``rspK_ready`` held high. The limit is 7. Within
the slice the same beat takes 5 cycles from ``req`` transfer to ``rsp``
transfer, or 6 while the feedback merger still holds queued updates of earlier
beats, and the top's two registers, one on each side, cover that cycle.

.. list-table:: Hit latency by speed grade
   :header-rows: 1
   :widths: 34 22 22 22

   * - Grade
     - ``clk_core`` period
     - Cycles
     - Time
   * - 1.6 GHz (release 1.3)
     - 625.0 ps
     - 7
     - 4.375 ns
   * - 1.45 GHz (releases 1.0 to 1.2)
     - 689.6 ps
     - 7
     - 4.827 ns

A 1.3 die serves both grades with the same cycle counts.

A pipe is idle when every earlier beat on it has had its result transferred.
A beat counts as a hit when its distinct words lie in distinct L1 banks and
are all resident. A word is resident when an earlier beat of the same pipe
looked it up after that pipe's last ``INVALIDATE`` or reset, and no fill has
replaced it in its L1 line since. The testbench reports the worst latency
over such beats as ``FIGURE hit_latency_cycles N``. Beats that wait behind
others are measured by the beat rate instead.

Full-rate rule
~~~~~~~~~~~~~~

With ``rspK_ready`` high, a pipe accepts one lookup beat every cycle while
each beat meets these three conditions:

#. its distinct map words lie in distinct L1 banks,
#. every one of them hits in the slice's L1,
#. with ``fb_enable`` = 1, its line changes fall in distinct feedback banks or
   in one feedback word.

Each L1 bank keeps the feedback of the line that it last served. A line
change happens when a bank serves a different line (another L1 index) while
it holds a request for its last line. The change sends the old line's
feedback to the feedback store, into feedback bank ``index[0]``, word
``index[7:1]`` of the old line. Changes that go to one feedback word count
once. Let ``u0`` and ``u1`` be the counts for feedback banks 0 and 1, and let
``c`` be the largest number of distinct words that the beat puts into one L1
bank. Condition 1 is ``c`` = 1 and condition 3 is ``u0`` <= 1 and ``u1`` <= 1.
No change is counted while ``fb_enable`` is 0, or when the bank holds no
request, as after reset, after ``FLUSH``, after its line is replaced, or when
its lanes asked only for mip 15.

When the rule is broken the pipe still returns correct results in order, more
slowly. A beat with ``c`` > 1 is looked up in ``c`` cycles, each bank serving
its words in order of their lowest lane. Once the buffers ahead of the bank
stage are full, a stream of identical hitting beats runs at one beat every
``max(c, u0, u1)`` cycles, provided that ``c`` = 1 or
that each of the beat's ``c`` lookup cycles sends at most one update to each
feedback bank. Alternating streams whose beats have equal counts run at the
same rate. Misses, configuration beats and other mixtures run at the rate
that the pipeline gives (see :doc:`plan`), which this specification does not
fix.

.. list-table:: Rates of hitting streams with ``fb_enable`` = 1
   :header-rows: 1
   :widths: 46 7 7 7 11 11

   * - Stream (map words of each beat)
     - ``c``
     - ``u0``
     - ``u1``
     - Cycles a beat
     - Rate
   * - {0, 9} repeated
     - 1
     - 0
     - 0
     - 1
     - 100%
   * - {0, 9, 18, 27} repeated
     - 1
     - 0
     - 0
     - 1
     - 100%
   * - {0, 9} alternating with {32, 41}
     - 1
     - 2
     - 0
     - 2
     - 50%
   * - {0, 9, 18, 27} alternating with {32, 41, 50, 59}
     - 1
     - 4
     - 0
     - 4
     - 25%
   * - {0, 5} alternating with {32, 37}
     - 1
     - 1
     - 1
     - 1
     - 100%
   * - {0, 1, 2, 3} alternating with {32, 33, 34, 35}
     - 1
     - 1
     - 0
     - 1
     - 100%
   * - {0, 4} repeated
     - 2
     - 1
     - 1
     - 2
     - 50%

Words 0, 9, 18 and 27 lie in L1 banks 0 to 3 at indexes 0, 2, 4 and 6, so
they meet condition 1, and all four lines sit in feedback bank 0 (words 0 to
3). Repeating that beat changes no line, and it runs at full rate, as does
{0, 9}. Alternating it with {32, 41, 50, 59} (indexes 8, 10, 12 and 14, also
feedback bank 0) makes every bank change line in every beat. Each beat then
sends four updates to four words of feedback bank 0, which takes one update a
cycle, so the pipe holds each beat until its updates fit and runs at one beat
in four cycles. Alternating {0, 9} with {32, 41} sends two updates a beat and
runs at one beat in two. In {0, 5} against {32, 37} the two changes of each
beat go to different feedback banks, and in {0, 1, 2, 3} against {32, 33, 34,
35} the four changes of each beat go to one feedback word, so both run at
full rate. With ``fb_enable`` = 0 every stream in the table except {0, 4} runs
at 100%. The first beats of a stream, which miss, are not counted.

Beat rate figure
~~~~~~~~~~~~~~~~

For the sustained workload the testbench keeps ``reqK_valid`` high with beats
that meet the full-rate rule and hit, and holds ``rspK_ready`` high. For each
pipe it counts the beats transferred from the first measured beat to the last,
and the cycles from the edge of the first to the edge of the last, both
included. ``FIGURE beat_rate_pct N`` gives ``floor(100 x beats / cycles)`` for
the lowest of the four pipes. The limit is 100.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Lanes of one beat on one tile, one word or one region
     - Each lane gets its own result from the same map word. Their feedback is
       folded into one minimum per region. Lane order is free.
   * - Two or more words of one L1 bank in one beat
     - Looked up one after another, ``c`` cycles for the beat (see the
       full-rate rule), in order of each word's lowest lane. Later beats
       wait in the input buffer meanwhile, and ``req_ready`` falls once it
       is full. The results leave together in one beat.
   * - Two words of one L1 line (same bank and index, different tags) in one
       beat
     - Served in turn. The first word's lanes complete and keep their result
       when the second word's fill replaces the first, so the beat completes.
       The L1 line ends holding the word whose lowest lane is higher. For
       words 0 and 1024 on cold caches that is two fills and, with
       ``fb_enable`` = 1, one write-back of word 0's entry during the beat.
   * - A beat that misses
     - The pipe is blocked in order at the miss. The beat is held until every
       fill that it needs is written, and only its lanes that have not yet
       completed are looked up again. No later beat of that pipe is looked up
       meanwhile, so there is no hit under a miss and the other three pipes
       are not delayed. Each pipe behaves as if its lookups were made one at a
       time in beat order, with every fill written before the next lookup.
   * - A lookup of a line whose fill is in flight
     - On the same pipe this cannot occur, because later beats wait behind the
       miss and then hit the filled line. Requests from several pipes for one
       L2 line wait on a single outstanding read and all receive its data, in
       a free order.
   * - ``INVALIDATE`` against fills in flight
     - At the moment of invalidation the L2 marks every outstanding read as
       stale. A stale read returns its data only to requests that were waiting
       before, and never writes the L2. Any later request for the line starts
       a new read. If software changes map words in memory before it sends
       ``INVALIDATE`` on pipe ``k``, every lookup on pipe ``k`` after the
       ``INVALIDATE`` result sees the new words. A fill that returns with an
       epoch other than the slice's current one is not written into the L1.
   * - ``INVALIDATE`` against write-backs
     - No effect. Write-backs in flight complete, and recorded feedback stays
       with its line.
   * - ``INVALIDATE`` from several pipes at once
     - Each pipe gets its own acknowledgement, after an invalidation of the L2
       that took place after its request.
   * - ``FLUSH`` during traffic
     - The ``FLUSH`` waits for earlier beats of its pipe, and later beats of
       that pipe wait for its result. The other pipes run on, and their
       replacements and write-backs continue and may merge with the flush's
       write-backs at the top.
   * - An exclusive write that fails (``OKAY``)
     - The top repeats the write-back from its exclusive read, with no limit
       on the number of attempts. The slice sees one acknowledgement, after the
       write-back succeeds or finds nothing to lower.
   * - Write-backs of one address from two slices, or twice from one
     - The top may merge them into one atomic minimum while they wait, and
       never has two in progress on the fabric for one address. Each
       write-back is acknowledged once to its slice. The order in which they
       reach memory is free, and memory ends at the minimum of all of them.
   * - Fills and write-backs while ``rst_fabric_n`` is asserted
     - Held, and reissued from the start once the fabric leaves reset (see
       Resets).

Top ports
---------

Every port in the table is on ``rfu_top``. ``K`` is 0 to 3, and pipe ``K`` is
served by slice ``u_sliceK``. Valid and ready outputs are low while the reset
of their domain is asserted (see Resets).

.. list-table:: ``rfu_top`` ports
   :header-rows: 1
   :widths: 24 8 16 12 40

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - Core clock
   * - ``clk_fabric``
     - in
     - 1
     - 
     - Fabric clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 54
     - 
     - Chain inputs. Bits ``12k`` to ``12k+11`` go to slice ``k``, bits 48
       to 53 are the top's own.
   * - ``scan_out``
     - out
     - 54
     - 
     - Chain outputs, same order
   * - ``reqK_valid``
     - in
     - 1
     - core
     - Request beat valid
   * - ``reqK_ready``
     - out
     - 1
     - core
     - Request beat ready
   * - ``reqK_kind``
     - in
     - 1
     - core
     - 0 lookup, 1 configuration
   * - ``reqK_tag``
     - in
     - 8
     - core
     - Tag
   * - ``reqK_mask``
     - in
     - ``LANES``
     - core
     - Lane mask
   * - ``reqK_addr``
     - in
     - ``LANES*48``
     - core
     - Lane nibble addresses
   * - ``reqK_lod``
     - in
     - ``LANES*8``
     - core
     - Lane requested LODs
   * - ``rspK_valid``
     - out
     - 1
     - core
     - Result beat valid
   * - ``rspK_ready``
     - in
     - 1
     - core
     - Result beat ready
   * - ``rspK_kind``
     - out
     - 1
     - core
     - Kind of the request
   * - ``rspK_tag``
     - out
     - 8
     - core
     - Tag of the request
   * - ``rspK_mask``
     - out
     - ``LANES``
     - core
     - Mask of the request, 0 for configuration
   * - ``rspK_lod``
     - out
     - ``LANES*8``
     - core
     - Clamped LODs
   * - ``rspK_resident``
     - out
     - ``LANES``
     - core
     - Resident status of each lane
   * - ``axi_ar*``
     - 
     - 
     - fabric
     - Read address: ``arid[3:0]``, ``araddr[47:0]``, ``arlen[7:0]``,
       ``arsize[2:0]``, ``arburst[1:0]``, ``arlock``, ``arcache[3:0]``,
       ``arprot[2:0]``, ``arvalid`` out, ``arready`` in
   * - ``axi_r*``
     - 
     - 
     - fabric
     - Read data: ``rid[3:0]``, ``rdata[127:0]``, ``rresp[1:0]``, ``rlast``,
       ``rvalid`` in, ``rready`` out
   * - ``axi_aw*``
     - 
     - 
     - fabric
     - Write address: ``awid[3:0]``, ``awaddr[47:0]``, ``awlen[7:0]``,
       ``awsize[2:0]``, ``awburst[1:0]``, ``awlock``, ``awcache[3:0]``,
       ``awprot[2:0]``, ``awvalid`` out, ``awready`` in
   * - ``axi_w*``
     - 
     - 
     - fabric
     - Write data: ``wdata[127:0]``, ``wstrb[15:0]``, ``wlast``, ``wvalid``
       out, ``wready`` in
   * - ``axi_b*``
     - 
     - 
     - fabric
     - Write response: ``bid[3:0]``, ``bresp[1:0]``, ``bvalid`` in,
       ``bready`` out

Each ``axi_`` signal carries that prefix (``axi_arid``, ``axi_rdata`` and so
on). The ``reqK_*`` ports are on the west edge, ``rspK_*`` on the east edge
and ``axi_*`` on the south edge.

Fabric port
-----------

The top is an AXI4 manager with 4-bit IDs, 48-bit addresses and a 128-bit data
bus. Every transaction is a single beat. Two kinds of work use it.

.. list-table:: Transactions
   :header-rows: 1
   :widths: 22 78

   * - Transaction
     - Fields
   * - Fill read
     - ``arid`` = {0, miss register[2:0]}, ``araddr`` = the 16-byte aligned
       line address ``{1'b0, N[47:5], 4'b0000}``, ``arlen`` 0, ``arsize`` 4
       (16 bytes), ``arlock`` 0. Map word ``W`` is returned in
       ``rdata[64 W[0] + 63 : 64 W[0]]``.
   * - Exclusive read
     - ``arid`` = {1, slot[2:0]}, ``araddr`` = ``E(W)``, ``arlen`` 0,
       ``arsize`` 1 (2 bytes), ``arlock`` 1. The entry is returned in
       ``rdata[8a+15:8a]`` with ``a`` = ``araddr[3:0]``.
   * - Exclusive write
     - ``awid`` = the read's ID, ``awaddr`` = ``E(W)``, ``awlen`` 0,
       ``awsize`` 1, ``awlock`` 1, new entry in ``wdata[8a+15:8a]``, the rest
       of ``wdata`` 0, ``wstrb`` = ``2'b11 << a``, ``wlast`` 1.

Every transaction has ``arburst`` or ``awburst`` = INCR (``2'b01``), ``cache``
= ``4'b0010`` (normal, non-cacheable, non-bufferable) and ``prot`` =
``3'b010`` (unprivileged, non-secure, data). ``awvalid`` and ``wvalid`` rise
together and each falls after its own transfer. ``rready`` and ``bready`` are
high whenever the fabric side is out of reset, so the unit never stalls a
response. Each of the 16 IDs has at most one transaction outstanding, so up
to 8 fill reads and 8 write-backs can be outstanding at once. Responses with
different IDs may return in any order, and reads are not ordered against
writes. ``rlast`` is ignored.

A write-back is an atomic minimum. The top reads the entry exclusively and
takes the nibble-wise minimum of it and the write-back's value. If no nibble
falls, the write-back is complete. Otherwise it writes the minimum
exclusively. ``EXOKAY`` completes the write-back, and ``OKAY`` means that
another manager wrote in between, so the top starts again from the exclusive
read. A subordinate that does not support exclusive access answers the read
and the write with ``OKAY``. The write then takes place, the repeated read
finds nothing to lower, and the write-back completes, without atomicity.

.. list-table:: Error responses
   :header-rows: 1
   :widths: 28 72

   * - Response
     - Outcome
   * - ``SLVERR`` or ``DECERR`` on a fill read
     - The waiting requests receive a map word of all ones, so every tile
       reads as not resident. The line is not written into the L2, but the
       slices install the word in their L1 like any fill. Software recovers
       with ``INVALIDATE``.
   * - ``SLVERR`` or ``DECERR`` on an exclusive read or write
     - The write-back ends without any further write and is acknowledged to
       its slice. Its feedback is lost.
   * - ``EXOKAY`` on a fill read
     - Treated as ``OKAY``.

The L2 keeps a line that was read without error until another line of its set
is filled, an ``INVALIDATE`` arrives from any pipe, or ``rst_core_n`` is
asserted. While a line's read is outstanding, further requests for it from any
pipe wait on that read, so memory sees one read of the line, unless an
``INVALIDATE`` has marked the read stale in the meantime.

Slice ports
-----------

Every port of ``rfu_slice`` is in ``clk_core``. The ``req_*`` and ``rsp_*``
ports carry the beats described above. The others connect the slice to the
top. Outputs to the top come straight from flops, and inputs from the top are
registered in the slice before use.

.. list-table:: ``rfu_slice`` ports
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - Core clock
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 12
     - Chain inputs
   * - ``scan_out``
     - out
     - 12
     - Chain outputs
   * - ``req_valid``
     - in
     - 1
     - Request beat valid
   * - ``req_ready``
     - out
     - 1
     - Request beat ready
   * - ``req_kind``
     - in
     - 1
     - 0 lookup, 1 configuration
   * - ``req_tag``
     - in
     - 8
     - Tag
   * - ``req_mask``
     - in
     - ``LANES``
     - Lane mask
   * - ``req_addr``
     - in
     - ``LANES*48``
     - Lane nibble addresses
   * - ``req_lod``
     - in
     - ``LANES*8``
     - Lane requested LODs
   * - ``rsp_valid``
     - out
     - 1
     - Result beat valid
   * - ``rsp_ready``
     - in
     - 1
     - Result beat ready
   * - ``rsp_kind``
     - out
     - 1
     - Kind of the request
   * - ``rsp_tag``
     - out
     - 8
     - Tag of the request
   * - ``rsp_mask``
     - out
     - ``LANES``
     - Mask of the request, 0 for configuration
   * - ``rsp_lod``
     - out
     - ``LANES*8``
     - Clamped LODs
   * - ``rsp_resident``
     - out
     - ``LANES``
     - Resident status of each lane
   * - ``miss_valid``
     - out
     - 1
     - One line request this cycle
   * - ``miss_addr``
     - out
     - 44
     - Map word ``W`` that missed
   * - ``miss_epoch``
     - out
     - 2
     - The slice's epoch when it sent the request
   * - ``miss_credit``
     - in
     - 1
     - One line request credit returned
   * - ``fill_valid``
     - in
     - 1
     - One fill this cycle
   * - ``fill_addr``
     - in
     - 44
     - ``W`` of the request that the fill answers
   * - ``fill_epoch``
     - in
     - 2
     - Epoch of that request
   * - ``fill_data``
     - in
     - 64
     - The map word
   * - ``wb_valid``
     - out
     - 1
     - One feedback write-back this cycle
   * - ``wb_addr``
     - out
     - 48
     - Entry address ``E(W)``, always even
   * - ``wb_data``
     - out
     - 16
     - Entry value, 15 in each region without a request
   * - ``wb_credit``
     - in
     - 1
     - One write-back credit returned
   * - ``wb_ack``
     - in
     - 1
     - One write-back complete at memory
   * - ``ctl_inv_valid``
     - out
     - 1
     - Request to invalidate the L2
   * - ``ctl_inv_ack``
     - in
     - 1
     - The L2 has been invalidated

Slice and top hand-offs
~~~~~~~~~~~~~~~~~~~~~~~

Each hand-off is a one-cycle pulse with no ready. ``*_valid`` and ``*_credit``
pulses may come in consecutive cycles, one transfer per cycle.

Line requests use credits. The slice holds ``MISS_CREDITS`` = 4 after reset,
spends one per ``miss_valid`` and never sends without one. The top pulses
``miss_credit`` once for each request when it takes the request out of that
slice's buffer. The slice sends one request per missing word of the held beat,
at most one per L1 bank, so it never has more than four requests without a
fill.

The top answers every line request with exactly one fill, with ``fill_addr``
and ``fill_epoch`` copied from the request and the 64-bit map word in
``fill_data``. Fills to one slice may return in any order. The slice always
takes a fill. It writes the word into L1 bank ``W[1:0]``, index ``W[9:2]``,
with tag ``W[43:10]``, if ``fill_epoch`` equals its current epoch, and drops
it otherwise. Writing a fill replaces the line that was there, valid or not,
and writes back that line's feedback entry if it holds a request.

Write-backs also use credits. The slice holds ``WB_CREDITS`` = 4 after reset,
spends one per ``wb_valid``, and the top pulses ``wb_credit`` when it has taken
the write-back out of that slice's buffer. The top pulses ``wb_ack`` once for
each write-back when its atomic minimum is complete at memory, when it found
nothing to lower, or when it ended on an error response. ``wb_ack`` carries no
identity, so the slice counts them, and the credit for a write-back is never
returned after its acknowledgement.

For ``INVALIDATE`` the slice pulses ``ctl_inv_valid`` and has at most one
request outstanding. In one cycle the top clears every L2 valid bit and marks
every outstanding miss register stale, including any read that completes in
that cycle, and then pulses ``ctl_inv_ack`` to that slice.

Resets
------

Both resets are active low and asserted asynchronously at the pins. Each is
released into its own domain through a two-stage synchronizer. From the fall
of a reset pin, every valid and ready output of its domain is low, so no port
transfers anything while the logic behind it is in reset.

.. list-table:: Reset behaviour at the ports
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Core ports
     - Fabric port
     - State
   * - ``rst_core_n`` alone
     - ``reqK_ready`` and ``rspK_valid`` low. Beats accepted before the reset
       never return a result.
     - Keeps running. Transactions whose address valid was raised before the
       reset complete by AXI rules, and their responses are taken
       (``rready`` and ``bready`` stay high) and discarded. No new
       transaction starts until all of them have completed. Because the
       fabric side sees the reset through a synchronizer, an address valid
       raised at or before the third rising edge of ``clk_fabric`` after the
       first rising edge of ``clk_core`` that follows the fall of the pin (so
       sampled high by the next edge) counts as raised before the reset.
       While ``clk_core`` has the shorter period, as at the functional
       clocks, that is at most the fourth rising edge of ``clk_fabric`` after
       the fall.
     - Everything in the core domain is lost: L1, L2, configuration, epochs,
       pending misses, and feedback not yet acknowledged, which may or may
       not have reached memory.
   * - ``rst_fabric_n`` alone
     - Keep running. Hits return as usual, and beats that miss wait.
     - Every valid and ready output low. The subordinate must drop every
       outstanding transaction. After release, every fill read and write-back
       that had not completed is issued again from its start.
     - Nothing is lost. A write-back may reach memory twice, which is
       harmless for a minimum.
   * - Both
     - As for ``rst_core_n`` alone
     - Quiet throughout, then idle
     - As for ``rst_core_n`` alone

Each reset pin must stay low for at least 8 cycles of ``clk_core`` and at
least 8 cycles of ``clk_fabric``, with both clocks running. At the functional
clocks that is 7.27 ns (8 fabric cycles, or 10.5 core cycles). :doc:`plan`
derives it from the synchronizers and the crossing hand-shake. The rule is the
same for each reset alone and for both together, which may be asserted and
released in any order and at any phase. ``rfu_slice`` alone needs 8 cycles of
``clk_core``.

After ``rst_core_n`` rises, the slice clears its feedback store in 128 cycles
before it accepts a request. We count the first rising edge of ``clk_core``
after the pin rises as edge 1. For a rise well clear of the edges, the
release follows the two synchronizer stages, the clearing and the ready
registers edge by edge:

.. list-table:: Release of ``rst_core_n``
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Event
   * - 1
     - The first synchronizer stage takes the pin.
   * - 2
     - The second stage releases the slice's logic and opens the gates on
       its valid and ready outputs.
   * - 3 to 130
     - The clearing sweep steps through the 128 words of the feedback
       store.
   * - 131
     - The slice's ready register is set.
   * - 132
     - ``req_ready`` of the slice is high, and a waiting request is taken.
   * - 133
     - ``reqK_ready`` of the top is high, and a waiting beat is taken. The
       top's request port opens one edge after it sees the slice's ready.

Both ready outputs are low at every earlier edge, and no valid output rises
before a request has been taken. A rise inside the recovery and removal
window of the first stage counts as coming just before that edge, which is
then edge 1. The stage may resolve to 0 there, and every event in the table
then comes one edge later, so ``reqK_ready`` is first high at edge 133 or
134. The edges are counted at the synchronizer. In the layout, the pin's path
to it is bounded only from above, by one period, and is not matched to the
clock tree, so, measured at the pins, a rise well clear of an edge can still
be taken one edge early or late.

After ``rst_fabric_n`` rises, the AXI valid and ready outputs stay low at
least until the second rising edge of ``clk_fabric``. ``rready`` and
``bready`` rise at that second edge (the third for a rise inside the first
stage's window), whatever the state of ``rst_core_n``. The subordinate must
keep ``arready``, ``awready``, ``wready``, ``rvalid`` and ``bvalid`` low while
``rst_fabric_n`` is low. It is not reset by ``rst_core_n``.

Scan
----

``scan_en`` is 0 in functional operation and must be held at 0 by the
testbench. In scan shift it is 1, every clock runs at 10 ns, and each slice
shifts 12 chains and the top 6 of its own. In the RTL the scan inputs are
unread, the scan outputs are 0, and ``scan_en`` only opens the clock gates.
The chains are stitched in the netlist.
