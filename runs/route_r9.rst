route_r9: release 2.0 from a clean checkout
===========================================

One ``make signoff`` ran in a clean clone of 073af7d with an empty
``build/`` and the Makefile's defaults (12 routing threads on cores 3 to 14,
4 threads for the other stages; the front end ran under ``taskset -c 0-9``),
from 21:58 UTC. It was stopped at 00:33 UTC, after its first ECO round
had been rejected (below), because the later rounds would have met the same
route and the session's end would have stopped the sign-off anyway. Nothing
in the clone was changed or built by hand during the run.

Front end and tree
------------------

The front end's 7_repair.odb is byte for byte route_r8's: 61,956 cells at
synthesis, worst slack +50.6 ps at the slow corner with 0 failing endpoints.
The spare stage placed 51 clusters, 867 cells (cover radius 18.0 um, worst
row position 18.2 um from a cluster's point), with flop clusters by clock req
9, tag 9, land 7, spad 24, core 1, cfg 0 and tile 1. Scan stitching put
10,450 flops on 16 chains of 653 to 654.

The tree stage predicted, after its repair and trim::

  trim: 1 zone pads removed
  slow   core_clk   10460    296.4    315.7    334.8     38.4        0
  slow   cfg_clk      111    305.4    317.5    329.3     23.9        0
  slow   tile_clk      63    289.8    301.8    313.0     23.2        0
  zone pads 84, 1 removed by the trim, floor pads 316 at 1300 sinks, prediction time 585 s

Routing and the clock window before the ECO
-------------------------------------------

Detailed routing took 10 iterations and left 5 markers, all at the west
edge between the supply straps and the ``flit_rsp_data`` pin nets (x about
6.8 um), against 0 in route_r7. Slack after detailed routing was -13.2 ps
setup on one endpoint and -10.4 / -10.9 ps hold (slow / fast), against
route_r7's -26.3 ps on 77 endpoints. The wire length was 570,545 um against
route_r7's 596,923 um.

The clock report on the routed and extracted database, before any ECO
round (``scripts/clock_report.tcl`` on 9_route.odb with 9_route.spef)::

  core_clk  all       10460     12    284.8    311.4    338.6     53.8
  cfg_clk   all         111      0    300.6    309.8    320.1     19.4
  tile_clk  all          63      2    279.9    292.4    303.1     23.2
  clock report: all targets met

Every ``core_clk`` and ``cfg_clk`` sink, macros included, met the window
before the ECO, with 53.8 ps of skew. Against the tree stage's prediction the
lowest ``core_clk`` sink came 11.6 ps earlier (request region) and the
highest 3.8 ps later.

ECO round 1
-----------

On the routed extraction the first round read::

  routed             slow  setup WNS   -13.2 ps  TNS     -13.2 ps  failing endpoints 1
  routed             slow  hold  WNS   -10.4 ps  TNS     -77.6 ps  failing endpoints 19
  routed             fast  hold  WNS   -10.0 ps  TNS    -167.8 ps  failing endpoints 52
  after swaps        slow  setup WNS     8.9 ps  TNS       0.0 ps  failing endpoints 0
  ECO: 2 threshold swaps in place, kept wires
  ECO: clock floor padded 30 clock sinks (3 under 285 ps; 1 pads ahead of 1 leaf drivers, 0 pads at single sinks)
  ECO: shift hold: 250 buffers at 210 pins; 0 left for want of func setup
  ECO: 446 cells added, 3 resized or moved, 795 nets to route again (349 still had wires, 77 lost their non-default rule)
  ECO: route ended with 1151 markers (routed database: 5) after 2 restarts (2 untouched nets cleared for pin access); rejected, the routed database goes on unrepaired

The clock floor padded 30 sinks, inside the 50 that the rounds may pad. The
incremental detailed route, however, did not converge: 2,960 violations
after its first pass, 1,416 after the second and 1,151 from the tenth to the
twentieth, where route_r7's first round went from 2,331 to 0 in five passes.
Of the 1,151 markers, 667 are shorts and 310 end-of-line keep-outs, 471 on
M2 and 256 on M4, on many nets (the worst net has 37), the new shift-mode
hold buffers' nets among them, none on a spare cell's net. They lie mostly
at the west edge, where the flit response pins enter, in 20 um squares that
hold the spare clusters 14 and 23 (151 and 144 markers), and along the
landing channel between the bank rows at y = 66 um, where clusters 24, 26,
28, 29 and 30 stand (50 to 76 markers a square). The main route's 5
remaining markers also lie at the west edge. The cause was not settled in
this run (below); route_r10's record gives it: the route's restarts in the
same session kept the stopped attempt's markers.

The ECO's own round was therefore rejected, and the database went on
unrepaired, with the setup and hold misses above. Sign-off, the own checks
and the hand-off were not reached.


Spare clusters ruled out
------------------------

To test the spare clusters as the cause, the first ECO round ran again, on
the same commit, on a copy of route_r9's 9_route.odb without the 119 cells
of clusters 14, 23, 24, 26, 28, 29 and 30 (the west edge and the landing
channel). Its round placed 442 cells and routed 788 nets, and its detailed
route went the same way: it stopped on the same two pins without access
(DRT-1231), and after the second restart read 2,738 violations after the
first pass and 1,162 after the second, against 2,654 and 1,150 with the
clusters. It was stopped there. The clusters in the channels are not what
keeps the route from converging. Still to try: the 77 nets whose tree
spacing the ECO clears (route_r7 had 29; the trunks now carry the spacing
too), and the restarts on pins without access, which route_r7 did not need.

Not run
-------

``signoff run``, ``signoff run --record``, the own checks on a final
database, ``make handoff`` with ``make lef-compare`` against release 1.1's
abstract, and the final layout picture. The picture in the README is of this
run's routed database before the ECO, drawn from 9_route.odb.
