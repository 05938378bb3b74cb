Closing run of release 1.1 on the kit's cell library 0.1.4 (run 56)
===================================================================

Run 56 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit ab39d3d
with an empty build folder (02:38 to 04:08 UTC, 90 min, 8 flow threads, exit 2). Every stage
read the kit's standard-cell Liberty (revision 0.1.4), and the partition was built against the
budgets of ``sdc/fra_port/budgets.sdc``. The run did not close. fra_port ends SIGNOFF FAIL on
setup alone (27 checks pass), and creamery_fra ends SIGNOFF FAIL on the level check alone, which
fails because the partition does (29 checks pass). Flat timing misses setup, and ``make
budget-check`` finds 6 of 80 class and placement figures over budget. Every other own check
passes. Release 1.1 was therefore not made.

Partition setup
---------------

All 38 failing endpoints are fed from the AHB inputs at their 3.7 ns budget::

  u_slave/u_read_data_gate/u_cell/GATE (sg13g2_slgcp_1)           7.43    7.84   -0.41 (VIOLATED)
  u_line_buffers/unread[3]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)       8.23    8.63   -0.41 (VIOLATED)
  u_line_buffers/older[2]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)        8.26    8.66   -0.40 (VIOLATED)
  u_line_buffers/write_pending[3]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1) 8.23    8.56   -0.33 (VIOLATED)
  u_request_table/req_prefetch_line[12]$_DFFE_PN0P_/D             8.13    8.28   -0.15 (VIOLATED)

The address compare against the line buffers (xnor, nand4, nor, nand3) and the buffered hit
signal take about 2.5 ns, and the read-data clock gate is clocked 0.95 ns ahead of the mean. The
ECO rounds moved the partition from -0.71 ns on the routed base to -0.49 ns before the last
round and -0.413 ns at sign-off. Their skew repair left the clock gate and the request lines,
because the registers behind them have too little slack of their own.

With 0.1.4 this AHB path does not fit in one cycle across both levels. Release 1.0's netlists
miss it by 0.134 ns flat (run 52), and the top's side of the AHB inputs takes 3.58 to 3.70 ns of
the partition's budget in every build since (runs 53, 55 and 56). Three builds have tried it: release
1.0's partition with a 3.6 ns budget (-0.117 ns, run 53), run 55 with 3.7 ns and a 6.3 ns
request budget (-0.29 ns after its last sizing) and run 56 with 3.7 and 5.9 ns (-0.413 ns). A
shorter decode of the AHB address in the RTL, or an earlier arrival at the top's pin than its
3.3 ns budget, is what is left. Neither was in the work order's reach in this run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 50 (release 1.0, 0.1.3)
     - run 56 (0.1.4)
   * - partition setup, slow
     - +0.0014 (``ahb_haddr[7]`` into ``unread[3]``)
     - -0.413 (``ahb_haddr[7]`` into the read-data clock gate, 38 endpoints)
   * - partition hold, fast
     - 0.025
     - 0.031 (a line-buffer word into ``u_way3``)
   * - top setup on the views, slow
     - +0.116 (``u_port0`` into ``flash_addr[5]``)
     - +0.100 (``ahb1_haddr[7]`` into ``u_port1``)
   * - top hold, fast (func, shift)
     - 0.067, 0.039
     - 0.121, 0.083 (``ahb3_haddr[11]`` into ``u_port3``)
   * - top port skew, clock slew
     - 0.207 ns, 61 ps
     - 0.188 ns, 63 ps
   * - flat setup, slow (func, mbist)
     - +0.025
     - -0.314 (``ahb1_haddr[7]`` into ``u_port1``'s read-data clock gate, TNS -12.40)
   * - flat hold, fast (func, shift)
     - 0.024, 0.051
     - 0.025, 0.074
   * - functional SRAM paths, slow
     - 0.846
     - 0.568
   * - partition utilization
     - 56.26% (402,534 um2 of cells)
     - 56.89% (411,738 um2 of cells)
   * - die
     - 7.247 mm2
     - 7.247 mm2
   * - power, partition and top
     - 39.07 mW, 167.44 mW
     - 40.10 mW, 171.75 mW
   * - IR drop of both levels
     - 0.28%
     - 0.30%
   * - mutants, partition and top
     - 28/30 and 17/20, 27/30 and 15/20
     - 28/30 and 17/20, 27/30 and 15/20 (survivors not compared with run 50's)

Port classes
------------

The top's side of each partition port class, worst placement, from ``make budget-check``.
Run 50's figures are its final netlists timed with 0.1.3 and counted the same way, against the
budgets of release 1.1 (run 50 itself was built against release 1.0's, which gave the request
outputs 4.0 ns and the test pins 3.6 ns).

.. list-table::
   :header-rows: 1

   * - class
     - budget, min. / max.
     - run 50, latest at slow
     - run 56, latest at slow
     - run 50, earliest at fast
     - run 56, earliest at fast
   * - ``ahb_*`` in
     - -0.15 / 3.7
     - 3.656 (``u_port0``)
     - 3.702 (``u_port1``), over
     - -0.079
     - -0.092
   * - ``ahb_*`` out
     - 0.0 / 3.6
     - 3.450
     - 3.415
     - 0.111
     - 0.105
   * - ``fill_*`` in
     - 0.0 / 3.4
     - 3.226
     - 2.845
     - 0.070
     - -0.048 (``u_port2``, shift), under
   * - request out
     - 0.0 / 5.9
     - 6.065 (``u_port0``)
     - 6.113 (``u_port0``), over
     - 0.393
     - 0.360
   * - acknowledges in
     - 0.0 / 3.3
     - 2.255
     - 2.154
     - 0.208
     - 0.038
   * - ``ctl_*`` in
     - 0.0 / 3.8
     - 3.592
     - 3.804 (``u_port0``), over
     - 0.076
     - -0.026 (``u_port2``, shift), under
   * - ``rst_n`` in
     - 0.0 / 3.5
     - 3.314
     - 2.832
     - 0.604
     - 0.259
   * - ``ctl_done`` out
     - 0.0 / 3.3
     - 3.088
     - 3.154
     - 0.281
     - 0.506
   * - test in
     - 0.0 / 5.4
     - 5.254
     - 5.333
     - 0.136
     - 0.079
   * - test out
     - 0.0 / 6.2
     - 6.120
     - 5.713
     - 0.157
     - 0.151

In run 56 the partitions' registers are clocked 0.23 to 0.35 ns after the top's (2.502 ns at
slow against 2.730 to 2.855 ns), where release 1.0's were 0.06 to 0.14 ns after (2.752 against
2.809 to 2.891 ns). Counted from the partition, every output of the top's side gets that much
later and every input that much earlier, which is what pushes the request outputs over and the
earliest fill and ``ctl_*`` arrivals under. The clk pins arrive at 1.28 to 1.55 ns at slow and
0.54 to 0.68 ns at fast (earliest to latest of the four), against 1.36 to 1.59 and 0.59 to 0.72 ns in
release 1.0. The full table is in ``make budget-check``'s output.

The check was seen to fail on a bad input: with the request outputs' budget narrowed to 4.0 ns it
names all four placements (``make budget-compare BUDGET_FILE=...``), and with every budget widened
to -1.0 / 7.0 ns it passes.

What else was run on this build
-------------------------------

- ``make view-margins`` and ``make view-compare`` (integration notes, Check arcs of the
  partition views): the check arcs lack 0.10 to 0.23 ns at setup and 0.04 to 0.07 ns at hold.
- The top's antenna check now covers the 1,316 nets that end on a partition input, since the
  partition's LEF states its pins' antenna areas, and passes. ``make handoff-checks`` reads both
  LEFs' antenna areas back and passes.
- ``make integration-figures`` and the pictures and chain tables come from this build.
- ``make top-checks-bad`` on this build, from commit 7f56d8a (the same design files): every own
  check failed on its bad input, the budget case and the two view cases among them.
- With ``signoff/pending`` in place, ``signoff run --only slack`` of the partition and ``--only
  levels,slack`` of the top read OPEN, not FAIL.
- Not run: ``signoff run --release``, since both levels fail.
