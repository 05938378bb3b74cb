Netlist checks on the final databases
=====================================

The project's own netlist checks ran on the final databases of runs 23 (partition) and 24
(top), the defaults of ``tests/tests.mk`` (``6_final``)::

   make scan-shift
   make xcheck
   make mbist-netlist

All three passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, partition alone
     - 6 chains, 416 to 417 flops, each pattern back after exactly its length
   * - scan shift, assembled block
     - 28 chains: 24 through the partitions (416 to 417 flops) and 4 at the top (171 to 172)
   * - four-state reset check (Icarus)
     - no control output unknown from the third reset cycle to 12 cycles after release
   * - MBIST on the final netlists
     - ``mbist_done`` after 5,132 cycles, ``mbist_pass`` all 20 bits set

The lines from the logs::

   SCAN SHIFT PASS: creamery_fra, 28 chains
   XCHECK PASS: no control output unknown from reset cycle 3 to 12 cycles after release
   mbist_done after 5132 cycles, mbist_pass 11111111111111111111
   MBIST PASS: 5132 cycles, all 20 pass bits set

The checks' bad inputs (``make -f tests/tests.mk bad-inputs``, on damaged copies of the placed
databases of the same runs) then ended ``bad-inputs: every check failed on its bad input``. Two
case scripts had to follow the new netlists first. The too-long chain moved 30 flops onto a chain
of 417, which gave 447 and passed the 450 limit as it should, so the case now moves as many flops
as make the chain 460 long (``FAIL  chain scan_in[0] has 460 flops, at most 450``). The case that
ends a top chain on the reset synchronizer's first stage looked for one buffer between the last
flop and ``scan_out[24]``, and now follows a chain of buffers.
