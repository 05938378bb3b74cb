Runs
====

Timing is at slow_1p08V_125C with 220 ps of setup uncertainty and 5% derates, from the flow SDC
of each level, with placement parasitics, global-routing parasitics at global routing and
extracted ones at the final stage. Before the clock tree the clock is ideal and hold is not
repaired. Overflow is the global router's total, and DRC counts the detailed router's
violations. The top's figures rest on the abstract of the partition and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level, RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells and macros
   * - 01
     - stand-in
     - detailed placement
     - -0.44
     - -1.90
     - not repaired
     - not routed
     - not run
     - 613,152 um2, 62%
   * - 03a
     - fra_port, first
     - detailed placement, no setup repair
     - -3.14
     - -783.56
     - not repaired
     - not routed
     - not run
     - not recorded
   * - 03b
     - fra_port, first
     - detailed placement
     - -2.37
     - -722.32
     - not repaired
     - not routed
     - not run
     - not recorded
   * - 03c
     - fra_port, second
     - detailed placement
     - -1.22
     - -443.28
     - not repaired
     - not routed
     - not run
     - 769,353 um2, 64%
   * - 03d
     - fra_port, second
     - detailed placement, rebuffer chains removed
     - -1.04
     - -281.85
     - not repaired
     - not routed
     - not run
     - 769,747 um2, 64%
   * - 04a
     - creamery_fra, first
     - detailed placement failed (DPL-0036)
     - 
     - 
     - 
     - not routed
     - not run
     - 
   * - 04b
     - creamery_fra, first
     - detailed placement, abstract of the placed partition
     - -4.51
     - -607.89
     - not repaired
     - not routed
     - not run
     - 4,962,615 um2, 70%
   * - 06
     - fra_port, third
     - detailed placement, slew limit 0.8 ns
     - -0.49
     - -19.28
     - not repaired
     - not routed
     - not run
     - 793,333 um2, 64%
   * - 07
     - fra_port, third
     - clock tree, repaired against the tree
     - -1.15
     - -57.92
     - 0.050
     - not routed
     - not run
     - 827,333 um2, 67%
   * - 08
     - creamery_fra, third
     - detailed placement, abstract of the partition after its tree
     - -0.01
     - -0.05
     - not repaired
     - not routed
     - not run
     - 5,117,207 um2, 72%
   * - 09
     - fra_port, fourth
     - detailed placement
     - -0.34
     - -7.00
     - not repaired
     - not routed
     - not run
     - 783,694 um2, 64%
   * - 10a
     - fra_port, fifth
     - detailed placement
     - -0.125
     - -0.42
     - not repaired
     - not routed
     - not run
     - 787,260 um2, 64%
   * - 10b
     - fra_port, fifth
     - clock tree, repaired against the tree
     - -0.283
     - -4.28
     - 0.044
     - not routed
     - not run
     - 821,819 um2, 67%

   * - 11
     - creamery_fra, fifth
     - detailed placement, abstract of the partition after its tree
     - +0.02
     - 0.00
     - not repaired
     - not routed
     - not run
     - 5,118,749 um2, 72%
   * - 12a
     - fra_port, sixth
     - detailed placement
     - -0.018
     - -0.04
     - not repaired
     - not routed
     - not run
     - 760,624 um2, 63%
   * - 12b
     - fra_port, sixth
     - clock tree, repaired against the tree
     - 0.000
     - 0.00
     - 0.050
     - not routed
     - not run
     - 799,001 um2, 66%
   * - 12c
     - creamery_fra, sixth
     - detailed placement, abstract of the partition after its tree
     - -0.05
     - -0.07
     - not repaired
     - not routed
     - not run
     - 5,004,687 um2, 70%
   * - 13
     - fra_port, seventh
     - clock tree with the SRAMs on the register tree, repaired against it
     - -0.035
     - -0.20
     - +0.050
     - not routed
     - not run
     - about 790,000 um2, 65%
   * - 14a
     - fra_port, seventh
     - global routing, no repair at this stage
     - -1.85
     - -161.60
     - not reported
     - 7,993
     - not run
     - 791,772 um2, 66%
   * - 20a
     - creamery_fra, sixth
     - routed, abstract of the partition after its tree
     - -0.171
     - -1.75
     - -0.032
     - 0
     - 0
     - 5,031,718 um2, 71%
   * - 20b
     - creamery_fra, sixth
     - routed, local clock buffers
     - -0.206
     - -0.24
     - -0.005
     - 0
     - 0
     - not recorded
   * - 20c
     - creamery_fra, sixth
     - routed, repaired with margin
     - +0.207
     - 0.00
     - -0.004
     - 0
     - 0
     - 5,041,762 um2, 71%
   * - 14b
     - fra_port, seventh
     - GDS, detailed routing stopped after three passes
     - -2.14
     - -164.30
     - -0.273 (sign-off)
     - 7,993
     - 13,080 (router)
     - 791,772 um2, 66%
   * - 21
     - creamery_fra, sixth
     - GDS, routed partition's views
     - -0.59
     - -29.03
     - 0.00
     - 0
     - 0
     - 5,071,168 um2, 71%
   * - 22a
     - fra_port, seventh, upright columns
     - global routing (scratch, congestion allowed)
     - -0.43 (placed)
     - -0.70 (placed)
     - not repaired
     - 21,239
     - not run
     - not recorded
   * - 22b
     - fra_port, seventh
     - global routing (scratch)
     - -0.12 (placed)
     - -0.35 (placed)
     - not repaired
     - 4,245
     - not run
     - not recorded
   * - 22c
     - fra_port, eighth (way-pair modules)
     - global routing (scratch)
     - 0.00 (placed)
     - 0.00 (placed)
     - not repaired
     - 3,208
     - not run
     - not recorded
   * - 22d
     - fra_port, eighth
     - global routing (scratch)
     - 0.00 (placed)
     - 0.00 (placed)
     - not repaired
     - 1,330
     - not run
     - not recorded
   * - 22e
     - fra_port, ninth (MBIST compare modules)
     - global routing (scratch)
     - -0.01 (placed)
     - -0.01 (placed)
     - not repaired
     - 1,442
     - not run
     - 790,000 um2 at the tree, 56%
   * - 23
     - fra_port, ninth
     - GDS, sign-off (extracted, slow func)
     - -1.450
     - -77.7
     - -0.083 (fast)
     - 2,660 (allowed)
     - 0 (router and sign-off)
     - 805,063 um2, 56.6%
   * - 24
     - creamery_fra, ninth partition's views
     - GDS, sign-off (extracted, slow func)
     - -1.101
     - -18.15
     - -0.111 (fast), -0.155 (fast, shift)
     - 0
     - 0 (router)
     - not recorded
   * - 25
     - fra_port, repair stage on run 23 (not adopted)
     - GDS, sign-off timing only
     - -1.685
     - -203
     - -0.021 (fast)
     - not recorded
     - 0 (router)
     - not recorded
   * - 28
     - fra_port, ninth (tie cells at their pins, estimates matched to extraction)
     - GDS, sign-off (extracted, slow func)
     - -1.289
     - -86.5
     - -0.288 (fast)
     - 299 (allowed)
     - 0 (router and sign-off)
     - 817,066 um2, 57.4%
   * - 29
     - fra_port, ninth (core for 56%, two ECO rounds against sign-off's extraction)
     - GDS, sign-off (extracted, slow func)
     - -0.345
     - -3.4
     - 0.021 (met)
     - 357 (allowed)
     - 0 (router and sign-off)
     - 832,999 um2, 57.0%
   * - 30
     - creamery_fra, ninth, on run 29's views (arbiter placement trials)
     - global routing and detailed routing stopped
     - -0.34 to +0.10 placed (request paths, ideal clocks, run 23's views)
     - not recorded
     - not recorded
     - 130 to 1,697 congested gcells
     - 1,581 after ten iterations (stopped)
     - not recorded
   * - 31
     - creamery_fra, ninth, on run 29's views
     - GDS, sign-off in two parts (extracted, slow func)
     - -0.237
     - -5.36
     - -0.007 (fast, shift)
     - 12 (allowed)
     - 0 (router and sign-off)
     - 176,950 um2 of top cells
   * - 32
     - fra_port, tenth (split line-buffer gates, demand line on an enable, global route up to TopMetal1, SRAM input margin in the flow)
     - GDS, sign-off (extracted, slow func)
     - -0.233
     - -7.72
     - 0.018 (met)
     - 0 (287 before the TopMetal1 fix)
     - 0 (router and sign-off)
     - 819,115 um2, 54.6%
   * - 33
     - fra_port, eleventh (predictor's next beat in a register), core of run 32
     - clock tree (stopped)
     - -0.35 (flow, tree stage; run 32: -0.85)
     - -6.91
     - not recorded
     - not routed
     - not routed
     - not recorded
   * - 34
     - fra_port, eleventh (next beat in a register), core for 56% (``PORT_CELL_GROWTH`` 1.56)
     - GDS, sign-off (extracted, slow func)
     - -0.443
     - -2.62
     - 0.026 (met)
     - 0
     - 0 (router and sign-off)
     - 824,696 um2, 55.7%
   * - 35
     - creamery_fra, on run 34's views (band of 260 um, three ECO rounds)
     - GDS, sign-off (extracted, slow func)
     - -0.630 routed, -0.221 after the ECO rounds
     - -4.93, -0.73
     - -0.102 routed (fast, func), 0.030 after the ECO rounds (met)
     - 0
     - 0 (router and sign-off)
     - 185,650 um2 of top cells
   * - 36
     - fra_port, twelfth (next block counted apart), not adopted
     - first ECO round (stopped)
     - -0.91 (flow, final report), -0.744 after sizing
     - -12.4 (flow)
     - not measured
     - 0
     - 0 (router)
     - 817,696 um2, 55.3% before the ECO
   * - 37
     - both levels, ``make signoff`` from a clean checkout (5c498b0 and fb2cd38)
     - GDS, whole sign-off of both levels (extracted, slow func)
     - partition -0.163, top -0.258
     - partition -3.60
     - partition 0.033, top 0.087 (met)
     - 0
     - 0 (sign-off)
     - 402,760 um2 of partition cells
   * - 38
     - both levels, ``make signoff`` from a clean checkout (c50996f, RTL freeze)
     - GDS, whole sign-off of both levels (extracted, slow func)
     - partition -0.091, top -0.086, flat -0.544
     - partition -0.489, top -0.369
     - partition -0.004, top 0.118, flat -0.026
     - 0
     - 0 (sign-off)
     - 821,660 um2, 55.6%
   * - 39
     - both levels, ECO rounds on matched parasitics with later clocks for input-path registers (7f2d4eb)
     - GDS, whole sign-off of both levels (extracted, slow func)
     - partition -0.049, top -0.134, flat -0.382
     - partition -0.308, top -0.186
     - partition 0.032, top 0.104, flat -0.010
     - 0
     - 0 (sign-off)
     - 820,869 um2, 55.5%
   * - 40
     - both levels, ``make signoff`` from a clean checkout (bc2cc82)
     - GDS, whole sign-off of both levels (extracted, slow func): SIGNOFF PASS at both
     - partition +0.047, top +0.104, flat -0.320
     - 0 at both levels, flat -16.0
     - partition 0.032, top 0.120, flat -0.011
     - 0
     - 0 (sign-off)
     - 821,267 um2, 55.6%
   * - 41
     - both levels, ``make signoff`` from a clean checkout (4e6f434): flat timing on sign-off's cell library, no AHB hold delay cells at the top
     - GDS, whole sign-off of both levels (extracted, slow func): SIGNOFF PASS at both, every own check passes
     - partition +0.047, top +0.104, flat +0.043
     - 0 at both levels and flat
     - partition 0.032, top 0.045, flat 0.031
     - 0
     - 0 (sign-off)
     - 821,267 um2, 55.6%
   * - 42
     - both levels, ``make signoff`` from a clean checkout (e1014d2): partition core of 421 rows
     - GDS, whole sign-off of both levels: partition SIGNOFF PASS, top SIGNOFF FAIL (antenna, port skew)
     - partition +0.063, top +0.263, flat +0.024
     - 0 at both levels and flat
     - partition 0.032, top 0.003, flat 0.031
     - 0
     - 0 (sign-off)
     - 823,034 um2, 55.94%
   * - 43
     - both levels, ``make signoff`` from a clean checkout (84a100b): partition core of 420 rows
     - GDS, whole sign-off of both levels: SIGNOFF FAIL at both (partition setup; top antenna, levels)
     - partition -0.116, top +0.062, flat -0.109
     - partition -0.116, flat -0.936
     - partition 0.024, top 0.052, flat 0.022
     - 0
     - 0 (sign-off)
     - 825,286 um2, 56.23%
   * - 44
     - RTL bench and run 41's netlists: SRAM fault runs
     - five cases, each only its own pass bit clear (``runs/44-mbist-fault-cases.rst``)
     - none
     - none
     - none
     - none
     - none
     - none
   * - 45
     - top on run 42's partition, rebuilt from global routing (18811b3): diodes beside repair buffers on partition outputs
     - GDS, sign-off of antenna, clocks and slack: antenna clean, port skew 0.534 ns, shift hold -0.0005 ns
     - top +0.243
     - 0
     - top -0.0005
     - 0
     - 0
     - run 42's partition
   * - 47
     - run 42's final netlists, flat timing with the kit's cell library 0.1.4 (outside sign-off)
     - every mode at slow and fast (``runs/47-kit-library-flat-timing.rst``)
     - flat -0.148 (func, slow)
     - flat -10.69
     - flat -0.011 (shift, fast)
     - none
     - none
     - none
   * - 46
     - both levels, ``make signoff`` from a clean checkout (18811b3): 421 rows, diodes beside repair buffers, bench with the SRAM fault runs
     - GDS, whole sign-off of both levels: partition SIGNOFF PASS, top SIGNOFF FAIL (port skew 0.534 ns, shift hold -0.0005 ns); own checks pass but utilization (55.94%)
     - partition +0.063, top +0.275, flat +0.025
     - 0 at both levels and flat
     - partition 0.032, top -0.0005, flat 0.031
     - 0
     - 0 (sign-off)
     - 823,034 um2, 55.94%
   * - 48
     - both levels, ``make signoff`` from a clean checkout (0071e8e): 420 rows, fill bus repeaters of sg13g2_buf_8, MBIST registers at the band's centre, scanclock, portskew and feeds repairs
     - stopped in the partition's ECO rounds, when the machine was shut down; no result
     - none
     - none
     - none
     - none
     - none
     - none
   * - 49
     - both levels, ``make signoff`` from a clean checkout (0071e8e), run 48 again
     - GDS, whole sign-off of both levels: partition SIGNOFF PASS, top SIGNOFF FAIL (antenna, ``port_mbist_pass[13]``); every own check passes
     - partition +0.001, top +0.116, flat +0.025
     - 0 at both levels and flat
     - partition 0.025, top 0.038, flat 0.024
     - 0
     - 0 (sign-off)
     - 825,745 um2, 56.26%
   * - 50
     - both levels, ``make signoff`` from a clean checkout (3fa8c42): top ECO moves a gate that breaks the antenna rule beside a diode of its net
     - GDS, whole sign-off of both levels: SIGNOFF PASS at both, every own check passes (``runs/50-closing-at-420-rows.rst``)
     - partition +0.001, top +0.116, flat +0.025
     - 0 at both levels and flat
     - partition 0.025, top 0.039, flat 0.024
     - 0
     - 0 (sign-off)
     - 825,745 um2, 56.26%
   * - 51
     - both levels, release 1.0 (78741f9): ``signoff run --release`` on run 50's build
     - SIGNOFF PASS at both levels under ``--release`` (``runs/51-release-1.0.rst``)
     - partition +0.001, top +0.116
     - 0 at both levels
     - partition 0.025, top 0.039
     - 0
     - 0 (sign-off)
     - run 50's build
   * - 52
     - release 1.0's netlists (run 50's build), flat timing with the kit's cell library 0.1.4 (outside sign-off)
     - every mode at slow and fast (``runs/52-kit-library-release-build.rst``)
     - flat -0.134 (func, slow)
     - flat -5.57
     - flat -0.013 (fast, every mode)
     - none
     - none
     - none
   * - 53
     - release 1.0's build (run 50), both levels' ``signoff run --only slack`` with the kit's cell library 0.1.4 as corner entries
     - slack only (``runs/53-kit-library-sign-off-first-look.rst``)
     - partition -0.117, top -0.008
     - partition -2.41
     - partition -0.011, top -0.003
     - none
     - none
     - run 50's build
   * - 54
     - both levels on 0.1.4 with the budgets of ``sdc/fra_port/budgets.sdc`` (f049489), development build
     - partition detailed routing, stopped (``runs/55-kit-library-development-builds.rst``)
     - partition -0.737 after the tree (``scan_out[0]``)
     - not taken
     - not taken
     - not taken
     - not taken
     - not taken
   * - 55
     - as run 54, chains end at the scan pins, port buffers ``sg13g2_buf_4`` (277974e), development build
     - partition ECO rounds, top carried on alone; stopped before sign-off
     - partition -0.29 after the last round's sizing
     - partition -5.1
     - partition 0.08 (flow)
     - not taken
     - not taken
     - not taken
   * - 56
     - both levels, ``make signoff`` from a clean checkout (ab39d3d) on 0.1.4, request budget 5.9 ns
     - GDS, whole sign-off of both levels: fra_port FAIL on setup, creamery_fra FAIL on the level check only (``runs/56-kit-library-closing-run.rst``)
     - partition -0.413, top +0.100, flat -0.314
     - partition -7.26, flat -12.40
     - partition 0.031, top 0.083, flat 0.025
     - 0
     - 0 (sign-off)
     - 834,949 um2, 56.89%
   * - 57
     - fra_port, second HADDR compare for two late bits and the request table's late pick, budgets of a38a313, development build
     - clock tree (``runs/65-release-1.1-closing-run.rst``)
     - -1.17 (a register path behind 50 rebuffer cells)
     - -48.9
     - not read
     - not routed
     - not run
     - not recorded
   * - 58
     - fra_port, as 57 and the line buffers' late read select (264cc5c), development build
     - clock tree
     - -0.48
     - -16.9
     - not read
     - not routed
     - not run
     - not recorded
   * - 59
     - both levels, ``make signoff`` of a38a313 (673b983's RTL)
     - partition detailed routing, stopped
     - partition -0.48 after the tree
     - -11.7
     - not read
     - not read
     - not read
     - not recorded
   * - 60
     - both levels, ``make signoff`` of 1123e08
     - GDS, whole sign-off and own checks of both levels: fra_port OPEN on setup, creamery_fra FAIL on fanout and the die goal
     - partition -0.217, top on the views met, flat -0.309
     - partition -0.74, flat -8.47
     - flat 0.026
     - 0
     - 0 (sign-off)
     - 834,741 um2, 56.60% (422 rows)
   * - 61
     - both levels, ``make signoff`` of 580ea72
     - partition detailed routing, stopped
     - partition -0.38 after the tree
     - -10.1
     - not read
     - not read
     - not read
     - not recorded
   * - 62
     - both levels, ``make signoff`` of c525922
     - synthesis, stopped after six minutes
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - 63
     - both levels, ``make signoff`` of 2c59d72
     - partition placement, stopped after ten minutes
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - 64
     - both levels, ``make signoff`` of 16f5519 (AHB minimum -0.25 ns)
     - partition sign-off, stopped: setup met, hold missed
     - partition +0.040
     - 0
     - partition -0.180 (``ahb_htrans[0]`` into ``reshape``)
     - 0
     - not read
     - not recorded
   * - 65
     - both levels, ``make signoff`` from a clean checkout (8eb44fe) on 0.1.4
     - GDS, whole sign-off and own checks of both levels: fra_port FAIL on one slew and the stale pending rows, creamery_fra OPEN on the level check only (``runs/65-release-1.1-closing-run.rst``)
     - partition +0.057, top +0.121, flat -0.345
     - partition 0, flat not read
     - partition 0.020, top 0.037, flat 0.017
     - 0
     - 0 (sign-off)
     - 837,524 um2, 56.93% (421 rows)
   * - 66
     - both levels, ``make signoff`` of 9d2a8e5 (run 65's design)
     - partition ``eco3``, stopped; trial round ``eco3m`` on its ``eco2`` with ``holdmove``
     - partition +0.052 (``eco3m``, sign-off's slack check)
     - 0
     - partition 0.024 (``eco3m``)
     - 0
     - not read
     - not recorded
   * - 67
     - both levels, ``make signoff`` from a clean checkout (8a8f42e)
     - GDS, whole sign-off and own checks: fra_port SIGNOFF PASS, creamery_fra FAIL on hold in shift (record of run 68)
     - partition +0.054, top +0.140, flat -0.363
     - partition 0, flat not read
     - partition 0.016, top -0.014 (shift), flat 0.008
     - 0
     - 0 (sign-off)
     - not recorded
   * - 68
     - both levels, ``make signoff`` from a clean checkout (ecb193c)
     - GDS, whole sign-off and own checks: SIGNOFF PASS at both levels, every own check but the budget check (1 of 80 figures) passes (``runs/68-release-1.1-closing-run.rst``)
     - partition +0.031, top +0.353, flat +0.061
     - partition 0, flat 0
     - partition 0.022, top 0.068, flat 0.022
     - 0
     - 0 (sign-off)
     - 833,044 um2, 56.62% (421 rows)
   * - 69
     - ``signoff run --release`` of both levels on run 68's build (b419372)
     - SIGNOFF PASS at both levels, 29 and 31 checks with the record check
     - as run 68
     - as run 68
     - as run 68
     - as run 68
     - as run 68
     - as run 68
   * - 70
     - both levels, ``make handoff`` of d48a52f, the first build on a new machine
     - stopped in the partition's global placement, once the RTL repairs were ready
     - not read
     - not read
     - not read
     - not read
     - not run
     - not recorded
   * - 71
     - both levels, ``make signoff`` from a clean checkout (6cd77f9, the RTL repairs of SUSPEND after a reset and of a cache write meeting the walk)
     - GDS, whole sign-off and own checks: SIGNOFF PASS at both levels, every own check but the budget check (1 of 80 figures) passes (``runs/71-rtl-repairs.rst``)
     - partition +0.061, top +0.226, flat +0.062
     - partition 0, flat 0
     - partition 0.029, top 0.007 (shift), flat 0.023
     - 0
     - 0 (sign-off)
     - 836,573 um2, 56.86% (421 rows)
   * - 72
     - ``signoff run --release`` of both levels on run 71's build (98991fd, with the three-buffer look-ahead, equivalent at four buffers)
     - SIGNOFF PASS at both levels, 29 and 31 checks with the record check; the top's levels check reads the partition's release run
     - as run 71
     - as run 71
     - as run 71
     - as run 71
     - as run 71
     - as run 71
   * - 73
     - both levels, ``make signoff`` from a clean checkout (cc03167, streams with two and three line buffers; same logic at four, new synthesized partition netlist)
     - GDS, whole sign-off and own checks: partition SIGNOFF PASS, top SIGNOFF FAIL on the mutant check alone, every own check but the budget check (2 of 80 figures) passes (``runs/73-stream-line-rate.rst``)
     - partition +0.071, top +0.225, flat +0.086
     - partition 0, flat 0
     - partition 0.029, top 0.080 (shift), flat 0.028
     - 0
     - 0 (sign-off)
     - 835,210 um2, 56.77% (421 rows)
   * - 74
     - ``signoff run --record`` of both levels on run 73's build (6537ab1, with the bench's runs for mutant survivors)
     - SIGNOFF PASS at both levels, 28 and 30 checks
     - as run 73
     - as run 73
     - as run 73
     - as run 73
     - as run 73
     - as run 73
   * - 75
     - both levels, ``make signoff`` from a clean checkout (95c0663, the ``rst_n`` bound)
     - lost with its machine with the top in the flow; the partition had come out as run 73's (``runs/75-stream-start-and-input-budgets.rst``)
     - none
     - none
     - none
     - none
     - none
     - none
   * - 76
     - both levels, ``make signoff`` from a clean checkout (91bbd44, streams on time from their second miss with two and three line buffers; same partition as run 73)
     - GDS, whole sign-off and own checks: SIGNOFF PASS at both levels, flat setup and the budget check (fill bus of ``u_port0``, ``scan_in`` of ``u_port0``) fail
     - partition +0.071, top +0.174, flat -0.075
     - partition 0, flat -0.713
     - partition 0.029, top 0.077 (shift), flat 0.027
     - 0
     - 0 (sign-off)
     - 835,210 um2, 56.77% (421 rows)
   * - 77
     - both levels, ``make signoff`` from a clean checkout (19042db, every partition input that the top's registers launch bounded at its budget)
     - GDS, whole sign-off and own checks: SIGNOFF PASS at both levels, every own check but the budget check (1 of 80 figures) passes
     - partition +0.071, top +0.132, flat +0.083
     - partition 0, flat 0
     - partition 0.029, top 0.073 (shift), flat 0.028
     - 0
     - 0 (sign-off)
     - 835,210 um2, 56.77% (421 rows)
   * - 78
     - both levels, ``make signoff`` from a clean checkout (754fd47, prefetches only into buffers that their fills will find free, waiting tag checks at every count); three earlier tries of 5c424cc, 03a65b4 and 98a3fc6 stopped at placement (setup -1.07 at the room count), after synthesis and at CI's floorplan check
     - GDS, whole sign-off and own checks: SIGNOFF PASS at both levels; the budget check (1 of 80), partition utilization and stream-line-pauses at two and three buffers fail
     - partition +0.061, top +0.279, flat +0.069
     - partition 0, flat 0
     - partition 0.030, top 0.061 (shift), flat 0.027
     - 0
     - 0 (sign-off)
     - 840,824 um2, 57.15% (421 rows)
