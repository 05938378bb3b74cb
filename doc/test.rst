Creamery-FRA test description
=============================

Creamery-FRA is tested by full scan and by memory BIST. Every flop of the block
is an ``sg13g2_sdfrbpq`` scan flop on one of 28 chains: six in each of the four
partitions ``u_port0`` to ``u_port3`` and four in the top level, none longer
than 450 flops. The chains run on ``scan_clk`` through the block's clock mux
and need no lockup latches, since the whole block is one clock domain in test
mode. The 20 cache SRAMs are tested at speed by a March C- engine in each
partition, which the top starts in all four partitions together. All test and
MBIST pins are on the west edge.

Pins
----

==============  ===  =====  =====================================================
top-level pin   dir  width  use
==============  ===  =====  =====================================================
``test_mode``   in   1      static during a scan test. High selects ``scan_clk``
                            for the whole block, lets ``rst_n`` reach every reset
                            pin directly and holds every SRAM enable low
``scan_clk``    in   1      shift and capture clock, 40 ns (25 MHz)
``scan_en``     in   1      high shifts every chain and opens every clock gate,
                            low captures
``scan_in``     in   28     chain inputs, bits 6p+5 to 6p for partition p and
                            27 to 24 for the top
``scan_out``    out  28     chain outputs, numbered as ``scan_in``
``mbist_en``    in   1      static, runs MBIST while high
``mbist_done``  out  1      every partition has finished
``mbist_pass``  out  20     1 where an SRAM had no mismatch (see MBIST)
``rst_n``       in   1      held high during shift. In test mode it drives the
                            asynchronous reset of every flop without the
                            synchronizer
``clk``         in   1      functional clock, not used while ``test_mode`` is
                            high
==============  ===  =====  =====================================================

Each partition has the same pins under the same names, with six chains on
``scan_in[5:0]`` and ``scan_out[5:0]``, ``mbist_en`` from the top's register of
the pin, and ``mbist_pass[4:0]``. Its ``clk`` pin carries ``scan_clk`` in test
mode. The test inputs and outputs have a budget of 3.6 ns against their clock in
every mode.

Modes
-----

=========  =============  ===========  ============  ==========  ===============
mode       ``test_mode``  ``scan_en``  ``mbist_en``  ``rst_n``   clock
=========  =============  ===========  ============  ==========  ===============
``func``   0              0            0             high        ``clk`` 7.30 ns
``shift``  1              1            0             high        ``scan_clk``
capture    1              0            0             as pattern  ``scan_clk``
``mbist``  0              0            1             high        ``clk`` 7.30 ns
=========  =============  ===========  ============  ==========  ===============

Capture runs on ``scan_clk`` as shift does, so it has no timing mode of its own.

Shift
-----

With ``test_mode`` high and ``rst_n`` high, ``scan_en`` is raised and
``scan_clk`` pulsed. Each rising edge moves every chain by one flop, and
``scan_out`` follows the last flop of its chain shortly after the edge. The
netlist check below changes ``scan_in`` and strobes ``scan_out`` a quarter period
after each rising edge.

A load takes as many edges as the longest chain (see Chains). After N edges,
flop i of a chain holds the bit that was on ``scan_in`` before edge N - i + 1,
so the bits for the far end of a chain go in first. A chain of L flops in a load
of N edges takes its first N - L bits as padding, so a top chain of 172 flops
ignores the first 261 bits of a 433-bit load. The unload of the previous pattern
comes out during the same edges, with the last flop of each chain on
``scan_out`` before the first edge.

Capture
-------

``scan_en`` falls with ``test_mode`` still high, and one ``scan_clk`` pulse
captures the functional input of every flop. The clock gates then follow their
functional enables. Two things must be allowed for in the patterns:

* The SRAMs stay disabled in test mode, so the read registers (320 flops in
  each partition, ``read_registers[*]``) capture SRAM outputs that no pattern
  sets. Their captured bits must be masked.
* ``rst_n`` resets the flops asynchronously in test mode. A pattern that pulses
  it low clears every control flop at once, while the data registers and the
  data-phase flags, which have no reset, keep their values. ``rst_n`` must be
  high again before the next shift.

After a scan test ``test_mode`` falls and the block is reset with ``clk``
running, ``rst_n`` low for at least two cycles, before it is used again.

MBIST
-----

MBIST runs at 7.30 ns with ``test_mode`` low, because test mode holds the SRAMs'
BIST enables low too. After reset ``mbist_en`` is raised and held.
The top registers it and starts the four partitions together, and each engine
runs March C- on a solid and then a checkerboard background on its five SRAMs
through their BIST ports. ``mbist_done`` rises about 5,130 cycles after
``mbist_en`` (5,132 in the netlist simulation of the placed block), well inside
the specification's 40,000. ``mbist_pass`` is valid while ``mbist_done`` is
high:

======================  ======================================================
``mbist_pass`` bit      SRAM
======================  ======================================================
5p + w, w = 0 to 3      way w of partition p, ``u_portp/u_wayw/g_way.u_macro``
5p + 4                  tag SRAM of partition p, ``u_portp/u_tag/g_tag.u_macro``
======================  ======================================================

The result holds until ``mbist_en`` falls. Both outputs are low one edge after
the top's register has taken the low pin, and the partitions clear their cache
state, so function may follow without a reset. The engine needs no CONFIG, but
the netlist check sends one first, as the sequencer does after every reset.

A reset during MBIST abandons the run. If ``mbist_en`` is still high, a new run
starts after release, and ``mbist_done`` rises 5,132 cycles after the first
cycle after release, as if ``mbist_en`` had risen in that cycle. The top-level
testbench holds every MBIST run on the RTL to exactly 5,132 cycles, including
the runs after a reset in mid-run and after a reset of the minimum two cycles
during the entry sequence.

Netlist checks
--------------

Three simulations check these procedures on gate netlists written from the
databases, with the kit's cell models and the SRAM models compiled with
``FUNCTIONAL``. They are the targets of ``tests/tests.mk``, and each takes a
level as a database or a netlist in ``PORT_DESIGN`` and ``TOP_DESIGN`` (the final
databases of the base flow by default).

=================  ============================================================
target             check
=================  ============================================================
``scan-shift``     traces every chain in the netlist of each level, holds the
                   chain count, the 450-flop limit, full scan and the
                   synchronizer rule, then shifts a pseudo-random pattern
                   through every chain and expects it back on ``scan_out``
                   after exactly the chain's length
``xcheck``         starts every flop and SRAM unknown, resets the block with the
                   clocks running and the inputs defined, and requires every
                   output but ``ahbN_hrdata`` and ``scan_out`` to be known from
                   the third reset cycle to twelve cycles after release
``mbist-netlist``  resets the block, sends CONFIG, raises ``mbist_en`` and
                   requires ``mbist_done`` within 40,000 cycles with all 20
                   pass bits set, then both low again after ``mbist_en`` falls.
                   It then repeats the run five times with bit 0 or 63 of one
                   macro's ``A_DOUT`` held at 0 or 1 (the testbench's SRAM
                   fault cases) and requires only that macro's pass bit clear,
                   with ``mbist_done`` in the clean run's cycle
=================  ============================================================

``ahbN_hrdata`` and ``scan_out`` are left out of ``xcheck`` because the read data
register and the last flop of a chain hold data that has no reset.

Chains
------

The chains are stitched by location after global placement, so their order
changes with every placement. The tables below are regenerated from the final
databases with ``make -f tests/tests.mk test-doc``.

.. include:: test_chains.rst
