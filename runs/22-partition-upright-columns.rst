Partition floorplan with upright SRAM columns
=============================================

Runs 14 and 15 showed that the horizontal SRAM strips could not be routed: every wire between
the bands had to pass two 70 um side channels. The five SRAMs now stand upright in a row of
columns across the middle of the core (``flow/scripts/port_macros.tcl``), with the ways paired
so that their pins face a shared channel, and the core is sized for 56% of the routed partition
(growth 1.45 from run 15). Each step below was judged at global routing, on a scratch global
route of the database after the clock tree with congestion allowed and the clock nets'
non-default rules taken off. The step's change is cumulative.

.. list-table::
   :header-rows: 1

   * - step
     - change
     - placed WNS (ns)
     - overflow (Metal2 / Metal3 / Metal4 / Metal5)
     - where
   * - a
     - columns: west channel 85 um, pair channels 70 um; TopMetal1 straps over each SRAM 11 um
       apart; place density 0.60; layer adjustments 0.65, 0.50, 0.15, 0.15
     - -0.43
     - 21,239 (2,914 / 5,666 / 4,902 / 7,757)
     - 13,385 across the columns, 1,274 in channel B, 1,940 in the east channel
   * - b
     - Metal5 straps along every third row of SRAM supply pins instead of the TopMetal1 straps;
       channels 60 and 80 um; density 0.45; adjustments 0.30, 0.30, 0.10, 0.10
     - -0.12
     - 4,245 (277 / 2,130 / 479 / 1,359)
     - 3,394 across the columns, on read registers' and the slave's nets
   * - c
     - each pair's way select as its own module (``fra_port_way_pair``)
     - 0.00
     - 3,208 (111 / 1,620 / 309 / 1,168)
     - across the columns at the address rows, SRAM inputs fed from the east
   * - d
     - SRAM straps along every sixth row; Metal5 adjustment 0
     - 0.00
     - 1,330 (10 / 361 / 34 / 925)
     - across the columns
   * - e
     - each SRAM's MBIST compare as its own module (``fra_port_bist_compare``)
     - -0.01
     - 1,442 (9 / 397 / 25 / 1,011)
     - one column of gcells over each SRAM, where its VDD! pins end
   * - f
     - keep-out on the SRAMs' pin edge 10 um instead of 4 (not kept)
     - -0.06
     - 1,134 (26 / 199 / 52 / 857)
     - as in e

In step a the TopMetal1 straps over the SRAMs needed a via stack on every row of supply pins,
and those stacks took most of Metal5 over a column, which is the only layer that can cross it.
The congestion report then named read registers' nets, the slave's output mux and the MBIST
engine's compare among the nets crossing the columns: the output mux took all four ways, and
the engine compared all five read registers, so the placer gathered those gates between the
channels. Keeping each pair's select and each SRAM's compare as a module of its own put them
next to their read registers (steps c and e).

Two flow faults came up on the way. ``improve_placement`` moved cells into the rowless strips
beside the columns and stopped with ``bad optional access``, so the partition runs without it
(``ENABLE_DPO = 0``), and ``place_macro`` checks a rotated macro against the core as if it
were not rotated, so the columns are placed through odb.

Routing of step e
-----------------

Global routing kept congestion allowed, as the overflow of step e remained, and the flow's
repairs at global routing were skipped: with that overflow each incremental reroute ran for
over twenty minutes on one thread (``SKIP_INCREMENTAL_REPAIR``, ``SKIP_ANTENNA_REPAIR``). The
flow's own global route ended with an overflow of 2,660, with the partition's input diodes in
place. Detailed routing then converged, where the strips' run 14 had stopped at 13,090::

   [INFO DRT-0199]   Number of violations = 25974.
   [INFO DRT-0199]   Number of violations = 11626.
   [INFO DRT-0199]   Number of violations = 10580.
   [INFO DRT-0199]   Number of violations = 1810.
   [INFO DRT-0199]   Number of violations = 1023.
   ...
   [INFO DRT-0199]   Number of violations = 0.

For about 25 passes the last 29 violations belonged to one net routed on Metal4 over way 3,
between the SRAM's supply pins, and a later pass moved it. The antenna repair after detailed
routing inserted 215 diodes, and the router's second run ended with 0 violations and
``check_antennas`` with 0 net and 0 pin violations. Detailed routing took 38 minutes on ten
threads, and the antenna round another 14.
