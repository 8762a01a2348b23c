===========================
Huron-BGE integration notes
===========================

Huron-BGE is the bulk get engine of one scale-up port, and the chip has one per
port. It is a hard block, ``huron_bge``, in ASAP7, between the tile, the port's
flit layer and the tile's scratchpad. Its die is 219.94 x 138.24 um (run
``place_r2``). These notes give what the parent must provide and what it
receives. The ports and registers are specified in the Huron-BGE interface
specification, and the design and its budgets in the Huron-BGE specification.


Release 1.1
===========

Release 1.1 is an ECO on the layout of release 1.0 (run ``route_r7``). For
the parent it changes the following:

* ``STATUS.BUSY`` reads 1 while anything is held that a core reset would lose,
  and ``ID`` reads 0x42470002. A driver that polls ``BUSY`` before a core reset
  or a clock stop must start the read at least 2 ``tile_clk`` periods plus 4
  ``core_clk`` periods after the last descriptor was accepted.
* The completion FIFO holds 8 events, the one on ``tile_cpl_*`` included,
  where release 1.0 held one more in its output register. A tile that holds
  ``tile_cpl_ready`` low therefore backs events up into the pending map one
  event sooner.
* The ports, pins, outline, clock tree, supply grid and timing budgets are
  those of release 1.0. ``tile_cpl_ready`` drives the same load enables as
  in release 1.0, and now also the enable of the pointer that crosses to the
  core side.
* The hand-off views of release 1.1 come from the ECO's final database
  (``make handoff``). The parent must take all of them again, the Liberty
  models and the netlist above all, since 109 cells were added and 72
  removed.
* Power on the workload is 88.9 mW and the static drop 2.47% on the worst
  rail, as in release 1.0. The worst hold inside the block is +1.4 ps at the
  fast corner, against +5.0 ps in release 1.0.


Release 2.0
===========

Release 2.0 is a new implementation of the block, signed off in run
``route_r12`` (SIGNOFF PASS in both modes at all three corners). For the
parent it changes the following:

* At the ports and registers it behaves as release 1.1, and ``ID`` reads
  0x42470003.
* The outline, the supply grid, the clocks, modes and timing budgets are
  release 1.1's. Every signal pin is made from ``flow/pins.csv``, the layer
  and shape of each pin in release 1.1's abstract. ``make lef-compare``
  compares the hand-off abstract's outline and every pin's direction,
  layers and shapes with release 1.1's abstract, and ``route_r12``'s
  hand-off passed it.
* Every cell of the layout is new, so the parent must take all the views
  of 2.0 again.
* The block carries 867 spare cells for metal-only ECOs (section Spare cells
  below). They draw leakage only, and their flops are gated with their
  region.


Release 2.1
===========

Release 2.1 is a metal-only change made on the final layout of release 2.0
(run ``metal_r5``, which rebuilt both releases in one piece). Its sign-off
ends at SIGNOFF OPEN: every check passes but the register proof, which the
sign-off command leaves undecided on four next states of the scratchpad
port's ECC register that the change does not touch. A BDD proof of those
four stands in for it. Release 2.0 is the last release with a full SIGNOFF
PASS. For the parent release 2.1 changes the following:

* ``ID`` reads 0x42470004, and ``ERROR`` bit 3, ``EVENT_LOST`` (RW1C, core
  side), is set when a tile reset discards a completion event (Huron-BGE
  interface specification, section Changes in release 2.1). No other
  register or port changes its behaviour.
* The outline, every pin, the supply grid, the clocks, modes and timing
  budgets are release 2.0's. ``make lef-compare`` against release 2.0's
  abstract passes: the outline and all 1,546 pins are equal.
* No cell is added, removed, moved or resized. Only the masks of M1 (via
  landing pads), V1, M2, V2, M3, V3 and M4 change; every base layer and every
  layer from V4 up is release 2.0's (per-layer XOR of the two GDS files,
  ``make metal-gds-diff``).
* The timing models change where the new logic lies on a port's path and
  where new wires couple to old ones. ``scripts/lib_diff.py`` compares the
  hand-off Liberty models of the two releases, table by table. The largest
  changes (run ``metal_r5``'s hand-off against ``route_r12``'s):

  .. list-table::
     :header-rows: 1
     :widths: 16 34 16 34

     * - Model
       - Table, pin
       - Release 2.0 / 2.1, ps
       - Cause
     * - func, slow
       - setup (fall) of ``flit_rsp_valid`` to ``core_clk``
       - 64.3 / 90.6
       - the tag gate's enable register now takes its input through two
         spares of cluster 9 (the wake term while the completion FIFO holds
         an event); the path meets its input budget with +11.9 ps at the slow
         corner
     * - func, slow
       - clock to output of ``tile_cpl_counter[0]`` (rise)
       - 503.4 / 507.8
       - 0.4 fF more on the output inverter's net, from a new wire beside it
     * - func, fast
       - every table
       - within 2 ps
       -
     * - shift, slow
       - setup (rise) of ``cfg_rst_n`` to ``scan_clk``
       - 141.8 / 237.1
       - ``axil_rdata[0..2]`` now take the ``ID`` terms from spares of
         clusters 10 and 11; the shift setup slack stays over 3 ns
     * - shift, fast
       - setup (rise) of ``cfg_rst_n``; hold (fall) of ``tile_rst_n``
       - 43.6 / 92.6; 139.6 / 133.6
       -

  The clock insertion of ``cfg_clk`` in the func models moves by about 1 ps
  and that of ``scan_clk`` by under 0.01 ps.
* The constraints as read are release 2.0's. The SDC as OpenSTA writes it
  on the final database names other reference registers for the port
  delays, since the mean clock arrival at the port registers moved by about
  1 ps: in func ``u_csr.core_req_wdata[18]`` for the ``cfg_clk`` ports (was
  ``[24]``) and ``u_tag_table.write_valid`` for the ``core_clk`` ports (was
  ``u_splitter.end_byte[2][6]``), in shift ``u_csr.core_req_wdata[0]`` (was
  ``u_rst_core.release_chain[1]``). The delays and budgets are the same.
* The parent takes the GDS, the netlists, the SPEF, the Liberty models and
  the written SDC of release 2.1 again. The abstract is equal to release
  2.0's.


Clocks
======

* ``core_clk`` is the port's 1.125 GHz flit clock. The flit layer and the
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

All four clock pins sit within 3 um of the middle of the south edge, on M5
(``core_clk``) and M7 (``cfg_clk``, ``tile_clk``, ``scan_clk``). Each of
``core_clk``, ``cfg_clk`` and ``tile_clk`` drives exactly one root mux, fixed
one row above the pins, and ``scan_clk`` is buffered at its pin and joins all
three muxes. The trees start at the muxes, and the ``core_clk`` trunk feeds the
four regional gates and the ungated branch.

Inside the block, all ``core_clk`` and ``cfg_clk`` sinks, macros included, are
to see 280 to 350 ps of insertion at the slow corner, and ``tile_clk`` sinks
under 350 ps, with under 80 ps of skew in each domain. Port delays are counted
from the mean clock arrival at the port registers, so the parent's timing of the
flit, scratchpad and tile interfaces holds when the neighbors are built to the
same window. The layout of run ``route_r12`` (release 2.0) meets the window
in every region (see below).

Clock report
------------

``make clock-report`` runs ``scripts/clock_report.tcl`` on the final database
with its extracted parasitics, once at the slow and once at the fast corner,
and ``make handoff`` delivers the same two reports. Insertion is taken at every
register and macro clock pin, midway between its early and late arrival, which
is the point that the port budgets count from. Each report has four parts:

* A table by clock, and for ``core_clk`` also by region (``req``, ``tag``,
  ``land``, ``spad``, ``ungated``) and for the whole domain (``all``). It gives
  the sink count, the macro clock pins among them, the minimum, mean and
  maximum insertion, and the spread between them (skew).
* The three earliest and three latest sinks of each domain.
* The port registers, one timing stage from a port, by interface and
  direction, with their offsets from the mean arrival of their clock.
* A ``MISS`` line for each target missed, and a last line that reads either
  ``clock report: all targets met`` or ``clock report: N targets missed``.

The window and the tile ceiling are judged at the slow corner, and the skew of
each whole domain at both corners. The command fails on any miss. The
port-register offsets are only reported, because sign-off's ``clocks`` check
judges them. These lines come from run ``route_r12`` at the slow corner:

::

   clock     region    sinks macros      min     mean      max     skew
   core_clk  req        1096      2    294.8    310.1    324.6     29.9
   core_clk  land       1699      4    302.3    324.3    341.6     39.4
   core_clk  spad       5680      0    292.4    315.3    333.5     41.2
   core_clk  all       10458     12    292.4    316.0    341.6     49.3
   cfg_clk   all         111      0    306.8    314.5    319.4     12.6
   tile_clk  all          65      2    292.4    305.4    318.1     25.6

Here the earliest ``core_clk`` sink, in the ``spad`` region, is 12.4 ps over
the floor and the latest, in the ``land`` region, 8.4 ps under the ceiling.
The tree stage built the tree to this window by itself, and the ECO rounds'
clock floor padded no sink. The parent can read the same margins from the
delivered reports.


Resets
======

``core_rst_n``, ``cfg_rst_n`` and ``tile_rst_n`` are active low. Each can be
asserted and released at any time, alone or with the others, because the block
synchronizes each reset into the domains it reaches. No order between them is
required, at power-up or later. A reset may be asserted before the clocks
start. Its minimum length and the port rules then count from the first edge of
each clock. The clocks must run while a reset is held, because its minimum
length counts their edges:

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

The lengths are derived in the Huron-BGE specification, section Minimum reset
length. A reset reaches the logic behind each port within 3 edges of that port's
clock after its input falls (counted as the interface specification, section
Resets at the ports, gives), and is released inside the block on the fourth edge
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
after the first returned credit. The default is 2048 cycles (1.82 us). It must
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
feed points lie every 2 um along each strap under a pad. ``make pads`` runs
``scripts/pad_sources.tcl``, which writes them from the power grid into
``signoff/huron_bge.pads.toml``, and sign-off's drop analysis reads that file.
It holds 192 feed points under 12 VDD pads and 216 under 15 VSS pads. The VSS
pads at x = 218.08 um overhang the east edge and cover one strap each.

The analysis draws the block's power on the bench workload at the typical
corner, 87.2 mW in run ``route_r12`` (sign-off's power check), of which 57.5 mW
are the macros, their Liberty power plus the specification's 4 mW for each
64x256 and 2 mW for each register file. At 0.7 V that is about 127 mA on each
rail, or about 11 mA a VDD pad and 8.5 mA a VSS pad on average. The macro power
rests on typical-only views, so the current is an estimate.

The specification's limit of 3% static drop per rail is the block's share,
from its M9 straps to its cells. The parent's drop up to the pads adds to it and
must be budgeted by the parent. If the parent's pads are placed differently, the
block's drop must be run again with the real positions. In run ``route_r12`` the
drop with these pads was 2.48% on VDD (17.3 mV, at the descriptor FIFO's
``u_ram_lo`` macro in the north-west) and 1.54% on VSS (10.8 mV, at
``u_ram_hi``), inside the limit.

With nothing outstanding all four regional clock gates are off, and the block
draws only its ungated clock branch, the ``cfg_clk`` and ``tile_clk`` trees and
leakage.


Pins
====

Pins on the west and east edges are on M4 and M6, and pins on the north and
south edges on M5 and M7, at least two tracks apart and 2 um clear of the
corners. The floorplan script gives each group a span of its edge, and the pin
placer chooses positions and layers inside it, so these can move from one
layout to the next. Spans run along the edge from the south-west corner of the
die, in um. The die is 219.94 um wide and 138.24 um high.

.. list-table::
   :header-rows: 1
   :widths: 8 30 16 20 26

   * - Edge
     - Pins
     - Span allowed
     - Span in ``route_r4``
     - Layers in ``route_r4``
   * - west
     - ``flit_rsp_*`` (522)
     - 2.1 to 90.8
     - 25.6 to 90.7
     - 375 M4, 147 M6
   * - west
     - ``flit_req_*`` (67)
     - 92.8 to 136.2
     - 92.8 to 131.4
     - 38 M4, 29 M6
   * - east
     - ``spad_wr_*`` (668)
     - 2.1 to 99.6
     - 2.1 to 46.3
     - 411 M4, 257 M6
   * - north
     - ``tile_desc_*`` (130)
     - 15.4 to 47.4
     - 15.4 to 42.4
     - 128 M5, 2 M7
   * - north
     - ``tile_cpl_*`` (10)
     - 146.5 to 158.5
     - 153.1 to 158.5
     - 10 M7
   * - north
     - ``axil_*`` (106)
     - 162.5 to 206.5
     - 162.5 to 205.4
     - 78 M5, 28 M7
   * - south
     - ``test_mode``, ``core_rst_n``, ``cfg_rst_n``, ``tile_rst_n``
     - 90.0 to 105.0
     - 90.1 to 104.9
     - M5
   * - south
     - ``core_clk``, ``cfg_clk``, ``tile_clk``, ``scan_clk``
     - 107.0 to 113.0
     - 108.6 to 112.9
     - ``core_clk`` M5, others M7
   * - south
     - ``scan_out[15:0]``, ``scan_en``, ``scan_in[15:0]``
     - 115.0 to 140.0
     - 115.0 to 118.1
     - M5
   * - top
     - ``VDD``, ``VSS``
     - whole die
     - M9 straps
     - M9

Signals inside the block stay on M2 to M7, and M8 and M9 carry its supply mesh.


Views
=====

``make handoff`` builds the views from the final database
(``build/backend/results/10_final.odb``) and its extracted parasitics into
``build/handoff``, or into the folder given as ``HANDOFF_DIR``. Each view is
read back once by the tool that consumes it, and a view that can't be read
fails the target. ``make handoff-fails`` cuts the Liberty, LEF and GDS views
off halfway and checks that their readers refuse the copies.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - View
     - File
     - Read back
   * - GDS
     - ``huron_bge.gds``, the flow's own stream
     - KLayout loads it. ``huron_bge`` must be the only top cell, and its box
       must be the die, 219.942 x 138.24 um.
   * - LEF
     - ``huron_bge.lef``
     - OpenROAD reads it into an empty database after the technology LEF. Its
       size must be the die, every signal pin must have a shape on the
       outline, VDD and VSS must be on M9, and M1 to M9 must be obstructed.
   * - Liberty
     - ``huron_bge_func_slow.lib``, ``huron_bge_func_fast.lib``,
       ``huron_bge_shift_slow.lib``, ``huron_bge_shift_fast.lib``
     - OpenSTA links each model as one instance in an empty parent and
       reports a clock-to-output arc and an input check of every clock of
       the mode.
   * - netlist
     - ``huron_bge.v`` without fill and tap cells, ``huron_bge_physical.v``
       with every cell and the supply pins
     - OpenROAD links the first with the LEF and the Liberty of each corner,
       and the second with the LEF alone. Every supply pin of the physical
       netlist must be connected.
   * - SPEF
     - ``huron_bge_slow.spef``, ``huron_bge_fast.spef``
     - OpenSTA reads each on the linked netlist of its corner. Every driver
       with a load must be annotated.
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` as the flow
       reads them, ``huron_bge_func.sdc`` and ``huron_bge_shift.sdc``
       written from the final database
     - OpenSTA reads the copies on the final database at the slow corner and
       writes the other two from them. Those are read on the linked netlist
       with its SPEF at each corner. A timer warning fails either read.
   * - clock report
     - ``clock_slow.rpt``, ``clock_fast.rpt``, with every port register in
       ``clock_ports_slow.rpt`` and ``clock_ports_fast.rpt``
     - It must end with its verdict line.

Notes on the views:

* Each timing model is written in an OpenROAD session of its own, with one
  corner loaded. With both corners loaded, the fast model gets the slow
  corner's clock-to-output.
* The models are written from copies of the constraints without
  ``set_driving_cell``, because ``write_timing_model`` counts the clock port's
  driving cell into every arc. The parent adds its own drivers.
* Each clock port of a model carries the block's insertion as
  ``min_clock_tree_path`` and ``max_clock_tree_path``, the earliest and the
  latest sink with the 5% derates applied.
* OpenSTA passes no clock edge through an ICG whose SE pin is held at 1, which
  ``test_mode`` does in shift. For the shift models the SE pins of the four
  regional gates are held at 0 instead, so the registers behind the gates and
  the ends of the scan chains stay in the model. The written shift SDC holds
  ``test_mode`` as the constraints do, so a parent that times it in OpenSTA
  leaves those registers untimed.
* The platform's extraction rules hold a single process corner, so both SPEF
  files are the flow's one extraction. The corner comes from the Liberty read
  with them.
* The copies of the constraints source the sign-off's ``sdc.tcl`` to count the
  port budgets from the mean clock arrival. The written SDC names the
  reference register of every budget and needs no other file. Its reference
  registers are those nearest the mean at the slow corner.

We built the views from the route_r4 final database (release 1.0), and every
view read back.
The slack is that of the written SDC on the netlist and SPEF, in the read-back
session of each mode and corner; the insertion is the model's earliest and
latest clock tree path on the clock port, with the 5% derates.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Model
     - Clock
     - Insertion in the model, earliest and latest (ps)
     - Worst setup and hold slack (ps)
   * - ``func`` slow
     - ``core_clk``
     - 269.4, 338.8
     - 3.06, 7.66
   * - ``func`` fast
     - ``core_clk``
     - 167.2, 221.2
     - 132.24, 5.04
   * - ``shift`` slow
     - ``scan_clk``
     - 320.4, 392.9
     - 3248.84, 13.01
   * - ``shift`` fast
     - ``scan_clk``
     - 193.3, 248.8
     - 3439.30, 4.83

The shift models hold the gates' SE pins at 0 (see above), so their read-back
times the registers behind the gates; sign-off's shift hold on the same
database was 5.0 ps.

Release 2.0's views, built from run ``route_r12``'s final database, read back
with these worst setup and hold slacks: ``func`` slow +3.51 and +7.14 ps,
``func`` fast +137.44 and +5.02 ps, ``shift`` slow +3,281.10 and +11.78 ps,
``shift`` fast +3,472.14 and +3.54 ps. Their model insertions were not
tabulated. Sign-off's shift hold on that database was +0.1 ps at the fast
corner.


Clock report in the hand-off
----------------------------

The two reports are read as described under Clocks, section Clock report.
Each comes with ``clock_ports_CORNER.rpt``, which lists every port register
with its interface, direction, clock and offset in ps. The offsets count from
the mean printed under the port register table, which is taken over the
registers without the macros, as the port budgets take it. A report that ends
with misses is still delivered, since a layout can be handed off before
sign-off, but a report without its verdict line fails ``make handoff``.

In the views from route_r4 the port registers lay from -20.0 ps to +19.6 ps of
the ``core_clk`` mean of 306.7 ps at the slow corner. In those from
route_r12 they lay from -23.2 ps to +25.4 ps of the ``core_clk`` mean of
316.0 ps. Both runs' reports end with ``clock report: all targets met``.


Test mode and scan
==================

In functional operation ``test_mode`` and ``scan_en`` must be held low. For scan
shift both are high. Each clock root then selects ``scan_clk``, the four
regional gates are forced on, and each reset synchronizer passes its raw reset
through, so the three resets must be held high during shift. Shift is the only
test mode that is specified and timed.

Chains
------

The flops form 16 chains, chain k from ``scan_in[k]`` to ``scan_out[k]``. They
are stitched by location after placement. Each chain takes a vertical strip of
equal flop count, from west to east, and runs up the west half of its strip and
down the east half, so both of its ends lie near the scan pins. The two chains
that start with the ``tile_clk`` or ``cfg_clk`` flops on the north edge run
down their strip in one pass. In run ``route_r12`` (release 2.0):

* 10,450 flops are on the chains, 654 on chains 0 and 1 and 653 on the
  others.
* Chain 7 starts with the 30 ``tile_clk`` flops and chain 10 with the 106
  ``cfg_clk`` flops, each group followed by a lockup latch ahead of the
  ``core_clk`` flops.
* The SRAM macros, the 56 synchronizer stages (plain flops), the 10 flops
  with an asynchronous clear and the 102 spare flops are not on the chains.
* Each scan flop passes its inverted output to the next, so a chain of odd
  length inverts the data and one of even length does not. In release 2.0
  chains 0 and 1 pass their data unchanged and chains 2 to 15 invert it.
  Every chain of release 1.0 and 1.1 had 650 flops and passed its data
  unchanged.

Shift procedure
---------------

#. Hold ``test_mode``, ``scan_en`` and the three resets high.
#. Run ``scan_clk`` at up to 100 MHz. The functional clock inputs are not used.
#. Drive ``scan_in`` and strobe ``scan_out`` on ``scan_clk``. The shift
   constraints allow 3 ns of input and output delay on the scan ports, counted
   from the mean arrival of ``scan_clk`` at the flops, and the same on the
   functional data ports and the resets.
#. A bit driven on ``scan_in[k]`` appears on ``scan_out[k]`` after as many
   ``scan_clk`` cycles as chain k has flops, so 654 cycles load or unload every
   chain (650 in releases 1.0 and 1.1).

``make scan-sim`` simulates this on the final netlist. It pushes a
pseudo-random pattern of twice the longest chain through every chain from a
random start state. In run ``route_r12`` all 16 chains passed, 1,308 bits each.


Spare cells
===========

Release 2.0 carries spare cells for metal-only ECOs, in clusters spread over
the core so that every row position lies within 20 um of a spare of each
kind. Each cluster holds 17 cells, named ``spare_<cluster>_<spare>`` (for
example ``spare_07_nand1``), and two tie nets, ``spare_<cluster>_lo`` and
``spare_<cluster>_hi``:

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Spare
     - Cell
     - Pins as built
   * - ``inv0``, ``inv1``
     - ``INVx1_ASAP7_75t_R``
     - inputs low, output open
   * - ``buf0``, ``buf1``
     - ``BUFx2_ASAP7_75t_R``
     - inputs low, output open
   * - ``nand0``, ``nand1``
     - ``NAND2x1_ASAP7_75t_R``
     - inputs low, output open
   * - ``nor0``, ``nor1``
     - ``NOR2x1_ASAP7_75t_R``
     - inputs low, output open
   * - ``aoi21``, ``oai21``, ``ao21``
     - ``AOI21x1``, ``OAI21x1``, ``AO21x1`` (``_R``)
     - inputs low, output open
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - inputs low, output open
   * - ``mux``
     - ``AO22x1_ASAP7_75t_R``
     - inputs low, output open. ASAP7 has no 2-to-1 multiplexer cell.
   * - ``dff``
     - ``DFFHQNx1_ASAP7_75t_L``
     - ``D`` low, ``CLK`` on the clock of the nearest registers, ``QN`` open
   * - ``dffr``
     - ``DFFASRHQNx1_ASAP7_75t_L``
     - as ``dff``, with ``SETN`` and ``RESETN`` high
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1`` (``_R``)
     - drive the cluster's ``lo`` and ``hi`` nets

The flops are LVT like every functional flop, and the other spares RVT. The
threshold is in the base layers, so an ECO takes a spare as it is. The
combinational spares, the tie cells and the tie nets are dont_touch. The
flops are not, because the tree builder must be free to buffer their clock,
and they are on no scan chain. ``doc/spares.csv`` lists every spare with its
cell, cluster, location (cell origin, um) and, for a flop, its clock net and
clock (``req``, ``tag``, ``land`` or ``spad`` for a region gate, ``core`` for
ungated ``core_clk``, ``cfg`` or ``tile``). It is written by ``make spares-table`` from the final database, and
its first line names the database it came from.

ECO with the spares
-------------------

Release 2.1 (``ERROR.EVENT_LOST``, ``ID`` 0x42470004) is the first change
built from the spares, in the metal layers of release 2.0's final database.
This is what it did and found (runs metal_r1 to metal_r3 on route_r12's
database, and metal_r4 and metal_r5, which rebuilt release 2.0 from a clean
checkout and release 2.1 on it, with the same databases):

#. The patched RTL is synthesized as release 2.0's is, and its netlist is
   the reference of the register proof. Each signal that the change needs was
   found in release 2.0's netlist as an existing net of either polarity, by
   simulating both netlists on the same random register values, and the
   mapping was checked the same way before any routing.
#. ``eco/metal.tcl`` moves 72 pins on 2.0's final database: 22 spares in
   clusters 9 to 12 (8 NOR2, 3 NAND2, 4 INV, 3 AO21, 2 OAI21, 1 AOI21 and the
   ``dff`` of cluster 11) and 5 pins of existing cells (the D inputs of
   ``enable_tag``, ``rsp_rdata[3]`` and ``axil_rdata[2]``, and the data input
   of the final NOR2 of ``axil_rdata[1:0]``). The spares and their tie nets
   are dont_touch, which odb enforces on every connection, so the script
   lifts the mark for each edit and puts it back.
#. ``make metal-route`` routes the 48 changed nets on M2 to M4. It writes a
   DEF, reads it in a session of its own in which every other net (71,353)
   is special with its wiring as special wires, routes, and splices the new
   wiring into the edited database. The session from the DEF is needed
   because detailed route on the routed ``.odb`` stops on the held nets'
   old guides above M4 (DRT-0155) and, with those cleared, crashes while it
   writes access points. The router checks special wires for parallel
   spacing only, so the spliced result is checked again with every net
   regular by the router's own rules over the changed nets' box. Each
   marker on a changed net becomes an obstruction for the next pass, and
   the stage reaches 0 markers in its third pass (16, 4 and 0 in metal_r4,
   whose database is byte for byte metal_r3's; the first pass alone leaves
   the 16 corner-spacing misses that sign-off found in metal_r2). The
   metal stages take 15 min from release 2.0's final database to release
   2.1's GDS, three route passes of about 3.5 min each among them.
#. A changed net is routed again in full, so a net that release 2.0 routes on
   M5 or above cannot be tapped without changing a held layer. Four of the
   first choices did (the inverted ``START`` and ``RUN`` states,
   ``write_valid`` and the cfg reset term of the read data), and the script
   takes the flop's own output net or the bit's data input instead.
#. The register proof compares next states over every register value, the
   unused codes of the one-hot CSR state included. An ``ID`` term built
   from the plain decode net differed from the patched netlist in some of
   those codes (sign-off ``equiv``: ``axil_rdata[0..2]``). The term is now
   taken from the read decode as release 2.0 builds it for the bits that
   already read 1, and the proof passes.
#. The spare flop is paired with ``error_flags[3]`` by the proof without a
   rename. It stays on no scan chain, so the flag's logic is not tested by
   scan.
#. The tie nets of the clusters count as rerouted, since their old wiring
   lands on pins that now belong to other nets.
#. ``make held-layers`` compares the final database with release 2.0's:
   no cell added, removed, moved or resized, exactly the 48 changed nets
   with other wiring, and none of the 74,694 shapes on M5 and up changed.
   It fails on a copy with one M5 segment moved by a track.
#. ``doc/spares.csv`` gives the net that each used spare now drives; a
   spare with no net there is free. ``make spare-check
   SPARE_USED_TABLE=doc/spares.csv`` checks the used spares against it and
   the free ones as before, and measures the spread over the free spares
   only, by cell type. That figure is reported, not held: the 20 um target
   was release 2.0's, and a change spends the spares where its logic lies.
   After release 2.1 the worst row position is 49.9 um from a free NOR2,
   42.1 um from a free AO21, 33.6 um from a free NAND2 and 31.7 um from a
   free OAI21, all at the north edge above clusters 9 to 12; every other
   kind stays within 19.0 um (run metal_r5).
#. Sign-off of release 2.1 reads the patched design, bench and synthesis
   under ``build/metal``, so ``make metal-signoff`` builds them first. In
   metal_r4's ``make signoff`` at cad3cb9 it did not, and 13 checks failed
   on missing files; earlier runs had built them beforehand with ``make
   metal-source metal-synth``. metal_r5's ``make signoff`` at 90f99d1 built
   and signed off both releases in one piece in 3 h 49 min.

Every spare that the ECO leaves unused keeps its tied inputs and open
output. A spare flop is already a sink of its clock's tree, and a flop
behind a region gate is gated with its registers, so the flag uses the
``clk_tag`` spare nearest its logic. Moving a spare flop's clock pin would
change the tree, which ``[frozen]`` keeps. ``dffr``, the library's only flop
with a reset, is kept to repair a reset synchronizer.


Corners and modes
=================

Sign-off times two modes, ``func`` and ``shift``, for setup and hold at three
corners:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Conditions
     - Also used for
   * - slow
     - SS, 0.63 V, 100 C
     - clock window, hand-off Liberty
   * - typical
     - TT, 0.7 V
     - power, idle power, static drop, clock-pin slew
   * - fast
     - FF
     - hand-off Liberty

The kit's extraction rules hold one process corner, so all three corners use
the same extracted parasitics.

Release 2.0 (run ``route_r12``) is signed off in both modes at all three
corners (SIGNOFF PASS, figures in ``runs/signoff.csv``).

Release 2.1 (run ``metal_r5``) passes the same timing checks in both modes
at all three corners; its sign-off is open only on the register proof.


Estimates
=========

The SRAM macros have typical views only. They are timed at every corner from
those views with twice the cell derate (10%), and their power comes from the
same views plus the specification's per-macro figures. These figures therefore
rest on typical-only SRAM views and are estimates:

* every setup, hold and port-budget figure of a layout run
* clock insertion and skew at the macro clock pins
* the workload power of 84.6 mW, the idle power ratio of 10.6% and the supply
  current per pad
* the static drop figures

Areas, the outline, pin positions, cell counts, the scan chains and the bench
results do not depend on them.
