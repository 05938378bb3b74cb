Top on the upright partition
============================

The top ran again from synthesis on the hand-off views of run 23's partition (930.24 x
1,546.02 um), now with the arbiter of finding M4. A first top run had started from a placement
made on the partition's views after its tree; sign-off's ``macros`` check then found that the
partition's obstructions in the top's database differed from the final LEF, so that run was
dropped and the top was built again from its floorplan on the final views (about 20 minutes on
eight threads to GDS). The whole sign-off then ran on it::

   signoff run signoff/creamery_fra.toml -j 6 --out build/signoff/creamery_fra --record

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 21 (strips' views)
     - run 24 (columns' views)
   * - die, band below the partitions
     - 3,801.60 x 1,902.60 um, 514 um
     - 3,801.60 x 1,902.60 um, 306.18 um
   * - router violations
     - 0
     - 0
   * - setup WNS, slow, func (ns)
     - -0.482 (AHB inputs)
     - -1.101 (``u_port0/req_prefetch_line[6]`` to ``flash_addr[15]``, 55 endpoints)
   * - hold WNS, fast (ns)
     - -0.017
     - -0.111 in func, -0.155 in shift (``ahb1_hready`` into ``u_port1``)
   * - port skew, slow (ns)
     - not reported
     - 0.772 against 0.5 (MBIST pass registers)
   * - clock slew, typical (ps)
     - not reported
     - 195.6 against 150 on 11 pins (MBIST pass registers)
   * - output setup, slow (ns)
     - not reported
     - -0.078 (``u_port3/scan_out[4]`` to ``scan_out[22]``)
   * - flat timing, both levels (``make flat-timing``)
     - setup -2.897, hold -0.319 ns
     - setup -1.569 ns (into the partitions' SRAM inputs), hold -0.145 ns at fast
   * - own checks of the outline (``make top-outline``, ``partition-channels``)
     - pass
     - pass: 1.998:1, channels 20.16 um

Causes
------

The prefetch request of ``u_port0``, the westmost partition, reaches the flash port's address
register in the middle of the band through the arbiter. The view of the routed partition gives
its request outputs later than the view after the tree did: the dropped first run, built on the
earlier view, missed setup by no more than 0.064 ns anywhere in its sign-off run. The MBIST scheduler's pass registers, at the west end of the
band, hang on a late clock net with a slow edge. The hold misses are AHB inputs that pass
straight from the top's pins to the partitions, where the partitions' trees at the fast corner
come later than the top's.

The top's gate-level runs all failed at the first clock edge: the partition's SRAM wrapper
checks the idle cycles around an ``A_BIST_EN`` change, and its ``checking`` flop, which a reset
clears, powered up set in the random and all-ones starts. That flop now starts cleared in
simulation (``rtl/fra_sram.sv``); the synthesized netlists do not contain it.
