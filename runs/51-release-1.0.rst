Release 1.0 (run 51)
====================

Release 1.0 is commit 78741f9. Its design files are those of 3fa8c42, which run 50 built with
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build folder. 78741f9
adds only run 50's records, among them ``runs/signoff.csv`` from that ``--record`` run.

The release run is ``signoff run --release`` of both levels on run 50's build, in run 50's checkout
fast-forwarded to 78741f9, with 7 threads for the partition and 8 for the top side by side
(``--out build/signoff/release_fra_port`` and ``build/signoff/release_creamery_fra``). The command
refuses ``--record`` with ``--release``, runs every check again and compares the figures with
``runs/signoff.csv``. It was not a second ``make signoff`` from an empty build folder, since that
takes 107 min more. The flow is repeatable at a fixed thread count: runs 49 and 50 gave the same
partition netlist, and run 50 and the trial on run 49's build the same top netlist.

Both levels end SIGNOFF PASS under ``--release``, with the ``record`` check among them, and no
check was left unrun::

  SIGNOFF PASS fra_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS creamery_fra: 31 passed; not applicable: frozen, rebuilt, faults
  PASS  record       22 of 22 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - level
     - started, ended (UTC, 2026-12-23)
     - verdict
     - setup, hold (ns)
   * - fra_port
     - 22:41:43, 22:53:10
     - SIGNOFF PASS, 29 checks
     - +0.0014, 0.0251
   * - creamery_fra
     - 22:41:43, 22:54:03
     - SIGNOFF PASS, 31 checks
     - +0.116, 0.039

The figures are run 50's, as the ``record`` check requires. The own checks were not run again on
this commit; run 50 ran them on the same build and every one passed.

Hand-off views read back
------------------------

``make handoff-views`` in run 50 wrote both levels' views to ``build/handoff``: GDS, final netlist,
the flow's SPEF and the SDC of each mode, and LEF and Liberty at slow, typ and fast. The partition's
LEF and Liberty are read by the top's build and its sign-off. The assembled block's new views were
read back once by ``make handoff-checks`` in run 50:

- the LEF in OpenROAD, against the RTL's 795 port bits (no pin missing, none extra, no direction
  changed), the specification's pin sides (372 AHB pins north, 308 flash, clock and reset pins
  south, 34 link pins east, 81 test pins west), the pin shapes against the final database's layers
  and edges, the VDD and VSS TopMetal2 pins against the 25 and 26 straps, and obstructions from
  Metal1 to TopMetal1 with none above;
- the Liberty at each corner in OpenSTA, for its voltage and temperature, the RTL's ports, setup
  and hold arcs from ``clk`` on 442 and 441 inputs, clock-to-output arcs on 332 outputs and no
  other arcs.

Not read back: the assembled block's GDS and SPEF beyond what sign-off reads from its own copy of
the layout, and no chip-level netlist was timed with the block's Liberty.
