Creamery-FRA integration notes
==============================

Creamery-FRA is one hard block, ``creamery_fra``, placed in front of the code
flash. It contains four copies of the hardened partition ``fra_port``
(``u_port0`` to ``u_port3``, one per AHB-Lite master, ``u_port3`` on the DMA)
and the top logic in a band below them. It runs on one clock, ``clk`` at
7.30 ns, with ``scan_clk`` for scan shift, and has one supply pair, ``VDD`` and
``VSS``. These notes give what the chip needs to place, connect, time, power
and test it.

Every measured figure below comes from run 41, the last run in which both
levels passed sign-off (record in ``runs/``). The committed configuration
builds the smaller outline that the Creamery-FRA specification derives
(partition cores of 421 rows). Runs 42 and 46 built it from clean checkouts,
and its top does not pass sign-off yet (port skew of the MBIST pass
registers), so the outline, the pin heights on the north and west edges and
every figure marked run 41 will change with the run that closes it.

Placement
---------

=====================  ========================================================
item                   value
=====================  ========================================================
outline, run 41        3,801.60 x 1,917.72 um (7.29 mm²), 423-row partitions
outline, runs 42, 46   3,801.60 x 1,910.16 um (7.26 mm²), 421-row partitions,
                       derived in the specification's section Floorplan
origin                 lower left corner of the outline at (0, 0), as in the
                       GDS and the DEF
orientation            R0, so that each interface faces its neighbor below
core                   10.08 um inside the west and east edges, rows from
                       11.34 um above the south edge to 12.60 um below the
                       north edge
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

The partitions stand in R0 side by side along the north edge, 20.16 um apart
and 10.08 um from the west and east edges, with eight rows (30.24 um) between
them and the core's north edge for the AHB pin buffers. In run 41 they stand at
y = 268.38 um, and ``u_port0`` to ``u_port3`` start at x = 10.08, 960.48,
1,910.88 and 2,861.28 um.

Pins
----

The pins sit on the outline at the positions of run 41 below. At the
421-row outline the north edge pins move down with the edge by 7.56 um and keep their x
positions, and the west pins above the partitions move down by the same
amount. Positions are pin centers.

=====  =============================  =====  ======  ===========  ========================  =======
edge   interface                      pins   layer   size (um)    center (um)               pitch
=====  =============================  =====  ======  ===========  ========================  =======
north  AHB-Lite port 0, ``ahb0_*``    93     Metal2  0.20 x 0.80  x 246.72 to 600.00        0.96 um
north  AHB-Lite port 1, ``ahb1_*``    93     Metal2  0.20 x 0.80  x 1,197.12 to 1,550.40    0.96 um
north  AHB-Lite port 2, ``ahb2_*``    93     Metal2  0.20 x 0.80  x 2,147.52 to 2,500.80    0.96 um
north  AHB-Lite port 3, ``ahb3_*``    93     Metal2  0.20 x 0.80  x 3,097.92 to 3,451.20    0.96 um
south  flash read port, ``flash_*``   306    Metal2  0.20 x 0.72  x 1,600.80 to 2,199.84    0.96 um
south  ``clk``, ``rst_n``             2      Metal2  0.20 x 0.72  x 2,197.92, 2,198.88      0.96 um
east   command link, ``link_*``       34     Metal3  0.72 x 0.20  y 2.10 to 233.10          0.84 um
west   partition scan inputs,         24     Metal3  0.72 x 0.20  y 1,875.30 to 1,894.62    0.84 um
       ``scan_in[23:0]``
west   other test and MBIST pins      57     Metal3  0.72 x 0.20  y 189.42 to 258.30        0.84 um
=====  =============================  =====  ======  ===========  ========================  =======

The pitch is the smallest distance between neighboring pins, two routing tracks
of the layer. Each AHB pin stands straight above its partition's own pin, so
the pitch within a port varies (0.96 um at the closest, 51 of the 92 gaps in
each port). The other 57 west pins are ``scan_in[27:24]``, ``scan_out[27:0]``,
``scan_en``, ``test_mode``, ``scan_clk``, ``mbist_en``, ``mbist_done`` and
``mbist_pass[19:0]``. The signals behind every pin are listed in the
Creamery-FRA interface document, section Top-level ports.

The block's own port placement (``flow/scripts/top_pins.tcl``) puts the
flash pins, ``clk`` and ``rst_n`` within 300 um of the middle of the south
edge and the link pins anywhere on the east edge, so their exact positions
can move between runs. A chip floorplan should read them from the DEF of
the run that closes the outline.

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

``clk`` enters on the south edge and runs about 0.5 mm into the band to the
clock mux (``u_clock_mux``, at x = 1,863, y = 151 um in run 41). ``scan_clk``
enters on the west edge and runs about 2 mm to the same mux, which selects it
while ``test_mode`` is high. One tree from the mux feeds the top's registers
and the four partitions' ``clk`` pins, and each partition has its own tree
below its pin. The top's tree is balanced so that its registers match the mean
of the partitions' registers.

We measured the tree flat on run 41's final netlists with sign-off's
parasitics (OpenSTA, with the 5% derates). Each arrival is taken midway between
its early and late value, as sign-off takes it.

=========================================  ==============  ==============
clock arrival after the pin, run 41        slow            fast
=========================================  ==============  ==============
``clk`` at the mux                         0.313 ns        0.130 ns
top registers (686), mean                  2.705 ns        1.176 ns
top registers, range                       2.628 to 3.166  1.143 to 1.436
partition registers (4 x 2,528), mean      2.738 ns        1.215 ns
partition registers, range                 2.477 to 2.986  1.075 to 1.352
SRAM clocks (20), range                    2.494 to 2.830  1.094 to 1.281
all registers, mean                        2.735 ns        1.213 ns
all registers, spread                      0.689 ns        0.361 ns
``scan_clk`` at the mux                    1.415 ns        0.551 ns
all registers on ``scan_clk``, mean        3.838 ns        1.634 ns
=========================================  ==============  ==============

Inside each partition the spread is 0.353 ns at slow and 0.169 ns at fast
(run 41). The partitions' means differ by up to 0.156 ns at slow, with
``u_port3`` latest (2.827 ns) and ``u_port1`` earliest (2.671 ns).

The chip's tree must treat the block's ``clk`` pin as a sink with an insertion
delay of 2.735 ns at slow and 1.213 ns at fast (run 41), so that the registers
of the masters, the flash array interface, the sequencer and the test
controller are balanced to the block's mean register arrival. Every pin budget
counts from that mean, and any skew between it and a neighbor's registers
comes out of the specification's budget for that interface. ``scan_clk``
needs the same treatment at 3.838 ns and 1.634 ns (run 41) for hold at the
test pins. Its setup is loose at 40 ns.

Reset
~~~~~

``rst_n`` enters on the south edge beside ``clk`` and passes the two-stage
synchronizer ``u_reset_sync`` (at x = 1,977, y = 166 um in run 41) for both
assertion and release. The synchronized reset drives the asynchronous reset of
every control flop at both levels. The chip therefore needs no timing between
``rst_n`` and ``clk``, but ``clk`` must run during reset, and ``rst_n`` must be
low for at least two ``clk`` cycles. The block is in reset from the second
edge after ``rst_n`` falls to the second edge after it rises.

Inside the block the path from the pin to the first synchronizer stage is
bounded by one period (7.30 ns) with no hold check, and the synchronized reset
is timed for recovery and removal in every mode. In run 41 that path took
0.31 ns at slow, and sign-off read recovery at 2.465 ns (slow) and removal at
0.526 ns (fast).

In test mode ``rst_n`` bypasses the synchronizer and reaches every reset pin
directly. In run 41 the farthest took 4.57 ns at slow against the same 7.30 ns
bound, so a tester must change ``rst_n`` at least 7.30 ns before the next
``scan_clk`` edge.

Power
-----

The block's supply pins are horizontal TopMetal2 straps that run the whole
width of the core (3,781.44 um from x = 10.08 um). In run 41 there are 25
``VDD`` and 26 ``VSS`` straps, 4.00 um wide, in pairs 2.00 um apart with a
pitch of 75.60 um per net, from y = 59.48 um up, and one more ``VSS`` strap
lies at y = 1,892.00 to 1,896.00 um. The chip connects its grid to these straps
on TopMetal2, either where they end at the west and east core edges or by
overlapping them with its own straps. Below TopMetal2 the top has TopMetal1
straps and Metal1 rails in the band, and each partition's TopMetal1 supply pins
are joined to the TopMetal2 straps by vias. The SRAMs' ``VDD!`` and
``VDDARRAY!`` are both on ``VDD``.

Sign-off measures static IR drop with ideal supplies on each level's own pins
(TopMetal2 for the top, the partition's TopMetal1 pins for a partition), at
1.20 V with the workload's currents. The drops of the levels add, and the
specification's 3% per rail is split between them:

===========  ======  ============================  ============================
level        share   VDD, run 41                   VSS, run 41
===========  ======  ============================  ============================
partition    2.0%    0.255% (3.06 mV)              0.112% (1.34 mV)
top          1.0%    0.150% (1.80 mV)              0.126% (1.51 mV)
together     3.0%    0.41%                         0.24%
===========  ======  ============================  ============================

The drop in the chip's own grid up to the TopMetal2 straps is outside this
budget and is the chip's to hold.

The workload run of the testbench (``test=workload``, 37,180 ns at 7.30 ns, in
which three CPU ports loop over hot lines while the DMA streams, then miss on
every access, followed by an invalidation and a program) gives the power at the
typical corner, 1.20 V and 25 C, in func mode:

=================================================  ===============
figure, run 41                                     power
=================================================  ===============
whole block                                        169.60 mW
four partitions, each from its own run             4 x 38.93 mW
  of which in a partition's five SRAMs             17.82 mW
top logic                                          13.89 mW
  of which clock tree, top                         6.46 mW
leakage, top logic                                 0.003 mW
energy of the workload run                         6,306 nJ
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
flat-timing``), which in run 41 read setup +0.043 ns at slow
(``ahb1_haddr[14]`` into ``u_port1``'s read-data clock gate), hold 0.031 ns at
fast (a line-buffer word into way 0's ``A_DIN[53]``) and hold 0.033 ns in
shift. The SPEF in the hand-off folder is the flow's extraction. Sign-off's
extraction, one SPEF per corner, is in each level's sign-off run under
``parasitics``.

Flat timing with revision 0.1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read with the kit's 0.1.4 cells in every mode at both corners (run 47, on run
42's final netlists and sign-off's parasitics), flat setup at slow is
-0.148 ns in func and mbist (TNS -10.7 ns), on the stream detector's next-line
increment into the request table inside ``u_port0``, where 0.1.3 gives
+0.024 ns. Hold at fast is -0.007 ns in func and mbist (a line-buffer word
into a way SRAM's data input) and -0.011 ns in shift (``ahb3_htrans[0]`` into
``u_port3``). Shift setup and every hold at slow keep more than 0.15 ns. The
functional SRAM paths read 0.423 ns at slow. Run 41's build, read the same way
in func only, gave -0.133 ns and -0.011 ns.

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
and ``scan_clk`` is pulsed. The longest chain has 422 flops in run 41, so a
load takes 422 edges (16.9 us at 25 MHz). For capture, ``scan_en`` falls with
``test_mode`` still high and one ``scan_clk`` pulse is given. The SRAMs stay
disabled in test mode, so the 320 read-register flops of each partition
capture unset data and must be masked. After a scan test the block is reset
with ``clk`` running before it is used.

For MBIST, the block is reset with ``test_mode`` low, ``mbist_en`` is raised
and held, and ``mbist_done`` rises when all four partitions have finished,
5,132 cycles later in the netlist simulation of run 41. ``mbist_pass`` is
valid while ``mbist_done`` is high and holds until ``mbist_en`` falls. Bit
5p + w is 1 when way w of partition p had no mismatch, and bit 5p + 4 is 1 when
the tag SRAM of partition p had none. All 20 bits were set in run 41.

What was not run or modelled
----------------------------

- The block carries no metal fill, and sign-off did not check density at
  either level. Density is left to the chip's fill and its checks.
- DRC and LVS were run on each level alone, the top with the partitions as
  black boxes. Nothing was checked against the chip's cells or wires at the
  outline.
- The top's antenna check did not cover the partitions' inputs, because the
  partition's LEF has no gate areas. The partition's own check covers its
  nets inside.
- The hand-off folder has no LEF or Liberty view of the assembled block, only
  its GDS (with the partitions and SRAMs), netlist, flow SPEF and SDC files.
- IR drop is static only, with ideal supplies at the straps. No dynamic drop
  or electromigration analysis was run.
- Timing has no signal-integrity (crosstalk) analysis. Variation is the flat
  5% derate on cells and nets.
- Power comes from one workload run at the typical corner, without glitches.
- Flat timing with the kit's cell library revision 0.1.4 was run in func mode
  only.
