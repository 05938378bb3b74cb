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

**Status: both levels signed off (SIGNOFF PASS) in run 40, commit bc2cc82,
with `make signoff` from a clean checkout. RTL frozen at commit c50996f.**
The partition passes 28 checks (setup +0.047 ns, hold 0.032 ns) and the top
passes 30, levels among them (setup +0.104 ns, hold 0.120 ns). One own check
misses: flat timing across both levels (setup -0.320 ns, hold -0.011 ns),
listed in `signoff/pending` and under Open items below. The table gives each
target with the figure measured and the run that made it.

## Targets and results

Figures come from run 40 (record in `runs/40-signoff-both-levels.rst`):
`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit bc2cc82,
which built both levels from RTL, ran the whole `signoff run` of the partition
(SIGNOFF PASS) and of the top (SIGNOFF PASS), then the own checks on the same
build. The sign-off of both levels was run again on that build with the bench
of commit 45893c9, which catches two more mutants (SIGNOFF PASS at both). The
bench figures come from the bench runs of these sign-off runs.

| target | specification | measured | run |
|---|---|---|---|
| hit latency | at most 4 cycles | 4 | bench, test=hit |
| miss latency, no contention | at most 14 cycles | 13 | bench, test=miss |
| miss latency, four ports behind a prefetch | at most 34 cycles | 32 | bench, test=contended |
| hits streaming on all ports | at least 1.0 beat per cycle | 1.000 | bench, test=hit |
| one port streaming new lines | at least 0.8 beat per cycle | 0.801 over 217 lines, and 0.801 at `LINE_BUFFERS` = 2 | bench, test=stream; 27 |
| MBIST run | under 40,000 cycles, 20 pass bits | 5,132 cycles, all 20 set (RTL, and the final netlists of run 40) | bench, test=mbist; 40 |
| clk 7.30 ns, partition, slow corner | setup slack at least 0 | +0.047 ns, `fill_line[13]` into a line-buffer clock gate | 40 |
| clk 7.30 ns, top on the partition's views, slow | setup slack at least 0 | +0.104 ns, `u_port0/req_demand_line[7]` into `u_flash_port/flash_addr[15]` | 40 |
| hold, both levels, fast corner | hold slack at least 0 | partition 0.032 ns; top 0.120 ns | 40 |
| flat timing across both levels | setup and hold met | **missed**: setup -0.320 ns (`ahb0_htrans[0]` into `u_port0`'s next-beat register `data_successor[12]`), hold -0.011 ns at fast (`u_port0`'s line buffer into `u_way0` `A_DIN[53]`); shift met | 40 (`make flat-timing`) |
| functional SRAM paths, func mode | at least 365 ps setup slack | 1.041 ns at slow, 4.724 ns at fast (flat, `make sram-slack`) | 40 |
| partition utilization | 56% | 55.6% routed (own script, within a point) | 40 |
| channels between partitions | at most 25 um | 20.16 um | 40 |
| outline | about 2:1 | 3,801.60 x 1,917.72 um (1.982:1), partitions 930.24 x 1,610.28 um | 40 |
| static IR drop | at most 3% per rail over both levels (2.0% partition, 1.0% top) | 0.41% of both levels together (partition 0.26%, top 0.15%, `make levels-ir-drop`) | 40 |
| scan chains | 6 a partition, 4 at the top, at most 450 flops | 28 chains of 171 to 422 flops, all shifted on the final netlists | 40 |
| partition routing, DRC, LVS, antennas, electrical | clean | router, DRC, LVS, antennas, slew, capacitance and fanout clean | 40 |
| top routing, DRC, LVS | clean | DRC, LVS, antennas, electrical, clock slew and port skew clean | 40 |
| coverage and mutants | sign-off bars | lines 98.4% and branches 98.5% at the partition, 98.6% and 98.7% at the top; mutants 28 of 30 and 16 of 20 at the partition, 27 of 30 and 15 of 20 at the top (bench of 45893c9) | 40 |
| cells | about 16,000 a partition, 12,000 at the top | 19,734 a partition and 6,031 at the top in the synthesized netlists (sign-off's count) | 40 |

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
| `make signoff` | every level from a clean checkout to GDS (`make port-handoff`, `make top-handoff`, `make handoff-views`), then the sign-off command and the own scripts, each run even when one before it fails; `SIGNOFF_FLAGS=--record` records the figures (run 40, 1 h 18 min; it exits with an error while `make flat-timing` fails) |

The test command is `make ci`; CI runs it through `.ci/run`.

## Open items

Both levels are signed off (run 40). What is open, with its figure in
`signoff/pending`:

- **Flat timing** misses setup by 0.320 ns (AHB inputs into `u_port0`'s
  next-beat register, TNS -16.0 ns) and hold by 11 ps at fast (a line-buffer
  word into `u_port0`'s way 0 `A_DIN[53]`, which the partition alone meets by
  32 ps). The top on the partition's views reads the same setup path at
  +0.114 ns. Measured in run 40: `write_timing_model` writes the views'
  scalar setup arcs without the SDC's 5% derates (identical values with and
  without them), the flat launch reference carries the derate over both
  levels' trees (0.20 ns more than the partition alone), and the top's input
  buffer and hold delay cell take 0.38 ns of the 0.3 ns wire budget. The
  clock balance between the levels is not the cause (register means 2.67 to
  2.83 ns in the partitions, 2.71 ns at the top). Earlier attempts: run 38
  (-0.544 ns), run 39 (-0.382 ns). Closing it needs about 0.4 ns more on the
  partition's AHB input paths, or views that carry the derates.
- Mutant survivors above the bars (partition 2 and 4, top 3 and 5) have no
  bench case. `tb/README.rst` explains why those that were examined are not
  visible at the pins under the specification.

The command's `help` was read for every check used; no item is a tool fault.
RTL is frozen at commit c50996f (run 38): from here an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit.
