Top: arbiter placement and routing on the finished partition
============================================================

Run 24 missed setup by 1.101 ns on the request paths from the partitions into the flash address
register. Its placement explained it: global placement had spread the arbiter over the east half
of the band (x 2,400 to 3,800 um) and the flash port over the west half, so ``u_port0``'s
request crossed about 2,100 um to the arbiter and the launch line came back 1,350 um to the
flash port, where the plan puts both just above the flash pins in the middle.

A placement region for the two modules stopped global placement (``GPL-0305``): the placer
counted the partitions' whole area as fixed inside the region, which left it a negative
utilization. Instead ``flow/scripts/top_place.tcl`` moves the placed modules after global
placement, each to its own centre (the arbiter between the middle partitions' request pins,
the flash port at the middle of the flash pins), and can draw their cells to a fraction of
their spread (``TOP_ARBITER_SPREAD``). Trials on run 23's partition views, judged at placement
with ideal clocks:

.. list-table::
   :header-rows: 1

   * - trial
     - placed setup on the request paths (ns)
     - global routing
   * - no move
     - -0.34
     - not run
   * - both modules moved as one, shape kept
     - -0.34
     - not run
   * - cells drawn to 0.4, repeaters left in place
     - -2.7 (the repeaters stretched the arbiter's own nets)
     - not run
   * - cells and repeaters drawn to 0.4
     - +0.10
     - overflow of 130, in the middle of the band

On the finished partition of run 29 (taller, so the band is 264.60 um), the top was then built
with the modules drawn to 0.6. Global routing needed three changes on the way: overflow allowed
in every call, the tree's non-default rules taken off beforehand (with overflow the router drops
one a round), and antenna repair left to detailed routing (the incremental reroute inside
``repair_antennas`` ran for over half an hour). Routed that way, global routing's repair read
scan and MBIST paths across the whole band far worse than run 24 (``scan_out[22]`` at -4.70 ns on
placement parasitics, its repeaters moved up to 1,500 um by the legalizer), and detailed routing
still had 1,581 violations after ten iterations and 40 minutes. It was stopped. Moving the modules to their centres with their shape kept (``TOP_ARBITER_SPREAD``
= 1.0) gave 1,697 congested gcells at global routing, more than drawing them together, and
was stopped too. The modules now stay where global placement puts them (the variable is left
empty), as in run 24, and the top is being rebuilt so on the finished partition; the request
paths stay open.
