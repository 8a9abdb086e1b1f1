Known timing risks
==================

The plan named five places where the design was expected to be short of
time at 1.45 GHz, and each was given extra stages, copies or a placement to
meet it. This record measures what margin each one has left on the final
layouts, so that a later layout shows at once whether any of them has come
back.

Runs
----

``make reports`` runs ``scripts/known_risks.tcl`` twice at the slow corner
(SS, 0.63 V, 100 C) in func mode, with propagated clocks, each level's SPEF
and the derates and uncertainty of its SDC:

* the slice alone, from ``build/rfu_slice/6_final.v`` and its SPEF, with
  ``constraints/rfu_slice.sdc``, for the four risks inside the slice,
* the top flat with its four slices, each with its own SPEF, with
  ``constraints/rfu_top_func.sdc``, for the hand-offs between the slices and
  the arbiter, as ``make check-flat-timing`` loads it.

The figures below are from ``make reports`` at commit 4d017ee on the layouts
of r18, the clean run ``make signoff SIGNOFF_THREADS=6 SIGNOFF_ARGS=--record``
at commit a7859fe, which builds both levels with ``FLOW_THREADS=8``. Its slice
is identical to that of r15s. Each risk is found by the register names of the
RTL, so a renamed register stops the script with an error rather than a blank
row. The script writes a table (``risks/<level>_slow.txt``) and the full path
of each row (``risks/<level>_slow.paths``).

Results
-------

Slack is the worst setup slack of the risk's paths. "After start" is the
path from the startpoint's output to the endpoint, so for a macro it leaves
out the access time.

.. list-table:: Slice risks, SS, func (``rfu_slice`` alone)
   :header-rows: 1
   :widths: 22 10 12 56

   * - Risk
     - Slack (ps)
     - After start (ps)
     - Worst path
   * - Read address (s1 to the macro pins)
     - +61.4
     - 418.5
     - ``u_coalescer.s1_beat[184]`` to ``u_bank1.u_tag.u_macro/addr_in[2]``
   * - Read cycle, bank 0
     - +51.6
     - 310.4
     - ``u_bank0.u_tag.u_macro/rd_out[31]`` to ``u_queue.g_skid[1].entry[560]``
   * - Read cycle, bank 1
     - +67.8
     - 296.7
     - ``u_bank1.u_tag.u_macro/rd_out[30]`` to ``u_queue.g_skid[0].entry[561]``
   * - Read cycle, bank 2
     - +65.0
     - 303.2
     - ``u_bank2.u_tag.u_macro/rd_out[30]`` to ``u_queue.g_skid[2].entry[562]``
   * - Read cycle, bank 3
     - +83.2
     - 273.3
     - ``u_bank3.u_tag.u_macro/rd_out[31]`` to ``u_queue.g_skid[1].entry[563]``
   * - Read cycle, data halves alone
     - +150.1
     - 221.7
     - ``u_bank0.u_data_hi.u_macro/rd_out[30]`` to ``u_queue.head_q[62]``
   * - Tile compare (120 lane pairs)
     - +34.4
     - 469.5
     - ``u_coalescer.read_slot[114]`` to ``u_coalescer.s1_match_low[98]``
   * - Bank words to 16 lanes
     - +9.5
     - 516.7
     - ``u_queue.head_q[231]`` to ``u_result.out_q[75]``
   * - Feedback read-modify-write
     - +14.0
     - 346.8
     - ``u_merger.u_fb_bank0.u_macro/rdata_out[10]`` to
       ``u_merger.u_rmw0.write_data[8]``
   * - the same, forwarding alone
     - +23.2
     - 524.6
     - ``u_merger.u_rmw0.write_word[1]`` to ``u_merger.u_rmw0.write_data[8]``

.. list-table:: Slices to the arbiter, SS, func (top flat)
   :header-rows: 1
   :widths: 12 12 10 10 56

   * - Slice
     - From the arbiter
     - Up (ps)
     - Down (ps)
     - Worst path
   * - ``u_slice1``
     - 21.2 um, nearest
     - +202.4
     - +211.1
     - up: ``u_slice1/u_east_reset_sync.rst_out_n`` to
       ``u_l2.g_queue[1].u_queue.count[2]``
   * - ``u_slice0``
     - 74.2 um
     - +96.5
     - +174.0
     - up: ``u_slice0/u_east_reset_sync.rst_out_n`` to a write-back queue
       clock gate
   * - ``u_slice2``
     - 129.1 um
     - +133.4
     - +116.2
     - down: ``g_pipe[2].u_down.g_stage.data_q[11]`` to
       ``u_slice2/u_miss.fill_in_data[11]``
   * - ``u_slice3``
     - 280.3 um, farthest
     - +64.5
     - +34.5
     - down: ``g_pipe[3].u_down.g_stage.data_q[13]`` to
       ``u_slice3/u_miss.fill_in_data[13]``

Distance is from the mean position of the arbiter's cells to the nearest
point of the slice. The legs between the repeaters and the L2 keep +166.5 ps
(up) and +225.4 ps (down) for ``u_slice2`` and +205.6 ps and +244.1 ps for
``u_slice3``. A few lines of the report::

    u_slice3/up     64.5  558.2  440.3  u_slice3/u_east_reset_sync.rst_out_n$_DFF_PN0_/QN  g_pipe[3].u_up.g_stage.valid_q[0]$_DFF_P_/D
    u_slice3/down   34.5  574.6  437.1  g_pipe[3].u_down.g_stage.data_q[13]$_DFF_P_/QN     u_slice3/u_miss.fill_in_data[13]$_DFF_P_/D

What each risk cost
-------------------

Read cycle. A lookup takes two cycles. In s2 the grants select each bank's
index and tag and the wire carries them to the macro pins. In s3 the macro
reads (218 ps typical, 240 ps with the 10% derate), the tag is compared and
the hit goes into the bank stage. The index select has its own copy of the
grants (``s1_index_grant``, 64 flops), since the valid pick waits on it. The
256 valid flops of a bank are picked in two steps, 16 of them beside the
macro address and one of those after it with a one-hot copy of the index, so
no 256-way select stands in the read cycle. The two data halves join with no
select. Each bank group (38 x 42 um) puts the tag array back to back with the
high data half, with its pins facing the middle band where the bank stage
sits. In every bank the worst path runs from the tag array through the
compare into the bank's hit bit (``entry[560]`` to ``entry[563]``), while the
data halves alone keep 150.1 ps. Bank 0's path after the macro is 37 ps
longer than bank 3's. The read cycle has 51.6 ps left, and all of it rests on
the typical macro view.

Tile compare. The all-pairs compare of the lanes' 44-bit words has a stage
of its own, s1, one of the 7 cycles of the hit latency. Each pair's match is
kept in two halves of the word (``s1_match_high`` and ``s1_match_low``, 240
flops), joined only in the next cycle's lane cover. The select between the
two input slots is driven by 131 copies of one flop (``read_slot``), six for
each lane's address, so that no flop fans out to all 768 address bits. It
has 34.4 ps left.

Bank words to 16 lanes. The four 64-bit bank words fan out from the bank
stage to every lane in s4. Each lane picks its nibble in every bank word
first and the bank last, so its two bank bits drive one small select, and
the lane results are folded into the result register last. ``rsp_ready``
is kept on the last gate before each result bit by two kept nets
(``out_next`` and ``out_stay``). The lane logic stands at the east edge
beside the result pins. With +9.5 ps this is the least margin of any
register path in the slice, and the slice's sign-off setup figure (+8.1 ps,
r15s) is on ``rsp_ready`` into the same register.

Feedback read-modify-write. The release's 128x64 RAM is single-port, so the
feedback store uses the two-port ``fakeregfile_128x64``. The read misses the
write waiting in the write register and the write that commits at its own
edge, so both are forwarded field by field into the merge stage. The two
feedback banks end the macro rows with their pins east onto open rows,
after a first floorplan that put them in the middle band overflowed. The
read from the macro has 14.0 ps left and the forwarding alone 23.2 ps. The
read figure, like the read cycle's, is an estimate from the typical view.

Slices to the arbiter. The slices that are more than a cycle of wire from the
L2 logic, ``u_slice2`` and ``u_slice3``, have a repeater register in each
direction of their hand-offs (``REPEATER`` in ``rfu_top``), 454 flops in the
routed netlist. This adds one more cycle of latency on a miss, which the
credits absorb. Their wires run down a corridor about 24 um wide east of the
slice column. The farthest slice keeps 34.5 ps on its down leg, from the
repeater to the slice's fill register, and 64.5 ps up. In every slice the
worst up path is the reset gate on the valid outputs (``u_east_reset_sync``),
not the payload. ``u_slice1``, the nearest, keeps more than 200 ps both ways,
and ``u_slice2``, at 129 um, keeps more with its repeaters than ``u_slice0``
does at 74 um without one.

Not checked
-----------

Only setup at SS in func mode was measured. Hold, the other corners and the
shift mode are left to sign-off and ``make check-flat-timing``. The slice
risks were measured on the slice alone, not on each of its four instances in
the flat top. Paths through the macros use their typical views with a 10%
derate, so the read cycle and the feedback read figures are estimates. The
fabric domain and the port paths are not among these risks. When the
layouts are rebuilt, ``make reports`` gives the new figures and this table
should be refreshed from them.

Release 1.3 at 625 ps
---------------------

``make reports`` on the layouts of r25 (built by 5657612 with
``FLOW_THREADS=8``; the final DEFs are byte for byte those of the clean run
r26) measured the same risks with the 625 ps constraints. The plan's deficits
are 1.2's slacks less 62.65 ps. No RTL changed: LVT synthesis, SLVT in the
layout's repair and the repair keeping the synthesized logic closed all five.

.. list-table:: Slice risks at 625 ps, SS, func (``rfu_slice`` alone)
   :header-rows: 1
   :widths: 30 14 14 42

   * - Risk
     - Plan's deficit (ps)
     - Slack (ps)
     - Worst path
   * - Read address (s1 to the macro pins)
     - -1.3
     - +67.9
     - ``u_coalescer.s1_beat[140]`` to ``u_bank3.u_data_hi.u_macro/addr_in[6]``
   * - Read cycle, bank 0 (banks 1 to 3: +54.3, +54.1, +51.7)
     - -11.1
     - +46.0
     - ``u_bank0.u_tag.u_macro/rd_out[25]`` to ``u_queue.head_q[560]``
   * - Tile compare (s1)
     - -28.3
     - +33.1
     - ``u_coalescer.read_slot[13]`` to ``u_coalescer.s1_match_high[56]``
   * - Bank words to 16 lanes (s4)
     - -53.2
     - +15.3
     - ``u_queue.head_q[166]`` to ``u_result.out_q[94]``
   * - Feedback read-modify-write, register-file read
     - -48.7
     - +28.8
     - ``u_merger.u_fb_bank0.u_macro/rdata_out[37]`` to ``u_merger.u_rmw0.write_data[37]``
   * - Feedback forwarding
     - -
     - +33.2
     - ``u_merger.u_rmw1.write_word[2]`` to ``u_merger.u_rmw1.write_data[28]``

At the top, flat with its four slices, the worst hand-off between a slice and
the arbiter is ``u_slice3`` down, +73.7 ps, from a fill repeater register to
the slice's fill register. The macros' views are typical only, so the read
cycle and the feedback read are estimates. Hold, the other corners and the
shift mode were not measured here; ``make check-flat-timing`` covers them.
