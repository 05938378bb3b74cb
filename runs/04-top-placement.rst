Top placement on the partition's abstract
=========================================

The top ran from synthesis through detailed placement with the four partitions as blocks, each
read from the abstract of the placed partition (``make port-abstract``: LEF, and one Liberty
file a corner, each written in its own session with the clock port driven ideally). The abstract
rests on a placed partition with an ideal clock, so the figures below are estimates.

Outline
-------

The outline follows from the partition's LEF (930.24 x 1,300.32 um), four partitions 20.16 um
apart and a margin of 10.08 um, with the die twice as wide as high::

   Top die 3801.60 x 1902.60 um, partitions 930.24 x 1300.32 um, band 567.00 um

The partition came out 150 um lower than the plan's estimate, so a 2:1 outline leaves a band of
567 um below the partitions, more than the plan's 200 to 350 um.

Pin buffers over the partitions
-------------------------------

The first run had the partitions flush with the core's north edge, so the AHB pins' port buffers
found no row near their pins and were placed in the band, 1.3 mm away. The detailed placer then
failed::

   [INFO DPL-0034] Detailed placement failed on the following 117 instances:
   [INFO DPL-0035]  place6555
   [ERROR DPL-0036] Detailed placement failed.

A strip of rows now stays free above the partitions (``TOP_PIN_ROWS``). With four rows the grid
failed (``PDN-0179 Unable to repair all channels``, on TopMetal1 in the strip), and with eight
rows (30.24 um) it was built, with one pair of TopMetal2 straps placed to fall in the strip. Four
repair buffers on the MBIST wires, which cross the partitions, still lay more than 100 rows from
any free row; ``DETAIL_PLACEMENT_ARGS = -max_displacement {1500 1500}`` let them reach the band.

Result
------

The first run, on an abstract written from the placed partition, read WNS -4.51 ns and TNS
-608 ns. That abstract counted the partition's unbuffered clock net (2.18 ns) into every arc, as
``macro clock tree delay``, so the abstract is now written from the partition after its clock
tree (run 07). With that abstract, the third RTL, and the flow SDC's slew limit and its release
of setup on ``scan_en`` and ``test_mode`` (static pins whose own paths matter only at the
shift clock), the top reads::

   detailed place report_tns
   tns max -0.05
   detailed place report_wns
   wns max -0.01

The seven failing endpoints are AHB address pins into the partitions (-0.011 ns) and one
arbiter register (-0.004 ns). The partition grew to 1,338.12 um with the third RTL, so the band
is now 514 um. The top's clock is still ideal, while the partition's budgets count from its own
tree's mean arrival, so this figure is optimistic until the top's tree is built and balanced to
the partition's latency.

.. list-table::
   :header-rows: 1

   * - run
     - partition abstract
     - WNS (ns)
     - TNS (ns)
     - cells and macros
   * - 04a
     - placed, first RTL
     - detailed placement failed
     -
     -
   * - 04b
     - placed, first RTL
     - -4.51
     - -607.89
     - 4,962,615 um2, 70%
   * - 08
     - after its tree, third RTL
     - -0.01
     - -0.05
     - 5,117,207 um2, 72%
   * - 11
     - after its tree, fifth RTL
     - +0.02
     - 0.00
     - 5,118,749 um2, 72%

On the fifth RTL's partition (run 10) no top endpoint fails. The outline check holds: 3,801.60 x
1,902.60 um (2.00:1), partitions 20.16 um apart, AHB pins above their partitions, four chains of
171 and 172 flops.
