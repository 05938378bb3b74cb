Creamery-FRA design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show, each with its failing case (R1 to R14). A second
review of the same plan, also made from the requirements and the plan alone,
added four cases (S1 to S4). The model checking of the link and fill protocol
then found four faults in the fixed rules (M1 to M4), each with a
counterexample. After the first full pass the partition's floorplan changed
from horizontal SRAM strips to upright columns, and that floorplan was reviewed
again in the same way, from the requirements and the revised plan alone (F1 to
F4). Every finding led to a fix now in the specification and the
Creamery-FRA interface document, or to the reason for none. The runs named ``test=`` are runs of the
top-level testbench.

The reviewers also recomputed and accepted the outline, the fill bus delay
(about 1.5 ns over 1.9 mm), the ``ctl_*`` path from the east end, the arbiter
launch, the ECC decode, the tag compare with way select, the pin counts, the
scan chain lengths, the MBIST cycle count and the IR drop shares. Those delays
are estimates until placed timing replaces them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - serious
     - Every lookup enabled all five SRAMs even when a line buffer held the
       line. A stream then needed eight SRAM cycles per five-cycle line, the
       cache writes fell behind until every buffer waited on one, and the
       stream settled at 0.5 beats per cycle.
     - A line-buffer match found before the SRAMs latch keeps A_MEN low, and
       the free cycles carry the cache writes.
     - test=stream at the chosen value (4) and, on a copy of the RTL, at
       ``LINE_BUFFERS`` = 2 (``make -f tests/tests.mk stream-two-buffers``,
       0.801 beats per cycle in run 27), test=buffers with an assertion that
       no fill finds every buffer waiting on a write
   * - R2
     - serious
     - A single request channel per port let a waiting prefetch hide the port's
       own demand. With all four ports missing, the last demand completed after
       37 to 48 cycles, or never while the other ports kept missing.
     - Separate demand and prefetch channels, each held until its own
       acknowledge, with demands served first.
     - test=contended, test=workload with three ports missing while the fourth
       streams
   * - R3
     - serious
     - With two lines requested ahead, each raised after its lookup, the next
       launch came a cycle late on every line and a stream reached 0.75 beats
       per cycle.
     - Three lines are kept requested ahead, each raised from the predicted or
       accepted address as it enters a new line.
     - test=stream
   * - R4
     - serious
     - A master paused an INCR hit with IDLE after two beats and then sent
       NONSEQ to the predicted address. HRDATA already held a later beat, and
       the read completed with the wrong word. BUSY, or HREADY held low by
       another slave, did the same.
     - A predicted result is used only if its beat was accepted by the edge
       that loads HRDATA. Otherwise the predictions are flushed and the beat is
       looked up again.
     - test=random with IDLE and BUSY gaps and HREADY held low by a second
       slave
   * - R5
     - serious
     - Prediction stopped at the end of a burst. Back-to-back INCR4 hits
       reached 0.67 beats per cycle and sequential SINGLE reads less.
     - Prediction continues sequentially after a burst until an address
       differs.
     - test=hit with INCR, WRAP4, back-to-back INCR4 and sequential SINGLE
       reads on all four ports
   * - R6
     - serious
     - Lookups waited for the 64-cycle invalidation walk, so a hit took about
       68 cycles and a miss about 77.
     - The walk yields the tag SRAM to accepted lookups, and a lookup into the
       sector counts as a miss until the walk ends. Clearing the whole cache
       instead was rejected because it drops every other sector's lines.
     - test=invalidate with hits on all four ports during a walk, and the
       pipeline model of Model checking
   * - R7
     - serious
     - INVALIDATE dropped the sector's requests, so a demand waiting through a
       suspend was never launched and the DMA hung. Held predictions and
       pending cache writes survived it and returned pre-program data after
       RESUME.
     - Every request is kept. The sector's line buffers with their writes and
       all held predictions are dropped, and the walk starts only once the
       sector's reads in flight have reached the buffers.
     - test=invalidate with a demand waiting during a suspend and a prediction
       held across a program, the two models of Model checking, each
       counterexample as a testbench case
   * - R8
     - serious
     - Entering or leaving MBIST could put an SRAM access next to a change of
       A_BIST_EN, which the SRAM forbids. The valid bits also survived March,
       so a fetch could return the test background with OKAY.
     - ``mbist_en`` is registered in each partition, the SRAMs are idle one
       cycle on each side of the change, and the exit clears the valid bits,
       pseudo-LRU bits and predictions.
     - test=mbist followed by traffic without reset, with the SRAM wrapper's
       assertion on the idle cycles
   * - R9
     - minor
     - A reset during a data phase let the stalled beat complete with OKAY and
       reset data, and an asynchronous assertion changed HREADYOUT and
       ``link_ready`` in mid-cycle.
     - The reset is synchronized for assertion and release, and a data-phase
       flag without reset ends an open data phase with ERROR after release.
     - test=reset in mid-traffic on every interface, with an access in the
       first cycle after release
   * - R10
     - minor
     - A reset during an erase forgot the SUSPEND, and the first miss read the
       array mid-erase.
     - Reset leaves the block suspended with 15 wait states until the
       sequencer sends CONFIG and RESUME.
     - test=reset during a suspend
   * - R11
     - minor
     - A CONFIG that lowered the wait states under a read in flight captured
       the word before the array had it.
     - Each read loads its wait states into its own counter at launch.
     - test=config with reads in flight
   * - R12
     - minor
     - The contended case could not start with a prefetch launched at A+4,
       because demands loaded at A+3 win that launch.
     - The case is defined with the prefetch launched at A+3, which gives 32
       cycles.
     - test=contended
   * - R13
     - minor
     - Six line buffers give about 2,760 flops in a partition, more than six
       chains of 450 hold.
     - ``LINE_BUFFERS`` stays within what the chains hold, 5 by estimate, and
       the synthesized flop count decides.
     - flop count at the first synthesis, the chain check after scan insertion
       and the scan shift simulation
   * - R14
     - minor
     - The plan gave the SRAM read path 1.4 ns of slack without the 5% derate
       on the macro (1.27 ns), and left out that A_DIN needs 0.41 ns of hold at
       the fast corner.
     - Figures corrected. The specification also gives the slow-corner holds
       (1.05 ns on A_DIN and A_BM), and short paths into the SRAMs get delay
       cells in both corners.
     - placed timing of the SRAM paths in func mode, then sign-off timing of
       both levels at the slow and fast corners
   * - S1
     - serious
     - A buffer whose write was done could be refilled between a lookup's
       match and the HRDATA load, so a read returned another line's word with
       OKAY, or a cached line was sent to the flash.
     - A buffer is not reused while its write is pending or while any lookup
       in the pipeline or a waiting beat has matched it.
     - test=buffers with fills arriving during matched lookups
   * - S2
     - serious
     - A request-table match kept the SRAMs off, so cached lines behind an
       active stream were served at flash speed, and during a SUSPEND a CPU
       stalled on a cached line.
     - Only a line-buffer match keeps the SRAMs off. A request-table match
       reads them, completes at A+4 on a hit and waits for the fill only on a
       miss.
     - test=hit with a stream running into cached lines, also across a
       SUSPEND
   * - S3
     - serious
     - INVALIDATE without SUSPEND stopped every launch during the walks, and a
       miss in another sector completed after about 73 cycles.
     - Only launches and merges into the sector wait, and cache writes of
       other sectors take their tag cycle ahead of the walk.
     - test=invalidate with a miss in another sector during a walk, held to
       14 cycles
   * - S4
     - serious
     - A cache write interrupted by MBIST went on after exit and set the valid
       bit of a way that held March data. Once its buffer was reused, a read
       returned the background with OKAY.
     - The exit also clears every line buffer and pending write, and the
       victim's valid bit is cleared before its first data word is written.
     - test=mbist entered with a write half done, then a reread after the
       buffer is reused
   * - M1
     - serious
     - A buffer whose line owed no cache write but was not in the cache (a
       line with an uncorrectable word, one captured with the cache disabled,
       or one written and since evicted) fitted none of the reuse classes. Once
       every buffer held such a line, each fill was dropped, the waiting beat
       raised its demand again, and the port hung.
     - A buffer may be reused once it owes no write and no lookup or waiting
       beat has matched it. A fill takes an empty buffer, then the least
       recently used one that is not an unread prefetch, then the least
       recently used unread prefetch.
     - both models under ``make model``, and the directed case of finding 1 in
       test=config
   * - M2
     - serious
     - With the cache disabled, demand-fetched lines still owed a write that
       could not start, so their buffers were never reused. After
       ``LINE_BUFFERS`` misses the fill of the next miss was dropped on every
       try, and its beat never completed.
     - While ``ctl_cache_enable`` is low a captured line owes no write, and a
       write that has not started when it falls is dropped.
     - the message model under ``make model``, and the directed case of
       finding 2 in test=config, which holds seven misses with the cache
       disabled to the miss latency
   * - M3
     - serious
     - A line captured at A+2, after the second compare, retired its request,
       so the miss at A+3 raised a new demand. Its fill put the line into a
       second buffer, and with a program between the two reads the output mux
       merged two versions of the line.
     - At A+3 a miss raises a demand only if its line is in no buffer and has
       no request-table entry. A line captured after the second compare serves
       the beat as a waiting beat, which completes at A+5.
     - the pipeline model under ``make model``, and the directed case of
       finding 3 in test=buffers
   * - M4
     - serious
     - During an INVALIDATE drain, a demand loaded while its line was on the
       fill bus lost its entry to that fill but stayed unacknowledged on its
       channel until the word moved. The port's next miss, in any sector,
       waited for the whole walk.
     - A request into the sector whose line is on the fill bus is still merged
       during the drain. Other launches and merges into the sector wait.
     - the pipeline model under ``make model``, and the directed case of
       finding 4 in test=invalidate, which fails on the arbiter before the fix
       (the next miss took 84 cycles) and passes with it (13)
   * - F1
     - serious (estimate)
     - At 0.1 ns per 100 um of buffered wire, ``ctl_*`` from a link decoder
       at the east end reaches ``u_port0`` about 3.4 mm away in about 4.0 ns,
       over its 3.3 ns budget, and ``ctl_done`` and the MBIST results back
       to the top miss theirs in the same way.
     - None in the plan. The wire figure is an estimate, and the placed and
       routed top measures these paths against the partition's budgets with
       its own timing views. A miss there moves the link decoder beside the
       arbiter or adds a register stage.
     - the top's setup check in every mode (run 24)
   * - F2
     - minor
     - The four channels measure 365.28 um together, not 365.60.
     - Corrected in the plan. The track count stands.
     - plan
   * - F3
     - minor
     - Placed 10.08 um from the north die edge, the partitions would leave a
       band of 351.54 um and put the eight rows for the AHB wires south of
       them.
     - The plan gives the partitions' lower edge (y = 274.68 um since run 29) and the
       eight rows between them and the north edge.
     - the floorplan check of ``make flow-ci`` at the top
   * - F4
     - minor
     - The plan did not say that strap pitches count per net, nor name
       VDDARRAY!. Read as alternating straps, 11 um could miss the tag's
       VDDARRAY! band of 18.9 um, and 50.4 um could leave a channel without
       a strap of one net.
     - The plan gives the pitches per net and names the three SRAM supply
       pins. The grid over a column later changed to Metal5 straps along
       every sixth row of supply pins, and one strap joins VDD! and
       VDDARRAY!, which share a row.
     - the sign-off power-grid check of the partition (run 23)

Release 1.1 work order
----------------------

The work order for release 1.1 (the kit's cell library 0.1.4 and partition port budgets that each
level meets alone) was checked in one more pass against the requirements and release 1.0 as it
landed. Each of its five faults (V1 to V5) was confirmed against the project's files, and the
order was changed before the work began.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - V1
     - serious
     - A register on the request channels ahead of the arbiter makes a miss
       10+W = 14 cycles with no margin. A demand loaded at A+3 for the line
       then on the fill bus reaches the arbiter one cycle after that line
       has left the bus, and the draining sector blocks it for the whole
       walk (model checking finding 4).
     - A structural change on the request path would first go into both
       Murphi models and get a finding here. None was made: the request
       outputs were worked by port buffers and the budget (6.2 ns). The RTL
       changes of release 1.1 move late selects to the ends of their paths
       in the slave, the line buffers and the request table's pick; they
       change no cycle. One more change stops a line that arrived with the
       cache disabled from being written into the cache later, as the
       interface document requires. ``make port-equiv`` proves the partition
       equal to release 1.0's RTL with that change applied to both.
     - the locked bench and its latency figures in the closing run (hit 4,
       miss 13, contended miss 32 cycles) and ``make port-equiv``; ``make
       model`` was not run, since no protocol changed
   * - V2
     - serious
     - A budget check counted from the top's mean register arrival, while
       the partition's SDC counts from the partition's own (2.752 ns against
       2.841 ns at slow in run 50, 2.891 ns for ``u_port3``). A ``u_port3``
       output could pass such a check and miss flat timing by 0.139 ns.
       Checking maximum budgets only, in func and mbist, would also miss hold
       at fast in shift, the one boundary miss with 0.1.4.
     - ``make budget-check`` counts each placement from its own partition's
       register mean, checks the latest arrivals at slow against the
       maximum budgets and the earliest at fast against the minimum ones,
       in func, mbist and shift.
     - ``make budget-check`` in the closing run (the runs table and the
       plan's Timing budgets give its figures), and its bad input (request
       budget narrowed to 4.0 ns), which fails in all four placements
   * - V3
     - serious
     - The top's SDC already derates every cell delay by 5%, and that
       reaches the clock-to-output arcs of the partition's views. Folding the
       derate into those arcs too would count it twice, adding 0.11 to
       0.14 ns to ``u_port0``'s request arc.
     - The delay arcs stay as written. The setup and hold check arcs, which
       lack the derate, get a margin per port class in the integration
       notes, measured by ``make view-margins``.
     - ``make view-margins`` and ``make view-compare`` (top on the views
       against flat timing per interface) on run 56's build; not run again
       on the closing build (run 68)
   * - V4
     - serious
     - A 'tool:' row leaves a level open, and a release run allows nothing
       open, so a fallback for a sign-off command that cannot read 0.1.4
       could never finish. It would also have shown only after hours of
       building.
     - The first step was ``signoff run --only slack`` of both levels on
       release 1.0's build with 0.1.4 corner entries. The command read
       0.1.4, so no fallback was needed.
     - run 53
   * - V5
     - minor
     - A CI check on which Liberty the logs name would test the build
       scripts, while the files that still named the platform's copy were
       flow/top_checks.mk and flow/view_checks.mk.
     - No log check. Those two files read the kit's Liberty like the rest,
       and the README lists which Liberty, LEF and SRAM files each tool
       reads.
     - the README's list, and flat timing and the view read-back in run 68

RTL repairs after run 68
------------------------

Simulations at the block's pins on the RTL of run 68 found three faults in the
RTL (P1 to P3), on run 73's RTL one more in the repair of P3 (P4), and on run
77's RTL a fault of every buffer count with a slower or pausing master (P5).
Each was worked through the interface document and the RTL, and each repair has
a bench run that fails before it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - P1
     - serious
     - With W = 15, a read launched at F and ``rst_n`` low in cycles F+2 and
       F+3, a SUSPEND offered in the first cycle after release moved at F+9,
       seven edges before that read's data time. The stand-in for a read cut
       off by a reset was masked as discarded, and the SUSPEND condition read
       only the masked flag, so a program or erase could start during an
       array read.
     - SUSPEND waits for every read in the array, the stand-in included, and
       moves at the 18th edge after release at the earliest. The arbiter's
       merges and the INVALIDATE drain keep the masked flag.
     - test=suspend_after_reset (extra bench and ``make -f tests/tests.mk
       extra-runs``), run 71
   * - P2
     - serious
     - A cache write whose tag write fell at the edge after the walk's tag
       read of its set lost its line: the walk's clear, computed from the
       replaced tag, was applied after the write's pending valid-bit set.
       The line missed at A+13 instead of hitting.
     - The walk's clear skips the way that a pending set sets in that set.
     - test=walk_meets_write, ``make port-equiv`` with the same edit applied
       to release 1.0's copy, run 71
   * - P3
     - serious
     - With two or three line buffers a stream read each line about three
       times at low wait states (12.0 cycles a line at three buffers and
       W = 0, 13.4 at two and W = 3), because three lines requested ahead
       arrived while every buffer was held and the fills were dropped or
       took the next line's buffer.
     - With fewer than four buffers a line held its buffer about ten cycles
       from its fill to the end of its cache write, where four cycles a line
       on two buffers allow eight. The tag check of a prefetched line now
       starts ahead of its first read and waits with its compare, so the
       write follows the read at once and the buffer is free eight cycles
       after the fill; only read lines are written, as before. The stream
       detector keeps two lines ahead and times the third from the measured
       acknowledge-to-fill time, spaces requests four cycles apart at two
       buffers and holds them while every buffer holds an unread line of the
       stream, and a prefetch fill no longer takes an unread line of the
       stream. Four buffers keep three lines ahead, and their partition is
       proven equal to release 1.0's with the P1 and P2 edits (``make
       port-equiv``); its synthesized netlist differs, so both levels were
       laid out again (run 73).
     - test=stream_line_rate at four buffers (extra bench), and at 2, 3, 5
       and 6 buffers on copies of the RTL (``make -f tests/tests.mk
       stream-line-rate``), runs 73 and 74
   * - P4
     - serious
     - After P3's repair a stream with two buffers still started late. At
       W = 0 line 3's fill came a cycle before line 1's buffer was released,
       and lines 3 and 5 were read twice (stream 9 cycles late). At W = 2
       and 3 line 3 was requested only when the lookup entered line 2. With
       three buffers, a stream at W = 0 or 1 after one at W = 3 read a line
       twice. The mean rate from the fifth line on hid all of it.
     - With fewer than four buffers the first prefetch of a stream waits
       for the cycle after the acknowledge of its second demand, and
       requests are spaced four cycles apart, so every fill comes as the
       buffer two lines back is released. The third line ahead is allowed
       from the last acknowledge-to-fill count alone, and a count that sees
       no fill ends after seven cycles, so nothing is kept from an earlier
       stream. Only lines of the stream are checked ahead, so that a check
       waiting for a line an earlier stream left unread no longer delays the
       check of the next demand line by a cycle. Four buffers are unchanged.
     - test=stream_line_steps at 2 to 6 buffers (``make -f tests/tests.mk
       stream-line-steps``), runs 76 and 77
   * - P5
     - serious
     - A stream whose master read more slowly than the stream, or paused once,
       lost prefetched lines and read them again. With four buffers at W = 0
       one pause of two cycles before a line's first beat had three lines read
       twice and the stream end 21 cycles late. With two buffers a master
       reading a line every six cycles at W = 0 got one every 14, with most
       lines read two or three times.
     - A fill could arrive before the buffer meant for it was free. At every
       count a prefetch is now raised only while the buffers that its fill
       will find free outnumber the open requests, and a tag check whose data
       step is busy waits with its compare, so that the writes keep up after a
       pause. With fewer than four buffers the rate needs the buffer
       of the line being read, so a fill may take that line once it is
       written into the cache, and with two buffers at W of 2 or more one
       request goes beyond the free buffers. Those counts still miss the rule
       after pauses (Open items in the README).
     - test=stream_line_pauses at 2 to 6 buffers (``make -f tests/tests.mk
       stream-line-pauses``), ``make port-equiv`` with the same edits applied
       to release 1.0's copy, run 78
