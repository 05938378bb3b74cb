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
cycles and returns four beats in that time, 0.8 beats per cycle at W = 4, but
at most one beat a cycle, so one line every four cycles at W of 3 or less. For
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

The utilization of 56% counts cells and macros over the core of the routed
partition, as sign-off counts them (antenna cells included, fill left out).
Scan flops, the clock tree, hold buffers and timing repair grow the
synthesized cells on the way to the routed database. Run 41 measured that
growth as 1.552 (258,594 um² synthesized without ABC's buffers, 401,278 um²
routed), and the floorplan step (``flow/scripts/port_core.tcl``) sizes the
core with ``PORT_CELL_GROWTH`` = 1.552 from the synthesized netlist:

=================================================================  ===========
item                                                               um²
=================================================================  ===========
4 way SRAMs, 784.48 x 118.78 um each                               372,722
tag SRAM, 784.48 x 64.36 um                                        50,489
synthesized cells without ABC's buffers, run 41                    258,594
routed cells, x 1.546                                              399,786
cells and macros, routed                                           822,997
core at 56%                                                        1,469,638
=================================================================  ===========

The partition is 930.24 um wide, so that four of them fit the die, which
leaves a core of 924.48 um between margins of six sites (2.88 um). The core
needs 1,469,638 / 924.48 = 1,589.69 um, or 420.55 rows of 3.78 um. The step
takes the most whole rows that keep 56%, 420 rows (1,587.60 um), so the core
is never more than one row short of the target and the routed partition is
expected to fill 56.1% of it. With one row of margin at the top and at the
bottom, the partition is 930.24 x 1,595.16 um. The floorplan step recomputes
these figures from each new synthesized netlist.

The growth of 1.546 is what runs 42 and 46 measured: their routed cells
(399,823 um² by sign-off's count, antenna cells included) over the synthesized
258,594 um². Those runs used run 41's growth of 1.552, which gave 421 rows, and
their routed partitions filled 55.94% of them, under the target. Run 41 itself
was built with a growth of 1.56 and rows rounded up, which gave 423 rows and a
partition of 930.24 x 1,606.50 um, filled to 55.78%. At 420 rows the routed
partition of run 49 fills 56.26% (402,534 um² of cells and 423,211 um² of
SRAMs).

Floorplan
---------

The block is a rectangle of 3,801.60 x 1,906.38 um (7.25 mm², 1.994:1). The
four partitions stand side by side along the north edge in R0, ``u_port0`` in
the west, 10.08 um (``TOP_MARGIN``) from the west and east die edges and
20.16 um apart, which is inside the specification's 25 um channel limit:
10.08 + 4 x 930.24 + 3 x 20.16 + 10.08 = 3,801.60 um. Eight rows
(``TOP_PIN_ROWS``, 30.24 um) between the partitions and the core's north edge
carry the AHB pins' wires and buffers, and the band below the partitions holds
the top logic.

The height follows from the partitions and the band.
``flow/scripts/top_core.tcl`` takes the larger of the rows that a 2:1 outline
allows, round((3,801.60 / 2 - 2 x 10.08) / 3.78) = 498, and the rows that the
partitions, the band of at least ``TOP_MIN_BAND`` = 260 um and the pin rows
need:

  ceil((1,595.16 + 260) / 3.78) + 8 = 491 + 8 = 499 rows (1,886.22 um)

With a margin of 10.08 um at the top and the bottom, the die is 1,886.22 +
20.16 = 1,906.38 um high. The floorplan puts rows on the site grid counted
from the die's origin, so the core's lower edge moves up from 10.08 to
11.34 um and the core holds 498 whole rows, from 11.34 to 1,893.78 um. The
partitions then stand at y = 1,893.78 - 30.24 - 1,595.16 = 268.38 um, and the
band under them is 257.04 um (68 rows), 5 um of which is the keep-out along the
partitions' south edges. That is one row less than the 260.82 um that
``top_core.tcl`` reports, because of the lower edge. Run 41, at 423 partition rows, had the same band in a
die of 3,801.60 x 1,917.72 um (7.29 mm², 1.982:1) with 501 core rows, and runs 42 and 46, at 421
rows, in a die of 3,801.60 x 1,910.16 um (7.26 mm²).

The band is sized by its wires and by placement, not by its cell area. In run
41 the top's cells (187,036 um² with antenna cells) stood 180,148 um² in the
band and 6,887 um² in the strip above the partitions, where the AHB pin
buffers are. That fills 18.5% of the band's 3,781.44 x 257.04 um, and at 56%
those cells would need only 85 um of height. Of the top's cells the flash
port (flash input register, the four ECC decoders and the fill register) took
71,890 um², the arbiter 35,364 um², the link decoder 4,674 um² and the MBIST
scheduler 4,418 um². Repair buffers took 47,221 um² and antenna cells
11,268 um². The height is set by what crosses the band:

- the fill bus, 278 wires from the fill register in the middle to all four
  partitions, which needs 139 tracks of 0.42 um on each of Metal3 and Metal5,
  about 58 um of the band across its whole width.
- the 306 flash pins in a 600 um window in the middle of the south edge, which
  fan into the flash input register.
- the eight request channels (19 wires each with the acknowledge) that
  converge on the arbiter, and the ``ctl_*`` and test wires that run from the
  east and west ends.
- room for the placer to spread the flash port and the arbiter around those
  wires. At a band of 223 um (2:1 exactly) the top's global placement did not
  converge (run 35), and at 260 um it does.

In the band, the flash input register, the ECC decoders, the fill register and
the arbiter sit in the middle, just above the flash pins. The fill bus runs
east and west on Metal3 and Metal5 and rises into each partition's south
edge. The link decoder is at the east end. The test logic and the MBIST
scheduler are at the west end, but the clock mux and the reset synchronizer
sit in the middle of the band, within about 0.5 mm of the ``clk`` and
``rst_n`` pins in the middle of the south edge (run 41), and the clock tree
starts at the mux.

Inside a partition the SRAMs stand upright in one row of columns across the
middle of the core, with band N above them and band S below. SRAM signal pins
lie on one long edge on Metal2. R90 turns a column's pins east and MXR90 turns
them west, so the ways stand in pairs whose pins face a shared channel, and the
tag SRAM faces the east channel. The columns are 784.48 um high and take
539.48 um of the width. Bands N and S share the rest of the height in about
the ratio of their cells (40 to 60%).

==============  =====================  ========================================
column          x (um)                 pins face, contents of that channel
==============  =====================  ========================================
west channel    2.88 to 62.88          wires between bands N and S
way 0, R90      62.88 to 181.66        channel A
channel A       181.66 to 261.60       read registers and way select of ways 0
                                       and 1, their write data and controls
way 1, MXR90    261.60 to 380.38       channel A
way 2, R90      390.24 to 509.02       channel B
channel B       509.02 to 588.96       read registers and way select of ways 2
                                       and 3, their write data and controls
way 3, MXR90    588.96 to 707.74       channel B
tag, R90        717.60 to 781.96       east channel
east channel    781.96 to 927.36       tag read registers and the tag write
                                       data, wires between bands N and S
==============  =====================  ========================================

The columns stand from y = 483.84 to 1,268.32 um in the core of 420 rows
(run 48). Band N (323.06 um) holds the AHB slave, the predictor, the request register, the valid and pseudo-LRU
bits, the tag compare, the output mux and HRDATA. Band S (480.06 um) holds the
line buffers, the request table, the stream detector, the write path, the walk
and the MBIST engine. Columns that stand back to back (ways 1 and 2, way 3 and
the tag) are 10 um apart, and that gap has no rows, so no cell or fill cell
stands beside an SRAM's well there.

Each read register is fixed beside the A_DOUT pin that it reads. Each pair
channel ORs the hit-selected data of its two ways and sends 64 bits north.

The SRAMs block Metal1 to Metal4, and Metal5, which runs east and west, passes
over them. Wires between the bands run through the four channels on Metal2 and
Metal4, 365.28 um in all with 761 tracks of 0.48 um on each layer. A pair
channel is 79.94 um wide, with 166 tracks on each of Metal2 and Metal4. Along
it, the write data rises from band S to the data pins and the hit-selected data
rises to band N, so at any height about 64 of those 128 wires pass, and at the
foot of the channel all 64 write bits:

=================================================================  ===========
signals along a pair channel, at its foot                          wires (est.)
=================================================================  ===========
write data of the two ways, from band S                            64
SRAM addresses, enables, bit masks and write controls              40
MBIST address and controls, two background nets, mismatch bits     20
hit and victim way                                                 4
total                                                              128
=================================================================  ===========

That is 39% of the channel's 332 tracks. MBIST write data crosses as two nets
because both backgrounds repeat a two-bit pattern, and each compare reduces to
a mismatch bit next to its read registers. The wires between bands N and S
(the line-buffer word for the output mux, the lookup address for the buffer and
request compare, match results, walk and configuration controls, about 160 in
all, est.) take the west and east channels, 205 um wide. Each pair's way select
is a module of its own (``fra_port_way_pair``), which synthesis keeps whole, so
that the placer puts it between its two columns. Merged into the slave's output
mux, the selects of all four ways mixed, and their wires crossed the columns.

Wires between channels, such as the SRAM addresses, write data and MBIST nets
that reach pins in every channel, cross the columns on Metal5. The SRAM grid
therefore covers only every sixth row of supply pins, which leaves over 90% of
Metal5 over a column free.

With Metal5 as its top layer, the global router carries the SRAMs' Metal4
obstructions up onto Metal5. Over a column it then found no Metal5 track in
about half of the gcells, and none in the strip between each SRAM's periphery
and array supply pins, so nets between the channels went round the columns
(run 32 before the fix). Global routing therefore runs up to TopMetal1, which is
given no capacity, and detailed routing is held to Metal2 to Metal5.

An earlier floorplan laid the SRAMs as horizontal strips, with bands between
their pin edges and 70 um side channels as the only way north and south. On
the first full pass over 470 nets had to cross each strip in 604 tracks, and
global routing overflowed (runs 14 and 15).

Pins face their neighbors. Each AHB port has 93 pins on the north edge over its
partition, each straight above the partition's own ``ahb_*`` pin on the
partition's north edge. The partition's 330 fill, request, control, clock and
reset pins are on its south edge, facing the band, and its 21 test and MBIST
pins on its west edge (run 41). At the top the 306 flash pins and ``clk`` and
``rst_n`` are in the middle of the south edge, the 34 link pins on the east
edge, and the 81 test and MBIST pins (``scan_*``, ``test_mode``, ``mbist_*``,
``scan_clk``) on the west edge.

Power
-----

A partition routes signals on Metal1 to Metal5. Its grid is Metal1 rails,
horizontal Metal5 straps across the whole partition, and vertical TopMetal1
straps 50.4 um apart for each net, which are its supply pins and give every
channel between columns a strap of each net. Upright, the SRAMs' Metal4 supply
pins run east and west in rows 11.24 um apart, VDD! and VDDARRAY! in one row
and VSS! in the next. Over each column Metal5 straps lie along every sixth row
of each net (67.44 um apart) and connect the whole row, and the TopMetal1
straps cross them. Because VDD! and VDDARRAY! share a row, one strap joins
both. The top routes signals up to TopMetal1 and has its power on TopMetal2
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
on ``scan_en``. In a partition they gate each line buffer, with one gate for
its line address and error flags and one for each 64-bit word of its data, and
the HRDATA register. At the top they gate the flash input register and the fill
register. A gate stands ahead of the tree below it, so its enable has that much
less time than a register's input. A gate for a whole line buffer (277 flops)
stood about 1.2 ns early, and its enable from the fill bus missed setup (run 29),
so the gates are split by word. The demand line register loads through an
enable at its input for the same reason.

A partition's insertion delay is held near 1.2 ns at the slow corner (est.,
1.468 ns in run 41). The top's tree reaches the partition pins and delays its
own port registers to match that mean arrival.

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
leaves 7.08 ns for a setup path. Port budgets count from the mean clock
arrival at the registers of the level and are the same in every mode. Their
minimum delays are 0, except the partition's AHB and ``ctl_*`` inputs (-0.15
ns) and its ``fill_*`` and acknowledge inputs (-0.1 ns).

The top's pins take the specification's budgets unchanged. The constraints by
interface and sign-off's limits agree with them:

==============  =============  ==============================  ==========================
interface       specification  top SDC, max. in and out        sign-off limits
==============  =============  ==============================  ==========================
AHB-Lite        3.3 ns         3.3 ns                          ``ahb*``, 3.3 ns
flash port      2.9 ns         2.9 ns                          ``flash_*``, 2.9 ns
command link    4.0 ns         4.0 ns, 40 fF on                ``link_*``, 4.0 ns, 40 fF
                               ``link_ready``
test pins       3.6 ns         3.6 ns                          ``scan_*``, ``test_mode``,
                                                               ``mbist_*``, 3.6 ns
``rst_n``       none           7.30 ns to the synchronizer,    no budget
                               no hold
==============  =============  ==============================  ==========================

The pins, and what the chip must meet at them, are listed in the Creamery-FRA
integration notes.

One partition netlist and one SDC serve all four placements, so each budget is
set for the placement where the top's side is longest (the maximum) or
shortest (the minimum). The numbers stand in ``sdc/fra_port/budgets.sdc``,
which the partition's SDCs source and ``make budget-check`` reads. The top's
side of an input is its arrival at the partition's first cells, and that of an
output is the time from the partition's output driver to the top's capturing
register, written as an output delay. Both count from the mean clock arrival
at that partition's own registers, which is what its SDC counts from. Each
placement's figure is therefore shifted by its partition's register mean less
the top's, at each corner. "Inside" is what a maximum budget leaves the
partition, 7.08 ns less the budget.

================  ======  ======  ======  ====================================
partition port    min.    max.    inside  path outside
================  ======  ======  ======  ====================================
``ahb_*`` in      -0.15   3.75    3.33    3.3 at the top's pin, a port buffer
                                          and the wire straight down
``ahb_*`` out     0.0     3.6     3.48    the wire up and 3.3 at the top's pin
``fill_*`` in     -0.1    3.1     3.98    fill register, 1.9 mm of bus
``req_*`` valid   0.0     6.2     0.88    1.9 mm, arbiter, merge compare and
and line out                              launch register
``req_*_ack`` in  -0.1    3.3     3.78    ack register, 1.9 mm
``ctl_*`` in      -0.15   3.95    3.13    link decoder, 3.4 mm from the east
``rst_n`` in      0.0     3.5     3.58    reset synchronizer in the band
``ctl_done`` out  0.0     3.4     3.68    3.4 mm, AND of four, link register
test inputs       0.0     5.6     1.48    the top's 3.6 at the west pins and
                                          up to 3.4 mm
test outputs      0.0     6.2     0.88    up to 3.4 mm and the top's 3.6 at
                                          the west pins
================  ======  ======  ======  ====================================

The numbers were first set from the top's side of release 1.0 timed with the
kit's cell library 0.1.4 (runs 53 to 55), and then from run 56's ``make
budget-check``, each with about 0.05 to 0.1 ns in hand over the worst
placement. The AHB inputs pass straight through the top, so their budget is
the pin's 3.3 ns, the port buffer and the wire, less the partition's later
clock. The top's earliest AHB arrivals come before the partition's mean
(``u_port3``, -0.108 ns at fast in shift on release 1.0), so the AHB inputs
have a minimum of -0.15 ns and the partition repairs their hold against it;
run 56 found the earliest ``fill_*`` and ``ctl_*`` arrivals under 0 too
(-0.048 and -0.026 ns), so theirs was -0.1 ns. The earliest ``ctl_*`` arrival
at ``u_port3`` then came to -0.107 ns (run 65) and -0.118 ns (run 67) at fast
in shift, so the control inputs now share the AHB inputs' -0.15 ns. The request outputs carry the
top's longest path (6.113 ns in run 56). At 6.3 ns the partition could not
give its request-table line registers a later clock for their fill and AHB
inputs (run 55); once the RTL chose the request table's pick and the line
buffers' read state at the end of their paths, 6.2 ns left the partition's
request outputs +0.05 ns after its tree (development run 58). The fill
inputs, whose top's side took at most 2.845 ns in run 56, have 3.1 ns, which
gives that time to the partition's fill compares. The test pins cross the
whole block to the west edge, and their paths are timed in every mode,
because the scan flops' check on the scan input has no condition on the scan
enable.

Run 78 shows how the budgets are used, from ``make budget-check`` on its final
netlists with sign-off's parasitics and the kit's cells (revision 0.1.4). For
each class it gives the worst placement's latest arrival at slow and earliest
at fast, over func, mbist and shift:

================  ===========  ==============================  ==============================
partition port    budget       latest, slow                    earliest, fast
================  ===========  ==============================  ==============================
``ahb_*`` in      -0.15, 3.75  3.727 (``u_port0``)             -0.119 (``u_port3``)
``ahb_*`` out     0, 3.6       3.408 (``u_port3``)             0.113 (``u_port2``)
``fill_*`` in     -0.1, 3.1    2.728 (``u_port0``)             0.013 (``u_port1``)
``req_*`` out     0, 6.2       6.074 (``u_port0``)             0.303 (``u_port2``)
``req_*_ack`` in  -0.1, 3.3    2.055 (``u_port0``)             0.171 (``u_port2``)
``ctl_*`` in      -0.15, 3.95  2.802 (``u_port0``)             -0.028 (``u_port3``)
``rst_n`` in      0, 3.5       2.315 (``u_port0``)             0.455 (``u_port1``)
``ctl_done`` out  0, 3.4       3.072 (``u_port0``)             0.229 (``u_port2``)
test inputs       0, 5.6       5.370 (``u_port3``)             -0.038 (``u_port0``, under)
test outputs      0, 6.2       6.046 (``u_port3``)             0.137 (``u_port0``)
================  ===========  ==============================  ==============================

One figure misses: the earliest test input of ``u_port0`` at fast in shift
(``scan_in[5]``). The top repairs hold at the partition inputs only to the
views' own checks, which the test inputs meet while their top's side comes
before the partition's register mean. The top's flow SDC bounds every
partition input that the top's registers launch, the fill bus, the request
acknowledges, ``ctl_*`` and ``rst_n``, at its class's maximum budget less 0.4
ns from the launching register's clock pin, since the views' check arcs allow
more than the budgets there. At slow in func the top's registers average 2.681
ns, the partitions' clk pins arrive at 1.326 to 1.624 ns and their registers
average 2.749 to 2.868 ns.

The partition's SDC and its sign-off configuration give the same budgets.
The flow's SDCs of both levels differ from the sign-off SDCs on purpose. They
leave the test pins free, so shift and MBIST paths are repaired at ``clk``,
the top's flow SDC repairs ``scan_in`` and the link inputs for hold with 0.1 ns
in hand and times the AHB inputs 0.05 ns early, and the partition's repairs the
SRAM paths with 0.365 ns more setup uncertainty for the specification's SRAM
target. The AHB inputs' hold in shift reads 0.038 ns worse than in func at the
top (run 67), since their input delay counts from a register whose clock path
shares the long wire from ``scan_clk``'s west pin to the clock mux, and no
pessimism is removed on that common part for an input. The top repairs hold at
the partitions' inputs against the views alone, without its 0.1 ns margin and
with plain buffers only, in the ECO rounds that read sign-off's parasitics: a
delay cell there costs 0.6 ns at slow, which the AHB inputs' maximum budget has
no room for (runs 60, 65 and 67).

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
