RTL repairs: SUSPEND after a reset, a cache write that meets the walk, and streams with fewer line buffers (run 71)
====================================================================================================================

Simulations at the block's pins on d48a52f showed three faults in the RTL. Two
change both levels' netlists (SUSPEND at the top, the valid bits in the
partition), so run 71 rebuilt both levels from a clean checkout of 6cd77f9 with
``make signoff SIGNOFF_FLAGS=--record``. The third repair is confined to
``LINE_BUFFERS`` below four and leaves the delivered partition's logic as it
is, which ``make port-equiv`` proves, so it landed after the run on the same
build. Each fault has a bench run that fails before its repair and passes
after it.

SUSPEND after a reset
---------------------

A reset cuts off a read in the array, and the flash port stands in for it with
a busy counter of 15 wait states, so that no read launches before the 16th
edge after release. ``array_busy`` masks that stand-in as a discarded read,
which is right for the arbiter's merges and the INVALIDATE drain, since its
word is never captured. It was also the only input of the link decoder's
SUSPEND condition, so a SUSPEND offered in the first cycle after release moved
at the third edge after release, while the abandoned read was still running in
the array. A sequencer that starts a program or erase when SUSPEND moves would
have started it during an array read.

The flash port now gives ``array_active`` as well, every read in the array with
the stand-in, and SUSPEND waits for it alone. A SUSPEND offered in the first
cycle after release moves at the 18th edge after release, two edges after the
stand-in's capture, as after any read.

``+test=suspend_after_reset`` cuts a lone read off with W of 15, 11, 7 or 3 and
a reset of two or three cycles starting one to three cycles after the launch
(24 cases). On d48a52f's RTL the SUSPEND moved at the third edge after release
in each of the 16 cases that ran before the run stopped at its 40th error, twelve of them
with the read still in the array::

    ERROR cycle 50: SUSPEND moved at F+8 with the read of 0b728 launched at F (W = 15) in the array until F+16, rst_n low from F+1 for 2 cycles and released at F+5
    ERROR cycle 50: SUSPEND offered in the first cycle after release moved 3 edges after release, not 18 (W = 15, rst_n low from F+1 for 2 cycles)

On 6cd77f9 every case moves at the 18th edge (``suspend after reset: 0 misses
in 24 cases``).

A cache write that meets the walk
---------------------------------

The walk reads the tag word of set X at edge T, compares it in the next cycle
and clears at T+2. A cache write whose tag write falls at T+1 sets its valid
bit one edge later, so at T+2 the pending set and the walk's clear meet. The
update applied the set and then the clear, computed from the tag word that the
write had just replaced, so the clear won and the new line was lost. The
comment over that block said that the set wins. The walk's clear now skips the
way that the pending set sets in that set.

``+test=walk_meets_write`` makes a line of the invalidated sector the victim of
set 24, 40 or 56 and writes a new line N of another sector into its way at
eight points around the walk's visit of the set (24 cases). On d48a52f's RTL
three cases lost N, one in each set::

    ERROR cycle 2152: set 24 port 1: line 13558 accepted at T+14 after the INVALIDATE of sector 150 offered at T was read again at A+13 with 1 flash reads, expected a hit by A+4

On 6cd77f9 every second read of N hits by A+4. ``make port-equiv`` applies the
same edit to release 1.0's copy before its proof
(``tests/cases/equiv_walk_write.sed``, 13,074 points).

Streams with fewer than four line buffers
-----------------------------------------

The stream detector kept three lines requested ahead whatever
``LINE_BUFFERS`` was. With four buffers the line being read and the three
ahead fit. With fewer, a prefetched line arrived while every buffer was held
by the line being read, an unread prefetch or a line owing its cache write,
and the fill was dropped or took the buffer of the next line that the stream
would read. The stream then fell back to demands and read most lines twice.

At three buffers the detector now keeps two lines ahead, and three from a miss
of an accepted beat of the stream until the stream enters its next line. At
four or more buffers the code is the original. ``make port-equiv`` still
passes, and the flow's synthesized partition netlist of a9243a5 equals run
71's except for the source-line attributes, so run 71's layout stands for the
final RTL.

Two buffers are not repaired. A line holds its buffer from its fill until its
cache write ends, about ten cycles, and two buffers at four cycles a line
allow eight. Three attempts at two buffers were measured:

- One line ahead still lost fills and gave 6.6 cycles a line at W = 4.
- Releasing a buffer in the cycle in which its write finishes changed
  little (7.8 to 7.3 cycles a line at W = 0).
- Writing prefetched lines into the cache from their capture, pacing the
  look-ahead by a W measured from acknowledge to fill, and never letting a
  prefetch fill take an unread line just ahead of the stream gave 4.0 to
  4.055 cycles a line at two buffers and 4.0 at three. It changes which lines
  the cache holds (a prefetched line that is never read takes a way), failed
  ``+test=random +seed=1`` and ``+test=invalidate`` at two buffers, and
  changed the delivered partition's synthesized netlist (proven equivalent,
  not identical), so it was not taken.

``+test=stream_line_rate`` (one stream of 60 new lines as INCR16, INCR4 and
SINGLE reads, held to max(4, W+1) + 0.1 cycles a line) at each count, with
``make -f tests/tests.mk stream-line-rate`` and the extra bench:

.. list-table::
   :header-rows: 1

   * - ``LINE_BUFFERS``
     - d48a52f, W = 0 to 5
     - a9243a5, W = 0 to 5
   * - 2
     - 9.236, 10.545, 11.855, 13.418, 5.000, 6.000
     - unchanged (fails at W of 3 or less)
   * - 3
     - 12.000, 14.000, 4.000, 4.000, 5.000, 6.000
     - 4.000, 4.000, 4.327, 4.327, 5.000, 6.000 (fails at W = 2 and 3)
   * - 4
     - 4.000, 4.000, 4.000, 4.000, 5.000, 6.000
     - unchanged
   * - 5, 6
     - as at four
     - as at four

Run 71
------

Run 71 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
6cd77f9 with an empty build folder (09:25 to 13:29 UTC, 243 min, 8 flow
threads, exit 2). It took more than twice run 68's 108 min because other work
ran on the machine beside it. Both levels end SIGNOFF PASS, flat timing is
met in every mode at both corners, and every own check passes but the budget
check::

    SIGNOFF PASS fra_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS creamery_fra: 30 passed; not applicable: frozen, rebuilt, faults, record
    test_in      u_port0    0.000  -0.044  -0.044  scan_in[5], shift fast FAIL
    BUDGET CHECK FAIL: 1 class and placement figures over their budgets

The budget miss is run 68's, on the same pin, 0.015 ns smaller. The top's
hold of 0.007 ns is at fast in shift, ``ahb3_hburst[2]`` into ``u_port3``
(0.045 ns in func).

.. list-table::
   :header-rows: 1

   * - figure
     - run 68 (ecb193c)
     - run 71 (6cd77f9)
   * - partition setup / hold (ns)
     - +0.031 / 0.022
     - +0.061 / 0.029
   * - top setup / hold (ns)
     - +0.353 / 0.068
     - +0.226 / 0.007
   * - flat setup at slow / hold at fast / shift hold (ns)
     - +0.061 / 0.022 / 0.073
     - +0.062 / 0.023 / 0.031
   * - functional SRAM paths (ns)
     - 0.747
     - 0.693
   * - budget figures over
     - 1 of 80 (-0.059 ns)
     - 1 of 80 (-0.044 ns)
   * - partition cells (synthesized), utilization
     - 20,429, 56.62%
     - 20,719, 56.86%
   * - top cells (synthesized)
     - 6,031
     - 5,949
   * - power, partition / top (mW)
     - 39.42 / 169.45
     - 39.59 / 169.46
   * - IR drop of both levels
     - 0.29%
     - 0.28%
   * - bench: hit, miss, contended miss (cycles), stream (beats a cycle)
     - 4, 13, 32, 0.801
     - 4, 13, 32, 0.801

The walk's new exception adds 290 cells to the partition. Port equivalence,
the SRAM fault runs, buffer replacement (12 cases), scan shift of 28 chains,
the reset X check, MBIST on the netlists with its five fault cases,
utilization, channels (20.16 um), outline (1.990:1), IR drop of both levels and
the hand-off read-back pass.

Run 72
------

Run 72 is ``signoff run --release`` of both levels on run 71's build, in a
checkout of 98991fd, which adds run 71's ``runs/signoff.csv``, the stream
detector change, the bench runs and the ``port_report`` setting. The partition
ran first (6 threads, 12:57 to 13:21 UTC), and the top (8 threads, from 13:26)
read the partition's release run through ``-D
port_report=build/signoff/release_fra_port/report.json``. A
trial of the top's levels check against run 71's own partition run had
failed, as it should::

    fail fra_port: build/signoff/fra_port/report.json says PASS, but changed since: rtl/fra_port.sv, rtl/fra_port_stream_detector.sv

Both levels pass the release bars, the ``record`` check among them (13:26 to
13:47 UTC for the top)::

    SIGNOFF PASS fra_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS creamery_fra: 31 passed; not applicable: frozen, rebuilt, faults
    pass fra_port: build/signoff/release_fra_port/report.json says PASS

A release run does not count the extra bench, so the partition's draw counts
mutant 32 (the walk's new exception stuck on), which
``+test=walk_meets_write`` kills outside release runs: 26 of 30 and 17 of 20
at the partition, 26 of 30 and 14 of 20 at the top, every bar met. The
survivors are explained in the testbench's README. On the same commit ``make
extra-runs`` passes, and ``make stream-line-rate`` passes at 5 and 6 buffers
and fails at 2 and 3, as the table above gives.

What was not run
----------------

``make integration-figures``, ``make view-margins`` and ``make view-compare``
were not run on run 71's build, so the integration notes keep release 1.0's
figures. The model-checking runs (``make model``) were not made, since
``rumur`` is not installed here and no protocol rule of the models changed:
the pipeline model's prefetches are free stimulus for any line, so the
three-buffer look-ahead is inside what it covers. The repaired three-buffer
and two-buffer configurations were simulated only, with no synthesis or
timing.
