Top on the routed partition's views
===================================

The partition's hand-off views from its routed database (run 14, ``make port-abstract`` from
``6_final``) replaced those after its tree. The partition grew by one row to 930.24 x 1,311.66 um,
so the top ran again from its floorplan, and its GDS now holds the partition's. The partition was
routed with detailed-routing markers left open (run 14), so these views are a first pass.

Balance
-------

The views give the partition's clock tree paths as 1.25 to 2.06 ns at the slow corner and 0.71
to 1.26 ns at the fast one, a wider spread than after its tree (1.46 to 1.77 ns). The tree
builder balances against the latest register, so the top's registers came 0.14 to 0.35 ns after
the partitions' mean and the AHB inputs, which pass straight from the top's pins to the
partitions, missed setup by 0.72 ns after the tree. ``-delay_buffer_derate 0.8`` changed nothing
(42 delay buffers either way). The post-tree script now trims each delay chain by the mean offset,
three buffers here::

   u_port1/clk: pin 1.980 ns, its registers 3.637 ns, top registers +0.140 ns from them (slow)
   Removed 9 delay buffers, 3 from the end of each chain
   u_port1/clk: pin 1.980 ns, its registers 3.637 ns, top registers -0.131 ns from them (slow)

.. list-table::
   :header-rows: 1

   * - corner
     - top registers against the partitions' mean (ns), stock tree
     - trimmed
   * - slow
     - +0.140 to +0.348
     - -0.131 to +0.077
   * - fast
     - -0.181 to -0.133
     - -0.296 to -0.248

The fast corner moves the other way because the partition's tree shrinks to 0.59 of its slow
delay and the top's delay chains to about 0.45.

The AHB inputs still miss setup by 0.44 ns after the tree. The view's setup time on
``ahb_hready`` rose from 1.49 to 2.05 ns, so with 1.64 ns of latency the partition takes 3.69 ns
of the period where its budget leaves it 3.48 ns, and that part of the miss lies in the
partition's budget rather than at the top.

Routing and GDS
---------------

Global routing had no overflow. After the repair at global routing the flow read a setup WNS of
-0.59 ns (TNS -29.0 ns), all on AHB inputs, and a hold WNS of 0.00 ns. Detailed routing ended with
no marker and no antenna violation, and the GDS was streamed with the partition's GDS merged
(no orphan cell, only the SRAMs' empty bit-cell placeholders allowed). The flow reports
5,071,168 um2 of cells and macros, 71% of the core, on a die of 3,801.60 x 1,902.60 um.

Flat timing
-----------

``make flat-timing`` read both levels' final netlists and the parasitics that sign-off extracted
for each, the partition's on each of its four instances, one sta session a mode and corner:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - hold, slow (ns)
     - setup, fast (ns)
     - hold, fast (ns)
   * - func
     - -2.897
     - -0.319
     - 1.792
     - -0.305
   * - mbist
     - -2.897
     - -0.319
     - 1.792
     - -0.305
   * - shift
     - 1.657
     - -0.319
     - 5.041
     - -0.305

The worst twenty endpoints of every mode and corner lie inside the partitions. The worst setup
path runs from the lookup address through the line-buffer compare to the tag SRAM's ``A_MEN``,
which is clocked 0.6 ns before the register that launches it::

   3.36 ^ u_port0/u_slave/lookup_address[8]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   9.19 v u_port0/u_cache_control/place9892/X (sg13g2_buf_1)
  11.72 ^ u_port0/u_tag/g_tag.u_macro/A_MEN (RM_IHPSG13_1P_64x64_c2_bm_bist)
  10.09 ^ u_port0/u_tag/g_tag.u_macro/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
  -2.90   slack (VIOLATED)

The partition alone, read in sta with its own sign-off constraints, gives the same -2.90 ns on that
path. The worst hold paths end on the scan inputs of the partitions' HRDATA registers::

   u_port0/u_slave/ahb_hrdata[13]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)    3.51    3.19   -0.32 (VIOLATED)

So the functional SRAM paths keep -2.897 ns at the slow corner against the specification's
365 ps, and 3.261 ns at the fast one.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, every mode at slow and fast
     - fails, as above
   * - functional SRAM paths, 365 ps
     - fails, -2.897 ns
   * - partition utilization, 56%
     - fails, 65.5% (366,765 um2 of cells, 423,211 um2 of SRAMs, core 1,205,614 um2)
   * - channels, at most 25 um
     - passes, 20.16 um
   * - outline, about 2:1
     - passes, 3,801.60 x 1,902.60 um, 1.998:1
   * - IR drop of both levels, 3%
     - not measured, the whole runs' IR figures were not there

``make top-checks-bad`` ran each check on a bad input, where each failed: flat timing without the
top's slow parasitics, the SRAM check with its path at 0.300 ns, utilization on the top's database,
channels and outline on the partition's. The IR check failed only for want of the reports so far.

Sign-off
--------

The whole run (``signoff run signoff/creamery_fra.toml -j 4``) was started on this GDS once the
partition's own whole run existed. When this record was written it had judged these checks:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - lock, design, size, structure, equiv, rtl, crossings
     - pass
   * - placement, macros, grid, routing, antenna
     - pass (the partition's inputs carry no antenna area, so the check cannot see them)
   * - parasitics, electrical, corners
     - pass
   * - slack
     - fails, setup -0.482 ns at slow in func and mbist (75 AHB inputs), hold -0.017 ns at fast in
       func and mbist and -0.041 ns in shift (AHB inputs into ``u_port1``)
   * - lvs
     - error on ``inside/fra_port``: no clean run stands for the partition's GDS

::

   fail setup/func/slow_1p08V_125C: -0.48185 ns (at least 0), ahb3_hready to u_port3/ahb_hready; 75 of 2678 endpoints miss, by 19.36 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.040746 ns (at least 0), ahb1_hsel to u_port1/ahb_hsel; 4 of 2673 endpoints miss, by 0.09225 ns in all

The partition's own whole run ends SIGNOFF FAIL, so ``levels`` cannot pass. DRC of the whole die,
power, IR, the function group and the project checks had not reported, and the run was not
recorded (``--record`` needs a whole run).

What is open
------------

The AHB inputs need the partition's budget back (its setup time on ``ahb_hready`` of 2.05 ns
against about 1.84 ns) before the top can close them. The fast corner's hold on the same inputs
needs the top's balancing delay to scale like the partition's tree, or a balance point between the
corners. Flat timing and the SRAM paths follow the partition's own paths.
