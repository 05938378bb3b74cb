Flat timing closed: sign-off's cell library, no hold delay cells on AHB inputs (run 41)
=======================================================================================

Run 40 signed off both levels, but flat timing across them, an own check, missed setup by
0.320 ns and hold by 0.011 ns. This run traced both misses on run 40's build and made two
changes (commit 4e6f434).

What was found on run 40's build
--------------------------------

- The flat check read a different cell library from the one both levels are built and signed off
  with. ``scripts/top_flat_timing.tcl`` read the kit's ``libs.ref`` Liberty (revision 0.1.4,
  whose pin capacitances are ranges, so that setup takes the largest and hold the smallest),
  while the flow, the ECO rounds and sign-off read the flow platform's copy (revision 0.1.3).
  Compared cell by cell, the same internal path of ``u_port1`` (``reshape`` into ``issue[26]``)
  took 6.857 ns of data delay flat against 6.585 ns in the partition's sign-off, with larger
  loads on every net (0.047 against 0.044 pF behind ``reshape``): the partition's paths read about
  5% slower flat. With the platform's library and nothing else changed, run 40's build reads flat
  setup -0.116 ns (was -0.320, TNS -0.80 ns) and flat hold +0.031 ns at fast (was -0.011; the
  partition alone reads +0.032). The SRAM views that the flat check reads are the kit's, the same
  files that sign-off reads.
- Every path still failing then went through one of seven delay cells that the top's second ECO
  round had put in front of AHB pins (``hold_delay_1`` to ``hold_delay_7``, on ``htrans[0]``,
  ``hready``, ``haddr[3]`` and ``haddr[17]`` of ports 0, 2 and 3; 0.26 ns each at slow). The ECO
  round read hold at ``u_port3/ahb_htrans[0]`` as -0.105 ns, because the top's flow SDC took
  0.2 ns off the AHB inputs' earliest arrival, a workaround for a hold miss of 0.111 ns that
  sign-off found in run 24, before the top's registers were balanced to the partitions' mean.
  Sign-off, one corner at a time, read hold at ``u_port0/ahb_htrans[0]`` as 0.234 ns with its
  delay cell, of which the cell gives 0.085 ns.

Changes
-------

- ``scripts/top_flat_timing.tcl`` reads the standard cells from the flow's platform
  (``FLAT_CELL_LIBRARIES``, set by ``flow/top_checks.mk`` to ``$(FLOW_HOME)/platforms/ihp-sg13g2/lib``),
  as the flow and sign-off do; a missing folder stops it.
- ``sdc/creamery_fra/flow.sdc`` no longer takes 0.2 ns off the AHB inputs' earliest arrival; the
  inputs are repaired to ``HOLD_SLACK_MARGIN`` (0.10 ns) alone. The second ECO round now reads
  hold at ``u_port3/ahb_htrans[0]`` as +0.095 ns and places no delay cell.
- Commit 2fc31b5 (after the run, outside ``make signoff``): the IR drop case of
  ``make top-checks-bad`` had failed on a JSON error, since sign-off's report now has a second
  ``ir_drop_pct`` key that holds an object; it now replaces only the number and fails on the limit
  (3.16% of both levels together).

How the run was made
--------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 4e6f434 with an empty build folder
(``FLOW_CORES`` 8, ``JOBS`` 8, ``PORT_SIGNOFF_JOBS`` 6): 91 min 40 s. The partition is the same as
run 40's (identical final netlist and views; its inputs did not change). Before it, the top alone
was rebuilt from synthesis on run 40's partition with the same commit and checked with the whole
``signoff run`` and ``make top-checks``, which gave the figures below.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 40
     - run 41
   * - partition verdict
     - SIGNOFF PASS, 28 checks pass
     - SIGNOFF PASS, 28 checks pass
   * - partition setup (slow), hold (fast)
     - +0.047 ns, 0.032 ns
     - +0.047 ns, 0.032 ns (the same partition)
   * - partition mutants, coverage, power, cell area
     - 28 of 30, 16 of 20 (bench of 45893c9); lines 98.4%, branches 98.5%; 38.93 mW; 401,280 um2
     - 28 of 30, 16 of 20; lines 98.4%, branches 98.5%; 38.93 mW; 401,278 um2
   * - top verdict
     - SIGNOFF PASS, 30 checks pass
     - SIGNOFF PASS, 30 checks pass, levels among them
   * - top setup (slow)
     - +0.104 ns, ``u_port0/req_demand_line[7]`` into ``u_flash_port/flash_addr[15]``
     - +0.104 ns, the same path
   * - top hold (fast)
     - 0.120 ns, ``ahb3_htrans[0]`` into ``u_port3`` in shift (behind ``hold_delay_1``)
     - 0.045 ns, ``ahb3_htrans[0]`` into ``u_port3`` in shift (no delay cell)
   * - top mutants, coverage, power
     - 27 of 30, 15 of 20; lines 98.6%, branches 98.7%; 169.61 mW
     - 27 of 30, 15 of 20; lines 98.6%, branches 98.7%; 169.60 mW
   * - flat timing (own script)
     - setup -0.320 ns (TNS -16.0 ns), hold -0.011 ns at fast
     - setup +0.043 ns (TNS 0), ``ahb1_haddr[14]`` into ``u_port1``'s read-data clock gate; hold 0.031 ns at fast, a line-buffer word into way 0's ``A_DIN[53]``; shift hold 0.033 ns (pass)
   * - SRAM paths, func (own script)
     - 1.041 ns at slow, 4.724 ns at fast
     - 1.165 ns at slow, 4.799 ns at fast (pass)
   * - utilization, channels, outline, IR of both levels (own scripts)
     - 55.6%, 20.16 um, 1.982:1, 0.41%
     - 55.6%, 20.16 um, 1.982:1, 0.41% (pass)
   * - scan shift, reset X check, MBIST on the netlists (own scripts)
     - pass
     - pass: 28 chains of 171 to 422 flops, 10,798 flops; MBIST 5,132 cycles, 20 pass bits

``make signoff`` ends without an error for the first time: every own check passes.

Report excerpts
---------------

Worst flat setup path at slow, func (``build/top/checks/flat/func.slow_1p08V_125C.paths.txt``),
shortened:

.. code-block:: text

   Startpoint: ahb1_haddr[14] (input port clocked by clk)
   Endpoint: u_port1/u_slave/u_read_data_gate/u_cell
             (rising clock gating-check end-point clocked by clk)
                             2.87    2.87   clock network delay (propagated)
                             3.30    6.17 v input external delay
        3    0.01    0.03    0.11    6.30 v input586/X (sg13g2_buf_8)
        2    0.01    0.07    0.13    6.43 v u_port1/input2086/X (sg13g2_buf_1)
        ...
        1    0.04    0.23    0.24    8.53 v u_port1/_1301_/Y (sg13g2_nand2_2)
                                     8.53   data arrival time
                             1.72    9.02   clock network delay (propagated)
                            -0.22    8.80   clock uncertainty
                            -0.22    8.58   library setup time
                                     0.04   slack (MET)

Detailed routing of the final rounds (``6_0_eco.log`` of ``eco3``):

.. code-block:: text

   fra_port      Total wire length = 1744224 um.  Total number of vias = 187489.
                 [INFO DRT-0199]   Number of violations = 0.
   creamery_fra  Total wire length = 2016163 um.  Total number of vias = 92259.
                 Metal2 257448, Metal3 677307, Metal4 277371, Metal5 800210, TopMetal1 3824 um
                 [INFO DRT-0199]   Number of violations = 0.

Not done
--------

- The partition's views still carry no derate (``write_timing_model`` writes the same arcs with
  and without the SDC's 5% derates, run 40) and come from the flow's own extraction, not from
  sign-off's. Flat timing, which reads both levels' netlists with sign-off's parasitics and the
  derates, is the check that covers what the views leave out.
- The design is built and signed off against the flow platform's cell library (revision 0.1.3).
  Flat timing with the kit's revision 0.1.4, read by the script of run 40 on the top rebuilt
  before this run (the same final netlists of both levels as this run's, compared by checksum),
  misses setup by 0.133 ns at slow (TNS -3.82 ns, ``reshape`` into ``issue[26]`` inside each
  partition, which the partition's sign-off reads at +0.156 ns with 0.1.3) and hold by 0.011 ns at
  fast (a line-buffer word into way 0's ``A_DIN[53]``). Only the func mode was run that way.
