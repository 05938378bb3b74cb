Repair stage on the routed partition (not adopted)
==================================================

Run 23 left the nets into the SRAMs unrepaired, since the flow's repairs at global routing were
skipped (run 22). ``make port-eco`` runs a repair stage on the routed partition in a flow
variant of its own (``flow/scripts/port_route_repair.tcl``): each tie cell that drives an SRAM
pin moves beside that pin (601 did), ``repair_design`` keeps half the slew limit in hand,
``repair_timing`` repairs setup and hold on the global routes' parasitics, and the partition is
routed again from the updated guides.

Two first versions failed and showed what the stage needs. With ``extract_parasitics`` the
resizer found no slew or setup miss at all (EST-0027: it estimates from the global routes, not
from extraction); on the global routes' parasitics it found 1,046 slew misses and 283 setup
endpoints. Rerouting only the changed nets stopped in the router with ``DRT-1010`` (diagonal
segments in pin jogs of nets that were not changed, ``ahb_hrdata[8]`` among them), so the stage
now takes out every signal wire and routes the whole partition again.

The third version ran to GDS: 446 buffers, 748 resized cells and 589 hold buffers, detailed
routing to 0 violations, and 95 antenna diodes. Sign-off's timing, electrical, routing and
antenna checks on it (a copy of ``signoff/fra_port.toml`` pointed at the variant's files, in
the build folder):

.. list-table::
   :header-rows: 1

   * - figure
     - run 23
     - repair stage
   * - setup WNS, slow, func (ns)
     - -1.450 (246 endpoints)
     - -1.685 (391 endpoints), ``beat_address`` to ``ahb_hrdata[16]``
   * - hold WNS, fast, func (ns)
     - -0.083 (33 endpoints)
     - -0.021 (3 endpoints)
   * - slew misses, slow
     - 222 pins, worst 2.783 ns
     - 108 pins, worst 1.94 ns (``A_BIST_DIN``)
   * - antenna nets over the ratio
     - 0
     - 2 (ratios 264 and 307)
   * - router violations
     - 0
     - 0

The stage halved the slew misses and nearly cleared hold, but setup got worse on the slave's
output path once the whole partition was routed again, and two antenna nets appeared. It was not
adopted: the landed partition is run 23's, and the stage stays as ``make port-eco`` for the next
round, which must keep the critical paths' routes (or repair setup again after the new route)
and repeat the antenna repair.
