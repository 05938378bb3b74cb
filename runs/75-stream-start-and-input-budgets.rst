Streams from their second miss with two and three line buffers, and the top held to the partition input budgets (runs 75 to 77)
=================================================================================================================================

Two faults were open on 62a1ce8. With two line buffers, and with three after
some histories, a stream started late and read lines twice, although
``+test=stream_line_rate`` passed on its mean rate from the sixth line. And run
73's layout missed the ``rst_n`` budget of ``u_port0`` (3.518 ns against 3.5
ns), which runs 68 and 71 had met. The RTL repair (9c2cc13) changes only the
generate blocks for fewer than four buffers; the constraint repair (95c0663,
then 19042db) changes the top's flow. Both levels were laid out again from a
clean checkout: run 75 was lost with its machine, run 76 closed ``rst_n`` but
missed a fill-bus budget that run 73 had met and flat timing, and run 77 is
the closing run.

Streams with two and three line buffers
---------------------------------------

The interface document (AHB-Lite slave) gives a stream one line every
max(4, W+1) cycles from its detection, with any allowed number of line
buffers. With fewer than four buffers a line holds its buffer about eight
cycles, from its fill to the end of its cache write, so at four cycles a line
each fill has a window of one cycle. cc03167's steady state met it, its start
did not:

* At two buffers and W = 0 the first prefetch was raised in the cycle of the
  second demand's acknowledge, so line 3's fill came a cycle before line 1's
  buffer was released and was lost, and line 5's after it: lines 3 and 5 were
  read twice and the stream was 9 cycles late.
* A check ahead of an unread line that an earlier stream had left behind kept
  the cache check waiting in ``CHECK_DECIDE``; the next stream's second demand
  line started its check a cycle late, its buffer was released a cycle late,
  and the next fill was lost (W = 1 to 3 after another stream).
* At W = 2 and 3 the detector kept one line ahead from the stream's start
  until it entered line 2, and allowed the third line only once a lookup had
  reached the third or last word of a line, which a demand line, served
  without lookups, never gives.
* That state and the measured acknowledge-to-fill count were kept from an
  earlier stream, so a stream at W = 0 or 1 after one at W = 3 raised three
  lines at once at three buffers.

9c2cc13 spaces the stream's requests four cycles apart at two and three
buffers, the first in the cycle after the acknowledge of its second demand, so
that each fill comes as the buffer two lines back is released; keeps two lines
ahead, three when the last acknowledge-to-fill count was four or five, and
gives that count up after seven cycles; and checks ahead only lines of the
stream. The interface document's look-ahead paragraphs and design review P4
follow. The Murphi models track neither the detector nor the check ahead.

``+test=stream_line_steps`` (78 streams: fresh at W = 0 to 5 in three burst
styles, and a stream at each W after one at each other W on the same port)
holds every line from the third to max(4, W+1) cycles after the line before
and every line to one flash read. ``make -f tests/tests.mk stream-line-steps``
runs it at two to six buffers on copies of the RTL:

.. list-table::
   :header-rows: 1

   * - buffers
     - 62a1ce8: worst step at W = 0 to 5, streams missed, lines read twice
     - 9c2cc13
   * - 2
     - 12, 13, 9, 10, 5, 6; 52 of 78; 54
     - 4, 4, 4, 4, 5, 6; 0; 0
   * - 3
     - 7, 8, 4, 5, 5, 6; 17 of 78; 4
     - 4, 4, 4, 4, 5, 6; 0; 0
   * - 4 to 6
     - 4, 4, 4, 4, 5, 6; 0; 0
     - 4, 4, 4, 4, 5, 6; 0; 0

``+test=stream_line_rate`` gives 4.000 cycles a line at W = 0 to 3, 5.000 and
6.000 at W = 4 and 5 at two to six buffers (cc03167: 4.018 and 4.055 at two
buffers, W = 0 and 1). Every other bench run passes on copies of 9c2cc13's RTL
at two and three buffers but ``+test=contended``, whose set-up does not occur
with fewer buffers, and ``+test=sram_fault``, which runs under its own top.

At four buffers the partition elaborates as before, and ORFS's synthesized
database of 9c2cc13 is bit-identical to run 73's (``1_synth.odb`` sha1
a0400c1d); run 76's final partition equals run 73's too (``6_final.odb`` sha1
6b3ad862).

Partition input budgets at the top
----------------------------------

Each partition's view gives its inputs setup arcs for what its own logic
needs, and the top's flow timed the partition inputs only against those arcs,
which allow more than the budgets of ``sdc/fra_port/budgets.sdc``: about 1.1 ns
more on ``rst_n``, whose arc is the reset tree's recovery. In run 73 four
``sg13g2_buf_2`` repeaters (0.6 ns slews) carried ``rst_n`` 1.7 mm from the
synchronizer, clocked 0.27 ns after the partitions' registers, to ``u_port0``.

95c0663 bounds each partition's ``rst_n`` from the synchronizer's clock pin at
its budget less 0.4 ns, with the view's setup arc added back. Run 76 showed
that the cause was not ``rst_n``'s alone (below), and 19042db bounds every
partition input that the top's registers launch, the fill bus, the request
acknowledges, ``ctl_*`` and ``rst_n``, each at its class's maximum budget less
0.4 ns. The AHB and test inputs, which come from the block's ports with the
input delays that the budgets were made from, keep their constraints. On run
76's top netlist and parasitics with the views at slow, only ``u_port0``'s fill
bus read under the new bound (``fill_line[5]`` -0.333 ns); every other class
and placement read +0.21 ns or more.

Run 75
------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 95c0663, started
at 21:48 UTC on 25 December. The machine it ran on was replaced at about 23:20
with the run under way: its partition was routed (``6_final.odb`` equal to run
73's by sha1) and passing its sign-off checks, its top in the flow. It left no
figures.

Run 76
------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 91bbd44 (the
RTL of 9c2cc13 and the ``rst_n`` bound of 95c0663) with an empty build folder,
started at 23:35 UTC (8 flow threads). The partition was routed by 00:10 and
the top by 00:38; both levels end SIGNOFF PASS::

    SIGNOFF PASS fra_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS creamery_fra: 30 passed; not applicable: frozen, rebuilt, faults, record

``make budget-check`` on its final netlists (run beside the own checks, into
a folder of its own) met ``rst_n`` in every placement (``u_port0`` 2.379 ns
against 3.5) and read ``scan_in[5]`` at -0.050 ns, but missed a figure that run
73 had met, and flat timing missed setup::

    fill_in      u_port0    3.100   3.393  -0.293  fill_line[5], shift slow FAIL
    test_in      u_port0    0.000  -0.050  -0.050  scan_in[5], shift fast FAIL
    func slow_1p08V_125C setup -0.075
    func slow_1p08V_125C setup_tns -0.713

The path runs from ``u_flash_port/fill_line[5]`` through ``u_port0``'s fill
compare into its request table. At global routing the flow's fanout repair
split the net of ``place8300`` (nine loads and the partition antenna cell)
with one ``sg13g2_buf_1``, ``fanout9075``, that drives eight loads, 0.25 pF, at
1.58 ns of slew (1.20 ns of delay at slow). The views met that path, so no
later repair touched it: the cause of the ``rst_n`` miss, at another class.
Run 73's top, laid out before the ``rst_n`` bound changed the flow's course,
met the fill budget and flat setup (+0.086 ns); its build was not kept, so
whether it held such a buffer was not read (19042db's message says it had
none, which rests on those figures alone).

The run went on with the own checks (exit 2, at 01:43): port equivalence
(13,074 points), the SRAM fault runs, buffer replacement, the extra runs,
``make stream-line-rate`` at 2, 3, 5 and 6 buffers, ``make stream-line-steps``
at 2 to 6 buffers (worst steps 4, 4, 4, 4, 5 and 6 cycles at W = 0 to 5 at
every count, no line read twice), scan shift of 28 chains, the reset X check,
MBIST on the netlists with its five fault cases, SRAM slack (0.673 ns),
utilization (56.77%), channels, outline, IR drop of both levels (0.25%) and
the hand-off read-back pass; flat timing (-0.075 ns at slow in func and mbist)
and the budget check (2 of 80) fail. Top setup on the views was +0.174 ns
against run 73's +0.225 ns.

Run 77
------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 19042db (run
76's design with every partition input that the top's registers launch
bounded) with an empty build folder, 01:08 to 03:37 UTC (149 min, 8 flow
threads, exit 2 from the budget check alone), for its first 35 minutes beside
``.ci/run`` on the same commit (which passed). The partition came out bit for
bit as in runs 73 and 76 (``6_final.odb`` sha1 6b3ad862). Both levels end
SIGNOFF PASS::

    SIGNOFF PASS fra_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS creamery_fra: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check passes but the budget check, which misses one figure, the
earliest test input of ``u_port0`` (``scan_in[2]``, and ``scan_in[5]`` at the
same value)::

    test_in      u_port0    0.000  -0.058  -0.058  scan_in[2], shift fast FAIL
    BUDGET CHECK FAIL: 1 class and placement figures over their budgets

The maxima are met in every placement: ``rst_n`` of ``u_port0`` at 2.342 ns
(3.5), the fill bus at 2.368 ns (3.1), ``ctl_*`` at 2.912 ns (3.95), the
acknowledges at 1.942 ns (3.3). On the top's final netlist with the flow's
extraction and the views at slow, ``fill_line[5]`` now reaches ``u_port0``
1.72 ns after the launching register's clock pin through ``sg13g2_buf_4`` and
``sg13g2_buf_8`` repeaters (3.05 ns in run 76, through ``fanout9075``), and
every bounded input reads +0.62 ns or more against its bound.

.. list-table::
   :header-rows: 1

   * - figure
     - run 73 (cc03167)
     - run 76 (91bbd44)
     - run 77 (19042db)
   * - partition setup / hold (ns)
     - +0.071 / 0.029
     - +0.071 / 0.029
     - +0.071 / 0.029
   * - top setup / hold (ns)
     - +0.225 / 0.080
     - +0.174 / 0.077
     - +0.132 / 0.073
   * - flat setup at slow / hold at fast / shift hold (ns)
     - +0.086 / 0.028 / 0.078
     - -0.075 / 0.027 / 0.076
     - +0.083 / 0.028 / 0.077
   * - functional SRAM paths (ns)
     - 0.673
     - 0.673
     - 0.673
   * - budget figures over
     - 2 of 80 (``rst_n`` 3.518, ``scan_in[5]`` -0.057)
     - 2 of 80 (fill 3.393, ``scan_in[5]`` -0.050)
     - 1 of 80 (``scan_in[2]`` -0.058)
   * - top power (mW), IR drop of both levels
     - 169.09, 0.26%
     - 168.98, 0.25%
     - 168.80, 0.26%
   * - bench: hit, miss, contended miss (cycles), stream (beats a cycle)
     - 4, 13, 32, 0.801
     - 4, 13, 32, 0.801
     - 4, 13, 32, 0.801

The top's setup path is ``u_port0/req_demand_line[16]`` into
``u_flash_port/flash_addr[14]`` at slow; its hold is 0.073 ns in shift and 0.108
ns in func at fast (``scan_in[3]`` into ``u_port0``).

The own checks that pass: port equivalence (13,074 points), the SRAM fault
runs, buffer replacement, the extra runs, ``make stream-line-rate`` at 2, 3, 5
and 6 buffers, ``make stream-line-steps`` at 2 to 6 buffers (worst steps 4, 4,
4, 4, 5 and 6 cycles at W = 0 to 5 at every count, no line read twice), scan
shift of 28 chains (171 to 422 flops), the reset X check, MBIST on the
netlists with its five fault cases, flat timing, SRAM slack, utilization
(56.77%), channels (20.16 um), outline (1.990:1), IR drop of both levels and
the hand-off read-back.

The mutant check drew the same mutants as run 74 and left the same survivors
(partition 28 of 30 and 17 of 20, top 26 of 30 and 15 of 20; ``tb/README.rst``,
Mutant survivors).

The figures of ``runs/signoff.csv``, the top's picture and the chain tables
come from run 77 (``make top-picture test-doc``); the partition's picture is
the same as run 73's.
