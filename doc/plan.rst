Design plan
===========

The residency and feedback unit sits in the shader load path between the
texture address units and the filter units. ``rfu_top`` holds four copies of
the hardened slice ``rfu_slice``, one per texture pipe, stacked along the west
edge of an L-shaped outline. A slice takes one beat of ``LANES`` lanes a
cycle, finds the distinct map words among them, reads them from four
direct-mapped residency banks, clamps each lane's LOD and folds each lane's
requested mip into a feedback store. Misses go to the top's shared L2, and the
L2's misses and the feedback write-backs go to memory over a 128-bit AXI4 port
in the fabric clock domain. What is seen at the ports is specified in
:doc:`interface`.

Bank map
--------

Addresses are split as the interface specification gives. The slice's L1 bank
is ``N[5:4]`` and its index ``N[13:6]``, and the top's L2 bank is ``N[6:5]``
and its index ``N[14:7]``. Every macro sits behind a wrapper whose macro
instance is ``u_macro``, and every macro has its pins on one long edge on M4,
so that edge always faces a routing channel of about 6 um. Only R0 and MY are
used.

.. list-table:: Slice macros (14)
   :header-rows: 1
   :widths: 30 18 22 30

   * - Instance
     - Macro
     - Contents
     - Placement
   * - ``u_bank<b>/u_data_lo/u_macro``
     - ``fakeram7_256x32``
     - L1 bank ``b``, word bits [31:0], address ``N[13:6]``
     - group ``b``, west, MY
   * - ``u_bank<b>/u_tag/u_macro``
     - ``fakeram7_256x34``
     - L1 bank ``b``, tag ``N[47:14]``, address ``N[13:6]``
     - group ``b``, middle, R0
   * - ``u_bank<b>/u_data_hi/u_macro``
     - ``fakeram7_256x32``
     - L1 bank ``b``, word bits [63:32], address ``N[13:6]``
     - group ``b``, east, MY
   * - ``u_merger/u_fb_bank<f>/u_macro``
     - ``fakeregfile_128x64``
     - feedback bank ``f`` = ``N[6]``, word ``N[13:7]``, field ``N[5:4]``
     - east end of the south (``f`` = 0) or north (``f`` = 1) macro row, MY

.. list-table:: Top macros (8)
   :header-rows: 1
   :widths: 30 18 22 30

   * - Instance
     - Macro
     - Contents
     - Placement
   * - ``u_l2/u_bank<b>/u_tag/u_macro``
     - ``fakeram7_256x34``
     - L2 bank ``b``, {parity, ``N[47:15]``}, address ``N[14:7]``
     - southeast quarter, column ``b``, R0
   * - ``u_l2/u_bank<b>/u_data/u_macro``
     - ``fakeram_256x128``
     - L2 bank ``b``, 16-byte line, address ``N[14:7]``
     - southeast quarter, column ``b``, R0

Here ``b`` is 0 to 3 and ``f`` is 0 or 1. The withdrawn ``fakeram_256x64`` is
used nowhere. The release's ``fakeram7_128x64`` is single-port and cannot read
and write in one cycle, so the feedback store uses the two-port
``fakeregfile_128x64`` of the same size. The L1 and L2 valid bits are flops,
1,024 at each level, so that reset and ``INVALIDATE`` clear them in one cycle
and no lookup reads an uninitialised valid bit. The spare tag bit of the L2
holds the parity of the 33-bit tag, and a parity mismatch reads as a miss.

Pipeline
--------

The slice is a fixed-latency pipeline with elastic hand-offs. Counting the
edge that loads the top's request register as edge 0, a hit on an idle pipe is
on the top's result port after edge 6 and is transferred at edge 7.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Edge
     - Register
     - Work in the cycle before it
   * - 0
     - top request register
     - 280 ps of input delay from the west pins
   * - 1
     - slice s0, input
     - wire from the request register column, one clean cycle
   * - 2
     - s1, match matrix and grants
     - all-pairs compare of the lanes' words (120 pairs at 16 lanes), and
       beside it each bank's grant to its lowest active lane, from the bank
       bits and the mask
   * - 3
     - s2, SRAM address (in the macros)
     - address select by the grants and the wire to the macro pins, with
       leader election beside it off the macro path
   * - 4
     - s3, bank words and hit bits
     - macro access (218 ps), the two halves joined with no select, tag
       compare, valid flop, wire
   * - 5
     - s4, slice output register
     - each lane picks its bank word and nibble, then the LOD clamp
   * - 6
     - top result register
     - wire to the east edge below the notch
   * - 7
     - (port transfer)
     - 310 ps of output delay to the east pins

That is 7 cycles, the limit. In the slice alone the count is 5, from the transfer
into s0 to the transfer out of s4, or 6 while the feedback merger still holds
queued updates of earlier beats, and the top's registers cover that cycle.

Full rate and holding
---------------------

The full-rate rule of the interface specification follows from two limits. A
single-port L1 bank can serve one word a cycle, and each feedback bank can
start one read-modify-write a cycle.

The coalescer issues a beat in as many cycles as its busiest bank needs. In
each cycle every bank serves the not-yet-done word with the lowest lane, and
the beat's input register holds it meanwhile with ``req_ready`` low. Each lane
has a done bit, set when its word has been looked up and hit, so a lane that
is done keeps its result and is never looked up again within the beat.

A beat can be held at the bank stage (s3) for a miss, for a configuration
packet, or because its feedback updates would not fit. Nothing stalls the
earlier stages directly. They drain into a three-entry skid buffer behind the
bank stage, which takes the beats in s1 and s2 and the one that the coalescer
issues before its registered stop signal arrives, so the bank stage can
restart without a bubble. For a feedback hold the beats in the skid buffer
keep their bank words, because nothing has changed the banks. After a miss
they are looked up again.

Misses and replay
-----------------

A beat with a miss stays at the bank stage. The miss queue sends one line
request per missing word to the top, at most one per bank, once the merger has
taken the beat's completed lanes. It keeps the tag that the lookup read from
each missing line. Each fill is taken into a four-entry fill buffer and waits
for the merger's ``evict_ready``. The merger then retires the old line's
feedback (below), and the fill writes the tag, both data halves and the valid
flop. When every fill of the beat is in, the beat is issued again with its
done bits, so only lanes that are not done are looked up. The beats behind it
are looked up again from the skid buffer.

Because only lanes that are not done are replayed, two words of one L1 line in
one beat are served in turn and cannot evict each other forever. Results stay
in order.

Invalidate and epochs
---------------------

``INVALIDATE`` is executed when it reaches the bank stage. The coalescer
issues nothing behind a configuration packet until it has left the bank stage,
which also applies to the other opcodes. The slice clears its 1,024 valid
flops, advances its 2-bit epoch and pulses ``ctl_inv_valid``. The result
leaves when ``ctl_inv_ack`` returns, so later lookups only miss into an L2
that has been invalidated.

Every line request carries the epoch and every fill returns it. The slice
writes a fill only when its epoch is current. Since a slice blocks on a miss
and executes ``INVALIDATE`` in order, its own fills always carry the current
epoch, and the check guards the L1 against a late fill in any case.

The tag arrays are not cleared. The feedback of a line follows its tag, so a
line's requests survive ``INVALIDATE`` and are written back when a fill next
replaces the line, whether the line was valid or not.

Minimum LOD clamp (release 1.1)
-------------------------------

Release 1.1 adds ``SET_MIN_LOD`` (opcode 5), which sets the slice's 8-bit
``min_lod``, and clamps every lane's LOD to it. Release 1.1 made it as a
functional ECO on release 1.0's routed slice, with the RTL change as a patch
and the top unchanged; release 1.2 has it in the RTL and lays both levels out
again. The placement figures below are 1.1's.

The clamp sits at issue, between ``s1_beat.lod`` and the s2 pass register
``pass_lane_lod``, which loads only when a pass issues. Nothing issues while a
configuration packet is in flight, and every pass of a beat issues behind the
packet that set ``min_lod``, so the clamp always sees the current value and
the ordering rule holds. It cannot sit at s0 or s1, because s1 still loads
behind an issued packet and would use the old ``min_lod``, and a clamp there
would also rewrite a packet's opcode. It cannot sit later, where the lane's LOD
meets the bank word in the result register (s4): that path is the slice's
worst, at +6.3 ps at the slow corner in 1.0's routed database (the ECO stage's
start figure in r19). A packet's own lanes are clamped too, but no result or
feedback reads them, and its opcode is taken from s1.

``min_lod`` loads on the edge after ``set_min_lod``, which is set a cycle
after the packet starts at the bank stage, as ``fb_base`` is, to keep the
merger's idle flag off its flops. Its flops are clocked from the ungated
``clk_core`` tree. The pass register's own clock gate is shut while a packet
is in flight, so a ``min_lod`` behind it would never load.

In 1.0's placement the LOD bits of one lane are not together. For lane 5,
bits 0, 2, 4, 6 and 7 of both ``s1_beat`` and ``pass_lane_lod`` lie near the
south edge and bits 1, 3 and 5 near the north edge, 130 um away, so each
lane's comparator gathers its bits across the core and sends its select back.
The path from ``s1_beat`` through the comparator meets the period only because
every old flop or gate that a new cone reads drives it through a buffer of its
own beside the driver. The old cells cannot be sized, and without these
buffers the ``s1_beat`` flops drove the new loads with 260 ps slews and the
path missed by 56 ps (runs/r19_min_lod_eco.rst).

The size of the change was estimated from the patch before the layout was
changed. Synthesis of the patched RTL gives 322 new logic cells in the cones
of the 128 pass-register bits and the 9 new flops, and the old logic that the
cones read is reached over 258 nets, each of which gets a buffer. With a tenth
more for repair, that is about 650 cells added. Each added cell brings about
two nets to route, so about 1,300 nets are rerouted. The sign-off goals of
``rfu_slice_min_lod`` allow 1.5 times these figures, 975 cells and 1,950 nets,
and no moved cell.

Feedback merger
---------------

The merger (``u_merger``, module ``rfu_fb_merger``) keeps four 4-bit minima
for each L1 line in the two 128x64 feedback banks. Feedback bank ``f`` holds
the lines whose index has ``index[0]`` = ``f``, word ``index[7:1]``, and the
16-bit field of L1 bank ``b`` in bits ``[16b+15:16b]``.

Accumulators. Each L1 bank has a 16-bit accumulator in flops for the line that
it last served. The lanes of a beat that complete in a bank are folded, region
by region, into one minimum and then into the accumulator, with no access to
the store while the bank keeps serving the same line. When the bank moves to
another line and the accumulator holds a request, the old value goes to its
feedback bank's update queue as a line change. Line changes of one beat that
fall in one feedback word become one queue entry with a field mask.

Update queues. Each feedback bank has an eight-entry queue that starts one
update a cycle. An update reads the word, takes the minimum of each field
under its mask in a merge stage and writes the word back with the field mask
from a write register. The read does not see the write waiting in that
register, nor the write that commits at the read's own edge, because the macro
returns the old word when it reads an address that is being written. Both are
therefore forwarded field by field into the merge stage.

Holding beats. ``look_ready`` is registered, so the merger decides a cycle
ahead. It takes each queue's occupancy, less the one entry that starts at each
coming edge, adds the updates of the beats already past the bank stage, which
it knows exactly, and counts each beat that may still arrive before its
decision takes effect as four updates into either queue. ``look_ready`` is
high only when all of that fits in seven entries. No queue can overflow, and a
beat at the bank stage waits while ``look_ready`` is low. A stream that sends
at most one update to each feedback bank a beat keeps each queue at one entry
and runs at full rate, and a stream of equal beats runs at one beat in
``max(1, u0, u1)`` cycles once the buffers ahead of the bank stage are full,
as the interface specification states. In the
alternating stream of words {0, 9, 18, 27} and {32, 41, 50, 59}, each beat
puts four entries into the queue of feedback bank 0, which starts one a cycle,
so each beat is held for three cycles and no update is lost.

Eviction. A fill that replaces line (``b``, ``i``) sends an eviction entry to
the queue of feedback bank ``i[0]``. The accumulator of bank ``b`` is folded
into it if it holds index ``i``, and it then runs through the
read-modify-write pipeline behind every update queued before it, so it sees
their writes by forwarding. It writes all 15 into the field, and its merged
value becomes a write-back to ``fb_base + 2 {tag, i, b}`` if it holds a
request. The accumulator is cleared at the same time. ``evict_ready`` is high
only when the queue and the write-back buffer have room, and the fill's tag is
written only after it, so no request for the new line can be recorded before
the old line is retired.

Flush. ``FLUSH`` steps through the 256 indexes with one eviction entry a step
for all four fields of a word, one step at a time. Each entry
takes any accumulator that holds its index on the way. Each step can produce
up to four write-backs, which wait for write-back credits. The result leaves
when the merger is idle, with no entry queued, no write in flight and every
write-back acknowledged.

Reset sweep. After ``rst_core_n`` the merger writes all 15 into every word of
both feedback banks, one word of each bank a cycle for 128 cycles, and raises
``sweep_done``. ``req_ready`` stays low until then. A reset therefore discards
feedback that was not written back, and the arbitrary tags left in the tag
arrays never cause a write-back.

L2
--

Line requests and write-backs of the four slices enter per-slice four-entry
buffers and are arbitrated round robin, so that the slices far from the
southeast quarter keep their share. A slice more than one cycle of wire from
the top's logic gets a repeater register in each direction of its hand-offs,
which the credits absorb.

A line request reads tag and data of its L2 bank together. A hit returns the
requested 64-bit half as a fill. A miss looks for a miss register with the
same line that is not stale and waits on it, or allocates one of eight free
miss registers, or waits at the arbiter until one is free. Each register holds
the line address, a stale bit and its waiters (slice, half and epoch). When
its read returns, every waiter gets a fill, one a cycle per slice, and the
line is written into the array with its tag, parity and valid flop, unless the
register is stale.

An ``INVALIDATE`` from any slice clears the 1,024 L2 valid flops and sets the
stale bit of every busy miss register in one cycle, and the slice's
acknowledgement follows. A stale register takes no new waiters and never
writes the array, so data read before the invalidation reaches only requests
that were waiting before it. A later request for the line allocates a new
register and a new read.

Fabric engine
-------------

Fill reads use the miss register number as ID (``{0, register}``). Write-backs
pass through an eight-entry table in the core domain, which merges a new
write-back into a waiting entry for the same address by nibble-wise minimum
and counts, per slice, the write-backs that each entry answers. An entry whose
address is already on the fabric does not start until that one ends, so one
address never has two atomic minima in progress. Each entry is a slot (``{1,
slot}``) whose exclusive read, minimum, exclusive write and retry run in the
fabric domain without crossing back. The completion crosses back and each
counted write-back is acknowledged to its slice.

Requests and completions cross between the domains in gray-pointer FIFOs
behind the synchronizer wrappers. The core side keeps every fill read and
write-back until its completion has crossed back, so that it can send them
again after a fabric reset.

Clocks and resets
-----------------

``clk_core`` has a period of 689.6 ps and ``clk_fabric`` 909 ps, both with 3%
setup uncertainty (20.7 ps and 27.3 ps) and 8 ps hold uncertainty. In scan
shift both run at 10 ns. ``clk_fabric`` reaches only the fabric side of the
crossing FIFOs, the write-back slots and the AXI registers, all in the
southeast quarter near the south edge. The core clock pin is at the middle of
the west edge, where the slices are the main load, and the fabric clock pin is
on the south edge beside the AXI pins. The top's tree is balanced against the
slices' own insertion delay, and the SRAM clock pins are on the register tree.

Each reset is asserted asynchronously at its pin and released through its own
domain's ``rfu_reset_sync`` (``u_reset_sync`` in the slice,
``u_core_reset_sync`` and ``u_fabric_reset_sync`` in the top). Every other
flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous
one. Every valid and ready output is ANDed with the output of a synchronizer
of its own domain, so it falls with the pin and no transfer completes at the
next edge. These gates have their own copies of the synchronizer, which drive
nothing else: ``u_west_reset_sync`` and ``u_east_reset_sync`` in the slice, and
``g_pipe[k].u_req_reset_sync`` and ``g_pipe[k].u_rsp_reset_sync`` for each pipe
of the top. That keeps the 11,000 synchronous reset loads off the port paths.
At the top, each region (request ports, result ports, repeaters, L2,
write-back table) takes its synchronous reset from its own register, one edge
behind the domain's synchronizer, so that no reset net spans the die.

A reset reaches the other domain as a request level, which the resetting side
holds low from its reset until the other side has echoed it. The request and
its echo each pass through a full two-stage ``rfu_sync``, so the receiving
domain, which keeps running, sees both assertion and release at a clean edge.
The crossing FIFOs follow three rules:

#. A side neither pushes nor pops while its own reset or the other side's
   request is asserted, and resumes only when it has seen the other side
   leave reset. Its pointers stay unchanged until it may clear them.
#. A side clears its pointers while it sees the other side's request, since
   the other side has then stopped, and when the echo of its own request
   arrives. It releases its request one cycle after that clear, so that the
   cleared pointers cross ahead of the release. Both pointers of every FIFO
   are then zero before either side resumes.
#. A response is either popped whole before the edge at which the core side
   sees a fabric reset, and is then complete, or it is lost in the FIFO and
   its request is sent again.

After ``rst_core_n`` alone, the fabric side marks the ID of every transaction
that it has started as old and finishes each by AXI rules. It takes and
discards their responses and starts no next step, such as the write after an
exclusive read. It starts no new transaction until no ID is old, because AXI
lets a new response with another ID overtake an old one. Its slots are reset
only by ``rst_fabric_n`` for the same reason. After ``rst_fabric_n`` alone,
the core side sends every fill read and write-back that had not completed
again, once the echo shows that the fabric has left reset.

The minimum reset length covers this hand-shake within the reset. The
resetting side lowers its request at its first edge. The other domain sees it
within three of its own edges (one edge of sampling uncertainty and two
stages) and clears its pointers at the next. The echo, which is the other
domain's synchronized copy, reaches the resetting side within three of its
edges, and that side clears at the next. The longest path is five edges of the
resetting clock and three of the other, at most ``5 Tfabric + 3 Tcore``, which
is 4.55 + 2.07 = 6.61 ns for a fabric reset and 6.18 ns for a core reset.
Holding a reset for 8 cycles of each clock covers it for any ratio of the two
periods, since ``max(8 Ta, 8 Tb)`` is never less than ``5 Ta + 3 Tb``, and is
7.27 ns at the functional clocks. A shorter reset is still seen in full,
because the request is held until it is echoed, but the hand-shake then ends
after the release and the first transfers come later.

The slice's logic leaves reset on the second ``clk_core`` edge after the pin
rises, or the third if the pin rises close to an edge, and the slices and the
top may therefore leave reset one edge apart. Nothing crosses between them
during the sweep, so that is harmless. The sweep adds 128 cycles, and
``req_ready`` and then ``reqK_ready`` rise about 132 edges after the pin. The
top's request register does not take a beat until its slice's ``req_ready``
has risen.

Scan and clock gating
---------------------

Every functional flop is a scan flop except the stages of ``rfu_sync`` and
``rfu_reset_sync``. Each slice has 12 chains and the top 6 of its own, each
chain in one clock domain and balanced within it. The top's six are shared
between the domains in proportion to their flops, at least one for the fabric
domain. No chain ends on a synchronizer's first stage. Clock gates are
``rfu_clock_gate`` wrappers around the kit's ICG cell, with ``scan_en`` as
the test enable, so every gate is open during shift. A gate is enabled by the
valid of the stage that it feeds, except where that valid comes from a port.
No port reaches a gate's enable, because the gate is clocked about 140 ps
ahead of its registers. The slice's input slots load the pins every cycle
while they are free and next to be written, the fill register opens while any
line request is outstanding, and the result registers are held by a select
rather than a gate. They gate the wide payload registers: the request
registers, the lane payload of s0 to s2, the skid buffer and the accumulators
in the slice, and the port registers, queue entries, L2 stages, crossing FIFO
entries and AXI payload registers at the top.

From release 1.2 every register of 8 bits or more that holds its value on
some cycles is behind a gate, whose enable is built from flops of its own
level, and the gate replaces the hold select in front of each bit. The one
exception is the request port's main register at the top, whose enable takes
the slice's ready, a flop of the slice across one wire; the slice's budget
on ``req_ready`` is a register's, and the gate's check is timed at the top. A register
with several loads takes one gate, opened by any of them, and a select
between its sources. Where a gate opens on more cycles than the old load,
every value loaded on the extra cycles is overwritten before it is read. The
registers that keep a select are these, each with a comment at the register:
the result ports' main registers and the slice's output register, whose
ready is a pin; the fabric's slot data and mask, whose exact enable missed
the crossing path by 0.4 ps in synthesis; and flag arrays that are set and
cleared a bit at a time, where a gate saves no logic. The request port's main
register loads whenever it is free, behind a gate opened by its occupancy
flop and the slice's ready flop.

Floorplan
---------

The outline is an L, the bounding box less its northeast quarter, where the
texture filter block sits. The four slices stand in a column along the west
edge, ``u_slice0`` at the south, with channels of at most 12 um between them.
The request registers stand in a narrow column between the west pins and the
slices. Each slice's request pins face west, and its result, line request,
fill and write-back pins face east onto a corridor about 15 um wide that runs
down the slices' east side to the southeast quarter. The southeast quarter
holds the L2 with its four banks in a row of columns, the arbiter near the
corridor, the fabric engine near the south edge and the result registers along
the east edge. Each L2 column is the data macro with its tag macro to the
north, both R0, with their pins facing a channel of about 6 um to the west.
Top wires cross the slices north to south on M7 only, since the slices route
M1 to M6, and M8 and M9 carry power.

In the slice, data flows west to east. The coalescer sits at the west edge. A
bank group is the low data half (MY, pins east), a channel of about 6 um, the
tag array (R0, pins west) back to back with the high data half (MY, pins
east), and a second channel, about 38 x 42 um in all. Groups 0 and 1 stand
along the south edge and groups 2 and 3 along the north edge, with their
channels opening onto the middle band, where the bank logic and the merger
run. The two feedback banks end the macro rows, bank 0 on the south edge and
bank 1 on the north, both MY with their pins east onto open rows. A first
floorplan put them back to back at the centre of the middle band, where they
stood in the west-to-east data flow and global routing overflowed along
their north edge. The lane result logic and the output registers are at the
east edge. The slice is 152 um wide, with a middle band of about 50 um, and
the west (coalescer) side has 60% of the width that the macro rows leave.

Sizes and margins
-----------------

Utilization is standard-cell area plus macro area over the core area, as the
flow and the sign-off checks count it. The slice's macros take 4 x 375.1 + 8 x
351.1 + 2 x 280.9 = 4,871 um2. At 63% the slice core is ``(4,871 um2 + cell
area) / 0.63``, and the cell area is set by first synthesis. With a first
estimate of 9,000 um2 of cells that is about 22,000 um2, for example 160 x 138
um. Four slices with three channels of at most 12 um and the corridor make the
west arm about 190 um wide and 600 um tall, so the die is about 380 x 600 um.
The top's macros take 4 x 375.1 + 4 x 1,404.5 = 7,118 um2, which leaves most
of the southeast quarter for the return buses and their repeaters.

A slice has about 1,350 pins, 923 of them on the west edge for the request at
16 lanes, about 0.15 um apart over 138 um, spread over two layers.

Size of the top
---------------

The requirements estimate the top's own logic at about 30,000 instances. The
top built at commit 63e401e (``make final LEVEL=rfu_top FLOW_THREADS=8``) is
well over that, with 49,719 standard cells after synthesis and 70,138 after
routing, macros, slices, taps and fill not counted. The counts below are from
``scripts/cell_breakdown.py build/rfu_top`` on that build. The netlist is flat,
so flops and clock gates are grouped by their instance names, and each unnamed
logic cell is counted with the nearest flop, macro or output port that it
feeds.

.. list-table:: Synthesized cells of the top (63e401e)
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Module (instances)
     - Flops
     - Clock gates
     - Logic
     - Total
     - Inverters at flop outputs
   * - request ports (``g_pipe[k].u_req_port``)
     - 7,384
     - 4
     - 14,869
     - 22,257
     - 7,377
   * - fabric engine and AXI (``u_fabric``)
     - 1,187
     - 3
     - 5,028
     - 6,218
     - 1,093
   * - L2 stages, miss registers and fills (``u_l2``)
     - 1,377
     - 16
     - 3,962
     - 5,355
     - 731
   * - result ports (``g_pipe[k].u_rsp_port``)
     - 1,368
     - 4
     - 2,769
     - 4,141
     - 1,364
   * - L2 banks and valid flops (``u_l2.g_bank[b]``)
     - 1,028
     - 0
     - 3,094
     - 4,122
     - 1,196
   * - write-back table (``u_writeback``)
     - 1,659
     - 24
     - 1,483
     - 3,166
     - 186
   * - crossing FIFOs (``u_read_fifo``, ``u_wb_fifo``, ``u_fill_fifo``,
       ``u_done_fifo``)
     - 1,640
     - 20
     - 727
     - 2,387
     - 284
   * - L2 input queues (``u_l2.g_queue[k]``)
     - 764
     - 16
     - 245
     - 1,025
     - 122
   * - repeaters (``g_pipe[2]`` and ``g_pipe[3]``, ``u_up`` and ``u_down``)
     - 454
     - 0
     - 468
     - 922
     - 452
   * - resets (synchronizers, regional reset registers, ``slice_started``)
     - 52
     - 0
     - 34
     - 86
     - 22
   * - L2 arbiter (``u_l2.u_arbiter``)
     - 4
     - 0
     - 30
     - 34
     - 5
   * - top level, driving output ports directly
     - 0
     - 0
     - 6
     - 6
     - 0
   * - all
     - 16,917
     - 87
     - 32,715
     - 49,719
     - 12,832

Two things make the top larger than the estimate. The request ports hold 45%
of the cells. Each pipe's port register carries a 921-bit main register and a
921-bit skid entry, so that ``reqK_ready`` comes from a flop as the interface
specification requires, and the main register takes a two-level select in
front of every bit. The flops that synthesis may use have only an inverted
output (the kit's flop with a true output has no scan version), and every
register is kept at the polarity that the RTL gives it, so nearly every flop is
followed by an inverter (12,832 of the 32,715 logic cells).

The layout leaves 21,048 cells of its own and removes 629 of the synthesized
ones, mostly buffers at placement and select gates that repair rebuilt at the
clock tree stage. Each stage gives its new
cells names of its own, and the table counts them by name in the stage
databases of the same build.

.. list-table:: Cells added by the layout of the top (63e401e)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Kind (instance names)
     - Placement
     - Clock tree
     - Global route
     - ECO
     - In the final layout
     - Delay cells among them
   * - port buffers (``input*``, ``output*``)
     - 4,885
     - 0
     - 0
     - 0
     - 4,885
     - 3,824
   * - hold buffers (``hold*``)
     - 0
     - 2,690
     - 921
     - 112
     - 3,723
     - 3,461
   * - rebuffering (``rebuffer*``)
     - 6,440
     - 533 added, 1,253 removed
     - 523 added, 339 removed
     - 0
     - 5,904
     - 4
   * - slew and load repair (``load_slew*``)
     - 702
     - 11 added, 52 removed
     - 4,498 added, 29 removed
     - 0
     - 5,130
     - 3
   * - wire length repair (``max_length*``)
     - 23
     - 9 removed
     - 2
     - 0
     - 16
     - 0
   * - rebuilt logic (``remap*``)
     - 0
     - 499
     - 111 added, 30 removed
     - 0
     - 580
     - 0
   * - clock tree buffers (``clkbuf_*``)
     - 0
     - 789
     - 0
     - 0
     - 789
     - 0
   * - tie cells split per load (named after the load)
     - 21
     - 0
     - 0
     - 0
     - 21
     - 0
   * - synthesized cells removed
     - 144
     - 439
     - 46
     - 0
     - 49,090 left
     - 0

The ECO stage inserted no port buffer of its own (``port_buffer_*``) on this
build, and the final stage adds only fill. The clock tree stage turns the
input port buffers into delay cells where an input misses hold, which covers
3,823 of the 3,890 input buffers, and 3,461 of the 3,723 hold buffers are
delay cells too. Hold therefore accounts for about 7,500 of the cells that the
layout adds.

The port budgets leave, after the 3% uncertainty, 389 ps from a west pin to
the request register (689.6 - 280 - 20.7), 359 ps from the result register to
an east pin (689.6 - 310 - 20.7), and 427 ps on each side of the AXI registers
(909 - 455 - 27.3). The macro timing views are typical only (clock to data 218
ps, setup 50 ps), so slack through a macro is an estimate and is taken with a
10% derate. The read cycle into s3 then has 689.6 - 20.7 - 240 = 429 ps for
the join, the tag compare, the valid flop and the wire.

Macro power is taken as 3 mW for each 256x34, 256x32 and 128x64 and 6 mW for
each 256x128, which is 42 mW a slice and 36 mW at the top. With an estimated
20 to 30 mW of logic on 0.022 mm2 a slice draws about 2.8 to 3.3 W/mm2, up to
twice the 1.6 W/mm2 at which an M8 and M9 mesh drops about 1.3% on this kit.
The 3% static drop per rail is therefore split as 0.75% in the slice, whose
own grid from the M1 rails to M5 and M6 straps is short and dense, and 2.25%
at the top, whose M7 straps tap every M6 strap of each slice and whose M8 and
M9 mesh is fed from the straps under every bump.

The bump array over the unit is taken as 43.2 um square, with VDD and VSS
alternating along rows and columns and a 20 um pad at each bump, since the
specification gives neither figure. Each pad feeds every M9 strap of its net
that runs under it. M8 and M9 carry pairs of 1.6 um straps every 5.4 um, the
widest that the deck's 1 um spacing for long wires allows. Sign-off draws a
hardened block's current at the middle of each of its supply pin shapes. With
whole M6 straps as the slice's pins, every slice's current entered the top on
its middle line, and the top dropped 2.46% on VDD and 2.74% on VSS
(``runs/r11_top_drop.rst``). The slice therefore draws its M6 pins only where
the top's M7 straps cross them, 338 a net, and the current spreads over the
taps as it does in the metal. In a trial of that change the top dropped 1.60%
on VDD and 1.49% on VSS, with the worst point at the L2 tag macros, and the
slice 0.66% of its own (``runs/r14_slice_tap_pins.rst``), so the two add to
less than 2.3% on either rail.

Cell kinds at release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The table below splits each level's synthesized cells into five kinds, and
each cell is counted once, as the first kind that fits it. Flops and clock
gates (ICG) go by cell type. An inverter at a flop output is an inverter whose
input is a flop's QN. A hold select lies on a path of at most two cells from a
flop's QN, or from the output of its inverter, to the D pin of the same flop.
The path passes through no adder and no XOR or XNOR cell, so a counter's
increment is not taken for a hold. The rest is other logic. Macros, slices,
fill and taps are not counted. A flop is behind a clock gate when its clock
net leads back to a gate's GCLK through buffers and inverters only. In the
final netlist a scan hop is direct when the QN net of one chain flop is the SI
net of the next.

.. list-table:: Cell kinds of release 1.1 (r19)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Slice, 1.1 (before)
     - Top, 1.1 (before)
   * - Flops
     - 12,546
     - 16,917
   * - Clock gates
     - 33
     - 87
   * - Inverters at flop outputs
     - 5,979
     - 12,832
   * - Hold selects
     - 6,983
     - 10,003
   * - Other logic
     - 27,690
     - 9,880
   * - Synthesized cells
     - 53,231
     - 49,719
   * - Flops with a hold select
     - 6,437 (51.3%)
     - 6,607 (39.1%)
   * - Flops behind a clock gate
     - 9,237 (73.6%)
     - 9,702 (57.4%)
   * - Scan flops in the final netlist
     - 12,540
     - 16,889
   * - Scan flops whose QN is the next SI (direct hop)
     - 10,491 (83.7%)
     - 15,503 (91.8%)
   * - Scan flops whose QN drives an inverter that is the next SI
     - 0
     - 0
   * - Hops through other buffers, delay cells or inverters
     - 2,037
     - 1,380
   * - Chain heads
     - 12
     - 6

Both columns come from r19, the clean run of commit 29c5227 that signed off
release 1.1. The slice's column was made by ``python3
scripts/cell_breakdown.py build/min_lod/rfu_slice --no-stages``, which reads
``synth/rfu_slice.v`` for the synthesized cells and ``6_final.v`` with
``scan_chains.txt`` for the gated flops and scan hops. The slice's layout is
1.0's with the ECO's cells, so its synthesized netlist is the patched RTL's
synthesis that the ECO matched its cones against, not a netlist that was
placed. The top's column was made by ``python3 scripts/cell_breakdown.py
build/min_lod/rfu_top --no-stages`` from the same files of the top, which are
byte-equal to those in ``build/rfu_top``. ``build/min_lod`` keeps only the
final stage of each level, so both commands skip the table of cells added by
each stage. The top's flops, gates and logic equal the 63e401e table above
module by module, and the 32,715 logic cells there are 12,832 inverters at
flop outputs, 10,003 hold selects and 9,880 other cells here.

The gated share is the same in the final netlists, where clock tree buffers
stand between gate and flop. Every hop traced back from an SI pin agrees with
the chain order in ``scan_chains.txt``. No SI pin is driven by an inverter on
a flop's QN. The hops that are not direct run through the hold delay cells and
buffers that the layout added, and a few in the slice through two inverters.

.. list-table:: Synthesized cells of the slice (release 1.1, r19)
   :header-rows: 1
   :widths: 28 12 12 14 12 12 12

   * - Module (instances)
     - Flops
     - Clock gates
     - Inverters at flop outputs
     - Hold selects
     - Other logic
     - Total
   * - coalescer (``u_coalescer``)
     - 3,556
     - 5
     - 475
     - 307
     - 9,386
     - 13,729
   * - skid queue (``u_queue``)
     - 3,371
     - 4
     - 2,293
     - 3,388
     - 3,674
     - 12,730
   * - feedback merger (``u_merger``)
     - 2,981
     - 17
     - 1,005
     - 1,059
     - 7,130
     - 12,192
   * - residency banks (``u_bank0`` to ``u_bank3``)
     - 1,324
     - 4
     - 1,122
     - 1,024
     - 2,673
     - 6,147
   * - lane results (``u_result``)
     - 341
     - 2
     - 494
     - 355
     - 4,129
     - 5,321
   * - miss queue (``u_miss``)
     - 687
     - 1
     - 412
     - 570
     - 600
     - 2,270
   * - configuration (``u_config``)
     - 276
     - 0
     - 175
     - 280
     - 82
     - 813
   * - slice level
     - 4
     - 0
     - 0
     - 0
     - 16
     - 20
   * - resets (``u_reset_sync``, ``u_west_reset_sync``, ``u_east_reset_sync``)
     - 6
     - 0
     - 3
     - 0
     - 0
     - 9
   * - all
     - 12,546
     - 33
     - 5,979
     - 6,983
     - 27,690
     - 53,231

Release 1.2: area and power recovery
------------------------------------

Release 1.2 is a respin from the RTL. It takes 1.1's minimum LOD clamp into
the RTL and recovers cells and power in three ways, with the top's ports, the
bench's latencies and the storage of the request ports unchanged (design
review P1 to P4): registers stored at their complement where that drops the
inverter behind the flop, one level of select in the request port's main
register, and clock gates on the wide registers that hold.

Register polarity
~~~~~~~~~~~~~~~~~

The kit's flops have only an inverted output, so a register whose readers
need its value gets an inverter behind the flop. The synthesis tool may store
a register's complement itself, but only under its free register policy, and
it was tried on the top with the request port changed (commit 8ceec37 with
the request port of 210e555; trial folders, not kept):

.. list-table:: Polarity trial on the top
   :header-rows: 1
   :widths: 26 12 62

   * - Synthesis
     - Cells
     - Checks
   * - Stored polarity kept, request port's main register declared
       inverted in the RTL
     - 45,897
     - equivalence proved; sign-off ``equiv``, ``rtl`` and ``gatesim`` pass
       (6, 6 and 24 items); scan shift passes; routes with setup met and hold
       +4.75 ps
   * - The tool's choice, registers free
     - 42,713
     - equivalence and scan shift pass, but the tool joined equal
       registers: ``rsp0_valid`` came from the reset synchronizer through a
       gate, no longer from a flop of its own, and the global route missed
       by 110 ps there, so no layout was finished for the other checks
   * - The tool's choice, registers kept
     - 47,247
     - equivalence, scan shift, sign-off ``equiv`` and ``rtl`` pass;
       1,284 cells more than the first row's select alone (45,963)

So the tool's choice is not used, and complemented registers are declared in
the RTL, named ``_n`` with a comment. In the flat build of the whole top the
tool did not fold the inverted select of the request port into its gates (66
cells saved of about 3,700); synthesized apart, where the tool still rewrites
such selects, the four request ports take 14,880 cells instead of 18,352. The
request port is therefore a module of its own (``rfu_top_req_port``) that
synthesis builds apart (``SYNTH_KEEP``), and so is the slice's residency bank
(-1,447 cells). Built apart, the result ports saved 670 cells, but their
registers drifted away from the output pins and pipe 3's outputs missed by 70
ps at global route, so they stay in the flat build. Stored inverted, the far
slices' fill repeaters and the L2's fill registers drove their long wires from
the flops themselves and missed by 98 ps, so those stay true as well.

Registers are stored inverted where it saved cells in a synthesis of the
whole level: the request ports' main registers, the merger's write-back
pipeline, the RMW stages' copies of the last write, the miss request and fill
slots, the coalescer's pass fields copied from s1, the result spare lanes and
the fold group in the slice; the L2 fill registers of the near slices, the
AXI write payload and read request fields, the L2 banks' valid bits, the far
slices' queue entries, the fabric's slot addresses, the fill and done
crossing words, the write-back staging register and the L2's held line at
the top. Registers that feed a comparison keep an inverter in either
polarity, because the tool feeds the compare from the stored value.

Request port
~~~~~~~~~~~~

The main register loads whenever it is free (``!main_valid || out_ready``),
from the skid entry when that is full and from the pin otherwise. Its select
has one level, and its hold comes from a clock gate whose enable is the
occupancy flop and the slice's ready, itself a flop in the slice across one
wire. What the slice sees on its data pins while valid is low may change from
cycle to cycle; the slice loads them only with valid. The power figures
assume a sender that holds the payload while valid is low, as the bench's
driver does. A sender that changes it on idle cycles makes this register and
the slice's free input slot toggle with it, where 1.1 held them (review V1);
no power run with such a sender was made. The result ports keep a
held main register, because their ready is a pin and their payload is
cleared in reset.

Clock gates
~~~~~~~~~~~

The rule and its exceptions are in Scan and clock gating above. The slice
gained 78 gates (33 to 111) and the top 42 (87 to 129). The share of flops
behind a gate, in synthesis and in the final netlists alike:

.. list-table:: Flops behind a clock gate
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Release 1.1 (r19)
     - Release 1.2 (r22)
   * - ``rfu_slice``
     - 9,237 of 12,546 (73.6%)
     - 11,902 of 12,546 (94.9%)
   * - ``rfu_top``
     - 9,702 of 16,917 (57.4%)
     - 15,125 of 16,917 (89.4%)

The flops that stay ungated are registers under 8 bits, the flag arrays, the
result ports' main registers and the slice's output register, the fabric's
slot data and mask, and the registers that load every cycle (pipeline
stages, repeaters, synchronizers).

Outline
~~~~~~~

At 63% from 1.2's synthesized cell area (7,448 um2 against 1.1's 8,178) and
the macros' 4,871 um2, the slice's core would take 19,555 um2. At the
aspect ratio of 0.86 that is 129.7 um high, below the minimum height of 137
um, so the core stays 137.16 um high and would only grow narrower (142.7 um
against 151.2). No 2.16 um step of height is gained, so the slice keeps 1.1's
outline (153.36 x 139.32 um), now set in its config.mk, the top's channels
stay 11.88, 9.72 and 11.88 um, and the slice's x origin stays 17.28 um
(review P4). The smaller cell area in the same outline left the slice's
placement at 0.70 too tight at its pin edges, so its density target is 0.64.

Cells before and after
~~~~~~~~~~~~~~~~~~~~~~

Both columns come from ``scripts/cell_breakdown.py`` (``make cell-kinds``) on
the clean runs' builds: release 1.1 from r19 (commit 29c5227), release 1.2
from r22. Kinds are those of Cell kinds at release 1.1 above.

.. list-table:: Synthesized cells by kind
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Kind
     - Slice 1.1
     - Slice 1.2
     - Top 1.1
     - Top 1.2
   * - Flops
     - 12,546
     - 12,546
     - 16,917
     - 16,917
   * - Clock gates
     - 33
     - 111
     - 87
     - 129
   * - Inverters at flop outputs
     - 5,979
     - 2,785
     - 12,832
     - 3,426
   * - Hold selects
     - 6,983
     - 1,825
     - 10,003
     - 2,375
   * - Other logic
     - 27,690
     - 28,687
     - 9,880
     - 16,521
   * - Synthesized cells (the synthesis report)
     - 53,231
     - 45,968
     - 49,719
     - 39,380

In the top, other logic grew because the request ports' selects, built
apart, take their inverters into their gates, and those gates count as other
logic. By module, the top's request ports went from 22,257 cells (63e401e's
table) to 14,879; the slice's skid queue from 12,730 to 9,180 and its merger
from 12,192 to 11,053.

Cells that the layout adds
~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout adds port buffers, repair, hold and clock tree cells to what
synthesis gave. Counted in the final layouts by ``scripts/cell_breakdown.py``
(its stage table, by the names that each stage gives its cells) on r19's
rebuild of release 1.0's levels, whose top is 1.1's (the ECO added 606 cells
to 1.1's slice), and on r22's:

.. list-table:: Cells in the final layouts by origin
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Origin
     - Slice 1.0
     - Slice 1.2
     - Top 1.1
     - Top 1.2
   * - synthesized, as left in the layout
     - 52,019
     - 45,516
     - 49,090
     - 38,946
   * - port buffers
     - 1,346
     - 1,347
     - 4,885
     - 4,887
   * - hold buffers and delay cells
     - 3,286
     - 3,295
     - 4,430
     - 9,431
   * - rebuffering, slew, load and wire repair
     - 5,444
     - 4,916
     - 11,050
     - 10,009
   * - rebuilt logic
     - 661
     - 0
     - 580
     - 443
   * - clock tree buffers
     - 521
     - 678
     - 789
     - 956
   * - tie cells and others
     - 13
     - 15
     - 21
     - 21
   * - placed cells
     - 63,290
     - 55,767
     - 70,845
     - 64,693

In the slice the layout added about as many cells as before, so the 6,503
fewer synthesized cells came through. At the top the hold buffers doubled
and took back about half of the 10,144 cells that synthesis saved: 7,010 of
them end on the D pins of the request ports' flops, against 2,522 in 1.1. The
request register now sits behind a clock gate, whose clock arrives later
than the ungated one, so the paths from the request pins to it need more
delay at the fast corner. The placed count of the top still fell by 6,152.

Size of the unit
~~~~~~~~~~~~~~~~

The requirements estimate the unit at about 310,000 placed instances, 70,000
a slice and 30,000 at the top. Release 1.2 places 55,767 cells a slice and
64,693 at the top (r22, ``make checks``, Vt share), 287,761 in all with the
four copies, 7% under the estimate; release 1.1 placed 63,830 and 70,845,
326,165 in all. The slice is under its estimate because the recovery took a
seventh of its cells (clock gates in place of hold selects, fewer
inverters); the top is more than twice its estimate because each request
port keeps a skid entry so that ready comes from a flop (7,384 flops for 4
ports of 923 bits), because every flop still needs a scan flop, and because
the layout adds about 25,000 cells of buffering, hold and clock tree to the
top's 39,380 synthesized cells. The plan's estimate of the top's size is
therefore corrected to about 65,000 placed cells, and the unit's to about
290,000.

Release 1.3: 1.6 GHz speed grade
--------------------------------

Release 1.3 closes the design of release 1.2 at a faster grade: ``clk_core``
at 625.0 ps at SS, 0.63 V, 100 C, with a setup uncertainty of 18.75 ps (3%)
and 8 ps for hold. The RTL, the outlines, pins, macros, bank map, channels
and slice origins are 1.2's, and so are the hit latency of exactly 7 cycles
and every beat rate of 100%. A die closed at 625 ps also meets 689.6 ps,
since every port delay and bound is fixed in picoseconds or is the period.

Budgets at 625 ps
~~~~~~~~~~~~~~~~~

With the port delays fixed, every setup slack of a 1.2 layout loses 62.65 ps
(64.6 ps of period less 1.95 ps of uncertainty). Timed at 625 ps, 1.2's
layouts missed on 6,035 flat endpoints (runs/r24), most of them request
inputs at the top (-48.4 ps), the known risks in the slice (-21.9 ps at
worst) and the slice's result and configuration paths (-31 ps).

.. list-table:: Budgets of release 1.3
   :header-rows: 1
   :widths: 30 30 40

   * - Budget
     - Value
     - Reason
   * - Slice pins: outside the pin
     - 406 ps (65%)
     - On 1.2's layouts the slice needed 213 to 215 ps on its request and
       ``rsp_ready`` inputs and 168 to 176 ps on its outputs, against
       625 - 406 - 18.75 = 200 ps; the top used more than 406 ps only on
       the results from ``u_slice3`` (487 ps). LVT and SLVT cover both, so
       the split stays, and flat timing judges it.
   * - Slice pins: hold floor on inputs
     - 10 ps
     - As 1.2.
   * - ``rst_core_n``, top's pin to the slices' pins
     - 300 ps (layout mode)
     - 1.2's top took 340 ps with the bound, 407 ps without.
   * - ``rst_core_n``, slice pin to its synchronizers
     - 325 ps (the cycle less the 300 ps outside)
     - The pin is referred to the ideal edge, not to the slice's mean
       register arrival, which put its own tree (about 250 ps) inside the
       bound.
   * - Crossings between ``clk_core`` and ``clk_fabric``
     - 625 ps
     - The faster clock's period.
   * - AXI port
     - 455 ps outside, 427 ps inside
     - Unchanged (909 - 455 - 27.3).

The known risks were budgeted from their 1.2 slacks less 62.65 ps: bank
words to 16 lanes -53.2 ps, the feedback register-file read -48.7 ps, the
tile compare -28.3 ps, the read cycle -11.1 ps and the read address -1.3 ps.
All five were met without RTL changes (runs/known_risks.rst).

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis maps every logic cell to LVT; RVT is read only for the clock gate
that the RTL instantiates, which the layout's repair sizes to LVT. The
layout's setup repair sizes to LVT first, and a second round may take SLVT
cells on what is still short, so that SLVT stands only where LVT leaves a
path short. The clock tree uses LVT buffers: an SLVT tree in the slice had
about 30 ps less insertion (226 to 239 ps against 253 to 272 ps), worth about
3 ps of derate on a port path, and the slice met its goals without it.

.. list-table:: SLVT share at each stage (``scripts/vt_share.tcl``, r25 layouts)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Placed
     - Clock tree
     - Global route
     - Final
   * - ``rfu_slice``
     - 0.0%
     - 13.7%
     - 11.9%
     - 11.9%
   * - ``rfu_top``
     - 0.0%
     - 18.0%
     - 15.5%
     - 15.2%

Both stay under the limit of 25%.

Clock insertion
~~~~~~~~~~~~~~~

The slice's tree serves 12,546 flops and 14 macros in 151 x 137 um and
reaches its flops at 236 to 281 ps at SS (mean 247 ps). The top's tree
reaches the slices' clock pins at about 215 ps, so the slices' flops sit at
448 to 501 ps, and the top balances its own 14,580 flops to them (456 to 532
ps, mean 506 ps). These are the insertion targets of each level: the slice's
is set by its area and its gates, the top's by the distance to ``u_slice3``
(271 um from the arbiter) plus the slice's own tree.

The request and result ports' budgets count from the mean arrival with no
common-path credit, so the 5% derates take about 50 ps of a port path at
the top. The request inputs also need about 60 ps of delay at FF for hold
with a minimum input delay of 0 ps. In 1.2 that delay was an RVT delay cell
of 119 ps at SS; 1.3 pads hold with LVT delay cells, whose SS delay is less
for the same FF delay. Clocking the request ports' gates from an earlier net
of the tree was tried and dropped: they clock half of the top's flops, so the
mean arrival moved with them (runs/r25).

Drop
~~~~

The static drop of 3% is shared out as 1.0% in the slice and 2.0% at the top.
At 1.45 GHz the slice dropped 0.66% and the top 1.58%. At 1.6 GHz the
dynamic part rises by 10% and the LVT and SLVT cells add leakage, which
would take the slice over 1.2's 0.75%.

Cells that the layout adds at 625 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted by ``make cell-kinds`` (the stage table of
``scripts/cell_breakdown.py``) on r25's layouts, which are r26's, against
r22's:

.. list-table:: Cells in the final layouts by origin
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Origin
     - Slice 1.2
     - Slice 1.3
     - Top 1.2
     - Top 1.3
   * - synthesized, as left in the layout
     - 45,520
     - 46,628
     - 38,946
     - 39,117
   * - port buffers
     - 1,347
     - 1,348
     - 4,887
     - 4,884
   * - hold buffers and delay cells
     - 3,295
     - 8,951
     - 9,431
     - 15,540
   * - rebuffering, slew, load and wire repair
     - 4,916
     - 5,405
     - 10,009
     - 11,144
   * - rebuilt logic
     - 0
     - 0
     - 443
     - 188
   * - clock tree buffers
     - 678
     - 692
     - 956
     - 1,126
   * - tie cells
     - 11
     - 11
     - 21
     - 22
   * - placed cells
     - 55,767
     - 63,035
     - 64,693
     - 72,021

Hold cells are most of the growth. LVT flops have a shorter clock-to-output
than RVT ones, so more short paths need delay at FF, and each level now keeps
more hold in hand because sign-off read hold a few ps below the flow
(runs/r25). At the top, 9,445 of the 15,540 end on the request ports' registers
(7,740 of 9,431 in 1.2). The unit places 324,161 cells with its four slices,
5% over the requirements' estimate of 310,000.
