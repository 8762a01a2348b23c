route_r10: release 2.0 from a clean checkout, closed, with release 1.0's pins lost
==================================================================================

One ``make signoff`` ran in a clean clone of 55e2176 with an empty
``build/`` and the Makefile's defaults (12 routing threads on cores 3 to 14,
4 threads for the other stages), from 02:02 UTC. The GDS was written at
05:43 UTC (3 h 41 min), sign-off ended at about 06:05 UTC, and the own
checks at 06:34 UTC. ``make signoff`` ended with exit status 2, for the
``record`` check below only. Nothing in the clone was changed or built by hand. The
routing stage's process was held stopped (SIGSTOP) from 02:33 to 02:35 UTC,
during its global route, while a trial of the ECO fix below still held 28 GB;
that changes no result, since the stage's results do not depend on time.

The fix: one session for each ECO route
---------------------------------------

route_r9's first ECO round restarted the detailed router in the same session
after each stop on a pin without access (DRT-1231). Its log shows that the
router kept the stopped attempt's state: the second attempt began its first
pass at 885 markers, the count at which the first had stopped, and the
third at the second's 1,150. The third ended at 1,151 after 20 passes.

Since 55e2176 the round writes its database after the incremental global
route (``9_eco_unrouted.odb`` and its likes), and each route attempt runs in
a session of its own (``flow/eco_route.tcl``). A session that stops on a pin
without access lists the pin's net and ends; the next session removes that
net's wires before it routes. The session whose route ends judges the
result, writes the round's database, extracts and times it.

The fix was tried first on a copy of route_r9's 9_route.odb (trial t1, the
same commit as this run's): the first session stopped on
``u_spad_port.entry_data[1][350]/SE`` in its first pass, the second began at
0 markers and stopped on ``u_aligner.beat0_data[0][503]/SE`` in its third
pass (1,769 and 264 markers after the first two), and the third went 1,810,
262, 217, 70, 69, 22, 21, 21 and 0 in nine passes. The round took 50 min;
its database is byte for byte the one that this run's first round wrote.

Front end, tree and route
-------------------------

The front end and the routed database are those of route_r9: 9_route.odb
is byte for byte route_r9's (md5 dda2bed5...). 61,956 cells in the synthesis
report (61,947 as sign-off counts them),
867 spares in 51 clusters, placed worst slack +50.6 ps. The tree stage
(14.5 min) predicted core_clk 296.4 to 334.8 ps after one trimmed pad, and
the routed database before any ECO round measured core_clk 284.8 to 338.6
ps (skew 53.8), cfg_clk 300.6 to 320.1 ps and tile_clk 279.9 to 303.1 ps
(route_r9's record, same database). Routing took 82 min and left 5 markers
at the west edge, -13.2 ps setup on one endpoint and -10.4 / -10.0 ps hold.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Threshold swaps
     - Clock sinks padded
     - Shift hold buffers
     - Cells added
     - Nets routed again
     - Route sessions
     - Markers
     - Setup, slow / hold, slow / hold, fast (ps)
     - Time
   * - 1
     - 2
     - 30 (3 under 285 ps, 1 pad ahead of a leaf driver)
     - 250 at 210 pins
     - 446
     - 795 (77 lost the tree spacing)
     - 3 (2 pins without access)
     - 0 (routed database: 5)
     - +10.9 / +7.6 / -3.6 on 4
     - 63 min
   * - 2
     - 0
     - 0
     - 19 at 19 pins
     - 39
     - 70
     - 2 (1 pin without access)
     - 0
     - +10.9 / +11.0 / +5.0
     - 28 min
   * - 3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
     - +10.9 / +11.0 / +5.0
     - 16 min

The rounds padded 30 clock sinks in all, inside the 50 that they may pad.

Sign-off
--------

``signoff run signoff/huron_bge.toml`` in ``make signoff``::

  SIGNOFF FAIL huron_bge (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check passed except ``record``, which compares the run with the rows
of ``runs/signoff.csv``, still release 1.0's (route_r5): excepted endpoints
97 against 95, power 86.63 against 88.92 mW and wire length 571,616 against
599,240 um are outside its 2%. A new release's rows can only come from its
own run. ``signoff run --record`` on the same final database, in a second
clone of the same commit, gave::

  SIGNOFF PASS huron_bge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its rows are not committed, since the database is not release 2.0's
(below).

Figures of the run (``build/signoff/full/report.json``):

* func setup +7.0 ps (slow), +126.8 ps (typical), +176.7 ps (fast); func hold
  +7.9 / +9.8 / +5.0 ps; shift setup +3,313.6 ps, shift hold +1.7 ps (slow).
* 61,947 cells at synthesis, 69,680 placed, cell area 9,622.9 um2,
  utilisation 58.3%.
* wire length 571,616 um, 771,598 vias, 0 router markers, 0 DRC violations.
* power 86.63 mW at the typical corner (57.50 mW of it the macros), IR drop
  2.44% (17.1 mV).
* bench 18 of 18 items, gatesim 24 of 24, coverage 99.0% of lines and 98.2%
  of branches, mutants 29 of 30 (96.7%) and 100% of control.
* clock slew 43.0 ps (typical), port skew 32.2 ps.

Own checks
----------

``make -k own-checks`` on the final database, each also failing on its bad
input:

* scan shift: 16 chains of 1,308 bits, no mismatch; the broken chain fails.
* four-state check: pass; the planted unknowns and the scratchpad gate held
  open fail.
* clock report (slow)::

    core_clk  all       10460     12    289.3    313.2    342.2     52.9
    cfg_clk   all         111      0    300.8    310.2    320.4     19.6
    tile_clk  all          63      2    280.2    292.5    303.5     23.3
    clock report: all targets met

  The latest core_clk sinks are the flops of spare cluster 18 in the
  landing region (342.2 ps). The report fails under a 300 ps ceiling.
* SLVT 6.15% of cells; fails under a 1% limit.
* idle power: 9.12 against 88.50 mW (10.3%), typical corner, with the
  extracted parasitics; fails with every clock gate
  held open (67.70 against 88.20 mW, 76.8%).
* spare check: 51 clusters, 867 cells, every row position within 19.1 um of
  a spare of each kind, 1,581 inputs tied, 765 outputs open; fails with a
  cluster taken out, an input open and two flop clocks broken.

Hand-off views
--------------

``make handoff handoff-fails`` in the second clone built every view from the
final database and read each back, and each reader refused a truncated
copy: the GDS (top cell huron_bge, box 219.942 x 138.240 um), the LEF, the
Liberty models of both modes at both corners, the netlist timed with each
mode's SDC and the SPEF (worst setup / hold: func slow +7.02 / +7.92 ps,
func fast +177.20 / +5.03 ps, shift slow +3,313.60 / +18.23 ps, shift fast
+3,475.64 / +5.89 ps), and the clock reports at both corners (all targets
met).

``make lef-compare REFERENCE_LEF=`` release 1.1's abstract (built by
``make handoff`` at 8361d03 in route_r7's clone) **failed**: the outline
and every pin name, direction and layer set matched, but 1,368 of the 1,544
signal pins stood elsewhere or on another layer (``FAIL 1368
differences``). Release 1.0's flow placed pins with ``place_pins``, once at
floorplan inside each interface's region of the edge and again after a
first placement pass, and the placer orders pins by the netlist that it
sees. 2.0's netlist differs, so 2.0's pins came out in another order, and
the parent could not take this abstract without a change.
``make lef-compare-fails`` passed (one moved pin is found).

The cause is fixed at c5321b8: ``flow/pins.csv``, written by
``scripts/pin_table.py`` from release 1.1's abstract, gives every signal
pin's layer and shape; the floorplan makes each pin from it, placement no
longer moves pins, and ``check-floorplan`` compares every pin with the
table. A floorplan database of that commit, written as an abstract,
differed from 1.1's in no signal pin. Release 2.0 therefore needs another
``make signoff`` from that commit or a later one; route_r10's database is
not release 2.0.

Against route_r7
----------------

Release 1.1's figures are route_r7's on its ECO database. route_r10's are
on a database whose pins are not 1.1's (above), so they show what the 2.0
changes did, not release 2.0's sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_r7, release 1.1
     - route_r10
   * - worst func setup, slow
     - +4.7 ps, ``u_aligner.out_data[413]`` (rotate select tree)
     - +7.0 ps, ``u_spad_port.read_ptr_copy[2]`` to ``spad_wr_data[147]``
       (output budget); between registers +15.5 ps, ``spad_wr_ready`` to
       ``u_aligner.beat_select[3]``
   * - worst hold
     - +1.4 ps (func, fast)
     - +5.0 ps func (fast), +1.7 ps shift (slow)
   * - cells synthesized / placed
     - 60,918 / 70,406
     - 61,947 / 69,680, 867 spares among them
   * - wire length
     - 600,759 um
     - 571,616 um
   * - power, typical corner
     - 88.9 mW
     - 86.6 mW
   * - idle power
     - 9.08 against 92.20 mW (9.8%)
     - 9.12 against 88.50 mW (10.3%)
   * - clock sinks padded by the ECO rounds
     - 692 in the first round, 880 over two
     - 30 in the first round, 0 in the others
   * - core_clk insertion, slow, final
     - 285.7 to 330.7 ps (skew 45.0)
     - 289.3 to 342.2 ps (skew 52.9)
   * - cfg_clk insertion, slow, final
     - 290.7 to 317.6 ps
     - 300.8 to 320.4 ps
   * - tile_clk insertion, slow, final
     - 287.8 to 307.5 ps
     - 280.2 to 303.5 ps
   * - SLVT share
     - 6.55%
     - 6.15%
   * - IR drop, worst rail
     - 2.47%
     - 2.44%
