MBIST with a stuck read data bit
================================

Every MBIST run of the testbench and of ``mbist-netlist`` expected all 20 pass bits set, so a
pass bit wired to the wrong macro, or a compare that misses a bit of its read data, went unseen.
We now hold one bit of one SRAM's read data at 0 or 1 for a whole run and require exactly that
macro's pass bit to clear, with ``mbist_done`` in the same cycle as a clean run. On the RTL the
bit is forced on the wrapper's ``read_data``, and on the netlists on the macro's ``A_DOUT``.

The design's own bench cannot carry these runs. Sign-off allows it twelve runs, which it already
has, and fails a bench that reaches inside ``dut``, because the same runs are simulated on the
netlists::

   fail bench/runs: 13 runs (at most 12)
   fail bench/inside: 80 places where the bench reaches inside the design: tb/fra_tb_sram_fault_tb.sv:28 dut.u_port0, ...

The runs therefore have their own top, ``fra_tb_sram_fault_tb``, around ``creamery_fra_tb``. They
were first listed in both sign-off configurations as an extra bench for coverage and mutants,
where the design check of both levels passed (14 of 14 items). The mutant check then failed at
both levels, because each mutant is simulated as a netlist without the partition instances and
the fault top's hold on ``bench.dut.u_port0`` did not build::

   error run: the bench does not build: %Error: tb/fra_tb_sram_fault_tb.sv:28:51: Can't find
   definition of 'u_port0' in dotted scope/variable: 'bench.dut.u_port0'

The runs are now an own check, ``make sram-faults`` (``scripts/sram_faults.sh``, Verilator at
``-O0``, 1 min 17 s with the build), called by ``make ci`` and ``make signoff``. ``make
sram-faults-bad`` builds a copy of the RTL whose ways 0 and 1 swap instance names, and there the
way 0 and way 1 cases fail (``mbist_pass ffffd at mbist_done, expected ffffe``).

Results
-------

The RTL runs were built with Verilator 5.046 as the testbench's notes describe. The netlists were
written from run 41's final databases (``eco3``) of both levels.

.. list-table::
   :header-rows: 1

   * - macro, bit, value
     - pass bit
     - RTL
     - netlist
   * - partition 0 way 0, bit 0 at 0
     - 0
     - ``ffffe``, 5,132 cycles
     - only ``mbist_pass[0]`` clear, 5,132 cycles
   * - partition 1 way 2, bit 63 at 1
     - 7
     - ``fff7f``, 5,132 cycles
     - only ``mbist_pass[7]`` clear, 5,132 cycles
   * - partition 2 tag SRAM, bit 0 at 1
     - 14
     - ``fbfff``, 5,132 cycles
     - only ``mbist_pass[14]`` clear, 5,132 cycles
   * - partition 3 tag SRAM, bit 63 at 0
     - 19
     - ``7ffff``, 5,132 cycles
     - only ``mbist_pass[19]`` clear, 5,132 cycles
   * - partition 3 way 1, bit 63 at 0
     - 16
     - ``effff``, 5,132 cycles
     - only ``mbist_pass[16]`` clear, 5,132 cycles

Each RTL run takes about 0.2 s once built, and the bench top takes about 20 minutes to build on
four threads. ``make mbist-netlist`` with the clean run and the five cases took 3 minutes 18 seconds, of which
each run is about 45 seconds. The twelve runs of the design's bench still pass with the changed
MBIST step, with the figures unchanged (hit 4, miss 13, contended 32, MBIST 5,132 cycles).

Bad inputs
----------

``tests/cases/mbist_way_swap.tcl`` gives the way 0 and way 1 SRAMs of the partition each other's
names. The clean run still passes, and the two cases on those ways fail::

   mbist_pass[0] is 1: way 0 of partition 0
   mbist_pass[1] is 0: way 1 of partition 0
   MBIST FAIL: partition 0 way 0 bit 0 stuck at 0, expected mbist_pass 11111111111111111110
   mbist_pass[15] is 0: way 0 of partition 3
   mbist_pass[16] is 1: way 1 of partition 3
   MBIST FAIL: partition 3 way 1 bit 63 stuck at 0, expected mbist_pass 11101111111111111111
   MBIST FAIL: creamery_fra, a stuck read data bit was not reported on its own pass bit

On the RTL, a copy of the partition with the read registers of ways 0 and 1 swapped at their
compares (a pass bit that reports the wrong macro) was built under the fault top. The way 0 case
failed and the way 2 case, which that change does not touch, passed::

   ERROR cycle 5270: mbist_pass ffffd at mbist_done, expected ffffe
   BENCH FAIL

Not run
-------

The fault runs do not take part in sign-off's coverage and mutant checks, so the MBIST compare's
survivor in the draw (bit 23 of way 3's compare in partition 3) stays. The fault cases run on the
top only, and only bits 0 and 63 can be held.
``make -f tests/tests.mk bad-inputs`` was not run as a whole; the new case ran alone with the same
commands, on run 41's ``base`` placed databases.
