Own checks on bad inputs
========================

Two checks of the project hold the placed databases. ``scripts/check_floorplan.tcl`` holds either
level to the floorplan and scan targets (utilization, SRAM order and orientation, side channels
and keep-outs, partition spacing and outline, pin edges, routing layers, chain count and
length). ``flow/scripts/check_placed.tcl``, run by ``make flow-ci`` on the globally placed
partition, fails on an unconstrained endpoint, an SDC query that matches nothing, an illegal
macro or an unconnected supply. Each was run on a clean database and on a database damaged on
purpose, under ``build/flow/bad``.

Floorplan check
---------------

The damaged partition had way 1 turned to R0, one soft channel blockage removed, ``ahb_hsel``
moved to the west edge and the first flop of chain 2 cut from ``scan_in[2]``::

   FAIL  u_way1/g_way.u_macro R0 in the place of u_way1 MX
   FAIL  u_tag/g_tag.u_macro side channels kept free for wires
   FAIL  93 pins ahb_* on the north edge: not {ahb_hsel (west)}
   FAIL  chain scan_in[2] to : 0 flops, at most 450
   FAIL  2027 of 2432 scan flops on the chains
   check_floorplan: 7 checks failed

The clean placed partition and top passed all 82 checks (``make check-floorplan``).

Placed-design check
-------------------

The damaged database had way 1 moved onto way 2 and one database unit off the grid, and the tag
SRAM's ``VDD!`` pin taken off its net. Its SDC named a port that does not exist and left out the
test pins' budgets::

   FAIL  build/flow/bad/bad_flow.sdc matches every object it names: not {get_ports no_such_port}
   FAIL  check_setup finds no unconstrained endpoint, unclocked register or loop
   FAIL  u_way1/g_way.u_macro fixed in the die on the manufacturing grid, orientation MX
   FAIL  u_way2/g_way.u_macro clear of u_way1/g_way.u_macro
   FAIL  every supply pin on a supply net of its kind: not u_tag/g_tag.u_macro/VDD!
   check_placed: 5 checks failed

``check_setup`` reported 2,455 unconstrained endpoints there. On the clean database every check
passed. The grid is checked with ``check_power_grid -floorplanning``, since cells are not on
their rows before legalization and their pins would read as loose shapes.
