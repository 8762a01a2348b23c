eco_r2: trials toward the nets_rerouted goal on route_r5's database
==================================================================

The trials ran in a clone holding route_r5's final database, extraction,
netlist and GDS as release 1.0's (copied from eco_r1's clone) and eco_r1's
synthesis of the patched RTL. ``make eco-layout`` ran with release 1.0's GDS
and the patched synthesis marked old; the placement trials ran the functional
stage by hand with ``ECO_STOP`` set, which ends it after placement and repair.
No trial here was signed off in full: ``signoff run --only frozen`` counted
the frozen figures and ``--only parasitics,slack`` timed trial 2.

.. image:: eco_r2.png

Trial 2's layout, with its 202 added cells in pink. They sit beside the CSR
and the completion FIFO at the north edge, as eco_r1's did, in half the
number.

What the figure counts
----------------------

eco_r1 read the 799 of ``nets_rerouted`` as released nets that the router
moved. The frozen check's own DEF files (``start.def`` and ``final.def`` in its
folder) say otherwise: 223 released nets differ (190 with changed pins, 33
moved by the router), 183 nets went with the removed gates and 393 came with
the copied ones, and 223 + 183 + 393 = 799. The figure counts every added and
removed net as well as each released net that is routed again. The goal of
400 had been sized on the released nets alone, so a patch of 393 gates could
never meet it. Both eco_r1's record and the sign-off configuration's comment
now say so; the goal itself stays at 400.

Trials
------

``eco/cone.py`` now builds the patch from what the released netlist lacks.
It simulates both netlists over the same stimulus of the cut points
(registers, macros and ports), takes each net of the patched netlist from a
released net with the same values (or its inverse through one inverter), and
copies only the gates behind the rest. Each round's patch is then proved
target by target with yosys ``sat`` over free cut points, and a
counterexample joins the stimulus. The first round took the old ``ID`` and
``STATUS`` read logic for three of the ``axil_rdata`` bits, since random
stimulus never reached those reads, and the proof refuted all three::

  cone: round 1, 168 gates, 3 targets disproved
  cone: round 2, 202 gates, 0 targets disproved

.. list-table::
   :header-rows: 1

   * - Trial
     - Patch
     - Released cones
     - Result
   * - eco_r1
     - whole cones copied, 393 gates
     - 183 gates removed
     - nets_rerouted 799 (393 added, 183 removed, 223 released)
   * - 1 (3774ae9)
     - matched and proved, 202 gates, 83 released nets taken
     - 87 gates removed
     - nets_rerouted 505 (202 added, 87 removed, 216 released of which 23
       moved by the router); 0 router markers
   * - 2 (207543a)
     - as trial 1
     - left in place, 87 gates without loads
     - nets_rerouted 429 (202 added, 227 released, 191 with changed pins and
       36 moved); 0 markers; sign-off slack func -12.9 ps
   * - 3 (cfb32f4), placement only
     - trial 1's patch mapped again for fewest cells, inverters of released
       nets taken from the release: 149 gates
     - left in place, 79 gates without loads
     - placement WNS -549.6 ps at ``tile_cpl_counter[6]``; with buffering
       of the patch's own nets +2.5 ps (51 resized, 10 buffers)
   * - 4 (ecb324b), placement only
     - as trial 3, released nets with four or more added loads buffered
     - as trial 3
     - 7 nets buffered; placement WNS +3.9 ps (46 resized, 14 buffers)
   * - 5 (ecb324b without the two-site gap of route_r6), routed
     - as trial 4
     - as trial 3
     - placement WNS +4.7 ps (40 resized, 8 buffers), 351 nets to route;
       DRT-1231 at ``u_counters.base_groups_below[1]/SE``, and the retry
       with net9661's wires removed ended at 140 markers

Trial 1 stopped once at RSZ-3006 when the cones were first left in place:
repair_design tried to buffer a released net that also feeds a kept cell.
Released nets are now dont_touch during the repair, as released cells were.

Trial 2's sign-off miss::

  u_cpl_fifo.read_ptr[0]$_SDFFE_PN0P_/QN   24 loads   0.4993
  _090147_/Y (INVx1_ASAP7_75t_R)            44 loads   0.7388   slew 325 ps
  _090170_/Y (OA211x2_ASAP7_75t_R)                     0.9040
  ...
  u_cpl_fifo.tile_cpl_counter[5]$_SDFFE_PN0P_/D        1.0871   slack -0.0129

The inverter drove 17 loads in release 1.0. The patch took its output for 27
more, and the ECO may neither resize it nor, as then written, buffer a
released net. Trial 4 gives such nets a buffer for the added loads.

Trial 3 maps the patch with ABC over the RVT cells, each given an area of 1
plus a hundredth of its own so that ABC counts cells. That saves 48 gates but
builds a deeper mux for the completion FIFO's next entry, which the repair
then buffers. New cells also keep two free sites from released cells where a
run allows, to leave the router room at the pins.

Trial 5 routed the area-mapped patch as route_r6's ECO did, but with each new
cell against its neighbours as in trials 1 and 2. It stopped at the same pin
as route_r6, so the two-site gap was not the cause::

  ECO: route attempt 1 stopped at u_counters.base_groups_below\[1\]$_SDFFE_PP1P_/SE, wires of net9661 removed
  ECO: detailed route ended with 140 markers
  [ERROR FLW-0075] 140 router markers after the ECO route

The pin loses its access to one of the cells that only the area-mapped patch
or the buffers place beside it. The retry then routes the scan enable net
net9661 as well, whose branches cross the crowded M2 beside the CSR and the
completion FIFO. Which new cell takes the access was not found.

Outcome
-------

Three patches were routed against the goal of 400: eco_r1 (799), trial 1
(505) and trial 2 (429, with func setup -12.9 ps). The area-mapped patch of
trials 3 to 5, which was estimated at about 390 before routing, did not
route to 0 markers in two attempts. The ECO scripts went back to eco_r1's
form at 968ab16, and release 1.1 stays on eco_r1's database, with the goal
missed and listed in ``signoff/pending``.

Sign-off of eco_r1's database at 968ab16
----------------------------------------

With the ECO scripts back in eco_r1's form, eco_r1's clone was moved to
968ab16, whose patched bench checks the order in which landed lines leave
and restarts the reset grace period of tile-cut gets at a later core reset.
``signoff run signoff/huron_bge_eco.toml`` on eco_r1's database::

  OPEN  goals        7 of 8 items passed, 0 s
          fail nets_rerouted: 799 (at most 400)
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN huron_bge_eco (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults

Mutants 29 of 30 and 20 of 20 control: ``u_landing.successor_valid`` stuck at
1 is now caught, and the scratchpad gate's test enable survives as before.
Coverage 99.0% of lines and 98.2% of branches, gatesim 24 of 24, and every
timing, layout and power figure as in eco_r1. The own checks passed on the
same database: 16 scan chains, the four-state check, the clock report with
all targets met, SLVT 6.64%, and idle power 9.08 against 92.20 mW (9.8%),
each also failing on its bad input.

Not done: a hold on the neighbours' wires during the ECO route (the closing
notes' special-net route in a scratch session), and a search for the cell
that takes the pin's access.
