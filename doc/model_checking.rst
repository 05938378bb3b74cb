Model checking of the link and fill protocol
=============================================

The fill, request and invalidation logic is where requests of the four ports,
the flash read port and the sequencer's link meet, so we checked its rules in
two small Murphi models. The message model (``model/fra_messages.m``) treats
every request, acknowledge, fill and link word as one atomic step that may
happen at any time. The pipeline model
(``model/fra_pipeline.m``) steps one partition and the top's request and fill
path one clock edge at a time, with the lookup pipeline, the line buffers, the
request table, the predicted lookups, the cache write and the invalidation
walk. Both are written at the smallest size at which requests collide. Each
message that a state does not expect is an assertion.

Both models check the same four properties:

* Ownership: a beat returns data of its own line (never another line's and
  never the MBIST background), a valid way holds only its own line's words, a
  line is in at most one line buffer, and an acknowledge only comes for a
  request on its channel.
* Freshness after a program: every line buffer and valid way holds data at least
  as new as the last accepted INVALIDATE of its sector, every beat accepted
  after that INVALIDATE was accepted returns post-program data, and so does
  every beat looked up after its partition saw ``ctl_invalidate`` rise.
* Order: a request is kept until a fill retires it, a fill reaches the
  partition only through a request-table entry, and a demand is never queued
  behind a request that the INVALIDATE holds back.
* Progress: once the stimulus stops, every beat completes, every request is
  retired and every cache write ends, with the sequencer only sending RESUME
  and the INVALIDATE it owes.

Running
-------

``make model`` generates, compiles (``-O2 -mcx16``) and runs both checkers on
4 threads under ``build/model/``, and fails if either finds an error or runs
past 600 s. It needs the Debian package ``rumur``. It checks the models as they
stand, which hold the specification's rules including the four amendments of
Findings. ``make model MODEL_RULES=earlier`` sets the four amendment constants
to false and so checks the rules as first fixed. That run is expected to fail
and is not part of ``make model``. Each counterexample is printed at the end of
``build/model/<rules>/<model>.log``.

The figures below come from one run of each on a 15-core AMD EPYC machine
with rumur v2025.02.02 and GCC 12.4, on the models with the ``spare`` choice of
commit cc03167, while bench builds and the flow ran beside them. ``make model``
took 11 min 49 s, and the run with ``MODEL_RULES=earlier`` 4 min 39 s. Before
that choice ``make model`` took 6 min 15 s on an idle machine (messages
10,642,557 states in 155 s, pipeline 4,287,444 in 174 s).

.. list-table:: Results (4 threads)
   :header-rows: 1

   * - model
     - rules
     - states
     - checker time
     - result
   * - messages
     - adopted
     - 10,646,997
     - 237 s
     - no error
   * - pipeline
     - adopted
     - 4,287,554
     - 417 s
     - no error
   * - messages
     - earlier
     - 10,634,938
     - 227 s
     - error: a beat never completes (finding 2)
   * - pipeline
     - earlier
     - 5,317
     - 1 s
     - error: a fill for a line already in a line buffer (finding 3)

In a second run of the checkers before the ``spare`` choice, the messages checker used at most 731 MB
and the pipeline checker 389 MB.

Message model
-------------

The model holds one partition in full and the other three as one demand
channel and one walk. The partition has its AHB beat, a request table entry
per line with its stage (queued, presented, acknowledged), the demand and
prefetch channels with their acknowledges, two line buffers (line, version,
uncorrectable flag, unread prefetch, cache write owed) and one cache set of
two ways. The top has the arbiter with merging, the flash read, the fill
register, SUSPEND, RESUME, CONFIG (cache enable), the INVALIDATE sequence
(drain, raise, wait for every ``ctl_done``, accept) and MBIST entry and exit.
The flash array holds a data version per line, which a program of the sector
raises.

.. list-table:: Size
   :header-rows: 1

   * - item
     - size
   * - lines
     - 3 (two in sector 0, one in sector 1)
   * - line buffers
     - 2
   * - cache
     - one set of 2 ways
   * - programs
     - 1 (data versions 0 and 1)
   * - MBIST runs
     - 1
   * - stimulus events
     - 5

A stimulus event is a beat, a prefetch request, another port's demand, a
SUSPEND, a CONFIG, a program (with the INVALIDATE it owes, which is free), an
extra INVALIDATE, an MBIST run or an uncorrectable read. RESUME is free.
Progress is checked as a Rumur liveness property: from every state, a state
is reachable in which the stimulus has stopped and everything is idle.

The model leaves out the time of every step. A read takes any number of
steps, so the wait states, the per-read wait counters and CONFIG's wait-state
field are in the pipeline model only. The acknowledge is taken in the same
step as the arbiter's decision, and the flash input register is folded into
the fill register. The lookup pipeline, predicted lookups and the word-by-word
cache write are in the pipeline model. Per-port prefetch enables, more than one
program and scenarios with more than five stimulus events are not covered.

Neither model tracks the stream detector's position or how many buffers its
requests leave free. With fewer than four line buffers a prefetch fill does
not take an unread line of the stream, and is dropped if no other buffer is
free (Interface, Line buffers, requests and the cache), so in both models a
prefetch fill that would take an unread line may instead be dropped: each fill
step is taken both ways (``spare``). With four or more buffers only the first
way occurs. A buffer that owes no write is reusable in the message model even
while the slave expects its line next, which covers the written line that a
prefetch fill may take with fewer than four buffers. The pipeline model keeps
every buffer that a lookup in its pipeline matched, so that case is not in it.
The tag check that a partition
with fewer than four buffers makes ahead of a line's first read, and the wait
of a check whose data step is busy, are not modelled; the pipeline model's
cache write reads the tags after the line owes its write.

Pipeline model
--------------

One clock rule computes the next state from the current one. Its inputs are
the master's address phase (IDLE, the next sequential address, or any address
as NONSEQ) and at most one further event per edge. The partition has the
request register and the two stages behind it (edges A to A+3), the first
line-buffer compare that gates the SRAMs and the second one for the output
mux, the SRAM read with the read registers, the predictor issuing up to three
sequential lookups ahead, the AHB data phase, the two line buffers, the request
table and both channels with the one-cycle acknowledge, valid and pseudo-LRU
flops, the tag and data SRAM contents per way and word, the cache write (tag
read, check and victim clear, one data word per cycle, tag, then valid bit),
the walk (tag read, clear) with ``ctl_done``, and the MBIST sequence (guard
cycle, March, guard cycle with the clear). The SRAM priorities are those of
the specification. The top has the arbiter, the flash read with its own wait
counter, the flash input register, the fill register, the link decoder and
the INVALIDATE sequence.

.. list-table:: Size
   :header-rows: 1

   * - item
     - size
   * - lines
     - 3 (two in sector 0, one in sector 1), 2 words each, all in one set
   * - line buffers
     - 2
   * - cache
     - one set of 2 ways
   * - wait states
     - 1 or 2 (CONFIG toggles them with reads in flight)
   * - programs, MBIST runs
     - 1 each
   * - stimulus events
     - 4 (sequential beats and idle cycles are free)

Once the stimulus stops the model is deterministic, so the checker does not
explore those edges as states. Instead it simulates up to 64 edges from every
state at which the stimulus stops, checks ownership and freshness on each of
them, and requires everything to settle. Setting ``TRACE_DRAIN`` to true
explores those edges as states instead, which prints a counterexample among
them step by step but takes much longer.

The model leaves out ``ctl_cache_enable`` (covered by the message model),
WRAP bursts, BUSY transfers, HREADY held low by another slave, the two-cycle
ERROR response (an uncorrectable beat simply completes), reset, more than one
INVALIDATE per run, and more than four stimulus events. The other three ports
are one demand channel whose walks end with ours. With one set the walk is one
tag read, so it shows the walk's races with writes and lookups but not its
length.

Decisions of the models
-----------------------

Where the specification was silent, the models assume the rules below. The
first three are now rules of the specification (Creamery-FRA interface,
sections Fill bus, Invalidation and Line buffers, requests and the cache). The
variants described for the second and third are selected by setting
``RAISE_WITHOUT_DONE_LOW`` in the message model or ``VALID_WITH_TAG_WRITE`` in
the pipeline model to true. Both are false as the models stand.

.. list-table::
   :header-rows: 1

   * - subject
     - what the models assume
   * - fill capture
     - A fill is captured for any request-table entry, acknowledged or not.
       A request merged with the line on the fill bus is acknowledged only
       after the capture, so matching acknowledged entries alone leaves that
       entry without a fill and its beat waiting forever (found by the
       pipeline model with this variant).
   * - ``ctl_invalidate`` handshake
     - The top raises ``ctl_invalidate`` only while every ``ctl_done`` is low.
       Otherwise a ``ctl_done`` left high from the previous INVALIDATE ends
       the next one before any walk. The message model then finds, after an
       INVALIDATE that follows a program, a line buffer still holding the
       line as it was read before that program.
   * - valid bit of a cache write
     - In the model a lookup compares its tag word against the valid bits of
       the compare cycle, so the valid bit is set at the edge after the tag
       write. Set at the same edge, a lookup that latched the victim's old tag
       one edge earlier compares it against the new valid bit and returns the
       new line's word (found by the pipeline model with this variant). The
       RTL registers the valid bits together with the tag word instead, which
       makes the same-edge setting safe; the interface gives that rule.
   * - pending write
     - A write is pending from the fill until its valid bit is set, including
       while it is in progress. INVALIDATE and the MBIST exit drop it, and the
       victim's valid bit stays clear.
   * - output mux select
     - At A+3 the line-buffer select from the second compare is qualified by
       the buffer's state, so a buffer that INVALIDATE dropped gives a miss.
       The reuse rule counts a lookup as matching a buffer by its recorded
       buffer number too, so a dropped buffer is not refilled under it.
   * - prefetch caught by a demand
     - A queued prefetch becomes a demand. One already on the prefetch channel
       is raised on the demand channel too, and stays on its own channel until
       its acknowledge; the second of the two is merged.
   * - predicted lookup without SRAMs
     - A predicted lookup that loses the SRAMs to a write or the walk is not
       stalled. Its beat takes the four-cycle path when it is accepted, or
       from the edge at which its prediction is flushed.
   * - MBIST and the walk
     - In the RTL a walk that MBIST stops ends at the exit, which clears every
       valid bit and line buffer, and ``ctl_done`` rises after that. Both
       models let that walk go on after the exit instead. Since the exit has
       left no way valid, the walk clears nothing more, so the models check
       the same data and order but do not check the earlier ``ctl_done``.
   * - stream detector
     - It never requests a line that is in a line buffer or the request table.
   * - victim way
     - An invalid way first, otherwise the pseudo-LRU way.
   * - SUSPEND
     - Accepted at an edge at which no read is in the array, and no read
       launches at that edge.

Findings
--------

The models found four faults in the rules as first fixed. Each is given below
with its counterexample, the directed test that it becomes and the amended
rule, which the specification now holds. Each amendment is a constant of the
models, true as they stand:

.. list-table::
   :header-rows: 1

   * - finding
     - constant
     - models
   * - 1, buffers that owe no write are never reused
     - ``REUSE_WITHOUT_WRITE``
     - both
   * - 2, writes owed while the cache is off never start
     - ``DROP_WRITES_WHEN_CACHE_OFF``
     - messages
   * - 3, a miss at A+3 overlooks a captured line
     - ``MISS_COMPARES_BUFFERS``
     - pipeline
   * - 4, a held-back request blocks the next demand
     - ``MERGE_DRAINING_LINES``
     - pipeline

With ``MODEL_RULES=earlier`` each model stops at its first counterexample,
finding 2 in the message model and finding 3 in the pipeline model (see
Results). Findings 1 and 4 appear when their constant alone is set to false in
the pipeline model. In one run of each, the checker stopped after 2,611,784
states (102 s) at a beat that never completes, and after 350,899 states (13 s)
at a demand waiting behind a channel that the INVALIDATE holds.

Finding 1: line buffers that owe no cache write are never reused
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier reuse rule allowed empty buffers, buffers whose line is already
in the cache, and unread prefetched lines. A line with an uncorrectable word is
never written, a line captured while the cache is off is not written
either, and a written line can later be evicted. Such a buffer fits none of
the three classes and is never reused. Once every buffer is like that, each
fill is dropped, the waiting beat raises its demand again, and the port
hangs.

Counterexample (pipeline model, two buffers):

a. A read of line 1 misses. Its flash word has an uncorrectable error. The
   line goes into buffer 0 with no cache write owed, and the beat ends with
   ERROR.
b. The next sequential read, of line 2, does the same into buffer 1.
c. A read of line 0 misses. Its fill finds no buffer that may be reused and
   is dropped. The waiting beat raises the demand again, the fill is
   dropped again, and the beat never completes.

Directed test: with prefetch disabled on the port, read word 0 of
``LINE_BUFFERS`` lines that have an uncorrectable error (each gets ERROR),
then read a clean line. It must complete with OKAY within the miss latency
and one ``flash_rd`` for it. Repeat with the cache disabled by CONFIG and
``LINE_BUFFERS`` clean lines in place of the bad ones.

Amended rule: a buffer may be reused when it owes no cache write and no
lookup or waiting beat has matched it. Allocation prefers an empty buffer,
then the least recently used buffer that is not an unread prefetch, then
the least recently used unread prefetched line.

Finding 2: cache writes owed while the cache is off never start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``ctl_cache_enable`` low no cache write starts, but under the earlier
rules a demand-fetched line still owed one, and a buffer is not reused while
its write is owed.

Counterexample (message model, two buffers): CONFIG disables the cache and
RESUME follows. Reads of lines 0 and 1 miss and fill both buffers, each
owing a write. A read of line 2 misses, and its fill is dropped on every
try. The beat never completes.

Directed test: CONFIG with the cache disabled, then ``LINE_BUFFERS`` + 1
misses to different lines in turn. Each must complete within the miss
latency.

Amended rule: while ``ctl_cache_enable`` is low, a line captured and a
prefetched line first read owe no cache write, and a write that has not
started when it falls is dropped.

Finding 3: a miss at A+3 overlooks a line captured after the second compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last line-buffer compare is made between A+1 and A+2, and under the
earlier rule a miss at A+3 looked only at the request table. A line captured
at A+2 retires its request-table entry, so at A+3 the lookup finds no entry
and raises a new demand for a line that is already in
a buffer. The second read's fill then matches the new entry while the first
copy is still held, and two buffers hold one line. If the sector was
programmed between the two reads, they hold different data and the output
mux merges them.

Counterexample (pipeline model, one wait state):

a. The stream detector requests line 0, and its read launches.
b. A read of address 0 (line 0) is accepted at A, while line 0 is in the
   flash input register. Both compares see no buffer, and the SRAMs are
   read.
c. Line 0 is on the fill bus in the cycle before A+2 and is captured into
   buffer 0 at A+2. The entry is retired.
d. At A+3 the cache misses and no entry exists, so a demand for line 0 is
   raised. The beat is forwarded from buffer 0 at A+4.
e. The demand launches a second read of line 0, whose fill matches the new
   entry while buffer 0 still holds line 0.

Directed test: start a stream on a port (misses on lines L and L+1), so
that the detector requests L+2. Accept a read of line L+2 at A = F + W + 1,
where F is the edge that launched L+2 and W the wait states, so that the
line is captured at A+2. The beat must complete by A+5 with OKAY and line
L+2 must be read from flash once.

Amended rule: at A+3 a miss raises a demand only if its line is in no line
buffer and has no request-table entry, as for a waiting beat. A line that
reached a buffer after the second compare is forwarded one cycle later, as
for a waiting beat.

Finding 4: a request held back by INVALIDATE blocks the port's next demand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under the earlier rule the top takes no launch and no merge into a sector
while its INVALIDATE drains. A demand loaded in the cycle in which its line is on the fill bus
has its entry retired by that fill, but the channel keeps the request until
its acknowledge, which now comes only after the INVALIDATE is accepted. The
port's next miss, in any sector, waits behind it for the whole walk.

Counterexample (pipeline model, one wait state):

a. Another port's demand for line 0 (sector 0) launches.
b. A read of address 0 is accepted on the modelled port.
c. The sequencer programs sector 0 and sends INVALIDATE 0, without
   SUSPEND. The top starts to drain sector 0.
d. At A+3 the lookup misses and loads the demand channel with line 0, in
   the cycle in which line 0 (the old data) is on the fill bus. The arbiter
   may not merge it.
e. The port captures line 0, retires the entry and forwards the beat, which
   was accepted before the INVALIDATE and may return the old data.
   ``ctl_invalidate`` rises and the buffer is dropped.
f. A read of line 2 (sector 1) misses during the walk. Its demand waits in
   the request table behind line 0 on the channel until the INVALIDATE is
   accepted.

Directed test: port 1 misses on line L of sector S at launch edge F. Port 0
reads line L with A = F + W - 1, so that its demand channel is loaded in
the cycle in which L is on the fill bus. The sequencer programs sector S
and sends INVALIDATE S so that the top decodes it while L's read is in
flight. Right after its beat completes, port 0 reads a line in another
sector. That beat must complete within the miss latency while the walk is
still running.

Amended rule: while an INVALIDATE drains, a request into its sector whose
line is on the fill bus in that cycle is still merged, since every
partition with an entry for that line captures it in that cycle. Other
launches and merges into the sector stay blocked.

Cases of the second review
--------------------------

Each of the four cases was run with the plan's rule before the second review
(the ``PLAN_`` constants of the pipeline model) and fails as the review
describes. With the fixed rules none of them fails. Each counterexample below
is the shortest the checker found, and each must become a directed test.

.. list-table::
   :header-rows: 1

   * - case
     - counterexample with the plan's rule
     - check that fails
     - directed test
   * - 1, buffer refilled under a lookup
     - Prefetches fill both buffers with unread lines 0 and 1, and a prefetch
       of line 2 is in flight. A read of line 0 matches buffer 0 at A. Line 2
       is captured into buffer 0 at A+2, and at A+3 the mux returns line 2's
       word.
     - a beat returns another line's data
     - Fill every buffer with unread prefetches, keep one more prefetch in
       flight, and read a buffered line with its A placed 0 to 3 cycles before
       that fill's capture edge. Every beat returns its own data by A+4.
   * - 2, prefetch hides a cached line
     - Line 0 is written into the cache. The stream detector requests line 0
       again. A sequential read of line 0 matches the request table, the SRAMs
       are not read, and the beat waits for the flash.
     - a beat whose line is in the cache waits for the flash
     - Cache a line, have a prefetch of it outstanding (hold it with SUSPEND),
       and read it. The beat completes at A+4.
   * - 3, INVALIDATE stops every launch
     - INVALIDATE of sector 1 is draining. A miss on line 0 (sector 0) finds
       the array free but is not launched.
     - a miss outside the invalidated sector waits for the walk
     - INVALIDATE without SUSPEND, then a miss in another sector during the
       walk. It completes within the miss latency.
   * - 4, cache write resumed after MBIST
     - A write of line 0 into way 0 has written both words and the tag when
       MBIST starts. March overwrites the data. After the exit the write sets
       the valid bit over the March background.
     - a valid way holds another line's data
     - Start MBIST while a cache write is in progress, reuse the buffer after
       the exit, and read word 0 of that line. The beat returns flash data.
