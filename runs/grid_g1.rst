grid_g1: power grid variants on route_r2's layout
=================================================

Each variant of ``flow/pdn.tcl`` was laid on route_r2's final database in
place of its grid (``pdngen -ripup``, then the grid commands), and sign-off's
drop analysis ran on that database alone (``signoff run --only ir`` with a
configuration that points at it). The cells, their power and the parent pad
model are route_r2's, so the figures compare grids and not layouts. The signal
wires of route_r2 do not fit the new grids, so routing and DRC of the whole
layout wait for the routed run.

Cause
-----

route_r2's drop was 4.78% on VDD along the whole south edge. Its M8 straps
followed the M9 pitch of 10 um, and its M6 pairs the M5 pitch of 5.4 um. A via
stack from M5 to M8 is dropped wherever it would land on the other rail's M6
strap, and the two pitches beat every 54 um: bands of 30 um had no M5 strap of
one rail reaching M8 (VDD in 0 to 30 um and 70 to 100 um). The same stacks,
20 cuts tall under 1.6 um M8 straps, gave M6 pads 1.536 um tall, which is what
DRC flagged as M6.W.2 (limit 640 nm).

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - VDD drop
     - VSS drop
     - Note
   * - route_r2 grid
     - 4.78% at 214.9, 4.1
     - 3.36% at the tag table's second bank
     - the routed run's own figure
   * - v1: M8 at 10.8 um over the M6 gaps, stacks of six cut rows
     - 3.55% at the descriptor FIFO's low macro
     - 3.17% at its high macro
     - south edge under 1%; grid alone draws no M6.W.2 or V7.M7.EN.1 marker
   * - v2: v1, every macro with M5 straps of its own at 2.7 um
     - 5.63%
     - 5.05%
     - macro straps did not reach M8
   * - v3: v2, macro straps joined to M8
     - 4.94% at the clock hub
     - pass
     - the macro grids cut the core's M5 straps at the landing channel, which
       then had no way up on VDD
   * - v4: own straps on the register files only, M8 2.0 um
     - 3.62% at the descriptor FIFO's low macro
     - pass
     - the cells around that macro read 1.9%
   * - v5: v4, a strap pair over each register file's middle
     - 3.37%
     - pass
     - the analysis feeds a macro's current in at the middle of its bars
   * - v6: v5, register-file straps 0.216 um
     - 2.43% at the descriptor FIFO's low macro
     - 1.53% at its high macro
     - committed grid

The grid-only layouts of v1 and v6 (signal wires removed, streamed as the flow
streams its GDS) passed sign-off's DRC on the 62 windows that it draws, with
no marker outside the rules that stock blocks break too.

What limits it
--------------

The far west of the top row lies 25 um from the nearest VDD pad column, and
the cells there read 1.8 to 1.9% in v6. The descriptor FIFO's low macro adds
about 0.5% at its feed point.
