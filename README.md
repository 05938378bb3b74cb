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

**Status: not signed off.** Both levels are built at full size, routed,
streamed to GDS and run through the whole sign-off with `--record`. The
partition (run 34) passes every check but setup, which misses by 0.443 ns on
the slave's next-beat address from the AHB inputs. The top (run 35, on that
partition) misses setup by 0.221 ns on one request channel and meets hold in
every mode; its DRC, LVS, clocks, antennas and electrical checks pass.
The table gives each target with the figure measured and the run that made
it. Open items are listed in `signoff/pending` and under Open items below.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
The partition's sign-off is run 34 (`signoff run signoff/fra_port.toml`,
SIGNOFF OPEN, 27 checks pass) and the top's is run 35 on its views
(`signoff run signoff/creamery_fra.toml`, SIGNOFF OPEN), both whole runs with
`--record`. The bench figures come from the bench runs of these sign-off runs,
and the netlist checks from the final databases of both runs.

| target | specification | measured | run |
|---|---|---|---|
| hit latency | at most 4 cycles | 4 | bench, test=hit |
| miss latency, no contention | at most 14 cycles | 13 | bench, test=miss |
| miss latency, four ports behind a prefetch | at most 34 cycles | 32 | bench, test=contended |
| hits streaming on all ports | at least 1.0 beat per cycle | 1.000 | bench, test=hit |
| one port streaming new lines | at least 0.8 beat per cycle | 0.801 over 217 lines, and 0.801 at `LINE_BUFFERS` = 2 | bench, test=stream; 27 |
| MBIST run | under 40,000 cycles, 20 pass bits | 5,132 cycles, all 20 set (RTL, and the final netlists of runs 34 and 35) | bench, test=mbist; 34, 35 |
| clk 7.30 ns, partition, slow corner | setup slack at least 0 | -0.443 ns (func, mbist) on 29 endpoints, `ahb_htrans[0]` into the next-beat register | 34 |
| clk 7.30 ns, top on the partition's views, slow | setup slack at least 0 | -0.221 ns on 10 endpoints, `u_port0`'s request channel to the arbiter | 35 |
| hold, both levels, fast corner | hold slack at least 0 | partition met at every corner (0.026 ns); top met in every mode at every corner (0.030 ns) | 34, 35 |
| flat timing across both levels | setup and hold met | setup -0.744 ns (the partition's miss behind the top's AHB inputs), hold -0.008 ns (func, an SRAM input) and -0.005 ns (shift, `flash_rd`) at fast | 34, 35 (`make flat-timing`) |
| functional SRAM paths, func mode | at least 365 ps setup slack | 0.588 ns at slow, 4.436 ns at fast (flat, `make sram-slack`) | 34, 35 |
| partition utilization | 56% | 55.7% routed (own script, within a point) | 34 |
| channels between partitions | at most 25 um | 20.16 um | 35 |
| outline | about 2:1 | 3,801.60 x 1,921.50 um (1.978:1), partitions 930.24 x 1,610.28 um, band 260.82 um | 35 |
| static IR drop | at most 3% per rail over both levels (2.0% partition, 1.0% top) | 0.37% of both levels together (partition 0.16%, top 0.21%, `make levels-ir-drop`) | 34, 35 |
| scan chains | 6 a partition, 4 at the top, at most 450 flops | 28 chains of 171 to 422 flops, all shifted on the final netlists | 34, 35 |
| partition routing, DRC, LVS, antennas, electrical | clean | 0 router violations, DRC, LVS, antennas, slew, capacitance and fanout clean | 34 |
| top routing, DRC, LVS | clean | 0 router violations, DRC clean, LVS clean, antennas, clocks and electrical clean | 35 |
| coverage and mutants | sign-off bars | coverage 98.4% lines, 98.5% branches; mutants pass at the partition (27 of 30 and 16 of 20) and at the top | 34, 35 |
| cells | about 16,000 a partition, 12,000 at the top | 19,973 a partition and 6,031 at the top in the synthesized netlists (sign-off's count) | 34, 35 |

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
| `make port-eco`, `make top-eco` | one ECO round on a finished level against sign-off's extraction of it (`flow/scripts/eco.tcl`, `FLOW_VARIANT` into `ECO_VARIANT`, repairs named in `ECO_REPAIRS`); `make handoff` runs the partition's rounds `base` to `eco2` to `eco3` and the top's `base` to `eco` to `eco2` to `eco3`, which sign-off reads |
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

- **Partition setup.** -0.443 ns on 29 endpoints (run 34), from `ahb_htrans[0]`
  into the slave's next-beat register, where the burst decode leads the carry
  chain of the next beat's address. Before the next beat had a register of its
  own the same increment ran from `data_beat` into the line buffers and the
  demand line (-0.233 ns, run 32). Counting the block above the wrap bits apart
  in the RTL did not survive synthesis, which made it an increment with the
  selected carry at its head again (run 36, not adopted). The increment as a
  kept module of its own gave +0.14 ns on those paths at placement (run 34:
  -0.27 ns with the same estimates); it was not routed.
- **Top.** Setup misses by 0.221 ns on the request channel from the west
  partition to the arbiter in the middle of the band (run 35). The top is
  1,921.50 um high (1.978:1), since at 2:1 its band under the taller partitions
  was too small for global placement to converge.
- **Flat timing** misses setup by 0.744 ns behind the partition's miss, hold by
  8 ps at SRAM inputs of `u_port2`, which the partition alone meets, and by 5 ps
  on `flash_rd` in shift.
- **Not run:** a whole `make signoff` from a clean checkout. The levels were
  built stage by stage with the same targets (records in `runs/`).

The command's `help` was read for every check used; no item is a tool fault so
far. RTL is not frozen: the partition's remaining setup miss is in the slave's
next-beat increment, where the next change is one of the logic, not of the
layout.
