Top on the finished partition
=============================

The top was rebuilt from synthesis on the views of run 29's partition (variant ``eco2``), with
the arbiter and flash port where global placement puts them (run 30), the AHB inputs' earlier
arrival in the flow SDC for hold repair, the tree's non-default rules taken off before global
routing and antenna repair after detailed routing. Global routing reported 12 congested gcells,
and detailed routing ended at 0 violations. The partition is taller than in run 24, so the band
below the partitions is 264.60 um.

Sign-off ran without its DRC, which took most of run 24's whole run and had not ended there::

   signoff run signoff/creamery_fra.toml --only lock,design,size,placement,structure,antenna,
     equiv,grid,parasitics,crossings,corners,electrical,slack,routing,macros,lvs,power,
     exceptions,constrained,clocks,sdc,ir,levels -j 10 --out build/signoff/creamery_fra

It ends ``SIGNOFF FAIL creamery_fra`` with 19 checks passed. Electrical, antenna, routing, IR
drop (0.23%), power (167.2 mW), crossings and equivalence pass. Clocks and LVS failed only
because their pending rows from run 24 had nothing left under them (port skew, clock slew, the
partition's GDS), and those rows are removed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 24 (run 23's views)
     - run 31 (run 29's views)
   * - setup WNS, slow, func (ns)
     - -1.101 (55 endpoints)
     - -0.237 (67 endpoints, TNS -5.36)
   * - hold WNS, fast, func (ns)
     - -0.111
     - met
   * - hold WNS, fast, shift (ns)
     - -0.155
     - -0.007 (1 endpoint)
   * - port skew, clock slew
     - 0.772 ns, 195.6 ps
     - pass
   * - output setup (``scan_out``)
     - -0.078 ns
     - pass
   * - flat timing, setup, slow, func (ns)
     - -1.569
     - -0.694
   * - flat timing, hold
     - -0.145 ns at fast
     - met in every mode
   * - SRAM paths, flat, func, slow (ns)
     - -1.569
     - -0.110 (against 0.365)
   * - IR drop of both levels together
     - not run
     - 0.44% (partition 0.21%, top 0.23%)

::

   fail setup/func/slow_1p08V_125C: -0.23696 ns (at least 0),
     u_flash_port/fill_line[1]$_DFFE_PN0P_/Q to u_port0/fill_line[1]; 67 of 2678 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.007153 ns (at least 0),
     scan_in[27] to u_flash_port/input_word[11]$_DFF_P_/SCD; 1 of 2673 endpoints miss

The request paths into the flash address register, run 24's worst, no longer lead; both the
partition's views and the top's placement changed, and which of them gained the 1.1 ns was not
traced. The worst top path is the fill bus
from the middle of the band to the west partition, ``u_port0``; flat timing's worst paths end
inside ``u_port0`` behind the same bus (its line buffer 3 clock gate at -0.694 ns and its
request table's prefetch lines at -0.48 ns). The own checks (``make flat-timing sram-slack
partition-channels top-outline levels-ir-drop``) gave channels of 20.16 um and an outline of
1.998:1 (pass), the IR drop above (pass), flat setup and SRAM slack as above (fail). Flat timing
lists 855 drivers without parasitics; they are the tree's dummy loads and unread link inputs,
whose outputs drive nothing.

The netlist checks on the final databases of both levels (run 29's ``eco2`` and this run's) then
ran with ``make -f tests/tests.mk scan-shift xcheck mbist-netlist`` and pass: scan shift through
the partition's 6 chains and the block's 28, no control output unknown after reset, and MBIST in
5,132 cycles with all 20 pass bits set.

The DRC check then ran alone on the same database::

   signoff run signoff/creamery_fra.toml --only drc -j 4 --out build/signoff/creamery_fra_drc

and passes (3 of 3 items, 16 minutes; the partition is a black box there, passed in its own run,
and density was not checked).

In the next session the whole run followed on the same database, with ``--record``::

   signoff run signoff/creamery_fra.toml -j 6 --out build/signoff/creamery_fra --record

It ends ``SIGNOFF OPEN creamery_fra``: 28 checks pass (the bench, coverage, mutants, 24 of 24
gate-level runs, DRC in 20 minutes, LVS, IR, power 167.2 mW among them), and two are open on
their pending rows, slack (the setup and shift hold paths above, unchanged) and levels (the
partition's run is OPEN). Its figures are the top's rows of ``runs/signoff.csv``. The working
tree then already held the partition RTL of run 32 (split line-buffer clock gates, the demand line
on an enable), so the bench, coverage and mutants ran on it; the top's own RTL and this run's
database are those of run 31.
