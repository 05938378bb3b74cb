Top on the taller partition, with a band of 260 um and an ECO round
===================================================================

The partition of runs 32 and 34 is 1,610 to 1,629 um high, against 1,588 um in run 31, and with
the die held at 2:1 the band below the partitions shrank from 264.60 to 223.02 um. On the views
of run 32 the top's global placement did not converge there: after 17 routability rounds its
overflow rose again from 0.60 to 0.95, with the density penalty at 1e28, and it was stopped.
The movable cells and their fillers filled 53% of the free area, which was the target density.

``top_core.tcl`` now keeps at least ``TOP_MIN_BAND`` (260 um) below the partitions and lets the
outline fall a little short of 2:1 (the own outline check allows 1.9 to 2.1). On the same views
the top then placed in 12 routability rounds. On run 34's views the die is
3,801.60 x 1,921.50 um (1.978:1) with a band of 260.82 um.

This run is the top on run 34's views. Its sign-off checks of timing, parasitics, electrical,
clocks and antennas ran on the routed top (``-D variant=base``) and after one ECO round
(``make top-eco``, ``ECO_REPAIRS="hold setup"``, the script of the partition's rounds)::

   signoff run signoff/creamery_fra.toml --only parasitics,slack,electrical,clocks,antenna \
     -D variant=base -j 4 --out build/signoff/creamery_fra_base34

.. list-table::
   :header-rows: 1

   * - figure
     - run 31
     - routed
     - first ECO round
     - final ECO round
   * - setup WNS (ns), endpoints
     - -0.237, 67 (fill bus to ``u_port0``)
     - -0.630, 20 (``u_port0/req_demand_line[0]`` to ``u_arbiter/ack[4]``)
     - -0.328, 10 (``u_port0/req_prefetch_line[14]`` to ``u_arbiter/ack[4]``)
     - -0.221, 10 (``u_port0/req_prefetch_line[10]`` to ``u_arbiter/ack[4]``)
   * - hold WNS, func, fast (ns)
     - met
     - -0.102, 11 (``ahb3_hready`` into ``u_port3``)
     - -0.023, 1 (``ahb3_htrans[0]`` into ``u_port3``)
     - -0.022, 1 (the same)
   * - hold WNS, shift, fast (ns)
     - -0.007, 1
     - -0.145, 23
     - -0.066, 7
     - -0.064, 7
   * - scan output setup (ns)
     - met
     - -0.091 (``scan_out[22]``)
     - met
     - met
   * - clock slew
     - pass
     - 6 pins over, 290 ps at typical (limit 150)
     - 6 pins over, 290 ps
     - pass
   * - antenna nets
     - 0
     - 0
     - 1 (ratio 205.9, a net the round routed again)
     - 0

The first round (``ECO_REPAIRS="hold setup"``) sized 51 cells and routed 182 nets again. The
fill bus no longer leads: the partition's setup at its ``fill_line`` pins fell by about 0.07 ns with the split clock gates,
and the round sized the bus's drivers. The request paths from the west partition to the
arbiter now lead; the demand line leaves its register on the partition's ungated tree, later
than from the gated one it had until run 29, which was not measured on its own. The slow clock
pins are the MBIST pass registers, which stand by their west output pins, 1.5 mm from the leaf
of the tree that drives them through one long-wire buffer (314 fF).

The round was then run again from the routed top with two more repairs (``ECO_REPAIRS=
"clockwire hold setup antennas"``): a clock net that clocks only registers, with loads more than
800 um from its driver, gets a buffer of the driver's cell halfway to them (5 such nets, all to
the MBIST pass registers), and antennas are repaired after routing (variant ``eco``). Its whole
sign-off run with ``--record`` ended ``SIGNOFF OPEN`` with 28 checks passing, DRC, LVS, clocks and
antennas among them (power 168.0 mW, IR drop 0.21%).

The hold repair left AHB inputs into the partitions short of the flow's margin (RSZ-0064), and
sign-off found 22 ps of hold missing in func and 64 ps in shift there. Two more rounds
(``ECO_REPAIRS="hold holdpins"``, variants ``eco2`` and ``eco3``) put a delay cell
(``sg13g2_dlygate4sd1_1``) in front of each endpoint that hold repair leaves, where its setup
slack stays above 0.3 ns: 45 cells, then 9. ``insert_buffer`` crashed on the second pin of the
first try, so the script connects the cell itself. After ``eco2`` only ``link_data[5]`` into the
link register missed, by 4 ps in shift, and the flow SDC gives the link inputs 0.1 ns of hold
margin as it does the scan inputs; ``eco3`` ran with it (``eco2`` ran without, so ``make handoff``
rebuilds a slightly different ``eco2``). The final top is ``eco3``, and its whole sign-off::

   signoff run signoff/creamery_fra.toml -j 12 --out build/signoff/creamery_fra --record

ends ``SIGNOFF OPEN creamery_fra``: 28 checks pass (DRC in 20 minutes, LVS, clocks, antennas,
electrical, the bench, coverage, mutants, 24 gate-level runs, IR drop, power 168.1 mW), and slack
and levels are open on their pending rows. Setup misses by 0.221 ns on 10 endpoints (``u_port0/req_prefetch_line[10]`` to
``u_arbiter/ack[4]``), unchanged by the hold rounds, and hold is met in every mode at every corner.

The own checks on the final databases of both runs (``make flat-timing sram-slack
partition-utilization partition-channels top-outline levels-ir-drop``): SRAM paths 0.588 ns at
slow (pass, against 0.365), utilization 55.7%, channels 20.16 um and outline 1.978:1 pass, IR
drop of both levels 0.37% (pass, on ``eco``); flat timing misses setup by 0.744 ns (TNS -151 ns,
AHB inputs into ``u_port3``'s next-beat register, the partition's own miss behind the top's input
wire and its new hold delay cell; 0.675 ns on ``eco``) and hold by 8 ps at fast in func
(line-buffer words into ``u_port2``'s way 2 and 3 ``A_DIN``, which the partition alone meets with
26 ps) and 5 ps in shift (``flash_rd``). The netlist checks pass on the final top and run 34's
partition (scan shift of 28 chains, four-state reset, MBIST in 5,132 cycles with all 20 pass
bits).
