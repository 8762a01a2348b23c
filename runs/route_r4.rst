route_r4: closure pass with the frozen outline, a calibrated tree and three ECO rounds
======================================================================================

``make signoff`` ran in a clean clone. The stages ran at these commits, each
stage rerun from the one whose script changed:

.. list-table::
   :header-rows: 1

   * - Stages
     - Commit
     - What the commit brought
   * - synthesis to repair, scan stitching
     - 9237cf1
     - frozen outline (1a67daa), tie fan-out and shift guard (a6a7b4d), clock
       wires estimated as M5 in every stage, shift view through the gates
   * - tree, shift-mode stage, route
     - 63f5ecb
     - tree balanced to each zone's predicted routed arrival
   * - ECO round 1
     - fd041f3
     - clock floor pads (4a3ea42), tree rule taken off before the ECO route
   * - ECO round 2
     - cc12a47
     - route-stage repair margins, shift-mode hold guard
   * - ECO round 3, finish, sign-off, own checks
     - cf3261c
     - third round; supplies of do-not-touch cells connected (1687e77)

Round 1 ran before the repair margins of 1687e77 were added to the ECO script;
rounds 2 and 3 ran with them. Round 3, the finish stage, sign-off, the own
checks and the hand-off ran in a second clean clone, into which round 2's
database and extraction were copied; there the stage commands of
``flow/backend.mk`` ran by hand for round 3 and the finish stage (make would
have rebuilt the earlier stages, which that clone did not hold), and
``signoff run --record``, ``make -k own-checks`` and ``make handoff`` (with the
final database marked old) ran as written. The own checks ran at cf3261c,
``--record`` and the hand-off at af5dfdc and ``--release`` at ac6a427; those
two commits change only ``signoff/pending`` and ``runs/signoff.csv``. Front end and tree ran on four threads, detailed
route and the ECO rounds on ten (round 3 on eight).

.. image:: route_r4.png

Sign-off
--------

The verdict was SIGNOFF PASS for ``huron_bge`` in ``func`` and ``shift`` at the
slow, typical and fast corners, with ``signoff run --record`` writing
``runs/signoff.csv``: 27 checks passed, and lock, frozen, antenna, rebuilt,
levels, faults and record had nothing to judge. The same run without
``--record`` had failed only on the pending rows of electrical, goals and
slack, under which nothing failed any more; they are removed.

.. list-table::
   :header-rows: 1

   * - Check
     - route_r3
     - route_r4
   * - goals
     - die 30,524 um2 against 30,405
     - pass, die 30,404.8 um2 (219.942 x 138.24 um)
   * - electrical
     - 16 pins over 320 ps, 13 on the constant-1 net (2.0 ns)
     - pass
   * - slack, func
     - setup -0.4 ps (2 endpoints), hold met
     - setup +3.1 ps (slow), hold +5.0 ps (fast), +7.7 ps (slow)
   * - slack, shift
     - removal -67.9 ps at ``u_rst_cfg``, hold -59.1 ps at ``u_sync_free``
     - setup +3,249 ps, hold +5.0 ps, recovery and removal met
   * - clocks
     - pass, clock-pin slew 35.8 ps
     - pass, clock-pin slew 36.3 ps, port skew 21.4 ps
   * - ir
     - VDD 2.39%, VSS 1.45%
     - pass, 2.47% on the worst rail (17.3 mV)
   * - power
     - 86.3 mW
     - 88.9 mW (typical corner, workload), 57.5 mW of it the macros
   * - routing, lvs, drc, rtl
     - pass
     - pass, 0 router markers, 0 DRC markers beyond the stock classes
   * - record
     - no ``runs/signoff.csv``
     - written by this run

``signoff run --release`` on the same database at ac6a427 gave SIGNOFF PASS
under the release bars, with 28 checks passing, the record among them.

Size, placement, structure, design, grid, crossings, coverage (99.0% lines,
98.2% branches), bench (12 runs, 490.9 Gb/s, 10 cycles), equiv, lvs,
parasitics, corners, macros, gatesim (24 of 24), mutants (29 of 30, 20 of 20
control), constrained, exceptions and sdc passed as well. 61,265 cells at
synthesis, 70,193 placed in the final database, 9,647 um2 of standard cells
(58.4% of the core with the macros), 599,811 um of wire and 776,997 vias.

Clock tree
----------

The tree stage of route_r3 balanced every zone to one aim on placement
estimates, and the routed tree arrived 23 to 39 ps earlier than the estimate in
the gated regions, 2 ps in the zones built of pads at the hub. The offset is
steady within a zone (standard deviation under 4 ps on route_r3's extraction)
and differs between zones, so this run's tree stage added to each zone's
estimate its route_r3 offset, padded each zone towards 315 ps, and gave every
``core_clk`` and ``cfg_clk`` sink predicted under 290 ps pads of its own (1,314
floor pads).

.. list-table:: Insertion at the slow corner, ps (``scripts/clock_report.tcl``)
   :header-rows: 1

   * - Database
     - core_clk min
     - core_clk max
     - core_clk skew
     - cfg_clk
     - tile_clk
   * - route_r3 final
     - 266.3
     - 337.4
     - 71.2
     - 300.2 to 341.8
     - 303.7 to 334.7
   * - tree stage, predicted
     - 289.7
     - 337.6
     -
     - 308.4 to 320.5
     - 306.4 to 332.8
   * - routed (9_route)
     - 276.7
     - 329.2
     - 52.6
     - 280.9 to 311.7
     - 284.2 to 307.0
   * - after ECO round 1
     - 278.8
     - 330.0
     - 51.2
     - 284.7 to 312.2
     - 287.5 to 307.0
   * - final
     - 286.4
     - 330.2
     - 43.8
     - 289.4 to 316.2
     - 287.5 to 307.0

The routed tree still came 3 to 13 ps under the prediction, for two reasons
found on this run's databases:

* The tree stage reads the slow corner's late arrival and divides it by the
  1.05 derate, with both corners loaded. The clock report takes the mid
  arrival with the slow corner alone. On route_r4's tree database the first
  reads 9 to 13 ps above the second (370.7 against 357.1 ps at
  ``u_desc_fifo.cnt_counter[0]``), and route_r3's offsets were taken against
  the second.
* The offsets moved between the runs where a zone's padding changed:
  ``cfg_clk_zone_northeast`` from -3.2 to -20.7 ps, ``tile_clk_zone_northwest``
  from -0.7 to -16.4 ps; zones whose structure stayed kept theirs within 3 ps
  (``clk_req_zone_northwest`` -26.9 and -26.5 ps).

The ECO therefore measures every sink on the routed extraction and pads the
low ones (the clock floor, below). Neither cause is fixed in the tree stage
yet.

ECO
---

.. list-table::
   :header-rows: 1

   * - Attempt
     - What it did
     - Outcome
   * - round 1 at 63f5ecb
     - threshold swaps, repair
     - stopped before its route ended, for the clock floor
   * - round 1 at 4a3ea42
     - 99 swaps; clock floor: 692 sinks under 285 ps, 16 pads ahead of leaf
       drivers, 311 at single sinks; 516 cells added, 739 nets routed again
     - 199 markers that stayed through 20 passes, rejected. One more pass on
       the rejected database left 76 spacing markers, every one against one
       of the 29 zone and macro-feed nets that carry the tree's double-spacing
       rule.
   * - round 1 at fd041f3
     - as above, with the rule taken off every net before the route
     - 0 markers. Flow view: setup +3.9 ps, hold +6.7 ps slow, -4.7 ps fast
       (11 endpoints). Sign-off on this database (finished in a scratch
       folder): every check passed except slack, with func hold -6.6 ps and
       shift hold -9.5 ps at the fast corner (11 and 16 endpoints, the
       ``flit_rsp_data`` inputs and scan inputs of the landing flops), and
       ``core_clk`` 278.8 ps at the lowest sink.
   * - round 2 at 1687e77
     - clock floor: 188 sinks under 285 ps, 8 leaf drivers padded; 99 cells
     - 0 markers, flow view met (+0.5 ps fast hold); not signed off, since it
       had no shift-mode guard and round 1's sign-off showed shift missing
       where func held
   * - round 2 at cc12a47
     - the same, plus the shift-mode guard: 231 buffers at 202 endpoints that
       a shift session of their own listed under 5 ps; 330 cells, 598 nets
     - 0 markers; flow view -1.3 ps fast hold (2 endpoints). Sign-off: func
       and shift hold -1.26 ps at the fast corner, 2 endpoints (scan inputs
       ``u_counters.base_groups_above[7]`` and one more); every other class
       passed.
   * - round 3 at cf3261c
     - 1 swap; no sink under 285 ps; 14 shift-mode buffers; 27 cells, 45 nets
     - 0 markers; flow view setup +3.1 ps, hold +7.7 ps slow and +5.0 ps
       fast. Sign-off passed (above).

The finish stage first stopped on 370 unconnected supply pins: ``global_connect``
skips cells marked do-not-touch (ODB-0383), which are the shift stage's 185
guard buffers. The mark is now lifted for the connection (1687e77).

Tree, route and shift stage
---------------------------

* Tree stage: setup -5.6 ps at one endpoint after its repair (``spad_wr_data``
  from the scratchpad port's read pointer, whose clock is its zone's latest),
  hold met.
* Shift-mode stage: with the gates passing every edge it saw the two
  synchronizers that route_r3 missed (``u_desc_fifo.u_sync_free``,
  ``u_cpl_fifo.u_sync_write``); shift hold met after its repair, and the guard
  put 185 buffers at 33 pins.
* Global route: no overflow, 23.1% of the resources. Timing after its repair:
  setup -0.9 ps (2 endpoints), hold met.
* Detailed route: 0 markers after 7 passes, 42 minutes on ten threads, 27.9 GB.
  Setup -26.3 ps (77 endpoints), hold -16.6 ps slow and -12.8 ps fast.

Own checks
----------

On the final database (``make -k own-checks`` in the run's clone):

.. list-table::
   :header-rows: 1

   * - Check
     - route_r3
     - route_r4
   * - scan shift (``make scan-sim``)
     - 16 chains pass
     - 16 chains of 650, 1,300 bits each, pass; a broken chain fails
   * - four-state reset check (``make xcheck``)
     - clean
     - clean; both planted unknowns fail
   * - clock report (``make clock-report``)
     - misses: core_clk 266.3 ps
     - all targets met at both corners
   * - SLVT share (``make slvt``)
     - 6.69%
     - 6.54% (limit 35%); fails under a 1% limit
   * - idle power (``make idle-power``)
     - 9.14 of 88.10 mW, 10.4%
     - 9.08 of 92.10 mW, 9.9% (limit 15%); fails with every gate held open

Clock report at the slow corner on the final database:

::

   clock     region    sinks macros      min     mean      max     skew
   core_clk  req        1076      2    286.4    299.7    316.9     30.5
   core_clk  tag        1890      3    286.9    301.5    315.1     28.1
   core_clk  land       1683      4    289.4    304.1    328.0     38.6
   core_clk  spad       5582      0    291.9    310.7    330.2     38.3
   core_clk  ungated      76      0    300.5    305.2    307.9      7.3
   core_clk  all       10307      9    286.4    306.7    330.2     43.8
   cfg_clk   all         111      0    289.4    299.8    316.2     26.8
   tile_clk  all          59      0    287.5    298.6    307.0     19.5

Port registers sit within -20.0 and +19.6 ps of their clock's mean arrival.
