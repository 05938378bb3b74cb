Both levels signed off from a clean checkout (run 40)
=====================================================

Run 39 left the partition 0.049 ns short of setup on input-path registers that its ECO rounds
had not clocked later, and the top 0.134 ns short on a path from one of those registers into the
arbiter. Two commits answer it:

- fcecb96, partition and top ECO rounds: ``skew`` takes registers within ``ECO_SKEW_MARGIN``
  of failing (0.08 ns in eco2, 0.05 ns in eco3), not only failing ones; setup is repaired by
  sizing alone, since a swapped pin no longer matches the SPEF read for its net (in run 39 eco3's
  swaps slowed a NOR4 by 0.05 ns once routed); a new repair, ``debuffer``, takes out a buffer that
  is the only load of another buffer close by, on paths within the same margin (two on the fill
  path into the prefetch line, in eco2). The top repairs setup in every round with 0.10 ns of
  margin (``TOP_ECO_SETUP_MARGIN``), where run 39 repaired it in the first round only.
- bc2cc82, top: a first ``make signoff`` of fcecb96 from a clean checkout met setup and hold at
  both levels, but the top's clocks failed. The tree builder had hung four leaves of registers
  that stand east of the band's middle (flash port, arbiter, link) on the west half of its tree,
  1.2 mm away: behind the halfway buffers of ``clockwire``, ``flash_addr[1]`` and ``flash_rd``
  came 0.516 ns after the mean clock arrival (port skew, at most 0.5 ns) and ``flash_addr[8]``
  read 164.26 ps of slew at typ (at most 150). ``clockwire`` now first groups the loads over
  800 um from their driver by place and clocks each group from a compact leaf within 300 um
  through a buffer of its own (eight groups of one to four registers here); the loads that stay
  get the halfway buffer as before. The same commit removes the pending rows for setup of both
  levels and for levels, which that first run had shown to be met (a pending row under which
  nothing fails fails its check).

How the run was made
--------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of bc2cc82 with an empty build folder
(``FLOW_CORES`` 8, ``JOBS`` 8, ``PORT_SIGNOFF_JOBS`` 6): 77 min 42 s. The first build of
fcecb96, made the same way (83 min 40 s), is the one whose top clocks failed; its partition is
identical to this run's (the same netlist, slack, power and area figures). The top's rounds of
bc2cc82 were tried first on that first build's top base and checked with ``signoff run --only
parasitics,slack,clocks,electrical`` (clocks pass, setup +0.104 ns, hold +0.120 ns), the figures
this run then gave.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 39
     - run 40
   * - partition verdict
     - SIGNOFF FAIL, 27 checks pass
     - SIGNOFF PASS, 28 checks pass
   * - partition setup (slow)
     - -0.049 ns, 11 endpoints
     - +0.047 ns, ``fill_line[13]`` into a line-buffer clock gate
   * - partition hold (fast)
     - 0.032 ns
     - 0.032 ns, ``u_cache_control/write_word[1]`` into ``u_way3`` ``A_ADDR[1]``
   * - partition mutants, coverage
     - 26 of 30, 15 of 20
     - 27 of 30, 16 of 20; with the bench of 45893c9, 28 of 30, 16 of 20; lines 98.4%, branches 98.5%
   * - partition power, cell area, utilization
     - 38.77 mW, 400,881 um2, 55.5%
     - 38.93 mW, 401,280 um2, 55.6% (own script: cells 398,056 um2 without fill, SRAMs 423,211 um2, core 1,478,188 um2)
   * - top verdict
     - SIGNOFF FAIL, 27 checks pass
     - SIGNOFF PASS, 30 checks pass, levels among them
   * - top setup (slow)
     - -0.134 ns, 2 endpoints
     - +0.104 ns, ``u_port0/req_demand_line[7]`` into ``u_flash_port/flash_addr[15]``
   * - top hold (fast)
     - 0.104 ns
     - 0.120 ns, ``ahb3_htrans[0]`` into ``u_port3`` in shift
   * - top clocks
     - pass
     - pass (first build of fcecb96: port skew 0.516 ns, slew 164.26 ps)
   * - top mutants, coverage, power
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20; with the bench of 45893c9, 27 of 30, 15 of 20; lines 98.6%, branches 98.7%; 169.61 mW
   * - flat timing (own script)
     - setup -0.382 ns, hold -0.010 ns
     - setup -0.320 ns (TNS -16.0 ns), ``ahb0_htrans[0]`` into ``u_port0``'s ``data_successor[12]``; hold -0.011 ns at fast, ``u_port0``'s line buffer into ``u_way0`` ``A_DIN[53]``; shift met (hold 0.042 ns)
   * - SRAM paths, func (own script)
     - 1.041 ns
     - 1.041 ns at slow, 4.724 ns at fast (pass)
   * - channels, outline, IR of both levels (own scripts)
     - 20.16 um, 1.982:1, 0.42%
     - 20.16 um, 3,801.60 x 1,917.72 um (1.982:1), 0.41% (partition 0.26%, top 0.15%)
   * - scan shift, reset X check, MBIST on the netlists (own scripts)
     - pass
     - pass: 28 chains of 171 to 422 flops, 10,798 flops; MBIST 5,132 cycles, 20 pass bits

``make signoff`` ends with an error because ``make flat-timing`` fails; every other own check
passes.

Flat timing against the top on the views
----------------------------------------

The top, timed on the partition's views, reads ``ahb0_htrans[0]`` into ``u_port0`` at +0.114 ns;
flat timing reads the same path at -0.320 ns. What was measured:

- ``write_timing_model`` ignores the SDC's derates: a view written with the 5% early and late
  derates and one written with none in the same session gave the same arcs to the digit
  (``ahb_htrans[0]`` setup 1.68627 and 1.69873 ns at slow). The views' setup arcs are scalars,
  with no input-slew axis. The partition alone reads the path at +0.073 ns with its derates.
- In flat timing the input's launch reference is a register whose late arrival carries the
  derate over both levels' trees (2.91 ns late against a mean of 2.73 ns), and the capture
  register's early arrival carries it too: 0.20 ns more than in the partition alone, where the
  tree is 1.47 ns long.
- The top's input buffer and the hold delay cell on that input take 0.38 ns of the 0.3 ns that
  the partition's 3.6 ns input budget leaves for the top's wire.

Clock balance is not the cause: flat timing puts the partitions' register means at 2.67 to
2.83 ns and the top's at 2.71 ns (global mean 2.73 ns). The flat hold miss is inside the
partition, 43 ps worse than the partition alone reads it (0.032 ns). Closing flat timing needs a
partition with about 0.4 ns more on its AHB input paths, or views that carry the derates; neither
was tried in this run.

Bench cases after the run
-------------------------

Two mutants that this run's mutant draws left alive got bench cases (commit 45893c9):
``u_link.sector_in_flight`` inverted (top survivor 6) and a stuck bit of the request table's
compare against the stream detector's candidate (partition survivor 30). The invalidate run now
checks that no INVALIDATE moves sooner than on an idle flash, that a read of its own sector holds
``ctl_invalidate`` until the cycle after its fill, and that a word held over a reset takes its full
walk. The buffers run checks that the three lines requested ahead of a stream are still read once
after its port has left for another stream. Each mutant, applied by hand to a copy of the RTL,
ends its run with ``BENCH FAIL``, and all twelve runs pass on the RTL (Verilator built at -O0).

The whole ``signoff run --record`` of both levels was then run again on this run's build with
the new bench, from a checkout of 45893c9 (``-j 14``, the partition first in 11 min, then the top in 18 min):
``SIGNOFF PASS`` at both levels with the same layout figures, the partition's mutants at 28 of
30 and 16 of 20, the top's at 27 of 30 and 15 of 20. ``runs/signoff.csv`` comes from these
runs.

Not done
--------

- The other survivors (partition 2 and 4, top 3 and 5, all above the bars) got no new bench
  case. ``tb/README.rst`` gives, for those that were looked at, why the pins do not show them.
- ``make signoff`` was not run again after the records of this run were written; the records,
  the pictures in ``doc/images`` and ``doc/test_chains.rst`` (``make test-doc``) come from this
  run's build.
