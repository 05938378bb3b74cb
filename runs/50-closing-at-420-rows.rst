Closing at 420 rows (runs 49 and 50)
====================================

Run 46 left three misses at 421-row partitions: the partition's utilization read 55.94%, the
top's port skew 0.534 ns (four MBIST pass registers by the west pins) and hold in shift -0.0005 ns
(``ahb3_htrans[0]`` into ``u_port3``). Run 43 had shown that 420 rows fill to 56.23% but miss
partition setup by 0.116 ns on the read-data clock gate. We went to 420 rows and fixed each cause,
judging every change on trials before a clean run.

Causes and fixes
----------------

- **Rows.** Runs 42 and 46 measured a growth of 1.546 from synthesized to routed cells (sign-off's
  count). With that figure the floorplan step takes 420 rows (``PORT_CELL_GROWTH``).
- **Read-data clock gate.** The gate heads a three-level tree of its own, so its clock pin hangs
  0.99 ns before the registers' mean, and ``ahb_haddr[3]`` into its enable read -0.141 ns at the
  second ECO round's start. The skew repair of the partition's ECO rounds now takes a clock gate
  whose enable path from an input fails, as it takes a register, when its gated registers keep
  0.4 ns on their outputs and 0.1 ns of hold. In the second round it clocked the gate through one
  more tree buffer, and sizing brought the path to +0.055 ns in the round's own timing.
- **Hold in shift.** ``scan_clk`` runs 1.8 mm from its west pin to the clock mux through the input
  buffer and three slew-repair buffers of sg13g2_buf_2 and _4 (0.63 ns at fast). Sign-off derates
  that path early for the input's reference and late for the partition's clock, and in shift this
  took 0.067 ns from hold at ``u_port3``, where func, with ``clk`` beside the mux, has none of it.
  The top's first ECO round now sizes each buffer on that path to sg13g2_buf_16 (``scanclock``).
- **Port skew.** Left to the placer, the MBIST scheduler's 22 registers, all port registers, stand
  by their west pins, 1.8 mm from the mux, and the tree builder reached them from leaves of its
  east half through 1 mm wires. An ECO repair (``portskew``) that takes the head buffer of such a
  wire one level up the tree cured run 46's top (0.534 to 0.415 ns) and the first trial's (0.450
  ns), but a later placement put them 0.67 ns after the mean, where one level is not enough. The
  registers now stand at the arbiter's centre during global placement (``TOP_CENTRE_REGISTERS``),
  where the tree reaches them like any other register. ``portskew`` stays in the last two rounds
  and found nothing to do in the last trial.
- **Flat setup on the fill bus.** The top times the fill bus against the partition's view, which
  has no derates and comes from the flow's nominal extraction. In the first trial it read
  ``u_flash_port/fill_line[10]`` into ``u_port0`` at +0.301 ns, while flat timing read the same path
  into ``u_port0``'s request table at -0.036 ns. The bus reached ``u_port0`` 3.37 ns after the mean,
  over the partition's 3.3 ns input budget, through four repeaters of sg13g2_buf_2 and _4 (2.45
  ns, slews up to 0.61 ns). Every repeater between the fill registers and a partition's fill input
  now takes at least sg13g2_buf_8 at placement (``top_place_repair.tcl``, 1,530 cells).
- **Flat setup on AHB inputs.** The partition closes ``ahb_haddr[7]`` into the line buffers' state
  (``unread[3]``, ``older[0]``) at +0.001 ns against 3.3 ns, and flat timing adds the top's input
  buffer (0.11 to 0.13 ns). ``u_port1``'s clk pin came 0.067 ns before the mean of the four
  partitions' pins (1.358 against 1.425 ns at slow), so its inputs lost the most, and flat timing
  missed by 0.008 ns there. The top's first ECO round now puts one more tree buffer in front of a
  partition pin that comes more than 0.05 ns before that mean (``feeds``). Taking skew within 0.08
  ns instead of 0.05 ns in the partition's last round added one leaf of three registers and moved
  the partition's setup by less than a picosecond.

Trials
------

Each trial used 8 threads, as ``make signoff`` does, on run 43's base partition (the same netlist
and placement that the committed configuration builds), and was judged with ``signoff run
--only slack,clocks`` on each level and ``make flat-timing``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 46
     - A (9169b59)
     - B (+ fill bus)
     - C (+ MBIST registers)
     - D (+ feeds, 0071e8e)
   * - partition setup, hold (ns)
     - +0.063, 0.032
     - +0.002, 0.025
     - +0.002, 0.025
     - +0.001, 0.025
     - +0.001, 0.025
   * - top setup, hold func, hold shift (ns)
     - +0.275, 0.051, -0.0005
     - +0.111, 0.079, 0.055
     - +0.144, hold 0.065 in the worst mode
     - +0.116, 0.074, 0.046
     - +0.116, 0.067, 0.038
   * - port skew (ns), clock slew at typ (ps)
     - 0.534, 148
     - 0.450, 136
     - 0.596, 175
     - 0.187, 61
     - 0.207, 61
   * - flat setup, hold (ns)
     - +0.025, 0.031
     - -0.036, 0.022
     - -0.015, 0.024
     - -0.008, 0.024
     - +0.025, 0.024
   * - partition utilization
     - 55.94%
     - 56.26%
     - 56.26%
     - 56.26%
     - 56.26%

On run 46's build the ``scanclock`` and ``portskew`` repairs alone gave port skew 0.415 ns and
shift hold 0.024 ns.

Runs 48 and 49
--------------

Run 48, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 0071e8e, was stopped in
the partition's ECO rounds when the machine was shut down, and its build was lost. Run 49 is the
same command on the same commit on the new machine (111 min). Its partition is trial C's and D's
exactly (cell area 402,534 um², setup +0.0014 ns, hold 0.0251 ns), and its top is trial D's
(setup +0.116 ns, hold 0.067 ns in func and 0.038 ns in shift, port skew 0.207 ns). The partition
ended SIGNOFF PASS (28 checks) and every own check passed, among them flat timing (setup
+0.025 ns, hold 0.024 ns, shift hold 0.051 ns) and the partition's utilization (56.26%). The top
ended SIGNOFF FAIL on one antenna violation, which none of the trials had checked::

  FAIL  antenna      0 of 1 items passed, 15 s
        fail nets: 1 nets break an antenna rule: port_mbist_pass[13] on Metal2 at wire10337/A
        (ratio 476.54, at most 200.00)

``u_port2`` drives ``mbist_pass[3]`` from a pin on its west edge at y = 998.76 um, and the net
runs 744 um down the channel on Metal2 to its first gate, a global-routing repair buffer
(``wire10337``) 15 um under the channel. The diode that ``top_route_repair.tcl`` puts beside such
a gate and the router's five diodes stood two to ten rows further south, because the rows under the channel's mouth are full of the
channel nets' repair buffers and the fill bus repeaters, now of sg13g2_buf_8. The router joined
them to the net through Metal3, so none was on the gate's Metal2 piece, and the three rounds of
``repair_antennas`` in the top's first ECO round added three more in the same way, up to thirteen rows south.

Each top ECO round now starts with ``antennagates``: it runs ``check_antennas`` on the database as
it comes in, and moves each gate that breaks the rule into a free gap beside the nearest diode of
its net (fillers removed, placement blockages and the core edge respected). Both nets of the gate
lose their wires and are routed again with the round's other changes. On a copy of run 49's build,
the first round moved ``wire10337`` 26.5 um to the left of ``ANTENNA_6``, the router then found no
antenna violation in any round, and the top's whole sign-off passed every check but ``record``
(the figures differ from run 46's recorded ones, since that run was not a ``--record`` one):
setup +0.116 ns, hold 0.067 ns in func and 0.039 ns in shift, port skew 0.207 ns, clock slew
61 ps.

Run 50
------

Run 50 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 3fa8c42 (the fix in
cd24c9d and documents) with an empty build folder, 8 threads, 107 min, exit 0. Its partition
netlist has the same checksum as run 49's, and its top netlist the same as the trial's on run 49's
build. Both levels end SIGNOFF PASS (28 checks at the partition, 30 at the top, levels and goals
among them), and every own check passes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 41 (423 rows)
     - run 46 (421 rows)
     - run 50 (420 rows)
   * - partition setup, hold (ns)
     - +0.047, 0.032
     - +0.063, 0.032
     - +0.0014, 0.0251
   * - top setup (ns)
     - +0.104
     - +0.275
     - +0.116 (``u_port0`` into ``u_flash_port/flash_addr[5]``)
   * - top hold func, shift (ns)
     - 0.120, 0.045
     - 0.051, -0.0005
     - 0.067, 0.039
   * - port skew (ns), clock slew (ps)
     - met
     - 0.534, 148
     - 0.207, 61
   * - flat setup, hold, shift hold (ns)
     - +0.043, 0.031, 0.033
     - +0.025, 0.031, 0.043
     - +0.025, 0.024, 0.051
   * - functional SRAM paths, slow (ns)
     - 1.165
     - 0.548
     - 0.846
   * - partition utilization
     - 55.78%
     - 55.94%
     - 56.26%
   * - die (um), area
     - 3,801.60 x 1,917.72, 7.290 mm²
     - 3,801.60 x 1,910.16, 7.262 mm²
     - 3,801.60 x 1,906.38, 7.247 mm²
   * - IR drop of both levels
     - 0.41%
     - 0.32%
     - 0.28%
   * - mutants, partition and top
     - 28/30, 16/20; 27/30, 15/20
     - 28/30, 17/20; 27/30, 15/20
     - 28/30, 17/20; 27/30, 15/20

Own checks of run 50::

  pass  func   slow_1p08V_125C  setup         0.025 ns, at least 0.000
  pass  func   fast_1p32V_m40C  hold          0.024 ns, at least 0.000
  pass  shift  fast_1p32V_m40C  hold          0.051 ns, at least 0.000
  pass  func   slow_1p08V_125C  sram_setup    0.846 ns, at least 0.365
  pass  partition utilization 56.26% (cells 402534 um2, macros 423211 um2, core 1467704 um2,
        420.00 rows built, 421.96 at 56%), target 56.0% to 57.0%
  pass  outline 3801.60 x 1906.38 um, 1.994:1, target 2:1
  pass  IR drop 0.28% of both levels together (partition 0.17%, top 0.11%), at most 3%

The scan shift of all 28 chains, the reset X check, MBIST on the final netlists with the five SRAM
fault cases (5,132 cycles each), and the read-back of the top's LEF and Liberty passed as well. The
mutant draws left the same 13 survivors as run 49, which ``tb/README.rst`` lists.

Not done
--------

- Partition setup is +0.001 ns and hold 0.025 ns, under run 41's +0.047 and 0.032 ns. At 420 rows
  the AHB inputs into the line buffers' state and the line buffers' write data into the way SRAMs
  are at their limit. The skew repair takes neither, since those registers' own outputs are
  critical.
- Flat setup rests on one feed buffer and reads +0.025 ns. The AHB inputs have the same 3.3 ns
  budget at both levels, so the top's input buffer is not covered by either level's own timing.
- The views still carry no derates and no input-slew dependence. The fill bus sizing covers the
  one place where that hid a miss.
