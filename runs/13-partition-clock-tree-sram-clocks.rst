Partition clock tree with the SRAMs on the register tree
=======================================================

The partition was synthesized again from the committed RTL (17,330 cells without ABC buffers,
2,501 flops) and placed with the flow of run 12 (WNS -0.01 ns at detailed placement, 63% of the
core). The clock tree was then rebuilt for three things that run 12 left open: the insertion
delay, the SRAM clock pins and the read path of way 0.

Insertion delay
---------------

With buffers 100 um apart the register tree was nine to ten ``buf_16`` deep, and the mean clock
arrival at the registers was 1.67 ns at the slow corner, against the plan's 1.2 ns. Trial trees on
the same placed database, measured as sign-off measures them (the mean of early and late
arrival at each register's clock pin):

.. list-table::
   :header-rows: 1

   * - buffer distance, cluster diameter
     - least (ns)
     - mean (ns)
     - most (ns)
   * - 100 um, 50 um (run 12)
     - 1.50
     - 1.67
     - 1.81
   * - 200 um, 50 um
     - 1.32
     - 1.51
     - 1.63
   * - 200 um, 100 um
     - 1.25
     - 1.44
     - 1.60
   * - 300 um, 100 um
     - 1.20
     - 1.40
     - 1.51

The flow now builds the tree with buffers 200 um apart and clusters up to 100 um across
(``CTS_BUF_DISTANCE``, ``CTS_CLUSTER_DIAMETER``), still at most eight sinks a buffer. What is
left above 1.2 ns is the gated branches. The tree builder balances every free register against
the line-buffer and read-data clock gates, whose own subtrees add a gate and two to four buffers,
and it puts delay buffers ahead of the free tree to match them::

   0.108 ^ clk (in)
   0.179 ^ delaybuf_6_clk/X (sg13g2_buf_16)
   0.139 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)

SRAM clock pins
---------------

The tree builder put the five SRAMs (ten clock pins, ``A_CLK`` and ``A_BIST_CLK``) on a macro
tree of their own, which reached them up to 0.41 ns after their read registers. The SRAM clock
pins are now taken off the clock before the tree (``flow/scripts/port_pre_cts.tcl``). After the
tree, ``flow/scripts/port_post_cts.tcl`` joins each SRAM's two pins to the nearest net of the
free register tree whose driver switches at least 20 ps before the earliest of that SRAM's read
registers, on a net with room under the fanout limit of 8::

   u_way0/g_way.u_macro clock pins on clknet_5_28__leaf_clk_regs: driver at 1.080 ns, read registers from 1.221 ns, 115 um away
   u_way3/g_way.u_macro clock pins on clknet_5_15__leaf_clk_regs: driver at 1.144 ns, read registers from 1.273 ns, 199 um away

The flow SDC is then read again against the tree and the repair runs, as before.

Read registers
--------------

After placement the read registers of ways 0 and 1 stood in band M2 and those of the tag partly
in bands N and S, so each read crossed one or two SRAM strips before its register. They are now
placed and fixed at the floorplan, in the two rows beside their SRAM's pins under the ``A_DOUT``
pin that each reads (``flow/scripts/port_keepouts.tcl``). A fence (``dbRegion``) of two or three
rows was tried first and stopped the global placer at once (GPL-0304, a step length of nan).

Result
------

Timing in func mode at the slow corner with placement parasitics, after the repair against the
tree:

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock pin, run 12 (ns)
     - read registers, run 12 (ns)
     - read slack, run 12 (ns)
     - clock pin (ns)
     - read registers (ns)
     - read slack (ns)
     - input setup slack (ns)
   * - tag
     - 1.724
     - 1.584 to 1.766
     - 0.581
     - 1.195
     - 1.283 to 1.427
     - 1.313
     - 0.745
   * - way 0
     - 1.732
     - 1.460 to 1.627
     - 0.326
     - 1.103
     - 1.221 to 1.507
     - 1.364
     - 0.616
   * - way 1
     - 1.617
     - 1.576 to 1.628
     - 0.521
     - 1.105
     - 1.219 to 1.508
     - 1.347
     - 0.621
   * - way 2
     - 1.629
     - 1.482 to 1.629
     - 0.995
     - 1.176
     - 1.290 to 1.357
     - 1.355
     - 0.755
   * - way 3
     - 1.762
     - 1.461 to 1.631
     - 0.764
     - 1.171
     - 1.282 to 1.354
     - 1.373
     - 0.269

The registers' clock arrives from 1.10 to 1.51 ns, 1.36 ns on average, so every register lies
within 0.26 ns of the mean. Func mode reads WNS -0.042 ns and TNS -0.24 ns, with hold at +0.120
ns. The repair inserted 203 hold buffers and 21 setup buffers. The seven remaining setup misses
end on the enables of the read-data and demand clock gates, whose clock comes 0.6 to 0.7 ns ahead
of the registers that launch them (a gate is balanced against the subtree behind it).
