Both levels on the sixth RTL
============================

The sixth RTL ran through the partition's placement and clock tree, the abstract, and the top's
placement, with the flow of runs 09 and 10 (``make port-cts``, then ``make top-place``). The
partition synthesized to 16,953 cells without ABC buffers and 2,499 flops (247,622 um2)::

   Partition cells 248112 um2, macros 423211 um2, 56% of a core of 924.48 x 1300.32 um (344 rows)
   Scan chain 0: scan_in[5] to scan_out[5], 416 flops
   Top die 3801.60 x 1902.60 um, partitions 930.24 x 1307.88 um, band 544.32 um

.. list-table::
   :header-rows: 1

   * - level, stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - cells and macros
   * - fra_port, detailed placement
     - -0.018
     - -0.04
     - not repaired
     - 760,624 um2, 63%
   * - fra_port, clock tree, repaired against it
     - 0.000
     - 0.00
     - +0.050
     - 799,001 um2, 66%
   * - creamery_fra, detailed placement on that abstract
     - -0.05
     - -0.07
     - not repaired
     - 5,004,687 um2, 70%

The placed partition misses on four endpoints, from ``ahb_htrans`` to ``u_slave/beat_address``
(-0.018 ns) and ``lookup_address`` (-0.006 ns). The top's two are the last scan flop of a chain
to its ``scan_out`` pin (-0.049 ns, a shift path at the functional clock) and an arbiter
acknowledge (-0.022 ns).

SRAM paths in func mode
-----------------------

.. list-table::
   :header-rows: 1

   * - SRAM
     - placed: read, inputs (ns)
     - with the tree: read, inputs (ns)
   * - tag
     - 0.911, 0.984
     - 0.581, 0.995
   * - way 0
     - 0.716, 1.262
     - 0.326, 1.022
   * - way 1
     - 0.713, 1.393
     - 0.521, 0.918
   * - way 2
     - 1.275, 1.171
     - 0.995, 0.960
   * - way 3
     - 1.196, 1.408
     - 0.764, 0.634

Placed, every SRAM path keeps the specification's 365 ps. With the tree, way 0's read path falls
to 326 ps::

   1.818    1.818   clock network delay (propagated)
   5.480    7.299 ^ u_way0/g_way.u_macro/A_DOUT[17] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   0.027    7.815 ^ read_registers[273]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   1.411    8.711   clock network delay (propagated)
   0.326   slack (MET)

The SRAM's clock pin arrives 0.41 ns after its read register's, and two buffers on ``A_DOUT``
take 0.5 ns to the register. The clock tree, which should bring the SRAM clock pins no later than
their read registers, is the next work.
