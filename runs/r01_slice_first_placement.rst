r01 to r04: slice placement and the RTL paths behind it
=======================================================

The first placement of the slice at full size (``LANES`` = 16, 53,650
synthesized cells, 11,597 registers, core 153.3 x 132.0 um at 62.9%) missed
the clock by 261 ps, far outside the 34 ps (5% of the period) that the plan
allows at placement. Every failing family was RTL depth or fanout, so each
fix went into the RTL and was judged at the next placement.

Failing paths and causes
------------------------

* Request pins to the s0 and spare slots, -287 ps. The pins passed two
  selects before flops that placement put up to 150 um from the west edge.
* The reset gate on the port valids and readies, -122 ps. The slice's single
  reset synchronizer drove 11,000 synchronous reset loads and the gates.
* The bank stage's pop, -137 ps and later -77 ps over 54 endpoints. ``advance``
  steered about 2,500 bits of the skid entries through a 250 ps buffer tree.
* The merger's ``look_ready`` (-143 ps) and write-back address adder
  (``fb_base + 2W`` in one cycle, -123 ps, and the ``wb_addr`` pins).

Fixes
-----

* Two input slots loaded straight from the pins under their own clock gates,
  with the slot pointer copied per byte of each lane (62f863d, 63189a3).
* Port gates with their own synchronizers, ``u_west_reset_sync`` and
  ``u_east_reset_sync`` (62f863d).
* Bank stage apart from a three-entry ring, so a pop moves pointers only, and
  same-line matches of the skid entries kept in flops for the fill (f126142).
  A fill and a pop never meet on one edge, and the slice bench asserts it.
* Merger: same-line matches in flops, the address added in 12-bit parts over
  two cycles, lane fields one-hot (62f863d to f126142).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Cells
   * - r01
     - before 01cb15c
     - -260.6
     - -1,283,945
     - over 3,000
     - 53,650
   * - r03
     - 62f863d
     - -83.2
     - -5,928
     - 280
     - 52,984
   * - r04
     - 63189a3
     - -77.1
     - -1,448
     - 141
     - 54,044
   * - (r05 at placement)
     - f126142
     - -60.2
     - -86
     - 7
     - 51,975

Placement is repeatable for one netlist, but any RTL change moved unrelated
paths by 50 to 90 ps, so each change was judged on the set of failing paths
rather than on one WNS. The slice bench and the merger's own bench passed after
every change, and port traces of f126142 equal those of 63189a3 over 459,374
cycles. No equivalence check was run between the RTL versions.
