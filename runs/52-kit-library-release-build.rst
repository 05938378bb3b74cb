Flat timing of release 1.0 with the kit's cell library 0.1.4 (run 52, outside sign-off)
=======================================================================================

This is an analysis outside sign-off. The flow, the ECO rounds and both levels' sign-off read the
standard-cell Liberty of the flow's IHP SG13G2 platform, revision 0.1.3, while the kit's own copy
is revision 0.1.4, whose pin capacitances are ranges. Run 52 is ``make -j6
flat-timing-kit-library`` on run 50's build, the build of release 1.0 (78741f9): flat timing of
both levels' final netlists with sign-off's parasitics and the kit's 0.1.4 cells, in every mode at
both corners (22:55 to 22:56 UTC). The SRAM views are the same in both cases.

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow, 0.1.3 (run 50)
     - setup, slow, 0.1.4 (ns, TNS)
     - hold, fast, 0.1.3 (run 50)
     - hold, fast, 0.1.4 (ns)
   * - func
     - +0.025
     - -0.134, -5.57
     - 0.024
     - -0.013
   * - mbist
     - +0.025
     - -0.134, -5.57
     - 0.024
     - -0.013
   * - shift
     - +2.411
     - +2.381
     - 0.051
     - -0.013

Setup at fast and hold at slow keep more than 0.07 ns in every mode. The functional SRAM paths
read 0.734 ns at slow with 0.1.4 (0.846 ns with 0.1.3), over the specification's 365 ps.

Worst paths with 0.1.4::

  func.slow_1p08V_125C:  ahb0_haddr[20] to u_port0/u_line_buffers/unread[3]$_DFFE_PN0P_, slack -0.13
  func.fast_1p32V_m40C:  u_port0/u_line_buffers/g_buffer[1].g_word[0].word_data[13]$_DFF_P_
                         to u_port0/u_way2/g_way.u_macro, slack -0.01
  shift.fast_1p32V_m40C: ahb3_htrans[0] to u_port3/u_slave/reshape$_DFF_PN0_, slack -0.01

These are the same endpoints that bound flat timing with 0.1.3. With 0.1.4, setup takes the
largest pin capacitance of each range and hold the smallest, so every stage of these paths is a few
percent slower for setup and faster for hold, and the margins of 0.025, 0.024 and 0.051 ns that
0.1.3 leaves are used up. Run 47 read run 42's build the same way (-0.148 ns setup, -0.011 ns
hold). Closing against 0.1.4 needs the flow and sign-off to read it, and about 0.14 ns more on the
AHB inputs into the line buffers' state.

Not run: 0.1.4 was not read by either level's own sign-off, and the partition alone was not timed
with it.
