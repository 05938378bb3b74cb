Partition core at 56% utilization (runs 42, 43, 45 and 46)
==========================================================

Run 41 signed off both levels with a partition core of 423 rows, which its routed cells and
SRAMs (824,489 um2 by sign-off's count) filled to 55.78%, and a die of 7.290 mm2. The
specification's outline now has a goal of at most 7,270,000 um2 for the die, and the partition's
utilization must read at least 56.0%. Run 41's figures give 421 rows (56.04%), which makes the
die 3,801.60 x 1,910.16 um (7.262 mm2).

We sized the core from the synthesized netlist as before, but with the floor of the row count
(``flow/scripts/port_core.tcl``) and a growth of 1.552, run 41's routed cells over its
synthesized ones. The floorplan step now takes the most whole rows that keep 56% of the expected
routed area. Both utilization checks read 56.0% to 57.0%, and count antenna cells as sign-off
does (own counting left them out, 3,222 um2 in run 41).

What the runs gave
------------------

Each run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone with an empty build folder.

- Run 42 (commit e1014d2, 421 rows, 92 min). The partition passed sign-off (SIGNOFF PASS, 28
  checks, setup +0.063 ns, hold 0.032 ns), but it grew less than in run 41: 399,823 um2 of cells,
  which fill 421 rows to 55.94%. The top failed two checks, both on the MBIST pass bit 12 of
  partition 2 (below). Flat timing, SRAM paths, channels, outline, IR drop, scan, reset and MBIST
  on the netlists passed.
- Run 43 (commit 84a100b, growth 1.546 from run 42, 420 rows, 87 min). The partition's cells
  grew to 402,075 um2 (56.23%), and its setup missed by 0.116 ns on one endpoint:
  ``ahb_haddr[3]`` into the read-data clock gate of the slave, through a string of five
  placement buffers (0.62 ns), against a gate clocked from a leaf near the root 0.99 ns before
  the registers' mean. The top then failed levels and the same antenna rule, and flat setup
  missed by 0.109 ns on that path.
- Run 45 (the top alone, rebuilt from global routing on run 42's build with commit 18811b3's
  diode step, then its three ECO rounds). Sign-off's antenna check found no violation, but the
  port skew stayed at 0.534 ns and hold in shift missed by 0.5 ps (``ahb3_htrans[0]`` into
  ``u_port3``). Only antenna, clocks and slack were run.

Run 42's partition is what the committed configuration builds (growth 1.552, 421 rows), since
it signed off and the smaller core did not.

.. list-table::
   :header-rows: 1

   * - figure
     - run 41 (423 rows)
     - run 42 (421 rows)
     - run 43 (420 rows)
   * - partition cells and SRAMs, utilization (sign-off)
     - 824,489 um2, 55.78%
     - 823,034 um2, 55.94%
     - 825,286 um2, 56.23%
   * - die
     - 3,801.60 x 1,917.72 um, 7.290 mm2
     - 3,801.60 x 1,910.16 um, 7.262 mm2
     - 3,801.60 x 1,906.38 um, 7.247 mm2
   * - partition setup, hold
     - +0.047, 0.032 ns
     - +0.063, 0.032 ns
     - -0.116, 0.024 ns
   * - top setup, hold
     - +0.104, 0.045 ns
     - +0.263, 0.003 ns
     - +0.062, 0.052 ns
   * - flat setup, hold (own script)
     - +0.043, 0.031 ns
     - +0.024, 0.031 ns
     - -0.109, 0.022 ns
   * - SRAM paths, func (own script)
     - 1.165 ns
     - 0.548 ns
     - 0.839 ns
   * - IR drop of both levels (own script)
     - 0.41%
     - 0.32%
     - 0.43%
   * - partition verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF FAIL (slack)
   * - top verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (antenna, clocks)
     - SIGNOFF FAIL (antenna, levels)

The smaller core at placement and global routing
------------------------------------------------

The partition was judged against run 41 at each stage before routing (``6_report`` and the stage
metrics of the base variant):

.. list-table::
   :header-rows: 1

   * - stage, WNS / TNS (ns)
     - run 41
     - run 42
     - run 43
   * - global placement
     - -0.93 / -96.2
     - -0.87 / -59.2
     - -1.24 / -84.5
   * - detailed placement
     - -0.002 / 0
     - +0.095 / 0
     - -0.152 / -2.0
   * - clock tree
     - -0.183 / -1.8
     - -0.176 / -0.5
     - -0.199 / -1.4
   * - global route
     - -0.785 / -66.2
     - -0.872 / -77.2
     - -0.653 / -73.7
   * - routing usage, overflow
     - 21.63%, 0
     - 21.85%, 0
     - 21.60%, 0

Global routing overflowed on no layer in any of them (the router's final congestion report,
GRT-0096), so it listed no congested gcell beside the SRAM columns or elsewhere, and the usage per
layer moved by less than a quarter of a point. No congestion picture was drawn. Timing after placement was as good as run 41's at 421 rows and a little worse at 420.

Two top checks and their causes
-------------------------------

- Antenna. ``port_mbist_pass[12]`` runs from ``u_port2``'s MBIST pass pin on its west edge, 750
  um down the channel on Metal2, into ``wire10261``, a buffer that the top's repair after global
  routing put there. Its Metal2 piece reads a ratio of 490 against 200. The partition's abstract
  has no driver diffusion on its pins, and the eight diodes that the router added stood 19 to 57
  um south of the buffer on other pieces. The diodes at the partitions' edges are placed before
  global routing (``top_antennas.tcl``), so this buffer had none. The route repair now puts a
  diode beside each new gate on a partition output, which cleared the rule in run 45.
- Port skew (run 42 and run 45, not run 43). Four MBIST pass registers by the west pins,
  ``mbist_pass[10,12,13,14]``, get their clock 0.53 ns after the mean of the 347 port
  registers at slow, against 0.5 ns. Their leaf comes from ``clkbuf_5_20_2`` (0.40 pF of load)
  through a repair buffer on the clock net (0.31 ns) and the first ECO round's halfway buffer
  ``clock_repeater_2``, 475 um from them. A repair that moves such a leaf up the tree was tried on
  run 45's last round and did not select these registers (the ECO's two corners gave other
  arrivals than sign-off's), so it was not committed.

Run 46: the committed configuration from a clean checkout
---------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 18811b3 with an empty build folder
(421 rows, the diode step of run 45, the bench with the SRAM fault runs and the random run's cut
WRAP8), 75 min 18 s, exit 2. The partition's final netlist has the same checksum as run 42's.

- fra_port: SIGNOFF PASS, 28 checks. Setup +0.063 ns (``fill_line[11]`` into a line-buffer
  clock gate), hold 0.032 ns (``write_tag[3]`` into the tag SRAM's ``A_DIN[3]``), 38.65 mW,
  mutants 28 of 30 and 17 of 20, lines 98.4% and branches 98.5%.
- creamery_fra: SIGNOFF FAIL, 28 checks pass, slack and clocks fail. Setup +0.275 ns
  (``u_port0/req_prefetch_line[4]`` into ``u_flash_port/flash_addr[7]``), hold 0.051 ns in
  func, -0.0005 ns in shift (``ahb3_htrans[0]`` into ``u_port3``), port skew 0.534 ns at slow
  (``mbist_pass[10,12,13,14]``), antennas clean, die 3,801.60 x 1,910.16 um (7.2617 mm2, under
  the goal of 7.27 mm2), 168.38 mW, mutants 27 of 30 and 15 of 20, lines 98.6% and branches
  98.7%, levels passing.
- Own checks: SRAM fault runs on the RTL (5 cases), scan shift of 6 and 28 chains, reset X check,
  MBIST on the netlists (5,132 cycles, and the five stuck read data cases each clear only their
  own pass bit), flat timing (setup +0.025 ns, hold 0.031 ns at fast, shift hold 0.043 ns), SRAM
  paths 0.548 ns, channels 20.16 um, outline 1.990:1, IR drop of both levels 0.32% and the
  hand-off view read-back pass. Partition utilization fails at 55.94%.

The misses stand in ``signoff/pending``.

Not done
--------

- Neither core size closes every item. At 421 rows the utilization reads 55.94% and the top's
  port skew misses, and at 420 rows the partition misses setup.
- The read-data clock gate of run 43 is clocked 0.99 ns before the registers' mean and has no
  repair; the skew repair of the ECO rounds moves only registers.
- Hold in shift at the top (``ahb3_htrans[0]``, 0.003 ns in run 42, -0.0005 ns in run 45) is
  thinner than run 41's 0.045 ns.
