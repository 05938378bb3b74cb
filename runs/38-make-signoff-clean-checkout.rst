Whole make signoff from a clean checkout (runs 37 and 38), and RTL freeze
========================================================================

Both runs are ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the repository with an
empty build folder: synthesis, floorplan, placement, clock tree, routing and the ECO rounds of
the partition, its views, the top on those views with its ECO rounds, the whole ``signoff run``
of both levels, then ``make scan-shift xcheck mbist-netlist top-checks``. Threads are pinned
(``FLOW_CORES`` 8, the partition's sign-off with 6 jobs while the top is built). Run 38 took
1 h 26 min from the clone to the top's sign-off verdict.

Run 37 started on commit 5c498b0 and was moved to fb2cd38 (``git pull --ff-only``) while the
partition was being built, before any top stage; fb2cd38 changes only top flow files. Run 38 is
commit c50996f from the start.

.. list-table::
   :header-rows: 1

   * - figure
     - run 37 (5c498b0, fb2cd38)
     - run 38 (c50996f)
   * - partition verdict
     - SIGNOFF FAIL, 26 checks pass
     - SIGNOFF FAIL, 27 checks pass
   * - partition setup (slow, func and mbist)
     - -0.163 ns, 50 endpoints, TNS -3.60 ns, ahb_haddr[20] into u_slave/beat_address[6]
     - -0.091 ns, 14 endpoints, TNS -0.489 ns, ahb_haddr[11] into u_request_table/req_demand_valid
   * - partition hold (fast)
     - 0.033 ns
     - -0.004 ns, 1 endpoint, u_cache_control/write_way[1] into u_tag A_BM[48]
   * - partition mutants
     - 25 of 30 (fail) and control pass
     - 26 of 30 and 16 of 20 (pass)
   * - partition power, cells
     - 38.54 mW, 19,768 synthesized cells
     - 38.54 mW, 19,734 synthesized cells, 401,280 um2 routed
   * - top verdict
     - SIGNOFF FAIL, 27 checks pass
     - SIGNOFF FAIL: mutants, clocks and slack (setup) open, levels open
   * - top setup (slow, func and mbist)
     - -0.258 ns
     - -0.086 ns, 11 endpoints, TNS -0.369 ns, ahb2_hburst[2] into u_port2/ahb_hburst[2]
   * - top hold
     - 0.087 ns
     - 0.118 ns
   * - top clock slew (typ)
     - not read
     - 161.87 ps against 150 ps on 3 pins of u_arbiter (demand_pointer[3] and two more)
   * - top mutants
     - not read
     - 25 of 30 (83.3%, bar 85%), control 15 of 20 (pass)
   * - top power, die
     - 167.87 mW, 7.2904 mm2
     - 167.57 mW, 7.2904 mm2 (3,801.60 x 1,917.72 um)
   * - flat timing (own script)
     - not read
     - setup -0.544 ns (slow, func and mbist; ahb2_hburst[2] into u_port2's data_successor), hold -0.026 ns (fast, func and mbist; the four tag SRAMs' A_BM[48]); shift met (setup 2.232 ns, hold 0.034 ns)
   * - SRAM paths, func (own script)
     - not read
     - 0.740 ns at slow, 4.502 ns at fast (pass, at least 0.365 ns)
   * - utilization, channels, outline, IR (own scripts)
     - not run
     - 55.6% (cells 398,449 um2, SRAMs 423,211 um2, core 1,478,188 um2); channels 20.16 um; 1.982:1; IR drop 0.38% of both levels
   * - scan shift, reset X check, MBIST on the netlists (own scripts)
     - pass
     - pass: 28 chains shifted, no control output unknown, MBIST in 5,132 cycles with all 20 pass bits

In run 38, ``make top-checks`` stopped at the failing flat timing and did not reach the SRAM,
utilization, channel, outline and IR checks; they were run afterwards on the same build with
``make -k sram-slack partition-utilization partition-channels top-outline levels-ir-drop`` and
``make signoff`` now calls each own check with ``-k``. The figures of run 37's top and own checks
were not read before its build folder was lost with the machine. A ``make port-handoff`` of
c50996f in another clone, before run 38, had reported +0.01 ns setup in its ECO rounds on
sign-off's extraction; the whole sign-off of run 38 gives -0.091 ns on the same kind of database.
The ECO script reads sign-off's parasitics with 303 nets of the gated clock trees (names with a
``/``, such as ``clknet_0_u_slave/read_data_clock``) not found (STA-1650), so those trees have no
wire load in the ECO rounds; whether this explains the difference was not checked.

RTL freeze
----------

RTL is frozen at commit c50996f, the RTL of run 38. The partition's and the top's remaining
setup misses are 0.09 ns and their hold miss 4 ps, all of which are for the layout and the ECO
rounds. From here an RTL change needs a reason from a report, a review finding or a failing test,
written in its commit.

Records
-------

``runs/signoff.csv`` holds run 38's recorded figures of both levels. The layout pictures in
``doc/images`` are run 38's final databases (``make port-picture top-picture``).
``doc/test_chains.rst`` was not regenerated from run 38's netlists (``make test-doc``); it gives
run 34's and 35's chain order, and the chain lengths of run 38 are the same (421 or 422 flops a
partition chain, 171 or 172 at the top).
