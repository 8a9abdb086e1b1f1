r17e: equivalence of the routed top
===================================

Runs
----

``make equiv LEVEL=rfu_top`` (2 threads) was run on three tops: the layout of
63e401e in this repository's build (``make final LEVEL=rfu_top
FLOW_THREADS=8``), and the tops of 63e401e and e2f256f rebuilt in scratch
clones with 2 threads. Before the fix each gave no answer, and with it each
proved. ``make equiv LEVEL=rfu_slice`` was run on both clones as well.

.. list-table::
   :header-rows: 1

   * - Layout
     - Before (exit, time)
     - With the fix (commit 96b42ce)
   * - 63e401e, 8 threads
     - 2, 536 s
     - 0, 17 s
   * - 63e401e, 2 threads
     - 2, 511 s
     - 0, 19 s
   * - e2f256f, 2 threads
     - 2, 512 s
     - 0, 16 s
   * - 63e401e at ``EQUIV_STAGE=3_place``
     - 2
     - 0, 16 s
   * - the slice, both clones
     - 0, 19 s
     - 0, 20 s and 21 s

Cause
-----

Synthesis removes 41 registers whose outputs nothing reads, most of them the
address bit 0 chain of the write-back path (``u_writeback.entry_payload``,
``u_wb_fifo.entry``, ``u_fabric.slot_addr``, ``g_queue[*].u_queue.entry``)
and ``link_rst[0]`` and ``link_rst[1]``, and records them in its register
ladder as removed. The reference built from the RTL keeps them: 17,045
registers against 17,004 in the netlist (16,917 flops and 87 clock gates).
The check reads the ladder only from stage netlists that it can elaborate,
and the top's stages instantiate ``rfu_slice`` without defining it, so its
log said that it read none of them and left the ladder out. It then searched for the register relation unaided and ran out of budget.
No layout stage was involved: from the floorplan to ``6_final`` the top holds
the same 16,917 flop names as the synthesis netlist. The stages swap
flops for scan flops and resize cells, but clone, merge or rename none. The
32 s proof on e2f256f in an earlier run was on a synthesis netlist that no
longer exists (the top was synthesized again when the slice's views changed).
The rebuilt e2f256f fails the same way, so that proof was the unaided search
succeeding on another netlist.

Fix
---

The reference's box declarations (``ref.v.boxes``) are appended to each copy
of the synthesis stages before the compare (``tools/equiv.mk``). The slice's
file holds only its header, so nothing changes there. Hints guide the search
and are checked, so they cannot turn a wrong netlist into a pass. With one
gate of the 63e401e netlist changed from NOR2 to OR2, the check reported
NOT-EQUIVALENT (exit 1).

Not done
--------

The stages ``4_cts`` to ``5_2_eco`` were not compared one by one with the
fix. The stages ``3_place`` and ``6_final`` were compared, and both prove.
