Partition with the predictor's next beat in a register
======================================================

In run 32, 76 of the paths that missed setup started at the slave's ``data_beat`` and ran through
the predictor's 19-bit increment (``successor``) before the line buffers' use order and the demand
line. This run keeps the next beat in a register of its own (``data_successor``), loaded with the
successor of the accepted beat in the edge that loads ``data_beat``, so the increment moves to the
accepted address. The core is sized with ``PORT_CELL_GROWTH`` 1.56 for run 32's measured growth
(424 rows, 930.24 x 1,610.28 um). Run 33 had the same RTL on run 32's core and was stopped after
its tree once run 32's utilization of 54.6% was known (setup -0.35 ns at the tree stage, against
-0.85 ns in run 32).

The routed partition: no global-route overflow, 0 detailed-routing violations in 15 minutes,
1,715,168 um of wire, 55.4% utilization before the ECO.

ECO rounds
----------

The first round (hold only, as in run 29) stopped at its end with ``STA-0341 incomplete command
at end of file``: its script had been edited while it ran. The make target copies the database
before the round, so ``eco`` held an unchanged copy of ``base``, and the next round started from
that copy with sign-off's extraction of it. That round took out 60 buffers from chains of rebuffer
cells (one chain of twenty, 2.4 ns, on ``fill_line[15]``'s path into a line buffer's address),
repaired setup by sizing and then hold (92 diodes beside hold buffers on inputs, 536 nets routed
again). ``make handoff`` now runs exactly these rounds: ``unchain setup hold`` on ``base`` into
``eco2``, then ``fanout antennas`` into ``eco3``, which here placed 6 diodes and left no antenna
violation. No tree buffer was over the fanout limit in this run.

Sign-off
--------

The first whole run ended ``SIGNOFF FAIL`` only because ``signoff/pending`` still held rows for
slew, capacitance and antennas under which nothing failed any more. With those rows removed the
whole run was repeated on the same database and RTL::

   signoff run signoff/fra_port.toml -j 10 --out build/signoff/fra_port --record

It ends ``SIGNOFF OPEN fra_port``: 27 checks pass, among them DRC, LVS, antennas, routing,
clocks, electrical (no pin over the slew, capacitance or fanout limit), IR drop, power
(38.5 mW), the gate-level runs, coverage and mutants, and hold is met at every corner
(0.026 ns). Only setup stays open on its pending row. The own utilization script reads 55.7%
(cells 401,485 um2, SRAMs 423,211 um2, core 1,481,683 um2) and passes. Setup::

   fail setup/func/slow_1p08V_125C: -0.4429 ns (at least 0), ahb_htrans[0] to
     u_slave/data_successor[26]$_DFFE_PN0P_/D; 29 of 5866 endpoints miss, by 2.618 ns in all

The netlist checks on this partition's final database and run 35's top (``make -f
tests/tests.mk scan-shift xcheck mbist-netlist test-doc``) pass: 6 and 28 chains shift, with
421 or 422 flops in each partition chain, no control output is unknown after reset, and MBIST
finishes in 5,132 cycles with all 20 pass bits set.

The increment now starts at the AHB inputs, 3.6 ns into the cycle, and the burst decode of
``HTRANS`` and ``HBURST`` leads its 15-stage carry chain (2.3 ns). The paths from ``data_beat``
no longer miss. Run 36 counts the block above the wrap bits apart from them, so that their carry
only selects it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 29
     - run 32
     - this run
   * - setup WNS (ns), endpoints, TNS (ns)
     - -0.345, 49, -3.4
     - -0.233, 53, -7.72
     - -0.443, 29, -2.62
   * - hold WNS (ns)
     - 0.021
     - 0.018
     - 0.026
   * - slew / capacitance / fanout pins over
     - 22 / 2 / 0
     - 0 / 0 / 1
     - 0 / 0 / 0
   * - antenna nets
     - 1
     - 3
     - 0
   * - utilization (own script)
     - 57.03%
     - 54.6%
     - 55.7%

The diodes that this run's hold repair placed beside hold buffers on inputs are named
``antenna_eco2_N``; the ECO script now names them ``hold_antenna_N`` whatever the variant, so a
rebuilt database differs from this one in those names.
