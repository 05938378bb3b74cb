ECO rounds on matched parasitics, later clocks for input-path registers (run 39)
================================================================================

Run 38 left the partition 0.09 ns short of setup and 4 ps short of hold, while its ECO rounds had
read +0.01 ns on sign-off's extraction of the same database. Two faults in the ECO script explain
that gap, and both are fixed here (commits a81ce7d and 8382abe):

- The script read sign-off's SPEF with ``|`` as the path divider. The clock tree's nets and
  buffers whose names hold an escaped ``/`` (``clknet_0_u_slave/read_data_clock``) were then not
  found: over 1,000 STA-1650 warnings and 427 unannotated drivers on the partition's base. The
  script now reads a copy whose divider is ``/``, which leaves 46 unannotated drivers (nets with
  no load) and no warning.
- The SDC was read before the parasitics. Port delays count from the mean clock arrival at the
  registers, found when the SDC is read, so the reference came 47 ps early. With the SDC read
  after the SPEF, as sign-off does, the same session reads the partition at -0.08 ns where
  sign-off reads -0.077 ns.

With those fixed, the rounds showed the real misses: AHB and fill inputs, which count from the
mean arrival (1.53 ns at slow), into request-table and line-buffer registers clocked at about
1.33 ns. Sizing and pin swaps reached -0.013 ns in the round (``unbuffer`` crashed OpenROAD with a
segmentation fault in ``estimateSlewsAfterBufferRemoval``), and rerouting the resized cells' nets
lost about 0.08 ns after it. A new repair, ``skew``, gives such a register, where its own outputs
keep 0.4 ns, one more buffer of the tree's cell on its clock pin (about 0.1 ns later). The
partition now takes three rounds: eco1 takes out rebuffer chains and copies clock buffers over the
fanout limit, eco2 runs skew, setup and hold on that final tree, and eco3 runs skew and setup for
what is left, then antennas. Antenna repair in the hold round's session had stopped detailed
routing on congested guides (DRT-0352), so it comes in the last round, where 16 nets change.

The bench gained a case that reads across a 128-byte block after a BUSY pause or an unpredicted
last word (commit 33852d0). It catches the top's mutant 16 (u_port0's next-block increment).

How the run was made
--------------------

The levels were built stage by stage in the working checkout with the targets of ``make
signoff`` (``FLOW_CORES`` 8): ``make port-finish``, the partition's ECO rounds and views, the
partition's whole ``signoff run --record`` (6 jobs) while the top was built from synthesis with
``make top-handoff handoff-views``, then the top's whole ``signoff run --record`` and ``make -k
scan-shift xcheck mbist-netlist top-checks``. The partition's rounds were run while the script
was being corrected: its eco1 round came from the first version of the round list (then named
eco2 and renamed, with the same repairs), and eco2 and eco3 were run with the script of commit
7f2d4eb, whose round list ``make port-handoff`` now gives (eco2 before that commit's fix for
buffer names that an earlier round has taken, which changes nothing in eco2). A whole ``make signoff`` from a clean
checkout of the final commit was not run in this pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 38 (c50996f)
     - run 39
   * - partition verdict
     - SIGNOFF FAIL, 27 checks pass
     - SIGNOFF FAIL, 27 checks pass, only setup fails
   * - partition setup (slow, func and mbist)
     - -0.091 ns, 14 endpoints, TNS -0.489 ns
     - -0.049 ns, 11 endpoints, TNS -0.308 ns, fill_line[10] into u_request_table/req_prefetch_line[12]
   * - partition hold (fast)
     - -0.004 ns
     - 0.032 ns
   * - partition mutants
     - 26 of 30, 16 of 20
     - 26 of 30, 15 of 20 (pass)
   * - partition power, cell area, utilization
     - 38.54 mW, 401,280 um2
     - 38.77 mW, 400,881 um2, 55.5% (own script)
   * - top verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL, 27 checks pass: setup and levels open; clocks failed only on the pending row for run 38's clock slew, which nothing failed under (the row is removed); DRC, LVS, antennas, electrical pass
   * - top setup (slow, func and mbist)
     - -0.086 ns, 11 endpoints, TNS -0.369 ns
     - -0.134 ns, 2 endpoints, TNS -0.186 ns, u_port0/req_prefetch_line[3] into u_arbiter/ack[6]
   * - top hold
     - 0.118 ns
     - 0.104
   * - top clock slew (typ)
     - 161.87 ps on 3 arbiter pins
     - within 150 ps (pass)
   * - top mutants
     - 25 of 30
     - 26 of 30, 15 of 20 (pass)
   * - flat timing (own script)
     - setup -0.544 ns, hold -0.026 ns
     - setup -0.382 ns (TNS -30.7 ns), ahb1_htrans[0] into u_port1's data_successor[16]; hold -0.010 ns at fast, u_port1's line buffer into u_way0 A_DIN[53]; shift met
   * - SRAM paths, func (own script)
     - 0.740 ns
     - 1.041 ns at slow, 4.724 ns at fast (pass)
   * - channels, outline, IR (own scripts)
     - 20.16 um, 1.982:1, 0.38%
     - 20.16 um, 1.982:1, 0.42% (partition 0.26%, top 0.16%)
   * - scan shift, reset X check, MBIST on the netlists (own scripts)
     - pass
     - pass

The top's worst setup path moved to the arbiter: ``req_prefetch_line[3]`` of u_port0 is one of
the registers that the partition's ``skew`` repair clocks later, and its clock-to-output in the
partition's timing view grew with it. The skew repair checks the register's output paths against
the partition's own output budget, not against the top's path behind it. The partition's remaining
misses are registers of the same kind that did not fail at the start of a round (the repair
selects only failing endpoints), and the loss when the resized cells' nets are routed again.

Not done
--------

- A selection of skew registers with some margin, and a check of their output paths through the
  top, were not tried.

``doc/test_chains.rst`` was regenerated from run 39's netlists (``make test-doc``) and the layout
pictures in ``doc/images`` come from run 39's final databases.
