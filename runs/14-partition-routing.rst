Partition routing: the strips' side channels
============================================

The partition of run 13 was the first to reach global routing. It overflowed, and did not
converge in any of the runs below, because every wire between the bands must cross the SRAM
strips in the two 70 um side channels.

Global routing
--------------

With the layer adjustments of the top (0.65 on Metal2, 0.5 on Metal3, 0.15 above), the router
ran 30 rounds of overflow repair, then dropped the clock root's non-default rule and started
another 30::

   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
   [INFO GRT-0102] Start extra iteration 1/30

Its congestion report after 15 rounds held 9,187 overflowing gcells, a total overflow of 29,624,
and 8,068 of those gcells were vertical ones with a capacity of 0, that is, over an SRAM. An SRAM
obstructs Metal1 to Metal4, and Metal5 runs horizontally, so a wire can cross a strip only on
Metal2 or Metal4 in a side channel. The overflow lay over every strip:

.. list-table::
   :header-rows: 1

   * - strip
     - nets crossing it (placed, run 13)
     - nets crossing it (read registers fixed)
   * - tag
     - 468
     - 492
   * - way 0
     - 489
     - 500
   * - ways 1 and 2
     - 497 to 545
     - 598 to 624
   * - way 3
     - 473
     - 408

The plan counted about 340 wires across the busiest crossing against about 600 tracks of Metal2
and Metal4 in the two channels. A channel holds 146 tracks on each of the two layers, 584 in
all, and with the adjustments above global routing counted about 350 of them.

Changes
-------

- The read registers were fixed beside their SRAMs' pins (run 13). Before, those of ways 0 and 1
  stood in band M2, and their ``A_DOUT`` wires and the way select crossed the strips. This took
  way 3's crossing from 473 to 408 nets, but the placer then filled band M1 with 999 gates of the
  cache control, and 189 nets now join band M1 to band M2 alone.
- The partition has its own layer adjustments (``flow/scripts/port_fastroute.tcl``): 0.20 on
  Metal2, 0.40 on Metal3, 0.05 on Metal4 and 0.10 on Metal5, so that the channels' vertical
  tracks count nearly whole.
- The clock nets' non-default rules are taken off before global routing, and global routing
  allows the overflow that is left (``-allow_congestion``, also on the flow's incremental
  reroutes, ``flow/scripts/port_global_route.tcl``).
- The incremental repairs at global routing and the antenna rounds are skipped
  (``SKIP_INCREMENTAL_REPAIR``, ``SKIP_ANTENNA_REPAIR``). With the overflow, each incremental
  reroute behind them took from five to over ten minutes, and one antenna round had not ended
  after ten.

.. list-table::
   :header-rows: 1

   * - run
     - overflowing gcells
     - total overflow
   * - top's adjustments, 15 rounds
     - 9,187
     - 29,624
   * - read registers fixed, 0.35 on Metal2 and 0.10 on Metal4, 20 rounds
     - 7,272
     - 12,809
   * - 0.20, 0.40, 0.05 and 0.10, 10 rounds
     - not counted
     - 7,993 (Metal2 2,707, Metal3 187, Metal4 4,889, Metal5 210)

Detailed routing
----------------

Detailed routing was stopped after three passes (``DETAILED_ROUTE_END_ITERATION``), since the
first alone took seven minutes. It follows the global router's guides, so the wires that global
routing left over the SRAMs end as shorts with the SRAMs' obstructions and as spacing errors in
the crowded channels::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 21501 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 14069 violations.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 100% with 13080 violations.

.. list-table::
   :header-rows: 1

   * - violation
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - short
     - 4,260
     - 253
     - 4,368
     - 374
   * - spacing
     - 2,425
     - 43
     - 1,060
     - 190

105 more are cut spacing on Via4, one is a cut short on Via4 and one is off grid on Metal2. They lie along the whole
width, thickest over ways 1 and 2 (3,964 between y = 600 and 800 um). The database was then
filled, streamed to GDS and signed off as it stands.

Cause
-----

The crossing is set by where the placer puts the cache control and the slave, not by the plan's
data flow. Of the nets across ways 1 and 2, 189 join only the middle bands, 87 join band M2 to
band N, and 66 feed the SRAM pins of ways 0 and 1 from band M2. The plan's figure of 340 assumes
that each band holds its own ways' read registers and way select and the SRAM inputs that it
feeds, and that the lookup logic stays in band N and the fill and write logic in band S. The
global placer does not see that the strips block vertical wires, so the next floorplan should
keep general logic out of bands M1 and M2 (or confine each module to its band), or the SRAMs
should stand upright so that the channels run along the strips.
