Partition and top, first synthesis
==================================

The first synthesis of each level, with ``ABC_AREA = 1`` at the slow corner and the partition
kept hierarchical, gave the counts below. Buffers are ABC's, which the floorplan step removes
(``REMOVE_ABC_BUFFERS = 1``), so the counts without them are the ones to compare with the plan.

.. list-table::
   :header-rows: 1

   * - level, RTL
     - cells
     - buffers
     - cells without buffers
     - flops
     - cell area without buffers
   * - fra_port, first RTL
     - 18,349
     - 1,733
     - 16,616
     - 2,449
     - 246,053 um2
   * - fra_port, second RTL
     - 19,249
     - 1,807
     - 17,442
     - 2,432
     - 248,961 um2
   * - fra_port, third RTL
     - 20,092
     - 1,896
     - 18,196
     - 2,579
     - 264,673 um2
   * - creamery_fra (partitions as blocks)
     - 6,443
     - 395
     - 6,048
     - 685
     - 86,116 um2

Cell counts include the five SRAMs of a partition and the four partitions of the top. The
partition's largest modules are the line buffers (109,000 um2 with LINE_BUFFERS = 4) and the
cache control (73,000 um2).

The core of the partition follows from the specification's 56% utilization of the synthesized
cells (without ABC buffers) and the SRAMs, with the width fixed by the SRAM strips and their two
70 um channels (784.48 + 140 = 924.48 um, 1,926 sites)::

   Partition cells 248961 um2, macros 423211 um2, 56% of a core of 924.48 x 1300.32 um (344 rows)
   Partition die 0 0 930.240 1307.880, core 2.880 3.780 927.360 1304.100

The core is thus 1,300 um high, against the plan's estimate of about 1,450 um. Scan flops,
swapped in after the core is sized, raise the cell area by about 35,000 um2 (to 60% of the core
at the floorplan), and six chains of at most 406 flops hold the 2,432 flops.

The third RTL grew to 18,196 cells and 2,579 flops, so the core became 924.48 x 1,330.56 um and
the chains 430 flops long. Six chains of 450 then leave room for 121 more flops, less than one
more line buffer (about 280 flops), so LINE_BUFFERS cannot rise above 4.
