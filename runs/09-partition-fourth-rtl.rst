Partition placement on the fourth RTL
=====================================

The fourth RTL ran through the same flow as run 06 (setup repair before legalization with
rebuffer chains removed, slew limit 0.8 ns in the flow SDC). It synthesized to 18,115 cells
without ABC buffers and 2,598 flops (262,441 um2), so the core is 924.48 x 1,326.78 um and the
chains hold 433 flops each::

   Partition cells 262685 um2, macros 423211 um2, 56% of a core of 924.48 x 1326.78 um (351 rows)
   detailed place report_wns
   wns max -0.34
   detailed place report_tns
   tns max -7.00

Placed timing is within the trial target of -0.37 ns, with 46 failing endpoints, all but one
from ``ahb_haddr``:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ns)
     - endpoints
   * - ``ahb_haddr`` (pin, 3.6 ns budget)
     - ``u_slave/ahb_hrdata``
     - -0.34
     - 30
   * - ``ahb_haddr``
     - ``u_slave/directory_lookup_line``
     - -0.27
     - 4
   * - ``ahb_haddr``
     - ``u_slave/beat_address``
     - -0.17
     - 11
   * - ``fill_line`` (pin, 3.3 ns budget)
     - ``u_line_buffers/buffer_line``
     - -0.02
     - 1

The worst path takes ``ahb_haddr[6]`` through nine gates of the partition's own address compare
and six of the slave's (2.1 ns from the pin), onto the select of the HRDATA mux, which a
``buf_16`` and a ``buf_8`` spread over 64 registers in 1.0 ns. The address pins thus still select
HRDATA in the cycle in which they arrive.

Every SRAM path keeps the specification's 365 ps in func mode:

.. list-table::
   :header-rows: 1

   * - SRAM
     - A_DOUT to read register (ns)
     - into the SRAM (ns)
   * - tag
     - 0.667
     - 1.493
   * - way 0
     - 1.024
     - 0.916
   * - way 1
     - 1.043
     - 0.977
   * - way 2
     - 1.231
     - 0.966
   * - way 3
     - 1.181
     - 0.940
