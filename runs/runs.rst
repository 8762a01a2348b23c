Runs
====

Each run that decided something has a record of its own under the run's name.
Every figure is at the slow corner (SS, 0.63 V, 100 C) unless noted, with
ideal clocks before the clock tree. The SRAM views are typical only, so every
figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - CONTEXTS
     - Stage reached
     - core_clk WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Std-cell area (um2)
   * - synth_c8
     - 8083c44
     - 8
     - synthesis
     -
     -
     -
     -
     -
     - 65,311
     - 8,308
   * - synth_c4, synth_c16
     - 8083c44
     - 4, 16
     - synthesis
     -
     -
     -
     -
     -
     - 63,746 and 74,373
     - 7,997 and 9,413
   * - place_r1
     - 8083c44
     - 8
     - timing repair
     - -121.0
     - -96,828
     - not run
     - not run
     - not run
     - 72,157
     -
   * - place_r2
     - 2210050
     - 4
     - timing repair
     - +2.8
     - 0
     - not run
     - not run
     - not run
     - 64,578 (60,562 at synthesis)
     - 7,846 at synthesis
   * - route_r1
     - 2210050
     - 4
     - global route; detailed route stopped
     - -14.8 at global route
     - -271.5
     - +5.7 slow, +0.4 fast
     - 0
     - 27,357 after the first pass
     - 65,016 after the tree
     -
   * - route_r2
     - 2210050
     - 4
     - GDS and sign-off in both modes
     - -36.1 routed
     - -2,199.2
     - -21.2 slow, -10.4 fast (flow view, scan inputs included)
     - 0
     - 18 router markers at one spot
     - see the record
     -
   * - grid_g1
     - 2210050
     - 4
     - drop analysis of six grids on route_r2's layout
     -
     -
     -
     -
     - 0 on the grid alone (v1, v6)
     -
     -
   * - cts_t1
     - 2210050
     - 4
     - global route
     - -0.1 at global route
     - -0.2
     - -21.3 slow, -15.5 fast (one endpoint)
     - 0
     - not run
     - 66,980 at global route
     -
   * - route_r3
     - 1d1c6c7 (flow at 2ea479d)
     - 4
     - GDS and sign-off in both modes
     - +0.4 after the ECO (-19.9 routed)
     - 0
     - +8.4 slow, +2.7 fast after the ECO
     - 0
     - 0 router markers, 0 DRC
     - 68,435 placed (61,265 at synthesis)
     - 9,481 placed
   * - cts_t2
     - 1d1c6c7 (flow at a6a7b4d)
     - 4
     - shift-mode hold stage
     - +1.3 after the tree
     - 0
     - +6.0 slow, +5.0 fast
     - not run
     - not run
     -
     -
   * - route_r4
     - 1d1c6c7 (flow at 9237cf1 to cf3261c)
     - 4
     - GDS, SIGNOFF PASS in both modes, own checks pass
     - +3.1 sign-off (-26.3 routed)
     - 0
     - +7.7 slow, +5.0 fast (sign-off)
     - 0
     - 0 router markers, 0 DRC
     - 70,193 placed (61,265 at synthesis)
     - 9,647 placed
   * - route_r5
     - 1d1c6c7 (one ``make signoff`` at 5d672bb)
     - 4
     - release 1.0 rebuilt from a clean checkout, SIGNOFF PASS, own checks pass
     - +4.7 sign-off
     - 0
     - +9.2 slow, +5.0 fast (sign-off)
     - 0
     - 0 router markers, 0 DRC
     - 70,369 placed (61,265 at synthesis)
     - 9,660 placed
   * - eco_r1
     - 1d1c6c7 with ``eco/rtl.patch`` (ECO at 2d3e29b to edfaa81)
     - 4
     - release 1.1 ECO on route_r5's database; every check passes but the
       ``nets_rerouted`` goal (799 against 400)
     - +2.8 sign-off
     - 0
     - +9.2 slow, +1.5 fast (sign-off)
     - 0
     - 0 router markers, 0 DRC
     - 70,579 placed (61,402 at synthesis)
     - 9,679 placed
   * - eco_r2
     - 1d1c6c7 with ``eco/rtl.patch`` (ECO at 3774ae9 to ecb324b)
     - 4
     - trials of smaller patches on route_r5's database: nets_rerouted 505
       and 429 routed; the area-mapped patch left 140 router markers
     - -12.9 sign-off (trial 2)
     -
     - +4.9 worst corner (trial 2, sign-off)
     - 0
     - 0 router markers (trials 1, 2); 140 (trial 5)
     - 70,571 placed (trial 2)
     -
   * - route_r6
     - 1d1c6c7 (one ``make signoff`` from 3774ae9, ECO at ecb324b)
     - 4
     - release 1.0 rebuilt from a clean checkout, SIGNOFF PASS, own checks
       pass; the ECO's route left 155 markers
     - +4.7 sign-off
     - 0
     - +5.0 worst corner (sign-off)
     - 0
     - 0 router markers, 0 DRC (release 1.0)
     - 70,369 placed (61,265 at synthesis)
     - 9,660 placed
   * - eco_r3
     - 1d1c6c7 with ``eco/rtl.patch`` of 96064de (ECO at 42e3460)
     - 4
     - release 1.1 ECO with the load pointer kept, on route_r5's database:
       SIGNOFF PASS, nets_rerouted 330 against 400; ``--record`` written
     - +4.7 sign-off
     - 0
     - +9.2 slow, +1.4 fast (sign-off)
     - 0
     - 0 router markers, 0 DRC
     - 70,406 placed (60,918 at synthesis)
     - 9,664 placed
   * - route_r7
     - 1d1c6c7 (one ``make signoff`` at 8361d03)
     - 4
     - both releases rebuilt from a clean checkout: release 1.0 SIGNOFF
       PASS, release 1.1's ECO SIGNOFF PASS (nets_rerouted 330), own checks
       pass on both
     - +4.7 sign-off (both)
     - 0
     - +5.0 (1.0), +1.4 (1.1) worst corner (sign-off)
     - 0
     - 0 router markers, 0 DRC
     - 70,369 (1.0), 70,406 (1.1) placed
     - 9,660 (1.0), 9,664 (1.1) placed
   * - place_r3
     - 407aec0 and fc4e5b2 (select copies), release 1.0's completion FIFO
     - 4
     - timing repair: rotate select and read pointer copies
     - +47.9
     - 0
     - not run
     - not run
     - not run
     - 66,212 placed (62,002 at synthesis)
     -
   * - route_r8
     - 2dedb7a (``make signoff``), tree stage again at 03be991
     - 4
     - release 2.0's first tree stage stopped on 5 sinks predicted at 338.9
       to 342.6 ps; with the trim it passed (core_clk 296.4 to 334.8 ps
       predicted); stopped before routing
     - +50.6 placed
     - 0
     - -7.4 fast after the tree
     - not run
     - not run
     - 61,956 at synthesis, 867 spares
     -
   * - route_r9
     - 073af7d (one ``make signoff``)
     - 4
     - release 2.0 from a clean checkout: routed, clock window met before
       the ECO (core_clk 284.8 to 338.6 ps); ECO rounds not finished
     - +50.6 placed, -13.2 routed before the ECO
     - -13.2 routed
     - -10.9 routed before the ECO
     - 0
     - 5 router markers after detailed routing
     - 61,956 at synthesis, 867 spares
     -
   * - t1 (ECO trial)
     - 55e2176, first ECO round on a copy of route_r9's 9_route.odb
     - 4
     - each ECO route attempt in a session of its own: 3 sessions (2 pins
       without access), 0 markers; database equal to route_r10's first round
     - +10.9 after the round
     - 0
     - -3.6 fast after the round
     - 0
     - 0 router markers
     - 446 cells added
     -
   * - route_r10
     - 55e2176 (one ``make signoff``)
     - 4
     - release 2.0's changes to the GDS: 27 sign-off checks passed, record
       failed on release 1.0's rows; own checks passed; pins not release
       1.1's (1,368 of 1,544 differ), fixed at c5321b8
     - +7.0 signed off
     - 0
     - +1.7 (shift, slow)
     - 0
     - 0
     - 61,947 at synthesis, 69,680 placed
     -
   * - route_r11
     - c5321b8 (one ``make signoff``)
     - 4
     - release 2.0 with every signal pin from release 1.1's abstract;
       stopped during detailed routing; its databases up to global route
       are byte for byte route_r12's
     - +56.1 placed (core_clk +66.7, tile_clk +56.1)
     - 0
     -
     -
     -
     -
     -
   * - route_r12
     - 853d9d1 (one ``make signoff``), rows at 7b6cdc9
     - 4
     - release 2.0 signed off: SIGNOFF PASS at 7b6cdc9 on this run's
       database, own checks passed, 0 clock sinks padded, abstract equal to
       release 1.1's
     - +3.5 signed off
     - 0
     - +0.1 (shift, fast)
     - 0
     - 0
     - 61,947 at synthesis, 70,189 placed
     -
   * - t2 (ECO trial)
     - after e635100, third ECO round on a copy of route_r12's 9_eco2.odb
     - 4
     - the route session reads the constraints after its extraction: its
       report reads +3.5 (route_r12's session -16.0); database byte for byte
       route_r12's 9_eco3.odb
     - +3.5 after the round
     - 0
     - +5.0 (func, fast)
     - 0
     - 0 router markers
     - 0 cells added
     -
   * - metal_r1
     - patched copy of 9bbdda1's RTL, on route_r12's final database
     - 4
     - release 2.1 as a metal-only ECO (22 spares, 48 nets, M5 and up held);
       sign-off 26 passed, failed: equiv (four ECC points undecided),
       routing (24 corner and end-of-line misses), drc (3), record
     - +3.0 signed off
     - 0
     - +0.7 (shift, fast)
     - 0
     - 24 router markers in sign-off
     - 0 cells added
     -
   * - metal_r2
     - as metal_r1, held wire ends lengthened in the route session
     - 4
     - sign-off 26 passed, failed: routing (16 corner-spacing misses),
       drc (4), record; open: equiv; own checks passed; abstract equal to
       release 2.0's
     - +3.2 signed off
     - 0
     - +0.7 (shift, fast)
     - 0
     - 16 router markers in sign-off
     - 0 cells added
     -
   * - metal_r3
     - as metal_r2, route passes around the rule markers of earlier passes
     - 4
     - sign-off 28 passed, failed: record (rows then written); open: equiv;
       own checks passed; routing and drc pass
     - +3.2 signed off
     - 0
     - +1.4 (shift, fast)
     - 0
     - 0
     - 0 cells added
     -
   * - metal_r4
     - cad3cb9 (release 2.0), patched copy (release 2.1); make signoff in a
       clean clone, then make metal-signoff at a904cd9
     - 4
     - release 2.0 byte for byte route_r12's, SIGNOFF PASS with record;
       release 2.1 byte for byte metal_r3's, SIGNOFF OPEN (28 passed,
       record among them; open: equiv) once metal-signoff built its
       sources; own checks passed on both
     - +3.5 and +3.2 signed off
     - 0
     - +1.4 (shift, fast)
     - 0
     - 0
     - 0 cells added
     -
   * - metal_r5
     - 90f99d1 (release 2.0 and the patched copy for 2.1); one make signoff
       in a clean clone
     - 4
     - release 2.0 byte for byte route_r12's, SIGNOFF PASS with record;
       release 2.1 byte for byte metal_r4's, SIGNOFF OPEN (28 passed,
       record among them; open: equiv); own checks passed on both, each with
       its failing case; exit status 0 in 3 h 49 min; --release: SIGNOFF
       FAIL (equiv, open not allowed)
     - +3.5 and +3.2 signed off
     - 0
     - +1.4 (shift, fast)
     - 0
     - 0
     - 0 cells added
     -
   * - sg_existing
     - 90f99d1's release 2.0 and 2.1 final databases, timed at 888.889 ps
     - 4
     - timing only, with sign-off's parasitics
     - -44.2 (2.0), -45.3 (2.1)
     - -1,974, -2,088
     - +7.1 slow, +5.0 fast
     -
     -
     -
     -
   * - sg_place_r1
     - e67e7a1 (release 2.1 folded)
     - 4
     - tree stage, stopped by its window check (2 sinks at 340.4 ps)
     - +1.3 placed; +2.7 after the tree repair
     - 0
     - +5.0 (fast, tree)
     -
     -
     - 61,869 synthesized, 67,064 placed
     - 7,974
   * - sg_cts_t1 to t4
     - e67e7a1, sg_place_r1's placement
     - 4
     - tree stage; t4 passed its window check (298.2 to 338.9 ps)
     - +0.1 after the tree repair (t4)
     - 0
     - +5.0 (fast, tree)
     -
     -
     -
     -
   * - sg_place_r2
     - 9c8b733 (request port, wake, register paths)
     - 4
     - tree stage, stopped by its window check (15 sinks up to 345.6 ps)
     - -2.5 placed (wake bound); +0.5 after the tree repair
     - -2.5
     - +5.0 (fast, tree)
     -
     -
     - 66,467 placed
     -
   * - sg_place_r3
     - d2b5cb8 (every restaged unit; RTL freeze)
     - 4
     - tree stage passed (299.4 to 331.9 ps)
     - +51.3 placed; -6.3 after the tree repair (land gate enable)
     - -6.3
     - +5.0 (fast, tree)
     -
     -
     - 58,927 synthesized, 64,047 placed
     - 7,931
   * - sg_cts_r4
     - d2b5cb8, sg_place_r3's placement, tree repair to a 47 ps margin
     - 4
     - tree stage passed (301.0 to 334.7 ps)
     - -6.3 after the tree repair (land gate enable)
     - -6.3
     - +5.0 (fast, tree)
     -
     -
     -
     -
   * - sg_reset_r1
     - e349652 and f50cb52 (the mends at the ports)
     - 8
     - bench and reset check on the RTL
     -
     -
     -
     -
     -
     -
     -
   * - sg_place_r5
     - f50cb52 (RTL freeze)
     - 4
     - tree stage passed (298.1 to 330.6 ps)
     - +52.1 placed; +24.0 after the tree repair
     - 0
     - +5.0 (fast, tree)
     -
     -
     - 59,214 synthesized, 64,454 placed
     - 7,952

Standard-cell area is the synthesized area less the 7,354 um2 that synthesis
counts for the nine macros.
