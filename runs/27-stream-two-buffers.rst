Stream at two line buffers
==========================

The bench runs the block as delivered, with four line buffers. The specification's review asks
for the stream run at ``LINE_BUFFERS`` = 2 as well, so ``scripts/stream_buffers.sh`` copies the
RTL into its work folder, sets the partition's default to two buffers there, builds the bench
with Verilator and runs test=stream alone::

   make -f tests/tests.mk stream-two-buffers

It passed, with the same figure as at four buffers::

   stream on port 0: 217 lines after detection, 0.801 beats per cycle
   stream on port 3: 217 lines after detection, 0.801 beats per cycle
   STREAM PASS: LINE_BUFFERS = 2, stream_beats_per_cycle 0.801, at least 0.8

On its bad input, the same build held to 0.9 beats per cycle, it failed::

   STREAM FAIL: stream_beats_per_cycle 0.801 at LINE_BUFFERS = 2, at least 0.9

Building the bench takes about 13 minutes on four threads, so the check runs outside CI. Only
test=stream ran at two buffers; the other eleven runs were not run with that setting.
