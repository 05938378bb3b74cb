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

**Release 1.0 is commit 78741f9**, the last release made. Both levels end
SIGNOFF PASS under `signoff run --release` (run 51,
`runs/51-release-1.0.rst`), on the build of run 50, a `make signoff` from a
clean checkout of the same design files (3fa8c42). It was built and signed
off with the flow platform's standard-cell Liberty (revision 0.1.3). To
rebuild it, check out 78741f9 and run `make signoff` (107 minutes on
eight cores in run 50). Its figures and hand-off are described in
`runs/50-closing-at-420-rows.rst` and `doc/integration.rst`. Release 1.0 has
the RTL faults that the main branch repairs (design review P1 to P3): a
SUSPEND offered in the first cycle after a reset can move while the read that
the reset cut off is still in the array, a cache write whose tag write follows
the walk's read of its set by one edge loses its line (data stays correct),
and a line prefetched while the cache was disabled is written into the cache
later.

**The main branch is not released.** It closes both levels on the kit's
standard-cell Liberty (revision 0.1.4) with partition port budgets that each
level meets on its own but one figure, and it carries the RTL repairs, the
last of which (5c424cc to 754fd47) keeps a stream's lines on time and each
read once when its master reads more slowly than the stream or pauses, with
four to six line buffers. Its closing run (run 78, `runs/78-stream-pauses.rst`)
is a `make signoff` from a clean checkout of 754fd47, which laid out both
levels again. Both levels end SIGNOFF PASS and flat timing is met in every
mode at both corners. Three own checks miss: the partition's routed
utilization is 57.15%, over the project's window of 56.0% to 57.0% (the
repair added about 1,500 um2 of synthesized cells, and the die goal holds the
core at 421 rows), the budget check misses 1 of 80 figures, the earliest test
input of `u_port0` (`scan_in[5]` at -0.038 ns at fast in shift), and `make
stream-line-pauses` fails at two and three buffers, where a pausing master
still gets lines late (Open items). No
release run was made: a release counts only the twelve runs of `design.json`,
and the top's mutant check reaches its bar only with the extra benches. No ECO
script or patch is tied to an earlier layout; the ECO rounds are steps of
`make signoff` and run on each new layout.

Since release 1.0 the partition's RTL moves its late AHB and fill selects to
the ends of their paths (commits 264cc5c, 673b983, 1123e08, 580ea72, each with
the run that gave its reason). It no longer writes a line that arrived with the
cache disabled into the cache (c1dd1fa), a walk no longer clears a valid bit
that a cache write sets in the same cycle (6cd77f9), and a stream keeps its
lines through a slower or pausing master (754fd47). `make port-equiv`
proves the partition's RTL sequentially equivalent to release 1.0's with those
three changes applied to release 1.0's copy. At the top, SUSPEND waits for the read that a reset
cut off (6cd77f9).

## Targets and results

Figures come from run 78: `make signoff SIGNOFF_FLAGS=--record` in a clean
checkout of commit 754fd47 with an empty build folder, which built both levels
from RTL on the kit's 0.1.4 cells, ran the whole `signoff run` of the
partition and of the top and then the own checks on the same build (143 min, its first 35 beside CI on the same commit),
and whose sign-off figures are in `runs/signoff.csv`. The bench figures come
from the bench runs of its sign-off runs, and the line rates, line steps and
pauses from `make extra-runs`, `make stream-line-rate`, `make
stream-line-steps` and `make stream-line-pauses` in run 78. Release 1.0's figures (run 50, 0.1.3) are in its record.

| target | specification | measured | run |
|---|---|---|---|
| hit latency | at most 4 cycles | 4 | bench, test=hit |
| miss latency, no contention | at most 14 cycles | 13 | bench, test=miss |
| miss latency, four ports behind a prefetch | at most 34 cycles | 32 | bench, test=contended |
| hits streaming on all ports | at least 1.0 beat per cycle | 1.000 | bench, test=hit |
| one port streaming new lines | at least 0.8 beat per cycle | 0.801 over 217 lines, and 0.801 at `LINE_BUFFERS` = 2 | bench, test=stream; 27 |
| one stream's line rate, W = 0 to 5, `LINE_BUFFERS` 2 to 6 | one line every max(4, W+1) cycles | 4.000 at W of 3 or less, 5.000 and 6.000 at W = 4 and 5, at every count | test=stream_line_rate, `make stream-line-rate`; 78 |
| one stream's lines from its detection, W = 0 to 5, `LINE_BUFFERS` 2 to 6, also after a stream at each other W | from the line after the second miss, each line's last beat at most max(4, W+1) cycles after the one before, no line read twice | worst step 4, 4, 4, 4, 5 and 6 cycles at W = 0 to 5 at every count, over 78 streams; no line read twice | test=stream_line_steps, `make stream-line-steps`; 78 |
| a stream with a slower or pausing master, W = 0 to 5, `LINE_BUFFERS` 2 to 6 (72 paced and 336 paused streams) | each line's last beat at most max(4 + I, W + 1 + J) cycles after the one before (interface document, AHB-Lite slave), no line read twice | 4, 5 and 6 buffers: every line on time, none read twice; **2 buffers: 38 paced and 254 paused streams miss, up to 14 cycles late, 791 lines read twice; 3 buffers: 2 and 150 miss, up to 3 cycles late, none read twice** | test=stream_line_pauses, `make stream-line-pauses`; 78 |
| MBIST run | under 40,000 cycles, 20 pass bits | 5,132 cycles, all 20 set (RTL and the final netlists); one SRAM's read data bit held at 0 or 1 clears only that macro's pass bit in 5 cases on the RTL and the netlists | bench, test=mbist; 78 |
| clk 7.30 ns, partition, slow corner | setup slack at least 0 | +0.061 ns | 78 |
| clk 7.30 ns, top on the partition's views, slow | setup slack at least 0 | +0.279 ns | 78 |
| hold, both levels, fast corner | hold slack at least 0 | partition 0.030 ns, top 0.061 ns (shift; 0.104 ns in func) | 78 |
| flat timing across both levels | setup and hold met | setup +0.069 ns at slow (func and mbist), hold 0.027 ns at fast, shift hold 0.059 ns | 78 (`make flat-timing`) |
| partition port budgets | each level meets its side | **1 of 80 class and placement figures misses**: earliest test input of `u_port0`, `scan_in[5]` at -0.038 ns against 0.0 at fast in shift; latest `rst_n` of `u_port0` 2.315 ns against 3.5, fill bus 2.728 ns against 3.1 (`make budget-check`, `doc/plan.rst`, Timing budgets) | 78 |
| functional SRAM paths, func mode | at least 365 ps setup slack | 0.469 ns at slow (flat, `make sram-slack`) | 78 |
| partition utilization | 56% | **57.15%** by sign-off's count (cells and SRAMs over the core of 421 rows), over the window of 56.0% to 57.0% that `make partition-utilization` holds | 78 |
| channels between partitions | at most 25 um | 20.16 um | 78 |
| outline | about 2:1, die at most 7.27 mm2 | 3,801.60 x 1,910.16 um (1.990:1, 7.262 mm2), partitions 930.24 x 1,598.94 um | 78 |
| static IR drop | at most 3% per rail over both levels (2.0% partition, 1.0% top) | 0.32% of both levels together (partition 0.21%, top 0.11%, `make levels-ir-drop`) | 78 |
| scan chains | 6 a partition, 4 at the top, at most 450 flops | 28 chains of 171 to 424 flops, all shifted on the final netlists | 78 |
| partition routing, DRC, LVS, antennas, electrical | clean | clean (SIGNOFF PASS) | 78 |
| top routing, DRC, LVS | clean | clean (SIGNOFF PASS) | 78 |
| coverage and mutants | sign-off bars | partition 27 of 30 and 17 of 20, top 26 of 30 and 15 of 20; lines 98.3% and branches 98.2% at the partition by the design's own bench; survivors in `tb/README.rst` | 78 |
| cells | about 16,000 a partition, 12,000 at the top | 21,178 a partition and 5,949 at the top in the synthesized netlists (sign-off's count) | 78 |

`LINE_BUFFERS` is 4. The first synthesis gave 11,919 cells and 2,432 flops at
four buffers and 2,724 flops at five, over the 2,700 that six chains of 450
allow, so four is the largest setting the chains permit and the one nearest
16,000 cells. The partition now has 2,542 flops.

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
| `make ci` | the CI checks: generated files, lint, documents, the SRAM fault runs, the partition's RTL equivalence with release 1.0's, the buffer replacement cases, the runs of the RTL repairs, the bench with coverage and mutants on the assembled block and the bench at the partition, the partition through global placement with its checks, and early sign-off of both levels |
| `make port-place`, `make port-route`, ... | partition flow stages (see `flow/flow.mk`) |
| `make top-place`, `make top-route`, ... | top flow stages on the partition's abstract |
| `make port-eco`, `make top-eco` | one ECO round on a finished level against sign-off's extraction of it (`flow/scripts/eco.tcl`, `FLOW_VARIANT` into `ECO_VARIANT`, repairs named in `ECO_REPAIRS`); `make handoff` runs the partition's rounds `base` to `eco1` to `eco2` to `eco3` and the top's `base` to `eco` to `eco2` to `eco3`, which sign-off reads |
| `make scan-shift`, `make xcheck`, `make mbist-netlist` | own netlist checks; `mbist-netlist` also runs the five stuck read data cases |
| `make sram-faults` | the SRAM fault runs on the RTL (`make sram-faults-bad` shows them failing on swapped ways) |
| `make buffer-replacement` | the line buffers' replacement order with the cache disabled, and no cache write of a line that arrived while the cache was disabled, on the RTL (`make buffer-replacement-bad` shows it failing on two changes of the line buffers' read state that sign-off drew as mutants); its bench is also sign-off's second extra bench |
| `make port-equiv` | Yosys proves the partition's RTL sequentially equivalent to release 1.0's (commit 78741f9, with the fixes of `tests/cases/equiv_cacheable.sed` and `tests/cases/equiv_walk_write.sed` applied), which the late selects restructured (`scripts/rtl_equiv.sh`; `make port-equiv-bad` shows it failing on a copy whose clock gate enable swaps its two choices) |
| `make handoff-checks` | the top's LEF and Liberty read back against the RTL's ports, the pin sides and the final database, and both LEFs' antenna areas |
| `make budget-check` | the top's side of each partition port class in each placement, from flat timing in every mode at both corners, against `sdc/fra_port/budgets.sdc` (`make budget-compare` compares the last measurement again, for example with another `BUDGET_FILE`) |
| `make view-margins`, `make view-compare` | the margin that the partition views' check arcs lack per input class, and the top on the views against flat timing per interface (integration notes) |
| `make -f tests/tests.mk stream-two-buffers` | test=stream at `LINE_BUFFERS` = 2, on a copy of the RTL |
| `make extra-runs` | the runs of the RTL repairs (test=suspend_after_reset, walk_meets_write, stream_line_rate and stream_line_steps), test=write_meets_disable and test=walk_clears_last_write, which sign-off also takes as an extra bench for coverage and mutants, since a bench may have twelve runs |
| `make stream-line-rate` | test=stream_line_rate at `LINE_BUFFERS` = 2, 3, 5 and 6, on copies of the RTL (`stream-line-rate-2` and so on for one count) |
| `make stream-line-steps` | test=stream_line_steps at `LINE_BUFFERS` = 2 to 6, on copies of the RTL (`stream-line-steps-2` and so on for one count) |
| `make stream-line-pauses` | test=stream_line_pauses at `LINE_BUFFERS` = 2 to 6, on copies of the RTL (`stream-line-pauses-2` and so on for one count) |
| `make top-checks` | own scripts on both levels' sign-off runs: flat timing, SRAM slack, port budgets, utilization, channels, outline, IR drop of both levels |
| `make integration-figures` | the figures of the integration notes (`doc/integration.rst`) from a build after `make signoff`, or from `FIGURES_BUILD` |
| `make port-picture`, `make top-picture` | the layout pictures in `doc/images` |
| `make model` | the Murphi models |
| `make signoff` | every level from a clean checkout to GDS (`make port-handoff`, `make top-handoff`, `make handoff-views`), then the sign-off command and the own scripts, each run even when one before it fails; `SIGNOFF_FLAGS=--record` records the figures (run 78, 143 min) |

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

`signoff/pending` lists what run 78 leaves open:

- **Port budgets** (`creamery_fra_budget_check`): 1 of 80 figures misses, the
  earliest test input of `u_port0` at fast in shift: `scan_in[2]` and
  `scan_in[5]` at -0.058 ns against the test inputs' 0.0 ns minimum. The top
  repairs hold at every partition input to its views' own checks, with plain
  buffers, so that no delay cell lands on an AHB input (whose 3.75 ns maximum
  has no room for one), and nothing holds the test inputs above their
  minimum. Either the test inputs get a negative minimum that the partition
  repairs, as the AHB and control inputs have, or the top's second hold pass
  repairs each class to its minimum budget. Neither was run. The maxima are
  met in every placement: the views' check arcs hold the top only to what
  each partition's own logic needs, which can exceed the budget, so the top's
  flow bounds every partition input that its registers launch (fill,
  acknowledges, control and reset) at its budget less 0.4 ns.
- **Partition utilization** (`fra_port_utilization`): 57.15% by sign-off's
  count in run 78, over the window of 56.0% to 57.0% that `make
  partition-utilization` holds (56.77% in run 77). The repair of streams that
  pause added about 1,500 um2 of synthesized cells, and the die goal of 7.27
  mm2 holds the core at 421 rows, so the cells fill it more densely than the
  specification's 56%.
- **Streams that pause, with two and three buffers**
  (`fra_port_stream_pauses`): `+test=stream_line_pauses` passes at four to
  six buffers and misses at two (38 of 72 paced and 254 of 336 paused
  streams, 791 lines read twice, up to 14 cycles late at W = 3) and at three
  (2 and 150 streams, no line read twice, 3 cycles late at most), on copies of
  754fd47's RTL. With fewer than four buffers the rate needs the buffer of the
  line being read before its last beat, so a fill may take that line once it
  is written into the cache, and the master's next beat after a pause then
  takes the cache's four-cycle path. With two buffers at W of 2 and more a
  fill comes more than two lines' reads after its request, so one request goes
  beyond the free buffers and loses its fill when the master pauses before
  the first beat of the line two before it. Trials that raised no request
  before its buffer was free read every line once but lost the stream rate at
  two and three buffers (`runs/78-stream-pauses.rst`).
- **No release of the main branch.** Release runs count only the twelve runs
  of `design.json`, and the top's mutant check reaches 26 of 30 only with both
  extra benches (run 78; on run 77's draw the design's own bench alone caught
  90% of the partition's mutants and 83.3% of the top's, and 85% and 70% of
  the control mutants, which was not measured again on run 78's draw), so a
  release run was not tried; the bench's run list was not changed.

What was seen and left:

- **Thin hold margins.** The partition's hold is 0.030 ns and flat hold
  0.027 ns at fast, in run 78 (the top's 0.061 ns).
- **Other line-buffer counts.** With two and three buffers every bench run
  passes on copies of 754fd47's RTL but `+test=contended`, whose set-up (a
  prefetch launched at A+3 behind the demands) does not occur with fewer
  buffers, and `+test=config` once failed at three buffers on an earlier trial
  through a weakness of the run (`tb/README.rst`, Open misses). The line rate,
  line steps and pauses are run at every count from two to six (`make
  stream-line-rate`, `make stream-line-steps`, `make stream-line-pauses`).
  Only four buffers are laid out and signed off.
- **Antenna areas without a layer.** The LEFs' areas carry no layer, so the
  top's antenna check credits the partition's input diodes on every layer.
  Without that credit six fill-bus nets of release 1.0's top read ratios of
  202.6 to 372.5 against 200 (a trial on release 1.0's top with the new
  partition LEF).
- **Check arcs of the views.** The top on the views reads 0.16 to 0.42 ns more
  setup slack than flat timing at the partition inputs, of which the
  measured margin explains all but 0.06 to 0.27 ns (run 56). The rest, and a
  1.52 ns difference on the reset path in shift, were not traced. Flat timing,
  not the views, signs off the paths that cross the partition edge.
- **Integration notes.** Their figures stay release 1.0's (run 50), the last
  release. `make integration-figures`, `make view-margins` and `make
  view-compare` were not run on run 78's build; the plan's budget table
  gives run 78's budget check.
- **Mutant survivors.** The extra benches count outside release runs only.
  Top mutant 23 (a granted tag read in `CHECK_READ` going straight to
  `CHECK_DECIDE`) and partition mutant 98 (a tag check granted beside an
  accepted lookup), left by runs 77 and 78, can in principle show at the
  pins and no run catches them; partition mutant 21 of run 78's draw (an
  inverted abort test in `CHECK_READ`) was read and not traced
  (`tb/README.rst`, Mutant survivors).
- **Antenna diodes at the channels.** The top's ECO rounds move a gate that
  breaks the antenna rule beside a diode of its net (`antennagates`).
- The band under the partitions is 257.04 um, under `TOP_MIN_BAND` (260 um),
  because the core's lower edge snaps to the site grid.

The command's `help` was read for every check used, and it reads the kit's
0.1.4 Liberty without a complaint (run 53), so no item is a tool fault. The
bench keeps its twelve runs in `design.json` unchanged, and six more runs
(the RTL repairs' four and two for mutants) and the buffer replacement cases stand
beside them as two extra benches. An RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit; the RTL commits since release 1.0 each name their run or failing test.
