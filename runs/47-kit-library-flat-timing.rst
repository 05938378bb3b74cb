Flat timing with the kit's cell library 0.1.4 (run 47, outside sign-off)
==========================================================================

The flow, the ECO rounds and sign-off read the standard-cell Liberty of the flow's IHP SG13G2
platform, revision 0.1.3. The kit's own copy is revision 0.1.4, whose pin capacitances are ranges
(setup takes the largest, hold the smallest). A chip that times the block with 0.1.4 will see
it slower. This run reads run 42's final netlists and sign-off's parasitics of both levels with
0.1.4 in every mode at both corners (``make flat-timing-kit-library``, the flat timing script with
``FLAT_CELL_LIBRARIES`` set to the kit's library folder). It is an analysis, not a check: the
design is built and signed off with 0.1.3.

Run 42's partition is the one that the committed configuration builds. Its top differs from the
committed one after global routing (the diode step of run 45), which moves no path named below.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 0.1.3 (ns)
     - setup, 0.1.4 (ns, TNS)
     - hold, 0.1.3 (ns)
     - hold, 0.1.4 (ns)
   * - func and mbist, slow
     - +0.024
     - -0.148 (-10.69)
     - 0.142
     - 0.093
   * - func and mbist, fast
     - +2.051
     - +2.046
     - 0.031
     - -0.007
   * - shift, slow
     - +2.737
     - +2.706
     - 0.248
     - 0.157
   * - shift, fast
     - +5.533
     - +5.514
     - 0.045
     - -0.011

The 0.1.3 figures are run 42's ``make flat-timing``. Functional SRAM paths read 0.423 ns at slow
with 0.1.4 (0.548 ns with 0.1.3), still over the specification's 365 ps.

Worst paths with 0.1.4::

   func, slow:  u_port0/u_stream_detector/current_line[3] to u_port0/u_request_table/entry_line[45], slack -0.15
   func, fast:  u_port2/u_line_buffers/g_buffer[0].g_word[1].word_data[31] to u_port2/u_way3 (A_DIN), slack -0.01
   shift, fast: ahb3_htrans[0] to u_port3/u_slave/reshape, slack -0.01

The setup path lies inside a partition: the stream detector's next-line increment, a ripple of
NAND2 and NAND3 stages (2.6 ns), then three ``buf_1`` repair buffers into the request table. With
0.1.4 every stage carries more load and the path is about 5% slower, as in run 41's analysis
(``reshape`` into ``issue[26]``, -0.133 ns). The hold misses are a line-buffer word into a way
SRAM's data input and an AHB input into the slave's ``reshape`` register in shift, where 0.1.3
leaves 31 and 45 ps. Closing against 0.1.4 needs the flow and sign-off to read it, and about
0.15 ns more on the partition's slowest internal paths.

Not run: the typ corner, and this analysis on run 46's build.
