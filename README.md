# Creamery-FRA

Creamery-FRA is the embedded-flash read accelerator of an automotive
microcontroller, in IHP SG13G2 at 137 MHz (7.30 ns). It sits between the code
flash and four bus masters (three CPU fetch ports and the DMA). Each master has
its own copy of one hardened partition, `fra_port`, with a 64-bit AHB-Lite read
slave, an 8 KiB four-way cache in five SRAMs, four line buffers and a stream
detector. The top level, `creamery_fra`, holds the flash read port with its
SEC-DED decoders, the arbiter, the fill bus, the command link from the flash
sequencer, the MBIST scheduler and the test logic. The design has 20 SRAMs,
MBIST and full scan.

![creamery_fra layout](doc/images/creamery_fra.png)

**Release 1.0 is commit 78741f9**, and it is the release to integrate. Both
levels end SIGNOFF PASS under `signoff run --release` (run 51,
`runs/51-release-1.0.rst`), on the build of run 50, a `make signoff` from a
clean checkout of the same design files (3fa8c42). It was built and signed
off with the flow platform's standard-cell Liberty (revision 0.1.3). To
rebuild it, check out 78741f9 and run `make signoff` (107 minutes on
eight cores in run 50). Its figures and hand-off are described in
`runs/50-closing-at-420-rows.rst` and `doc/integration.rst`.

**Release 1.1 was not made.** It was to close both levels on the kit's
standard-cell Liberty (revision 0.1.4) with partition port budgets that each
level meets on its own. The main branch now builds that way: every tool reads
the kit's 0.1.4 cells, the budgets stand in `sdc/fra_port/budgets.sdc` and are
measured by `make budget-check`, the LEFs state their pins' antenna areas,
and both levels buffer their ports with `sg13g2_buf_4`. Its closing run (run
56, `runs/56-kit-library-closing-run.rst`, commit ab39d3d) does not pass.
The partition misses setup by 0.413 ns on its AHB inputs, so the top's level
check fails with it, flat setup misses by 0.314 ns, and six budget figures
miss. `signoff/pending` lists each with its cause, and Open items below says
what limits them. The RTL is unchanged.

## Targets and results

Figures come from run 56: `make signoff SIGNOFF_FLAGS=--record` in a clean
checkout of commit ab39d3d with an empty build folder, which built both levels
from RTL on the kit's 0.1.4 cells, ran the whole `signoff run` of the
partition and of the top and then the own checks on the same build (90 min).
The bench figures come from the bench runs of these sign-off runs.
Release 1.0's figures (run 50, 0.1.3) are in its record.

| target | specification | measured | run |
|---|---|---|---|
| hit latency | at most 4 cycles | 4 | bench, test=hit |
| miss latency, no contention | at most 14 cycles | 13 | bench, test=miss |
| miss latency, four ports behind a prefetch | at most 34 cycles | 32 | bench, test=contended |
| hits streaming on all ports | at least 1.0 beat per cycle | 1.000 | bench, test=hit |
| one port streaming new lines | at least 0.8 beat per cycle | 0.801 over 217 lines, and 0.801 at `LINE_BUFFERS` = 2 | bench, test=stream; 27 |
| MBIST run | under 40,000 cycles, 20 pass bits | 5,132 cycles, all 20 set (RTL and the final netlists); one SRAM's read data bit held at 0 or 1 clears only that macro's pass bit in 5 cases on the RTL and the netlists | bench, test=mbist; 56 |
| clk 7.30 ns, partition, slow corner | setup slack at least 0 | **-0.413 ns, missed**: `ahb_haddr[7]` into the read-data clock gate, 38 endpoints from the AHB inputs | 56 |
| clk 7.30 ns, top on the partition's views, slow | setup slack at least 0 | +0.100 ns, `ahb1_haddr[7]` into `u_port1` | 56 |
| hold, both levels, fast corner | hold slack at least 0 | partition 0.031 ns (a line-buffer word into way 3); top 0.121 ns in func, 0.083 ns in shift (`ahb3_haddr[11]` into `u_port3`) | 56 |
| flat timing across both levels | setup and hold met | **setup -0.314 ns at slow, missed** (func and mbist, the partition's AHB paths); hold 0.025 ns at fast, shift hold 0.074 ns | 56 (`make flat-timing`) |
| partition port budgets | each level meets its side (work order of release 1.1) | **6 of 80 class and placement figures miss** (`make budget-check`, `doc/plan.rst`, Timing budgets) | 56 |
| functional SRAM paths, func mode | at least 365 ps setup slack | 0.568 ns at slow, 4.430 ns at fast (flat, `make sram-slack`) | 56 |
| partition utilization | 56% | 56.89% by sign-off's count (cells and SRAMs over the core of 420 rows), `make partition-utilization` | 56 |
| channels between partitions | at most 25 um | 20.16 um | 56 |
| outline | about 2:1, die at most 7.27 mm2 | 3,801.60 x 1,906.38 um (1.994:1, 7.247 mm2), partitions 930.24 x 1,595.16 um | 56 |
| static IR drop | at most 3% per rail over both levels (2.0% partition, 1.0% top) | 0.30% of both levels together (partition 0.18%, top 0.12%, `make levels-ir-drop`) | 56 |
| scan chains | 6 a partition, 4 at the top, at most 450 flops | 28 chains of 171 to 422 flops, all shifted on the final netlists | 56 |
| partition routing, DRC, LVS, antennas, electrical | clean | router, DRC, LVS, antennas, slew, capacitance and fanout clean | 56 |
| top routing, DRC, LVS | clean | DRC, LVS, antennas (now over the nets into the partitions), electrical and clock slew (63 ps) clean; port skew 0.188 ns against 0.5 ns at slow | 56 |
| coverage and mutants | sign-off bars | lines 98.4% and branches 98.5% at the partition, 98.6% and 98.7% at the top; mutants 28 of 30 and 17 of 20 at the partition, 27 of 30 and 15 of 20 at the top | 56 |
| cells | about 16,000 a partition, 12,000 at the top | 19,737 a partition and 6,031 at the top in the synthesized netlists (sign-off's count), 76,352 over all levels | 56 |

`LINE_BUFFERS` is 4. The first synthesis gave 11,919 cells and 2,432 flops at
four buffers and 2,724 flops at five, over the 2,700 that six chains of 450
allow, so four is the largest setting the chains permit and the one nearest
16,000 cells. The partition now has 2,528 flops.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, with the SRAM, clock gate, clock mux and reset synchronizer wrappers |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the link and fill protocol (`make model`, outside CI) |
| `sdc/` | constraints of each level by mode (`func`, `mbist`, `shift`) and interface |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks of both levels |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `scripts/`, `tests/` | own checks (floorplan and scan targets, scan shift, reset X check, MBIST on a netlist) |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, test description |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed OpenROAD-flow-scripts with the IHP SG13G2
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the
machine's `signoff` command, which is the project's sign-off. Only SIGNOFF PASS
counts as signed off. `rumur` (Debian package) is needed for `make model`.

## Libraries and views

Every tool reads the standard cells' Liberty from the kit, revision 0.1.4, in
`$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib`. Nothing from the kit is
copied into the repository. The flow platform's own copy of that Liberty
(revision 0.1.3) is no longer read. The cell LEF, the technology LEF and the
cell GDS are the flow platform's, which differ from the kit's only in form.

| tool or step | standard-cell Liberty | SRAMs | other views |
|---|---|---|---|
| synthesis (Yosys in the flow), both levels | kit, slow | kit Liberty, slow | the top reads the partition's slow view |
| flow stages, ECO rounds (`flow/*/config.mk`, `CORNERS = slow fast`) | kit, slow and fast | kit Liberty (fast: the 1.32 V, -55 C view), kit LEF and GDS | platform's `sg13g2_tech.lef`, `sg13g2_stdcell.lef` and cell GDS; the top reads the partition's LEF, GDS and views from its `eco3` results |
| views (`make port-abstract`, `make top-abstract`) | kit, one corner a session (slow, typ, fast) | kit Liberty | cell and SRAM LEFs as the flow reads them, for the pins' antenna areas |
| sign-off (`signoff/*.toml`, `[[corner]]` and `[[macro]]` entries) | kit, at each of the three corners | kit Liberty at each corner | the routed databases and GDS; the top reads the partition's views |
| flat timing, `make budget-check`, `make sram-slack`, `make integration-figures` (`FLAT_CELL_LIBRARIES` in `flow/top_checks.mk`) | kit, slow and fast | kit Liberty | sign-off's netlists and parasitics of both levels |
| `make handoff-checks` (`flow/view_checks.mk`) | kit, typ, for the port list | none | platform's technology LEF, the hand-off LEFs and Liberty views |
| netlist simulation (`make scan-shift`, `xcheck`, `mbist-netlist`, `sram-faults`) | kit Verilog models | kit Verilog models | none |

## Use

| command | what it does |
|---|---|
| `make ci` | the CI checks: generated files, lint, documents, the SRAM fault runs, the bench with coverage and mutants on the assembled block and the bench at the partition, the partition through global placement with its checks, and early sign-off of both levels (about 17 minutes on four cores) |
| `make port-place`, `make port-route`, ... | partition flow stages (see `flow/flow.mk`) |
| `make top-place`, `make top-route`, ... | top flow stages on the partition's abstract |
| `make port-eco`, `make top-eco` | one ECO round on a finished level against sign-off's extraction of it (`flow/scripts/eco.tcl`, `FLOW_VARIANT` into `ECO_VARIANT`, repairs named in `ECO_REPAIRS`); `make handoff` runs the partition's rounds `base` to `eco1` to `eco2` to `eco3` and the top's `base` to `eco` to `eco2` to `eco3`, which sign-off reads |
| `make scan-shift`, `make xcheck`, `make mbist-netlist` | own netlist checks; `mbist-netlist` also runs the five stuck read data cases |
| `make sram-faults` | the SRAM fault runs on the RTL (`make sram-faults-bad` shows them failing on swapped ways) |
| `make handoff-checks` | the top's LEF and Liberty read back against the RTL's ports, the pin sides and the final database, and both LEFs' antenna areas |
| `make budget-check` | the top's side of each partition port class in each placement, from flat timing in every mode at both corners, against `sdc/fra_port/budgets.sdc` (`make budget-compare` compares the last measurement again, for example with another `BUDGET_FILE`) |
| `make view-margins`, `make view-compare` | the margin that the partition views' check arcs lack per input class, and the top on the views against flat timing per interface (integration notes) |
| `make -f tests/tests.mk stream-two-buffers` | test=stream at `LINE_BUFFERS` = 2, on a copy of the RTL |
| `make top-checks` | own scripts on both levels' sign-off runs: flat timing, SRAM slack, port budgets, utilization, channels, outline, IR drop of both levels |
| `make integration-figures` | the figures of the integration notes (`doc/integration.rst`) from a build after `make signoff`, or from `FIGURES_BUILD` |
| `make port-picture`, `make top-picture` | the layout pictures in `doc/images` |
| `make model` | the Murphi models |
| `make signoff` | every level from a clean checkout to GDS (`make port-handoff`, `make top-handoff`, `make handoff-views`), then the sign-off command and the own scripts, each run even when one before it fails; `SIGNOFF_FLAGS=--record` records the figures (run 56, 90 min) |

The test command is `make ci`; CI runs it through `.ci/run`.

## Hand-off views

`make handoff-views` collects the views of both levels in `build/handoff`,
from the final databases (variant `eco3`). Each level's Liberty views at
slow, typ and fast are written in one OpenROAD session a corner, with the LEF
in the slow one (`make port-abstract`, `make top-abstract`). The partition is
timed with its flow constraints and the top with `func.sdc`, both with the
clock pin undriven. The top's LEF has its VDD and VSS TopMetal2 straps as pins
and obstructions on Metal1 to TopMetal1. Both LEFs state the antenna gate and
diffusion areas of their signal pins, summed over each pin's net inside
(`flow/scripts/lef_antennas.tcl`), so that a check outside sees the gates
behind them. `make handoff-checks` reads the top's views back against the
RTL's ports, the planned pin sides and the final database, and both LEFs'
antenna areas.

Each level's SPEF is the flow's own OpenRCX extraction of its final database
(`6_final.spef`), made with the kit's nominal rule file and no scaling, so it
is one nominal corner. On run 41's build it carries the same values as
sign-off's `typ_1p20V_25C` extraction. Sign-off's slow and fast parasitics
scale that extraction's capacitance by 1.12 and 0.88 and are not handed over.
The Liberty views read the nominal SPEF at every corner, and they carry no
derates, because `write_timing_model` leaves out the 5% OCV derates of the
constraints (the top's slow view is the same file with and without them, run
41's build). The delay arcs get the chip's own derate, but the setup and hold
check arcs do not, so the integration notes give the margin that the chip must
add on them, per input class (`make view-margins`, 0.10 to 0.23 ns at setup and
0.04 to 0.07 ns at hold in run 56).

## Open items

`signoff/pending` lists what run 56 leaves open, a row each with its figure
and cause:

- **Partition setup on 0.1.4** (`fra_port:slack:setup/func` and `/mbist`):
  -0.413 ns at slow, 38 endpoints, all fed from the AHB inputs at their 3.7 ns
  budget (the read-data clock gate's enable, the line buffers' state and the
  request table's prefetch lines). Three builds tried it and missed: release
  1.0's partition with a 3.6 ns budget (-0.117 ns, run 53), run 55 with 3.7
  and a 6.3 ns request budget (-0.29 ns after its last sizing) and run 56 with
  3.7 and 5.9 ns. With the kit's 0.1.4 cells the AHB path from the top's pin
  (3.3 ns) through the address compare against the line buffers does not fit
  in one cycle: release 1.0's netlists already miss it by 0.134 ns flat (run
  52). A shorter address decode in the RTL, or an earlier AHB arrival at the
  top's pins than the specification's 3.3 ns, is what is left.
- **The top's level check** (`creamery_fra:levels:fra_port`) fails only
  because the partition's sign-off fails. The top passes every other check.
- **Flat timing** (`creamery_fra_flat_timing`): setup -0.314 ns at slow in
  func and mbist on the same AHB paths. Hold and shift pass.
- **Port budgets** (`creamery_fra_budget_check`): 6 of 80 figures miss, the
  request outputs of `u_port0` (6.113 ns against 5.9), the AHB inputs of
  `u_port1` (3.702 against 3.7), the `ctl_*` inputs of `u_port0` (3.804 against
  3.8), and the earliest `fill_*` and `ctl_*` arrivals of `u_port1` and
  `u_port2` at fast in shift (down to -0.048 ns against 0.0). In run 56 the
  partitions' registers are clocked 0.23 to 0.35 ns after the top's, against
  0.06 to 0.14 ns in release 1.0, and the budgets count from each level's own
  mean, so every output of the top's side gets later and every input earlier.
  The request outputs and the AHB inputs meet at the request table's line
  registers, so one budget can only be widened at the other's cost.

What was seen and left:

- **Antenna areas without a layer.** The LEFs' areas carry no layer, so the
  top's antenna check credits the partition's input diodes on every layer.
  Without that credit six fill-bus nets of release 1.0's top read ratios of
  202.6 to 372.5 against 200 (a trial on release 1.0's top with the new
  partition LEF).
- **Check arcs of the views.** The top on the views reads 0.16 to 0.42 ns more
  setup slack than flat timing at the partition inputs, of which the
  measured margin explains all but 0.06 to 0.27 ns. The rest, and a 1.52 ns
  difference on the reset path in shift, were not traced. Flat timing, not
  the views, signs off the paths that cross the partition edge.
- **Integration notes.** Their figures stay release 1.0's (run 50), the release
  to integrate. Run 56's figures are in its record and the notes' section on
  release 1.1.
- **Thin hold margins.** Partition hold is 0.031 ns and flat hold 0.025 ns at
  fast in run 56.
- **Antenna diodes at the channels.** The top's ECO rounds move a gate that
  breaks the antenna rule beside a diode of its net (`antennagates`).
- Mutant survivors above the bars are listed in `tb/README.rst` with their
  lines and why the pins cannot show them. Run 56 caught the same counts as
  run 50, and its survivors were not compared one by one.
- The band under the partitions is 257.04 um, under `TOP_MIN_BAND` (260 um),
  because the core's lower edge snaps to the site grid.

The command's `help` was read for every check used, and it reads the kit's
0.1.4 Liberty without a complaint (run 53), so no item is a tool fault. The
testbench files under `tb/` are locked and unchanged. RTL is frozen at commit
c50996f (run 38): from here an RTL change needs a reason from a report, a
review finding or a failing test, written in its commit.
