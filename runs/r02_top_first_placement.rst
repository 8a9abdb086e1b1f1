r02: top placement and its RTL paths
====================================

The top was first placed with stand-in slice views (a register on every port
bit, 160 x 138 um). It missed ``clk_core`` by 368 ps.

.. code-block:: text

   u_l2.fill_state -> u_l2.fill_state        -367 ps (37-fanout net, ~1 ns of logic)
   u_core_reset_sync -> req0_ready            -294 ps (one synchronizer gating both edges)
   rst_core_n -> u_slice3 recovery            -183 ps

The L2 was rebalanced (miss-register compare moved to stage 2 with forwarding,
the held fill registered, the tag compared together with its parity), each
pipe's ready and result valid got a reset synchronizer of its own, and each
region took its synchronous reset from its own register (f1ecf3b). With the
real slice views from its clock-tree stage the clocked paths of the top were at
-25.5 ps at placement, all of them wire from slice 1 to the result pins, and no
``clk_fabric`` path failed. The top's own cells fell from 59,423 to 45,264 with
the same port behaviour, because the payload registers are now clock gated
instead of held by selects.

The top remains over the requirement's estimate of about 30,000 instances of
its own. Most of the excess is the request port registers with a skid entry
(about 3,700 flops and their selects), which keep ``reqK_ready`` from a flop.
