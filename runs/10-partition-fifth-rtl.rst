Partition on the fifth RTL, placed and with its clock tree
==========================================================

The fifth RTL ran through placement and the clock tree with the flow of run 09. It synthesized to
18,499 cells without ABC buffers and 2,598 flops (265,158 um2), so the core is 924.48 x
1,330.56 um and the six chains hold 433 flops each.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - cells and SRAMs
   * - detailed placement
     - -0.125
     - -0.42
     - not repaired
     - 787,260 um2, 64%
   * - clock tree, repaired against it
     - -0.283
     - -4.28
     - +0.044
     - 821,819 um2, 67%

Placed timing meets the trial target of -0.37 ns. The 16 failing endpoints:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ns)
     - endpoints
   * - ``u_slave/lookup_address``
     - ``u_cache_control/valid_bits``, ``lru_bits``
     - -0.125
     - 4
   * - ``u_slave/stage2_valid``
     - ``u_slave/beat_address``
     - -0.061
     - 2
   * - ``ahb_haddr`` (pin)
     - ``u_line_buffers/older``, ``u_slave/expected``
     - -0.044
     - 9
   * - ``u_slave/beat_address``
     - ``u_slave/ahb_hrdata``
     - -0.005
     - 1

The worst runs from ``u_slave/lookup_address[12]`` through 28 gates of the slave's compare and
the cache control's valid-bit update to ``valid_bits[60]``, in band N. In func mode every SRAM
path keeps the specification's 365 ps:

.. list-table::
   :header-rows: 1

   * - SRAM
     - A_DOUT to read register (ns)
     - into the SRAM (ns)
   * - tag
     - 0.997
     - 2.107
   * - way 0
     - 1.028
     - 2.125
   * - way 1
     - 1.050
     - 2.147
   * - way 2
     - 1.255
     - 2.182
   * - way 3
     - 1.180
     - 1.910

After the tree, setup loses 0.16 ns to the tree's skew (run 07), and the abstract for the top is
written from this database. With the tree's latencies in func mode, the SRAM paths keep their
margin: A_DOUT to the read registers 0.585 ns (way 3) to 0.837 ns (way 1), and into the SRAMs
0.650 ns (way 0) to 2.015 ns (tag). The SRAM clock pins arrive about 0.2 ns after their read
registers (1.75 against 1.55 ns on way 1). Func mode itself reads WNS -0.264 ns and TNS -3.83 ns
there.
