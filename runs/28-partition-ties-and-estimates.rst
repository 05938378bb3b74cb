Partition with tie cells at their pins and estimates matched to extraction
==========================================================================

Run 23 left 222 SRAM input pins over the slew limit. Reading its database against sign-off's
extraction showed two causes. The floorplan ties SRAM inputs before the SRAMs are placed, one
tie cell a pin, and the placer left those cells where it liked: way 2's ``A_BIST_BM[43]`` was
held by a tie cell 670 um away, across two columns, with 634 fF of wire behind a tie cell's weak
output. And the flow's wire estimates read low. Over all nets the extracted wire capacitance was
1.37 times the placement estimate (median net 1.19, clock nets 1.24, nets above 100 fF 1.7), so
the repairs before routing saw no slew miss on the long SRAM nets.

We changed four things in the partition's flow (commit ``579a38a``):

* Every tie cell that holds an SRAM pin is fixed beside that pin at the floorplan, in the pin's
  row or the nearest one with room, beyond the read registers (601 tie cells).
* The flow's wire capacitance is the platform's times 1.15 on signal wires and 1.2 on clock
  wires (``flow/scripts/port_rc.tcl``). A first try at 1.35 everywhere (variant ``v5``) left the
  placed partition 0.7 ns slower after the tree than sign-off had found run 23, so it was
  dropped.
* Before legalization the partition is repaired for slew once more with the signal wire
  capacitance at 1.7 times the platform's, where only long nets miss (103 buffers).
* Unread scan inputs get their own port buffer when the chains are stitched.

The flow then ran from the floorplan as variant ``v6s`` with the stock settings of the committed
configuration, and was adopted as ``base``. A copy with the repairs at global routing turned on
(``v6``) was stopped after 35 minutes of timing repair at -1.2 ns. The whole sign-off ran with
``--record``::

   signoff run signoff/fra_port.toml -j 8 --out build/signoff/fra_port --record

It ends ``SIGNOFF FAIL fra_port`` with 26 checks passed, electrical failed and slack open.

.. list-table::
   :header-rows: 1

   * - figure
     - run 23
     - run 28
   * - global route overflow
     - 2,660
     - 299
   * - global route wirelength
     - 3.08 m
     - 2.39 m
   * - detailed routing
     - 52 min, 0 violations
     - 23 min, 0 violations
   * - DRC, LVS, antennas
     - clean
     - clean
   * - setup WNS, slow, func (ns)
     - -1.450 (246 endpoints)
     - -1.289 (234 endpoints)
   * - hold WNS, fast (ns)
     - -0.083 (33 endpoints)
     - -0.288 (731 endpoints)
   * - slew misses at slow
     - 222 pins
     - 49 pins
   * - scan inputs without a buffer
     - 4
     - 0
   * - cell area
     - 381,851 um2
     - 396,403 um2
   * - power, workload
     - 38.0 mW
     - 38.2 mW
   * - mutants, gate-level runs, coverage
     - pass
     - pass

What still fails::

   fail setup/func/slow_1p08V_125C: -1.2888 ns (at least 0),
     u_slave/lookup_address[7]$_DFF_P_/Q to u_way2/g_way.u_macro/A_MEN; 234 of 5797 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.28787 ns (at least 0),
     u_stream_detector/last_miss_line[6]$_DFFE_PN0P_/Q to
     u_line_buffers/g_buffer[3].buffer_data[237]$_DFF_P_/SCD; 731 of 5797 endpoints miss
   fail slew/func/slow_1p08V_125C: 49 pins over; worst u_way2/g_way.u_macro/A_BIST_DIN[36] 2.176 ns

* Setup. The worst paths now end on the ways' control inputs. The cache control stands east of
  the tag column, so the way control nets of ways 0 to 2 cross one to three columns on
  Metal5, where global routing detours (the net to way 2's ``A_MEN`` had about 4.4 mm of guides
  for 450 um between its ends). The request table's demand clock gate, early in the tree,
  misses its enable check by 1.05 ns (a separate report from the same database and
  parasitics; run 23 had 0.63 ns there, under the SRAM paths).
* Hold. The line buffers' clock gates hang on one net of the tree with 411 fF, and their
  branches arrive about 0.45 ns later than the flow estimated, so scan inputs (``SCD``) and
  ``fill_data`` inputs into those registers miss hold at every corner. The flow had repaired
  hold to 0.08 ns on its own estimate. Run 23's tree did not have this skew, so it came with the
  new wire estimates; the tree's nets were not compared one by one.
* Slew. The remaining misses are MBIST background and write data nets that reach several pins
  of one SRAM from a driver across the columns (way 2's ``A_BIST_DIN[36]`` to ``[48]`` on one
  net), and way control nets.

The own utilization script now fails: 57.4% (cells 393,855 um2 and SRAMs 423,211 um2 over a core
of 1,422,276 um2) against 56% within a point, where run 23 had 56.4%. The new repairs added
about 3.7% of cell area, and 56% needs a core 2.6% larger (1,459,000 um2, eleven more rows).
Not done: an ECO round against the extracted parasitics.
