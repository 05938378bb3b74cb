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

**Status: not signed off. RTL frozen at commit c50996f.** Run 39 rebuilt both
levels with the corrected ECO rounds and ran the whole sign-off of both with
`--record`. The partition fails only on setup, by 0.049 ns on 11 endpoints,
and passes every other check, hold included; the top fails on setup by 0.134
ns on two arbiter inputs, while its clock slew now passes and its pending
row is removed, and its DRC, LVS, antennas, electrical checks and mutants (26
of 30) pass. The table gives each target with the
figure measured and the run that made it. Open items are listed in
`signoff/pending` and under Open items below.

## Targets and results

Figures come from run 39 (record in `runs/39-eco-parasitics-and-skew.rst`):
both levels built with the targets of `make signoff` in the working checkout
at commit 7f2d4eb, the partition's whole `signoff run signoff/fra_port.toml`
(SIGNOFF FAIL, 27 checks pass) and the top's on its views, then the own checks
on the same build. The last whole `make signoff` from a clean checkout is run
38 (commit c50996f). The bench figures come from the bench runs of these
sign-off runs.

| target | specification | measured | run |
|---|---|---|---|
| hit latency | at most 4 cycles | 4 | bench, test=hit |
| miss latency, no contention | at most 14 cycles | 13 | bench, test=miss |
| miss latency, four ports behind a prefetch | at most 34 cycles | 32 | bench, test=contended |
| hits streaming on all ports | at least 1.0 beat per cycle | 1.000 | bench, test=hit |
| one port streaming new lines | at least 0.8 beat per cycle | 0.801 over 217 lines, and 0.801 at `LINE_BUFFERS` = 2 | bench, test=stream; 27 |
| MBIST run | under 40,000 cycles, 20 pass bits | 5,132 cycles, all 20 set (RTL, and the final netlists of run 39) | bench, test=mbist; 39 |
| clk 7.30 ns, partition, slow corner | setup slack at least 0 | -0.049 ns (func, mbist) on 11 endpoints, `fill_line[10]` into `u_request_table/req_prefetch_line[12]` | 39 |
| clk 7.30 ns, top on the partition's views, slow | setup slack at least 0 | -0.134 ns on 2 endpoints, `u_port0/req_prefetch_line[3]` into `u_arbiter/ack[6]` | 39 |
| hold, both levels, fast corner | hold slack at least 0 | partition 0.032 ns; top 0.104 ns | 39 |
| flat timing across both levels | setup and hold met | setup -0.382 ns (`ahb1_htrans[0]` into `u_port1`'s next-beat register `data_successor[16]`), hold -0.010 ns at fast (`u_port1`'s line buffer into `u_way0` `A_DIN[53]`); shift met | 39 (`make flat-timing`) |
| functional SRAM paths, func mode | at least 365 ps setup slack | 1.041 ns at slow, 4.724 ns at fast (flat, `make sram-slack`) | 39 |
| partition utilization | 56% | 55.5% routed (own script, within a point) | 39 |
| channels between partitions | at most 25 um | 20.16 um | 39 |
| outline | about 2:1 | 3,801.60 x 1,917.72 um (1.982:1), partitions 930.24 x 1,610.28 um | 39 |
| static IR drop | at most 3% per rail over both levels (2.0% partition, 1.0% top) | 0.42% of both levels together (partition 0.26%, top 0.16%, `make levels-ir-drop`) | 39 |
| scan chains | 6 a partition, 4 at the top, at most 450 flops | 28 chains of 171 to 422 flops, all shifted on the final netlists | 39 |
| partition routing, DRC, LVS, antennas, electrical | clean | router, DRC, LVS, antennas, slew, capacitance and fanout clean | 39 |
| top routing, DRC, LVS | clean | DRC, LVS, antennas, electrical and clock slew clean | 39 |
| coverage and mutants | sign-off bars | coverage passes at both levels; mutants pass at the partition (26 of 30, 15 of 20) and at the top (26 of 30, 15 of 20) | 39 |
| cells | about 16,000 a partition, 12,000 at the top | 19,734 a partition (run 39) and 6,031 at the top (run 38) in the synthesized netlists (sign-off's count) | 38, 39 |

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
`signoff/pending` with its figure (run 39). The main ones:

- **Partition setup** -0.049 ns on 11 endpoints, fill and AHB inputs into
  request-table registers clocked 0.2 ns before the mean clock arrival that the
  input delays count from. The ECO rounds now read sign-off's parasitics and
  reference as sign-off does, and clock such registers later (`skew`), but
  only those that fail at a round's start; rerouting the resized cells' nets
  costs about 0.05 ns after the last round. Earlier attempts: run 34 (-0.443
  ns), run 37 (-0.163 ns, next block as a kept module), run 38 (-0.091 ns,
  demand and miss lines loaded while unused).
- **Top setup** -0.134 ns on two paths from `u_port0`'s `req_prefetch_line`
  into the arbiter's ack registers; that register is one the partition's skew
  repair clocks later, which its timing view carries to the top.
- **Flat timing** misses setup by 0.382 ns (AHB inputs into `u_port1`'s
  next-beat register) and hold by 10 ps at fast (a line-buffer word into
  `u_port1`'s way 0 `A_DIN[53]`).
- **Levels** stay open while the partition's own run fails.

The command's `help` was read for every check used; no item is a tool fault so
far. RTL is frozen at commit c50996f (run 38): from here an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit.
