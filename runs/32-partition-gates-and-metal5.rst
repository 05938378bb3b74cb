Partition with split clock gates and Metal5 open over the columns
=================================================================

Run 29 ended at -0.345 ns of setup on the enables of two clock gates that stand early in the
tree, 22 SRAM input pins over the slew limit, SRAM inputs at 0.02 ns against the specification's
365 ps, and 57.0% utilization. This run changed four things, all from the same synthesized
netlist of the new RTL.

* RTL: each line buffer has a clock gate for its line address and error flags and one for each
  64-bit word of its data, instead of one gate for all 277 flops, and the request table's demand
  line loads through an enable at the register instead of on a gated clock.
* Flow SDC: paths into the SRAMs are repaired with 0.365 + 0.05 ns more setup uncertainty on the
  SRAMs' clock pins, so that the flow aims at the specification's margin there.
* Core: ``PORT_CELL_GROWTH`` 1.62 (429 rows) for the cells that the ECO rounds of run 29 had added.
* Global routing up to TopMetal1 with no capacity on it (``port_fastroute.tcl``), and detailed
  routing held to Metal5 (``port_detail_route.tcl``), after the first attempt below.

Metal5 over the columns
-----------------------

The first attempt reached global routing with 287 of overflow and a global-route estimate of
-3.05 ns, no better than run 29. The global router's capacity over the SRAM columns was then
examined on run 29's database. With Metal5 as its top layer, the global router carries the
SRAMs' Metal4 obstructions up onto Metal5, although the SRAM's LEF has nothing on Metal5: over
each column about half of the gcells had no Metal5 track, and the strip between the periphery
supply pins (to 38.8 um in the SRAM's frame) and the array supply pins (from 45.5 um) had none,
which is the column that runs 22 to 29 had found without a cause. Removing the power grid's
shapes changed nothing; removing the SRAMs' Metal4 obstructions from a copy of their LEF, or
routing up to TopMetal1, cleared it. On run 29's routed database the route up to TopMetal1 gave
Metal5 412,676 resources instead of 340,807, no overflow instead of 345 and 10.8% less wire.
The guides hold nothing on TopMetal1.

The attempt was stopped in detailed routing and restarted from its tree with the fix::

   before:  Total  1022595  261013  25.52%  4 / 2 / 287    wirelength 2427400 um
   after:   Total  1093703  232792  21.28%  0 / 0 / 0      wirelength 2178259 um

.. list-table::
   :header-rows: 1

   * - figure
     - run 29 (``base``)
     - this run, first attempt
     - this run
   * - global-route overflow
     - 357
     - 287
     - 0
   * - setup WNS / TNS at global route (ns, flow)
     - -2.03
     - -3.05 / -261
     - -0.91 / -126
   * - detailed routing
     - 22 min
     - stopped
     - 15.5 min, 0 violations
   * - routed wire length (um)
     - 1,827,743
     -
     - 1,711,729
   * - setup WNS / TNS at the final report (ns, flow)
     - -0.52 / -9.94
     -
     - -0.13 / -1.46

ECO rounds and sign-off
-----------------------

The two ECO rounds of run 29 followed (``make port-eco``). On sign-off's parasitics the routed
partition read -0.34 ns of setup (with the SRAM margin of the flow SDC) and -0.06 ns of hold; the
hold round rerouted 438 nets and placed 86 diodes beside hold buffers on inputs, and left hold
at 0.01 ns; the setup round rerouted 131 nets. The whole sign-off of the result (``eco2``)::

   signoff run signoff/fra_port.toml -j 6 --out build/signoff/fra_port --record

ends ``SIGNOFF FAIL fra_port``: 25 checks pass (DRC, LVS, routing, clocks, IR, power 38.0 mW,
gate-level runs, coverage, mutants among them), hold is met at every corner (0.018 ns), and no
pin is over the slew or capacitance limit (run 29: 22 and 2)::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_slave/read_data_clock/X 16 (at most 8)
   fail nets: 3 nets break an antenna rule: fill_data[50] on Metal2 at hold15655/A (ratio 220.14),
     net13717 on Metal2 at u_way0/hold15571/A (ratio 201.52), net13757 on Metal2 at u_way0/hold15590/A (ratio 524.43)
   fail setup/func/slow_1p08V_125C: -0.23256 ns (at least 0), u_slave/data_beat[9]$_DFFE_PN0P_/Q to
     u_line_buffers/older[11]$_DFFE_PN1P_/D; 53 of 5812 endpoints miss, by 7.721 ns in all

The gates' enables no longer lead: the worst line-buffer gate keeps -0.03 ns in an sta report on
the same netlist and extraction (run 29: -0.345 ns), and the SRAM inputs keep 0.49 ns and the
read paths 1.25 ns there. 76 of the paths that miss start at ``data_beat[9]`` (the beat address's
bit 4) and run through the 19-bit increment of the slave's predictor, then into the line buffers'
use order and the demand line. The bench, coverage and mutants of this run already ran on the RTL
of run 34 (the increment moved into a register), which the working tree then held.

The tree builder gave the root of the HRDATA register's gated tree 16 loads. A third ECO round
(``ECO_REPAIRS="fanout antennas"``, variant ``eco3``) now copies such a buffer onto the same input
net and gives each copy up to 8 loads, and repairs antennas with diodes and another detailed
route, as the flow's router does. On this run's ``eco2`` it placed one copy and 3 diodes, and the
router's check then found no antenna violation.

The own utilization script read 54.6% (cells 395,904 um2, SRAMs 423,211 um2, core 1,499,155 um2),
1.4 points under 56%: with Metal5 open the repairs grew the synthesized cells by 1.547 instead of
about 1.60. Run 34 sizes the core with 1.56.

A run 33 on the next RTL (the increment in a register) with this core was stopped after its tree
(setup -0.35 ns at the tree stage, against -0.85 ns here) once the utilization was known.
