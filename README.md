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

**Status: not signed off.** Both levels are built at full size. The table
below gives each target with the figure measured so far and the run that made
it. Open items are listed in `signoff/pending` and under Open items below.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
The partition's sign-off is run 15 (`signoff run signoff/fra_port.toml`,
SIGNOFF FAIL), the top's layout is run 21, the bench figures come from the
bench runs of `make ci` on this RTL, and the netlist checks from run 08 on the
placed databases.

| target | specification | measured | run |
|---|---|---|---|
| hit latency | at most 4 cycles | 4 | bench, test=hit |
| miss latency, no contention | at most 14 cycles | 13 | bench, test=miss |
| miss latency, four ports behind a prefetch | at most 34 cycles | 32 | bench, test=contended |
| hits streaming on all ports | at least 1.0 beat per cycle | 1.000 | bench, test=hit |
| one port streaming new lines | at least 0.8 beat per cycle | 0.801 over 217 lines | bench, test=stream |
| MBIST run | under 40,000 cycles, 20 pass bits | 5,132 cycles, all 20 set (RTL and placed netlists) | bench, test=mbist; run 08 |
| clk 7.30 ns, partition, slow corner | setup slack at least 0 | -2.781 ns (func, mbist) | 15 |
| clk 7.30 ns, top on the partition's views, slow | setup slack at least 0 | -0.482 ns | 21 |
| hold, both levels, fast corner | hold slack at least 0 | partition -0.262 ns, top -0.017 ns | 15, 21 |
| flat timing across both levels | setup and hold met | setup -2.897 ns, hold -0.319 ns | 21 (`make flat-timing`) |
| functional SRAM paths, func mode | at least 365 ps setup slack | reads 1.229 ns or more, inputs -2.781 ns | 15 |
| partition utilization | 56% | 56.0% at the floorplan, 65.5% routed | 02, 21 |
| channels between partitions | at most 25 um | 20.16 um | 21 |
| outline | about 2:1 | 3,801.60 x 1,902.60 um (1.998:1) | 21 |
| static IR drop | at most 3% per rail over both levels (2.0% partition, 1.0% top) | partition 0.19%, top not yet measured | 15 |
| scan chains | 6 a partition, 4 at the top, at most 450 flops | 6 x 416 to 417, top 4 x 171 to 172 | 08 |
| partition routing, DRC, LVS | clean | 13,090 router violations, 2,813 DRC markers, 823 LVS shorts | 15 |
| top routing | clean | 0 router violations; DRC not yet reported | 21 |
| coverage and mutants | sign-off bars | coverage passes; 27 of 30 and 15 of 20 mutants caught | bench runs in CI |
| cells | about 16,000 a partition, 12,000 at the top | 17,330 a partition, about 6,050 at the top (without ABC buffers) | 13, 21 |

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
| `make ci` | the CI checks: generated files, lint, documents, the bench with coverage and mutants on the assembled block and the bench at the partition, the partition through global placement with its checks, and early sign-off of both levels (about 13 minutes) |
| `make port-place`, `make port-route`, ... | partition flow stages (see `flow/flow.mk`) |
| `make top-place`, `make top-route`, ... | top flow stages on the partition's abstract |
| `make scan-shift`, `make xcheck`, `make mbist-netlist` | own netlist checks |
| `make model` | the Murphi models |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own scripts |

The test command is `make ci`; CI runs it through `.ci/run`.

## Open items

The design is not signed off. Every failing sign-off item stands in
`signoff/pending` with its figure. The main ones:

- **Partition routing.** Over 470 nets must cross each SRAM strip through the
  two 70 um side channels, more than their tracks. Global routing ends with an
  overflow of 7,993 and detailed routing was stopped after three passes. The
  DRC, LVS, antenna, setup, hold, clock and slew misses of the partition follow
  from it. The next floorplan must cut the strip crossings, by keeping general
  logic out of bands M1 and M2 or by standing the SRAMs upright.
- **Gate-level simulation of the partition** fails on the synthesized netlist
  as on the final one (no line is cached in test=hit). The cause lies before
  layout and is not yet found.
- **AHB budget at the top.** The routed partition asks more setup on
  `ahb_hready` than its 3.6 ns budget leaves, which gives the top's -0.482 ns.
- **Partition utilization.** The core is sized for 56% of the synthesized
  cells and SRAMs. After scan, the clock tree and repair it is 65.5%. If the
  target is read on the routed partition, the core grows by about a sixth, to
  roughly 1,530 um high, which would also bring the top's south band to the
  plan's 200 to 350 um.
- **Model checking finding M4.** The arbiter does not yet merge a request into
  a sector under INVALIDATE whose line is on the fill bus, so a port's next
  demand can wait behind it for the walk. The four directed bench tests of the
  model's counterexamples are not yet in the bench.
- **Not yet run:** the top's whole sign-off run (DRC, power, IR and the
  project checks had not reported), the netlist checks on the final databases,
  the stream run at `LINE_BUFFERS` = 2, and the top's LEF and Liberty views.

The command's `help` was read for every check used; no item is a tool fault so
far. RTL is not frozen.
