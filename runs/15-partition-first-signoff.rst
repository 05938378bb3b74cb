First sign-off of the routed partition
======================================

The partition of runs 13 and 14 was filled (plain fill cells only), streamed to GDS, and its
hand-off views were written from the final database by ``make port-abstract`` (LEF, and Liberty
at the slow, typical and fast corners, each in a session of its own with the clock port
undriven). The whole sign-off then ran on it::

   signoff run signoff/fra_port.toml -j 8 --out build/signoff/fra_port --record

The database carries the 13,080 violations that detailed routing left (run 14), so every check
that reads wires or their parasitics fails, and the checks that read only the RTL or the netlist
show what holds independently of the routing.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - cells and SRAMs
   * - clock tree, repaired (placement parasitics)
     - -0.035
     - -0.2
     - about 790,000 um2, 65%
   * - global routing, not repaired
     - -1.85
     - -161.6
     - 791,772 um2, 66%
   * - final, extracted
     - -2.14
     - -164.3
     - 791,772 um2, 66%

At global routing the clock had already grown from 1.36 ns on average to up to 2.57 ns at a
register, because the tree's nets detour through the side channels with the others.

Timing in sign-off
------------------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func, slow
     - -2.781 (TNS -267.3)
     - -0.273
   * - func, typical
     - +0.918
     - -0.273
   * - func, fast
     - +1.772
     - -0.262
   * - mbist, slow
     - -2.781 (TNS -267.3)
     - -0.273
   * - mbist, typical
     - +0.918
     - -0.273
   * - mbist, fast
     - +1.772
     - -0.262
   * - shift, slow
     - +30.009
     - -0.273
   * - shift, typical
     - +33.618
     - -0.273
   * - shift, fast
     - +34.472
     - -0.262

The worst setup path ends on the tag SRAM's ``A_MEN``, from ``u_slave/lookup_address[8]``. The
hold misses end on scan inputs (``SCD``) of the HRDATA register, where the routed clock reaches
the capture register later than the tree was built for. Recovery misses by 0.209 ns on five
pseudo-LRU registers, from ``rst_n`` through a buffer tree that detours across the strips.

SRAM paths
----------

In func mode at the slow corner, from the final database with sign-off's extracted parasitics
(max RC), every read path keeps the specification's 365 ps, and every input path misses:

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock pin (ns)
     - read registers (ns)
     - A_DOUT to read register (ns)
     - into the SRAM (ns)
   * - tag
     - 1.580
     - 1.677 to 1.834
     - 1.329
     - -2.781
   * - way 0
     - 1.498
     - 1.609 to 1.987
     - 1.346
     - -1.494
   * - way 1
     - 1.506
     - 1.605 to 1.986
     - 1.308
     - -1.298
   * - way 2
     - 1.738
     - 1.795 to 1.891
     - 1.244
     - -0.640
   * - way 3
     - 1.743
     - 1.784 to 1.891
     - 1.229
     - -0.388

The clock pins still come before their read registers, and the read registers beside the pins
keep the read paths at 1.23 ns or more. The input paths cross the strips from bands N and S and
carry the detours of run 14.

Verdict
-------

The run ended ``SIGNOFF FAIL fra_port (not signed off)`` after 16 minutes, with 19 checks
passed (among them lock, design, bench, coverage, equiv, rtl, structure, crossings, grid,
power, ir, macros, placement, sdc, constrained and exceptions). Every failing item stands in
the pending list.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - routing
     - 13,090 rule violations, 2,636 shorts
     - the side channels' overflow (run 14)
   * - drc
     - 2,813 markers in 10 rules (M2.b 1,833, M4.b 369, NW.b1 262)
     - routing; NW.b1 from fill cells in the 8 um gaps between stacked SRAMs
   * - lvs
     - 823 shorts, VDD to VSS among them
     - routing shorts
   * - antenna
     - 100 nets, worst ratio 452.8 against 200
     - antenna repair skipped (run 14)
   * - slack
     - setup -2.781 ns, hold -0.273 ns, recovery -0.209 ns
     - detoured wires and clock
   * - clocks
     - port skew 0.511 ns against 0.5, clock slew 302.8 ps against 150
     - detoured clock wires
   * - electrical
     - 173 slew misses at slow, ``scan_in[1]`` to ``scan_in[5]`` unbuffered
     - SRAM input trees across the strips, and the scan stitch
   * - gatesim
     - every run fails, on the synthesized netlist too
     - before layout (no line is cached after the warm-up of test=hit)
   * - mutants (open)
     - 23 of 30 and 12 of 20 caught
     - the bench

Power from the workload is 38.8 mW (17.8 mW of it in the SRAMs), and the static drop is 2.3 mV (0.19%), well inside the partition's 2% share. The registers' clock arrives at 1.87 ns on average, and the utilization is 65.7%. The
figures were recorded in ``runs/signoff.csv``.

Not done in this run
--------------------

No ECO stage was run on the routed database, since the violations come from the floorplan and
placement, not from a few paths. The fill cells in the gaps between stacked SRAMs and the
unbuffered scan inputs are flow faults to fix with the next placement. The next floorplan has
to cut the crossings of the strips (run 14) before routing, repair and the antenna rounds can
converge.
