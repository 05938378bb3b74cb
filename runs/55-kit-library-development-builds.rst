Development builds on the kit's cell library 0.1.4 (runs 54 and 55)
===================================================================

Both runs were ``make signoff`` (without ``--record``) from clean checkouts on one build folder
each, with 8 flow threads. They were stopped once their partitions showed what to change, so
neither reached sign-off. The changes went into the next commit.

Run 54 (commit f049489) was the first build with the kit's Liberty at every stage and the
budgets of ``sdc/fra_port/budgets.sdc`` as first set. Its partition read -0.737 ns at
``scan_out[0]`` after the tree, against a 6.2 ns output budget that leaves 0.88 ns inside. The
scan chains were threaded in rows that ended on the east side, so the last flop of a chain stood
up to 900 um from its scan pin on the west edge. The run was stopped at detailed routing. Since
then the last row of each chain runs east to west (``flow/scripts/scan_stitch.tcl``), and both
levels buffer their ports with ``sg13g2_buf_4``.

Run 55 (commit 277974e) had those changes. After the tree the partition was as close as run
50's, and its top, placed on views written from the partition's tree database (``make
port-abstract PORT_ABSTRACT_SOURCE=4_cts``, then ``make top-place``, 3 threads), had more setup
slack at placement than run 50's top:

.. list-table::
   :header-rows: 1

   * - stage (flow's estimate, slow)
     - run 50 (0.1.3)
     - run 55 (0.1.4)
   * - partition after the tree, WNS / TNS / endpoints
     - -0.418 / -8.8 / 24
     - -0.391 / -14.0 / 70
   * - partition before ECO rounds 1, 2 and 3 (sign-off's parasitics)
     - -0.20, -0.12, -0.13
     - -0.50, -0.41, -0.38
   * - partition after round 3's sizing
     - +0.055
     - -0.292
   * - top at placement, ideal clocks
     - +0.64
     - +0.86

Every one of run 55's remaining partition misses ends at ``u_request_table``'s line registers
(worst ``req_prefetch_line[16]``). The ECO's skew repair gives input-path registers a later
clock, but it left these, because their outputs had only 0.04 to 0.22 ns of slack against the
request budget of 6.3 ns (0.78 ns inside the partition). A request line register is where the
AHB input path and the request output path meet: 3.7 ns of AHB budget, the stream detector's
logic, the register, the output and the top's request path must fit in two cycles. The budget of
the request outputs became 5.9 ns, which gives the partition room for later clocks on those
registers and asks the top's request path for 0.27 ns more than release 1.0's top gave with
0.1.4 (6.17 ns at ``u_port0``). Run 55 was then stopped, and the closing run 56 started from
that commit. Run 55's top was carried on alone, at low priority, to see the top on 0.1.4.
