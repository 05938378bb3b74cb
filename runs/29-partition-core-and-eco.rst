Partition with a larger core and an ECO against sign-off's extraction
====================================================================

Run 28 left three problems: utilization of 57.4% (the repairs had grown the cells by 3.7%),
setup of -1.289 ns on way control nets that cross the columns, and hold misses on 731 endpoints
whose line-buffer clock gates hang on a long, detoured net of the tree. We tried three things
from the same synthesized netlist.

* The core grows for the cell area that run 28 measured (``PORT_CELL_GROWTH`` 1.54 instead of
  1.45, 418 rows instead of 407). The partition is now 930.24 x 1,587.60 um. This is variant
  ``v7``, which became ``base``.
* A copy of ``v7`` after its tree, with the clock nets held to Metal3 to Metal5 at global
  routing (``v8``), to keep the tree off the crowded Metal2 of the channels.
* An ECO on the finished partition (``make port-eco``, ``flow/scripts/port_eco.tcl``). It reads
  sign-off's slow and fast parasitics of the same database, repairs hold with the flow's margin
  of 0.08 ns, places an antenna diode beside every hold buffer that an input drives, keeps every
  other cell locked while the legalizer runs, and routes again only the nets whose pins changed
  or moved. Before the ECO its timing on sign-off's parasitics read -1.29 ns setup and
  -0.29 ns hold, as sign-off had found.

The variants were judged with sign-off's own checks on a copy of ``signoff/fra_port.toml`` that
names the variant's files (``--only parasitics,slack,electrical,clocks``, and for the ECO also
``antenna,routing``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 28
     - ``v7``
     - ``v8`` (clock on Metal3-5)
     - ``v7`` and ECO
   * - setup WNS, slow, func (ns)
     - -1.289 (234)
     - -0.926 (135)
     - -1.200 (195)
     - -0.923 (136)
   * - hold WNS, fast (ns)
     - -0.288 (731)
     - -0.261 (701)
     - -0.201 (661)
     - met at every corner
   * - slew misses at slow
     - 49
     - 27
     - 29
     - 27
   * - clock checks
     - pass
     - pass
     - 2 fail
     - pass
   * - utilization (own script)
     - 57.4%
     - 55.9%
     - not measured
     - 57.0%

``v8`` was dropped; the clock layers stay as they were. The ECO took 274 hold buffers and 202
diodes, and routed 1,699 nets again (with every cell free to move, a first ECO on ``v7`` moved
3,538 nets, and setup fell to -1.033 ns).

Two earlier ECO rounds showed what the stage must not do. On run 28, with slew and setup repair
as well as hold, setup fell from -1.29 to -2.23 ns: the resized drivers' long nets were routed
again, around the columns. Antenna repair inside the ECO left the guides too crowded for the
router (``DRT-0352``), so the ECO checks antennas and sign-off judges them.

The whole sign-off of the result is the record of this run (see below). What the ECO leaves
open: one antenna net (``net15045`` into the input buffer ``input2135``, ratio 237 against 200),
two register outputs over the capacitance limit (``read_registers[0][93]``, 405 fF, already before the ECO),
27 SRAM pins over the slew limit, and setup on paths through the slave's address registers and
the way control nets.
