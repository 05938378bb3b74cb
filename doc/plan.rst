Creamery-FRA specification
==========================

Creamery-FRA sits between the code flash of the microcontroller and its four
bus masters, three CPU fetch ports and the DMA. It is built in IHP SG13G2 and
runs on one clock, ``clk``, at 137 MHz (7.30 ns). Each master gets its own copy
of one hardened partition, ``fra_port``, with an AHB-Lite read slave, an 8 KiB
four-way cache of 32-byte lines, ``LINE_BUFFERS`` line buffers and a stream
detector. The top level, ``creamery_fra``, holds the flash read port with its
ECC decoders, the arbiter, the fill bus, the command link from the flash
sequencer, the MBIST scheduler, the clock mux and the reset synchronizer. The
behavior seen at the ports, with every ordering rule, is given in the
Creamery-FRA interface document.

Figures marked *est.* are estimates. They are replaced by the synthesized,
placed or signed-off value once that exists.

Names
-----

These names are used by the limits and the flow, and are kept.

=========================  ====================================================
item                       name
=========================  ====================================================
top level and module       ``creamery_fra``
partition                  ``fra_port``, instances ``u_port0`` to ``u_port3``
                           (``u_port3`` serves the DMA)
clocks                     ``clk`` (7.30 ns), ``scan_clk`` (40 ns, shift only)
modes                      ``func``, ``mbist``, ``shift``
sizing parameter           ``LINE_BUFFERS``, line buffers per port (2 to 6
                           allowed, 4 planned)
=========================  ====================================================

Structure
---------

Way w of a partition's cache is one RM_IHPSG13_1P_256x64_c2_bm_bist addressed
by {set, word}. The four 16-bit tag fields of a set share one word of an
RM_IHPSG13_1P_64x64_c2_bm_bist, and a fill writes its own field through the bit
mask. Valid bits (4 x 64) and tree pseudo-LRU bits (3 x 64) are flip-flops, so
reset empties the cache at once and an invalidation only has to read tags.
Every SRAM sits behind the wrapper ``fra_sram`` with A_DLY tied high, and
A_DOUT has no load but its read register. The MBIST compare reads the read
registers too, which keeps it off the hit path.

Lines arrive from the fill bus into line buffers, which are allocated at
capture. Outstanding requests (one demand and up to three prefetches) sit in a
separate request table, which lets two buffers carry a stream. Demands and
prefetches leave on two channels, and a waiting prefetch cannot hide a demand. A
lookup that matches a line buffer leaves the SRAMs idle, and those cycles carry
the cache writes of streamed lines. The slave predicts up to three beats ahead
so that hits stream at one beat per cycle. The Creamery-FRA interface document
gives these rules in full, with the SRAM priorities and every ordering case.

At the top the arbiter takes the partitions' registered requests and launches
a read in the same cycle. The flash input register captures the 288-bit word
W+1 cycles after the launch, four SEC-DED (72,64) decoders correct it into the
fill register, and the fill bus broadcasts the line to all four partitions. The
link decoder executes the sequencer's packets and drives ``ctl_*``, and the
MBIST scheduler starts the partitions together and collects their results.

Cycle budgets
-------------

Edges are counted from A, the edge that accepts the address phase. A hit uses
the whole budget of four cycles:

====  ==========================================================================
edge  step
====  ==========================================================================
A     request register loaded
A+1   SRAMs latch {set, word}, unless a line buffer matched
A+2   read registers take A_DOUT
A+3   tag compare, way select and output mux load HRDATA
A+4   beat completes (HREADYOUT high in the cycle before)
====  ==========================================================================

A miss takes 9+W cycles, and the 14-cycle bound holds for W up to 5. At the
four wait states of every target:

====  ==========================================================================
edge  step
====  ==========================================================================
A+3   demand channel loaded
A+4   arbiter launches the read
A+9   flash input register captures the word (A+5+W)
A+10  fill register holds the decoded line
A+11  partition captures it into a line buffer
A+12  HRDATA loaded from the buffer
A+13  beat completes, 1 cycle inside the bound of 14
====  ==========================================================================

For the contended case all four ports miss on different lines at A, behind a
prefetch launched at A+3, the last edge before their demands are visible. The
array frees every W+1 = 5 cycles:

====  ==========================================================================
edge  step
====  ==========================================================================
A+3   prefetch launched, four demand channels loaded
A+8   first demand launched
A+13  second demand launched
A+18  third demand launched
A+23  fourth demand launched
A+32  fourth beat completes (A+23+9), 2 cycles inside the bound of 34
====  ==========================================================================

In general the last beat completes at A+12+5W. A port that streams in the
background does not change this, because its prefetches wait behind demands.

A stream is limited by the flash. Once detected it reads one line every W+1
cycles and returns four beats in that time, 0.8 beats per cycle at W = 4. For
line n launched at F:

====  ==========================================================================
edge  step
====  ==========================================================================
F     line n launched, its request raised about 11 cycles earlier (est.)
F+5   line n captured by the flash input register, line n+1 launched
F+7   line n in a line buffer
F+10  first beat of line n completes (est., F+10 or F+11 by the predictor)
F+13  fourth beat of line n completes
F+15  first beat of line n+1 completes
====  ==========================================================================

The request for line n+3 is raised when the predicted address enters line n,
about F+4, and is due at the launch of F+15. These 11 cycles cover the table,
the channel handshake and a launch taken by another port's demand, and the
flash does not wait for the stream's request.

Per line the data SRAMs carry the four write cycles of an earlier line and at
most one lookup made before the fill arrives, which reads the SRAMs because it
matches only the request table. A stream thus needs at most 5 data SRAM cycles
out of 5. The tag SRAM needs 3 (lookup, tag read, tag write). Predicted lookups
that find no free SRAM cycle are repeated against the buffer once the line has
arrived. We expect this to hold 0.8, and the stream run at ``LINE_BUFFERS`` = 2
checks it.

An invalidation walk takes 64 tag reads and two cycles to finish, 66 cycles on
an idle port. Every tag cycle taken by an accepted lookup or a cache write
lengthens it by one. MBIST runs March C- (10 operations a word) on 256 words
with two backgrounds, 2 x 10 x 256 = 5,120 cycles plus about 10 for the guard
cycles, against the bound of 40,000.

Size
----

Synthesis is estimated at about 16,000 cells a partition and 12,000 at the top
(est.). Cells and flops are counted at the first synthesis, and
``LINE_BUFFERS`` is then set within 2 to 6, and within what the chains allow,
to come nearest 16,000 cells.

Every flop becomes an sg13g2_sdfrbpq_1 scan flop (16.80 x 3.78 um, 63.5 um²),
because the kit has no scan flop without reset. The partition's flops are
estimated as follows:

=================================================================  ===========
register                                                           flops
=================================================================  ===========
line buffers, 4 x (256 data, 17 address, about 7 state)            1,120 est.
read registers, 5 x 64                                             320
HRDATA                                                             64
valid bits (256) and pseudo-LRU bits (192)                         448
request table (4 x 20) and two request channels (2 x 18)           116
lookup pipeline and predictor                                      100 est.
AHB slave, stream detector, write path, walk, MBIST engine         130 est.
total                                                              2,300 est.
=================================================================  ===========

Six chains of at most 450 take 2,700 flops. At 2,300 a chain holds about 384.
Each further line buffer adds about 280 flops. Five buffers give 2,580 (430
a chain) and six give 2,860, which does not fit. ``LINE_BUFFERS`` is therefore
at most 5 by this estimate, and the synthesized count decides. The top has
about 800 flops (est.), mostly the flash input register (288) and the fill
register (278), and its four chains hold about 200 each.

Partition area
--------------

The utilization of 56% counts cells and macros over the core.

=================================================================  ===========
item                                                               um²
=================================================================  ===========
4 way SRAMs, 784.48 x 118.78 um each                               372,722
tag SRAM, 784.48 x 64.36 um                                        50,489
2,300 scan flops at 63.5 um²                                       146,059 est.
13,700 other cells at 11 um² (six 0.48 um sites)                   150,700 est.
clock tree, hold cells at the SRAM inputs and repair, +10%         29,676 est.
cells and macros                                                   749,646 est.
core at 56%                                                        1,338,654
=================================================================  ===========

The SRAMs are 784.48 um wide, and a routing channel of at least 70 um on each
side makes the partition 930 um wide. The core is then 1,338,654 / 930 = 1,439 um high,
rounded to 381 rows of 3.78 um, 1,440.18 um. The height is set again from the
synthesized area.

Floorplan
---------

The block is a rectangle of 3,800 x 1,810 um (2.1:1, the height est.). The four partitions stand
side by side along the north edge in R0, ``u_port0`` in the west, 10 um from the
die edges and 20 um apart, which is inside the specification's 25 um channel
limit: 10 + 4 x 930 + 3 x 20 + 10 = 3,800 um. Below them a band of 350 um holds
the top logic, and 10 + 1,440 + 350 + 10 = 1,810 um. The top's cells fill
about 14% of the band (191,000 um², est.). Its height follows from the
outline, not from its logic. The spare room is used by the fill bus and the
buffers on its long runs.

In the band, the flash input register, the ECC decoders, the fill register and
the arbiter sit in the middle, just above the flash pins. The fill bus (278
wires) runs east and west on Metal3 and Metal5, which needs 139 tracks of
0.42 um on each, about 58 um of the band, and rises into each partition's south
edge. The link decoder is at the east end. The test logic and the MBIST
scheduler are at the west end, but the clock mux and the reset synchronizer
sit at the ``clk`` and ``rst_n`` pins in the middle of the south edge, where
the clock tree starts.

Inside a partition the SRAMs stack as horizontal strips, with the bands of
logic between their pin edges. SRAM signal pins lie on the bottom edge on
Metal2, and MX turns a strip's pins north. The strips take 539.48 um of the
height. Bands M1 and M2 get 80 um each for the wires to their pins, and bands N
and S share the rest in about the ratio of their estimated cells (37 to 63%).
The table gives the lower edge of each row.

==========  ================  =================================================
row         y (um)            contents
==========  ================  =================================================
band N      1,165.18 to top   AHB slave, predictor, request register, valid and
                              pseudo-LRU bits, tag compare, output mux, HRDATA
tag, MX     1,100.82          pins face band N
way 0, R0   982.04            pins face band M1
band M1     902.04            read registers and way select of ways 0 and 1
way 1, MX   783.26            pins face band M1
way 2, R0   664.48            pins face band M2
band M2     584.48            read registers and way select of ways 2 and 3
way 3, MX   465.70            pins face band M2
band S      0                 line buffers, request table, stream detector,
                              write path, walk, MBIST engine
==========  ================  =================================================

Each middle band ORs the hit-selected data of its two ways and sends 64 bits
north rather than 128. A band of 80 um has 190 Metal3 tracks to bring its
pins out to the side channels.

Metal5 runs horizontally and a partition routes no signals above it, and the
SRAMs block Metal1 to Metal4. Every north-south wire therefore passes through
the side channels, each 72.76 um wide with 151 tracks of 0.48 um on Metal2 and
on Metal4, 604 tracks in all. The side channels carry a soft placement blockage,
so only buffers from repair go there. The busiest crossing is the pair of
strips of ways 1 and 2:

=================================================================  ===========
signals across ways 1 and 2                                        wires (est.)
=================================================================  ===========
line-buffer word for the output mux, north                         64
hit-selected data of ways 2 and 3, north                           64
write data for ways 0 and 1 and tag for the tag SRAM, north        75
SRAM addresses, enables and write controls                         40
lookup address to the buffer and request compare, south            19
match results, hit and victim way, miss and stream events          30
MBIST address and controls, two background nets, mismatch bits     20
walk, sector and configuration controls                            15
waiting beat's line and spare                                      13
total                                                              340
=================================================================  ===========

That is 56% of the tracks. MBIST write data crosses as two nets because both
backgrounds repeat a two-bit pattern, and each compare reduces to a mismatch bit
next to its read registers.

Pins face their neighbors. Each AHB port has 93 pins on the north edge over
its partition (10 um pitch), and the partition's ``ahb_*`` pins lie on its north
edge below them. The other 351 partition pins are on its south edge, facing the
band. At the top the 306 flash pins and ``clk`` and ``rst_n`` are in the middle
of the south edge, the 34 link pins on the east edge, and the 81 test and MBIST
pins (``scan_*``, ``test_mode``, ``mbist_*``, ``scan_clk``) on the west edge.

Power
-----

A partition routes signals on Metal1 to Metal5. Its grid is Metal1 rails,
horizontal Metal5 straps across the whole partition, which also join the
SRAMs' Metal4 supply pins, and vertical TopMetal1 straps, which are its supply
pins. The top routes signals up to TopMetal1 and has its power on TopMetal2
straps, which connect to the partitions' TopMetal1. In the band the top has
its own rails and straps joined to TopMetal2.

The static drop of the specification is at most 3% per rail. The drops of the
two levels add along the path from the top's straps to a partition's rails, so
the limit is shared out:

==========================  ========  ===================  ===================
level                       share     at 1.20 V (typical)  at 1.08 V (slow)
==========================  ========  ===================  ===================
partition, from its pins    2.0%      24 mV                21.6 mV
top, to the partition pins  1.0%      12 mV                10.8 mV
together                    3.0%      36 mV                32.4 mV
==========================  ========  ===================  ===================

The partition gets the larger share because almost all current is drawn inside
it on thin layers, while the top only carries it across the die on TopMetal2.

Clocking
--------

``clk`` comes from the chip tree at 7.30 ns. ``scan_clk`` runs at 40 ns (25 MHz)
for scan shift on its own west pin. A wrapped clock mux (``fra_clock_mux``)
selects ``scan_clk`` while ``test_mode`` is high, and one tree from the mux
feeds the top's registers and the four partition ``clk`` pins. There are no
asynchronous clock domains. Clock gates are ``fra_clock_gate`` cells
(sg13g2_slgcp_1) on the wide registers that load rarely, with their test enable
on ``scan_en``. In a partition they gate each line buffer (data, line address
and error flags), the HRDATA register and the demand line register. At the top
they gate the flash input register and the fill register.

A partition's insertion delay is held near 1.2 ns at the slow corner (est.). The
top's tree reaches the partition pins and delays its own port registers to
match that mean arrival.

=====  ====================  =============  ===========  ============
mode   clock                 ``test_mode``  ``scan_en``  ``mbist_en``
=====  ====================  =============  ===========  ============
func   ``clk``, 7.30 ns      0              0            0
mbist  ``clk``, 7.30 ns      0              0            1
shift  ``scan_clk``, 40 ns   1              1            0
=====  ====================  =============  ===========  ============

The pins in the table are held by case analysis, at the top on its pins and in
the partition on its own pins of the same names. func times the functional
paths with the BIST logic connected, mbist the BIST paths into the SRAMs' BIST
ports and the compare, and shift the scan chains. Scan capture also runs on
``scan_clk``, so it needs no mode of its own. Its setup is looser than in func
and its hold is that of the same tree. The reset is left free in every mode.

Timing budgets
--------------

Every mode uses 220 ps of setup and 50 ps of hold uncertainty and 5% OCV, which
leaves 7.08 ns for a setup path. The top's port delays are the
specification's, counted from the mean clock arrival with minimum delays of 0:
AHB-Lite 3.3 ns, flash port 2.9 ns, command link 4.0 ns and test pins 3.6 ns.
Flash data, link words and ``mbist_en`` are registered at the pin.

One partition netlist and one SDC serve all four placements, and each budget is
set for the farthest one. "Inside" is what the budget leaves the partition
(7.08 ns less the budget), and "outside" is the estimated top side.

================  ======  ======  =======  ===================================
partition port    budget  inside  outside  path outside (est.)
================  ======  ======  =======  ===================================
ahb_* in and out  3.6     3.48    3.4      3.3 at the pin, a buffer and 20 um
fill_* in         3.3     3.78    2.0      fill register, 1.9 mm of bus
req_* out         4.0     3.08    3.6      1.9 mm, arbiter and launch register
req ack in        3.3     3.78    2.0      ack register, 1.9 mm
ctl_* in          3.3     3.78    2.5      link decoder, 3.4 mm from the east
ctl_done out      3.3     3.78    2.3      3.4 mm, AND of four, link register
mbist_*, scan     3.6     3.48    2.5      3.4 mm from the west end
================  ======  ======  =======  ===================================

Every partition output comes from a flop (about 0.6 ns to the pin), and the
inside figures leave room everywhere. The request channels get 4.0 ns because
the arbiter launches in the cycle it sees them, and 0.6 + 3.6 = 4.2 ns is the
longest flat path across the boundary (est.). The next longest are the fill
bus into a buffer's clock gate enable and the ctl_* path from the east end,
both about 3.5 ns (est.).

The SRAM paths are fixed by the macro. At the slow corner A_CLK to A_DOUT is
5.2 ns, 5.46 ns with the 5% derate, and the read register's scan mux, setup and
wire take about 0.35 ns (est.), which leaves 7.08 - 5.46 - 0.35 = 1.27 ns
against the specification's 365 ps. Holds on the SRAM inputs are long. A_DIN and A_BM need
1.05 ns at the slow corner and 0.41 ns at the fast one, and A_ADDR 0.85 ns and
0.34 ns. Short paths into the SRAMs therefore get delay cells in both corners. The
fast SRAM view is the kit's 1.32 V, -55 C one, the nearest to the fast corner.

Reset
-----

``rst_n`` passes ``fra_reset_sync`` at the top, two flops for both assertion and
release. The block enters and leaves reset only on clock edges, and the
outputs to the masters, the flash and the sequencer never change mid-cycle.
``test_mode`` bypasses the synchronizer. The synchronized reset drives the
asynchronous active-low reset of every control flop at both levels (the
partition pin ``rst_n``). Wide data registers (line-buffer data, fill data, the
flash input register, the read registers) have no reset, and neither has the
AHB data-phase flag, which ends a transfer cut off by reset with an ERROR after
release. The path from ``rst_n`` to the synchronizer is bounded by one period
with no hold check, and the synchronized reset is timed for recovery and
removal in every mode. After reset the block is suspended with 15 wait states,
and the sequencer sends CONFIG (4 wait states in every target) and RESUME.

Test
----

Every flop is on a scan chain. Flops are swapped to scan flops after the
floorplan and stitched by location after global placement, six chains in each
partition and four at the top, none over 450 flops, all on the west pins. No
chain ends on the first stage of the reset synchronizer. ``test_mode`` selects
``scan_clk``, bypasses the reset synchronizer and keeps every SRAM disabled, so
capture never accesses the arrays. A chain of 450 flops loads in 18 us at
25 MHz. The pins and their use are given in the interface document.

MBIST
-----

MBIST tests all 20 SRAMs at speed in mbist mode while the static pin
``mbist_en`` is high. The top registers the pin and starts the four partitions
together, and each partition registers it again for its engine
(``fra_mbist``). The engine stops functional SRAM use, switches the five SRAMs
to their BIST ports with idle guard cycles, and runs March C- with two
backgrounds on all five at once. Data is compared in the read registers two
cycles after the read, and the compare adds no load to A_DOUT. On exit the engine
clears the cache state and releases the SRAMs. ``mbist_done`` and
``mbist_pass[19:0]`` come out on the west pins.

Verification
------------

One self-checking top-level testbench checks every beat against a reference
model of the interface document. It has a flash model with wait states, erase
to all ones and programming from one to zero, a sequencer model and four
AHB-Lite masters. The figures below are each printed by one run and held by the
limits.

=============================  ============  ==============  ==================
figure                         bound         run             measured over
=============================  ============  ==============  ==================
hit_latency_cycles             at most 4     test=hit        unpredicted hits
miss_latency_cycles            at most 14    test=miss       lone misses, W = 4
contended_miss_latency_cycles  at most 34    test=contended  the case above
hit_beats_per_cycle            at least 1.0  test=hit        four ports at once
stream_beats_per_cycle         at least 0.8  test=stream     200 lines
mbist_cycles                   under 40,000  test=mbist      ``mbist_en`` to
                                                             ``mbist_done``
=============================  ============  ==============  ==================

The ordering of the link, the fill bus and the invalidation walk is
model-checked, as described in Model checking.
The findings of the design review and the runs that cover them are listed in
the Creamery-FRA design review.
