r05 and r06: first clock trees and global routes
================================================

Both levels went through the clock tree and global routing (commit a5d0a40
flow, f126142 RTL) and both stopped at the flow's gate before detailed
routing, which wants no overflow and setup no worse than -35 ps.

Slice (r05). The tree has 240 to 261 ps of insertion and 21.5 ps of skew.
Setup fell from -60.2 ps at placement to -60.8 after the tree and -72.1 at
global route:

.. code-block:: text

   req_valid -> u_coalescer.g_slot[0].u_gate.u_icg/ENA   -72.6
   req_valid -> u_coalescer.g_slot[1].u_gate.u_icg/ENA   -65.0
   u_queue.head_q -> u_miss.miss_addr                   -41
   u_queue.head_q -> u_result.out_q                     -39
   u_coalescer.s1_match_low                             -34

A port reaches a clock-gate enable, and the gate is clocked about 140 ps
before its registers, while the slice keeps 241 ps of the port's budget.
Global routing left 30 markers of horizontal overflow along the north edge of
the feedback store, which sits in the middle of the west-to-east data band
with about 7 um to the north bank row.

Top (r06), on the slice's clock-tree views. Setup -5.2 ps, hold +6.9 ps, and
3 overflow markers in the corridor east of the slices where the notch begins.
Hold repair added about 24,500 buffers, because the port registers are
clocked about 34 ps after the mean arrival while the input minimum delay is 0.

A throw-away copy with the gate lifted routed both levels in detail with 0
router violations after the top's M8 and M9 straps were given the kit's
spacing (46 violations before), and merged both GDS files. Those figures test
the scripts only and are not in the table.
