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

**Status: not signed off.** Both levels are built at full size and routed.
The partition now routes clean on a floorplan of upright SRAM columns, with
0 router violations, DRC, LVS and antenna errors in its sign-off run, and
misses only on timing and slew into its SRAMs. The table gives each target with
the figure measured so far and the run that made it. Open items are listed in
`signoff/pending` and under Open items below.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
The partition's sign-off is run 23 (`signoff run signoff/fra_port.toml`,
SIGNOFF FAIL), the top's is run 24 (`signoff run signoff/creamery_fra.toml`),
both on the RTL and flow of commit `c25adf9`. The bench figures come from the bench
runs of these sign-off runs, and the netlist checks from run 26 on the final
databases.

| target | specification | measured | run |
|---|---|---|---|
| hit latency | at most 4 cycles | 4 | bench, test=hit |
| miss latency, no contention | at most 14 cycles | 13 | bench, test=miss |
| miss latency, four ports behind a prefetch | at most 34 cycles | 32 | bench, test=contended |
| hits streaming on all ports | at least 1.0 beat per cycle | 1.000 | bench, test=hit |
| one port streaming new lines | at least 0.8 beat per cycle | 0.801 over 217 lines, and 0.801 at `LINE_BUFFERS` = 2 | bench, test=stream; 27 |
| MBIST run | under 40,000 cycles, 20 pass bits | 5,132 cycles, all 20 set (RTL, and the final netlists of both levels) | bench, test=mbist; 26 |
| clk 7.30 ns, partition, slow corner | setup slack at least 0 | -1.450 ns (func, mbist), into the ways' A_DIN | 23 |
| clk 7.30 ns, top on the partition's views, slow | setup slack at least 0 | -1.101 ns, `u_port0`'s prefetch request into the flash port's address register | 24 |
| hold, both levels, fast corner | hold slack at least 0 | partition -0.083 ns, top -0.111 ns (-0.155 ns in shift) | 23, 24 |
| flat timing across both levels | setup and hold met | setup -1.569 ns (inside the partitions), hold -0.145 ns | 24 (`make flat-timing`) |
| functional SRAM paths, func mode | at least 365 ps setup slack | inputs -1.450 ns (write data) | 23 |
| partition utilization | 56% | 56.4% routed (own script), 56.6% (sign-off) | 23 |
| channels between partitions | at most 25 um | 20.16 um | 24 |
| outline | about 2:1 | 3,801.60 x 1,902.60 um (1.998:1) | 24 |
| static IR drop | at most 3% per rail over both levels (2.0% partition, 1.0% top) | partition 0.15%, top 0.14% (VDD); the own script that adds them waits for run 24's report | 23, 24 |
| scan chains | 6 a partition, 4 at the top, at most 450 flops | 6 x 416 to 417, top 4 x 171 to 172, all shifted on the final netlists | 26 |
| partition routing, DRC, LVS, antennas | clean | 0, 0, clean, 0 | 23 |
| top routing, DRC, LVS | clean | 0 router violations; DRC and LVS see run 24 | 24 |
| coverage and mutants | sign-off bars | coverage 98.3% lines, 98.4% branches; mutants 26 of 30 and 16 of 20 at the partition; 25 of 30 and 15 of 20 at the top (all-module bar 85% missed) | 23, 24 |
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
| `make port-eco` | the repair stage on the routed partition, in the flow variant `eco` (run 25, not adopted) |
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

- **Nets into the partition's SRAMs.** Setup misses by 1.450 ns on the write
  data to the ways' `A_DIN` (one net to the same pin of four SRAMs in two
  channels), hold by 0.083 ns at the fast corner on line-buffer data to
  `A_DIN`, and 222 SRAM input pins exceed the slew limit, the worst on inputs
  held by tie cells that the placer left far from their pins. The flow's
  repairs at global routing were skipped, because with the remaining global
  overflow each incremental reroute ran for over twenty minutes. A repair stage
  on the routed database (`make port-eco`: tie cells beside their pins, slew
  and timing repair, then a new detailed route) halved the slew misses and
  nearly cleared hold, but setup got worse after the full reroute (-1.685 ns),
  so it was not adopted (run 25).
- **Scan inputs.** `scan_in[0]`, `[2]`, `[3]` and `[4]` reach their first scan
  flop with no buffer, since the scan stitch takes the port net where the port
  has none.
- **Top.** Setup misses by 1.101 ns on `u_port0`'s prefetch request into the
  flash port's address register (the routed partition's view gives its request
  outputs later than the view after its tree), hold by 0.111 ns at the fast
  corner on AHB inputs into the partitions, and the MBIST scheduler's pass
  registers hang on a late clock net (port skew 0.772 ns, clock slew 195.6 ps).
  The top's DRC had not ended when this list was written, and LVS inside the
  partition stays open while the partition's own run fails.
- **Mutants at the top.** With each SRAM's MBIST compare in a module of its
  own, the top's sample gives 25 of 30 over all modules, under the bar of 85%
  (listed in `signoff/pending`). The survivors include a compare bit stuck at
  0 and early pass bits, which only a faulty SRAM shows; the bench may not
  reach inside the block and no input makes a working SRAM fail. Only the
  bad-input test of the MBIST netlist check (`make bad-inputs`) injects such a
  fault, into a netlist, and sign-off's mutants run the bench alone.
  Survivors 23 and 90 are not yet analysed.
- **Not yet run:** the top's LEF and Liberty views. The scan shift, the
  four-state reset check and the MBIST run pass on the final netlists, and
  each fails on its bad input (run 26).

The command's `help` was read for every check used; no item is a tool fault so
far. RTL is not frozen: in the last pass the partition's RTL changed twice for
the floorplan (way-pair and MBIST-compare modules), the SRAM wrapper's check
for gate-level runs, and the arbiter for model finding M4.
