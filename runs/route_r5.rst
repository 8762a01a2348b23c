route_r5: release 1.0 rebuilt by one make signoff from a clean checkout
========================================================================

``make signoff`` ran once in a clean clone of commit 5d672bb, with an empty
``build/`` and the Makefile's thread settings: four threads for the front end
and the tree, twelve on cores 3 to 14 for routing and the three ECO rounds.
Every stage of release 1.0 ran in that one invocation, from synthesis to the
GDS, then sign-off and the own checks. The commits after 5d672bb change no
input of those stages (``rtl/``, ``flow/*.tcl``, ``flow/config.mk``,
``constraints/``), so this database is the one that ``make signoff`` builds
for release 1.0 at later commits too.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis to repair
     - 10 min
     - 1.7 GB
   * - scan stitching, tree, shift-mode stage
     - 7 min
     - 1.7 GB
   * - route
     - 37 min
     - 28.6 GB
   * - ECO rounds 1, 2 and 3
     - 18, 18 and 16 min
     - 29.2 GB
   * - finish
     - 2 min
     - 3.0 GB

The GDS was written 1 h 48 min after the start.

Sign-off
--------

The verdict was SIGNOFF PASS for ``huron_bge``: 28 checks passed, and lock,
frozen, antenna, rebuilt, levels and faults had nothing to judge. The record
check passed against route_r4's ``runs/signoff.csv``. A ``--record`` run on
the same database then based ``runs/signoff.csv`` on this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_r4 (stage by stage)
     - route_r5 (one ``make signoff``)
   * - func setup, slow
     - +3.1 ps
     - +4.7 ps
   * - func hold, fast / slow
     - +5.0 / +7.7 ps
     - +5.0 / +9.2 ps
   * - shift setup / hold
     - +3,249 / +5.0 ps
     - +3,249 / +5.0 ps
   * - placed cells
     - 70,193
     - 70,369
   * - cell area
     - 9,647 um2
     - 9,660 um2
   * - wire length
     - 599,811 um
     - 599,240 um
   * - IR drop, worst rail
     - 2.47%
     - 2.47% (17.3 mV)
   * - clock-pin slew
     - 36.3 ps
     - 36.1 ps
   * - power, typical corner
     - 88.9 mW
     - 88.9 mW, 57.5 mW of it the macros

The die is the frozen 219.942 x 138.24 um, with 0 router markers and 0 DRC
markers beyond the stock classes. Bench 12 of 12 (490.9 Gb/s, 10 cycles),
coverage 99.0% lines and 98.2% branches, mutants 29 of 30 and 20 of 20
control (the survivor is the spad gate's test enable, as before), gatesim 24
of 24.

The ECO rounds did what they did in route_r4. Round 1 made 99 threshold swaps,
padded 692 clock sinks under 285 ps (16 pads ahead of leaf drivers, 311 at
single sinks) and routed with 0 markers. Round 2 padded 188 sinks and added 160
shift-mode hold buffers at 138 pins, and round 3 added 11 cells with no sink
left under the floor.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make scan-sim``)
     - pass, 16 chains, 1,300 bits each; the broken chain fails
   * - four-state check (``make xcheck``)
     - pass; both planted unknowns are caught
   * - clock report, slow corner
     - core_clk 285.6 to 330.7 ps, skew 45.1 ps; cfg_clk 289.5 to 316.3 ps;
       tile_clk 287.9 to 307.0 ps
   * - SLVT share
     - pass, 6.54% against 35%; the same under a 1% limit fails
   * - idle power
     - pass, 9.08 mW idle against 92.10 mW, 9.9% against 15%; the copy with
       every gate held open fails

Second invocation, with the ECO
-------------------------------

``make signoff`` ran once more in the same clone at commit e64969b, after
``git pull``. No input of release 1.0's stages had changed, so make rebuilt
none of them. The invocation signed release 1.0 off again, ran its own checks,
built the ECO of release 1.1 on its final database (while release 1.0's
sign-off ran), signed the ECO off and ran the own checks on the ECO's database.
It began from that clone, not from an empty ``build/``.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - release 1.0, sign-off
     - SIGNOFF PASS, 28 checks, the record among them (against this run's
       ``--record``)
   * - release 1.0, own checks
     - scan shift, four-state check, clock report, SLVT and idle power pass,
       each with its forced failure, the same figures as above
   * - ECO layout
     - the same messages and cell lists as eco_r1: 393 gates copied, 183
       removed, 583 nets routed with 0 markers (19 min on twelve threads,
       30.0 GB), 12 threshold swaps
   * - release 1.1, sign-off
     - SIGNOFF OPEN: 28 checks passed, the record among them; goals open on
       ``nets_rerouted`` (799 against 400). Figures equal eco_r1's.
   * - release 1.1, own checks
     - scan shift pass (16 chains, 1,300 bits each; the broken chain
       fails), four-state check pass on the patched RTL (both planted
       unknowns caught), clock report all targets met (core_clk 286.3 to
       330.7 ps, skew 44.4 ps; cfg_clk 291.9 to 318.8 ps; tile_clk 287.8 to
       307.5 ps), SLVT 6.64% pass. Idle power failed: its workload ran the
       release 1.0 bench on the ECO's netlist and stopped at the ``ID``
       check (FLW-0063).

The invocation therefore ended with exit status 2 after 61 minutes. At
7acfc26 the idle power check takes its bench from ``POWER_BENCH``, and the
ECO's check passes the patched one. ``make eco-own-power`` then ran in the
same clone: 9.08 mW idle against 92.20 mW, 9.8% against 15%, pass, and the
copy with every gate held open fails (77.0%).

Third invocation
----------------

``make signoff`` ran a third time in the same clone at commit 0f12cce. Make
rebuilt neither release 1.0's stages nor the ECO's layout, whose inputs had not
changed, and ran every sign-off and own check again. It ended with exit status
0 after 59 minutes.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - release 1.0
     - SIGNOFF PASS, 28 checks; scan shift, four-state check, clock report,
       SLVT (6.54%) and idle power (9.9%) pass, each with its forced failure
   * - release 1.1
     - SIGNOFF OPEN, 28 checks passed, goals open on ``nets_rerouted``
       (799 against 400); scan shift, four-state check, clock report, SLVT
       (6.64%) and idle power (9.8%) pass, each with its forced failure

