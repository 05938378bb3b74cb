Creamery-FRA interface
======================

Creamery-FRA serves code fetches of four AHB-Lite masters (three CPU fetch
ports and the DMA) from the 4 MiB code flash. Each master has its own copy of
the port partition ``fra_port`` (instances ``u_port0`` to ``u_port3``, with
``u_port3`` on the DMA). The top level ``creamery_fra`` holds the flash read
port, the ECC decoders, the arbiter, the fill bus, the command link decoder, the
MBIST scheduler, the clock mux and the reset synchronizer. Everything runs on
one clock, ``clk`` at 137 MHz (7.30 ns). This document gives what is seen at the
ports of both levels, fully enough to verify the block from.

Addresses
---------

A flash word is one 32-byte line. The slave decodes ``HADDR[21:3]`` and the
system decoder drives ``HSEL``, so only those bits reach the block.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - line address, also ``flash_addr``
     - ``HADDR[21:5]`` (17 bits)
   * - sector, 16 KiB
     - ``HADDR[21:14]`` (256 sectors)
   * - cache tag
     - ``HADDR[21:11]`` (11 bits)
   * - cache set
     - ``HADDR[10:5]`` (64 sets)
   * - 64-bit word in the line
     - ``HADDR[4:3]``

Top-level ports
---------------

All outputs are driven from flip-flops, except ``scan_out`` during shift.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - functional clock, 7.30 ns
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 40 ns, used while ``test_mode`` is high
   * - ``rst_n``
     - in
     - 1
     - block reset, active low, asynchronous to ``clk``
   * - ``ahbN_hsel``
     - in
     - 1
     - slave select of master N (N = 0 to 3)
   * - ``ahbN_haddr``
     - in
     - 19
     - ``HADDR[21:3]``
   * - ``ahbN_htrans``
     - in
     - 2
     - IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
   * - ``ahbN_hwrite``
     - in
     - 1
     - write transfer; always answered with ERROR
   * - ``ahbN_hburst``
     - in
     - 3
     - SINGLE 0, INCR 1, WRAP4 2, INCR4 3, WRAP8 4, INCR8 5, WRAP16 6, INCR16 7
   * - ``ahbN_hready``
     - in
     - 1
     - HREADY of master N's bus
   * - ``ahbN_hrdata``
     - out
     - 64
     - read data
   * - ``ahbN_hreadyout``
     - out
     - 1
     - transfer done
   * - ``ahbN_hresp``
     - out
     - 1
     - OKAY 0, ERROR 1
   * - ``flash_addr``
     - out
     - 17
     - line address of the read
   * - ``flash_rd``
     - out
     - 1
     - read strobe, high for one cycle at each launch
   * - ``flash_rdata``
     - in
     - 288
     - four codewords; codeword k is bits ``72k+71`` to ``72k``, with data
       in the low 64 bits and check bits in the high 8
   * - ``link_valid``
     - in
     - 1
     - a command word is offered
   * - ``link_data``
     - in
     - 32
     - the command word
   * - ``link_ready``
     - out
     - 1
     - the word is taken in this cycle
   * - ``mbist_en``
     - in
     - 1
     - static, runs MBIST while high
   * - ``mbist_done``
     - out
     - 1
     - every partition has finished
   * - ``mbist_pass``
     - out
     - 20
     - bit ``5p+w`` for way w, bit ``5p+4`` for the tag SRAM of partition p
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - selects ``scan_clk`` and bypasses the reset synchronizer
   * - ``scan_in``
     - in
     - 28
     - chain inputs; bits ``6p+5`` to ``6p`` for partition p, 27 to 24 for the top
   * - ``scan_out``
     - out
     - 28
     - chain outputs, numbered as ``scan_in``

Partition ports
---------------

``fra_port`` has the ports below. The ``ahb_*`` ports go straight to the top's
``ahbN_*`` pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - the top's clock and synchronized reset
   * - ``ahb_hsel``, ``ahb_haddr[21:3]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hburst[2:0]``, ``ahb_hready``
     - in
     -
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[63:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - AHB-Lite slave outputs
   * - ``req_demand_valid``, ``req_demand_line[16:0]``
     - out
     -
     - demand request channel
   * - ``req_demand_ack``
     - in
     - 1
     - the top has taken the demand request
   * - ``req_prefetch_valid``, ``req_prefetch_line[16:0]``
     - out
     -
     - prefetch request channel
   * - ``req_prefetch_ack``
     - in
     - 1
     - the top has taken the prefetch request
   * - ``fill_valid``, ``fill_line[16:0]``, ``fill_data[255:0]``, ``fill_error[3:0]``
     - in
     -
     - fill bus, one line per valid cycle; ``fill_error[k]`` flags an
       uncorrectable error in 64-bit word k
   * - ``ctl_invalidate``, ``ctl_sector[7:0]``
     - in
     -
     - invalidation of one sector, held until ``ctl_done``
   * - ``ctl_done``
     - out
     - 1
     - the invalidation walk has ended
   * - ``ctl_cache_enable``, ``ctl_prefetch_enable``
     - in
     - 1
     - configuration bits
   * - ``mbist_en``
     - in
     - 1
     - from the top's register of the ``mbist_en`` pin
   * - ``mbist_done``, ``mbist_pass[4:0]``
     - out
     -
     - pass bits 0 to 3 for ways 0 to 3, bit 4 for the tag SRAM
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan enable and test mode
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - 6
     - six scan chains

AHB-Lite slave
--------------

The slave is read-only and returns the whole aligned 64-bit word for any
``HSIZE``. ``HSIZE``, ``HPROT`` and ``HWDATA`` are not connected.

* An address phase is accepted at a rising edge where ``HSEL``, ``HREADY`` and
  ``HTRANS[1]`` are high. That edge is called A.
* IDLE and BUSY get a zero-wait OKAY response.
* A write gets the two-cycle ERROR response.
* A read that hits the cache or a line buffer completes at A+4 at the latest
  (``HREADYOUT`` high in the cycle before A+4).
* A read that misses, with no other traffic and four wait states, completes at
  A+13 at the latest.
* A read from a line with an uncorrectable error in its 64-bit word gets the
  two-cycle ERROR response. Such a line is never written into the cache.
* Sequential hits stream at one beat per cycle, for INCR and WRAP bursts and
  for back-to-back bursts and SINGLE reads at consecutive addresses.

Request channels
----------------

Each partition has two channels, demand and prefetch. A channel's ``valid`` and
``line`` come from flip-flops and hold until the top returns ``ack`` for one
cycle. The ``ack`` comes from a flip-flop of the top, one cycle after the
arbiter took the request. The partition may present the next request at the
edge that ends the ``ack`` cycle. The top ignores a channel in the cycle in
which it acknowledges it, since the partition's ``valid`` is still the old one.

Fill bus
--------

The fill register drives ``fill_valid`` for one cycle with the line address,
the corrected data and the error flags. Every partition compares
``fill_line`` with its outstanding requests and captures the line at the end
of that cycle if it matches one of them, whichever port asked for it.

Flash read port
---------------

``flash_rd`` and ``flash_addr`` are registered outputs. A read launched at
edge F drives ``flash_rd`` high in the cycle after F, and ``flash_addr`` holds
until the next launch. With W wait states the array drives valid data from W
cycles after the ``flash_rd`` cycle, and the flash input register captures it
at edge F+W+1. The next read may launch at that same edge. Each read loads W
into its own counter when it launches, so a CONFIG changes only later reads.

Command link
------------

A word moves at a rising edge where ``link_valid`` and ``link_ready`` are both
high. The opcode is ``link_data[31:28]``.

.. list-table::
   :header-rows: 1

   * - opcode
     - packet
     - fields
     - accepted when
   * - 1
     - SUSPEND
     - none
     - no read is in flight in the array
   * - 2
     - RESUME
     - none
     - at once
   * - 3
     - INVALIDATE
     - sector in ``link_data[7:0]``
     - the four partitions have walked their tags
   * - 4
     - CONFIG
     - wait states ``[3:0]``, cache enable ``[4]``, prefetch enable of port p ``[8+p]``
     - at once
   * - other
     - none
     - ignored
     - at once

After reset the block is suspended, with 15 wait states, the cache enabled and
prefetch enabled on every port.

ECC
---

Each 72-bit codeword is a SEC-DED (72,64) code. Check bit i is the parity of
the data bits in row i of the matrix below. Every column has odd weight and
every row covers an odd number of data bits, so the erased word of 72 ones is
a valid codeword of 64 ones. A syndrome equal to a data column corrects that
bit, a single-bit syndrome is a check-bit error and leaves the data alone, and
any other non-zero syndrome is uncorrectable.

.. include:: secded_matrix.rst
