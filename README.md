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

**Status: not signed off. RTL frozen at commit c50996f.** `make signoff`
rebuilt both levels from a clean checkout to GDS and ran the whole sign-off of
both with `--record` (run 38, commit c50996f). The partition fails on setup by
0.091 ns (14 endpoints) and on hold by 4 ps (one SRAM input) and passes every
other check; the top fails on setup by 0.086 ns at one partition input, on the
clock slew of three arbiter pins and on mutants (25 of 30); its DRC, LVS,
antennas and electrical checks pass. The table gives each target with the
figure measured and the run that made it. Open items are listed in
`signoff/pending` and under Open items below.

## Targets and results

Figures come from run 38 (`make signoff SIGNOFF_FLAGS=--record` in a clean
clone of commit c50996f; record in `runs/38-make-signoff-clean-checkout.rst`):
the partition's whole `signoff run signoff/fra_port.toml` (SIGNOFF FAIL, 27
checks pass) and the top's on its views (SIGNOFF FAIL), then the own checks on
the same build. The bench figures come from the bench runs of these sign-off
runs.

| target | specification | measured | run |
|---|---|---|---|
| hit latency | at most 4 cycles | 4 | bench, test=hit |
| miss latency, no contention | at most 14 cycles | 13 | bench, test=miss |
| miss latency, four ports behind a prefetch | at most 34 cycles | 32 | bench, test=contended |
| hits streaming on all ports | at least 1.0 beat per cycle | 1.000 | bench, test=hit |
| one port streaming new lines | at least 0.8 beat per cycle | 0.801 over 217 lines, and 0.801 at `LINE_BUFFERS` = 2 | bench, test=stream; 27 |
| MBIST run | under 40,000 cycles, 20 pass bits | 5,132 cycles, all 20 set (RTL, and the final netlists of run 38) | bench, test=mbist; 38 |
| clk 7.30 ns, partition, slow corner | setup slack at least 0 | -0.091 ns (func, mbist) on 14 endpoints, `ahb_haddr[11]` into `u_request_table/req_demand_valid` | 38 |
| clk 7.30 ns, top on the partition's views, slow | setup slack at least 0 | -0.086 ns on 11 endpoints, `ahb2_hburst[2]` into `u_port2` | 38 |
| hold, both levels, fast corner | hold slack at least 0 | partition -0.004 ns on one endpoint (`write_way[1]` into the tag SRAM's `A_BM[48]`); top 0.118 ns | 38 |
| flat timing across both levels | setup and hold met | setup -0.544 ns (`ahb2_hburst[2]` into `u_port2`'s next-beat register), hold -0.026 ns at fast (the tag SRAMs' `A_BM[48]`, the partition's own miss); shift met | 38 (`make flat-timing`) |
| functional SRAM paths, func mode | at least 365 ps setup slack | 0.740 ns at slow, 4.502 ns at fast (flat, `make sram-slack`) | 38 |
| partition utilization | 56% | 55.6% routed (own script, within a point) | 38 |
| channels between partitions | at most 25 um | 20.16 um | 38 |
| outline | about 2:1 | 3,801.60 x 1,917.72 um (1.982:1), partitions 930.24 x 1,610.28 um | 38 |
| static IR drop | at most 3% per rail over both levels (2.0% partition, 1.0% top) | 0.38% of both levels together (partition 0.26%, top 0.13%, `make levels-ir-drop`) | 38 |
| scan chains | 6 a partition, 4 at the top, at most 450 flops | 28 chains of 171 to 422 flops, all shifted on the final netlists | 38 |
| partition routing, DRC, LVS, antennas, electrical | clean | router, DRC, LVS, antennas, slew, capacitance and fanout clean | 38 |
| top routing, DRC, LVS | clean | DRC, LVS, antennas and electrical clean; clock slew 161.87 ps on 3 arbiter clock pins at typ (limit 150 ps) | 38 |
| coverage and mutants | sign-off bars | coverage passes at both levels; mutants pass at the partition (26 of 30, 16 of 20) and miss at the top (25 of 30, bar 85%; control 15 of 20 passes) | 38 |
| cells | about 16,000 a partition, 12,000 at the top | 19,734 a partition and 6,031 at the top in the synthesized netlists (sign-off's count) | 38 |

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
| `make port-eco`, `make top-eco` | one ECO round on a finished level against sign-off's extraction of it (`flow/scripts/eco.tcl`, `FLOW_VARIANT` into `ECO_VARIANT`, repairs named in `ECO_REPAIRS`); `make handoff` runs the partition's rounds `base` to `eco1` to `eco2` to `eco3` and the top's `base` to `eco` to `eco2` to `eco3`, which sign-off reads |
| `make scan-shift`, `make xcheck`, `make mbist-netlist` | own netlist checks |
| `make -f tests/tests.mk stream-two-buffers` | test=stream at `LINE_BUFFERS` = 2, on a copy of the RTL |
| `make top-checks` | own scripts on both levels' sign-off runs: flat timing, SRAM slack, utilization, channels, outline, IR drop of both levels |
| `make port-picture`, `make top-picture` | the layout pictures in `doc/images` |
| `make model` | the Murphi models |
| `make signoff` | every level from a clean checkout to GDS (`make port-handoff`, `make top-handoff`, `make handoff-views`), then the sign-off command and the own scripts, each run even when one before it fails; `SIGNOFF_FLAGS=--record` records the figures (run 38, 1 h 26 min) |

The test command is `make ci`; CI runs it through `.ci/run`.

## Open items

The design is not signed off. Every failing sign-off item stands in
`signoff/pending` with its figure (run 38). The main ones:

- **Partition setup** -0.091 ns on 14 endpoints, AHB address inputs into the
  request table's demand flag. The ECO rounds saw +0.01 ns on the same kind of
  database; they read sign-off's parasitics with the gated clock trees' nets
  not found (names with a `/`), and whether that explains the difference was
  not checked. Earlier attempts on this logic: run 34 (-0.443 ns), run 37
  (-0.163 ns, next block as a kept module), run 38 (demand and miss lines
  loaded while unused).
- **Partition hold** -4 ps on one tag SRAM input at fast; the hold round runs
  before the clock fanout round and is not repeated after it.
- **Top**: setup -0.086 ns at `u_port2`'s burst input (the partition's input
  requirement behind the AHB input wire), clock slew 161.87 ps on three arbiter
  clock pins, mutants 25 of 30 (u_port0's next-block increment and four more
  survivors), and levels while the partition fails.
- **Flat timing** misses setup by 0.544 ns and hold by 26 ps at the tag SRAMs'
  `A_BM[48]`, the partition's own misses seen through the top.

The command's `help` was read for every check used; no item is a tool fault so
far. RTL is frozen at commit c50996f (run 38): from here an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit.
