Floorplan bring-up on a stand-in partition
==========================================

Before the partition RTL compiled, the floorplan, power grid, pins and scan hooks were brought up
on a throw-away stand-in with the real ``fra_sram`` wrappers, four clock-gated line buffers and
about 1,800 flops, outside the repository. Three faults of the hooks showed up and were fixed
before the real partition ran.

Macro placer
------------

With the SRAMs already placed and fixed by ``flow/scripts/port_macros.tcl``, the flow's macro
step still calls the macro placer, which stopped::

   [INFO MPL-0062] Found fixed macro g_sram\[0\].u_sram/g_way.u_macro.
   [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

It counts the platform's 40 um macro halo and every placement blockage against the free area.
``MACRO_PLACE_HALO`` is now 2 um, and the keep-outs are created after the macro step by
``flow/scripts/port_keepouts.tcl`` (``POST_MACRO_PLACE_TCL``), from the placed SRAMs. The placer
then reports ``MPL-0017 No unfixed macros`` and skips.

Power grid
----------

The first grid put the Metal5 straps of the standard-cell area on a multiple of the row pitch::

   [WARNING PDN-0178] Remaining channel (2.8800, 26.2400) - (927.3600, 41.8000) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

A VDD strap lay right over a VSS rail, so that rail's via stack to TopMetal1 had no way through
Metal5. The straps now sit midway between two rails (offset 32.13 um, pitch 60.48 um), and
``check_power_grid`` reports every shape of VDD and VSS connected, the SRAM pins included.

Scan
----

``scan_replace`` swapped all 1,812 flops before the grid was built, and the stitcher threaded
six chains of 302 flops after global placement. Nothing needed changing there.
