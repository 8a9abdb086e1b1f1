r21: release 1.2, layouts on the way to the clean run
=====================================================

Release 1.2 is a respin from the RTL (doc/plan.rst, Release 1.2). Each trial
below ran in a clone of the named commit under ``/var/cache``, with
``make layouts`` (both levels to GDS, ``FLOW_THREADS=8``) or the level's
``make final`` (``FLOW_THREADS=4`` in the first trials), and was judged at
global route (the route stage's own line ``route: overflow markers N, setup
S, hold H``) and in the final stage's corner reports. A trial that differs
from its commit in a working-tree file says so. None of these layouts is
released; the clean run's are.

.. list-table::
   :header-rows: 1
   :widths: 10 18 30 42

   * - Trial
     - Commit
     - Change tried
     - Result and cause
   * - L1a
     - 70d2a11
     - slice gates, request port, slice residency bank built apart; top flat
     - slice 49,981 cells, top 44,285; both levels closed (top final setup
       met, hold +4.3 ps). The top's cells were over the goal of 42,000.
   * - L1b
     - 70d2a11, ``SYNTH_KEEP=rfu_top_port_reg`` at the top
     - both port registers synthesized apart
     - top 40,233 cells; global route -72.7 ps, 5 overflow markers, on
       ``g_pipe[3].u_rsp_port.main_data`` to ``rsp3_lod``: built apart, the
       result registers stood some 40 um further from their pins. The
       equivalence checker found the placed top (``make equiv
       EQUIV_STAGE=4_cts``) equivalent.
   * - L2a
     - 2b92a5f
     - slice split gates and polarity, top polarity
     - slice global route with 20 overflow markers, one track over, at the
       request and result pin edges (x 8 to 15 um and 125 to 137 um), setup
       +8.9 ps
   * - L2r
     - 2b92a5f, ``-routability_driven`` in the placement script
     - routability-driven global placement
     - no change at all (20 markers): the placer did not enter its
       routability mode
   * - L2d
     - 2b92a5f, ``PLACE_DENSITY=0.64``
     - slice placement density 0.70 to 0.64, since the cell area fell from
       8,178 to 7,448 um2 in the same outline
     - 1 marker, setup +2.8 ps, hold +4.5 ps at global route; routed with no
       violation (kept in e1c72ab). Top: global route -71.5 ps on pipe 3's
       fill repeater to slice 3 and on pipe 3's result outputs
   * - L2e
     - 0b80db8
     - only the request port built apart (``rfu_top_req_port``)
     - result outputs met; global route -97.6 ps on pipe 3's fill
       repeater to the slice, stored inverted, so that the flops drove both
       long wires themselves
   * - L2f
     - 0b80db8, fill repeater stored true
     - the far slices' fill repeaters and L2 fill registers true again
     - global route -61.8 ps on ``rsp2_lod[41]``, one past the stage's entry
       limit of -60 ps
   * - L2g
     - as L2f, ``DETAIL_ROUTE_MIN_SETUP=-75``
     - detailed routing entered from -61.8 ps
     - closed after detailed routing and the ECO stage: setup +27.7 ps slow,
       hold +4.2 ps fast (kept in 7fd66ba)
   * - L3
     - 7fd66ba
     - the whole of the above, ``make layouts`` and ``make checks``
     - both levels closed; own checks pass but flat timing: ports setup
       -40.0 ps slow, func, from ``rst_core_n`` to
       ``u_slice0/u_east_reset_sync`` (407 ps at the top to the slice's pin,
       309 ps inside the slice, against one cycle)
   * - L4
     - 7fd66ba, SDC trials
     - a share of the cycle for ``rst_core_n`` in the slice's SDC
     - failed: with the share as an input delay, the pin's paths to the
       valid and ready outputs had none left (-234 ps); as a bound to the
       synchronizers' clear pins, the slice's budget is taken against the
       mean clock arrival and read -257 ps. With a bound of 340 ps at the
       top instead, pipe 3's fill repeater read -150.6 ps at global route:
       it stood beside the L2 in every layout (median y 262 to 285 um
       against the slice's fill pins at 556 um)
   * - L5
     - 7fd66ba, repeater placement
     - repeater flops moved to the middle of their wires after global
       placement (454 flops)
     - global route -34.9 ps with 5 markers; final setup +3.7 ps slow (the
       340 ps bound itself), hold +4.6 ps; flat timing slow, func: ports
       setup +14.2 ps, registers +24.2 ps (kept in 9916578, with the bound
       read in the layout alone)
