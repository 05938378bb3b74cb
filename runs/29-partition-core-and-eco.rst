Partition with a larger core and an ECO against sign-off's extraction
=====================================================================

Run 28 left three problems: utilization of 57.4% (the repairs had grown the cells by 3.7%),
setup of -1.289 ns on way control nets that cross the columns, and hold misses on 731 endpoints
whose line-buffer clock gates hang on a long, detoured net of the tree. We tried three things
from the same synthesized netlist.

* The core grows for the cell area that run 28 measured (``PORT_CELL_GROWTH`` 1.54 instead of
  1.45, 418 rows instead of 407). The partition is now 930.24 x 1,587.60 um. This is variant
  ``v7``, which became ``base``.
* A copy of ``v7`` after its tree, with the clock nets held to Metal3 to Metal5 at global
  routing (``v8``), to keep the tree off the crowded Metal2 of the channels.
* ECO rounds on the finished partition (``make port-eco``, ``flow/scripts/port_eco.tcl``). A
  round reads sign-off's slow and fast parasitics of the database it starts from, makes the
  repairs it is given, keeps every other cell locked while the legalizer runs, and routes again
  only the nets whose pins changed or moved. The first round (variant ``eco``) repairs hold
  with the flow's margin of 0.08 ns and places an antenna diode beside every hold buffer that an
  input drives. The second (``eco2``) repairs setup by sizing and pin swaps. Before the first
  round its timing on sign-off's parasitics read -1.29 ns setup and -0.29 ns hold, as sign-off
  had found.

The variants were judged with sign-off's own checks on a copy of ``signoff/fra_port.toml`` that
names the variant's files (``--only parasitics,slack,electrical,clocks``, and for the ECO also
``antenna,routing``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 28
     - ``v7``
     - ``v8`` (clock on Metal3-5)
     - ``v7`` and hold ECO
     - and setup ECO
   * - setup WNS, slow, func (ns)
     - -1.289 (234)
     - -0.926 (135)
     - -1.200 (195)
     - -0.923 (136)
     - -0.345 (49)
   * - hold WNS, fast (ns)
     - -0.288 (731)
     - -0.261 (701)
     - -0.201 (661)
     - met at every corner
     - met at every corner
   * - slew misses at slow
     - 49
     - 27
     - 29
     - 27
     - 22
   * - clock checks
     - pass
     - pass
     - 2 fail
     - pass
     - pass
   * - utilization (own script)
     - 57.4%
     - 55.9%
     - not measured
     - 57.0%
     - see below

``v8`` was dropped; the clock layers stay as they were. The hold round took 274 hold buffers and
202 diodes, and routed 1,699 nets again (with every cell free to move, a first try moved 3,538
nets, and setup fell to -1.033 ns). The setup round resized 94 cells and routed 321 nets again.
A third round, setup again (``eco3``), gave -0.350 ns on 44 endpoints, which is no better, so
the partition ends at ``eco2``.

Earlier tries showed what a round must not do. On run 28, with slew and setup repair by
buffering as well as hold, setup fell from -1.29 to -2.23 ns: the new buffers' and resized
drivers' long nets were routed again, around the columns. Rebuffering for setup also stopped on
the incremental global routes (``RSZ-0074``), so setup is repaired by sizing alone. Antenna
repair inside a round left the guides too crowded for the router (``DRT-0352``), so a round
checks antennas and sign-off judges them. A read register fixed beside its SRAM pin and then
resized overlapped its neighbour until resized cells were set free to move.

The whole sign-off of the result (the variant ``eco2``) is the record of this run::

   signoff run signoff/fra_port.toml -j 8 --out build/signoff/fra_port --record

It ends ``SIGNOFF OPEN fra_port``: 25 checks pass, and antenna, slack and electrical fail only
on items that ``signoff/pending`` lists. DRC, LVS, routing, clocks, IR drop, power (38.3 mW),
gate-level runs, coverage and mutants pass, and hold is met at every corner (worst 0.021 ns)::

   fail setup/func/slow_1p08V_125C: -0.34466 ns (at least 0), fill_line[3] to
     u_line_buffers/g_buffer[3].u_gate/u_cell/GATE; 49 of 5797 endpoints miss, by 3.402 ns in all
   fail slew/func/slow_1p08V_125C: 22 pins over; worst u_way2/g_way.u_macro/A_BIST_REN 1.724 ns
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst read_registers[0][93]$_DFF_P_/Q 388.8 fF
   fail nets: 1 nets break an antenna rule: net15045 on Metal2 at input2135/A (ratio 237.07)

The worst setup paths end on the enables of two clock gates that stand early in the tree (line
buffer 3's, from the fill inputs, and the request table's demand gate, -0.320 ns), then on the
slave's HRDATA and address registers. The SRAM inputs keep 0.02 ns (way 0 ``A_DIN[14]``) and
the read paths 1.04 ns in an sta report on the same netlist and extraction, against the
specification's 365 ps. The own utilization script reads 57.03% against 56% within a point:
the ECO rounds added 16,300 um2 after the core had been sized, so it fails by 0.03 points.

Still open besides: the remaining slew and capacitance pins (way control and MBIST nets taken
around the columns, two read registers), and the antenna net that the hold round split between
an input and its port buffer.
