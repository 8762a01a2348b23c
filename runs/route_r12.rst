route_r12: release 2.0 from a clean checkout, signed off
========================================================

One ``make signoff`` ran in a clean clone of 853d9d1 with an empty
``build/`` and the Makefile's defaults (12 routing threads on cores 3 to 14,
4 threads for the other stages), from 07:28 UTC. The GDS was written at
10:05 UTC (2 h 37 min), sign-off ended at 10:22 UTC and the own checks
at 10:43 UTC. Nothing in the clone was changed or built by hand. The flow
files of 853d9d1 are those of c5321b8, the first commit whose floorplan
makes every signal pin from ``flow/pins.csv``. Run route_r11 started the
same flow at c5321b8 and was stopped during its detailed route; its
databases up to ``9_global_route.odb`` are byte for byte this run's.

``make signoff`` ended with exit status 2 for ``record`` alone, and every
own check passed. ``record`` failed since the ``huron_bge`` rows of
``runs/signoff.csv`` were still release 1.0's. Those rows were then written
by ``signoff run --record`` on this run's final database in a second clone
of 853d9d1 (SIGNOFF PASS, 27 passed, record not applicable while written)
and committed at 7b6cdc9. ``signoff run`` at 7b6cdc9, in a third clone with
this run's results linked in, gave::

  SIGNOFF PASS huron_bge: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone, which has no locked limits beside it.
``signoff run --release`` at 7b6cdc9 on the same database, from a checkout
with the locked limits beside it, gave::

  SIGNOFF PASS huron_bge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Front end, tree and route
-------------------------

Synthesis gave 61,947 cells as sign-off counts them, and placement put 867
spares in 51 clusters. The placed worst slack at the slow corner was
+56.1 ps (core_clk +66.7 ps, tile_clk +56.1 ps, 0 failing endpoints), against
+50.6 ps with release 2.0's own pin order in route_r10. The tree stage
(15.5 min) predicted, at the slow corner::

  corner clock      sinks      min     mean      max     skew  outside
  slow   core_clk   10458    298.1    317.5    337.4     39.3        0
  slow   cfg_clk      111    315.1    322.1    327.4     12.2        0
  slow   tile_clk      65    302.9    315.1    328.3     25.5        0

The first ECO round measured the routed and extracted database before any
change: core_clk 289.1 to 340.7 ps (skew 51.6 ps), cfg_clk 306.9 to
319.5 ps, tile_clk 292.4 to 318.0 ps. Every sink, macros included, was
inside the 280 to 350 ps window, and the prediction was 9.0 ps late at the
low end and 3.3 ps early at the high end. Routing took 67 min and left 0
markers, -23.2 ps setup on 17 endpoints and -9.3 / -9.7 ps hold.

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
     - Setup, slow / hold, slow / hold, fast (ps), read by the next round
     - Time
   * - 1
     - 19
     - 0
     - 231 at 196 pins
     - 424
     - 727 (82 lost the tree spacing)
     - 1
     - 0
     - +2.8 / +7.1 / +1.9
     - 22 min
   * - 2
     - 1
     - 0
     - 4 at 4 pins
     - 8
     - 16
     - 1
     - 0
     - +3.5 / +7.1 / +5.0
     - 20 min
   * - 3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
     - +3.5 / +7.1 / +5.0
     - 14 min

No clock sink was padded, and no route session stopped on a pin without
access point. The replay of the router's rule that explains route_r10's
stops (README, Known weak spots) finds no net in this run's 9_route.odb that
would stop the first pass, where every worker opens, and five that would stop
the third pass if their workers held markers, which none did.

Each route session also times its result, and those lines read worse than
the next round's reading of the same database: -16.0 ps on 14 endpoints
against +2.8 ps after round 1, and the same -16.0 against +3.5 ps after
round 2. A trial on ``9_eco2.odb`` with both orders found the cause. The
input and output delays are measured from the register nearest the mean
clock arrival (``at_mean_arrival`` in the sign-off SDC library), which is
chosen while the SDC is read. The session reads the constraints before
its extraction, so the register is chosen on estimates, and its clock
arrives 26.0 ps later than the mean with the extraction (372.4 against
346.4 ps on ``flit_req_ready`` to ``u_req_port.flit_req_tag[7]``). The
round reads the extraction first, as sign-off does, and its figures are
within a few ps of sign-off's. Only the session's report is affected. The
round's decisions come from its own reading. After this run the session
reads the constraints after the extraction (trial t2, runs table).

Sign-off
--------

Figures of ``signoff run`` at 7b6cdc9 (equal to those of ``make signoff``):

* func setup +3.5 ps (slow), +87.4 ps (typical), +130.6 ps (fast); func hold
  +7.1 / +7.8 / +5.0 ps; shift setup +3,281.1 ps (slow), shift hold +3.7 /
  +4.5 / +0.1 ps.
* The worst setup path is ``tile_desc_data[127]`` into the descriptor
  FIFO's upper RAM (``u_desc_fifo.u_ram_hi.u_macro``), on the tile input
  budget. The worst hold is ``axil_wdata[15]`` to
  ``u_csr.core_req_wdata[15]`` in shift mode at the fast corner.
* 61,947 cells at synthesis, 70,189 placed, cell area 9,667.4 um2,
  utilisation 58.4%.
* wire length 580,161 um, 775,464 vias, 0 router markers, 0 DRC violations.
* power 87.18 mW at the typical corner (57.51 mW of it the macros), IR drop
  2.48% (17.3 mV).
* bench 18 of 18 items, gatesim 24 of 24, coverage 99.0% of lines and 98.2%
  of branches, mutants 29 of 30 (96.7%) and 100% of control.

Own checks
----------

``make -k own-checks`` on the final database in ``make signoff``, each also
failing on its bad input:

* scan shift: 16 chains of 1,308 bits, no mismatch; the broken chain fails.
* four-state check: pass; the planted unknowns and the scratchpad gate held
  open fail.
* clock report (slow)::

    core_clk  all       10458     12    292.4    316.0    341.6     49.3
    cfg_clk   all         111      0    306.8    314.5    319.4     12.6
    tile_clk  all          65      2    292.4    305.4    318.1     25.6
    clock report: all targets met

  The report fails under a 300 ps ceiling.
* SLVT 6.28% of cells; fails under a 1% limit.
* idle power: 9.13 against 89.50 mW (10.2%), typical corner, with the
  extracted parasitics; fails with every clock gate held open.
* spare check: 51 clusters, 867 cells, every row position within 19.1 um
  of a spare of each kind, 1,581 inputs tied, 765 outputs open, flops by
  clock ``req`` 20, ``tag`` 14, ``land`` 16, ``spad`` 48, ``tile`` 4; fails
  with a cluster taken out, an input open and two flop clocks broken.
  ``doc/spares.csv`` was written again from this run's final database.

Hand-off views
--------------

``make handoff handoff-fails`` in the second clone built every view from the
final database and read each back, and each reader refused a truncated
copy: the GDS (top cell huron_bge, box 219.942 x 138.240 um), the LEF, the
Liberty models of both modes at both corners, the netlist timed with each
mode's SDC and the SPEF (worst setup / hold: func slow +3.51 / +7.14 ps,
func fast +137.44 / +5.02 ps, shift slow +3,281.10 / +11.78 ps, shift fast
+3,472.14 / +3.54 ps), and the clock reports at both corners (all targets
met).

``make lef-compare REFERENCE_LEF=`` release 1.1's abstract (built by
``make handoff`` at 8361d03 in route_r7's clone) passed::

  outline 219.942 x 138.24 um, 1546 pins, 1588 shapes in the reference
  PASS outline, pin names, directions, layers and shapes equal

``make lef-compare-fails`` passed (a pin moved by 48 nm is found).

Against route_r7
----------------

Release 1.1's figures are route_r7's on its ECO database.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_r7, release 1.1
     - route_r12, release 2.0
   * - worst func setup, slow
     - +4.7 ps, ``u_aligner.out_data[413]`` (rotate select tree)
     - +3.5 ps, ``tile_desc_data[127]`` to the descriptor FIFO RAM (input
       budget); no aligner path among the worst
   * - worst hold
     - +1.4 ps (func, fast)
     - +5.0 ps func (fast), +0.1 ps shift (fast)
   * - cells synthesized / placed
     - 60,918 / 70,406
     - 61,947 / 70,189, 867 spares among them
   * - wire length
     - 600,759 um
     - 580,161 um
   * - power, typical corner
     - 88.9 mW
     - 87.2 mW
   * - idle power
     - 9.08 against 92.20 mW (9.8%)
     - 9.13 against 89.50 mW (10.2%)
   * - clock sinks padded by the ECO rounds
     - 692 in the first round, 880 over two
     - 0
   * - core_clk insertion, slow, final
     - 285.7 to 330.7 ps (skew 45.0)
     - 292.4 to 341.6 ps (skew 49.3)
   * - cfg_clk insertion, slow, final
     - 290.7 to 317.6 ps
     - 306.8 to 319.4 ps
   * - tile_clk insertion, slow, final
     - 287.8 to 307.5 ps
     - 292.4 to 318.1 ps
   * - SLVT share
     - 6.55%
     - 6.28%
   * - IR drop, worst rail
     - 2.47%
     - 2.48%

Unchecked or thin
-----------------

* Shift hold at the fast corner is +0.1 ps in sign-off, on the CSR's write
  data inputs. The hand-off netlist read-back gives +3.5 ps for the same
  mode and corner. The difference was not examined.
* No ``make signoff`` has run at 7b6cdc9 or later from an empty
  ``build/``. Its flow files are those of 853d9d1, and the commits between
  change the CI target, the README and ``runs/signoff.csv`` only.
