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

**Release 1.0 is commit 78741f9.** Both levels end SIGNOFF PASS under
`signoff run --release` (run 51, `runs/51-release-1.0.rst`), on the build of
run 50, a `make signoff` from a clean checkout of the same design files
(3fa8c42). The design is signed off at the specification's outline: 420-row
partitions (930.24 x 1,595.16 um, 56.26% utilization by sign-off's count) in
a die of 3,801.60 x 1,906.38 um (7.247 mm2, 1.994:1, under the goal of 7.27
mm2). `signoff/pending` is empty, and what was seen and left open is listed
under Open items. RTL frozen at commit c50996f.

## Targets and results

Figures come from run 50 (record in `runs/50-closing-at-420-rows.rst`):
`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit
3fa8c42 with an empty build folder, which built both levels from RTL, ran
the whole `signoff run` of the partition and of the top (SIGNOFF PASS at both)
and then the own checks on the same build (107 min). The bench
figures come from the bench runs of these sign-off runs. The release run read
the same build and compared its figures with these (`runs/signoff.csv`).

| target | specification | measured | run |
|---|---|---|---|
| hit latency | at most 4 cycles | 4 | bench, test=hit |
| miss latency, no contention | at most 14 cycles | 13 | bench, test=miss |
| miss latency, four ports behind a prefetch | at most 34 cycles | 32 | bench, test=contended |
| hits streaming on all ports | at least 1.0 beat per cycle | 1.000 | bench, test=hit |
| one port streaming new lines | at least 0.8 beat per cycle | 0.801 over 217 lines, and 0.801 at `LINE_BUFFERS` = 2 | bench, test=stream; 27 |
| MBIST run | under 40,000 cycles, 20 pass bits | 5,132 cycles, all 20 set (RTL and the final netlists); one SRAM's read data bit held at 0 or 1 clears only that macro's pass bit in 5 cases on the RTL and the netlists | bench, test=mbist; 50 |
| clk 7.30 ns, partition, slow corner | setup slack at least 0 | +0.001 ns, `ahb_haddr[7]` into the line buffers' `unread[3]` | 50 |
| clk 7.30 ns, top on the partition's views, slow | setup slack at least 0 | +0.116 ns, `u_port0`'s request outputs into `u_flash_port/flash_addr[5]` | 50 |
| hold, both levels, fast corner | hold slack at least 0 | partition 0.025 ns (a line-buffer word into way 2's `A_DIN[13]`); top 0.067 ns in func, 0.039 ns in shift (`ahb3_htrans[0]` into `u_port3`) | 50 |
| flat timing across both levels | setup and hold met | setup +0.025 ns at slow, hold 0.024 ns at fast, shift hold 0.051 ns; with the flow's cell library, which sign-off reads (0.1.4: run 52) | 50 (`make flat-timing`) |
| functional SRAM paths, func mode | at least 365 ps setup slack | 0.846 ns at slow, 4.656 ns at fast (flat, `make sram-slack`) | 50 |
| partition utilization | 56% | 56.26% by sign-off's count (cells and SRAMs over the core of 420 rows), `make partition-utilization` | 50 |
| channels between partitions | at most 25 um | 20.16 um | 50 |
| outline | about 2:1, die at most 7.27 mm2 | 3,801.60 x 1,906.38 um (1.994:1, 7.247 mm2), partitions 930.24 x 1,595.16 um | 50 |
| static IR drop | at most 3% per rail over both levels (2.0% partition, 1.0% top) | 0.28% of both levels together (partition 0.17%, top 0.11%, `make levels-ir-drop`) | 50 |
| scan chains | 6 a partition, 4 at the top, at most 450 flops | 28 chains of 171 to 422 flops, all shifted on the final netlists | 50 |
| partition routing, DRC, LVS, antennas, electrical | clean | router, DRC, LVS, antennas, slew, capacitance and fanout clean | 50 |
| top routing, DRC, LVS | clean | DRC, LVS, antennas, electrical and clock slew (61 ps) clean; port skew 0.207 ns against 0.5 ns at slow | 50 |
| coverage and mutants | sign-off bars | lines 98.4% and branches 98.5% at the partition, 98.6% and 98.7% at the top; mutants 28 of 30 and 17 of 20 at the partition, 27 of 30 and 15 of 20 at the top | 50 |
| cells | about 16,000 a partition, 12,000 at the top | 19,734 a partition and 6,031 at the top in the synthesized netlists (sign-off's count), 76,344 over all levels | 50 |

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

## Use

| command | what it does |
|---|---|
| `make ci` | the CI checks: generated files, lint, documents, the SRAM fault runs, the bench with coverage and mutants on the assembled block and the bench at the partition, the partition through global placement with its checks, and early sign-off of both levels (about 17 minutes on four cores) |
| `make port-place`, `make port-route`, ... | partition flow stages (see `flow/flow.mk`) |
| `make top-place`, `make top-route`, ... | top flow stages on the partition's abstract |
| `make port-eco`, `make top-eco` | one ECO round on a finished level against sign-off's extraction of it (`flow/scripts/eco.tcl`, `FLOW_VARIANT` into `ECO_VARIANT`, repairs named in `ECO_REPAIRS`); `make handoff` runs the partition's rounds `base` to `eco1` to `eco2` to `eco3` and the top's `base` to `eco` to `eco2` to `eco3`, which sign-off reads |
| `make scan-shift`, `make xcheck`, `make mbist-netlist` | own netlist checks; `mbist-netlist` also runs the five stuck read data cases |
| `make sram-faults` | the SRAM fault runs on the RTL (`make sram-faults-bad` shows them failing on swapped ways) |
| `make handoff-checks` | the top's LEF and Liberty read back against the RTL's ports, the pin sides and the final database |
| `make flat-timing-kit-library` | flat timing with the kit's cell library 0.1.4, an analysis outside sign-off |
| `make -f tests/tests.mk stream-two-buffers` | test=stream at `LINE_BUFFERS` = 2, on a copy of the RTL |
| `make top-checks` | own scripts on both levels' sign-off runs: flat timing, SRAM slack, utilization, channels, outline, IR drop of both levels |
| `make integration-figures` | the figures of the integration notes (`doc/integration.rst`) from a build after `make signoff`, or from `FIGURES_BUILD` |
| `make port-picture`, `make top-picture` | the layout pictures in `doc/images` |
| `make model` | the Murphi models |
| `make signoff` | every level from a clean checkout to GDS (`make port-handoff`, `make top-handoff`, `make handoff-views`), then the sign-off command and the own scripts, each run even when one before it fails; `SIGNOFF_FLAGS=--record` records the figures (run 50, 107 min) |

The test command is `make ci`; CI runs it through `.ci/run`.

## Hand-off views

`make handoff-views` collects the views of both levels in `build/handoff`,
from the final databases (variant `eco3`). Each level's Liberty views at
slow, typ and fast are written in one OpenROAD session a corner, with the LEF
in the slow one (`make port-abstract`, `make top-abstract`). The partition is
timed with its flow constraints and the top with `func.sdc`, both with the
clock pin undriven. The top's LEF has its VDD and VSS TopMetal2 straps as pins
and obstructions on Metal1 to TopMetal1. `make handoff-checks` reads the top's
views back against the RTL's ports, the planned pin sides and the final
database.

Each level's SPEF is the flow's own OpenRCX extraction of its final database
(`6_final.spef`), made with the kit's nominal rule file and no scaling, so it
is one nominal corner. On run 41's build it carries the same values as
sign-off's `typ_1p20V_25C` extraction. Sign-off's slow and fast parasitics
scale that extraction's capacitance by 1.12 and 0.88 and are not handed over.
The Liberty views read the nominal SPEF at every corner, and they carry no
derates, because `write_timing_model` leaves out the 5% OCV derates of the
constraints (the top's slow view is the same file with and without them, run
41's build).

## Open items

`signoff/pending` is empty: no target of the specification misses in run 50.
What was seen and left:

- **Thin margins at the partition.** Setup is +0.001 ns on `ahb_haddr[7]`
  into the line buffers' state and hold 0.025 ns on a line-buffer word into
  a way SRAM, under run 41's +0.047 and 0.032 ns at 423 rows. The skew repair
  takes neither, since those registers' own outputs are critical.
- **Flat setup rests on one clock buffer.** The AHB inputs have the same
  3.3 ns budget at both levels, so the top's input buffer is covered by
  neither level's own timing. Flat timing reads +0.025 ns because the top's
  ECO puts one more tree buffer in front of `u_port1`'s clk pin (`feeds`).
- **Cell library revision.** The flow, the ECO rounds and sign-off read the
  standard-cell Liberty of the flow's IHP SG13G2 platform (revision 0.1.3).
  The kit's `libs.ref` holds revision 0.1.4, whose pin capacitances are
  ranges. Read with 0.1.4 in every mode at both corners, release 1.0's netlists
  miss flat setup by 0.134 ns (`ahb0_haddr[20]` into `u_port0`'s line
  buffers) and hold by 13 ps at fast (run 52, `make flat-timing-kit-library`,
  an analysis outside sign-off). Closing against 0.1.4 would need the flow and
  sign-off to read it.
- **Views without derates.** `write_timing_model` writes both levels' views
  without the SDC's 5% derates, from the flow's own nominal extraction, and
  without an input-slew axis. The top's sign-off on the partition's views is
  therefore optimistic for inputs that pass straight into the partitions,
  which flat timing covers.
- **Port budgets.** The partition's output budgets do not hold the top's
  side of the paths alone (doc/plan.rst, Timing budgets): the top closes
  because the partition's outputs leave their flops early. The table of how
  the budgets are used there comes from run 41 and was not measured again.
- **Antenna diodes at the channels.** The first gate of a partition output
  that comes down a channel can end a long Metal2 run. The top's ECO rounds
  move such a gate beside a diode of its net (`antennagates`); in run 50 that
  took one gate, `wire10337` on `port_mbist_pass[13]`.
- Mutant survivors above the bars are listed in `tb/README.rst` with their
  lines and why the pins cannot show them. The MBIST compare's survivor (bit
  23 of way 3's compare in partition 3) is not among the bits that the SRAM
  fault runs hold, and those runs are an own check outside sign-off's mutant
  draw.

The command's `help` was read for every check used; no item is a tool fault.
RTL is frozen at commit c50996f (run 38): from here an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit.
