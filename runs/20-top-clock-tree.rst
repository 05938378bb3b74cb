Top clock tree against the partitions
=====================================

The top's clock tree was built on the abstract of the partition after its own tree (the views of
run 12, ``ABSTRACT_SOURCE=4_cts``), then the top was routed on the same views. The partition's
view gives its insertion delay as clock tree paths on ``clk``: 1.46 to 1.77 ns at the slow corner
and 0.74 to 0.96 ns at the fast one. Every figure here rests on that abstract and is an estimate.

Balance
-------

The tree builder reads those paths and delays the top's registers to match. After the tree, the
post-tree script reads the flow SDC again and reports the balance at both corners (the partition's
registers taken midway between its earliest and latest)::

   Top registers: mean clock arrival 3.317 ns (slow)
   u_port0/clk: pin 1.655 ns, its registers 3.322 ns, top registers -0.005 ns from them (slow)
   u_port3/clk: pin 1.666 ns, its registers 3.333 ns, top registers -0.016 ns from them (slow)

At the slow corner the top's registers sat within 25 ps of every partition's, but at the fast
corner they came 0.3 ns early, and the AHB inputs, which pass straight from the top's pins to the
partitions, missed hold by 0.13 ns after hold repair::

   u_port3/ahb_hready (fra_port)           1.68    1.55   -0.13 (VIOLATED)

Two causes add up. The tree builder hung the clk pins of ``u_port0`` and ``u_port3`` on leaves
840 and 870 um away. That wire's delay (0.29 ns) is the same at both corners, while the
partition's own tree shrinks to half at the fast corner. And the top's balancing delay is a chain
of ``sg13g2_buf_16`` with almost no load, which shrinks to 0.37 of its slow delay, against 0.51
for the partition's tree. The setup slack of the same inputs at the slow corner (0.22 ns) leaves no
room for hold buffers that cost 2.2 times their fast delay at the slow corner.

The post-tree script now puts a repeater at least every 200 um on each partition's clock feed, so
that delay is in cells that scale like the partition's. The hold miss fell to 0.08 ns after the
tree and was repaired after global routing.

.. list-table::
   :header-rows: 1

   * - corner
     - top registers against the partitions' (ns), before
     - after the feed repeaters
   * - slow
     - -0.025 to +0.003
     - -0.058 to +0.015
   * - fast
     - not measured
     - -0.213 to -0.097

Stray leaves
------------

The top's 138 ungated registers are spread along the whole band. Sign-off's clock check then
failed at the typical corner::

   fail slew/func/typ_1p20V_25C: 233.96 ps (at most 150), u_arbiter/ack[5]$_DFF_PN0_/CLK; 4 of 686 pins over

The leaf behind it drove ``u_arbiter/ack[5]`` at x = 1,948 um and three MBIST pass registers at
x = 117 to 155 um from a buffer at x = 1,117 um. The post-tree script now groups the registers of
a leaf that lie over 150 um from its buffer and gives each group a buffer of its own (40 of them).
The clock check then passed, with 72 ps of slew at the typical corner.

Routing
-------

Global routing first overflowed (1,176 edges, 994 of them on Metal3) over ``u_port0``. The test
pins had been placed level with the partitions' west pins, which nothing can reach across a
partition, so the wires crowded the 10 um margin beside ``u_port0``. The partitions' scan inputs
now take the west edge beside the strip above the partitions, every other test pin the west edge
of the band, and global routing has no overflow.

The stock repair after global routing then stopped on a repeater that it had put in a channel
between partitions, 500 um from a free row::

   [ERROR DPL-0036] Detailed placement failed.   (wire10252)

That repair now runs in an own hook with the displacement that placement allows, and antenna
repair follows it. Filler cells placed ahead of the router left no room for the router's own
antenna diodes, so fill is placed after routing, as the stock flow does. The metrics report after
global routing had not ended after five minutes and is skipped (``SKIP_REPORT_METRICS``).

Sign-off on the abstract
------------------------

``signoff run --only timing,layout,logic`` on the routed top read the fill bus 0.3 ns worse than
the repair had, because a fanout buffer of the smallest size drove 266 fF::

   fail setup/func/slow_1p08V_125C: -0.20638 ns (at least 0), u_flash_port/fill_line[14]$_DFFE_PN0P_/Q to u_port0/fill_line[14]
        8  266.3058    1.6604    1.3424    5.2405 ^ fanout10297/X (sg13g2_buf_1)

The scan stitcher names each port buffer after its port (``scan_out[24]_buffer``). The parasitics
reader takes the brackets for a bus index, which left eight nets unannotated and stopped the power
check. The post-tree script renames them. With setup, slew and load repaired with margin
(``SETUP_SLACK_MARGIN`` 0.3, ``SLEW_MARGIN`` 50, ``CAP_MARGIN`` 30), the last run on this abstract
read:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
     - failing items
   * - 20a
     - first route
     - -0.171
     - -0.032 (shift)
     - parasitics, slack, clocks (slew)
   * - 20b
     - local clock buffers, renamed port buffers
     - -0.206
     - -0.005 (shift)
     - slack
   * - 20c
     - repair with margin
     - +0.207
     - -0.004 (shift)
     - slack (hold in shift, 2 endpoints)

Run 20c routed with no DRC marker and no antenna violation, 12,608 cells of 165,149 um2 beside
the four partitions (4,866,569 um2), 1,982 mm of signal wire with 312 um on TopMetal1. The
remaining miss is ``ahb3_haddr[19]`` into ``u_port3`` in shift mode at the fast corner, where the
flow, which times only ``clk``, does not repair. The hold margin is now 0.10 ns.
