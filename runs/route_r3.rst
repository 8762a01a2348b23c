route_r3: closure pass from a clean checkout
============================================

``make signoff`` ran in a clean clone at commit 2ea479d, with the ECO script of
commit ba70229 in place before the ECO stage began. Front end and clock tree
ran on four threads, detailed route and the ECO's route on eight and four. The
RTL carries the scratchpad port's two-entry buffer, the unaligned-write fix,
one register for each register that synthesis used to merge, and flops named
after their array elements.

.. image:: route_r3.png

Sign-off
--------

The verdict was SIGNOFF FAIL. Six checks failed only because their pending
rows from route_r2 had nothing left under them (rtl, routing, lvs, drc, ir,
clocks), and those rows are now removed.

.. list-table::
   :header-rows: 1

   * - Check
     - route_r2
     - route_r3
   * - rtl
     - 2,769 register next states unproved, 16 different
     - pass
   * - routing, lvs
     - 19 router markers, 6 shorts, one VDD-VSS short
     - pass, 0 markers
   * - drc
     - 153 markers (M6.W.2, V7.M7.EN.1)
     - pass, 0 beyond the rules that stock blocks break
   * - ir
     - VDD 4.78%, VSS 3.36%
     - VDD 2.39%, VSS 1.45%
   * - clocks
     - one clock pin at 98.3 ps slew
     - pass, clock slew 35.8 ps, port skew 50.9 ps
   * - slack, func
     - setup -38.3 ps, hold -23.8 ps
     - setup -0.4 ps (2 endpoints, ``tile_desc_data`` into the descriptor
       FIFO macros), hold met
   * - slack, shift
     - reset paths -162 ps, synchronizer hold -138 ps
     - removal -67.9 ps at ``u_rst_cfg`` (8 of 10 clear pins), hold -59.1 ps
       at the descriptor FIFO's ``u_sync_free`` (11 endpoints)
   * - electrical
     - 156 pins over 320 ps
     - 16 pins over, 13 of them on the constant-1 net (2.0 ns)
   * - goals
     - pass
     - die 30,524 um2 against 30,405
   * - power
     - 84.6 mW
     - 86.3 mW (typical corner, workload)

Size, placement, structure, design, grid, crossings, coverage (99.0% lines,
98.2% branches), bench (12 runs, 490.9 Gb/s, 10 cycles), equiv, macros,
parasitics, corners, power, gatesim (24/24), mutants (29/30, 19/20),
constrained, exceptions and sdc passed.

Layout
------

Global route ended with no overflow (21.93% of resources). Detailed route
reached 0 markers at its seventh iteration (24,283, 3,690, 2,325, 86, 19, 11,
0) in 64 minutes at eight threads, peak 26.8 GB. The ECO stage swapped 88
cells' threshold flavour in place, added 216 hold and 3 design-rule buffers,
and rerouted 428 nets to 0 markers in four iterations (657, 155, 141, 0),
about 45 minutes at four threads.

.. list-table::
   :header-rows: 1

   * - Step (flow's view)
     - Slow setup WNS (ps)
     - Slow hold WNS (ps)
     - Fast hold WNS (ps)
   * - global route, after repair
     - -1.9 (2)
     - +5.7
     - +4.5
   * - detailed route, extracted
     - -19.9 (28)
     - -21.1 (27)
     - -12.6 (55)
   * - after the ECO, extracted
     - +0.4
     - +8.4
     - +2.7

Own checks on the final database: scan shift through all 16 chains of 650
flops passes (a broken chain fails); the four-state check is clean (a planted
X fails); SLVT is 6.69% of cells; idle cell power is 9.14 mW against 88.10 mW
at full load, 10.4%; the per-region clock report misses the 280 ps floor
(below). ``make handoff`` built every view; the Liberty, netlist, SPEF and SDC
read-backs passed, and the GDS and LEF read-backs refused the 220.374 x
138.51 um die.

Causes of what is left
----------------------

* Die area. The floorplan sized the outline from each synthesis, and the
  scratchpad port and naming changes added 1% of cell area. The die grew to
  220.374 x 138.51 um. The floorplan now holds the RTL-freeze outline
  (commit after this run); starting utilization is then 52.1%. The hand-off
  GDS read-back refused this run's GDS for the same reason.
* Constant-1 net. One TIEHI drives 272 pins across the die, from the macro
  write masks to the synchronizers' set pins, at 2.0 ns of slew. The repair
  stage now gives each load a tie cell of its own (``repair_tie_fanout``).
* Shift removal and synchronizer hold. The shift-mode stage met the removal
  with a 5 ps margin on placement estimates, and the routed path came out
  68 ps short: ``u_rst_cfg``'s clock arrives at 419 ps on the late
  ``cfg_clk`` zone against a reference register at 310 ps. The stage now
  puts delay buffers in front of the reset synchronizers' clear pins and the
  synchronizers' first stages up to 100 ps of shift hold slack (on this run's
  tree database: 22 pins, 4 to 7 buffers each, none left failing). The hold
  into ``u_sync_free`` is not among them: its launch flops sit behind the
  ``req`` gate, and OpenSTA passes no clock edge through a gate whose test
  enable is held at 1, so the flow's shift view has no path there while
  sign-off times it. Holding the test enables at 0 in that view gave 1,647
  hold misses against sign-off's 14, so it was not kept. Not yet fixed.
* Clock window. Routed, ``core_clk`` runs 266.3 to 337.4 ps (land minimum
  266.3, req 270.5, spad 277.7), ``cfg_clk`` 300.2 to 341.8 and ``tile_clk``
  303.7 to 334.7. The landing queue's flops came out up to 34 ps earlier than
  their floor-padded estimate. Not yet fixed.

Not run in this record: ``--record`` (the run is not signed off).
