Creamery-FRA integration notes
==============================

Creamery-FRA is one hard block, ``creamery_fra``, placed in front of the code
flash. It contains four copies of the hardened partition ``fra_port``
(``u_port0`` to ``u_port3``, one per AHB-Lite master, ``u_port3`` on the DMA)
and the top logic in a band below them. It runs on one clock, ``clk`` at
7.30 ns, with ``scan_clk`` for scan shift, and has one supply pair, ``VDD`` and
``VSS``. These notes give what the chip needs to place, connect, time, power
and test it.

Every measured figure below comes from run 50, a ``make signoff`` from a
clean checkout of commit 3fa8c42 with an empty build folder, which builds
partition cores of 420 rows and in which both levels passed sign-off (SIGNOFF
PASS) and every own check passed (record in ``runs/``). The release run of
1.0 read the same build. We measured the figures on that build with ``make
integration-figures`` (``scripts/integration_figures.tcl``), which writes them
to ``build/top/checks/figures/figures.txt``, or reads another build folder
named by ``FIGURES_BUILD``.

Placement
---------

=====================  ========================================================
item                   value
=====================  ========================================================
outline                3,801.60 x 1,906.38 um (7.25 mm²), with partition
                       cores of 420 rows, derived in the specification's
                       section Floorplan
origin                 lower left corner of the outline at (0, 0), as in the
                       GDS and the DEF
orientation            R0, so that each interface faces its neighbor below
core                   10.08 um inside the west and east edges, 498 rows
                       from 11.34 um above the south edge to 12.60 um below
                       the north edge (y = 11.34 to 1,893.78 um)
halo                   none inside the outline, since the block's cells and
                       straps stand inside the core margins above. Spacing
                       to the chip's own cells was not checked
routing                the block uses every layer up to TopMetal2, with
                       TopMetal2 straps across its whole width, so the chip
                       must not route over it
=====================  ========================================================

The edges face the block's neighbors:

=====  ========================================================================
edge   neighbor
=====  ========================================================================
north  the four AHB-Lite masters, port 0 at the west end to port 3 (DMA) at the
       east end, each above its own partition
south  the flash array, whose read port takes the middle of the edge
east   the flash sequencer (command link)
west   the test controller (scan and MBIST)
=====  ========================================================================

The partitions are 930.24 x 1,595.16 um and stand in R0 side by side along
the north edge, 20.16 um apart and 10.08 um from the west and east edges, with
eight rows (30.24 um) between them and the core's north edge for the AHB pin
buffers. They stand at y = 268.38 um, and ``u_port0`` to ``u_port3`` start at
x = 10.08, 960.48, 1,910.88 and 2,861.28 um. The band below them, from the
core's south edge to the partitions, is 257.04 um high and holds the top logic.

Pins
----

The pins sit on the outline at the positions below, as placed in run 50's
final top. Positions are pin centers.

=====  =============================  =====  ======  ===========  ========================  =======  ==========
edge   interface                      pins   layer   size (um)    center (um)               pitch    gaps at
                                                                                                     the pitch
=====  =============================  =====  ======  ===========  ========================  =======  ==========
north  AHB-Lite port 0, ``ahb0_*``    93     Metal2  0.20 x 0.80  x 246.72 to 595.20        0.96 um  61 of 92
north  AHB-Lite port 1, ``ahb1_*``    93     Metal2  0.20 x 0.80  x 1,197.12 to 1,545.60    0.96 um  61 of 92
north  AHB-Lite port 2, ``ahb2_*``    93     Metal2  0.20 x 0.80  x 2,147.52 to 2,496.00    0.96 um  61 of 92
north  AHB-Lite port 3, ``ahb3_*``    93     Metal2  0.20 x 0.80  x 3,097.92 to 3,446.40    0.96 um  61 of 92
south  flash read port, ``flash_*``   306    Metal2  0.20 x 0.72  x 1,600.80 to 2,199.84    0.96 um  256 of 305
south  ``clk``, ``rst_n``             2      Metal2  0.20 x 0.72  x 2,181.60, 2,182.56      0.96 um  1 of 1
east   command link, ``link_*``       34     Metal3  0.72 x 0.20  y 2.10 to 248.22          0.84 um  16 of 33
west   partition scan inputs,         24     Metal3  0.72 x 0.20  y 1,864.38 to 1,883.70    0.84 um  23 of 23
       ``scan_in[23:0]``
west   other test and MBIST pins      57     Metal3  0.72 x 0.20  y 65.10 to 258.30         0.84 um  46 of 56
=====  =============================  =====  ======  ===========  ========================  =======  ==========

The pitch is the smallest distance between neighboring pins, two routing tracks
of the layer, and the last column counts the gaps between neighbors that are
that small. Each AHB pin stands straight above its partition's own pin, so the
pitch within a port varies. The other 57 west pins are ``scan_in[27:24]``,
``scan_out[27:0]``, ``scan_en``, ``test_mode``, ``scan_clk``, ``mbist_en``,
``mbist_done`` and ``mbist_pass[19:0]``. The signals behind every pin are listed in the
Creamery-FRA interface document, section Top-level ports.

The block's own port placement (``flow/scripts/top_pins.tcl``) puts the
flash pins, ``clk`` and ``rst_n`` within 300 um of the middle of the south
edge and the link pins anywhere on the east edge, so their exact positions
can move between runs. A chip floorplan should read them from the DEF of
the build that it integrates.

Timing at the pins
~~~~~~~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the block's registers (see
Clocks and reset) and is the same in the modes ``func``, ``mbist`` and
``shift``, with minimum delays of 0. They are the specification's figures.

==============================================  ============  ============  ==================
pins                                            max. delay    driver, load  constraints
==============================================  ============  ============  ==================
``ahbN_*``, in and out                          3.3 ns        buf_4, 20 fF  AHB-Lite
``flash_*``, in and out                         2.9 ns        buf_4, 20 fF  flash port
``link_*``, in and out                          4.0 ns        buf_4, 40 fF  command link
``scan_in``, ``scan_out``, ``scan_en``,         3.6 ns        buf_4, 20 fF  test
``test_mode``, ``mbist_*``
``rst_n``                                       see Reset     buf_4         reset
``clk``, ``scan_clk``                           clocks        buf_8         each mode
==============================================  ============  ============  ==================

The drivers are sg13g2 cells, and the loads are on the outputs. The
constraints are the block's SDC files by mode (``func.sdc``, ``mbist.sdc`` and
``shift.sdc``), which read one file per interface. Flash data, link words and
``mbist_en`` are registered at the pin inside the block. The AHB inputs and
outputs pass straight to the partitions, so their paths cross both levels.
How the partitions' own budgets are derived from these is given in the
specification's section Timing budgets.

Clocks and reset
----------------

``clk`` enters on the south edge and runs about 0.4 mm into the band to the
clock mux (``u_clock_mux``, at x = 1,961, y = 146 um in run 50). ``scan_clk``
enters on the west edge and runs about 2 mm to the same mux, which selects it
while ``test_mode`` is high. One tree from the mux feeds the top's registers
and the four partitions' ``clk`` pins, and each partition has its own tree
below its pin. The top's tree is balanced toward the mean of the partitions'
registers, and its registers' mean lies 0.089 ns earlier at slow.

We measured the tree flat on run 50's final netlists with sign-off's
parasitics, linked as flat timing links them (OpenSTA, with the 5% derates), in
mode ``func`` for ``clk`` and ``shift`` for ``scan_clk``. Each arrival is taken
midway between its early and late value with sign-off's own procedure, and the
SRAMs' clock pins are counted apart from the registers, as sign-off counts them.

=========================================  ==============  ==============
clock arrival after the pin, run 50        slow            fast
=========================================  ==============  ==============
``clk`` at the mux output                  0.358 ns        0.144 ns
top registers (686), mean                  2.752 ns        1.189 ns
top registers, range                       2.581 to 2.960  1.119 to 1.297
partition registers (4 x 2,528), mean      2.841 ns        1.250 ns
partition registers, range                 2.586 to 3.069  1.146 to 1.370
SRAM clocks (20), range                    2.646 to 2.900  1.159 to 1.301
all registers, mean                        2.835 ns        1.246 ns
all registers, spread                      0.488 ns        0.251 ns
``scan_clk`` at the mux output             0.950 ns        0.424 ns
all registers on ``scan_clk``, mean        3.426 ns        1.527 ns
=========================================  ==============  ==============

Inside each partition the spread is 0.401 ns at slow and 0.156 ns at fast.
The partitions' means differ by up to 0.082 ns at slow, with ``u_port3``
latest (2.891 ns) and ``u_port0`` earliest (2.809 ns).

The chip's tree must treat the block's ``clk`` pin as a sink with an insertion
delay of 2.835 ns at slow and 1.246 ns at fast (run 50), so that the registers
of the masters, the flash array interface, the sequencer and the test
controller are balanced to the block's mean register arrival. Every pin budget
counts from that mean, and any skew between it and a neighbor's registers
comes out of the specification's budget for that interface. ``scan_clk``
needs the same treatment at 3.426 ns and 1.527 ns (run 50) for hold at the
test pins. Its setup is loose at 40 ns.

Note that the top's sign-off sees the partitions as macros, so it takes that
mean over the top's own 686 registers alone. In run 50 it read 2.753 ns at slow
and 1.192 ns at fast, 0.08 ns and 0.05 ns before the mean of all registers.
Flat timing, in OpenSTA, takes it over every register and SRAM clock pin of
both levels.

Reset
~~~~~

``rst_n`` enters on the south edge beside ``clk`` and passes the two-stage
synchronizer ``u_reset_sync`` (first stage at x = 2,162, y = 93 um in run 50)
for both assertion and release. The synchronized reset drives the asynchronous reset of
every control flop at both levels. The chip therefore needs no timing between
``rst_n`` and ``clk``, but ``clk`` must run during reset, and ``rst_n`` must be
low for at least two ``clk`` cycles. The block is in reset from the second
edge after ``rst_n`` falls to the second edge after it rises.

Inside the block the path from the pin to the first synchronizer stage is
bounded by one period (7.30 ns) with no hold check, and the synchronized reset
is timed for recovery and removal in every mode. In run 50 that path took
0.17 ns at slow (flat, in ``func``), and the top's sign-off read recovery at
2.44 ns at slow and removal at 0.384 ns at fast.

In test mode ``rst_n`` bypasses the synchronizer and reaches every reset pin
directly. In run 50 the farthest (in ``u_port0``) took 4.54 ns at slow, flat
in ``shift``, against the same 7.30 ns bound, so a tester must change ``rst_n``
at least 7.30 ns before the next ``scan_clk`` edge.

Power
-----

The block's supply pins are horizontal TopMetal2 straps that run the whole
width of the core (3,781.44 um from x = 10.08 um). In run 50 there are 25
``VDD`` and 26 ``VSS`` straps, 4.00 um wide, in pairs 2.00 um apart with a
pitch of 75.60 um per net. The lowest pair has ``VSS`` at y = 48.14 to
52.14 um and ``VDD`` at 54.14 to 58.14 um, and one more ``VSS`` strap lies at
y = 1,884.00 to 1,888.00 um, 21.46 um above the last pair's. The chip connects
its grid to these straps on TopMetal2, either where they end at the west and
east core edges or by overlapping them with its own straps. Below TopMetal2 the top has TopMetal1
straps and Metal1 rails in the band, and each partition's TopMetal1 supply pins
are joined to the TopMetal2 straps by vias. The SRAMs' ``VDD!`` and
``VDDARRAY!`` are both on ``VDD``.

Sign-off measures static IR drop with ideal supplies on each level's own pins
(TopMetal2 for the top, the partition's TopMetal1 pins for a partition), at
1.20 V with the workload's currents. The drops of the levels add, and the
specification's 3% per rail is split between them:

===========  ======  ============================  ============================
level        share   VDD, run 50                   VSS, run 50
===========  ======  ============================  ============================
partition    2.0%    0.171% (2.05 mV)              0.083% (0.991 mV)
top          1.0%    0.113% (1.36 mV)              0.079% (0.952 mV)
together     3.0%    0.28% (3.41 mV)               0.16% (1.94 mV)
===========  ======  ============================  ============================

The drop in the chip's own grid up to the TopMetal2 straps is outside this
budget and is the chip's to hold.

The workload run of the testbench (``test=workload``, 37,180 ns at 7.30 ns, in
which three CPU ports loop over hot lines while the DMA streams, then miss on
every access, followed by an invalidation and a program) gives the power at the
typical corner, 1.20 V and 25 C, in func mode:

=================================================  ===============
figure, run 50                                     power
=================================================  ===============
whole block                                        167.44 mW
four partitions, each from its own run             4 x 39.07 mW
  of which in a partition's five SRAMs             17.82 mW
top logic, the whole block less the partitions     11.18 mW
  of which clock tree, top                         3.54 mW
leakage, top logic                                 0.003 mW
energy of the workload run                         6,226 nJ
=================================================  ===============

The activity comes from a simulation without cell delays, so glitch power is
left out.

Timing views
------------

Both levels are built, repaired and signed off with the standard-cell Liberty
of the flow's IHP SG13G2 platform, revision 0.1.3
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``). The kit holds revision 0.1.4
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``), whose pin capacitances
are ranges. A chip that times with 0.1.4 will see the block slower than its
sign-off did (see below). The SRAM views are the kit's in both cases, and the
fast corner takes the SRAMs' -55 C view because the kit has none at -40 C.

The partition's Liberty views (``fra_port_slow.lib``, ``_typ`` and ``_fast``)
are written by OpenROAD's ``write_timing_model`` from the flow's own
extraction, without the 5% derates of the SDC, and the top's sign-off times the
partitions through them. That is optimistic for inputs that pass straight into
the partitions, such as the AHB pins. For those paths the reference is flat
timing of both netlists with sign-off's parasitics and the derates (``make
flat-timing``). Its worst figures in run 50 were these:

==========================  ==========  ================================================
figure, run 50              slack       worst path
==========================  ==========  ================================================
setup, slow (func, mbist)   +0.025 ns   ``ahb0_haddr[20]`` into ``u_port0``'s line-buffer
                                        register ``unread[3]``, TNS 0
hold, fast (func, mbist)    0.024 ns    a line-buffer word into way 2's ``A_DIN[13]``
                                        in ``u_port0``
hold, fast (shift)          0.051 ns    ``ahb3_htrans[0]`` into ``u_port3``'s
                                        ``reshape`` register
SRAM paths, slow (func)     0.846 ns    the specification asks for 0.365 ns
==========================  ==========  ================================================

The block's own views in the hand-off folder (``creamery_fra.lef`` and
``creamery_fra_slow.lib``, ``_typ`` and ``_fast``) are written the same way
from the final top (``make handoff-views``), in func mode with the test pins
held, so their arcs through the partitions come from the partitions' views.
``make handoff-checks`` reads them back against the RTL's ports, the pin sides
and the final database, and passed in run 50. The SPEF in the hand-off folder is the flow's extraction.
Sign-off's extraction, one SPEF per corner, is in each level's sign-off run
under ``parasitics``.

Flat timing with revision 0.1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read with the kit's 0.1.4 cells in every mode at both corners (run 52, on
run 50's final netlists and sign-off's parasitics, the build of release 1.0),
flat setup at slow is -0.134 ns in func and mbist (TNS -5.57 ns), on
``ahb0_haddr[20]`` into ``u_port0``'s line-buffer register ``unread[3]``,
where 0.1.3 gives +0.025 ns. Hold at fast is -0.013 ns in every mode (a
line-buffer word into way 2's ``A_DIN[13]`` in ``u_port0``, and
``ahb3_htrans[0]`` into ``u_port3`` in shift). Shift setup and every hold at
slow keep more than 0.2 ns. The functional SRAM paths read 0.734 ns at slow.
A chip that times the block with 0.1.4 will therefore see these misses, which
sign-off with 0.1.3 does not.

Check arcs of the partition views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's 5% derates reach the delay arcs of the partition views (clock to
output), because a view is a cell like any other. The setup and hold arcs on
the views' inputs are timing checks, though, and the derates do not apply to
checks. Each of these arcs folds the partition's data path from the pin and its
clock path from ``clk`` into one number, and ``write_timing_model`` writes it
without derates. It ignores ``set_timing_derate``, so views written from run
50's final partition with the SDC's derates and with the derates at 1.0 came
out the same. The top's timing on the views is therefore optimistic for every
input that passes straight into a partition. We leave the views as they are,
since the chip's own derate applies to their delay arcs, and add the missing
margin on the check arcs when the block is timed on them.

``make view-margins`` measures that margin on the partition alone, from its
sign-off netlist and parasitics, in every mode at both corners. For each input
it takes the worst slack with the SDC's derates and with the derates set to
1.0, and the difference is what the arc lacks. The input delays count from the
clock's edge at ``clk`` for this, so that only the partition's own paths are
derated. The largest margin of each class, from run 56's partition (the kit's
cells, revision 0.1.4), is:

==============  =====  ===================  ===================
class           pins   setup, slow          hold, fast
==============  =====  ===================  ===================
``ahb_in``      27     0.200 ns             0.060 ns
``fill_in``     278    0.227 ns             0.065 ns
``ack_in``      2      0.186 ns             0.054 ns
``control_in``  11     0.104 ns             0.046 ns
``reset_in``    1      0.165 ns (recovery)  0.038 ns (removal)
``test_in``     9      0.104 ns             0.048 ns
==============  =====  ===================  ===================

The chip, and the top when it is timed on the views, must add the class's
margin to every check arc of that class. A setup arc must be read as that much
longer and a hold arc likewise, so a path into ``u_port1/ahb_haddr[7]`` needs
0.200 ns more setup slack at slow than the views report. Note that
``scan_en`` and ``test_mode`` are held in every mode of the partition, so no
margin was measured for them. On release 1.0's build (run 50) the margins were
within 0.011 ns of these.

``make view-compare`` times the top on the views and flat on the same paths,
the worst through each class, in func at slow (setup) and fast (hold). On run
56's build, whose views and flat timing both read 0.1.4:

===============  ==================  ==================  ==================
class            setup, views/flat   hold, views/flat    margin, setup/hold
===============  ==================  ==================  ==================
``ahb_in``       0.107 / -0.314 ns   0.118 / 0.181 ns    0.149 / 0.048 ns
``fill_in``      0.804 / 0.526 ns    0.221 / 0.171 ns    0.224 / 0.043 ns
``ack_in``       3.050 / 2.756 ns    0.336 / 0.305 ns    0.186 / 0.041 ns
``control_in``   2.007 / 1.845 ns    0.391 / 0.354 ns    0.104 / 0.046 ns
``reset_in``     1.778 / 1.500 ns    0.472 / 0.441 ns    0.165 / 0.038 ns
``ahb_out``      2.653 / 2.850 ns    0.280 / 0.114 ns    none
``request_out``  0.154 / 0.089 ns    0.548 / 0.510 ns    none
===============  ==================  ==================  ==================

The margin column gives the pin of that path. At setup the views read 0.16
to 0.42 ns more slack than flat timing on the input classes, which is the
margin and another 0.06 to 0.27 ns. The largest rest is on the AHB inputs
(0.272 ns), and it was not traced further. At hold the views read less slack
than flat on ``ahb_in`` (0.063 ns) and 0.03 to 0.05 ns more on the others,
close to each margin. The
output classes, whose delay arcs are derated, differ from flat by -0.20 to
+0.17 ns. In ``shift`` the reset path from the block's ``rst_n`` into
``u_port0`` reads 1.52 ns more setup slack on the views than flat, which the
margin does not explain and which was not examined further. Flat timing, not
the views, is therefore what signs off the paths that cross the partition
edge (``make flat-timing``).

Release 1.1 work on the kit's cell library
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 was to close both levels on the kit's cells (0.1.4) with partition
budgets that each level meets alone. Its closing run, run 56, did not close,
so the hand-off above stays release 1.0's. What it measured:

- The partition misses setup by 0.413 ns on its AHB inputs, and flat timing by
  0.314 ns on the same paths. The top alone passes on the views (+0.100 ns).
- The partition's budgets, now in ``sdc/fra_port/budgets.sdc``, are given and
  measured in the specification's section Timing budgets. Six of the 80 class
  and placement figures miss there:

  ================  ==============  ============================================
  partition port    budget (ns)     top's side in run 56 (ns)
  ================  ==============  ============================================
  ``ahb_*`` in      -0.15 to 3.7    -0.092 to 3.702 (``u_port1`` over)
  ``ahb_*`` out     0.0 to 3.6      0.105 to 3.415
  ``fill_*`` in     0.0 to 3.4      -0.048 to 2.845 (``u_port2`` under)
  ``req_*`` out     0.0 to 5.9      0.360 to 6.113 (``u_port0`` over)
  ``req_*_ack`` in  0.0 to 3.3      0.038 to 2.154
  ``ctl_*`` in      0.0 to 3.8      -0.026 to 3.804 (``u_port0`` over,
                                    ``u_port2`` under)
  ``rst_n`` in      0.0 to 3.5      0.259 to 2.832
  ``ctl_done`` out  0.0 to 3.3      0.506 to 3.154
  test inputs       0.0 to 5.4      0.079 to 5.333
  test outputs      0.0 to 6.2      0.151 to 5.713
  ================  ==============  ============================================

- The partition's LEF and the block's LEF state the antenna gate and
  diffusion areas of their pins, so the top's antenna check covers the 1,316
  nets that end on a partition input. It passes in run 56. The areas carry no
  layer, so a check outside counts the partition's input diodes on every
  layer. Without that credit, six fill-bus nets of release 1.0's top would
  read ratios of 202.6 to 372.5 against 200.

Test
----

The block has full scan on 28 chains and at-speed MBIST of its 20 SRAMs, all
on the west pins. The procedures, the chain tables and the flops to mask are
in the Creamery-FRA test description (sections Modes, Shift, Capture, MBIST and
Chains).

=======  =============  ===========  ============  =======================  ====================
mode     ``test_mode``  ``scan_en``  ``mbist_en``  clock                    ``rst_n``
=======  =============  ===========  ============  =======================  ====================
shift    1              1            0             ``scan_clk``, 40 ns      high
capture  1              0            0             one ``scan_clk`` pulse   as the pattern sets
MBIST    0              0            1             ``clk``, 7.30 ns         high, after reset
=======  =============  ===========  ============  =======================  ====================

For shift, ``test_mode`` and ``scan_en`` are raised with the clocks stopped
and ``scan_clk`` is pulsed. In run 50 the 28 chains hold 171 to 422 flops
(10,798 in all), so a load takes 422 edges (16.9 us at 25 MHz). For capture,
``scan_en`` falls with ``test_mode`` still high and one ``scan_clk`` pulse is
given. The SRAMs stay
disabled in test mode, so the 320 read-register flops of each partition
capture unset data and must be masked. After a scan test the block is reset
with ``clk`` running before it is used.

For MBIST, the block is reset with ``test_mode`` low, ``mbist_en`` is raised
and held, and ``mbist_done`` rises when all four partitions have finished,
5,132 cycles later in the netlist simulation of run 50. ``mbist_pass`` is
valid while ``mbist_done`` is high and holds until ``mbist_en`` falls. Bit
5p + w is 1 when way w of partition p had no mismatch, and bit 5p + 4 is 1 when
the tag SRAM of partition p had none. All 20 bits were set in run 50.

What was not run or modelled
----------------------------

- The block carries no metal fill, and sign-off did not check density at
  either level. Density is left to the chip's fill and its checks.
- DRC and LVS were run on each level alone, the top with the partitions as
  black boxes. Nothing was checked against the chip's cells or wires at the
  outline.
- In release 1.0 the top's antenna check did not cover the partitions'
  inputs, because the partition's LEF had no gate areas. The partition's own
  check covers its nets inside. Run 56's LEFs carry the areas (above).
- IR drop is static only, with ideal supplies at the straps. No dynamic drop
  or electromigration analysis was run.
- Timing has no signal-integrity (crosstalk) analysis. Variation is the flat
  5% derate on cells and nets.
- Power comes from one workload run at the typical corner, without glitches.
- Flat timing with the kit's cell library revision 0.1.4 was run in every mode
  at both corners on the release build (run 52). Neither level's sign-off
  reads 0.1.4.
