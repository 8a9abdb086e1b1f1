r24: release 1.2's layouts at 625 ps, the baseline of release 1.3
=================================================================

Release 1.3 must close clk_core at 625.0 ps where 1.2 signed off at 689.6 ps.
Before any 1.3 layout, we timed 1.2's routed layouts against the 1.3
constraints, so that every later run has a "before" column. The layouts are
those of the clean run r22 (commit 8d0c096, ``make signoff``), read through a
folder of links to its build. No layout was rebuilt and no flow stage ran.

The constraints were those of the work tree at commit f6bfa98 with its
uncommitted 625 ps edits: period 625.0 ps, setup uncertainty 18.75 ps, the
slice's port budgets at 406 ps outside the pin, ``rst_core_n`` in the slice
referred to the ideal edge with 300 ps outside and the cycle as its bound,
the top's layout-mode bound of 300 ps from ``rst_core_n`` to the slices'
pins, and the clock crossings at 625 ps. The shift mode is unchanged. These
three files are byte for byte the ones committed since in 5657612 (sha256
``b68e7fae`` for ``rfu_slice.sdc``, ``e88cd514`` for ``rfu_top_func.sdc``,
``7aedd92e`` for ``rfu_top_shift.sdc``). Hold constraints did not change.

Runs
----

Every session ran by hand with the settings that ``mk/checks.mk`` and
``mk/reports.mk`` give for ``BUILD`` set to a folder of links to r22's build,
two sessions at a time with ``-threads 2`` each:

* flat timing as ``make check-flat-timing`` runs it (``scripts/flat_timing.tcl``,
  the top alone in OpenROAD for the port delays, then flat in OpenSTA) at
  both corners in both modes,
* ``flow/scripts/corner_report.tcl`` in OpenROAD for each level alone, as the
  final stage runs it, at both corners in func, shift and the flow's layout
  mode,
* ``scripts/known_risks.tcl`` and ``scripts/port_groups.tcl`` in the router's
  timer, as ``make report-risks`` and ``make report-ports`` run them,
* the new ``scripts/slack_classes.tcl`` in OpenSTA, through the new
  ``make report-classes`` (command below), for the slice alone, the top alone
  with the slice's Liberty views, and the top flat with its four SPEFs, and
  by hand for the layout mode at SS::

    make -j2 BUILD=<r22 build> REPORTS_DIR=<out>/reports \
        -o <each of REPORT_LAYOUTS> report-classes

The ``-o`` options keep make from looking at the layouts' own rules.

``slack_classes.tcl`` takes the environment of ``flat_timing.tcl``. It puts
each failing endpoint in the class of its worst path, and also in every port,
slice pin and known-risk class that has another failing path to it, so a
class is not hidden behind a worse one at the same register. Its table gives
the count, the worst slack and the VT share of the distinct cells on the
worst path of each endpoint of the class (launch and capture registers
included, clock tree left out). For the worst path of each class it splits
the slack into its terms, and the derate part is measured as the change in
slack with the clock derates set to 1.0. A path that it can't place in a
class, or an input it can't read, stops it with exit 2. With a missing slice
SPEF it stopped as it should::

    slack_classes: can't read .../selftest/missing.spef    (exit 2)

Results
-------

Only setup at SS fails, and only in func. Hold at FF passes in every
session (flat: registers +4.6 ps, ports +5.6 ps), and shift passes at both
corners with the same figures as r22.

.. list-table:: Worst slack by session (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Session
     - Setup SS, func
     - Hold FF, func
     - r22 at 689.6 ps (setup / hold)
   * - slice alone (``corner_report``)
     - -31.1
     - +6.0
     - +7.5 / +5.8
   * - top alone (``corner_report``)
     - -48.4
     - +4.6
     - +13.6 / +3.5
   * - flat, registers (``flat_timing``)
     - -38.5 (TNS -14,628)
     - +4.6
     - +24.2 / +4.6
   * - flat, ports (``flat_timing``)
     - -48.4
     - +5.6
     - +14.2 / +5.6

The r22 column gives the levels' sign-off figures and the flat figures of
r22's ``make checks``. The flat session at SS fails 6,035 endpoints, the slice alone 373 and the
top alone 4,640. The table below is the flat session's (four slices, so a
slice class counts each slice), with the slice's own port classes from the
slice alone. No SLVT cell is used anywhere, so the SLVT share is 0 in every
class.

.. list-table:: Failing setup endpoints by class, SS, func
   :header-rows: 1
   :widths: 40 10 12 14 24

   * - Class
     - Endpoints
     - Worst (ps)
     - LVT / RVT (%)
     - Worst endpoint
   * - top request inputs
     - 3,856
     - -48.4
     - 24 / 76
     - ``g_pipe[1].u_req_port.u_reg.skid_data[14]``
   * - top ``rsp_ready`` inputs
     - 490
     - -39.2
     - 85 / 15
     - ``g_pipe[3].u_rsp_port.main_data[150]``
   * - ``u_l2``, mostly fill state to ``s1_word`` (41)
     - 61
     - -38.5
     - 61 / 39
     - ``u_l2.g_bank[2].u_bank.read_valid``
   * - slice ``u_config.fb_base`` to ``u_merger.part_sum``
     - 32
     - -31.0
     - 91 / 9
     - ``u_slice3/u_merger.part_sum[35]``
   * - reset bound, ``rst_core_n`` (top)
     - 4
     - -29.9
     - 74 / 26
     - ``g_pipe[2].u_rsp_reset_sync.rst_out_n``
   * - slice pins, results out (``u_slice3``)
     - 2
     - -29.6
     - 59 / 41
     - ``g_pipe[3].u_rsp_port.main_data[66]``
   * - slice ``head_q[703..759]`` to ``u_result``
     - 376
     - -27.5
     - 99 / 1
     - ``u_slice3/u_result.out_q[93]``
   * - clock crossing, ``u_wb_fifo`` to ``u_fabric``
     - 113
     - -24.9
     - 74 / 26
     - ``u_fabric.slot_data[89]``
   * - ``u_l2.busy`` to ``u_read_fifo``
     - 53
     - -24.2
     - 39 / 61
     - ``u_read_fifo.entry[140]``
   * - top result outputs
     - 22
     - -23.7
     - 79 / 21
     - ``rsp2_lod[80]``
   * - slice ``u_merger`` (merge word to evict value, others)
     - 172
     - -22.8
     - 77 / 23
     - ``u_slice1/u_merger.look_ready_q``
   * - risk: bank words to 16 lanes (s4)
     - 300
     - -21.9
     - 98 / 2
     - ``u_slice2/u_result.out_q[21]``
   * - risk: tile compare (s1)
     - 496
     - -20.5
     - 68 / 32
     - ``u_slice3/u_coalescer.s1_match_low[57]``
   * - ``u_writeback`` entry valid to send registers
     - 29
     - -18.7
     - 42 / 58
     - ``u_writeback.send_data_n[10]``
   * - slice s1 grants and beats to bank valid groups
     - 76
     - -15.2
     - 81 / 19
     - ``u_slice3/u_bank3.read_valid_group[13]``
   * - slice ``rsp_ready`` inputs (slice alone)
     - 50
     - -14.9
     - 95 / 5
     - ``u_result.out_q[44]``
   * - slice request inputs (slice alone)
     - 12
     - -13.2
     - 21 / 79
     - ``u_coalescer.g_slot[0].beat[226]``
   * - risk: feedback merge into ``write_data``
     - 88
     - -12.5
     - 82 / 18
     - ``u_slice1/u_merger.u_rmw0.write_data[21]``
   * - top request port, skid valid to main
     - 23
     - -11.7
     - 14 / 86
     - ``g_pipe[1].u_req_port...main_data_n[156]``
   * - risk: read cycle, banks 0 to 3
     - 32
     - -10.8 (bank 0)
     - 82 / 18 (bank 0)
     - ``u_slice3/u_queue.head_q[560]``
   * - risk: feedback forwarding
     - 4
     - -2.1
     - 93 / 7
     - ``u_slice1/u_merger.u_rmw0.write_data[21]``

A smaller slice group, ``s1_match_high`` into the read clock gate's enable
(24 endpoints, -15.4 ps), is left out of the table. Not failing: the read
address to the macro pins, the feedback register-file read (+41.0 ps in
``known_risks.tcl``), the line/fill, miss and write-back hand-offs and ports,
``req_ready`` and the AXI ports (+136.3 ps). The slice's ``rst_core_n``
passes alone and flat. In the flow's layout mode the slice gives the same
table, and the top alone adds the 300 ps bound to ``u_slice0/rst_core_n``
(-36.3 ps) and ``u_slice3/rst_core_n`` (-6.9 ps). There the pin is reached at
219.2 ps and the view adds 117 ps of setup. The router's timer (``make
report-ports``) reads the result outputs down to -64.9 ps, the early reading
of the reference register that r17 describes.

Terms of the worst port paths
-----------------------------

Clock is the arrival at the launch register (for an input, at the register
the budget refers to) and at the capture register (for an output, at its
reference register, taken late). Derate is the slack lost to the 5% clock
derate, with no common-path credit on any of these paths. HB is the input
hold delay cells.

.. list-table:: SS, func (ps)
   :header-rows: 1
   :widths: 22 8 10 10 8 9 7 8 7 11

   * - Worst path
     - Slack
     - Launch clock
     - Capture clock
     - Derate
     - Budget
     - HB
     - Cells
     - Wire
     - Check, uncert.
   * - ``req1_lod[14]`` (top)
     - -48.4
     - 490.3
     - 413.8
     - 45.1
     - 280
     - 106.5
     - 167.4
     - 3.2
     - 21.2, 18.8
   * - ``rsp3_ready`` (top)
     - -39.2
     - 490.3
     - 436.2
     - 46.3
     - 310
     - 0
     - 223.5
     - 26.0
     - 31.8, 18.8
   * - ``rsp2_lod[80]`` (top)
     - -23.7
     - 511.8
     - 490.3
     - 1.0
     - 310
     - 0
     - 285.5
     - 12.9
     - 0, 18.8
   * - ``rst_core_n`` (top, bound 625)
     - -29.9
     - 0
     - 0
     - 0
     - 0
     - 0
     - 622.8
     - 54.7
     - -22.6, 0
   * - ``req_addr[98]`` (slice)
     - -13.2
     - 250.8
     - 213.9
     - 23.2
     - 406
     - 86.9
     - 57.9
     - 3.3
     - 28.5, 18.8
   * - ``rsp_ready`` (slice)
     - -14.9
     - 250.8
     - 216.8
     - 23.4
     - 406
     - 0
     - 146.3
     - 12.7
     - 22.2, 18.8
   * - ``u_slice3`` results (flat)
     - -29.6
     - 471.3
     - 435.7
     - 41.0
     - -
     - 0
     - 556.9
     - 26.4
     - 23.5, 18.8

On the inputs the derate alone costs 45 ps at the top and 23 ps in the
slice, about as much as the worst slack, because the reference register and
the capture register sit on 490 ps and 414 ps of tree and get no common-path
credit. The request input's HB cell takes 107 ps. On the outputs the
reference is read late as well, so the derate nearly cancels (1.0 ps).

Slice and top split
-------------------

Each hand-off group at the slice pins was timed on its worst path, at SS in
func. The slice's side comes from the slice alone (pin to register with
setup, or clock to pin). The top's side comes from the flat session, on the
slice where it is largest (clock to the slice's first cell, or the slice's
last cell to the top register with setup). The last two columns put both in
the frame of the slice's budget, relative to the register it refers to (250.8
ps, late): the slice's need and the top's share that the top actually uses.
Their sum with the 18.75 ps uncertainty must stay within 625 ps. The slice's
clock root stands 223 to 225 ps later in the flat session than alone.

.. list-table:: Hand-offs, SS, func (ps)
   :header-rows: 1
   :widths: 12 28 8 28 8 8 8

   * - Group
     - Slice's worst path (alone)
     - Slice side
     - Top's worst path (flat)
     - Top side
     - Slice need
     - Top share used
   * - request in
     - ``req_addr[98]`` to ``u_coalescer.g_slot[0].beat[226]``
     - 176.6
     - ``g_pipe[3].u_req_port.u_reg.valid_copy`` to ``u_slice3``
     - 629.9
     - 213.5
     - 153.9
   * - ``req_ready`` out
     - ``u_west_reset_sync.rst_out_n`` to ``req_ready``
     - 418.7
     - ``u_slice3`` to ``g_pipe[3].u_req_port`` main gate
     - 140.9
     - 167.9
     - 309.5
   * - ``rsp_ready`` in
     - ``rsp_ready`` to ``u_result.out_q[44]``
     - 181.1
     - ``g_pipe[3].u_rsp_port.ready_copy`` to ``u_slice3``
     - 800.8
     - 215.1
     - 324.8
   * - results out
     - ``u_east_reset_sync.rst_out_n`` to ``rsp_valid``
     - 421.4
     - ``u_slice3/u_result.out_q[66]`` to ``g_pipe[3].u_rsp_port.main_data[66]``
     - 446.6
     - 170.6
     - 486.9
   * - line/fill in
     - ``fill_data[36]`` to ``u_miss.fill_in_data[36]``
     - 155.4
     - ``g_pipe[3].u_down...data_q[59]`` to ``u_slice3``
     - 830.5
     - 192.1
     - 354.5
   * - miss out
     - ``u_miss.miss_addr_n[15]`` to ``miss_addr[15]``
     - 426.7
     - ``u_slice3`` to ``g_pipe[3].u_up...data_q[77]``
     - 381.6
     - 175.9
     - 417.0
   * - write-back in
     - ``wb_credit`` to ``wb_credit_q``
     - 159.7
     - ``g_pipe[3].u_down.g_stage.valid_q[2]`` to ``u_slice3``
     - 788.8
     - 194.1
     - 312.8
   * - write-back out
     - ``u_east_reset_sync.rst_out_n`` to ``ctl_inv_valid``
     - 421.7
     - ``u_slice0`` to a ``u_writeback`` entry gate
     - 269.8
     - 170.9
     - 387.9

The slice needs 213 to 215 ps on its request and ``rsp_ready`` inputs, which
leaves 392 ps of the 406 ps share, and 168 to 176 ps on its outputs. The top
uses more than 406 ps only on the results to ``u_slice3`` (487 ps), where the
slice's own path of the flat run needs 149 ps and the sum misses by 29.6 ps.
The two sides of a row need not lie on one path, so the sum of a row is a
bound, not a slack.

Not run
-------

The flat session was not run in the layout mode, since ``make
check-flat-timing`` has no such run. The typical corner, sign-off (``signoff
run``) and any drop or power figure were not run. The macros have typical
views only, so the read cycle and feedback figures are estimates.
``known_risks.tcl`` and ``port_groups.tcl`` run in the router's timer, which
differs from OpenSTA by about 1 ps on the slice's risks (bank words -23.0 ps
there, -21.9 ps here) and reads the outputs lower, as above. The top alone
times the slices through their 1.2 views, which were written at 689.6 ps but
hold no constraint of their own.
