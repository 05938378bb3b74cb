Closing run of release 1.1 work (run 65)
========================================

Run 65 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 8eb44fe with an
empty build folder (08:31 to 10:03 UTC, 92 min, 8 flow threads, exit 2), on the kit's
standard-cell Liberty 0.1.4 at every stage. It did not close, so release 1.1 was not made and
``signoff run --release`` was not run.

- fra_port: SIGNOFF FAIL. Setup is met for the first time on 0.1.4, +0.057 ns at slow
  (``u_slave/ahb_hrdata[30]``), hold 0.020 ns at fast (a line-buffer word into ``u_way3``). It
  fails on one pin's slew, ``u_way3/g_way.u_macro/A_DIN[21]`` 0.6925 ns against 0.5952 ns at
  slow in every mode, and on the two pending rows of run 56's setup miss, which the command asks
  to remove (they are removed in the commit after this run).
- creamery_fra: SIGNOFF OPEN, on the level check alone (the partition fails). Every other item
  passes: setup +0.121 ns, hold 0.073 ns in func and 0.037 ns in shift, electrical (the
  ``sigfanout`` step split the buffers over 8 loads), goals (die 3,801.60 x 1,910.16 um, 7.262
  mm2, at 421 rows).
- Own checks: ``make port-equiv``, the SRAM fault runs, scan shift of 28 chains, the reset X
  check, MBIST on the netlists with five fault cases, SRAM slack (0.516 ns), utilization
  (56.93%), channels (20.16 um), outline (1.990:1), IR drop (0.32%) and the hand-off read-back
  pass. Flat timing fails setup (-0.345 ns at slow in func and mbist; hold 0.017 ns, shift hold
  0.031 ns pass) and ``make budget-check`` finds 5 of 80 figures over, both behind delay cells
  that the top's hold repair put on AHB inputs (below).
- The locked bench passes unchanged: hit 4, miss 13, contended miss 32 cycles, 0.801 beats per
  cycle streaming. Mutants: 28 of 30 and 17 of 20 at the partition, 26 of 30 and 14 of 20 at
  the top, both over the bars.

RTL changes
-----------

Run 56 left 38 setup misses in the partition, all behind two late inputs. The RTL was changed
where those reports pointed, in four commits, each giving its run's figure as its reason. None
changes a cycle of the block: ``make port-equiv`` (``scripts/rtl_equiv.sh``) proves the
partition's RTL sequentially equivalent to release 1.0's (commit 78741f9) with Yosys, register by
register, 13,066 points, and fails on a copy whose clock gate enable swaps its two choices
(``make port-equiv-bad``). The locked bench passes unchanged after each commit (hit 4, miss 13,
stream 0.801 beats per cycle, contended miss 32 cycles), so the Murphi models were not run again.

- 264cc5c: the compare of HADDR with the expected beat is its own module,
  ``fra_port_bus_case``, which synthesis keeps whole, and a second instance of it chooses the
  late bits apart from the 86-bit select of the slave's next state. The line buffers form their
  read state (unread, pending and the least recently used order) for both reads, and the request
  table forms its oldest-entry pick for each of the eight fill-compare patterns; the late signal
  chooses at the end, through ``fra_port_late_select``, which synthesis keeps whole too.
- 673b983: the second compare chooses between values formed ahead for a taken beat and for any
  other bus case, for the read-data clock gate's enable and the line buffers' read state (run 58,
  development build, -0.45 ns behind a five-way select).
- 1123e08: the value for a beat not taken comes from registers alone. The slave sets ``load``
  and ``served_buffer`` in a free data phase only for a taken beat, and otherwise from the beat's
  state, the same in every bus case but take (run 59, -0.23 ns from ``ahb_htrans[1]``).
- 580ea72: ``enter_waiting`` joins the two late bits, and a third compare chooses the slave's
  next beat and lookup addresses (38 bits) between the taken beat's and the other cases', which
  the AHB controls choose without the compare (run 60: -0.217 ns into ``req_demand_valid`` and
  -0.20 ns into ``beat_address[19]`` behind the five-way select's 0.77 ns buffer tree).

The synthesized partition, SRAMs included, grew from 702,617 um2 (run 56) to 710,748 um2 (run
65), and its cells from 19,737 to 20,690 (sign-off's count).

Development runs 57 to 64
-------------------------

Runs 57 and 58 built the partition alone through its clock tree; runs 59 to 64 were ``make
signoff SIGNOFF_FLAGS=--record`` from clean checkouts, stopped or read as each showed the next
path. All read the kit's cells (0.1.4), 8 flow threads, and the budgets of a38a313 (AHB in
-0.15 / 3.75, fill -0.1 / 3.1, requests out 6.2, ``ctl_*`` -0.1 / 3.95, test in 5.6 ns). The figures after the
tree are OpenSTA on ``4_cts`` with the flow's SDC, propagated clocks and placement parasitics
with the partition's wire corrections (``flow/scripts/port_rc.tcl``), read the same way on run
56's ``4_cts``; they are not sign-off figures (run 56 went from -0.60 ns there to -0.413 ns at
sign-off).

.. list-table::
   :header-rows: 1

   * - run
     - design
     - partition after the tree: worst setup, TNS
     - AHB inputs into the line buffers / the read-data clock gate
     - outcome
   * - 56
     - release 1.0's RTL
     - -0.60, -37.1
     - -0.60 / -0.59
     - closing run of session 14
   * - 57
     - 264cc5c's first part: a second compare for {load, served_buffer} with its own five-way
       select, the request table's pick formed for each fill-compare pattern
     - -1.17, -48.9 (a register path behind 50 single-drive rebuffer cells, which the ECO rounds
       take out)
     - -0.92 / -0.41
     - the line buffers still formed their state after the read
   * - 58
     - 264cc5c: the line buffers form their read state for both reads and the read chooses last
     - -0.48, -16.9
     - -0.45 / -0.18: the five-way select (0.67 ns) and 0.85 ns of buffers to the 24 choosing
       muxes
     - the select after the compare was the next path
   * - 59
     - 673b983: the compare chooses between values formed for a taken beat and for any other
       case; ``make signoff`` of a38a313
     - -0.48, -11.7
     - -0.23, from ``ahb_htrans[1]`` through the choice among the other four cases / 0.00
     - stopped in the partition's detailed routing
   * - 60
     - 1123e08: the value for a beat not taken from registers only; ``make signoff``
     - -0.43, -2.08
     - +0.02 / +0.06
     - whole run: fra_port setup -0.217 ns (9 endpoints, TNS -0.74 ns, the miss into
       ``req_demand_valid`` and the beat address behind the five-way select); creamery_fra
       failed fanout (three buffers of the repair after global routing with 9 to 12 loads) and
       the die goal (7.276 mm2, the core took 422 rows); flat setup -0.309 ns and 4 of 80
       budget figures over (below, run 63); every other sign-off item and own check passed
   * - 61
     - 580ea72: a third compare for the beat and lookup addresses, the miss chosen with the
       clock gate's enable; ``make signoff``
     - -0.38, -10.1
     - -0.21 (from ``fill_line`` through the fill capture) / +0.42
     - stopped in the partition's detailed routing when run 60's top failed
   * - 62
     - c525922: ``sigfanout`` in the top's ECO rounds; ``make signoff``
     - not reached
     - not reached
     - stopped after six minutes, when run 60's goal failure was read
   * - 63
     - 2c59d72: the partition's core held at 421 rows; ``make signoff``
     - not reached
     - not reached
     - stopped after ten minutes, when run 60's budget check and flat timing were read: the
       top's hold repair had put 0.60 ns delay cells on four AHB control inputs (flat setup
       -0.309 ns on ``ahb3_htrans[0]`` into ``u_port3``'s ``data_successor[22]``, AHB inputs'
       top side 4.21 to 4.31 ns against 3.75 ns), and the budgets changed (16f5519)
   * - 64
     - 16f5519: AHB inputs' minimum -0.25 ns, acknowledges' -0.1 ns, ``ctl_done`` 3.4 ns;
       ``make signoff``
     - -0.40, -6.2
     - met / +0.38
     - stopped during the partition's sign-off: setup +0.040 ns (``data_beat[1]``), hold -0.180
       ns at fast (``ahb_htrans[0]`` into ``u_slave/reshape``) and -0.070 ns (``ahb_hsel`` into
       ``data_successor[26]``), which the flow's hold repair left (RSZ-0064) because those
       registers' clocks had been moved later for setup; the minimum went back to -0.15 ns
       (8eb44fe)

``sigfanout`` was tried on run 60's final top (an extra ECO round with that step alone, into a
variant ``eco4``): it split the three buffers, the round rerouted their nets, and ``signoff run
--only parasitics,electrical`` of that variant passed all 28 electrical items.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 50 (release 1.0, 0.1.3)
     - run 56 (0.1.4)
     - run 65 (0.1.4)
   * - partition setup, slow
     - +0.0014
     - -0.413 (38 endpoints)
     - +0.057
   * - partition hold, fast
     - 0.025
     - 0.031
     - 0.020
   * - partition slew
     - met
     - met
     - one pin over (0.6925 against 0.5952 ns)
   * - top setup on the views, slow
     - +0.116
     - +0.100
     - +0.121
   * - top hold, fast (func, shift)
     - 0.067, 0.039
     - 0.121, 0.083
     - 0.073, 0.037
   * - flat setup, slow (func, mbist)
     - +0.025
     - -0.314
     - -0.345 (``ahb0_haddr[16]`` behind a 0.60 ns hold delay cell of the top)
   * - flat hold, fast (func, shift)
     - 0.024, 0.051
     - 0.025, 0.074
     - 0.017, 0.031
   * - functional SRAM paths, slow
     - 0.846
     - 0.568
     - 0.516
   * - partition utilization
     - 56.26% (420 rows)
     - 56.89% (420 rows)
     - 56.93% (421 rows, 414,313 um2 of cells)
   * - die
     - 7.247 mm2
     - 7.247 mm2
     - 7.262 mm2 (3,801.60 x 1,910.16 um)
   * - power, partition and top
     - 39.07 mW, 167.44 mW
     - 40.10 mW, 171.75 mW
     - 39.37 mW, 168.72 mW
   * - IR drop of both levels
     - 0.28%
     - 0.30%
     - 0.32%

Port classes
------------

The top's side of each class in its worst placement, from ``make budget-check`` on run 65's final
netlists with sign-off's parasitics, latest at slow and earliest at fast over func, mbist and
shift:

.. list-table::
   :header-rows: 1

   * - class
     - budget, min. / max.
     - latest, slow
     - earliest, fast
   * - ``ahb_*`` in
     - -0.15 / 3.75
     - 4.305 (``u_port0``, shift), over; 4.24 to 4.31 in all four
     - -0.106 (``u_port3``)
   * - ``ahb_*`` out
     - 0.0 / 3.6
     - 3.379 (``u_port3``)
     - 0.118 (``u_port1``)
   * - ``fill_*`` in
     - -0.1 / 3.1
     - 2.870 (``u_port0``)
     - -0.058 (``u_port2``)
   * - request out
     - 0.0 / 6.2
     - 6.082 (``u_port0``)
     - 0.502 (``u_port1``)
   * - acknowledges in
     - -0.1 / 3.3
     - 1.564 (``u_port0``)
     - 0.045 (``u_port2``)
   * - ``ctl_*`` in
     - -0.1 / 3.95
     - 3.512 (``u_port0``)
     - -0.107 (``u_port3``, shift), under
   * - ``rst_n`` in
     - 0.0 / 3.5
     - 2.032 (``u_port0``)
     - 0.174 (``u_port1``)
   * - ``ctl_done`` out
     - 0.0 / 3.4
     - 3.225 (``u_port0``)
     - 0.482 (``u_port2``)
   * - test in
     - 0.0 / 5.6
     - 5.290 (``u_port0``)
     - 0.117 (``u_port1``)
   * - test out
     - 0.0 / 6.2
     - 5.905 (``u_port3``)
     - 0.152 (``u_port0``)

Clock arrivals at slow in func: the top's registers 2.401 ns, the partitions' clk pins 1.322 to
1.567 ns and their register means 2.764 (``u_port0``), 2.787, 2.813 and 2.832 ns (``u_port3``).

What is left, and why
---------------------

- The AHB boundary in hold. In runs 60 and 65 the top's hold repair put
  ``sg13g2_dlygate4sd3_1`` cells (0.60 ns at slow) on AHB inputs in front of the partitions; run
  56 had none. The top reads each partition's hold from its views with a 0.1 ns margin, and the
  partition meets hold at its -0.15 ns minimum with less over than that. Those cells take the
  top's side of the AHB inputs over 3.75 ns and flat setup to -0.345 ns. A -0.25 ns minimum (run
  64) moved the repair into the partition, but there the short branches of ``ahb_htrans[0]`` and
  ``ahb_hsel`` end at registers whose clocks the ECO rounds had moved later for setup, and whose D
  pins carry the setup paths too, so the partition missed hold by 0.180 ns. The next step is a
  hold repair at the top that uses the partition's budget instead of its views' arcs for the AHB
  pins, or hold delay on the partition's short AHB branches before those gates; neither was run.
- The partition's slew at ``u_way3``'s ``A_DIN[21]``: the last ECO round repairs setup and
  antennas only. An extra round with ``repair_design`` on run 65's partition made it worse (three
  pins over at 0.884 ns, setup -0.205 ns), so a slew repair needs to come before that round's
  sizing, with the nets over the SRAM columns in mind; it was not tried.
- ``ctl_prefetch_enable`` of ``u_port3`` arrives 7 ps before the -0.1 ns minimum at fast in
  shift.

What else was run on this build
-------------------------------

- ``signoff run --only slack,electrical`` of the partition and ``--only levels`` of the top with
  the pending list of the next commit, on run 65's build: the partition's slack passes and its
  electrical check reads OPEN on the three slew rows; the top's level check reads OPEN.
- The pictures and chain tables come from this build. ``make view-margins``, ``make
  view-compare``, ``make integration-figures`` and ``make top-checks-bad`` were not run on it;
  the integration notes keep release 1.0's figures.
- Not run: ``signoff run --release``, since neither level passes.
