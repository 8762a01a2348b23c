===========================
Huron-BGE integration notes
===========================

Huron-BGE is the bulk get engine of one scale-up port, and the chip has one per
port. It is a hard block, ``huron_bge``, in ASAP7, between the tile, the port's
flit layer and the tile's scratchpad. Its die is 219.94 x 138.24 um (run
``place_r2``). These notes give what the parent must provide and what it
receives. The ports and registers are specified in the Huron-BGE interface
specification, and the design and its budgets in the Huron-BGE specification.


Clocks
======

* ``core_clk`` is the port's 1.0625 GHz flit clock. The flit layer and the
  scratchpad port run on it synchronously with the block.
* ``cfg_clk`` is ``core_clk`` divided by 2 at the generator, with its rising
  edges on alternate ``core_clk`` rising edges starting with the first. It comes
  in on a separate port, and the paths between the two clocks are timed as
  synchronous, with both ports in phase. The parent's skew between the two ports
  adds to those paths and must be included in the parent's flat timing.
* ``tile_clk`` comes from the tile's DVFS source at up to 1.25 GHz and may run
  at any lower frequency. It is asynchronous and crosses only through the two
  FIFOs, so it needs only to be free of glitches.
* ``scan_clk`` runs at 100 MHz in shift mode.

Inside the block, all ``core_clk`` and ``cfg_clk`` sinks, macros included, see
280 to 350 ps of insertion at the slow corner, and ``tile_clk`` sinks under
350 ps. Port delays are counted from the mean clock arrival at the port
registers, so the parent's timing of the flit, scratchpad and tile interfaces
holds when the neighbors are built to the same window. The per-region clock
report gives the figures of each delivered layout.


Resets
======

``core_rst_n``, ``cfg_rst_n`` and ``tile_rst_n`` are active low. Each can be
asserted and released at any time, alone or with the others, because the block
synchronizes each reset into the domains it reaches. Each must be held for at
least 8 cycles of the slowest clock it reaches. That is 7.53 ns for
``core_rst_n`` and ``tile_rst_n`` at the nominal clocks, longer when
``tile_clk`` runs slower than ``core_clk``, and 15.06 ns for ``cfg_rst_n``. The
lengths are derived in the Huron-BGE specification, section Minimum reset
length. A reset reaches the logic behind each port within 3 edges of that port's
clock after its input falls, and is released inside the block on the fourth edge
of each clock after its input rises.

What the parent and software see after each reset:

* ``core_rst_n`` also resets the flit layer. Descriptors and events inside the
  block are lost, all counters are swept to zero, and the kernels must post
  those gets again. The counter sweep takes 128 core cycles, after which
  ``tile_desc_ready`` can rise and the 64 credits are returned. The registers on
  ``cfg_clk`` keep their values.
* ``tile_rst_n`` clears both FIFOs. The engine finishes the lines already
  requested, sends at most one more line per context, stops the rest, sweeps
  the counters and only then accepts descriptors. The recovery therefore lasts
  about one link round trip plus 136 core cycles.
* ``cfg_rst_n`` returns the registers, ``DRAIN_CYCLES`` included, to their
  defaults.


Flit layer
==========

The flit layer must follow these rules, which the block relies on:

* It is reset by ``core_rst_n`` and holds no line credits after the reset. The
  block returns 64 credits in 64 consecutive cycles after its counter sweep, and
  one credit per freed line slot after that.
* It spends one credit on beat 0 of each response line, and sends the two
  beats of a line in order with no beat of another line between them.
* It sends one response line per request.

After a core reset the block sends no request for ``DRAIN_CYCLES`` core cycles
after the first returned credit. The default is 2048 cycles (1.93 us). It must
be set above the link's longest time from a request to its response, so that all
responses to requests from before the reset have arrived, and been dropped as
strays, before a tag is reused. The first request after a core reset therefore
comes ``DRAIN_CYCLES`` + 141 core cycles after the release. The interface
specification, section Resets at the ports, gives the whole sequence.

The block sustains the port's rate for a request-to-response time of up to about
640 core cycles, which is what its tags cover. Its 64 credits cover a credit
loop of 164 cycles at the port's rate, of which the flit layer's share may be
about 158.

On misaligned gets the port's rate also rests on the order of responses. The
flit layer must return each line after its own delay, drawn independently from
a range no wider than 10 to 80 cycles, or closer to request order than that.
A flit layer that picks lines at random among all outstanding ones falls below
the port's rate. The measured rates are in the Huron-BGE specification, section
Throughput. Aligned gets keep the full rate in any order.


Scratchpad
==========

The scratchpad write port takes one 64-byte word per cycle with byte strobes and
eight check bytes. ``spad_wr_ready`` can be low at any time. Lines then wait in
the landing buffer, and the credits hold back the flit layer.

Check bits are exact only for a lane whose eight strobes are set. For a partial
lane they are computed with the unwritten bytes taken as zero. The scratchpad
must read the stored lane, merge the written bytes into it and encode the
merged lane again. Partial lanes occur at the ends of each descriptor that does
not start and end on an 8-byte boundary, and in trailing words that could not
be merged with the next line. A lane with no strobe must be left unchanged.

The code is defined in the Huron-BGE interface specification, section Check
bits. When ``core_rst_n`` is asserted, a write that is not yet accepted is
withdrawn, so ``spad_wr_valid`` can fall without a transfer.


Power
=====

The block's supply pins are its M9 straps, 1.6 um wide, with a VDD and VSS pair
every 10 um. The static drop is to be checked with the parent's pads assumed as
follows:

* 16 um pads, with the pads of each rail 50 um apart.
* One VDD and VSS pair over the landing block, at the centre of the block.
* Each rail fed along the M9 straps under its pads.

The pads are taken in three rows, 50 um apart and centred at y = 19.1, 69.1
and 119.1 um, with VDD and VSS alternating every 25 um along each row. VDD pads
are centred at x = 43.08, 93.08, 143.08 and 193.08 um, each over two VDD
straps, and VSS pads at x = 18.08, 68.08, 118.08, 168.08 and 218.08 um. The
feed points lie every 2 um along each strap under a pad. They are written from
the power grid by ``make pads`` and read by sign-off's drop analysis.

The specification's limit of 3% static drop per rail is the block's share,
from its M9 straps to its cells. The parent's drop up to the pads adds to it and
must be budgeted by the parent. If the parent's pads are placed differently, the
block's drop must be run again with the real positions. In run route_r2 the
drop with these pads was 4.78% on VDD and 3.36% on VSS, over the limit.

With nothing outstanding all four regional clock gates are off, and the block
draws only its ungated clock branch, the ``cfg_clk`` and ``tile_clk`` trees and
leakage.


Pins
====

* West: ``flit_req_*`` on the northern third, ``flit_rsp_*`` on the rest, on M4
  and M6.
* East: ``spad_wr_*`` on M4 and M6.
* North: ``tile_desc_*``, ``tile_cpl_*`` and ``axil_*`` on M5 and M7.
* South: the four clocks at the middle, with resets and scan ports either side,
  on M5 and M7.

Signals inside the block stay on M2 to M7, and M8 and M9 carry its supply mesh.


Views
=====

The repository is to build these views from a clean checkout. None has been
built yet, since the flow currently ends at timing repair after placement.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Use
   * - GDS
     - layout for the parent's GDS merge
   * - LEF
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - timing model at the slow and fast corners
   * - netlist
     - gate-level Verilog of the final layout
   * - SPEF
     - parasitics of the final layout
   * - SDC
     - constraints of the ``func`` and ``shift`` modes
   * - clock report
     - insertion and skew of each region and domain


Test mode and scan
==================

In functional operation ``test_mode`` and ``scan_en`` must be held low. For scan
shift both are high. Each clock root then selects ``scan_clk``, the four
regional gates are forced on, and each reset synchronizer passes its raw reset
through, so the three resets must be held high during shift. The block's flops
are to form 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, timed at
100 MHz with 3 ns of input and output delay at the ports. The SRAM macros are
not on the chains. In run route_r2 each chain holds 649 or 650 flops.
