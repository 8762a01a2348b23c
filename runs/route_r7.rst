route_r7: one make signoff from a clean checkout, both releases signed off
=========================================================================

One ``make signoff`` ran in a clean clone of 8361d03 with an empty
``build/`` and the Makefile's defaults (12 routing threads on cores 3 to 14,
4 threads for the other stages), from 16:08 to 19:04 UTC (2 h 56 min), ending with exit status 0. Nothing in the clone
was changed or built by hand during the run. ``make handoff handoff-fails``
ran in the same clone once the ECO's GDS was written, while the ECO's
sign-off was running.

Release 1.0
-----------

The GDS was written 1 h 56 min after the start: placement 8 min, clock tree
5 min, routing 39 min, the three ECO rounds 19, 19 and 17 min. The netlist
and the DEF are byte for byte those of route_r5 and route_r6.

::

  SIGNOFF PASS huron_bge: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures as route_r5's: func setup +4.7 ps, hold +5.0 ps, 70,369 cells
placed, 599,240 um of wire. The own checks on its final database passed,
each also failing on its bad input: scan shift (16 chains of 1,300 bits),
four-state check, clock report (core_clk 285.6 to 330.7 ps, skew 45.1;
cfg_clk 289.5 to 316.3; tile_clk 287.9 to 307.0; all targets met), SLVT
6.54%, idle power 9.08 against 92.10 mW (9.9%).

Release 1.1
-----------

The ECO's stages ran on that database while release 1.0 was signed off, and
wrote the ECO's GDS at 18:28. Its netlist and DEF are byte for byte those of
run eco_r3::

  cone: round 1, 64 gates, 3 targets disproved
  cone: round 2, 101 gates, 0 targets disproved
  ECO: 101 gates added, 19 registers moved to them, 72 gates of the released cones removed
  ECO: 8 released nets feed the added gates through a buffer
  ECO: 0 released cells resized or moved, 240 nets to route
  ECO: detailed route ended with 0 markers
  ECO: 4 threshold swaps among the copied cells, kept wires

``signoff run signoff/huron_bge_eco.toml``, the record against eco_r3's rows
of ``runs/signoff.csv`` included::

  SIGNOFF PASS huron_bge_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` was not applicable in either configuration because the clone had
no locked limits beside it; ``signoff run --only lock`` of both
configurations passed in the project's own checkout at the same commit.
After the run, ``signoff run signoff/huron_bge_eco.toml --release`` on the
same ECO database, from a clone of c91b6d3 that has the locked limits
beside it, gave::

  SIGNOFF PASS huron_bge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - route_r7, release 1.1
   * - cells added / removed / resized / moved
     - at most 440 / 200 / 0 / 0
     - 109 / 72 / 0 / 0
   * - nets_rerouted
     - at most 400
     - 330
   * - func setup, slow / hold, fast
     - 0
     - +4.7 ps / +1.4 ps
   * - shift setup / hold
     - 0
     - +3,242 / +1.4 ps
   * - cells synthesized / placed
     -
     - 60,918 / 70,406
   * - wire length
     -
     - 600,759 um
   * - IR drop, worst rail / power
     - 3% /
     - 2.47% / 88.9 mW
   * - bench, gatesim
     - all pass
     - 12 of 12, 24 of 24
   * - coverage
     - 90%
     - 99.0% lines, 98.2% branches
   * - mutants
     - 85% of all, 70% of control
     - 29 of 30, 20 of 20

The own checks on the ECO's final database passed, each also failing on its
bad input: scan shift (16 chains of 1,300 bits), four-state check on the
patched RTL, clock report (core_clk 285.7 to 330.7 ps, skew 45.0; cfg_clk
290.7 to 317.6; tile_clk 287.8 to 307.5; all targets met), SLVT 6.55%, and
idle power 9.08 against 92.20 mW (9.8%), with the patched bench's workload.

Hand-off views
--------------

``make handoff handoff-fails`` (9 min, exit status 0) built every view of
release 1.1 from the ECO's final database and read each one back, and each
reader refused a truncated copy:

* GDS: top cell huron_bge, box 219.942 x 138.24 um.
* LEF: die at the frozen outline, supply pins on M9.
* Liberty of both modes at both corners, each written in a session of its
  own corner, each read by OpenSTA.
* Netlist with each mode's SDC and the SPEF, worst setup / hold: func slow
  +4.72 / +9.20 ps, func fast +123.55 / +1.41 ps, shift slow +3,242.25 /
  +23.70 ps, shift fast +3,436.89 / +1.41 ps.
* Clock reports at both corners: all targets met.
