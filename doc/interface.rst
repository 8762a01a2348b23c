=================================
Huron-BGE interface specification
=================================

The engine takes get descriptors from the tile, requests their lines from the
port's flit layer, writes the returned data with check bits to the scratchpad,
and tells the tile when a completion counter reaches zero. Setup and status use
a 32-bit AXI4-Lite port. The design behind these ports is described in the
Huron-BGE specification.

Signals are active high except the resets, and each port is sampled at the
rising edge of its clock. On a valid/ready port a transfer takes place at an
edge at which both are high, and the sender holds valid and its payload until
then.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, ``core_clk`` divided by 2 with the same first edge
   * - ``tile_clk``
     - in
     - 1
     -
     - tile clock, up to 1.25 GHz, asynchronous to the others
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock, 100 MHz, used in shift mode only
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, also resets the flit layer
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register reset
   * - ``tile_rst_n``
     - in
     - 1
     - async
     - tile reset
   * - ``test_mode``
     - in
     - 1
     - static
     - low in functional mode, high in shift mode
   * - ``scan_en``
     - in
     - 1
     - static
     - low in functional mode, high in shift mode
   * - ``scan_in``
     - in
     - 16
     - scan
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan
     - scan chain outputs
   * - ``flit_req_valid``
     - out
     - 1
     - core
     - request header valid
   * - ``flit_req_ready``
     - in
     - 1
     - core
     - request header accepted
   * - ``flit_req_tag``
     - out
     - 8
     - core
     - tag of the request
   * - ``flit_req_addr``
     - out
     - 57
     - core
     - remote line address (remote byte address bits 63:7)
   * - ``flit_rsp_valid``
     - in
     - 1
     - core
     - response beat valid, with no ready
   * - ``flit_rsp_tag``
     - in
     - 8
     - core
     - tag of the beat
   * - ``flit_rsp_data``
     - in
     - 512
     - core
     - beat data, byte i in bits 8i+7:8i, beat 0 holds line bytes 0 to 63 and
       beat 1 bytes 64 to 127
   * - ``flit_rsp_credit``
     - out
     - 1
     - core
     - one line credit returned in each cycle in which it is high
   * - ``spad_wr_valid``
     - out
     - 1
     - core
     - scratchpad write valid
   * - ``spad_wr_ready``
     - in
     - 1
     - core
     - scratchpad write accepted
   * - ``spad_wr_addr``
     - out
     - 26
     - core
     - 64-byte word address (scratchpad byte address bits 31:6)
   * - ``spad_wr_data``
     - out
     - 512
     - core
     - byte i in bits 8i+7:8i, bytes without strobe driven 0
   * - ``spad_wr_strb``
     - out
     - 64
     - core
     - byte strobes
   * - ``spad_wr_ecc``
     - out
     - 64
     - core
     - check bits, lane k (bytes 8k to 8k+7) in bits 8k+7:8k
   * - ``tile_desc_valid``
     - in
     - 1
     - tile
     - descriptor valid
   * - ``tile_desc_ready``
     - out
     - 1
     - tile
     - descriptor accepted
   * - ``tile_desc_data``
     - in
     - 128
     - tile
     - descriptor
   * - ``tile_cpl_valid``
     - out
     - 1
     - tile
     - completion event valid
   * - ``tile_cpl_ready``
     - in
     - 1
     - tile
     - completion event accepted
   * - ``tile_cpl_counter``
     - out
     - 8
     - tile
     - ID of the counter that reached zero
   * - ``axil_awvalid``
     - in
     - 1
     - cfg
     - write address valid
   * - ``axil_awready``
     - out
     - 1
     - cfg
     - write address accepted
   * - ``axil_awaddr``
     - in
     - 12
     - cfg
     - write byte address
   * - ``axil_wvalid``
     - in
     - 1
     - cfg
     - write data valid
   * - ``axil_wready``
     - out
     - 1
     - cfg
     - write data accepted
   * - ``axil_wdata``
     - in
     - 32
     - cfg
     - write data
   * - ``axil_wstrb``
     - in
     - 4
     - cfg
     - write byte strobes
   * - ``axil_bvalid``
     - out
     - 1
     - cfg
     - write response valid
   * - ``axil_bready``
     - in
     - 1
     - cfg
     - write response accepted
   * - ``axil_bresp``
     - out
     - 2
     - cfg
     - write response (00 OKAY, 10 SLVERR)
   * - ``axil_arvalid``
     - in
     - 1
     - cfg
     - read address valid
   * - ``axil_arready``
     - out
     - 1
     - cfg
     - read address accepted
   * - ``axil_araddr``
     - in
     - 12
     - cfg
     - read byte address
   * - ``axil_rvalid``
     - out
     - 1
     - cfg
     - read data valid
   * - ``axil_rready``
     - in
     - 1
     - cfg
     - read data accepted
   * - ``axil_rdata``
     - out
     - 32
     - cfg
     - read data
   * - ``axil_rresp``
     - out
     - 2
     - cfg
     - read response (00 OKAY, 10 SLVERR)

The AXI4-Lite port has no protection signals. In the RTL ``scan_in`` is
unconnected and ``scan_out`` is tied low, and the chains are stitched at scan
insertion.


Descriptors
===========

A descriptor is one 128-bit transfer on ``tile_desc_*``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:0
     - remote byte address R
   * - 95:64
     - scratchpad byte address S
   * - 119:96
     - length L in bytes, 1 to 2^24 - 1
   * - 127:120
     - counter ID

The descriptor covers n = ((R mod 128) + L + 127) >> 7 lines, at most 131,073.
For line i, from 0 to n - 1:

* The remote line address is (R >> 7) + i, modulo 2^57.
* The first valid byte is f = R mod 128 for line 0, and 0 otherwise.
* The last valid byte is l = (R + L - 1) mod 128 for line n - 1, and 127
  otherwise.
* Byte f goes to scratchpad byte address S for line 0, and to
  S + 128 i - (R mod 128) otherwise, modulo 2^32. Byte p (f <= p <= l) goes to
  that address plus p - f.

The rotation (S - R) mod 64 is therefore the same for all lines of a descriptor.
As an example, R = 0x1050, S = 0x2000 and L = 200 give three lines. Line 0
carries bytes 80 to 127 of remote line 0x20 to 0x2000, line 1 all of line 0x21
to 0x2030, and line 2 bytes 0 to 23 of line 0x22 to 0x20B0.

A descriptor with L = 0 is dropped. It adds nothing to its counter, requests no
line, and sets ``ERROR.ZERO_LENGTH``.


Flit layer
==========

Requests
--------

The engine sends one header per line on ``flit_req_*``, with at most one header
per cycle. The lines of one descriptor are requested in ascending order, and
lines of different descriptors interleave. A tag is outstanding from its request
until its line has been read out of the landing buffer, and the engine does not
request under an outstanding tag.

Contexts start new lines only while ``CONTROL.ENABLE`` is set. Once the write
that clears it has been answered on ``axil_b*``, at most the two headers already
in the request port go out. While it is clear, descriptors are still accepted
and counted, and contexts still load descriptors and take their first tags, so
up to 64 + ``CONTEXTS`` descriptors of nonzero length are accepted.

Responses and credits
---------------------

The flit layer sends one response line per request, as two beats on
``flit_rsp_*``:

* Beat 0 and then beat 1, with the same tag.
* No beat of another line between them. Idle cycles are allowed between the
  beats and between lines.
* Lines of different requests in any order, subject to the throughput
  assumption below.

Credits count line slots in the landing buffer. The flit layer spends one credit
when it sends beat 0 and must not send beat 0 without one. Beat 1 needs no
credit. The engine returns a credit on ``flit_rsp_credit`` when a slot is freed,
at most one per cycle.

The flit layer is reset by ``core_rst_n`` and holds no credits after it. When
the counter sweep after a core reset ends, ``flit_rsp_credit`` is high for 64
consecutive cycles. Credits of slots freed during those cycles follow them.

A tag takes a response only from the edge at which its header is accepted
(``flit_req_valid`` and ``flit_req_ready`` high) until its beat 0 arrives. Any
other line is a stray, for example:

* a late response from before a core reset, on a tag that a context now holds
  for a line it has not yet requested
* a response on a tag whose header is still in the engine's request port
* a second line on a tag whose first line has landed but has not been read out

A stray takes a slot, and its beat 0 is written into the slot and beat 1 is not.
The slot is freed once, with one credit. A stray writes nothing to the
scratchpad and changes no counter. It sets ``ERROR.STRAY_LINE`` and is counted in
``RESPONSE_COUNT``.

After a core reset the engine sends no header until ``DRAIN_CYCLES`` core cycles
have passed after the first of the 64 initial credits. ``STATUS.DRAINING`` is
set from the end of the sweep until then. The value of ``DRAIN_CYCLES`` is taken
when the first credit is returned. A response to a request from before the reset
that arrives in that time is a stray, and ``DRAIN_CYCLES`` must exceed the
link's round trip so that such a response does not meet a reused tag.

Throughput and response order
-----------------------------

The scratchpad write rate of misaligned gets depends on the order in which the
flit layer returns lines, because a line's trailing partial word is written
alone when the next line of its descriptor has not yet landed. The engine meets
the port's 450 Gb/s when the flit layer returns each line after its own delay,
drawn independently from a range no wider than 10 to 80 cycles, as in
``test=workload``. That test posts 300 gets of 512 to 3,072 bytes at random
remote offsets, a quarter of them with scratchpad and remote addresses equal mod
64, on random counters, with ``flit_req_ready`` high in 90% of cycles and the
scratchpad always ready. Return orders further from request order give less. The
measured rates are listed in the Huron-BGE specification, section Throughput.
Aligned gets (scratchpad and remote byte addresses equal mod 64) keep the full
rate in any order.


Scratchpad writes
=================

Each write on ``spad_wr_*`` carries one 64-byte word, and each write has at
least one strobe set. The words of a line are written in ascending address
order. Words of different lines interleave only in a merged word, which carries
the tail of one line and the head of the next line of the same descriptor. A
line whose rotation is zero writes two full words (fewer at the ends of its
descriptor). Other lines write up to three words, and the trailing partial word
of a line is either merged with the next line's first word or written alone.

A trailing word is merged only with the next line of its descriptor, when that
line is ready to follow it, starts at byte 0, continues the word directly in the
scratchpad and has the same counter. The next line is ready when it has landed
by the landing buffer's next read-out after the line whose trailing word is
held, so that without contention its beat 1 is sampled at most 2 cycles after
that line's beat 1. Otherwise the trailing word is written alone at once.

``spad_wr_ready`` can be low in any cycle and for any number of cycles, and
while it is high the engine can write one word in every cycle. The engine holds
up to two words for the scratchpad. ``spad_wr_ready`` is taken only into flops,
and ``spad_wr_valid`` and the payload come from flops through one 2:1 select on
a registered pointer, so no output depends on ``spad_wr_ready`` in the same
cycle.

Check bits
----------

Each 64-bit lane k holds bytes 8k to 8k+7. Data bit j of a lane (0 to 63) is bit
k of lane byte b, where j = 8b + k. Bytes without strobe count as zero. The
check bits are a Hsiao (72,64) code. Bit j has an 8-bit column h_j:

* For j < 56, h_j is the j-th value, in increasing order from 0, of the 8-bit
  values with exactly three ones (0x07, 0x0B, 0x0D, 0x0E, 0x13 and so on).
* For j >= 56, h_j is the (j - 56)-th value in increasing order of those with
  exactly five ones: 0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57.

Check bit i is the XOR over j of d[j] AND h_j[i], and lands in bit 8k + i of
``spad_wr_ecc``.

.. list-table:: Examples (lane data as a 64-bit number, byte 0 lowest)
   :header-rows: 1
   :widths: 60 40

   * - Data
     - Check bits
   * - 0x0000000000000000
     - 0x00
   * - 0x0000000000000001
     - 0x07
   * - 0x00000000000000FF
     - 0x06
   * - 0x0100000000000000
     - 0x1F
   * - 0x0123456789ABCDEF
     - 0x42
   * - 0xFFFFFFFFFFFFFFFF
     - 0xD8

A lane whose eight strobes are set has exact check bits. A partial lane occurs
at the ends of a descriptor and in a trailing word written alone. Its check bits
are computed with the unwritten bytes as zero, and the scratchpad must merge the
stored bytes and re-encode the lane. A lane with no strobe carries check bits
0x00 and must leave the stored lane unchanged.


Counters and events
===================

There are 256 counters of 32 bits, and their arithmetic is modulo 2^32:

* When a descriptor reaches the core side, its line count n is added to its
  counter before the first header of its lines is offered on ``flit_req_*``.
* When a write is accepted, its counter is decremented by the number of lines
  whose last write it is (0, 1 or 2).
* A decrement that takes a counter below zero sets
  ``ERROR.COUNTER_UNDERFLOW``.
* A decrement whose result is zero sets the counter's pending-event bit. An add
  or a register write does not.

A pending bit stays set until its event is written into the completion FIFO.
One pending bit per cycle moves into the FIFO when it has room, in this order:

* the lowest pending counter above the last one served
* else the lowest pending counter below it
* else the same counter again, once its event has been written into the FIFO

Events therefore leave in round-robin order, not in the order in which the
counters reached zero. Each event is one transfer on ``tile_cpl_*`` carrying the
counter ID. The FIFO holds 8 events, the one presented on ``tile_cpl_*``
included. An event leaves the FIFO when the tile takes it.


Registers
=========

Access rules
------------

The AXI4-Lite slave serves one transaction at a time.

* ``axil_awready`` and ``axil_wready`` rise together for one cycle when both the
  address and the data are valid and no write response is pending. The write
  response follows.
* ``axil_arready`` rises for one cycle to take a read address, and the read data
  follows.
* A write is taken only when its address and its data are both valid. When
  such a write and a read wait together, the write goes first. A read that
  waits beside only a write address, or only write data, goes first.
* An address whose bits 1:0 are not zero is unmapped.
* A write must have ``axil_wstrb`` = 0xF. Any other strobe gets SLVERR and
  changes nothing.
* An address not in the table gets SLVERR, with read data 0, and a write to it
  changes nothing.
* A write to a read-only register (``ID``, ``STATUS``, the activity counters)
  with ``axil_wstrb`` = 0xF changes nothing and gets OKAY, whatever the state
  of the core.
* Registers marked core live on the core side. Any other access to them is a
  request to the core. It gets SLVERR, with read data 0, while the core is in
  reset, sweep or recovery (``STATUS.CORE_READY`` clear), and so does an access
  still pending when the core stops being ready.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 11 17 13 8 12 39

   * - Offset
     - Name
     - Access
     - Side
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - cfg
     - 0x42470004
     -
   * - 0x004
     - ``CONTROL``
     - RW
     - cfg
     - 0x00000001
     - bit 0 ``ENABLE``, contexts start new lines only when set
   * - 0x008
     - ``STATUS``
     - RO
     - cfg
     -
     - bit 0 ``CORE_READY``, bit 1 ``DRAINING``, bit 2 ``RECOVERING``,
       bit 3 ``BUSY``
   * - 0x00C
     - ``ERROR``
     - RW1C
     - core
     - 0
     - bit 0 ``ZERO_LENGTH``, bit 1 ``STRAY_LINE``, bit 2
       ``COUNTER_UNDERFLOW``, bit 3 ``EVENT_LOST``
   * - 0x010
     - ``DRAIN_CYCLES``
     - RW
     - cfg
     - 0x00000800
     - bits 15:0, core cycles
   * - 0x020
     - ``DESC_COUNT``
     - RO
     - core
     - 0
     - descriptors taken by the core side, zero-length ones included
   * - 0x024
     - ``REQUEST_COUNT``
     - RO
     - core
     - 0
     - lines issued by the splitter, which can be up to 2 ahead of the headers
       accepted on ``flit_req_*``
   * - 0x028
     - ``RESPONSE_COUNT``
     - RO
     - core
     - 0
     - response lines landed, strays included
   * - 0x02C
     - ``WRITE_COUNT``
     - RO
     - core
     - 0
     - scratchpad writes accepted
   * - 0x030
     - ``EVENT_COUNT``
     - RO
     - core
     - 0
     - events written into the completion FIFO
   * - 0x400 + 4n
     - ``COUNTER[n]``
     - RW
     - core
     - swept to 0
     - counter n, for n = 0 to 255

Unused bits read 0 and ignore writes. An access to ``STATUS`` always gets OKAY,
and its bits are set as follows:

* ``CORE_READY`` is set when the core side is out of reset, sweep and recovery.
* ``DRAINING`` is set from the end of the sweep after a core reset, with
  ``CORE_READY``, until the drain time ends.
* ``RECOVERING`` is set from a tile reset until ``CORE_READY`` is set again,
  the recovery's sweep included.
* ``BUSY`` is set while anything is held that a core reset would lose: a
  descriptor in the descriptor FIFO, a context, tag, slot or write that is
  outstanding, an update in the counter loop or the sweep after a core reset,
  a pending-event bit, or an event in the completion FIFO that the tile has
  not taken.

``BUSY`` sees the two FIFOs from the core side, through their pointer
synchronizers, so it lags the tile by one window each way:

* A descriptor accepted on ``tile_desc_*`` is counted at the latest from the
  fourth ``core_clk`` edge after the ``tile_clk`` edge that accepts it.
* An event taken on ``tile_cpl_*`` stops being counted at the latest at the
  fourth ``core_clk`` edge after the ``tile_clk`` edge that takes it. Until
  then ``BUSY`` stays set, which is safe.

Everything else that ``BUSY`` counts is on ``core_clk`` and shows at once.
A tile reset empties the completion FIFO but keeps the pending bits until the
sweep at the end of recovery, so ``BUSY`` stays set during ``tile_rst_n``
while any pending bit is set. The descriptor FIFO's own term cannot be told
apart at the ports, because the counter loop and the splitter take a
descriptor, and hold ``BUSY`` themselves, within the window above. A proof on
the RTL covers it.
Software that posts descriptors and then polls ``BUSY`` before a core reset
or a clock stop must start the ``STATUS`` read at least 2 ``tile_clk``
periods plus 4 ``core_clk`` periods after the last descriptor was accepted
(about 5.2 ns at 1.25 GHz and 1.125 GHz). A read started earlier can miss
that descriptor. ``BUSY`` reads 0 only when a core reset would lose nothing.

The ``ERROR`` bits are set on ``core_clk`` edges. ``ZERO_LENGTH`` is set at the
edge after the one at which the counter loop takes the descriptor (and
``DESC_COUNT`` counts it), ``COUNTER_UNDERFLOW`` at the edge that writes the
decrement's result into the counter, and ``STRAY_LINE`` at the second edge after
the stray's beat 1 is sampled. ``EVENT_LOST`` is timed in section Changes in
release 2.1.

The cfg-side registers reset with ``cfg_rst_n`` only. The core-side registers
reset with ``core_rst_n``, and the counters are swept to zero after it. The
activity counters wrap modulo 2^32.


Changes in release 1.1
======================

Release 1.1 is a functional change to release 1.0, made as an ECO on its
layout. The ports and their timing are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``ID``
     - 0x42470001
     - 0x42470002
   * - ``STATUS.BUSY``
     - contexts, tags, slots and writes outstanding
     - also a descriptor in the descriptor FIFO, the counter loop and sweep,
       pending-event bits and events not taken by the tile
   * - Completion FIFO
     - 8 events, and one more in the register that drives ``tile_cpl_*``
     - 8 events, the one on ``tile_cpl_*`` included


Changes in release 2.0
======================

Release 2.0 behaves at the ports and registers as release 1.1 does, and
``ID`` reads 0x42470003. Its ports, pins and timing budgets are release 1.1's.


Changes in release 2.1
======================

Release 2.1 is a functional change to release 2.0, made in the metal layers of
its layout. Its ports, pins and timing budgets are release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 2.0
     - Release 2.1
   * - ``ID``
     - 0x42470003
     - 0x42470004
   * - ``ERROR``
     - bits 2:0
     - also bit 3 ``EVENT_LOST``

``EVENT_LOST`` is set when a tile reset discards at least one completion
event, so that software can tell a lost completion from one that never came.
Like the other ``ERROR`` bits it is RW1C on the core side, ``core_rst_n``
clears it, and a set in the same cycle as a write of 1 wins. A tile reset
alone does not clear it. Since ``ERROR`` answers SLVERR during the recovery,
software reads the bit once ``STATUS.CORE_READY`` is set again.

The core side decides on core_clk edges, counted from the first edge after
``tile_rst_n`` falls as edge 1. Its reset synchronizers show the reset to the
core side from edge 2, and the completion FIFO takes no event after edge 2.
A fall just ahead of edge 1 can leave a synchronizer to resolve one edge
late, and every edge below then moves by one.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Event discarded
     - Seen by the core side
     - ``EVENT_LOST`` set at
   * - an event in the completion FIFO that the tile has not taken
     - between edges 2 and 3, through the FIFO's read pointer synchronizer
     - edge 3
   * - a pending-event bit, or the event waiting to enter the FIFO
     - in the cycle that starts the sweep at the end of the recovery
     - the edge that starts the sweep
   * - a decrement that reaches zero from edge 3 until the core side is ready
       again
     - in the counter loop's write stage
     - the edge that writes the counter

A tile reset that discards nothing leaves ``EVENT_LOST`` clear. That is the
case when the FIFO is empty between edges 2 and 3, no pending bit is set when
the sweep starts, and no counter reaches zero during the recovery. Lines that
are still outstanding set the bit only if their counter reaches zero.

Loss that meets something else
------------------------------

Event taken by the tile as the reset arrives
   ``tile_cpl_valid`` falls within 2 ``tile_clk`` edges after ``tile_rst_n``
   (Resets at the ports), so the tile can still take an event at those
   edges. An event taken before the fall has reached the core side's read
   pointer by edge 2 and does not count. From one ``core_clk`` period before
   the fall until ``tile_cpl_valid`` falls, the order is free: the core side
   may not see the take by edge 2, and software must accept
   ``EVENT_LOST`` with that event delivered.

Event entering the FIFO as the reset arrives
   An event written into the FIFO at edge 2 or earlier counts as held in the
   FIFO. One that is ready later stays in the pending map and counts at the
   sweep. Either way the bit is set.

Zero reached as the reset arrives
   A decrement that reaches zero before edge 3 sets its pending bit, which
   counts at the sweep. From edge 3 the zero counts at once.

Second tile reset during the recovery or the sweep
   The FIFO is empty by then. Pending bits left by the first reset count once,
   at the first sweep that starts after them, which is the sweep that a
   second reset during the sweep interrupts. The second reset adds only the
   zeros reached in its own recovery.

Tile reset and core reset
   A tile reset that falls during a core reset, together with one, or shortly
   before one, ends with ``EVENT_LOST`` clear, because ``core_rst_n`` clears
   the bit. If the two synchronizers resolve one edge apart, the bit can be
   set for one cycle before the clear, which no access can see, since core
   registers answer SLVERR then. A tile reset during the sweep after a core
   reset finds nothing to discard.

Write of 1 to ``ERROR`` during a tile reset
   A write of 1 that the core takes at edge 3, or at the edge of another set,
   leaves the bit set. A write that is under way when the tile reset arrives
   can be taken before or after edge 3 (Register access and the core leaving
   ready), so the order is free and the bit can end clear. The write then
   ends with SLVERR if ``STATUS.CORE_READY`` has fallen by the time it
   completes.

Read of ``ERROR`` in the cycle of a set
   The read returns the value before the set (Register read and a change of
   the value).


Requests that meet
==================

Updates of the counters
   The counter loop takes one update a cycle: a decrement whenever one is
   ready, otherwise an add or a register access. Two updates therefore never
   reach the counters in one cycle, and updates of one counter in consecutive
   cycles apply in the order they were taken, with no stall.

Add and decrement of one counter
   When an add and a decrement of one counter are ready in the same cycle, the
   decrement goes first and the add takes a later cycle. If the decrement
   reaches zero, the event is raised although the add follows.

Register write and decrement of one counter
   A decrement that is ready in the same cycle as a register write of its
   counter goes first, and the write then replaces its result. If the
   decrement reached zero, its event is raised although the counter then holds
   the written value.

Add and register access
   When an add and a register access wait together, they take turns, so the
   order between a descriptor that is being counted and a register access of
   its counter is free.

Descriptor posted during its counter's last decrement
   The order is free. If the descriptor is counted first, the counter does not
   reach zero until its lines also complete, and one event follows. If the
   decrement comes first, one event covers the earlier lines and a second event
   follows the new descriptor's lines. Software that reuses a counter with lines
   outstanding must accept both outcomes.

Merged events of one counter
   Two or more zeros of one counter before its event has been written into the
   completion FIFO give one event. A zero in the cycle of that write, or later,
   gives another.

Register access to a counter during traffic
   The access takes a cycle in which no decrement is ready, alternating with
   adds. A read returns the value after all updates that entered the counter
   loop before it. A write sets the value, and later updates apply to it. It
   neither sets nor clears the pending bit, so a write of 0 raises no event and
   an event already pending still leaves.

Stray line among real lines
   A stray takes and frees one slot and returns one credit like any line, and
   the lines around it are not affected. Whether a line is a stray is decided by
   its tag when beat 0 arrives, so a late response whose tag has been requested
   again would be taken as the new line. Only a core reset can leave such a
   response, and the drain time keeps the tag from being requested again until
   it has arrived. A second response to one request is not allowed.

Partial check-bit lanes
   The engine sends zero-fill check bits for a partial lane, and the merge and
   re-encoding is the scratchpad's. The engine does not read the scratchpad.

Merged write completing two lines
   A merged word that is the last write of one line and also holds all of a
   short next line decrements the counter by 2. For R = 0, S = 32 and L = 130,
   line 0 ends in bytes 0 to 31 of word 2 and line 1 (two bytes) fills bytes 32
   and 33 of the same word. Without contention, when line 1's beat 1 is sampled
   at most 2 cycles after line 0's, one write takes the counter from 2 to 0 and
   raises one event. At 3 cycles or more, line 0's tail is written alone and
   line 1 follows in a write of its own, each decrementing by 1. A decrement by
   2 from 1 leaves 0xFFFFFFFF, sets ``ERROR.COUNTER_UNDERFLOW`` and raises no
   event.

Overlapping scratchpad ranges
   The writes of two descriptors whose scratchpad ranges overlap may land in
   either order. Within one descriptor no byte is written twice.

Error flag set and cleared together
   When a write of 1 clears an ``ERROR`` bit in the cycle in which the
   condition sets it again, the bit stays set.

Read and write on AXI4-Lite at once
   When a read address and a write with both its address and data are valid
   together, the write is served first and the read follows it. A read that
   meets only a write address, or only write data, is served first. The slave
   serves one transaction at a time, so the two never overlap.

Register read and a change of the value
   A read of ``ERROR`` or an activity counter returns the value before any
   change in the cycle in which the core side takes the read.

Register access and the core leaving ready
   An access to a core register that ends with SLVERR because
   ``STATUS.CORE_READY`` fell may still have taken effect in the core, for
   example a write of 1 that cleared an ``ERROR`` bit. A counter write taken
   this way is cleared by the sweep that follows. Software repeats such an
   access once ``STATUS.CORE_READY`` is set again.

Descriptor and a reset
   A descriptor that is still in the descriptor FIFO when a core or tile reset
   reaches it is lost, whether or not the core side has counted it. That
   includes one accepted in the up to 3 ``tile_clk`` edges before
   ``tile_desc_ready`` falls. After a tile reset the lines already requested
   still land and are written and their decrements reach the counters, but the
   sweep at the end of recovery clears every counter, and no event of the
   recovery reaches the tile. After a core reset nothing of any descriptor
   remains.

Response at the edge of its request
   A beat 0 sampled at the same edge at which its header is accepted on
   ``flit_req_*`` is taken as that line. One sampled at an earlier edge is a
   stray.

Landing buffer banks
   Beat 0 of every line is written into bank 0, and beat 1 of every line that is
   not a stray into bank 1, each in the cycle after it is sampled. A read-out reads first the bank that the next
   beat cannot use and the other bank in the following cycle, so a read never
   meets a write. No beat and no read-out waits for a bank.

Landed lines waiting for read-out
   Lines are read out of the landing buffer one every two cycles at most, which
   is the rate at which they arrive, and written to the scratchpad in that
   order. The next line of the descriptor of the line read out last goes first
   when it has landed, and otherwise the oldest landed line. A line can be read
   out in the cycle in which its beat 1 is written.

Tag-table entry written and read
   A line's entry is written when the line is issued and read when the line is
   read out of the landing buffer, at least two cycles after the entry reaches
   the table. The two never meet in one cycle, so a read-out always reads the
   entry of its own line. A stray reads no entry.

Two slots freed in one cycle
   A stray's slot and a read-out's slot can be freed in the same cycle. Both
   credits are returned, in consecutive cycles, and the same holds for credits
   that fall due during the 64 initial credits.

Tag reuse
   A tag is freed one cycle after its line is picked from the landing buffer,
   and it may be requested again at once. The freed line's writes are already on
   their way with a copy of the entry.

Successor after tag reuse
   The next line of a descriptor is found by the tag that the entry of the line
   read out last names, which is the tag its context took for that next line.
   The next line can land and be read out first, and its tag can then be
   requested again for a line of any descriptor. When the entry is read, the
   landed line that holds the named tag at that time goes first, ahead of
   older landed lines, whether it is the next line or a later holder of the
   tag. Only the order of read-out changes.


Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset, sweep or
recovery. Each reset reaches its logic through a synchronizer, so a port's
outputs fall within 3 edges of its own clock after the reset input falls, and
the port is quiet from the 4th edge. These edges count from the first edge at
which the fall has reached the block's synchronizer, which the timing
constraints allow up to 0.8 ns after the pin, and one edge later when the
synchronizer resolves late. A transfer accepted before then completes.
The AXI4-Lite slave can still accept a transaction in the first 2 ``cfg_clk``
cycles of ``cfg_rst_n``, and it may then complete in the core. Each reset's
effect inside the block, and its minimum length, are given in the Huron-BGE
specification, sections Each reset alone and Minimum reset length.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Port
     - Reset during a transfer
     - First transfer after release
   * - ``tile_desc_*``
     - ``core_rst_n`` or ``tile_rst_n`` drops ``tile_desc_ready`` within 3
       ``tile_clk`` edges. Descriptors in the FIFO are lost.
     - ``tile_desc_ready`` rises only after the core side has ended its sweep
       or recovery. A descriptor held valid meanwhile is taken at the first
       edge with ready high.
   * - ``tile_cpl_*``
     - ``core_rst_n`` or ``tile_rst_n`` drops ``tile_cpl_valid`` within 2
       ``tile_clk`` edges, 3 when the synchronizer resolves one edge late.
       Events in the FIFO and in the pending map are lost.
     - The first event raised after release.
   * - ``flit_req_*``
     - ``core_rst_n`` resets the engine and the flit layer, so a header that
       is not yet accepted is dropped by both and its tag is free. After
       ``tile_rst_n`` headers already in the request port still go out, and
       each context that holds the tag of its next line sends that one line,
       even with ``CONTROL.ENABLE`` clear, but not before the drain time after
       a core reset has ended.
     - The first header follows the drain time.
   * - ``flit_rsp_*``, credit
     - ``core_rst_n`` drops the lines in the landing buffer and stops credit
       return. After ``tile_rst_n`` lines still land and are written, and
       their events are discarded.
     - The flit layer can send beat 0 once it has a credit from the initial
       64.
   * - ``spad_wr_*``
     - ``core_rst_n`` withdraws a write that is not yet accepted, so
       ``spad_wr_valid`` can fall without a transfer. A descriptor may be left
       partly written.
     - The first write of a line landed after release.
   * - ``axil_*``
     - ``cfg_rst_n`` drops the ready outputs within 3 ``cfg_clk`` edges, and
       a transaction not yet accepted is dropped. A request to the core is
       completed or dropped whole. ``core_rst_n`` ends a pending core access
       with SLVERR.
     - The ready outputs rise no earlier than the fourth ``cfg_clk`` edge
       after ``cfg_rst_n`` rises, and a transaction presented earlier waits.
       Core registers answer OKAY once ``STATUS.CORE_READY`` is set.

After a core reset the engine restarts in this sequence. Edges are ``core_clk``
edges, counted from the first edge that samples ``core_rst_n`` high as edge 1.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Event
     - After edge
     - Made of
   * - core side ready (``STATUS.CORE_READY`` set)
     - 135
     - 4 synchronizer edges, 2 sequencing cycles, the 128-cycle sweep and 1
   * - ``tile_desc_ready`` rises
     - about 3 ``tile_clk`` cycles later
     - ready crossing into ``tile_clk``
   * - ``flit_rsp_credit`` high for 64 consecutive cycles
     - 138
     -
   * - first header on ``flit_req_*``
     - ``DRAIN_CYCLES`` + 141
     - drain time counted from the first credit

If ``tile_rst_n`` is released later, edge 1 is the first edge that samples it
high, and each event comes one edge later. A tile reset that falls between the
release of ``core_rst_n`` and edge 132 moves the initial credits, and the drain
time, after the sweep that ends its recovery. That recovery waits for the first
sweep to end. A tile reset that falls after edge 132 changes neither, and one
that falls just ahead of edge 132 can give either outcome.

After ``tile_rst_n`` the core side waits until no line, write or counter update
is outstanding and then runs the same sweep, so ``tile_desc_ready`` rises at
least about 136 core edges after ``tile_rst_n`` is released, and later when lines
are still outstanding. ``tile_desc_ready`` falls within 3 ``tile_clk`` cycles
whenever the core side stops accepting descriptors.
