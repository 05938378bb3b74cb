Own test scripts on the placed netlists
=======================================

Three netlist checks were written and run on both levels: a scan shift through every chain, a
four-state reset check and an MBIST run (``make -f tests/tests.mk scan-shift``, ``xcheck`` and
``mbist-netlist``). Each takes a level as a database, from which OpenROAD writes the netlist
(``read_db``, ``write_verilog``), or as a netlist. Icarus 13 simulates it with the kit's cell
models and the SRAM models compiled with ``FUNCTIONAL``. The chains are traced in the netlist by
``scripts/scan_chains.py``, which also writes the chain tables of the test description.

Inputs
------

The partition was the fifth RTL's (run 10), placed and after its clock tree (2,598 flops, six
chains of 433). The top was placed on that partition's abstract, and the partition's placed
netlist was simulated under it (11,078 flops in all). The reset check also ran on the
synthesized netlists, which this flow writes as ``1_2_yosys.v`` (there is no ``1_synth.v``). No
final database exists yet, so the targets' defaults (``6_final.odb``) could not be used, and
``make -f tests/tests.mk scan-shift`` with them fails::

   SCAN SHIFT FAIL: build/flow/results/ihp-sg13g2/fra_port/base/6_final.odb not found

Results
-------

=============  ============  ==============================  =====================  ========
check          level         netlist                         result                 time (s)
=============  ============  ==============================  =====================  ========
scan-shift     fra_port      ``3_place``                     6 chains of 433, pass  12
scan-shift     fra_port      ``4_cts``                       6 chains of 433, pass  14
scan-shift     creamery_fra  ``3_place`` of both levels      28 chains, pass        84
xcheck         creamery_fra  ``1_2_yosys.v`` of both levels  pass                   13
xcheck         creamery_fra  ``3_place`` of both levels      pass                   19
xcheck         fra_port      ``1_2_yosys.v``                 pass                   4
xcheck         fra_port      ``3_place``                     pass                   5
mbist-netlist  fra_port      ``3_place``                     5,130 cycles, pass     9
mbist-netlist  creamery_fra  ``3_place`` of both levels      5,132 cycles, pass     42
=============  ============  ==============================  =====================  ========

Every chain returned its pseudo-random pattern (201 bits or more) after exactly its traced
length. The trace found every flop a scan flop on a chain, at most 450 to a chain, six chains in
each partition and four at the top, and the synchronizer's first stage inside a chain::

   pass  chains by level: creamery_fra 4 u_port0 6 u_port1 6 u_port2 6 u_port3 6, expected ...
   pass  no chain ends on a synchronizer first stage (u_reset_sync/stage1$_DFF_P_): none does
   scan_chains: 28 chains, 171 to 433 flops, 11078 flops in all
   CONFIG 40000f14 taken after 3 cycles
   mbist_done after 5132 cycles, mbist_pass 11111111111111111111

The two extra cycles at the top are its register of ``mbist_en`` and of ``mbist_done``.

Flop delay in the cell models
-----------------------------

With the kit's zero-delay models, a two-flop case whose second flop had three buffers more on
its clock took the first flop's new value at the same edge and lost a bit. The checks therefore
compile a copy of the cell models, made at run time in the work folder, in which every flop's
state has a 10 ps delay. The unchanged models also shifted the partition's ``4_cts`` netlist
correctly (clock paths of 10 to 13 cells), so the results above do not rest on the delay. It is
kept so that the routed trees, with their hold buffers, cannot make a result depend on Icarus's
event order.

Bad inputs
----------

``make -f tests/tests.mk bad-inputs`` damages copies of the placed databases with the scripts in
``tests/cases`` and requires every check to fail on them. Each did:

.. list-table::
   :header-rows: 1

   * - bad input
     - check
     - failing output
   * - partition, the chain of ``scan_in[2]`` cut at flop 200
     - scan-shift
     - ``FAIL chain scan_in[2] traced: cut after u_mbist/mismatch_seen[2]$_DFF_PN0_`` and ``FAIL 2364 of 2598 flops on the chains``
   * - partition, 30 flops moved from the chain of ``scan_in[1]`` to that of ``scan_in[0]``
     - scan-shift
     - ``FAIL chain scan_in[0] has 463 flops, at most 450``, while the shift itself passed
   * - partition, the scan enable of one flop tied low
     - scan-shift
     - ``chain 3: 98 of 201 bits wrong after 433 flops``, while the trace passed
   * - top, the chain of ``scan_in[25]`` rethreaded to end on ``u_reset_sync/stage1``
     - scan-shift
     - ``FAIL no chain ends on a synchronizer first stage (...): scan_in[25] on u_reset_sync/stage1$_DFF_P_``
   * - top, the ``link_ready`` flop without reset and holding its value
     - xcheck
     - ``cycle 3: 1 of 1 bits of link_ready unknown``, and so on to cycle 18
   * - partition, ``A_BIST_DIN[5]`` of way 2 tied low
     - mbist-netlist
     - ``mbist_pass[2] is 0: way 2 of partition 0``, and bits 7, 12 and 17
   * - a missing database
     - scan-shift
     - ``SCAN SHIFT FAIL: build/testscripts/runs/bad_inputs/bad/missing.odb not found``
   * - the top's MBIST run limited to 20 s
     - mbist-netlist
     - ``MBIST FAIL: mbist_tb stopped after 20 s``

Not run
-------

Nothing ran on routed or final databases, which do not exist yet, and the top had no database
after its clock tree. Verilator was not used. The reset check holds every output but
``ahbN_hrdata`` and ``scan_out`` from the third reset cycle to twelve cycles after release, with
the masters idle, so it does not show that outputs stay known under traffic. The chain tables of
the test description were generated from the same placed databases.
