Creamery-FRA interface
======================

Creamery-FRA serves code fetches of four AHB-Lite masters (three CPU fetch
ports and the DMA) from the 4 MiB code flash. Each master has its own copy of
the port partition ``fra_port`` (instances ``u_port0`` to ``u_port3``, with
``u_port3`` on the DMA). The top level ``creamery_fra`` holds the flash read
port, the ECC decoders, the arbiter, the fill bus, the command link decoder, the
MBIST scheduler, the clock mux and the reset synchronizer. Everything runs on
one clock, ``clk`` at 137 MHz (7.30 ns), and all cycle counts below are in
``clk`` cycles at the four wait states of every target unless stated.

Edge A is the rising edge at which an address phase is accepted, that is, where
``HSEL``, ``HREADY`` and ``HTRANS[1]`` are high. A beat completes at the edge
that ends its last data-phase cycle, the one with ``HREADYOUT`` high.

Addresses
---------

A flash word is one 32-byte line of four 64-bit words. The system decoder
drives ``HSEL``, so only ``HADDR[21:3]`` reaches the block.

=====================================  =========================================
field                                  bits
=====================================  =========================================
line address, also ``flash_addr``      ``HADDR[21:5]`` (17 bits)
sector, 16 KiB                         ``HADDR[21:14]`` (256 sectors), line
                                       address bits 16 to 9
cache tag                              ``HADDR[21:11]`` (11 bits)
cache set                              ``HADDR[10:5]`` (64 sets)
64-bit word in the line                ``HADDR[4:3]``
=====================================  =========================================

Top-level ports
---------------

All outputs are driven from flip-flops, except ``scan_out`` during shift and
``ahbN_hreadyout`` in reset (see Reset).

==================  ===  =====  ==============================================
port                dir  width  meaning
==================  ===  =====  ==============================================
``clk``             in   1      functional clock, 7.30 ns
``scan_clk``        in   1      scan clock, 40 ns, used while ``test_mode`` is high
``rst_n``           in   1      block reset, active low, asynchronous to ``clk``
``ahbN_hsel``       in   1      slave select of master N (N = 0 to 3)
``ahbN_haddr``      in   19     ``HADDR[21:3]``
``ahbN_htrans``     in   2      IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
``ahbN_hwrite``     in   1      write transfer, always answered with ERROR
``ahbN_hburst``     in   3      SINGLE 0, INCR 1, WRAP4 2, INCR4 3, WRAP8 4, INCR8 5,
                                WRAP16 6, INCR16 7
``ahbN_hready``     in   1      HREADY of master N's bus
``ahbN_hrdata``     out  64     read data
``ahbN_hreadyout``  out  1      transfer done
``ahbN_hresp``      out  1      OKAY 0, ERROR 1
``flash_addr``      out  17     line address of the read
``flash_rd``        out  1      read strobe, high for one cycle at each launch
``flash_rdata``     in   288    four codewords, codeword k in bits 72k+71 to 72k
``link_valid``      in   1      a command word is offered
``link_data``       in   32     the command word
``link_ready``      out  1      the word moves at the end of this cycle
``mbist_en``        in   1      static, runs MBIST while high
``mbist_done``      out  1      every partition has finished
``mbist_pass``      out  20     bit 5p+w for way w, bit 5p+4 for the tag SRAM of
                                partition p
``scan_en``         in   1      scan shift enable
``test_mode``       in   1      selects ``scan_clk``, bypasses the reset
                                synchronizer, keeps the SRAMs disabled
``scan_in``         in   28     chain inputs, bits 6p+5 to 6p for partition p and
                                27 to 24 for the top
``scan_out``        out  28     chain outputs, numbered as ``scan_in``
==================  ===  =====  ==============================================

Partition ports
---------------

The ``ahb_*`` ports go straight to the top's ``ahbN_*`` pins. Every output comes
from a flip-flop, ``ahb_hreadyout`` in reset aside.

=============================================  ===  =====  ====================
port                                           dir  width  meaning
=============================================  ===  =====  ====================
``clk``, ``rst_n``                             in   1      the top's clock and
                                                           synchronized reset
``ahb_hsel``, ``ahb_haddr[21:3]``,             in          AHB-Lite slave
``ahb_htrans[1:0]``, ``ahb_hwrite``,                       inputs
``ahb_hburst[2:0]``, ``ahb_hready``
``ahb_hrdata[63:0]``, ``ahb_hreadyout``,       out         AHB-Lite slave
``ahb_hresp``                                              outputs
``req_demand_valid``, ``req_demand_line``      out  1, 17  demand channel
``req_demand_ack``                             in   1      demand taken
``req_prefetch_valid``, ``req_prefetch_line``  out  1, 17  prefetch channel
``req_prefetch_ack``                           in   1      prefetch taken
``fill_valid``, ``fill_line[16:0]``,           in          fill bus
``fill_data[255:0]``, ``fill_error[3:0]``
``ctl_invalidate``, ``ctl_sector[7:0]``        in          sector invalidation
``ctl_done``                                   out  1      walk finished
``ctl_cache_enable``, ``ctl_prefetch_enable``  in   1, 1   configuration
``mbist_en``                                   in   1      the top's register
                                                           of ``mbist_en``
``mbist_done``, ``mbist_pass[4:0]``            out         bits 0 to 3 for
                                                           ways, 4 for the tag
``scan_en``, ``test_mode``                     in   1, 1   test controls
``scan_in[5:0]``, ``scan_out[5:0]``            in,  6      six scan chains
                                               out
=============================================  ===  =====  ====================

AHB-Lite slave
--------------

The slave is read-only and returns the whole aligned 64-bit word for any
``HSIZE``. ``HSIZE``, ``HPROT`` and ``HWDATA`` are not connected. ``HRDATA`` is
defined only in the cycle in which a read completes with OKAY.

=============================================  =================================
transfer accepted at A                         response
=============================================  =================================
IDLE or BUSY                                   OKAY with no wait state
write                                          ERROR, ``HREADYOUT`` low and
                                               ``HRESP`` high in the first
                                               cycle, both high in the second,
                                               completes at A+2
read that hits the cache or a line buffer      OKAY at A+4 at the latest
read whose predicted lookup is ready           OKAY at A+1
read that misses, no other traffic             OKAY at A+9+W at the latest,
                                               A+13 at W = 4
read of a word with an uncorrectable error     ERROR, whose first cycle is the
                                               one in which OKAY would have
                                               completed, so one cycle later
=============================================  =================================

Reads are predicted so that sequential hits stream at one beat per cycle on
every port at once. After an accepted read the slave issues lookups for up to
three following beats. Inside a burst they follow ``HBURST`` (INCR counting up,
WRAP wrapping at its boundary), and after the last beat of a burst or a SINGLE
they continue upward from the 64-bit word after the burst's highest address, so
back-to-back INCR4 bursts and sequential SINGLE reads stream too. A predicted
result is used only if its beat has been accepted by the edge that loads
``HRDATA``. An accepted address that differs from the prediction flushes every
held prediction and takes the four-cycle path. A predicted lookup never raises a
demand. When the beat of a predicted lookup that missed is accepted, its demand
is raised at the edge that accepts it, so the read launches from A+1 and, with
no other traffic, the beat completes between A+6+W and A+9+W. Since ``HSIZE`` is
not seen, the predictor steps by 8 bytes, and a master that fetches narrower
beats takes the four-cycle path whenever it reads the same word again.

A port that reads new lines sequentially is detected as a stream after misses
on two consecutive lines. From then on it gets one line every W+1 cycles, but
at most one beat a cycle, so one line every four cycles at W of 3 or less and
four beats per five cycles at W = 4. This holds with any allowed number of
line buffers: with fewer than four, the stream detector paces its requests to
the buffers and the tag check of a prefetched line's cache write may start
before its first read (Line buffers, requests and the cache).

A master that reads more slowly than the stream, or pauses, gets each line
of a detected stream no later than max(4 + I, W + 1 + J) cycles after the
last beat of the line before, counted between the two lines' last beats. I is
the number of IDLE cycles between those two beats. J is the number of IDLE
cycles after the line's first beat when the line's read launched W+1 cycles
after the previous line's, and zero otherwise, because a line that the flash
delivers at its own rate cannot absorb a pause after its first beat. No line
of the stream is read from the flash twice. With four or more line buffers
this holds at every W, with any pace and any pause. With fewer it holds only
in part, as described under Line buffers, requests and the cache.

Request channels
----------------

Each partition has a demand channel and a prefetch channel. A channel's
``valid`` and ``line`` come from flip-flops and hold until the top returns
``ack``. The ``ack`` comes from a flip-flop of the top and is high for one cycle,
the cycle after the edge at which the arbiter took the request, by launching it
or by merging it with a read in flight. The partition may present its next
request at the edge that ends the ``ack`` cycle, and the top ignores the channel
during that cycle. A request into a sector under invalidation is left
unacknowledged until the INVALIDATE word has moved on the link, unless its line
is on the fill bus in that cycle, and requests into other sectors keep
launching meanwhile (see Invalidation).

The arbiter serves demands before prefetches, each in round-robin order starting
after the port it served last. A read launches at most once every W+1 cycles,
at the earliest at the edge at which the previous read is captured. A request
is merged, acknowledged without a launch, when its line is in the array, in the
flash input register, in the fill register with ``fill_valid`` high, or equal to
the line launched at that edge.

Fill bus
--------

The fill register drives ``fill_valid`` high for one cycle with the line
address, the corrected data and the four error flags. ``fill_data[64k+63:64k]``
is 64-bit word k, and ``fill_error[k]`` flags an uncorrectable error in it. A
read launched at F is on the bus in the cycle after edge F+W+2.

Every partition compares ``fill_line`` with the requests in its request table,
whether queued, on a channel or acknowledged, and at the end of the cycle it
captures a matching line into a line buffer, whichever port asked for it. An
entry still waiting on its channel must count, because a request merged with
the line on the bus is acknowledged only in the cycle after the capture. The
capture retires every request of that line. A fill whose line is already in one
of the partition's buffers only retires the requests, and a fill that matches no
request is ignored. A beat waiting for the line gets ``HRDATA`` at the edge
after the capture and completes at the next edge.

Flash read port
---------------

``flash_rd`` and ``flash_addr`` are registered. A read launched at edge F drives
``flash_rd`` high in the cycle after F, and ``flash_addr`` holds until the next
launch. With W wait states (0 to 15) the array drives valid data from W cycles
after the ``flash_rd`` cycle, 2.9 ns after the clock, and the flash input
register captures it at edge F+W+1. The next read may launch at that same edge.
Each read loads W into its own counter when it launches, and a CONFIG changes
only later reads. A read launched at the edge at which a CONFIG moves uses its
new W. ``flash_rdata`` is not sampled at any other edge.

Command link
------------

A word moves at a rising edge where ``link_valid`` and ``link_ready`` are both
high. Once ``link_valid`` is high, the sequencer holds it and ``link_data``
until the word moves. The top registers the word and drives ``link_ready`` from
a flip-flop, high for one cycle per word. A word therefore moves at the earliest
at the second edge after the first edge that samples it, and the link carries
at most one word every three cycles. The opcode is ``link_data[31:28]``, and
bits that no packet uses are ignored.

======  ==========  =================================  =========================
opcode  packet      fields                             moves when
======  ==========  =================================  =========================
1       SUSPEND     none                               no read is in the array,
                                                       at the later of the
                                                       second edge after the
                                                       top first samples it and
                                                       the second edge after
                                                       the capture of the last
                                                       read launched (F+W+3).
                                                       After a reset the array
                                                       counts as busy until the
                                                       16th edge after release.
2       RESUME      none                               at once
3       INVALIDATE  sector in ``[7:0]``                all four partitions have
                                                       finished their walks
4       CONFIG      wait states W in ``[3:0]``, cache  at once
                    enable ``[4]``, prefetch enable
                    of port p in ``[8+p]``
other   none        ignored                            at once
======  ==========  =================================  =========================

SUSPEND stops launches from the edge after the top first samples the word. When
it moves, no read is in the array and none launches until a RESUME has moved.
The flash input register and the fill register may still deliver the last read.
Reads may launch again from the edge at which RESUME moves. CONFIG writes every
field at once, and its values are in force from the edge at which it moves.
INVALIDATE is described below.

The block has no registers that software can read. The state set over the link
is:

======================  =====  ======  ==========================================
field                   width  reset   set by
======================  =====  ======  ==========================================
suspended               1      1       SUSPEND sets, RESUME clears
wait states W           4      15      CONFIG ``[3:0]``
cache enable            1      1       CONFIG ``[4]``, drives ``ctl_cache_enable``
prefetch enable         4      1111    CONFIG ``[11:8]``, bit p drives port p's
                                       ``ctl_prefetch_enable``
======================  =====  ======  ==========================================

With the cache disabled every lookup is a cache miss and no cache write starts.
A write owed but not started when ``ctl_cache_enable`` falls is dropped, and a
line captured, or a prefetched line first read, while it is low owes no write,
so these buffers can be reused at once. A write already started is stopped
where it stands, and its victim way stays invalid.
Lines that arrive while the cache is disabled are never written, line buffers
still serve, valid bits are kept and walks still run. With
prefetch disabled a port's stream detector raises no new request, and requests
already in its table are served. A CONFIG applies to lookups accepted two or
more cycles after it moves, and whether a lookup already in the pipeline sees
the old or new value is free.

Line buffers, requests and the cache
------------------------------------

These rules of the partition decide the outcomes below, and the testbench
checks them with assertions where the ports cannot show them.

A lookup compares its line with the line buffers and the request table before
the SRAMs latch. A line-buffer match serves the beat from the buffer and leaves
the SRAMs idle. A request-table match still reads the SRAMs, so a cache hit
completes at A+4, and only a miss waits for the fill.

The line buffers are compared a second time between A+1 and A+2 for the output
mux, and a line can still be captured after that. At A+3 a lookup that misses
the cache therefore raises a demand only if its line is in no line buffer, has
no request-table entry and is not on the fill bus. A line on the bus for another
port's request is requested at the next edge with a new read, and the beat
completes at A+10+W. If the line reached a buffer after the second compare, the
beat is served from that buffer as a waiting beat, with ``HRDATA`` loaded at A+4
and the beat completing at A+5, and no second read of the line is requested.

The request table holds one demand and up to three prefetches, each line at most
once. A demand for a line queued as a prefetch takes over that entry and goes
out on the demand channel. If the prefetch is already on the prefetch channel,
it stays there until acknowledged, and the arbiter launches the demand and
merges the prefetch. No prefetch is raised for a line that is in a line buffer
or in the table. The stream detector requests line L+2 after misses of accepted
beats on L and L+1, then keeps three lines requested ahead of the line being
read, raising each as the predicted or accepted address enters a new line. A
read outside the current line and the next one ends the stream, and requests
already raised stay. Line addresses wrap at the end of the flash.

A prefetch is raised only while the buffers that its fill will find free
outnumber the open requests of the partition (the demand and the prefetch
entries). A buffer counts as free for this when it is empty, when its line has
been read, no lookup or beat holds it (see below) and it owes no cache write
or is in the data step of one (four cycles unless accepted lookups take the
SRAMs), or when it holds an unread line that was prefetched before the current
stream started. A line that
still waits for the master or for the start of its write is not counted, since
either can take longer than the flash. The counts are registered, so a
prefetch is raised at the earliest in the cycle after its buffer counts as
free, and a prefetch raised in a cycle is counted as open in the next. With four buffers and W = 0, a stream
read without a break holds the line being read, one or two lines ahead of it
and the line whose write is under way, and each request is raised as a read
line's write enters its data step. A master that pauses holds back the next
request until a line it has read can be released, so no fill arrives to find
every buffer taken.

With fewer than four line buffers a line holds its buffer for about eight
cycles, from its fill to the end of its cache write, so a fill must arrive
after the buffer it takes is free and before its line is looked up. The
detector then raises at most one prefetch every four cycles, and a stream's
first prefetch no earlier than the cycle after the acknowledge of its second
demand. Each read then launches at the same point of the stream, whatever W is,
and its fill arrives as the buffer of the line two before it is released. The
detector keeps two lines requested ahead, and three if the last count of
cycles from the acknowledge of one request at a time to its fill (W+2 when the
read launches) was four or five. A count that reaches seven cycles without a
fill ends and counts as neither. It raises none while every buffer holds an
unread line from the line being read to three lines after it. A fill that
finds no buffer restarts the requests from the line after the one being read,
once for each line that the stream enters.

With fewer than four buffers the counts are used in the cycle that forms them,
and a line that the master has begun to read also counts as free, since the
rate needs its buffer before its last beat. A prefetch fill that finds no other
buffer takes a line that the master has begun to read once its cache write is
finished. The rest of that line's beats then
come from the cache, and the first of them after a pause takes the four-cycle
path of a cache hit, so that line's step can be up to three cycles longer than
the rule above. With two buffers and W of 2 or more, a fill comes more than two
lines' reads after its request, so the detector raises one request more than
the free buffers allow once the last acknowledge-to-fill count reached four. A
master that pauses before the first beat of the line two before that fill's
line then leaves the fill no buffer, and the line is read again.

For example, with two buffers and W = 0, line 1's demand is acknowledged at
edge A and filled at A+2. Line 2's prefetch is raised at A+1 and filled at A+6,
line 3's at A+5 and A+10, as line 1's buffer is released, and line 3's first
beat is looked up at A+11.

A line buffer is allocated when its fill is captured. A buffer may be reused
once it owes no cache write and no lookup in the pipeline (predicted or
accepted, edges A to A+3) or waiting beat has matched it, and it holds neither
the line of the beat in its data phase nor that of the beat that the slave
expects next. A fill takes an empty buffer first, then the least recently used
reusable buffer that does not hold an unread prefetched line, and then the least
recently used unread prefetched line. With fewer than four line buffers a
prefetch fill does not take an unread line from the stream's line being read
to three lines after it, and a demand fill that finds only unread lines takes one outside
those lines, or else the one captured last, so that the line the stream reads
next stays. A buffer owes a write from the capture of
a demand-fetched line, or from the first read of a prefetched line, until the
write sets its valid bit or is dropped. A buffer therefore owes none when its
line was written (and perhaps since evicted), was already cached, carries an
error flag, or arrived or lost its write while the cache was disabled, and it is
then reused like any other. A fill that finds no buffer is dropped, and its
request is retired.

A beat waiting in its data phase keeps a demand outstanding. Whenever its line
is in no line buffer, in no request-table entry and not on the fill bus, it
raises a new demand. This covers a dropped fill and buffers dropped by
INVALIDATE or by MBIST exit.

A line fetched by a demand is written into the cache at once, a prefetched line
when a beat is first served from it. A write first reads the tags of its set
and is dropped if the line is already valid in a way. Otherwise it takes the
pseudo-LRU victim (a tree over the four ways, updated by every cache hit and
every cache write, so a new line never replaces either of the two lines of its
set used last), preferring an invalid way, clears the victim's valid bit no
later than the edge that writes the first data word, writes the four data words
and the tag field, and sets the valid bit at the edge of the tag write. A
lookup takes the valid bits of its set in the cycle in which the SRAMs return
its tag word, and registers them with that word. No lookup reads the tag SRAM at
the edge of the tag write, so a lookup that read the victim's old tag also sees
its cleared valid bit. A lookup therefore sees a way either wholly before or
wholly after a write. (A compare that took the valid bits one cycle later would
need the valid bit set one edge after the tag write instead.) A
line with any error flag is never written. Which way is replaced is not visible
at the ports except through latency.

With fewer than four line buffers the tag read may come before the first read
of a prefetched line, so that the buffer is free in time for the stream's line
after next. While no line owes a write, the check reads the tags for the
unread clean prefetched line of the stream captured first (one from the line
being read to three lines after it, or captured at the last edge), keeps its
compare (brought up to
date by any tag write into its set) and waits. Its write, from the victim's
clear to the valid bit, starts only once a beat has read the line, so only
read lines are written, as above, and the victim is chosen when the write
starts. Such a tag read comes after the walk and predicted lookups. The check
ends, to be made again later, when another line owes a write, its buffer
takes a new line or its line is no longer among the stream's next lines.

A check that owes a write and finds the data step busy waits with its compare,
brought up to date by any tag write into its set, rather than read the tags
again. The next line's write then starts at the edge after the last data word
of the one before, and a stream's writes keep up with its reads after a pause.

The data SRAMs serve an accepted lookup first, then a cache write, then a
predicted lookup. The tag SRAM serves an accepted lookup first, then the tag
cycles of a cache write, then the invalidation walk, then a predicted lookup.

Invalidation
------------

An INVALIDATE of sector s runs as follows:

1. From the edge after the top first samples the word, it launches no request
   into s and merges one only when its line is on the fill bus in that cycle.
   Every partition with an entry for that line captures it in that cycle, and
   step 3 drops it. Without that merge, a demand loaded while its line is on
   the bus would hold the port's demand channel until the word moves, and the
   port's next miss in any sector would wait for the walk. Other sectors keep
   launching.
2. It waits until every read of s already launched has been on the fill bus,
   then raises ``ctl_invalidate`` with ``ctl_sector`` = s. The last fill of s is
   on the bus no later than the cycle before ``ctl_invalidate`` is first high.
   ``ctl_invalidate`` is raised only while all four ``ctl_done`` are low, so
   that a ``ctl_done`` still high from the previous INVALIDATE cannot end this
   one before its walks have run.
3. Each partition, at the first edge that samples ``ctl_invalidate`` high,
   drops the line buffers of s with their pending writes, flushes every held
   prediction, and starts walking its 64 tag words, clearing the valid bit of
   every way whose tag lies in s. Until the walk ends, a lookup into s counts
   as a miss. Every request is kept.
4. Each partition raises ``ctl_done`` when its walk ends and holds it until
   ``ctl_invalidate`` falls.
5. With all four ``ctl_done`` high, the top drops ``ctl_invalidate`` and raises
   ``link_ready`` at the same edge, and the word moves at the next. Requests
   into s may launch from the edge at which the word moves.

A beat into s that completes after the word has moved returns data from a read
launched no earlier than the edge at which the word moved. Data programmed
before the word was sent is therefore returned, with or without a SUSPEND around
the program.

A walk takes 66 cycles when its port is idle, and on an idle block the word
moves at the 72nd edge after the top first samples it. A walk takes one cycle
longer for every tag cycle given to an accepted lookup or a cache write of
another sector. Lookups served by a line buffer need no SRAM cycle and keep
their rate. A lookup that needs the tag SRAM gets it only as an accepted lookup.
A port streaming cache hits therefore drops to one beat per four cycles while
the walk runs, and its walk lasts about 87 cycles, in which it completes about
22 beats instead of 87. Accepted hits outside s still complete at A+4, and
misses outside s meet the normal bounds.

ECC
---

Each 72-bit codeword of ``flash_rdata`` is a SEC-DED (72,64) code with data in
bits 72k+63 to 72k and check bit i in bit 72k+64+i. Data word k holds bytes 8k
to 8k+7 of the line, byte 8k+j in bits 8j+7 to 8j. Check bit i is the parity
(XOR) of the data bits in row i of the matrix below. Every column has odd weight
(the 56 columns of weight 3 and eight of weight 5), and every row covers an odd
number of data bits, so the erased word of 72 ones is a valid codeword of 64
ones, as is the all-zero word.

The syndrome is the recomputed check bits XOR the received ones. It is decoded
as follows:

* A zero syndrome leaves the data as read.
* A syndrome equal to the column of data bit j inverts bit j, with no flag.
* A syndrome of one bit marks a wrong check bit, and the data is used as read
  with no flag.
* Any other syndrome sets ``fill_error[k]``, and the data is passed uncorrected.

For example, an erased word returns all ones. With data bit 0 flipped its
syndrome is ``07`` (check bits 0, 1 and 2), bit 0 is corrected and the word
still returns all ones with OKAY. With two bits flipped the syndrome has even
weight and the word's beats get ERROR.

.. include:: secded_matrix.rst

MBIST
-----

MBIST runs while the static pin ``mbist_en`` is high. The top registers the pin
and drives the four partitions together, and each partition registers it again.
On entry a read beat in its data phase is held with ``HREADYOUT`` low until
after exit, while IDLE, BUSY and writes are answered as usual. A read beat that
completes by the fourth edge after the cycle in which ``mbist_en`` rises is not
held and is served from the state before the run, however short the pulse, and
an ERROR begun by then takes its second cycle. Predictions, cache writes and
walks stop, and the SRAMs are idle for one cycle on each side of every change of
A_BIST_EN.

Each partition runs March C- on its five SRAMs at once through their BIST
ports::

    up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0)

It runs first with a solid background (0) and then with a checkerboard
(``64'h5555_5555_5555_5555`` at even addresses, its inverse at odd). The way
SRAMs run 256 words and the tag SRAM takes part at addresses 0 to 63 only. A
pass bit is 1 when its SRAM had no mismatch.

``mbist_done`` rises 5,132 cycles after the cycle in which ``mbist_en`` rises
(the top's input register, the partition's register and 5,120 accesses with
their guard and compare cycles), within the specification's 40,000, once all
four partitions are done. ``mbist_pass`` is valid
while ``mbist_done`` is high. Both are low while ``mbist_en`` is low, and they
fall at the latest one edge after the edge that first samples the pin low.

On exit the SRAMs are again idle one cycle on each side of the change. The valid
bits, the pseudo-LRU bits, every held prediction, every line buffer and every
pending cache write are cleared before ``HREADYOUT`` can rise, because March has
overwritten the arrays. Outstanding requests stay. A beat held during MBIST is
looked up again after exit.

Scan and test mode
------------------

``test_mode`` high selects ``scan_clk`` for the whole block, bypasses the reset
synchronizer so that ``rst_n`` reaches the flops directly, and forces every
SRAM enable low, functional and BIST, to keep capture away from the arrays.
With ``test_mode`` high and ``scan_en`` low the block works as in functional
mode on ``scan_clk`` with every SRAM disabled, so reads are correct only with
the cache disabled.
``scan_en`` high shifts the chains and opens the clock gates. Partition p's six
chains run from ``scan_in[6p+5:6p]`` to ``scan_out[6p+5:6p]``, and the top's
four from bits 27 to 24, none longer than 450 flops. ``rst_n`` is held high
during shift, and the block must be reset after a scan test. The RTL drives
``scan_out`` to 0, and the chains exist only in the netlist after scan
insertion.

Reset
-----

The block has one clock domain and this one reset, and the masters,
the flash and the sequencer may keep running through it. ``rst_n`` must be low
for at least two ``clk`` cycles with the clock running. The block enters reset
just after the second edge that samples ``rst_n`` low and leaves it just after
the second edge that samples it high, so the first cycle after release is the
one that follows that edge. Every control flop is reset, and the cache, the
line buffers, the request tables, the predictions and the link state return to
their reset values.

===============  ========================  ======================================
interface        in reset                  cut off mid-transfer, and after release
===============  ========================  ======================================
AHB-Lite         ``HREADYOUT`` is the      A beat in its data phase, or one whose
                 inverse of the            address phase arrives in reset, is
                 data-phase flag and       held, also through the first cycle
                 ``HRESP`` is 0            after release. It then ends with the
                                           two-cycle ERROR in the second and third
                                           cycles. A reset in the first cycle of
                                           an ERROR turns it into wait states,
                                           and the ERROR is given after release.
                                           An address phase in the first cycle
                                           after release is accepted as usual.
flash port       ``flash_rd`` low,         A read in the array is abandoned and
                 ``flash_addr`` 0          never captured. The block is suspended,
                                           and no read launches before the 16th
                                           edge after release. Until that edge
                                           the array counts as busy, so a SUSPEND
                                           waits for it as for any read and moves
                                           at the 18th edge after release at the
                                           earliest.
command link     ``link_ready`` low        A word not yet moved is still offered
                                           and is acted on after release. A word
                                           that moved at the edge that enters
                                           reset may be lost, so the sequencer
                                           sends CONFIG and RESUME after every
                                           reset.
request          ``req_*_valid``,          Both levels reset at the same edge, and
channels, fill   ``ack``, ``fill_valid``   requests and fills in flight are lost.
bus              low                       A beat held over the reset gets ERROR,
                                           so nothing waits for them.
``ctl_*``        ``ctl_invalidate`` and    A walk is abandoned, which is harmless
                 ``ctl_done`` low,         since reset clears every valid bit. An
                 enables high              INVALIDATE that has not moved is
                                           offered again.
MBIST            ``mbist_done`` and        A run is abandoned and the SRAM
                 ``mbist_pass`` low        contents are lost. If ``mbist_en`` is
                                           still high, a new run starts after
                                           release.
===============  ========================  ======================================

The data-phase flag has no reset. It loads ``HSEL & HTRANS[1]`` at every edge
at which ``HREADY`` is high and holds otherwise. In reset it still shows
whether a data phase is open.

Where requests meet
-------------------

The outcome wherever two requests can meet on one address or resource:

Two ports miss on one line
   One read is launched. The arbiter launches one demand, in round-robin order,
   and merges the other, whether both arrive together or the second arrives
   while the line is in flight. Both partitions capture the one fill. A demand
   that arrives after the fill has left the bus launches a new read.

A demand meets its own prefetch
   If the prefetch is still queued it becomes the demand. If it has been
   acknowledged the beat waits for its fill, or completes at A+4 if the line is
   cached. If the line is already in a buffer the beat is served from it at A+4
   and the line's cache write starts.

A demand meets another port's prefetch
   The demand goes out on its own channel, ahead of every prefetch. It is merged
   if the line is in flight and launched otherwise. The other port's prefetch is
   then merged if offered while the line is in flight, or launched again if
   offered later, which costs a read but no data. Each partition captures the
   fill only for its own requests, and buffers are not shared between ports.

A request matches a cached line
   A lookup that matches only the request table reads the SRAMs and completes at
   A+4 on a hit, also during a SUSPEND. A prefetch of a cached line is still
   fetched, and its cache write is dropped at its tag read.

SUSPEND with a beat waiting
   A miss that needs a launch waits until RESUME, and this time is outside the
   latency bounds. Hits, including request-table matches on cached lines, and
   fills already in flight complete as usual.

A fill meets an invalidation of its sector
   Fills of the sector reach the buffers before ``ctl_invalidate`` rises, and the
   rise drops them with their pending writes. A request of the sector raised
   while its line is on the bus is merged with that fill. A write already under
   way leaves its way invalid. A beat waiting for such a line raises a new
   demand, which launches after the INVALIDATE moves.

A cache write meets a lookup
   Accepted lookups go first on every SRAM, the write goes ahead of predicted
   lookups, and a write waits as long as it must. A lookup of the line being
   written is served by its buffer. A lookup of the victim's old line misses. A
   lookup never sees part of a write.

A cache write meets a walk
   In one partition the write's tag cycles go ahead of the walk, which resumes
   afterwards. Writes of the sector under invalidation are dropped at the rise
   of ``ctl_invalidate``, and no fill of that sector arrives during the walk.

INVALIDATE without SUSPEND
   Only launches into the sector, and merges other than with a line on the fill
   bus, wait. Misses in other sectors meet the 14 and 34 cycle bounds, and hits
   complete at A+4.

INVALIDATE during SUSPEND or MBIST
   During a SUSPEND the walk runs as usual, and nothing is in flight. If MBIST
   stops or prevents a walk, the partition raises ``ctl_done`` after the exit has
   cleared every valid bit and line buffer, and the word moves then.

CONFIG with reads in flight
   Reads in flight keep the W they launched with. The enables apply as given
   above.

MBIST entry and exit with traffic
   A beat in its data phase is held and looked up again after exit. Requests
   stay, and the top keeps launching and broadcasting. Fills that arrive during
   MBIST may be captured, and the exit clears them. A held beat whose line is
   then nowhere raises a new demand.

A cache write interrupted by MBIST
   The exit clears the pending write and its buffer. The victim's valid bit was
   cleared before the first data word, so the way stays invalid and the line is
   fetched again when next read.

A line buffer is wanted while a lookup holds it
   It is not reused. A beat always returns data of its own line, and a fill that
   finds every buffer held is dropped and its request retired. A waiting beat
   then raises a new demand. With fewer than four buffers a prefetch fill may
   take a held line whose cache write has finished, and the beat is then served
   from the cache.

A fill meets a full request table or a second request of its line
   A capture retires every request of the line. The table never holds a line
   twice, and a line is never in two buffers of one partition.

An uncorrectable ECC error
   The line is captured and forwarded as usual. Each beat of the flagged 64-bit
   word gets ERROR, the other words of the line return OKAY, and the line is
   never written into the cache, so its buffer owes no write and is reused like
   any other. Reading the word again gets ERROR while the line stays in a
   buffer, and a new read from the flash afterwards.

A correctable ECC error
   The bit is corrected and nothing else shows. The line is cached as usual.

An erased word
   72 ones decode to 64 ones with no flag. With one bit flipped, in data or
   check bits, it still returns all ones with OKAY. With two bits flipped it
   gets ERROR.

Requests of one class at the same edge
   The order among demands, and among prefetches, is round-robin and otherwise
   free. A demand is never launched after a prefetch that was offered at the
   same edge.
