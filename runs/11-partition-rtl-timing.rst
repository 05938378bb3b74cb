Partition RTL changed for placed timing
=======================================

The second RTL of run 03 missed the 7.30 ns clock at slow_1p08V_125C by 1.22 ns after placement,
with 443 ns of TNS over 570 endpoints. We changed the partition RTL at the causes in five steps and
judged each at detailed placement (``make -f flow/flow.mk port-place``, variants ``rtlfix`` to
``rtlfix6``), reading the placed database with the flow SDC. The third to sixth RTL of runs 06, 09,
10 and 12 are the variants ``rtlfix`` to ``rtlfix4`` below. None of the steps changes what is seen at
the ports, cycle by cycle.

Causes
------

Three kinds of path made up the misses.

* The beat's compare with the line buffers crossed the partition twice in one cycle. The slave
  chose the beat's line from ``beat_state`` in band N, the compare ran in the line buffers in band
  S, 1 mm away, and the result came back north into the slave's next state, HRDATA and the request
  register (``u_slave/beat_state`` to ``u_slave/hit_set``, -1.22 ns).
* The late inputs, ``ahb_*`` at 3.6 ns and ``fill_*`` at 3.3 ns, passed far more gates than their
  budgets leave room for. Synthesis maps each module as one network whose inputs all arrive at 0, so
  it folded the HADDR compare and the bus-case select deep into the slave's next-state logic (in
  ``rtlfix``, 13 gates and 1.8 ns from ``ahb_haddr[7]`` to the slave's miss), and the fill compares
  into the request table and the line buffers.
* Wide registers took late enables and decodes. The 256 valid bits decoded a set muxed out of the line
  buffers every cycle (``u_cache_control/write_buffer`` to ``valid_bits``, -0.90 ns), and the 64
  HRDATA flops along the north edge shared one late load select.

Changes
-------

* The slave keeps the beat's address in a register (``beat_address``) loaded with the next state, so
  the compares in the line buffers and the request table start from a flop.
* The slave forms its next state for each of the five bus cases (take, new, write, ready, wait) from
  registers. The partition top compares HADDR with the expected address and chooses one, so the late
  select stays a flat multiplexer. The fill bus is compared at the top too, against the request
  table, the waiting beat and the line buffers, which receive match bits. The demand is raised there
  from the slave's miss and the request table's consent.
* HRDATA, the demand line and each line buffer's line and error flags load on clock gates, so a late
  enable meets one gate instead of a multiplexer in front of every flop. The buffer flags share the
  gate of the buffer's data.
* The cache control holds the set and tag of a tag check and of a write in registers instead of
  muxing them out of the line buffers. A finishing write and a victim clear are decided after the
  lookup's SRAM arbitration, so they are registered and stored in the 448 valid and pseudo-LRU flops
  one edge later. Every reader applies the pending event to the stored bits of its set.
* The line buffers return zero for a beat that no buffer holds, so their word is ORed into HRDATA's
  input and a buffer hit only turns off the four way selects.

We first kept a copy of the buffers' lines, valid and error bits beside the slave for its compares,
updated one edge after each capture (``rtlfix`` to ``rtlfix3``). The placer put it into band S,
about 300 um from the south edge, whose fill pins load its fill-line register, so it saved no
crossing. It was
taken out in ``rtlfix4``, which saved 113 flops.

Results
-------

Detailed placement with setup repair, ideal clock, flow SDC (220 ps setup uncertainty, 5% derates,
port budgets of the plan, section Timing budgets). Run 03 used the flow of that run, and every other
row the flow of run 06 (rebuffer chains removed, slew limit 0.8 ns). ``rtlorig`` is the second RTL on
that flow. Cells and flops are from synthesis, cells without ABC's buffers.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - flops
     - cells
   * - 03
     - second
     - -1.224
     - -443.3
     - 570
     - 2,432
     - 17,442
   * - ``rtlorig``
     - second
     - -0.800
     - -144.2
     - 375
     - 2,432
     - 17,442
   * - ``rtlfix``
     - line copy beside the slave, check and write sets registered, demand raised by the request table
     - -0.492
     - -19.3
     - 146
     - 2,579
     - 18,196
   * - ``rtlfix2``
     - beat address register, HADDR and fill compares at the top
     - -0.336
     - -7.0
     - 46
     - 2,598
     - 18,115
   * - ``rtlfix3``
     - bus case chosen at the top, three clock gates
     - -0.125
     - -0.42
     - 16
     - 2,598
     - 18,499
   * - ``rtlfix4``
     - valid and LRU events stored one edge later, line copy removed
     - -0.018
     - -0.04
     - 4
     - 2,499
     - 16,953
   * - ``rtlfix5``
     - ``rtlfix4`` with an unused port and signal of the slave removed
     - -0.006
     - -0.006
     - 1
     - 2,499
     - 16,967
   * - ``rtlfix6``
     - ``rtlfix5`` with the testbench's three partition fixes
     - -0.008
     - -0.011
     - 2
     - 2,501
     - 17,330

``rtlfix5`` synthesized to 18,959 cells with 1,992 ABC buffers, 2,499 flops and six clock gates
(248,030 um2 without the buffers) and placed at 759,037 um2 of cells and SRAMs (63%), against
767,354 um2 for ``rtlorig``. Its one failing endpoint::

   3.600    3.600 ^ input external delay
   0.004    3.604 ^ ahb_hsel (in)
   0.325    4.290 ^ _1274_/Y (sg13g2_nor2b_2)
   0.155    5.216 ^ _1449_/Y (sg13g2_nand2_2)
   0.495    5.910 ^ u_slave/place9262/X (sg13g2_buf_1)
   0.373    6.720 v u_slave/_3980_/X (sg13g2_mux2_1)
           -0.006   slack (VIOLATED)

It goes from the bus-case select through the slave's miss to the enable of ``u_slave/miss_line``.
In ``rtlfix6`` the worst are ``u_slave/data_beat`` to ``issue`` (-0.008 ns, two chained 19-bit
increments of the predictor) and ``fill_line`` to ``u_line_buffers/older`` (-0.003 ns). In func mode
(``sdc/fra_port/func.sdc``) every SRAM path keeps more than 0.73 ns, against the specification's
365 ps.

Checks
------

``make lint`` passes. The partition's smoke test passes at ``LINE_BUFFERS`` = 4 and 6 with the same
latencies as before (miss 13 cycles, hit 4, 0.800 beats per cycle streaming, 1.000 on hits). A scratch
simulation outside the repository ran the second RTL and each new one side by side on the same random
traffic (bursts with BUSY and IDLE, writes, other slaves holding HREADY, fills with error flags,
invalidations, configuration changes, MBIST and resets), comparing every output in every cycle. It
found no difference for ``rtlfix5`` over 3.5 million cycles at ``LINE_BUFFERS`` = 4 and 300,000 each
at 2, 3, 5 and 6, and it caught two faults put into the deferred valid and LRU update on purpose.
``rtlfix6`` was compared in the same way with the second RTL carrying the same three fixes (2.7
million cycles at 4). The project's testbench, built from one copy of its sources, gave identical logs
on the second RTL and on ``rtlfix5``, failures included (hit, random, invalidate, MBIST, reset and
workload runs). With the three fixes, the second RTL and ``rtlfix6`` again gave identical logs, and
all twelve runs pass.

Apart from run 12, which took ``rtlfix4`` through the clock tree (WNS 0.000 ns after its repair), the
clock tree, routing and the fast corner were not run for these variants.
