Streams with two and three line buffers, and both levels laid out again (runs 73 and 74)
========================================================================================

With fewer than four line buffers a stream read each line about three times at
low wait states (issue 26, fault 3). Commit cc03167 repairs that for two and
three buffers. Its logic for four or more buffers is the same, which ``make
port-equiv`` proves, but the flow's synthesized partition netlist is not:
every added net, even one left dangling at four buffers, changed what ABC made
of the partition (20,858 cells against run 71's 20,719, in trials at 4 and 8
threads, where an unchanged checkout gave run 71's netlist again). So run 73
laid out and signed off both levels again from a clean checkout, and run 74
signed them off once more on its build with the bench of 6537ab1.

Cause and repair
----------------

A line held its buffer from its fill to the end of its cache write. A
prefetched line owed its write only from its first read, and the write then
took three cycles of tag check (tag read, wait for the read register, decide)
before its four data words. At four cycles a line that is ten cycles a line
per buffer, and two buffers allow eight. The stream detector also kept three
lines requested ahead whatever the buffer count, so fills found every buffer
held and were lost, or took the unread line that the stream read next.

With fewer than four buffers (generate blocks of ``fra_port_cache_control``,
``fra_port_line_buffers`` and ``fra_port_stream_detector``):

* The tag check of the next unread clean prefetched line starts while no line
  owes a write, after the walk and predicted lookups, and waits in
  ``CHECK_DECIDE`` with its compare, brought up to date by tag writes into its
  set. Its write starts only after a beat has read the line, so only read
  lines are written, as before. In steady state the buffer is free eight
  cycles after its fill.
* The stream detector keeps two lines ahead and times the third from the
  measured acknowledge-to-fill time (four cycles at W = 2, five at W = 3),
  spaces requests four cycles apart at two buffers, raises none while every
  buffer holds an unread line of the stream, and restarts once per line that
  the stream enters after a lost fill.
* A prefetch fill does not take an unread line from the stream's line being
  read to three after it.

Trials
------

Each trial ran every bench run on copies of the RTL at two and three buffers
(``+test=stream_line_rate`` gives cycles a line at W = 0, 1, 2, 3):

.. list-table::
   :header-rows: 1

   * - trial
     - two buffers
     - three buffers
     - other runs
   * - 8e06f40 (before)
     - 9.236, 10.545, 11.855, 13.418
     - 4.000, 4.000, 4.327, 4.327
     - buffers fails at two (16 lines not prefetched)
   * - check ahead of the first read alone
     - 9.236, 10.545, 11.855, 13.164
     - as before
     - random fails at two: beats after a resumed beat at A+4, because the
       check's tag read took a predicted lookup's cycle; the check now
       comes after predicted lookups and the walk
   * - and three lines ahead at three buffers
     - 
     - 12.0, 14.0, 16.0, 4.0
     - 
   * - and the look-ahead of the earlier trial (timed, spaced, fills that keep the
       stream's lines, restart after a lost fill)
     - 4.018, 4.055, 4.000, 4.000
     - 4.000 at every W
     - buffers fails at two: lines ahead of a stopped stream read twice
   * - third line only at four or five cycles; restart deferred to the
       stream's next line
     - 7.055 at W = 0
     - 4.000
     - buffers passes; the early restart had set the stream's phase
   * - third line only at four or five cycles; restart at once
     - 4.018, 4.055, 4.000, 4.000
     - 4.000
     - buffers fails at two: the predicted lookup into the next line raised
       a line that found no buffer
   * - and no request while every buffer holds an unread line of the
       stream (cc03167)
     - 4.018, 4.055, 4.000, 4.000
     - 4.000
     - all pass but contended (set-up not met, also at three buffers
       before) and sram_fault (own top)

At W = 4 and 5 every trial gives 5.000 and 6.000. At two buffers and W = 0
and 1 the stream loses one and three cycles over its first lines before it
settles at four, inside the bound of max(4, W+1) + 0.1.

The Murphi models let a prefetch fill that would take an unread line be
dropped instead (``make model``: messages 10,646,997 states, pipeline
4,287,554, no error; ``MODEL_RULES=earlier`` still shows findings 2 and 3).

Mutants
-------

``make ci`` on d961769 failed sign-off's mutant check at the top, 25 of 30
against 26: the draw moved with the edited partition files. Top mutant 27 is
the read-state bit that ``make buffer-replacement-bad`` applies, and the
replacement cases now stand as a second extra bench (6537ab1), which catches
it. ``+test=write_meets_disable`` was written for top mutant 23, read as a
check that stays in ``CHECK_READ`` after an abort; it catches that change on a
copy of the RTL, but sign-off's mutant 23 sends a granted ``CHECK_READ``
straight to ``CHECK_DECIDE`` and survives (``tb/README.rst``, Mutant
survivors).

Run 73
------

Run 73 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
cc03167 with an empty build folder (16:44 to 20:01 UTC, 197 min, 8 flow
threads, exit 2), beside bench, model and mutant runs on the same machine. The
partition ends SIGNOFF PASS. The top fails only the mutant check, whose draw
had moved with the partition files (25 of 30 caught against 26), and every
own check passes but the budget check::

    SIGNOFF PASS fra_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL creamery_fra (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, faults, record
    reset_in     u_port0    3.500   3.518  -0.018  rst_n, func slow FAIL
    test_in      u_port0    0.000  -0.057  -0.057  scan_in[5], shift fast FAIL
    BUDGET CHECK FAIL: 2 class and placement figures over their budgets

At global routing the new partition read -0.768 ns against run 71's -0.973 ns
before the ECO rounds. The partitions are clocked 0.06 to 0.12 ns after the
top's registers at slow in func (register means 2.750 to 2.806 ns against
2.687 ns), which moves the reset input of ``u_port0`` past its budget.

.. list-table::
   :header-rows: 1

   * - figure
     - run 71 (6cd77f9)
     - run 73 (cc03167)
   * - partition setup / hold (ns)
     - +0.061 / 0.029
     - +0.071 / 0.029
   * - top setup / hold (ns)
     - +0.226 / 0.007
     - +0.225 / 0.080
   * - flat setup at slow / hold at fast / shift hold (ns)
     - +0.062 / 0.023 / 0.031
     - +0.086 / 0.028 / 0.078
   * - functional SRAM paths (ns)
     - 0.693
     - 0.673
   * - budget figures over
     - 1 of 80
     - 2 of 80
   * - partition cells (synthesized), utilization
     - 20,719, 56.86%
     - 20,858, 56.77%
   * - top cells (synthesized)
     - 5,949
     - 5,949
   * - power, partition / top (mW)
     - 39.59 / 169.46
     - 39.33 / 169.09
   * - IR drop of both levels
     - 0.28%
     - 0.26%
   * - bench: hit, miss, contended miss (cycles), stream (beats a cycle)
     - 4, 13, 32, 0.801
     - 4, 13, 32, 0.801

Port equivalence, the SRAM fault runs, buffer replacement, the extra runs,
``make stream-line-rate`` at 2, 3, 5 and 6 buffers, scan shift of 28 chains,
the reset X check, MBIST on the netlists with its five fault cases,
utilization, channels (20.16 um), outline (1.990:1), IR drop of both levels and
the hand-off read-back pass.

Run 74
------

Run 74 is ``signoff run --record`` of both levels on run 73's build, in a
checkout of 6537ab1, which adds ``+test=write_meets_disable`` and the buffer
replacement cases as extra benches and makes no change to the RTL, constraints
or flow. The partition ran first (6 threads, 18:31 to 19:03 UTC), and the top
(8 threads, 19:08 to 19:47) read that run's report through ``-D
port_report=build/signoff/fra_port_74/report.json``::

    SIGNOFF PASS fra_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS creamery_fra: 30 passed; not applicable: frozen, rebuilt, faults, record

The mutant check caught 27 of 30 and 17 of 20 control mutants at the
partition and 26 of 30 and 15 of 20 at the top. Of its survivors that the
pins can show, partition 32 (set 58 of the walk's test of the last write) got
``+test=walk_clears_last_write`` in 0d495ad, and on 7665784 the partition's
mutant check catches 28 of 30 and 17 of 20. Top 23 survives at 7665784 too
(``make ci``: 26 of 30 and 15 of 20); 7665784's change to
``+test=write_meets_disable`` targeted a different change (above), and top 23
and partition 98 stay listed as survivors that no run catches.

The figures of ``runs/signoff.csv`` are run 74's. Pictures and chain tables
come from run 73's build (``make port-picture top-picture test-doc``).
