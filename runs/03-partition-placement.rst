Partition placement at the slow corner
======================================

The partition ran from synthesis through detailed placement on its floorplan, with scan flops
swapped in after the floorplan, the chains stitched after global placement, the RTL's four
clock gates, and the flow SDC (``sdc/fra_port/flow.sdc``: 7.30 ns, 220 ps setup uncertainty, 5%
derates, port budgets of the plan). Timing is at slow_1p08V_125C with placement parasitics and an
ideal clock.

First RTL
---------

The flow's placement stage repairs only slew, capacitance and fanout, and gave::

   detailed place report_wns
   wns max -3.14
   detailed place report_tns
   tns max -783.56

A setup repair ahead of legalization (``flow/scripts/place_repair.tcl``, ``PRE_DETAIL_PLACE_TCL``)
took it to -2.37 ns and -722 ns over 594 endpoints. The worst paths, grouped by start and end:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ns)
     - endpoints
   * - ``ahb_hready`` (pin, 3.6 ns budget)
     - ``u_request_table/req_prefetch_line``
     - -3.14
     - 17
   * - ``u_slave/beat_state``
     - ``u_slave/ahb_hrdata``
     - -2.57
     - 28
   * - ``ahb_hready``
     - ``u_request_table/req_demand_line``
     - -2.24
     - 17
   * - ``u_slave/beat_state``
     - ``u_line_buffers/line``
     - -1.74
     - 68
   * - ``u_cache_control/check_buffer``
     - ``u_cache_control/valid_bits``
     - -1.29
     - 256

The path from ``ahb_hready`` crossed about 35 gates: the slave's accept logic, the predictor
compare and the request table's prefetch line, from band N down to band S in one cycle.

Second RTL
----------

In the second RTL the ``ahb_hready`` paths into the request table are gone. The same flow gave
WNS -1.22 ns and TNS -443 ns over 570 endpoints after the setup repair, with 769,353 um2 of
cells and SRAMs (64% of the core).

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ns)
     - endpoints
   * - ``u_slave/beat_state``
     - ``u_slave/hit_set``, ``ahb_hrdata``, ``lookup_address``, ``issue``
     - -1.22
     - 107
   * - ``u_slave/beat_state``
     - ``u_request_table/req_demand_line``
     - -1.13
     - 17
   * - ``u_slave/beat_state``
     - ``u_line_buffers/line``, ``older``, ``error``, ``valid``
     - -1.00
     - 100
   * - ``ahb_haddr`` (pin)
     - ``u_line_buffers/write_pending``, ``unread``
     - -0.92
     - 2
   * - ``u_cache_control/write_buffer``
     - ``u_cache_control/valid_bits``
     - -0.90
     - 256
   * - ``u_line_buffers/line``
     - ``u_cache_control/lru_bits``
     - -0.55
     - 15

The worst path starts at ``u_slave/beat_state[1]`` in band N, runs 1.0 mm south into
``u_line_buffers`` for the buffer address compare (about 1.6 ns of wire on an ``o21ai_1`` and a
buffer), comes back north into ``u_slave`` and ends at ``hit_set``. The line-buffer match thus
crosses the partition twice in one cycle. The repair had also strung 20 ``rebuffer`` cells
(``sg13g2_buf_1``, 1.9 ns) on a side branch of that path.

SRAM paths
----------

In func mode (``sdc/fra_port/func.sdc``) on the second RTL, every SRAM path has more than the
specification's 365 ps of setup slack:

.. list-table::
   :header-rows: 1

   * - SRAM
     - A_DOUT to read register (ns)
     - into the SRAM (ns)
   * - tag
     - 1.031
     - 1.921
   * - way 0
     - 1.021
     - 0.785
   * - way 1
     - 0.901
     - 0.788
   * - way 2
     - 1.246
     - 0.816
   * - way 3
     - 1.240
     - 1.292

The read path is the SRAM's 5.54 ns clock-to-output with the 5% derate, one buffer and the
read register's setup.
