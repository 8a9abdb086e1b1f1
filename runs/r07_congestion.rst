r07: congestion and hold buffers at both levels
===============================================

After r05 and r06 the slice stopped at global route with 30 overflow markers
along the north edge of the feedback store, and the top's hold repair added
about 24,500 buffers.

Causes
------

* The feedback store stood back to back at the centre of the slice's middle
  band, in the west-to-east data flow, with about 7 um to the north bank row.
* At the top about 7,400 request-port inputs missed hold by 37 to 47 ps. An
  input counts from the early clock at the mean register and the port register
  captures at its late arrival, and the 5% derates on a 340 ps tree at the fast
  corner cost about 35 ps. Clocking the port registers early did not help:
  they are half of the top's registers, so the mean moved with them, and a
  40 ps lead made the inputs worse (-47 ps against -40).
* About 600 slice outputs into top registers missed hold by up to 84 ps. The
  slice's memories hung on leaf nets up to 36 um away, one BUFx4 leaf reached a
  290 ps slew, and the slice's Liberty then gave 360 ps of insertion, so the top
  clocked its registers too late.
* At the route stage the repair padded paths that already met hold.

Fixes (commit 5602557, 72c65f6)
-------------------------------

* Feedback banks at the east ends of the macro rows, MY, pins east; a taller
  slice (middle band about 50 um, 152 um wide); soft blockages along the macro
  rows' inner edges, at the top's corridor mouth and under the notch.
* The port buffer of an input that misses hold with 150 ps of setup slack to
  spare becomes a ``HB4xp67`` delay cell, which serves both registers behind a
  request bit.
* A clock buffer at each memory's clock pin, fed from the net above its
  nearest leaf. The slice's Liberty insertion fell to about 300 ps.
* Hold repair at global route fixes real violations only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice before
     - Slice after
     - Top before
     - Top after
   * - Overflow markers at global route
     - 30
     - 0 to 5
     - 3
     - 0 to 1
   * - Hold buffers
     - about 5,040
     - 3,430
     - 24,556
     - 5,092
   * - Router violations after detailed route
     - (not routed)
     - 0
     - (not routed)
     - 0

The "after" figures come from a copy of the build with the overflow gate at
10. At 63% the slice's global routes leave zero to five cells one track over,
in different places from run to run, and 61% still left two. Looser layer
reserves gave no markers but 749 router violations. The detailed router
cleared every marker with no violation, so the flow now starts detailed
routing with up to five markers and stops above that.

Not checked here: the incremental global route after repair stores no new
congestion report, so the gate reads the first global route of the stage.
