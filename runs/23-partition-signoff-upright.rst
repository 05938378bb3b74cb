Sign-off of the partition on upright columns
============================================

The partition of run 22 (step e, RTL with the way-pair and MBIST-compare modules) was filled,
reported and streamed to GDS, its hand-off views were written one corner per session, and the
whole sign-off ran on it::

   signoff run signoff/fra_port.toml -j 8 --out build/signoff/fra_port --record

It ended ``SIGNOFF FAIL fra_port`` after 18 minutes. Routing, DRC, LVS and antennas are now
clean, where run 15 on the strips had 13,090 router violations, 2,813 DRC markers and 823 LVS
shorts. Most of the checks that fail do so only because their rows in the pending list were
still those of run 15, and the list was brought up to date from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15 (strips)
     - run 23 (columns)
   * - router violations
     - 13,090
     - 0
   * - DRC markers
     - 2,813
     - 0
   * - LVS
     - 823 shorts
     - clean
   * - antenna nets over the ratio
     - 100
     - 0
   * - setup WNS, slow, func (ns)
     - -2.781
     - -1.450 (246 endpoints)
   * - hold WNS, fast, func (ns)
     - -0.262
     - -0.083 (33 endpoints)
   * - recovery, slow (ns)
     - -0.209
     - met
   * - port skew (ns)
     - 0.511
     - 0.306
   * - clock slew, typical (ps)
     - 302.8
     - 74.1
   * - mean clock arrival, slow (ns)
     - 1.87
     - 1.75
   * - slew misses at slow
     - 173 pins
     - 222 pins
   * - utilization (sign-off)
     - 65.7%
     - 56.6%
   * - power, workload (mW)
     - 38.8
     - 38.0
   * - static IR drop
     - 0.19%
     - 0.15% (1.8 mV)
   * - mutants, all and control
     - 23/30, 12/20
     - 26/30, 16/20
   * - gate-level runs
     - all fail
     - all pass

What still fails
----------------

All timing and slew misses lie on nets into the SRAMs, which the skipped repairs at global
routing (run 22) left as the router found them::

   fail setup/func/slow_1p08V_125C: -1.4496 ns (at least 0),
     u_cache_control/write_word[0]$_DFFE_PN0P_/Q to u_way2/g_way.u_macro/A_DIN[30];
     246 of 5797 endpoints miss, by 77.7 ns in all
   fail hold/func/fast_1p32V_m40C: -0.083088 ns (at least 0),
     u_line_buffers/g_buffer[2].buffer_data[143]$_DFF_P_/Q to u_way1/g_way.u_macro/A_DIN[15]
   fail slew/func/slow_1p08V_125C: 222 pins over; worst u_way2/g_way.u_macro/A_BIST_BM[43]
     2.783 ns (at most 0.5952)

Each write-data bit is one net to the same pin of all four ways, in two channels, so it crosses
two columns. The worst slews are on SRAM inputs held by tie cells: the floorplan ties them
before the SRAMs are placed, and the placer left some tie cells hundreds of microns from their
pin. The scan inputs ``scan_in[0]``, ``[2]``, ``[3]`` and ``[4]`` still reach their first scan
flop with no buffer.

The sign-off read of the own target scripts on this database: partition utilization 56.4%
(``make partition-utilization``, pass). The read paths of the SRAMs were not separated from the
input paths in this run.

Not done in this run
--------------------

The ECO stage that repairs these nets on the routed database (``flow/scripts/port_route_repair.tcl``)
was written after this run and is recorded separately. No RTL freeze is declared.
