Partition placement with repeater limits and chain removal
==========================================================

Two changes to the flow followed from the paths of run 03, and the third RTL came in at the same
time, so the run below combines all three.

Rebuffer chains
---------------

The setup repair had left chains of up to 20 ``rebuffer`` cells (``sg13g2_buf_1``) on side
branches of the worst paths. ``flow/scripts/place_repair.tcl`` now removes every rebuffer cell
that drives another one and runs a second pass that only sizes and swaps pins. On the second RTL
alone that took the placed partition from WNS -1.22 ns and TNS -443 ns to -1.04 ns and -282 ns::

   Removing 152 chained rebuffer cells

Slew limit
----------

The library's 2.5 ns slew limit let an ``o21ai_1`` drive the 1 mm wire from band N to the line
buffers in band S with 1.59 ns of slew and 2.2 ns of delay, which the repair never buffered. The
flow SDC now sets ``set_max_transition 0.80``, so such wires get repeaters before timing repair.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - cells and SRAMs
   * - 03, setup repair
     - second
     - -1.22
     - -443.3
     - 570
     - 769,353 um2, 64%
   * - 03, chains removed
     - second
     - -1.04
     - -281.8
     - 494
     - 769,747 um2, 64%
   * - 06, slew limit too
     - third
     - -0.49
     - -19.3
     - 146
     - 793,333 um2, 64%

The third RTL synthesized to 265,113 um2 of cells without ABC buffers and 2,579 flops, so the
core grew to 924.48 x 1,330.56 um and the chains to 430 flops. What is left comes from
``ahb_haddr``:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ns)
     - endpoints
   * - ``ahb_haddr`` (pin, 3.6 ns budget)
     - ``u_request_table/req_demand_line``, ``req_demand_valid``, ``demand_filled``
     - -0.49
     - 19
   * - ``ahb_haddr``
     - ``u_line_buffers/older``, ``write_pending``, ``unread``
     - -0.33
     - 20
   * - ``ahb_haddr``
     - ``u_slave/ahb_hrdata``
     - -0.16
     - 55
   * - ``fill_line`` (pin, 3.3 ns budget)
     - ``u_line_buffers/error``, ``line``
     - -0.09
     - 46

The worst path takes ``ahb_haddr[7]`` at 3.6 ns through 13 gates of the slave's address compare
(1.8 ns), then 1 mm south into the request table and six more gates to ``req_demand_line[8]``:
the demand request is loaded from the AHB address pins in the cycle that they arrive. Every
SRAM path keeps its 365 ps:

.. list-table::
   :header-rows: 1

   * - SRAM
     - A_DOUT to read register (ns)
     - into the SRAM (ns)
   * - tag
     - 1.037
     - 1.678
   * - way 0
     - 0.696
     - 1.706
   * - way 1
     - 0.812
     - 1.756
   * - way 2
     - 1.032
     - 1.488
   * - way 3
     - 1.190
     - 1.878
