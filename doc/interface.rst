.. ===========================================================================
.. interface.rst : Halfmoon-IPE ports, registers and pin behaviour
.. ===========================================================================

=================================
Halfmoon-IPE interface
=================================

1 Overview
==========

The partition has one port group on each edge: the sample stream on the
west, the parameter record on the east, an AHB-Lite slave on the north and
the scan and test pins on the south. The function behind the ports is given
in the partition specification (doc/specification.rst); this document fixes
what is seen at the ports and registers, fully enough to verify from.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below by edge. Every input is sampled on the rising
edge of its clock, and every output comes from a flip-flop of its clock
domain.

.. list-table:: Ports
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - core clock, 106 MHz
   * - rst_n
     - in
     - 1
     - clk
     - core reset, active low, released synchronously to clk
   * - smp_valid
     - in
     - 1
     - clk
     - sample word valid
   * - smp_start
     - in
     - 1
     - clk
     - word 0 of an event (read only with smp_valid)
   * - smp_data
     - in
     - 64
     - clk
     - sample word
   * - rec_valid
     - out
     - 1
     - clk
     - record word valid
   * - rec_first
     - out
     - 1
     - clk
     - record word 0
   * - rec_data
     - out
     - 64
     - clk
     - record word, zero while rec_valid is low
   * - hclk
     - in
     - 1
     -
     - fabric clock, 50 MHz
   * - hresetn
     - in
     - 1
     - hclk
     - fabric reset, active low, released synchronously to hclk
   * - hsel, haddr[7:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - hrdata[31:0], hreadyout, hresp
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - scan_en
     - in
     - 1
     -
     - scan shift enable
   * - test_mode
     - in
     - 1
     -
     - test mode; clock gates open while scan_en is high
   * - scan_in[7:0]
     - in
     - 8
     -
     - scan chain inputs, chains 0 to 6 on clk, chain 7 on hclk
   * - scan_out[7:0]
     - out
     - 8
     -
     - scan chain outputs

In functional mode ``scan_en`` and ``test_mode`` are low.

2.2 Timing at the pins
----------------------

The budgets below are the specification's, counted from the mean clock
arrival at the registers.

.. list-table:: Port budgets, functional mode
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - smp_*
     - input delay 4.2 ns of 9.433 ns
   * - rec_*
     - output delay 3.8 ns of 9.433 ns
   * - h* (AHB, hresetn included)
     - 9.0 ns each way of 20.0 ns
   * - rst_n, scan_in, scan_out
     - 40% of the clock period each way
   * - scan_en, test_mode
     - held at 0, no budget

In scan shift both clocks run at 40 ns and every port other than
``test_mode`` has 40% of the period each way, ``scan_en`` against the
registers of each clock. ``test_mode`` is held at 1 in scan test and has
no budget.

3 West edge: sample stream
==========================

The link sends one word a cycle at most and has no backpressure. A word is
taken in every cycle in which ``smp_valid`` is high. An event is 3,072
words, word 0 marked by ``smp_start``. The framing rules are:

.. list-table:: Framing
   :header-rows: 1

   * - Word
     - Event open
     - Outcome
   * - smp_start high
     - no
     - opens an event with this word as word 0
   * - smp_start high
     - yes
     - framing error counted; the open event is abandoned; a new event
       opens with this word as word 0
   * - smp_start low
     - yes
     - next word of the event; the 3,072nd completes the event
   * - smp_start low
     - no
     - stray word, discarded and counted

A word with ``smp_start`` high that would be the 3,072nd word of an open
event is a start word: the open event is abandoned, so it never completes.
Gaps (cycles with ``smp_valid`` low) inside an event are allowed and do not
change its cycle 0, which is the cycle of its last word.

A completed event is accepted when its cycle 0 comes at least 4,096 cycles
after cycle 0 of the previous accepted event, or when no event has been
accepted since the core reset. Otherwise it is early: it is dropped and
counted, and the words that follow refill the same bank. Thus an event
whose last word comes 4,095 cycles after the previous accepted one is
dropped, and one at 4,096 to 4,099 is accepted.

4 East edge: parameter record
=============================

Each accepted event gives exactly one record of four words, on
``rec_data`` in cycles 4,096 to 4,099 after its cycle 0, with ``rec_valid``
high in all four and ``rec_first`` high with word 0 only. The latency from
the last sample word to ``rec_first`` is exactly 4,096 cycles, whatever the
image. Outside records ``rec_valid`` and ``rec_first`` are low and
``rec_data`` is zero. The record layout is given in the partition
specification, section 7. Records never overlap, because accepted events are
at least 4,096 cycles apart. When the next event's cycle 0 coincides with
the first word of a record, both proceed.

Word 0 bits 37:27 depend on the revision. In the base revision they are
zero. In the saturation revision they hold the number of saturated pixels
of the event's image, which are those with any of their 16 samples at
+2,047, counted over all 1,024 pixels whether accepted or not (0 to 1,024).
The rule and its effect on the other fields are given in the partition
specification, section 12.

Word 0 bit 42 depends on the release. In release 1.1 it is zero. From
release 1.2 it is the small-image flag, which is 1 when npix, the
accepted-pixel count in word 0 bits 26:16 of the same record, is 0, 1 or 2,
and 0 when it is 3 or more, whatever the image class and in both revisions.
Word 0 bits 47:43 stay zero. Nothing at the ports tells the releases
apart, so a receiver that drops small images by bit 42 keeps every record
of a release 1.1 part. The flag is described in the partition
specification, section 13.

5 Resets
========

5.1 Core reset alone
--------------------

While ``rst_n`` is low, and from the first cycle in which it is low:

- ``rec_valid`` and ``rec_first`` are low and ``rec_data`` is zero. A record
  not yet sent, or being sent, is lost.
- The open event, if any, and the event being processed are discarded.
- The event timer is expired, so the first event completed after the reset
  is accepted. The event number restarts at 0 and the core counters at zero.
- Sample words are ignored.
- The core threshold copy is marked not loaded: events use the default
  thresholds (seed 600, boundary 120) until the core has captured a
  threshold word through the crossing after the reset.
- The AHB slave keeps running. From at most 5 ``hclk`` cycles after the
  reset, or after the fabric's release if that is later, until the fabric
  has loaded a status bundle that the core captured after the reset,
  STATUS.CORE_RESET reads 1 and the counter registers read zero.

``rst_n`` must stay low for at least two ``clk`` cycles. The core leaves
reset on the first rising edge of ``clk`` after ``rst_n`` rises, and a word
at the port in that cycle is taken: a start word there opens an event.
Within 20 ``hclk`` cycles of the release, with the fabric out of reset, the
core captures a threshold word and the fabric loads a status bundle
captured after the reset.

5.2 Fabric reset alone
----------------------

While ``hresetn`` is low:

- ``hreadyout`` is high, ``hresp`` is OKAY and ``hrdata`` is zero. No
  transfer is taken.
- THRESH returns to its default, 0x0258_0078. The crossing restarts and
  carries the default to the core within 20 ``hclk`` cycles of the release.
  Until then the core keeps the last threshold word it captured.
- The core keeps running: events are accepted, processed and sent without
  a break.

With the core running, the counters and STATUS read 0 after the release
until the fabric has loaded its first status bundle, at most 20 ``hclk``
cycles later.

``hresetn`` must stay low for at least two ``hclk`` cycles. The slave leaves
reset on the first rising edge of ``hclk`` after ``hresetn`` rises, and a
transfer whose address phase is in that cycle is taken.

6 North edge: AHB-Lite slave
============================

6.1 Transfers
-------------

The slave takes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are
high in the address phase (NONSEQ or SEQ). IDLE and BUSY transfers get a
zero-wait OKAY response. Only 32-bit word accesses (``hsize`` = 2) to the
addresses of section 6.2 are supported. Every supported access completes
with zero wait states and an OKAY response. An access with another
``hsize``, or to an address that is not in the map, gets the two-cycle ERROR
response (``hreadyout`` low with ``hresp`` high, then ``hreadyout`` high
with ``hresp`` high) and changes nothing. A write to a read-only register is
ignored with an OKAY response. ``haddr[1:0]`` is not decoded for word
accesses. ``hrdata`` is zero except in the data phase of a read with an OKAY
response; it is zero in both cycles of an ERROR response. Outside its own
data phases the slave drives ``hreadyout`` high, ``hresp`` OKAY and
``hrdata`` zero.

6.2 Registers
-------------

The register map is below. Counters wrap.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 18 8 20 44

   * - Offset
     - Name
     - Access
     - Reset (hresetn)
     - Fields
   * - 0x00
     - THRESH
     - RW
     - 0x0258_0078
     - [31:16] seed threshold, [15:0] boundary threshold
   * - 0x04
     - EVENT_COUNT
     - RO
     - 0
     - [31:0] accepted events since core reset
   * - 0x08
     - DROP_COUNT
     - RO
     - 0
     - [15:0] early events dropped, [31:16] framing errors
   * - 0x0C
     - STRAY_COUNT
     - RO
     - 0
     - [15:0] stray words, [31:16] zero
   * - 0x10
     - STATUS
     - RO
     - 0
     - [0] CORE_RESET, [1] THRESH_LOADED (the core has captured a
       threshold word since its reset), [31:2] zero

The counters and STATUS[1] are copies of the core's status bundle and lag
the core by up to 20 ``hclk`` cycles. All counters and STATUS[1] come from
one bundle, and a read never returns an older bundle than an earlier read
since the last fabric reset.

6.3 Where requests meet
-----------------------

.. list-table:: Outcomes of meeting requests
   :header-rows: 1

   * - Requests
     - Outcome
   * - THRESH write, then a read of THRESH in the next transfer
     - the read returns the new value
   * - THRESH write while the crossing carries the previous value
     - the register changes at once; the new word enters the crossing at the
       next handshake, whole
   * - A threshold word captured by the core before cycle 0 of an event
     - used by that event
   * - A threshold word captured in cycles 0 to 3 of an event
     - used by that event or by the next one; the order is free, but an
       event never uses a mix of two words
   * - Counter read while the core counts
     - returns a value that the counter held within the last 20 ``hclk``
       cycles, and never one from an older bundle than an earlier read
       (section 6.2)
   * - Record words 4,096 to 4,099 of one event and cycle 0 of the next
     - both proceed; the record leaves whole
   * - Core reset during a record
     - the record stops in the first cycle of the reset
