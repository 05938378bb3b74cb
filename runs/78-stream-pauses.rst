Streams through a slower or pausing master (run 78)
===================================================

On 028e11f a stream kept its rate only while its master read without a break.
A master that read more slowly than the stream, or paused once, made
prefetched lines be thrown away and read again. With four buffers, the
configuration that is laid out, one pause of two cycles at W = 0 before line
10's first beat had lines 13 to 15 read twice and the stream end 21 cycles
late. With two buffers a master that read a line every six cycles at W = 0
got one every 14, and 25 of 30 lines were read two or three times. The repair
changes the partition at every buffer count, so both levels were laid out
again from a clean checkout (run 78).

Cause
-----

A prefetched line's fill could arrive before the buffer meant for it was free
of its cache write. The fill was then dropped (fewer than four buffers) or took
the least recently used unread line (four or more), and one of the two lines
was read from the flash again. Two things let the fills run ahead of the
buffers.

* The detector kept three lines requested ahead of the line being read, and
  with fewer than four buffers spaced them four cycles apart from the second
  demand's acknowledge, whatever the master did. During a pause the predicted
  lookups enter the next line two cycles before its first beat is accepted, so
  the requests moved two cycles earlier against the reads.
* With four buffers a tag check that found the data step busy went back and
  read its tag word again. After a pause the check came round out of step with
  the data step, and the writes ran at about one line in seven cycles, behind
  a master reading one in four. In the first trace lines 0x1600c to 0x1600f
  all owed their writes when line 0x16010's fill arrived.

Repair
------

Commits 5c424cc to 754fd47 (interface document, Line buffers, requests and the
cache; design review P5):

* A prefetch is raised only while the buffers that its fill will find free
  outnumber the open requests (the demand and the prefetch entries). A buffer
  counts when it is empty, when its line has been read, no lookup or beat
  holds it and it owes no write or is in the data step of one, or when it
  holds an unread line prefetched before the current stream started (a mark
  that each stream start clears). The counts are registered, with a prefetch
  raised in the same cycle counted as open.
* A tag check whose data step is busy waits with its compare, kept up to date
  by tag writes into its set, at every count (before, with fewer than four
  buffers only).
* With fewer than four buffers the rate needs the buffer of the line being
  read before its last beat, so that line counts too, the counts are compared
  in the cycle that forms them, and a prefetch fill may take that line once
  it is written into the cache. A demand fill that finds only unread lines
  keeps the stream's next line. With two buffers and a measured
  acknowledge-to-fill count of four or more (W of 2 and more) one request is
  raised beyond the free buffers, because a fill then comes more than two
  lines' reads after its request.

``make port-equiv`` proves the four-buffer partition equal to release 1.0's with
the same changes applied to its copy as five edit scripts (13,129 points).

Run 78 was started four times from a clean checkout; only the last went on.

=========  ========  ===========================================================
try        commit    stopped because
=========  ========  ===========================================================
1          5c424cc   setup -1.07 ns at the partition's placement repair, into
                     ``u_request_table/entry_valid`` and ``entry_line`` (run
                     77 at the same step: -0.30 ns, into ``scan_out[0]``): the
                     room count, formed in the cycle of the raise, led the
                     buffer compares into the request table
2          03a65b4   after synthesis: the next commit's selection of an
                     in-cycle count for fewer than four buffers changed the
                     four-buffer netlist (21,521 cells against 21,468)
3          98a3fc6   CI's floorplan check: 712,229 um2 of instances against
                     705,790 for 028e11f, an expected routed utilization of
                     57.29% over the 57.0% bound at the 421 rows that the die
                     allows; the distance compares of the room count and of a
                     keep-ahead allocation at four buffers were most of it
4          754fd47   the closing run (below); 707,301 um2, expected 56.77%
=========  ========  ===========================================================

In try 3 the keep-ahead allocation (a prefetch fill never taking an unread
line of the stream's next four, with a lost fill restarting the requests) also
applied at four buffers. It went back to fewer than four buffers, where it was
before: with the room count a prefetch fill at four buffers finds a free
buffer in every case of the bench, and a dropped fill would be read again as
much as a displaced line.

Bench
-----

``+test=stream_line_pauses`` (``make -f tests/tests.mk stream-line-pauses``) has
72 paced streams (1 to 6 IDLE cycles a line, after each INCR4 burst or after
the second of four SINGLE reads) and 336 streams with one pause of 1 to 14
cycles before one beat of line 10, at W = 0 to 5. From the third line each
line's last beat must come at most max(4 + I, W + 1 + J) cycles after the line
before's (I the IDLE cycles between the two, J those after the line's first
beat when its read launched W+1 cycles after the line before's), and every
line must be read once.

.. list-table::
   :header-rows: 1

   * - buffers
     - 028e11f: worst step less limit at W = 0 to 5; paced, paused streams missed; lines read twice
     - 754fd47
   * - 2
     - 8, 10, 12, 14, 15, 16; 59, 298; 2,700
     - 3, 3, 12, 14, 11, 12; 38, 254; 791
   * - 3
     - 0, 1, 12, 11, 3, 3; 22, 190; 346
     - 3, 3, 3, 3, 3, 2; 2, 150; 0
   * - 4
     - 8, 10, 12, 14, 15, 0; 0, 68; 104
     - 0 at every W; 0, 0; 0
   * - 5
     - 8, 10, 12, 14, 15, 0; 0, 17; 42
     - 0 at every W; 0, 0; 0
   * - 6
     - 8, 10, 12, 14, 0, 0; 0, 16; 41
     - 0 at every W; 0, 0; 0

``+test=stream_line_steps`` and ``+test=stream_line_rate`` keep their figures at
every count (worst steps 4, 4, 4, 4, 5, 6; 4.000 cycles a line at W of 3 or
less). At two and three buffers the registered counts cost two buffers a cycle
a line at W = 1 (worst step 5), which is why those counts compare in the cycle.
Trials without the request beyond the free buffers kept every line read once
at two buffers but lost the rate at W of 2 and more (worst steps 5, 5, 6, 6 at
W = 2 to 5), and counting only lines that no beat holds lost it at three
buffers too (5, 6, 7 at W = 1 to 3). A fill that takes a written line the
master has paused in costs that line three cycles when the master resumes,
since the beat after a pause takes the four-cycle path of a cache hit; with
two buffers at W of 2 and more the request beyond the free buffers loses its
fill when the master pauses before the first beat of the line two before it.
Those misses stay listed (``fra_port_stream_pauses``).

Closing run
-----------

Run 78: ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of 754fd47
with an empty build folder, 07:15 to 09:38 UTC (143 min, its first 35 beside CI on the same commit). Both levels end
SIGNOFF PASS:

=====================================  ==============  ==============
figure                                 run 77          run 78
=====================================  ==============  ==============
partition setup, slow                  +0.071 ns       +0.061 ns
partition hold, fast                   0.029 ns        0.030 ns
partition synthesized cells            20,858          21,178
partition routed utilization           56.77%          57.15%
top setup on the views, slow           +0.132 ns       +0.279 ns
top hold, fast (shift / func)          0.073 / 0.108   0.061 / 0.104
flat setup, slow (func, mbist)         +0.083 ns       +0.069 ns
flat hold, fast / in shift             0.028 / 0.077   0.027 / 0.059
functional SRAM paths, flat            0.673 ns        0.469 ns
budget check misses                    1 of 80         1 of 80
earliest test input, u_port0           -0.058 ns       -0.038 ns
latest ``rst_n``, u_port0              2.342 ns        2.315 ns
latest fill bus, worst placement       2.368 ns        2.728 ns
mutants, partition (all / control)     28/30, 17/20    27/30, 17/20
mutants, top (all / control)           26/30, 15/20    26/30, 15/20
=====================================  ==============  ==============

The own checks pass but three. ``make partition-utilization`` fails at
57.15% against its window of 56.0% to 57.0%: the partition's routed cells
grew to 417,613 um2 (411,999 in run 77), and the die goal keeps the core at
421 rows. ``make budget-check`` misses the earliest test input of ``u_port0``
as before, at -0.038 ns, and meets every maximum. ``make stream-line-pauses``
fails at two and three buffers (Bench, above). Every other own check
passes: ``make port-equiv`` (13,129 points), ``sram-faults`` (5 cases),
``buffer-replacement`` (12 cases), ``extra-runs``, ``stream-line-rate`` and
``stream-line-steps`` at two to six buffers, ``stream-line-pauses`` at four to
six, ``scan-shift`` (28 chains), ``xcheck``, ``mbist-netlist`` (5,132 cycles,
all 20 pass bits, and the two stuck-bit cases), flat timing in every mode at
both corners, SRAM slack, channels (20.16 um), outline (3,801.60 x 1,910.16
um), IR drop of both levels (0.32%: partition 0.21%, top 0.11%) and
``handoff-checks``. The make target ends with exit status 2 for the three
failing checks.

The partition's routed utilization is listed as ``fra_port_utilization``; the
trimmed RTL of try 4 was sized by the floorplan check's estimate (56.77% to
56.87%), which undershot the routed growth of this layout. No further try was
made in the time left.
