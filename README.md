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

**Status: not signed off.** Both levels are built at full size, routed and
streamed to GDS. The partition routes clean on upright SRAM columns, and its
sign-off (run 29) passes everything but setup (-0.345 ns), 22 SRAM input pins
over the slew limit, two register outputs over the capacitance limit and one
antenna net, all listed. The top, rebuilt on that partition (run 31, sign-off
without its DRC), misses setup by 0.237 ns on the fill bus and hold by 7 ps on
one scan input; its DRC, LVS and electrical checks pass.
The table gives each target with the figure measured so far and the run that
made it. Open items are listed in `signoff/pending` and under Open
items below.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
The partition's sign-off is run 29 (`signoff run signoff/fra_port.toml`,
SIGNOFF OPEN) on the flow of commit `e25e3ac`; the top's is run 31 on its
views, in two parts (DRC alone), on the flow of commit `ebe9bfb`. The bench figures come from the bench runs
of these sign-off runs, and the netlist checks from run 31 on the final
databases of both levels.

| target | specification | measured | run |
|---|---|---|---|
| hit latency | at most 4 cycles | 4 | bench, test=hit |
| miss latency, no contention | at most 14 cycles | 13 | bench, test=miss |
| miss latency, four ports behind a prefetch | at most 34 cycles | 32 | bench, test=contended |
| hits streaming on all ports | at least 1.0 beat per cycle | 1.000 | bench, test=hit |
| one port streaming new lines | at least 0.8 beat per cycle | 0.801 over 217 lines, and 0.801 at `LINE_BUFFERS` = 2 | bench, test=stream; 27 |
| MBIST run | under 40,000 cycles, 20 pass bits | 5,132 cycles, all 20 set (RTL, and the final netlists of runs 29 and 31) | bench, test=mbist; 31 |
| clk 7.30 ns, partition, slow corner | setup slack at least 0 | -0.345 ns (func, mbist) on 49 endpoints, into two clock gates' enables | 29 |
| clk 7.30 ns, top on the partition's views, slow | setup slack at least 0 | -0.237 ns on 67 endpoints, the fill bus to `u_port0` | 31 |
| hold, both levels, fast corner | hold slack at least 0 | partition met at every corner (0.021 ns); top met in func and mbist, -0.007 ns on one scan input in shift | 29, 31 |
| flat timing across both levels | setup and hold met | setup -0.694 ns (inside `u_port0`, behind the fill bus), hold met in every mode | 31 (`make flat-timing`) |
| functional SRAM paths, func mode | at least 365 ps setup slack | -0.110 ns flat (`make sram-slack`); in the partition alone, inputs 0.02 ns and read paths 1.04 ns | 31, 29 |
| partition utilization | 56% | 57.03% routed (own script, 56 within a point: fails) | 29 |
| channels between partitions | at most 25 um | 20.16 um | 31 |
| outline | about 2:1 | 3,801.60 x 1,902.60 um (1.998:1), partitions 930.24 x 1,587.60 um, band 264.60 um | 31 |
| static IR drop | at most 3% per rail over both levels (2.0% partition, 1.0% top) | 0.44% of both levels together (partition 0.21%, top 0.23%, `make levels-ir-drop`) | 29, 31 |
| scan chains | 6 a partition, 4 at the top, at most 450 flops | 28 chains of 171 to 417 flops, all shifted on the final netlists | 31 |
| partition routing, DRC, LVS, antennas | clean | 0 router violations, DRC clean, LVS clean, 1 antenna net | 29 |
| top routing, DRC, LVS | clean | 0 router violations, DRC clean (run alone), LVS clean, antennas clean | 31 |
| coverage and mutants | sign-off bars | coverage 98.3% lines, 98.4% branches; mutants pass at the partition and at the top (26 of 30 and 15 of 20) | 29, CI |
| cells | about 16,000 a partition, 12,000 at the top | 17,669 a partition, about 6,050 at the top (without ABC buffers) | 23 |

`LINE_BUFFERS` is 4. The first synthesis gave 11,919 cells and 2,432 flops at
four buffers and 2,724 flops at five, over the 2,700 that six chains of 450
allow, so four is the largest setting the chains permit and the one nearest
16,000 cells. The partition now has 2,501 flops.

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
| `doc/` | specification (`plan.rst`), interface, design review, test description |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed OpenROAD-flow-scripts with the IHP SG13G2
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the
machine's `signoff` command, which is the project's sign-off. Only SIGNOFF PASS
counts as signed off. `rumur` (Debian package) is needed for `make model`.

## Use

| command | what it does |
|---|---|
| `make ci` | the CI checks: generated files, lint, documents, the bench with coverage and mutants on the assembled block and the bench at the partition, the partition through global placement with its checks, and early sign-off of both levels (about 17 minutes on four cores) |
| `make port-place`, `make port-route`, ... | partition flow stages (see `flow/flow.mk`) |
| `make top-place`, `make top-route`, ... | top flow stages on the partition's abstract |
| `make port-eco` | one ECO round on a finished partition against sign-off's extraction of it (`ECO_REPAIRS` hold or setup, `FLOW_VARIANT` into `ECO_VARIANT`); `make handoff` runs both rounds, `base` to `eco` to `eco2`, which sign-off and the top read (run 29) |
| `make scan-shift`, `make xcheck`, `make mbist-netlist` | own netlist checks |
| `make -f tests/tests.mk stream-two-buffers` | test=stream at `LINE_BUFFERS` = 2, on a copy of the RTL |
| `make top-checks` | own scripts on both levels' sign-off runs: flat timing, SRAM slack, utilization, channels, outline, IR drop of both levels |
| `make port-picture`, `make top-picture` | the layout pictures in `doc/images` |
| `make model` | the Murphi models |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own scripts |

The test command is `make ci`; CI runs it through `.ci/run`.

## Open items

The design is not signed off. Every failing sign-off item stands in
`signoff/pending` with its figure. The main ones:

- **Partition setup.** -0.345 ns on 49 endpoints (run 29), the worst on the
  enables of two clock gates early in the tree (line buffer 3's, from the fill
  inputs, and the request table's demand gate), then on the slave's HRDATA and
  address registers. The SRAM inputs meet with 0.02 ns, short of the 365 ps
  target. Two ECO rounds against sign-off's extraction (hold, then setup by
  sizing) took setup from -0.923 to -0.345 ns; a third gave nothing more.
- **Partition routing over the columns.** The cache control stands east of the
  tag column, and global routing takes its way control nets around the columns
  instead of over them (in run 28 the net to way 2's `A_MEN` had about 4.4 mm of
  guides for 450 um between its ends). The global router reads no horizontal
  capacity in one column of gcells inside each SRAM, about 40 to 48 um from its
  pin edge, where the SRAM's periphery supply pins (to 38.8 um) give way to its
  array supply pins (from 45.5 um); the cause was not found.
- **Partition utilization.** 57.03% against 56% within a point: the ECO rounds
  added 16,300 um2 after the core had been sized.
- **Partition electrical.** 22 SRAM input pins over the slew limit (worst way
  2 `A_BIST_REN`, 1.72 ns against 0.595), the same way control and MBIST nets;
  two read register outputs over the capacitance limit; one antenna net that the
  hold ECO split between an input and its port buffer.
- **Top.** Setup misses by 0.237 ns on the fill bus from the middle of the band
  to the west partition, `u_port0`, and flat timing by 0.694 ns behind it,
  inside `u_port0` (run 31). One scan input misses hold by 7 ps in shift. The
  top's DRC passes, run alone after the rest of its sign-off.
  Drawing the arbiter and flash port together after global placement gained
  0.44 ns at placement but left congestion that detailed routing did not
  clear (run 30), so it is off (`TOP_ARBITER_SPREAD`).
- **Not run in this pass:** a whole sign-off run of the top with `--record`
  (its checks ran in two parts, DRC alone), the top's gate-level runs, and a
  whole `make signoff` from a clean checkout. The netlist checks (scan shift,
  four-state reset, MBIST on a netlist) pass on the final databases of runs 29
  and 31.

The command's `help` was read for every check used; no item is a tool fault so
far. RTL is not frozen: the partition's remaining setup misses run through the
slave's address pipeline and the request table's demand clock gate, where a
change of the logic, not of the layout, may be needed.
