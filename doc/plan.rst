=======================
Huron-BGE specification
=======================

Huron-BGE is the bulk get engine of one scale-up port. Kernels on the tile post
get descriptors, and the engine fetches the remote data through the port's flit
layer in 128-byte lines and writes it into the tile's scratchpad with SEC-DED
check bits. A descriptor names one of 256 completion counters. The counter
is raised by the descriptor's line count when the descriptor arrives and lowered
as its lines are written, and the tile receives an event when it reaches zero.

The block is one flat level, ``huron_bge``, in ASAP7. It has nine SRAM macros
and four contexts, and it runs on the port's 1.125 GHz core clock (888.889 ps),
the flit clock of a port whose lanes run at 112.5 Gb/s. It synthesizes to
60,562 cells (run ``place_r2``) against the 50,000 first estimated (see
Sizing).
Ports, registers and protocol rules are given in the Huron-BGE interface
specification.


Design
======

Data flow
---------

We move one 512-bit beat per core cycle in and one out. A line is two beats, so
the request side needs one header per two cycles, and the contexts together can
issue one per cycle.

A descriptor enters the descriptor FIFO on ``tile_clk``. The FIFO has two read
pointers on the core side, which share one read port. The count pointer reads
each new entry once, works out its line count and adds it to the named counter,
so a descriptor that waits for a free context is already counted. The split
pointer reads the entry a second time into a context and frees it. Two reads per
descriptor limit the FIFO to one descriptor every two core cycles. A descriptor
takes about 14 core cycles from the tile's write to ``flit_req_valid``, counted
from the RTL's stages.

Each context keeps its next remote line address, lines left and scratchpad
address, each with its own incrementer, and it holds the tag of its next line.
The round-robin arbiter registers its choice, and the chosen context is presented
and updated in the next cycle. One context therefore issues at most one line
every two cycles. When a context issues a line that is not its descriptor's
last, it takes a new tag from the pool for the next line and writes the issued
line's tag entry with that next tag. A new descriptor's first tag yields to a
line that needs one, but wins in the following cycle, so neither can starve.
All contexts together issue one line per cycle, less one cycle for each new
descriptor's first tag that wins. Headers leave through a two-entry
queue on ``flit_req_*``. An entry is loaded under a write pointer, and the
header is driven from the entry under the read pointer through a 2:1 select.
The read pointer has eight copies, one for each group of 9 header bits.
``flit_req_ready`` moves only the queue's head-valid and full flops, the
pointer copies and the tag pool's handshake register, so it reaches no header
register and no map bit. ``flit_req_valid`` is the head-valid flop itself. A
tag entry holds the line's scratchpad byte address, its first and last valid
byte, the counter ID, the tag of the descriptor's next line and a last-line
flag.

Besides its free map, the tag pool keeps two maps:

* Taken, from the cycle a context takes the tag until the line has been read out
  of the landing buffer. Idle detection and tile-reset recovery use this map.
* Requested, from the edge at which the header is accepted on ``flit_req_*``
  until beat 0 of the line arrives. Only a requested tag takes a response, and
  any other line is a stray.

A free of a tag that is not taken does nothing.

The header handshake is held in a register (``issued``, ``issued_tag``) and
enters the requested map one cycle later, so ``flit_req_ready`` drives one flop
and not the 256 map bits. The landing's query compares its tag with the held
handshake as well as reading the map. A beat 0 sampled at the edge at which its
header is accepted is therefore still taken as that line (interface
specification, Response at the edge of its request).

Response beats arrive on ``flit_rsp_*`` without backpressure, paced by line
credits. The landing buffer registers each beat and writes beat 0 into bank 0
and beat 1 into bank 1 of one of 64 slots. A line can be picked in the cycle in
which its beat 1 is written. The pick reads the line's tag entry and the bank
that the next arriving beat cannot use, and the other bank in the following
cycle, so a read never meets a write. The successor match is registered, and
each bank read is captured into one of two line buffers in the aligner, so the
read scheduler works from flops. The line buffers are filled and released in
the same order, so the landing keeps only a count of those in use
(``buffers_used``). It picks a line while fewer than two are in use, or in a
cycle in which the aligner releases one (``buffer_release``). A buffer is
released in the cycle in which its beat 1 is staged, and ``buffer_release`` is
a one-bit register that serves the landing alone. The tag is freed one cycle
after the pick, when its entry is read. The slot is freed when its second bank
read issues, and its credit is returned two cycles later.

The aligner rotates the bytes by (scratchpad address - remote address) mod 64
and merges them into scratchpad words with byte strobes. The shift is taken as
three base-4 digits, each decoded into four one-hot selects. A beat is moved by
the top digit (0, 16, 32 or 48 bytes) as it is loaded into the staged slot, and
the next stage rotates it by the two lower digits in two 4:1 levels and merges
it into the output word or the held word. The merge selects of each byte come
from registers alone, so a rotated byte passes one AND-OR gate into
``out_data`` or ``held_data``, the stall included.

The ECC unit adds eight (72,64) check bytes between the aligner's output
register and the scratchpad port, with no register of its own. The scratchpad
port holds up to two words in a two-entry write buffer. An entry is loaded under
a write pointer, whose load depends only on ``in_valid`` and registered state,
and ``spad_wr_*`` is driven from the entry under the read pointer through a 2:1
select whose control comes from copies of the read pointer. ``spad_wr_ready``
reaches no data register (see Port budgets). No write has an empty strobe.

When a line's start and end do not fall on scratchpad word boundaries, the
aligner holds the line's trailing partial word, and the landing buffer prefers
the line that the held line's entry names as its successor. The held word is
merged only with a line that starts at byte 0, continues the held word directly
in the scratchpad, and has the same counter. The check is needed because a
successor that was read out first has freed its tag, which may already belong to
another descriptor's line. If the successor is not ready, the held word is
written alone at once, so holding adds no latency.

Each accepted write carries a completed-line count of 0, 1 or 2. It is 1 when
the write is the last write of a line, and 2 when a merged word is the last
write of two lines (a line ending in the word and a short next line that lies
wholly inside it). The counter is decremented by that count. A decrement that
reaches zero sets the counter's bit in a 256-bit pending-event map, and one set
bit per cycle moves into the completion FIFO when it has room. The counter loop
therefore does not wait on the tile.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 14 68

   * - Module
     - Clock
     - Contents
   * - ``bge_desc_fifo``
     - tile, ``req``
     - 64 x 128 bits on two ``fakeregfile_64x64`` (low word bits 63:0), Gray
       pointers, count and split pointers on one read port
   * - ``bge_splitter``
     - ``req``
     - ``CONTEXTS`` contexts with their incrementers, registered round-robin
       issue
   * - ``bge_req_port``
     - ``req``
     - two-entry header queue with a write pointer and eight copies of the
       read pointer, so ``flit_req_ready`` reaches occupancy and pointer flops
       only
   * - ``bge_tag_pool``
     - ``tag``
     - free, taken and requested maps, held header handshake, two free tags
       claimed ahead
   * - ``bge_tag_table``
     - ``tag``
     - two ``fakeregfile_128x64`` banked by tag bit 7, read bank held in two
       complementary flops
   * - ``bge_landing``
     - ``land``
     - input register, 64 slots on four ``fakeram7_64x256`` (bank 0 holds
       beat 0, bank 1 beat 1, two macros per bank for bits 255:0 and 511:256),
       free-slot list, ready-line queue with registered successor match, bank
       scheduler, credit return
   * - ``bge_aligner``
     - ``spad``
     - two line buffers, slot stage that applies the top digit of the
       rotation, rotation by the two lower digits and merge in one stage, held
       trailing word, byte strobes
   * - ``bge_ecc``
     - ``spad``
     - eight (72,64) SEC-DED encoders, no register
   * - ``bge_spad_port``
     - ``spad``
     - two-entry write buffer with a write pointer and 39 copies of the read
       pointer, so ``spad_wr_ready`` reaches pointer, occupancy and decrement
       flops only
   * - ``bge_counters``
     - ``tag``
     - 256 x 32-bit counters on one ``fakeregfile_128x64`` (counter n in word
       n/2, half n mod 2, masked write), four-stage update loop with bypass,
       zero detect, pending-event map, sweep
   * - ``bge_cpl_fifo``
     - ``tag``, tile
     - 8 x 8-bit flip-flop FIFO with Gray pointers and a tile-side output
       register
   * - ``bge_csr``
     - cfg
     - AXI4-Lite slave, control and status, requests to core-side registers
   * - ``bge_csr_core``
     - ``tag``
     - core-side register target, error flags, activity counters
   * - ``bge_sequencer``
     - ungated
     - sweep after a reset, tile-reset recovery, initial credits, drain time,
       registered issue, event and stop controls
   * - ``bge_wake``
     - ungated
     - registered enables of the four regional gates

Kit-specific cells sit behind wrappers: ``bge_ram_1r1w_64x64``,
``bge_ram_1r1w_128x64``, ``bge_ram_1rw_64x256``, ``bge_icg``, ``bge_clk_mux``,
``bge_sync`` and ``bge_rst_sync``.

Clock regions
-------------

The ``core_clk`` tree has four gated regions and one ungated branch. All
``core_clk`` flops except the synchronizers and the wake logic are behind a
gate.

.. list-table::
   :header-rows: 1
   :widths: 12 56 32

   * - Region
     - Logic
     - Macro clock pins
   * - ``req``
     - descriptor FIFO read side, splitter, request port
     - two 64x64 read clocks
   * - ``tag``
     - tag pool, tag table, counters, completion FIFO write side, core-side
       register target (error flags, activity counters)
     - three 128x64, both clocks
   * - ``land``
     - landing buffer and credit return
     - four 64x256
   * - ``spad``
     - aligner, ECC, scratchpad port
     - none
   * - ungated
     - reset synchronizers, pointer synchronizers, wake requests and gate
       enable registers, reset and recovery sequencer
     - none

``cfg_clk`` clocks the registers. ``tile_clk`` clocks the tile halves of the two
FIFOs and the write clocks of the descriptor FIFO macros.


Throughput, sizes and timing margins
====================================

Throughput
----------

One beat per cycle gives 512 bits x 1.125 GHz = 576 Gb/s each way, against the
port's 4 x 112.5 = 450 Gb/s. The port carries 400 bits, or 50 bytes, a cycle,
as it did at 1.0625 GHz, so a line arrives every 128 B / 50 B = 2.56 cycles on
average, and the write side must spend no more than 2.56 writes per line.

An aligned line takes two writes. A line whose rotation is not zero spans three
scratchpad words. Written alone, it would drain 128 / 3 = 42.7 bytes per cycle,
or 384 Gb/s, which is short of the port. With a fraction m of lines merged with
the next line, a line costs 3 - m writes, so m must be at least 0.44. All lines
of a descriptor but the last can merge, but only with a successor that is ready
when the held word is due. The merge rate, and with it the rate on misaligned
traffic, therefore depends on how far out of order the flit layer returns lines.

The testbench reports ``write_gbps``, the scratchpad bytes with strobe set per
core cycle times 8.5 (8 bits at 1.0625 GHz). The specification's limit is on
``port_write_gbps``, which is ``write_gbps`` x 1.125 / 1.0625 and must be at
least 450. Both count bytes per cycle, so the limit still asks for 50 bytes a
cycle (``write_gbps`` at least 425). Release 2.x measured on misaligned traffic
in ``test=workload``, where each line returns after its own random delay of 10
to 80 cycles:

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Run
     - Release
     - ``write_gbps``
     - ``port_write_gbps`` at 1.125 GHz
   * - ``route_r12``
     - 2.0
     - 490.9
     - 519.8
   * - ``metal_r5``
     - 2.1
     - 490.9
     - 519.8

That is 57.8 bytes a cycle. The rate is specified for this response order only,
and the interface specification states it as an assumption on the flit layer.
Orders further from request order merge fewer lines and give less. Aligned
lines take two writes in any order.

Tags and credits
----------------

A tag stays taken from the cycle a context takes it until its line is read out of
the landing buffer. Each context holds one tag for its next line, so with four
contexts 252 tags are in flight, which cover 252 x 2.56 = 645 cycles at the
port's rate. The engine's share is a few cycles, so the port's rate holds for a
request-to-response time of the link up to about 640 cycles, which is 569 ns at
888.9 ps (602 ns at release 2.x's 941.2 ps).

A line credit is spent by the flit layer at beat 0 and returned when the line's
slot is freed. At one line per 2.56 cycles, 64 credits cover a credit loop of
164 cycles. Without contention the slot is freed at edge 3 after beat 0 and
``flit_rsp_credit`` is high after edge 4 (see Beat trip), so the engine's share
of the loop is 5 cycles, and 6 with an idle cycle between the beats. That is
well inside the beat trip's limit of 11 that the credit count assumes, and about
158 cycles remain for the flit layer's share. When the scratchpad stalls, the
slots fill and the credits pace the flit layer.

The completion FIFO only has to cover its pointer round trip, because the
pending-event map holds any further events. A write pointer reaches the tile
side in 2 ``tile_clk`` edges, the entry is loaded into the output register
that drives ``tile_cpl_*``, and the read pointer moves on only when the tile
takes the event and returns in 2 ``core_clk`` edges, with a register on each
side. About 7 cycles therefore pass before a freed entry is seen at the
nominal clocks. Eight entries, the one in the output register included, let
one event per cycle flow when the tile takes one per cycle.

After a core reset the engine issues no request for a drain time
(``DRAIN_CYCLES``, default 2,048 cycles, which is 1.82 us at 888.9 ps and was
1.93 us at 941.2 ps). The default is 3.2 times the 640 cycles that the tags
sustain. The integrator must keep it above the link's real round trip.

The drain time is counted in cycles, so it shrinks in ns with the clock, while
the link's round trip may be fixed in ns. A round trip of 600 ns, which the
tags covered at 941.2 ps, is 675 cycles at 888.9 ps. The default is still 3.0
times that, so it holds. Such a link would, however, take more than the 640
cycles that the tags cover, and the tags would then hold the engine about 5%
under the port's rate (252 lines of 128 bytes in about 680 cycles, 47.4 bytes a
cycle against 50).

Beat trip
---------

A beat's trip is counted from the edge at which it is sampled on ``flit_rsp_*``
to the edge at which the last scratchpad write holding any of its bytes is
accepted. Without contention, a line whose two beats arrive back to back goes
through these stages (edge 0 samples beat 0):

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 0
     - beat 0 sampled into the input register
   * - 1
     - beat 0 written into bank 0 and its tag cleared from the requested map,
       beat 1 sampled
   * - 2
     - beat 1 written into bank 1, and the line, picked in that cycle, has its
       tag entry and bank 0 read
   * - 3
     - bank 0 captured into a line buffer, bank 1 read, entry registered, tag
       and slot freed
   * - 4
     - bank 1 captured, line geometry registered, credit driven on
       ``flit_rsp_credit``
   * - 5
     - beat 0 staged and moved by the shift's top digit
   * - 6
     - first word rotated by the two lower digits and merged into the aligner's
       output register, beat 1 staged
   * - 7
     - check bits formed, first word in the scratchpad port's output register
   * - 8, 9, 10
     - first, second and (misaligned line only) third word accepted

The trips are therefore:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Line
     - Beats back to back
     - One idle cycle between beats
   * - aligned
     - 8
     - 9
   * - misaligned
     - 9
     - 10

In a misaligned line the second word holds the end of beat 0 and the third holds
the end of beat 1, so both beats take 9 cycles back to back. An idle cycle
between the beats delays every word by one. When the held word is merged into
the next line's first word, it leaves in the cycle in which it would have left
alone. The specification's limit is 11. ``test=workload`` prints the longest
trip as ``beat_latency_cycles`` over aligned and misaligned lines, with and
without the idle cycle, and measures 10 with the regional gates in use.

Counter loop
------------

A counter update passes four stages: issue with the macro read, read register,
update, and write register. A read is issued while up to three older updates
have not yet reached the macro:

* the update in the update stage
* the update in the write register
* the update written to the macro at the read edge, since the macro returns the
  old word when one word is read and written at the same edge

The last two are merged with the macro word on the way into the update stage.
The first is known only at the end of its own cycle, so the update stage forms
its sum separately from the write register and selects it. The one-cycle loop
is therefore the write register, a 32-bit prefix adder and a three-way select,
with no macro in it. Back-to-back updates of one counter need no stall. Zero
and underflow are found by comparing the old value with the amount, beside the
adders. A decrement sets its counter's pending bit 4 cycles after it is issued.

Decrements have priority. Adds and register accesses take the other cycles, and
they alternate when both wait. Lines land no faster than one per two cycles on
average, so adds are delayed but not starved. A register read returns the value
at its place in the loop's order.

The budgets at the slow corner are:

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Path
     - Sum (ps)
     - Budget (ps)
   * - macro word through the half and bypass select into the read register
     - 888.9 - 30 (uncertainty) - 240 (macro clock-to-output, 218 ps with the
       10% derate) - 20 (setup)
     - 599
   * - write register through the adder and the three-way select back into
       itself
     - 888.9 - 30 - 50 (clock to output) - 20 (setup)
     - 789
   * - bypass select, add, zero detect and wire, taken from the macro's output
       to its write input in one cycle
     - 888.9 - 30 - 240 - 55 (macro write setup, 50 ps with the derate)
     - 564

The built loop has no path of the last kind, since the macro word is
registered before the add and the macro's write port is fed from the write
register. We keep 564 ps as the loop's figure all the same. It is the smallest
of the three, so logic that meets it fits either stage. The macro figures rest
on the typical-only macro views and are estimates.

Completion events
-----------------

A counter's pending bit stays set until its event is written into the completion
FIFO. Zeros of that counter before then merge into one event, and a zero in the
cycle of that write sets the bit again and gives a new event. The map is served
in this order:

* the lowest pending counter above the last one served
* else the lowest pending counter below it
* else the same counter again, once its event has been written into the FIFO

The search works from flops. The last counter served is held decoded, and each
group of 16 counters has a summary registered from the next map. A match in the
last counter's own group is found from that group's pending bits, and a match in
another group from the summaries, so the live logic only selects among finished
results.

Port budgets
------------

Port delays are counted from the mean clock arrival at the port registers, and
each port register must be clocked within 30 ps of that mean. The table gives
what is left inside the block at the slow corner after the clock uncertainty and
the register's time (about 20 ps of setup, about 50 ps from clock to
output). It covers the buffers, the wire to the register at the edge, and the 5%
derate. Each figure is the period less the uncertainty, the outside delay and
the register's own time, for example 888.9 - 30 - 420 - 20 = 419 ps for the
flit inputs and 888.9 - 30 - 500 - 50 = 309 ps for the scratchpad outputs.
The 30 ps allowed between a port register's clock and the mean is not taken out
of these figures. A register clocked early on an input path, or late on an
output path, loses up to 30 ps of its budget.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Period (ps)
     - Uncertainty (ps)
     - Outside (ps)
     - Inside (ps)
   * - ``flit_*`` inputs
     - 888.9
     - 30
     - 420
     - 419
   * - ``flit_*`` outputs
     - 888.9
     - 30
     - 400
     - 409
   * - ``spad_wr_*`` input
     - 888.9
     - 30
     - 470
     - 369
   * - ``spad_wr_*`` outputs
     - 888.9
     - 30
     - 500
     - 309
   * - ``tile_*`` inputs
     - 800
     - 24
     - 320
     - 436
   * - ``tile_*`` outputs
     - 800
     - 24
     - 320
     - 406
   * - ``axil_*`` inputs
     - 1777.8
     - 53.4
     - 750
     - 954
   * - ``axil_*`` outputs
     - 1777.8
     - 53.4
     - 750
     - 924

Each budget is met only with the port register beside its pins, so the flit
input registers, the request queue and the credit logic sit at the west edge and
the scratchpad write buffer at the east edge. The scratchpad port meets its
budgets as follows:

* The ``spad_wr_*`` outputs take the entry registers through a 2:1 select, and
  309 ps leaves no room for a buffer tree between one pointer and all its
  selects. The read pointer therefore has 39 copies (``read_ptr_copy``), one
  for each of the 32 pairs of byte lanes (16 data bits with their strobes and
  check bits) and one for every 4 of the 26 address bits. Each copy drives 20
  selects or fewer beside their pins through one buffer. A copy toggles from
  its own value on an accepted write and resets with ``read_ptr``, which
  selects only the decrement's counter and line count. More copies would
  deepen the buffer tree through which ``spad_wr_ready`` reaches them.
* ``spad_wr_ready`` ends at the read pointer and its copies, the occupancy and
  decrement flops and the aligner's stall registers, and at no entry load. The
  port gives the aligner its ready for the next cycle (``in_ready_next``) as
  the OR of ``room_kept``, a kept net that is true when the buffer has room
  even if nothing is taken, and ``spad_wr_ready`` ANDed with ``head_valid``.
  ``head_valid`` is a copy of ``spad_wr_valid``, and the AND serves only the
  aligner's ready and the decrement registers, so neither is a leaf of the
  tree that reaches the pointer copies. The keep on ``room_kept`` leaves
  ``spad_wr_ready`` as the last term of the ready, because synthesis times
  every input as if it arrived with the clock.
* The aligner's stall registers (``load``, ``stage_load``, ``beat_select`` and
  ``buffer_release``) take the port's ready as their last term as well. Their
  other terms (output register free in the next cycle, staged slot free to
  move on without the port, and the source of the next staged beat) are three
  kept nets for the same reason.

The request queue is built the same way (see Data flow). ``flit_req_ready``
ends at 11 flops and at no header register, and each of the eight pointer
copies drives the ``flit_req_*`` selects of 9 header bits. ``flit_req_valid``
comes straight from its flop and not through the synchronized reset. The
``req`` gate is open while a header is held, so in a core reset
``flit_req_valid`` falls at the third edge, inside the three edges that the
interface specification allows.

The one port path that ends at a gate, and not at a register, is the landing
wake path (see Clock tree and gating).


Clocks, modes and resets
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Clock
     - Period
     - Setup uncertainty
     - Relation
   * - ``core_clk``
     - 888.889 ps
     - 30 ps
     - from the port, synchronous with the flit layer and the scratchpad port
   * - ``cfg_clk``
     - 1777.778 ps
     - 53.4 ps
     - divided from ``core_clk`` at the generator, separate port, same first
       edge, timed 2:1 to ``core_clk`` with no synchronizer
   * - ``tile_clk``
     - 800 ps or longer
     - 24 ps
     - from the tile's DVFS source, asynchronous, crosses only through the two
       FIFOs
   * - ``scan_clk``
     - 10 ns
     - 300 ps
     - shift mode only

Setup uncertainty is 3% of the period on every clock but ``core_clk``, rounded
up on ``cfg_clk``. Hold uncertainty is 8 ps. Only Gray pointers and the
``core_accept`` level cross ``tile_clk``, each through a ``bge_sync`` of two
flops, with a maximum delay of 0.8 ns that ignores clock latency.

A path between ``cfg_clk`` and ``core_clk`` is captured, at the tightest, one
core period after its launch edge. It has 888.9 - 30 = 859 ps into a
``core_clk`` register and 888.9 - 53.4 = 835 ps into a ``cfg_clk`` register,
for the launching register's clock to output, the logic, the wire and the
capturing register's setup.

Modes
-----

In ``func``, ``test_mode`` and ``scan_en`` are held low. In ``shift`` both are
high, each clock root selects ``scan_clk`` through its ``bge_clk_mux``, the four
gates are forced on through their test enable, and the reset synchronizers pass
their raw reset inputs through. The flops are to form 16 scan chains between
``scan_in`` and ``scan_out``. In run route_r2 they hold 649 or 650 flops each,
stitched by location after placement (665 or 666 in release 3.0's run sg_place_r5), with lockup latches behind the
``tile_clk`` and ``cfg_clk`` flops at the heads of chains 7 and 9.

Reset synchronizers
-------------------

The resets are active low and are asserted asynchronously. A ``bge_rst_sync``
brings each reset into each domain that it reaches. The synchronizer is two
flops with an asynchronous clear followed by two ordinary flops, and the last
flop's output is the domain's synchronous reset. The ordinary flops keep an
asynchronous edge out of the data inputs of a domain that is still running. No
other flop has an asynchronous reset, so the ``cfg_clk`` to ``core_clk`` paths
stay timed through a reset.

The core reset's gate enables are the one exception. The wake takes them from
the first ordinary flop (``rst_early_n``), so that every gate is open for the
3rd edge (section Each reset alone). Only the assertion reaches that flop
asynchronously, and it then has nearly a cycle to resolve before the wake's
registers sample it. If it resolves late, the gates open for the 4th edge,
as they would without the early tap.

.. list-table::
   :header-rows: 1
   :widths: 22 34 14 30

   * - Instance
     - Input
     - Clock
     - Resets
   * - ``u_rst_core``
     - ``core_rst_n``
     - core
     - core logic
   * - ``u_rst_cfg``
     - ``cfg_rst_n``
     - cfg
     - registers
   * - ``u_rst_tile_core``
     - ``tile_rst_n``
     - core
     - starts tile-reset recovery
   * - ``u_rst_fifo_tile``
     - ``core_rst_n`` and ``tile_rst_n``
     - tile
     - descriptor FIFO write side, completion FIFO read side
   * - ``u_rst_fifo_core``
     - ``core_rst_n`` and ``tile_rst_n``
     - core
     - descriptor FIFO read side, completion FIFO write side

Each FIFO half is reset by the AND of both raw resets, so both pointers, their
synchronizers and the ready and valid outputs clear together when either reset
falls. Each half releases on its clock once both resets are high. The
descriptors or events inside are lost. The two halves in one clock share one
synchronizer, since separate ones would be equal flops, which synthesis merges
and the proof against the RTL then cannot pair.

Each reset alone
----------------

``core_rst_n``
   All core flops reset and both FIFOs clear. All tags become free, and the flit
   layer, which shares this reset, restarts with no credits. After release the
   counters and the pending-event map are swept to zero in 128 cycles, the
   engine then returns 64 credits one per cycle, and it issues no request until
   ``DRAIN_CYCLES`` cycles after the first of these credits. Lines that arrive
   in the drain time are strays. ``tile_desc_ready`` stays low until the sweep
   ends, and register accesses to core state get SLVERR during the reset and the
   sweep. The ``cfg_clk`` registers keep their values. The sweep takes the
   counter macro's write port from its first cycle.

``tile_rst_n``
   Both FIFOs clear, and the core side enters recovery. It takes no descriptor.
   A context still waiting for its first tag is dropped. A context that holds
   the tag for its next line issues exactly that line, marked as the last (last
   byte 127 unless it really is the last line), even when ``CONTROL.ENABLE`` is
   clear, and then stops. It waits for the drain time after a core reset to end
   first, so the recovery of a tile reset in the drain time ends after the
   drain. That line lands and is written, so every held tag comes
   back through the response path. The engine then waits until no tag, slot,
   write or counter update is outstanding, sweeps the counters and the
   pending-event map, and only then raises ``core_accept``, which lets
   ``tile_desc_ready`` rise. Zeros during recovery and the sweep set no pending
   bit (``events_enable`` is low), so their events are discarded. Without
   recovery, descriptors already counted but lost with the FIFO would hold their
   counters above zero.

``cfg_rst_n``
   The registers return to their defaults, and the ``axil_*`` ready outputs
   fall. A register request to the core that is in flight is completed or
   dropped as a whole, so the core side does not see half a request.

The edge counts of each sequence at the ports are given in the Huron-BGE
interface specification, section Resets at the ports.

Each reset that reaches a gated region (the core reset, the FIFO-half resets,
recovery and the sweep) is an input of that region's gate enable, taken from
ungated flops. The core reset reaches the enable registers from the first
ordinary flop of its synchronizer, one edge ahead of the reset that the regions
see, so every gate is open at the 3rd edge, where the region's flops first
sample the reset, whatever state the gate and its enable held before. The gate
stays open until the reset has been released inside the region, and for 2 to 3
cycles after.

Minimum reset length
--------------------

We count, in edges of the slowest clock that the reset reaches, how long the
reset must stay asserted for the flops, pipelines and handshakes behind it to
clear, without credit for the synchronizer's release:

* 2 edges for the asserted level to pass the synchronizer's two ordinary flops.
* 1 edge for the region to take it. A core reset opens every gate for the 3rd
  edge, so each core region clears there, gated or not. The FIFO-half reset
  of a tile reset alone reaches the gate enables through the ungated enable
  register, so the gated core side of a FIFO clears on the 4th edge.
* The FIFO halves handshake through Gray pointers whose synchronizers have no
  reset. A half must still be in reset when its synchronizer shows the other
  half's cleared pointer, or it leaves reset seeing entries that are no longer
  there and replays an old event or descriptor. The completion FIFO write side
  is gated and clears by the 4th core edge, and the read side's synchronizer
  then needs 2 tile edges and 1 more when its first flop resolves to the old
  value.

The longest chain is 4 + 3 = 7 edges, for ``tile_rst_n``, and 3 + 3 = 6 for
``core_rst_n``.
``cfg_rst_n`` needs 3 ``cfg_clk`` edges. We specify one rule with one cycle of
margin, and the synchronizer's four-edge release adds more:

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Reset
     - Clocks reached
     - Minimum length
   * - ``core_rst_n``
     - ``core_clk``, ``tile_clk``
     - 8 cycles of the slower clock (7.11 ns at the nominal clocks)
   * - ``tile_rst_n``
     - ``core_clk``, ``tile_clk``
     - 8 cycles of the slower clock (7.11 ns at the nominal clocks)
   * - ``cfg_rst_n``
     - ``cfg_clk``, ``core_clk``
     - 8 ``cfg_clk`` cycles (14.22 ns)

At the nominal clocks ``core_clk`` is the slower of the two. When ``tile_clk``
runs slower than ``core_clk``, its period sets the first two lengths.


Clock tree and gating
=====================

Tree
----

All clocks enter at the middle of the south edge. The ``core_clk`` tree is the
root mux (``u_core_clk_mux``), a trunk, the four regional gates
(``u_icg_req``, ``u_icg_tag``, ``u_icg_land``, ``u_icg_spad``) and one ungated
branch. Each gate is a ``bge_icg`` around ``ICGx2_ASAP7_75t_L`` with its test
enable on ``test_mode``. Macro clock pins hang on their region's gated branch.
Flops and clock buffers take LVT.

Each ``core_clk`` and ``cfg_clk`` sink, macros included, must see 280 to 350 ps
of insertion at the slow corner, because the neighbors are built to the same
window. We aim at 315 ps, the middle of the window, which leaves 35 ps either
way for the spread of the built tree. Sinks inside the window are within 70 ps
of each other, which also meets the 80 ps skew limit per domain. ``tile_clk``
must stay under 350 ps with under 80 ps of skew. The figures below are the
plan. The built tree's insertion and skew are given in the run records.

.. list-table:: Planned insertion on the ``land`` branch, slow corner
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Delay (ps)
   * - port buffer and root mux
     - 40
   * - trunk, about 105 um to the ``land`` gate
     - 75
   * - regional gate
     - 30
   * - tree below the gate, to the east column of macros
     - 170
   * - total
     - 315

Gate enables are set up against the clock at the gate's clock pin, which
arrives earlier than the flops by the gate's own delay and the tree below it
(200 ps on the ``land`` branch in the table). To keep that margin, the tree
below each gate is shallow. The ``land`` gate reaches farthest, from the west
mouth of the landing channel to the clock pins of the east column, and sets the
170 ps. The other gates sit nearer the middle of their regions, and their
branches trade trunk length against the depth below the gate so that all sinks
land near 315 ps. The ungated branch and the ``cfg_clk`` tree are short and are
padded into the window. The per-region clock report gives insertion and skew for
each region after the tree is built.

Below each gate the sinks are grouped into zones by their side of the landing
block, with the columns west and east of it split at its middle, and each zone
has a driver and a tree of its own. A zone of more than 1,000 sinks is halved
across its longer side, and each half again, so that no driver's tree is deeper
than the others'. In run sg_place_r1 the ``land`` region's south-west zone held
1,403 sinks and came out at 318.3 to 342.5 ps before any pad, above the window.
Halved into zones of 701 and 703 sinks it came out at 310.7 to 322.2 and 299.9
to 325.8 ps (run sg_cts_t1).

After balance, the pads that every ``land`` zone carries ahead of its driver
are moved ahead of the ``land`` gate. Each zone loses as many pads as the
fewest that any ``land`` zone has, and the gate's clock input gains as many.
The gate is then clocked later by the pads' delay, which the landing wake gains
(see Landing wake path), while the sinks stay near their arrival. In run
sg_cts_t1 one pad moved, and the ``land`` zones came out about 10 ps later,
because the pad ahead of the gate drives the gate's clock pin where the pads
that it replaced drove a zone driver.

The tree is balanced on a prediction of its routed arrival made in the
same run. Once the tree is built, the stage routes the design globally with
the route stage's settings and times every clock sink on that route as the
clock report does, by its mid arrival at the slow corner. The platform's
layer capacitances overstate clock wires (on route_r7's extraction they had
0.67 of their estimate under the tree's double spacing and 0.77 elsewhere),
so the estimate takes per-layer clock wire capacitances fitted to that
extraction. On route_r7's tree the prediction then came within 3.3 ps of the
routed arrival on average, against 8.6 ps for the placement estimate, which
was off by up to 43 ps on single zones. Its largest error, 15 to 17 ps on the
ungated zones, came from trunks laid side by side at the default spacing,
and the trunks now take the tree's double spacing too.

Tree targets
------------

The tree stage pads and checks the tree against that prediction:

* Zones are padded towards 315 ps, and every sink predicted under 298 ps gets
  pads of its own or on its leaf buffer, so that every ``core_clk`` and
  ``cfg_clk`` sink is predicted at 295 to 335 ps. That is 15 ps inside the
  window on each side, more than the prediction's error on route_r7 (3.3 ps
  mean, 17.6 ps at one sink).
* ``tile_clk`` is aimed at 315 ps as well, because shift-mode hold of the FIFO
  synchronizers needs it near the other trees, and must be predicted under
  335 ps.
* Padding only adds delay. Timing repair after the tree can move long zone
  nets to other layers, so the tree is predicted again after repair at both
  corners, and a zone whose latest sink is then over 335 ps loses pads ahead
  of its driver, as long as its earliest sink stays above 298 ps.
* A macro still predicted over 335 ps takes its clock buffer's input from one
  stage higher in its zone's tree, and a floor pass then pads it back into the
  band. A macro clock pin loads its buffer with 25 fF. In run sg_cts_t1 the
  landing macro ``u_bank1_lo`` came out at 343.0 ps once the pad had moved
  ahead of the ``land`` gate, the stage higher saved it 69 ps, and the floor
  pass brought it to 299.0 ps.
* A global route of the tree moves single zones by up to 12 ps, and the landing
  input registers by more. After the last prediction, a floor pass pads the
  sinks under 298 ps, and a ceiling pass takes a floor pad off each net whose
  sinks are predicted over 337 ps, as long as its earliest sink stays a pad's
  delay above the floor. Each pass repairs hold and predicts both corners again.
  The stage runs up to three such passes and stops at the first that changes
  nothing. In sg_cts_t1 the last prediction of trial t3 put 39 landing input
  registers at 287 to 290 ps, which the prediction before had inside the band.
  With floor passes after it (trial t4), the stage passed with ``core_clk``
  sinks at 298.2 to 338.9 ps and 40.6 ps of skew.
* The stage fails if, on its last prediction, a ``core_clk`` or ``cfg_clk`` sink
  is still under 295 ps, or any sink over 340 ps, at the slow corner. The stop
  lies 10 ps under the window, since on route_r7's tree the routed arrival came
  1.8 ps later than the prediction on average, with a standard deviation of
  3.7 ps. It also fails when a domain's skew reaches 70 ps at either corner. The
  fast corner is judged on skew only, which does not shrink with the corner. A
  zone that fails the stage needs its tree rebuilt with a smaller cluster, or
  its driver moved or sized, by a change to the stage with its reason recorded.
* The routed and extracted database, before any ECO round, must meet the
  window at every ``core_clk`` and ``cfg_clk`` sink with skew under 80 ps per
  domain, and ``tile_clk`` under 350 ps. The ECO rounds keep a clock floor as
  a guard. Every sink under 285 ps on the routed extraction gets pads, each
  round reports how many it padded, and all rounds together may pad at most
  50.

Gate enables
------------

A region's enable is a register on the ungated branch that takes the OR of the
region's busy signal, the held wake requests of its sources, and any reset,
recovery or sweep that reaches it. A unit that will drive a region in the next
cycle raises its wake request one cycle ahead and holds it until it is served.
The ``land`` enable also takes ``flit_rsp_valid`` from the port without a
register, because a beat arrives with no warning. The other terms of the
``land`` and ``tag`` enables are ORed first, so the port meets one gate ahead
of each (see Landing wake path). A beat then keeps the ``land`` and ``tag``
regions clocked for the 2 cycles after it is registered, until the landing's
busy signal reaches the enables, because the landing may read the tag table in
those cycles.

.. list-table:: Wake sources
   :header-rows: 1
   :widths: 10 55 35

   * - Region
     - Requests
     - Resets
   * - ``req``
     - descriptor FIFO not empty (synchronized write pointer, ungated),
       splitter busy, header held in the request port, contexts stopping for
       recovery
     - core reset, descriptor FIFO read-side reset
   * - ``tag``
     - any term of the other three regions, counter loop busy, pending events,
       an event in the completion FIFO, register request or access in
       progress, reset sequencer
     - core reset, completion FIFO write-side reset
   * - ``land``
     - ``flit_rsp_valid`` (unregistered) and the 2 cycles after a beat, landing
       busy, ``spad`` busy, initial credit return
     - core reset
   * - ``spad``
     - read issued by ``land``, ``spad`` busy
     - core reset

The ``req`` region does not wake on register accesses, because it holds no
register state. Its stop term is ``stop_wake``, a registered copy of the
sequencer's ``stop_contexts`` that is kept apart from the splitter's copy, so
that each flop can sit by its loads. The ``tag`` region runs while the
completion FIFO holds an event, so that the first cycle of a FIFO reset, which
may set ``ERROR.EVENT_LOST``, is always a ``tag`` edge. While the tile leaves
events in the FIFO, the ``tag`` clock therefore keeps running.

With nothing outstanding and no register access, all four gates are off. Only
the ungated branch, the ``cfg_clk`` and ``tile_clk`` trees and leakage remain.
The specification's limit for this idle power is 15% of full load, to be
measured over the idle window at the end of ``test=workload``. In run route_r2
(release 1.0, 1.0625 GHz) it was 9.02 mW against 85.10 mW, or 10.6%, at the
typical corner (``make idle-power``). The macros' share rests on their
typical-only views, so the figure is an estimate.

Landing wake path
-----------------

``flit_rsp_valid`` carries a 420 ps input delay and must reach the ``land``
enable before the edge at the gate's clock pin. The ``land`` gate is placed in
the west mouth of the landing channel, about 80 um of buffered route from the
pin. At the slow corner:

* The enable must arrive 888.9 - 420 (input delay) - 30 (uncertainty) - 51
  (``ICGx2`` LVT enable setup) - 21 (5% derate) = about 367 ps after the mean
  clock arrival.
* The gate's clock pin sees the edge about 200 ps before the mean, which leaves
  about 167 ps for the input buffer, the OR with the registered enable, and the
  route.

The same sum gave about 219 ps at 941.2 ps. On release 2.0's final layout the
path met it with +36.4 ps (run metal_r5), so it used about 183 ps. Timed at
888.9 ps with sign-off's parasitics, that layout misses by 15.9 ps (run
sg_existing). We keep the wake unregistered all the same. A registered response
would need the 521 ``flit_rsp_*`` input flops (valid, tag and data) to capture a
beat before the gate opens, so they would have to sit on the ungated branch,
which holds only synchronizers and wake logic. Instead:

* Every term of the ``land`` and ``tag`` enables but ``flit_rsp_valid`` is ORed
  first, on the kept nets ``land_rest`` and ``tag_rest`` in ``u_wake``. The port
  then meets one OR ahead of the wake registers ``enable_land_q`` and
  ``enable_tag``, and one OR with ``enable_land_q`` ahead of the gate enable.
  ``beat_seen`` takes it directly.
* The pads that every ``land`` zone carries sit ahead of the gate (see Tree),
  so the gate's clock pin sees a later edge while every sink stays inside 280
  to 350 ps.
* The repair stage bounds the path from the pin to the gate, as below.

The wake registers (``enable_tag``, ``enable_land_q`` and ``beat_seen``) take
``flit_rsp_valid`` as an ordinary flit input, against 419 ps. On release 2.1's
layout it reached ``enable_tag`` through two spare cells with +11.9 ps (run
metal_r5), and with -40.4 ps at 888.9 ps (run sg_existing).

Run sg_cts_t1 judged the tree changes on a design that still had release 2.x's
wake logic. With the large zone halved and one pad moved ahead of the gate, the
wake into the gate went from -51.1 ps on sg_place_r1's tree to -17.2 ps, both
on the tree stage's database before its repair. After the tree repair, trial
t4 read +6.2 ps where route_r12's tree reads -40.9 ps, both timed at 888.9 ps
with propagated clocks and the placement estimate.

Placement times with ideal clocks, so it checks the gate enables against the
mean arrival and not against the earlier edge at the gate's clock pin. The
landing wake reads about 200 ps better there than after the tree, about +180 ps,
and the repair would leave it alone. Gate-enable paths are therefore judged
after the tree is built, not at placement. To give placement a target on this
path, the repair stage sets a maximum delay of 670 ps from ``flit_rsp_valid``
to the enable of ``u_icg_land``. Less the 420 ps input delay, the 30 ps
uncertainty, the gate's setup (about 52 ps) and the repair's 50 ps margin, that
holds the path to 118 ps, about 50 ps inside the 167 ps that the tree leaves
it. The bound lives only in the repair stage. No sign-off constraint carries
it, because sign-off times the path against the gate's propagated clock.

If the sign-off port-register rule counts this gate, it is listed under
``[[timing.offset]]`` with this reason.


Floorplan
=========

Outline
-------

The outline is a rectangle of 1.6:1 at 52% starting utilization, computed by the
floorplan stage from the synthesized cell area and the macro area from the
LEFs:

.. list-table::
   :header-rows: 1
   :widths: 34 22 10 34

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 4
     - 6,224
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 3
     - 843
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 2
     - 468
   * - total
     -
     - 9
     - 7,535

In run ``place_r2`` the standard cells take 7,846 um2, so the core needs
(7,846 + 7,535) / 0.52 = 29,579 um2. At 1.6:1 that is 136.0 um high, rounded up
to whole rows (0.27 um) and sites (0.054 um). The result is a core of 217.78 x
136.08 um and, with four rows of margin on each side, a die of 219.94 x
138.24 um. Utilization was 54.7% after the scan-flop swap and placement, and 55%
after timing repair. This outline joins the limits at RTL freeze.

Placement
---------

The floorplan follows the data, which runs west to east:

* West: ``flit_req_*`` on the northern third of the edge and ``flit_rsp_*`` on
  the rest, with the input registers and credit logic beside them.
* Centre: the four landing macros in two columns either side of the vertical
  centre line, with a horizontal channel of 38 rows (10.26 um) between the
  north row (bank 0) and the south row (bank 1). The west column holds bits
  255:0 in R0 with its pins facing west. The east column holds bits 511:256 and
  is mirrored (MY) to face the aligner, so the two columns stand back to back.
* North-west: the descriptor FIFO macros under the ``tile_desc_*`` pins, facing
  each other (MY and R0) across a channel that holds the FIFO logic, and the two
  tag table macros in one column between the splitter and the landing block,
  pins west.
* East: the aligner, the ECC unit and the scratchpad write buffer against
  ``spad_wr_*``.
* North-east: the counter macro in the corner, with ``tile_cpl_*`` and
  ``axil_*`` on the north edge west of it.
* South: the clock ports and root muxes at the middle, resets and
  ``test_mode`` to the west of them, and scan ports to the east.

The four clock gates are fixed before placement. The ``req`` gate sits between
the west edge and the descriptor FIFO, the ``tag`` gate between the tag table and
the counter macro, the ``land`` gate in the west mouth of the landing channel and
the ``spad`` gate between the landing block and the east edge. The ``tag`` and
``spad`` regions end up with flops on both sides of the landing block, the tag
pool and part of the aligner in the south-west quarter, so the clock tree stage
moves both gates to the hub in the middle of the landing channel. From the root
mux on the south edge, the way through either gate to its farthest flops is then
about 150 um shorter.

The landing block is 2 x 46.8 + 10.26 = 103.9 um tall, which leaves about 32 um
of the height for routing and cells north and south of it. The macros are
placed on a 48 nm grid, so the channel came out 10.22 um wide in run
``route_r2``. With its halos and pin-side channels the landing block is about
84 um wide, so about 67 um remain on each side.

Macro channels
--------------

The macros' hold time is 50 ps (55 ps with the derate) against a flop's clock to
output of about 28 ps at the fast corner, so most macro inputs need a few hold
buffers. At about five ``BUFx2`` buffers per input pin and 50% density, the 264
inputs of a 64x256 macro need 4.1 um along its 46.8 um pin edge, and the 142 to
144 inputs of a register file need 3.1 to 3.7 um. Each macro keeps a hard halo
of 2 um and a soft keep-out on its pin side that leaves the rows to repair and
hold buffers. The channel is at least 6 um wide, because the M5 straps are
5.4 um apart and a narrower channel could miss both nets of the grid.

The 6 um floor is wider than all three computed channels, so every pin-side
channel is 6.05 um (6 um rounded up to whole sites). With its two halos a macro
takes its own width plus 10.05 um of the row.

The landing channel between the bank rows holds the ``land`` gate at its west
mouth and the hub of the ``tag`` and ``spad`` branches. Its 38 rows also give
the west to east buses 213 M4 tracks (48 nm pitch) and 160 M6 tracks (64 nm)
beside those over the macros.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 30

   * - Edge
     - Groups
     - Pins
     - Layers
   * - west
     - ``flit_req_*`` (67), ``flit_rsp_*`` (522)
     - 589
     - M4, M6
   * - east
     - ``spad_wr_*``
     - 668
     - M4, M6
   * - north
     - ``tile_desc_*`` (130), ``tile_cpl_*`` (10), ``axil_*`` (106)
     - 246
     - M5, M7
   * - south
     - clocks, resets, test and scan ports
     - 41
     - M5, M7

The densest edge is the east. Its 668 pins may use the 97.5 um between the
core's south edge and the counter macro's halo, a pin every 146 nm on average,
while pins two tracks apart need 96 nm on M4 and 128 nm on M6. In run
``route_r2`` the pin placer packed them into the southern 51 um, on 428 M4 and
240 M6 tracks.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7. The macros block M1 to
M4, so the west to east buses cross the landing block on M6 over the macros and
on M2 and M4 in the channel. About 768 signals cross it: 256 write data bits for
the east column and 512 read data bits from the west column. The two rows give
1,460 M6 tracks, of which the supply straps (a pair every 5.4 um) take about an
eighth. The crossing therefore needs about 60% of the free M6 tracks over the
macros, less what the channel carries. Run route_r2 routed it, and its only
router markers sit east of the tag table's second bank.

Spare cells
-----------

The block carries spare cells so that a later fix can be made as a metal-only
ECO, which can use only gates already in the base layers. The placement stage
adds them in clusters after global placement. They serve no function until an
ECO takes them, and we accept their cost for that reason. In run route_r9 they
were 867 cells, about 1.2% of the cells after the tree and repair, 1.1% of the
cell area and 1% of the registers as clock sinks. Run route_r12 placed
867 spares in 51 clusters as well.

* A cluster holds 17 cells: two ``INVx1``, two ``BUFx2``, two ``NAND2x1``,
  two ``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``, ``AO21x1`` and
  ``XOR2x1``, an ``AO22x1`` as the 2-to-1 multiplexer (ASAP7 has no
  multiplexer cell), a ``DFFHQNx1``, a ``DFFASRHQNx1``, and one ``TIELOx1``
  and one ``TIEHIx1``. These are the smallest drives that the flow's dont-use
  list leaves.
* A register with reset is built from the ``DFFHQNx1`` and a spare gate on the
  region's synchronized reset. The ``DFFASRHQNx1``, the library's only flop
  with a reset, is there to repair a reset synchronizer.
* The two flops are LVT like every functional flop, since a metal ECO cannot
  change the threshold. The combinational spares and the tie cells are RVT.
* Every standard-cell row position lies within 20 um of a legalized spare of
  each kind. The stage covers the rows, sampled every 1 um on every second
  row, to 18.0 um from the cluster points, which is 20 um less the cluster's
  half diagonal (1.5 um) and 0.5 um for the sampling and for legalization. A
  cluster takes four rows clear of the macros and their halos. A point in a
  macro's pin channel is taken only for channel rows that no point outside
  reaches, because the channels are kept for repair and hold buffers. After
  detailed placement the spares are FIRM.
* Every spare input is tied through a tie cell of its cluster (data inputs
  low, a flop's set and reset high), and outputs are left open. The
  combinational spares, the tie cells and the tie nets are dont_touch.
* Before the tree is built, each cluster's flops take the clock net that
  drives most of the 20 registers nearest its point: one of the four region
  gates, or the ``core_clk`` (ungated), ``cfg_clk`` or ``tile_clk`` root mux.
  An ECO then finds a flop on the clock of the logic it joins. The flops are
  sinks of the tree and count in the clock report.
* Spare flops are in no scan chain, since their data input is tied. An ECO
  that uses one adds its logic untested by scan, and its record says so.
* ``make spares-table`` writes ``doc/spares.csv`` from the final database.
  ``make spare-check`` checks the counts by cell and cluster, the 20 um cover,
  the ties, the open outputs, the dont_touch marks, and each flop's clock
  through the tree to a root mux. ``make spare-check-fails`` requires it to
  fail on a copy with one cluster taken out, one input untied, one flop clock
  open and another tied low. CI runs both after placement.

Placed results
--------------

Run ``place_r2`` (commit 2210050, ``CONTEXTS`` = 4) went through floorplan,
power grid, scan-flop swap, placement and timing repair. Timing was taken at the
slow corner with scan flops, the four clock gates, 5% OCV (10% on the SRAMs),
release 1.0's 941.2 ps period and uncertainty, and ideal clocks. The SRAM views
are typical only, so these figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - ``core_clk``
     - +2.8
     - 0
     - 0
   * - ``cfg_clk``
     - +147.5
     - 0
     - 0
   * - ``tile_clk``
     - +72.6
     - 0
     - 0

The closest paths ran from ``spad_wr_ready`` (470 ps of input delay) through
three buffer levels into the load enable of release 1.0's 666-bit skid buffer,
and every other endpoint had more than 50 ps. After repair the design had
64,578 cells, of which 8.1% were SLVT against the limit of 35%. Hold was not
repaired. With ideal clocks it showed -37 ps at the descriptor FIFO macro inputs
and -16 ps at the tag table inputs. The clock tree, routing and every check that needs them
have not been run.

In the sign-off timing of the routed run ``route_r2`` the same paths failed
setup by 38.3 ps at the slow corner on 226 endpoints (an estimate, as above),
with ``spad_wr_ready`` fanning out to the load enables of both skid entries.
The scratchpad port was then rebuilt as the two-entry write buffer described
under Data flow. In that port's synthesized netlist ``spad_wr_ready`` reached 14
flops, 7 in the port and 7 of the aligner's stall, against 1,373 flops with the
skid buffer. In the routed run ``route_r3`` no port path of the scratchpad
failed. The nearest were its outputs, whose single read pointer then fanned
out to 676 selects, at -11 ps before the ECO's threshold swaps and met after
them.


Power grid and IR drop
======================

The grid has:

* M1 and M2 rails on each row.
* M5 straps (0.12 um) and M6 straps (0.288 um), a VDD and VSS pair every 5.4 um,
  over cells and macros.
* M8 straps (2.0 um, the layer's widest), a pair every 10.8 um, placed over the
  gaps between the M6 pairs. M7 is left to signals, so each M5 strap reaches M8
  through a via stack, and the stack then lands on no M6 strap. Each via array
  of the stack has at most six rows of cuts, which keeps its M6 pad under the
  640 nm height limit of M6.
* M9 straps (1.6 um), a pair every 10 um. The block's supply pins are its M9
  straps.
* Over each register file and its 2 um halo, M5 straps of its own (0.216 um) in
  pairs every 2.7 um, with one pair over the macro's middle. They cross the
  macro's M4 supply bars and join the M6 and M8 straps above. The landing
  macros keep the core's M5 straps, which also serve the channel between their
  rows.

The default via arrays from M5 to M8 and from M8 to M9 break the deck's V6 to
V8 spacing rules, so their cut pitch is set (78 nm and 114 nm).

The parent's pads are taken as 16 um pads, with each rail's pads 50 um apart
and one VDD and VSS pair over the landing block. Sign-off feeds each rail along
the M9 straps under those pads. That gives 12 VDD and 15 VSS pads over the
block, placed as the Huron-BGE integration notes, section Power, give them.

The macros are counted at 4 mW for each 64x256 and 2 mW for each register file.
Each register file has two clock pins, so all five count as two-clock macros.
That is 26 mW, of which the four landing macros take 16 mW on 6,224 um2, or
2.6 W/mm2, the densest spot of the block.

The specification's limit is a static drop of 3% on each rail, which is 21 mV
of the 0.7 V typical supply that sign-off analyzes. Sign-off's power check gave
84.6 mW on the workload in run ``route_r2`` (typical corner, 57.5 mW of it the
macros), so each rail carries about 121 mA. That is about 10 mA a pad on VDD and
8 mA on VSS on average, and the grid may have about 0.17 ohm of effective
resistance from the pads to the cells. The power figure rests on the
typical-only SRAM views and is an estimate.

Run ``route_r2`` was built with the previous grid, whose M8 straps followed the
M9 pitch of 10 um and whose macros had no M5 straps of their own. Its drop at
the parent pads was 4.78% on VDD and 3.36% on VSS, over the limit, and its DRC
found 136 M6 width markers where the M5 to M8 via stacks met M6 straps. Its
M8 straps at 10 um against M6 pairs at 5.4 um left bands of 30 um in which no
M5 strap of a rail reached M8, which gave the south edge its drop.

With the present grid laid on route_r2's placed and routed cells, sign-off's
drop analysis gave 2.43% on VDD (at the descriptor FIFO's low macro) and 1.53%
on VSS, and the grid alone drew no M6 width or V7 enclosure marker. Each macro's
current enters that analysis at the middle of its supply bars, which is why the
register files have a strap pair there. The figures of the routed run are in
its record.


Sizing
======

``CONTEXTS`` is 4, the default of the top's parameter. It scales the context
registers, their incrementers and the issue arbiter, and nothing else. The tag
count, slot count and counter count are fixed by the tag width, the credits and
the counter ID. The contexts together issue one line per cycle whatever their
number, less one cycle for each new descriptor's first tag that wins, and the
port needs one every 2.56 cycles, so any value from 4 to 16 keeps the rate. More
contexts only keep more short descriptors in progress at once.

We set ``CONTEXTS`` to the legal value nearest the planned 50,000 cells:

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 22 26

   * - Run
     - Commit
     - ``CONTEXTS``
     - Cells
     - Standard-cell area (um2)
   * - ``synth_c4``
     - 8083c44
     - 4
     - 63,746
     - 7,997
   * - ``synth_c8``
     - 8083c44
     - 8
     - 65,311
     - 8,308
   * - ``synth_c16``
     - 8083c44
     - 16
     - 74,373
     - 9,413
   * - ``place_r2`` (synthesis)
     - 2210050
     - 4
     - 60,562 (10,455 flops)
     - 7,846

Even at 4 the block stays above the estimate. The response path (landing
buffer, aligner, ECC and scratchpad port) takes about 36,000 cells and sets the
area, not the contexts. SLVT is used only on paths that need it.


Verification
============

This specification and a Python reference model come before the RTL. The
self-checking testbench is written from this specification independently of the
RTL.

Protocol models
---------------

Two Murphi models check the tag, credit, completion and reset rules. They run
with ``make model``, outside CI, on 4 threads, and each must finish within five
minutes. Both pass with no error found.

.. list-table::
   :header-rows: 1
   :widths: 16 44 16 12

   * - Model
     - Size
     - States
     - Time
   * - message model
     - 2 contexts, 3 tags, 2 counters, 2 landing slots, a descriptor FIFO of 2,
       at most 3 posts and 2 faults (core reset, tile reset or stray line) per
       run
     - 1,772,304
     - 90 s
   * - pipeline model
     - counter loop with counters 0 and 1 sharing word 0 and counter 2 in word
       1, values mod 3 (2,425,536 states), event map (1,440 states), tag pool
       of 4 tags (3,795 states)
     - 2,430,771
     - 66 s

The message model covers descriptors, tags, credits, lines, decrements, events
and the core and tile resets, and a message that a state does not expect is an
error.
It checks that credits match free slots, that every counter equals its unwritten
lines, that one landed line exists per tag, that no request goes out while lines
from before a reset can arrive, and that lines drain and zeros reach the tile.
It leaves out:

* more than one entry in the completion FIFO
* the scratchpad port and the counter loop
* gets of more than two lines, and zero-length descriptors
* register accesses to counters, and ``CONTROL.ENABLE``

The pipeline model runs the counter loop, the event map and the tag pool cycle
by cycle, with only the stalls and bypasses stated here. It checks that every
update is applied once, that a register read returns the value in loop order,
that every zero leaves as an event, and that no tag is lost. It leaves out:

* adds of more than one line, and adds and register accesses to counters other
  than 0
* register writes of values other than zero
* the sweep and ``events_enable``
* the tag table, whose write and read are at least five cycles apart
* the tag pool's held handshake. The model sets the requested bit at the
  handshake edge, as the landing's query sees it through the compare with the
  held handshake.

Counterexamples from the models settled these rules, and each became a bench
test:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Counterexample
     - Rule
     - Test
   * - The held word merged onto a line whose tag had been reused, because the
       true successor was read out first.
     - A merge also needs byte 0, direct continuation and the same counter.
     - ``test=merge_two``
   * - A stale line from before a core reset landed on a tag that a context had
       reserved during the drain.
     - A tag takes a response only from its header's handshake until beat 0.
     - ``test=core_reset``
   * - A stray carried a tag whose header was still in the request port, or a
       tag whose line had landed but not been read out.
     - As above. Both are strays.
     - ``test=strays``
   * - An event set before a tile reset reached the tile between the reset and
       the sweep.
     - The map drains only while ``events_enable`` is high, which it is not in
       recovery and the sweep.
     - ``test=tile_reset``
   * - A decrement still in the counter loop landed on a swept counter.
     - The recovery sweep waits for the counter loop to empty as well as the
       writes.
     - ``test=tile_reset``

Bench
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Checks
   * - ``test=workload``
     - sustained misaligned multi-line traffic, ``write_gbps``,
       ``beat_latency_cycles``, stored check bits, all 256 tags outstanding at
       once, idle window for power
   * - ``test=contexts_full``
     - no event before a queued descriptor is counted, descriptor posted during
       its counter's last decrement, all 256 tags outstanding at once
   * - ``test=events_blocked``
     - tile drains no events for 300 completions, merged events, no deadlock,
       ``STATUS.BUSY`` set while events wait
   * - ``test=csr``
     - register map, counter access at idle, in traffic and across a core
       reset, a reset in each cycle of a register access between ``cfg_clk``
       and ``core_clk`` (``cfg_rst_n`` during a counter write, ``core_rst_n``
       and ``tile_rst_n`` during a counter read), ``CONTROL.ENABLE`` cleared
       in traffic and across a ``cfg_rst_n``, each ``axil_*`` ready output
       high for one cycle and only to take a waiting access (checked in every
       run)
   * - ``test=core_reset,tile_reset_drain``
     - ``core_rst_n`` alone in mid-traffic with tags outstanding and with
       writes stalled, stale responses as strays, credit restart, drain time,
       then a ``tile_rst_n`` in the drain time while new gets hold the tags of
       unanswered requests: no header before the drain ends, the late answers
       as strays, recovery and traffic after it
   * - ``test=tile_reset,event_lost``
     - ``tile_rst_n`` alone with counted descriptors waiting, and at idle with
       the gates off and events left in the FIFO, then each kind of discarded
       event and resets that discard nothing, writes of 1 and 0 to ``ERROR``
       and a write against the set, a core reset, the first access after each
       reset, and the tile reset swept against a zero, a core reset and a
       write
   * - ``test=resets_alone``
     - each reset alone at its minimum length, at idle with events waiting and
       in mid-traffic with the ports stalled, a transfer on every port in the
       first cycle after each release, ``tile_rst_n`` with ``CONTROL.ENABLE``
       clear
   * - ``test=resets_random``
     - every set of resets at their minimum length from a random state, a reset
       in each cycle of a descriptor crossing and of a completion crossing
   * - ``test=resets_random +tile_period_ns=2.5``
     - as above with ``tile_clk`` slower than ``core_clk``, so the core and
       tile resets last 8 ``tile_clk`` cycles
   * - ``test=merge_two,strays``
     - one write completing two lines, the merged-word rule, descriptors split
       across two gets on one counter, eight single-line gets whose tag 0 line
       lands last behind a stalled scratchpad, then stray lines at idle and in
       traffic and zero-length descriptors
   * - ``test=gating``
     - resets with the gates closed, wake of each region from idle, test mode
       with the clocks on ``scan_clk`` and the reset synchronizers bypassed,
       and back to functional clocks with the resets low at its end, so that
       it can stand anywhere in a test list. A gate left open at idle changes
       no port, so it shows only in the idle power figure and not in the bench
   * - ``test=quiesce``
     - ``STATUS.BUSY`` with descriptors queued behind stopped contexts, read
       at every phase after the crossing time, with zeros held as pending bits
       behind a full completion FIFO and with events not yet taken, the
       pending bits alone during a long ``tile_rst_n`` (and ``BUSY`` clear when
       the reset emptied the FIFO and left no pending bit), and the counter
       sweep after a core reset

In the bench a port is quiet from the 4th edge of its own clock after its reset
falls, and each response leaves the flit model when its own random delay of 10
to 80 cycles runs out.

``make reset-start`` starts the engine from random power-up states in
Verilator, with every flop, latch and memory word random and every input idle.
The three resets fall together, either between two core edges after the clocks
have run for 12 core cycles or before the first clock edge, and stay low for
the longest of their minimum lengths. Every control output must be low at each
edge of its own clock from the 4th after the fall, with ``tile_clk`` at 0.8 and
2.5 ns. ``make reset-start-fails`` runs the same check with the wake taking the
core reset from the synchronizer's output, one edge late, and must see a gated
output high at the 4th edge.

Every run checks the order of read-out. A landed line leaves ahead of older
ones only as the successor that the previous line's entry names, found by its
tag, and a line that holds that tag and landed before the previous line did
must leave next (interface specification, Successor after tag reuse). A get
cut by a tile reset may write in the grace edges of a later core reset,
counted from that reset's fall.

``EVENT_COUNT`` counts the events written into the completion FIFO, and a
tile reset drops those still in it. The ports do not show how many were
dropped, so the bench expects the events delivered plus, after a tile reset,
at most 8 more and at most the zeros whose events the tile had not taken.
Its first read after the reset settles the number. The sweep of 200 seeds
with each ``tile_clk`` period of ``test=resets_random`` is recorded in run
bench_sweep_r2.

At the ports the descriptor FIFO's ``BUSY`` term cannot be told apart from
the splitter's and the counter loop's. ``make busy-proof`` proves on the RTL
that it and the pending-event term each set ``BUSY`` in every state, and
``make busy-proof-fails`` checks that dropping either term breaks its proof.

The scratchpad gate's test enable stuck at 1 changes no port, so that mutant
survives in the sign-off draw. The four-state check counts the edges of every
regional gated clock in an idle window after the traffic and fails with the
scratchpad gate held open (``make xcheck-fails``).

Our scripts cover the scan shift simulation through all chains, a
four-state simulation in which no control output is unknown after reset (on
the final netlist in ``make signoff``), the check of the port outputs after
the resets from a random power-up state (``make reset-start``), the
per-region clock report, idle power against the workload, the SLVT share, and
the floorplan and scan targets. ``signoff run`` is the sign-off.


Release 2.0
===========

Release 2.0 was a new implementation of ``huron_bge`` on a full-layer spin. It
kept release 1.1's outline and pins, and at the ports and registers it behaved
as release 1.1 (interface specification, section Changes in release 1.1).
Besides the spare cells and the tree targets, 3.0 keeps what it added:

* Every signal pin is made from release 1.1's abstract (``flow/pins.csv``,
  written by ``scripts/pin_table.py``). Pins ordered by the netlist had moved
  1,368 of 1,544 signal pins in run route_r10.
* The completion FIFO's read side is release 1.1's. ``read_ptr`` moves as an
  entry is loaded into the output register, and ``read_gray``, the pointer
  that crosses to the core side, moves only when the tile takes the event.
  The load pointer is ``{read_gray[3] ^ (out_valid & read_ptr == 0),
  read_ptr}``, and an entry is stored while its Gray code differs from the
  synchronized write pointer, so the FIFO holds 8 events, the one on
  ``tile_cpl_*`` included.
* The aligner's rotate select and the scratchpad port's read pointer are
  registered in copies that always hold one value. A ``keep`` on the signal
  alone lets synthesis merge the copies, so it is set on each copy's process,
  and synthesis fails unless the netlist holds every copy flop
  (``scripts/count_flops.py``, with a failing case in ``make
  check-select-copies-fails``). Release 2.0 had 8 copies of the 6-bit
  ``staged_shift`` (``staged_shift_copy``) for a rotator of six 2:1 levels,
  one copy for each group of 8 output bytes, so a select bit reached about 130
  pins instead of over 1,000. Its scratchpad port had 8 copies of the read
  pointer, one for each group of 8 bytes of data, strobes and check bits.
  Release 3.0 has more copies of both (see Release 3.0).


Release 2.1
===========

Release 2.1 added ``ERROR.EVENT_LOST`` and set ``ID`` to 0x42470004
(interface specification, section Changes in release 2.1). It was built in
the metal layers of release 2.0's layout from 22 spare cells (run metal_r5).
In 3.0 the function is ordinary RTL:

* ``bge_csr_core`` holds a fourth ``ERROR`` flag with the same set, clear and
  reset rules as the other three, on the tag region's clock. It is an
  ordinary register in the scan chains.
* The flag is set by the OR of three terms, each on ``core_clk``:

  - the first cycle of the core side's FIFO reset (``fifo_reset_start`` from
    ``bge_wake``) while the completion FIFO holds an event
    (``cpl_not_empty``)
  - ``sweep_start`` while ``pending_any`` is set
  - a zero in the counter loop's write stage while ``events_enable`` is clear
    (``zero_discarded`` from ``bge_counters``)

* The tag gate's enable also takes ``cpl_not_empty`` (see Gate enables).
* ``ID`` is a constant in ``bge_csr``.

A FIFO reset that a core reset starts sets the flag in the cycle in which the
core reset clears it, and the clear wins. If the two reset synchronizers
resolve one edge apart, the flag is set for one cycle before the clear.


Release 3.0
===========

Release 3.0 is a new implementation of ``huron_bge`` for the 112G port, whose
lanes run at 112.5 Gb/s. The flit clock, a hundredth of the lane rate, becomes
1.125 GHz, and ``core_clk`` with it. Release 2.1's function is part of the RTL
and the bench, and ``ID`` reads 0x42470004. The outline, the pins and the
supply pins are release 2.x's, so the parent's abstract does not change.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Clock
     - Release 2.x
     - Release 3.0
   * - ``core_clk``
     - 941.176 ps, setup uncertainty 30 ps
     - 888.889 ps, 30 ps
   * - ``cfg_clk``
     - 1882.353 ps, 56.5 ps
     - 1777.778 ps, 53.4 ps
   * - ``tile_clk``, ``scan_clk``
     - 800 ps, 10 ns
     - unchanged

The neighbors keep their delays, so every port budget stays the same in ps:
flit layer 420 in and 400 out, scratchpad 470 and 500, tile 320, AXI4-Lite 750.
The hold uncertainty stays 8 ps, the insertion window 280 to 350 ps and the
skew limit 80 ps. The port still carries 50 bytes a cycle, the beat trip stays
at most 11 cycles, and the counter update stays one cycle. The spare cells stay
at about 1%, in clusters, for the next metal change. ``DRAIN_CYCLES`` keeps
its default, which section Tags and credits checks against the link's round
trip at the new clock.

A block signed off at 3.0's limits also meets the 1.0625 GHz port's, because
every clock's usable time shrinks and no budget grows.

The budgets inside the block, each derived in its own section:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - 2.x (ps)
     - 3.0 (ps)
   * - counter loop figure (Counter loop)
     - 616
     - 564
   * - ``flit_*`` inputs, the wake registers among them
     - 471
     - 419
   * - ``flit_*`` outputs
     - 461
     - 409
   * - ``spad_wr_*`` input
     - 421
     - 369
   * - ``spad_wr_*`` outputs
     - 361
     - 309
   * - ``axil_*`` inputs
     - 1,056
     - 954
   * - ``cfg_clk`` and ``core_clk`` paths into ``core_clk``
     - 911
     - 859
   * - landing wake, pin to ``land`` gate enable
     - about 219
     - about 167

Timed at 888.9 ps, every ``core_clk`` path of release 2.x's layouts loses the
52.3 ps by which the period shrinks. The closest classes then have this slack:

.. list-table::
   :header-rows: 1
   :widths: 46 22 16 16

   * - Path
     - Run
     - At 941.2 ps (ps)
     - At 888.9 ps (ps)
   * - ``flit_rsp_valid`` to the ``land`` gate enable (2.0)
     - metal_r5
     - +36.4
     - -15.9
   * - ``flit_rsp_valid`` to ``u_wake.enable_tag`` through two spares (2.1)
     - metal_r5
     - +11.9
     - -40.4
   * - ``spad_wr_ready`` to ``u_aligner.beat_select``
     - route_r10
     - +15.5
     - -36.8
   * - ``u_spad_port.read_ptr_copy`` to ``spad_wr_data``
     - route_r10
     - +7.0
     - -45.3
   * - worst ``core_clk`` register path at placement
     - route_r12
     - +66.7
     - +14.4

Run sg_existing timed release 2.0's and 2.1's final databases at 888.9 ps with
sign-off's parasitics. They fail on 153 and 156 endpoints in 13 classes, the
worst being the scratchpad data outputs (-45.3 ps), ``flit_rsp_valid`` into
``u_wake.enable_tag`` (-40.4 ps) and ``flit_req_ready`` into the request port
(-41.3 ps).

Release 2.0 went from +56.1 ps at placement to +3.5 ps at sign-off (run
route_r12), so about 50 ps are lost between placement and sign-off. A 3.0
register path must therefore reach at least +50 ps at placement, and the repair
stage repairs every path to a 50 ps setup margin. Gate-enable paths are judged
after the tree, with the repair stage's own bound on the landing wake (see
Landing wake path).

The 3.0 RTL restages these classes and those near the margin at placement in
run sg_place_r1. The beat trip is 10 cycles and the counter update one cycle.
At the ports only the fall of ``flit_req_valid`` in a core reset moves, to the
third edge (Port budgets):

* The request port is a two-entry header queue with eight copies of its read
  pointer, and the tag pool writes the requested map from the held handshake
  (Data flow).
* The wake ORs every term but ``flit_rsp_valid`` first (Landing wake path).
* The sequencer loads ``events_enable``, ``issue_enable`` and
  ``stop_contexts`` into flops from the next state, and ``issue_enable`` also
  from the next drain state, so each equals the decode of the current state in
  every cycle. The state decode and the drain compare are then off the issue
  and event paths. ``stop_wake`` is a kept copy of ``stop_contexts`` for the
  ``req`` gate's enable. The state register and its encoding stay as they are.
* The splitter's line address, lines-left and scratchpad sums are kept nets,
  so the issue select (``issue_enable``, ``CONTROL.ENABLE`` and the port's
  ready) picks a finished sum instead of entering the carry chains. The
  activity counters in ``bge_csr_core`` keep their increments the same way,
  since each count pulse comes from a distant unit.
* The landing's successor recompare compares each queue entry and the line in
  progress with the read tag entry on their own, and the incoming line selects
  among the results after the compares, which keeps the beat decode off the
  compare inputs. The credit count forms its next value from flops both with
  and without a stray line's credit, and the stray, which follows the beat
  decode, only selects between them.
* The tag table holds the read bank in two complementary flops
  (``read_bank0``, ``read_bank1``), so the select between the macros and the
  landing's tag compares is one AND-OR level.
* The counters' event search selects among results that are formed from flops
  (Completion events).
* ``STATUS.BUSY``, an OR of terms from across the core side, enters its read
  data flop after the read multiplexer.

The two scratchpad classes of the table above are restaged in the RTL as
well, without a trip cycle:

* The scratchpad port drives ``spad_wr_*`` from a read pointer copy for every
  20 output bits or fewer, and ``spad_wr_ready`` is the last term both of the
  port's ready to the aligner and of the aligner's stall registers (Port
  budgets).
* The aligner's rotator works on one-hot base-4 digits (Data flow). The top
  digit is applied as the staged beat loads, from ``source_shift_copy`` (16
  copies of 4 bits), which takes the shift of an entry that arrives in the
  same cycle through a bypass. The rotate stage is two 4:1 levels, from
  ``staged_shift_copy`` (16 copies of 8 bits). Each copy serves 4 output
  bytes, so a select bit drives 32 pins or fewer.
* The landing's pick takes the one-bit ``buffer_release`` and its own count of
  the line buffers in use (Data flow).

The copy flops that synthesis counts (Release 2.0) are 128 of
``u_aligner.staged_shift_copy``, 64 of ``u_aligner.source_shift_copy``, 39 of
``u_spad_port.read_ptr_copy`` and 8 of ``u_req_port.read_ptr_copy``.

The plan at review was to feed the aligner's stall from the port's registered
occupancy and give the port a third write buffer entry (Huron-BGE design
review, row SG-3). We weighed it and kept two entries. A third entry adds 676
entry flops and turns the 2:1 select on every one of the 676 bits that leave an
entry into a 3:1 select, where the outputs have 309 ps. Making the port's ready
the last term of every stall register has the same effect on the
``spad_wr_ready`` input path, with no new entry.
